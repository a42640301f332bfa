run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-first-p3,2026-12-22,uncommitted,synthesis,-1.885,-536.651,,,,4781836
synth-first-p2,2026-12-22,uncommitted,synthesis,-1.593,-224.085,,,,3293804
place-first-p2,2026-12-22,c531e27,placement,0.548,0,,,,3646121
route-first-builder-p2,2026-12-22,uncommitted,gds,-5.474,-5.474,0.076,0,0,3649581
route-trunk-placement-p2,2026-12-22,uncommitted,route,-5.202,-5.202,0.037,0,0,3668518
route-first-trunk-p2,2026-12-22,uncommitted,gds,-3.685,-3.685,0.095,0,0,3688549
route-trunk-scan-false-p2,2026-12-22,uncommitted,gds,0.374,0.000,0.093,0,0,3691036
signoff-1,2026-12-22,e3f800a,signoff,0.232,0,0.049,0,0,3755660
signoff-2,2026-12-22,0c7adb4,signoff,0.195,0,0.096,0,0,3753506
signoff-3-outline63,2026-12-22,aa01ac0,signoff,0.062,0,0.093,0,0,3742828
signoff-4-clean,2026-12-22,42c3110,signoff,0.062,0,0.093,0,0,3742828
gating-g5-slew10,2026-12-22,8c75905,signoff,0.125,0,0.031,0,0,
gating-g5-slew30,2026-12-22,8c75905,signoff,0.271,0,0.048,0,0,
