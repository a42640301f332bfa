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
closure-c1-testnets,2026-12-22,uncommitted,signoff,-0.141,-0.272,0.053,0,0,3778745
closure-c2-eco,2026-12-22,uncommitted,signoff,-0.056,-0.056,0.037,0,0,3809645
closure-c3-slack,2026-12-22,uncommitted,signoff slack,0.169,0,0.037,,,
closure-c4-via20,2026-12-22,uncommitted,eco,0.136,0,0.103,0,0,
closure-c5-via20-extraction,2026-12-22,uncommitted,eco,0.138,0,0.101,0,0,
closure-c6-target265,2026-12-22,uncommitted,signoff,0.196,0,0.103,0,0,3802345
closure-c7-outline,2026-12-22,30bbcd8,signoff,0.225,0,0.081,0,0,3791145
release-clean-rebuild,2026-12-22,bc3f814,signoff,0.225,0,0.081,0,0,3791145
release-1.0,2026-12-22,0df013e,signoff release,0.225,0,0.081,0,0,3791145
synth-sbr3-first,2026-12-22,bd23f0d,synthesis,-1.382,-162.133,,,,4753659
tree-sbr3-trial1,2026-12-23,uncommitted,cts,0.225,0,-0.779,,,
tree-sbr3-trial2,2026-12-23,uncommitted,cts,,,,,,
tree-sbr3-trial3,2026-12-23,d54b24a,cts,0.396,0,-0.791,,,
route-sbr3-first,2026-12-23,d54b24a,eco,0.451,0,0.086,0,0,5580345
signoff-sbr3-first,2026-12-23,17d898b,signoff,-0.135,-0.135,0.086,0,0,5580347
route-sbr3-pass2,2026-12-23,uncommitted,eco,0.196,0,0.066,0,0,5546379
route-sbr3-pass3,2026-12-23,0034625,eco,0.448,0,0.069,0,0,5553637
signoff-sbr3-pass3,2026-12-23,0034625,signoff,0.411,0,0.070,0,0,5553637
signoff-sbr-rebuild,2026-12-23,9a13a96,signoff,0.225,0,0.081,0,0,3791145
signoff-sbr3-head,2026-12-23,8f94034,signoff,0.411,0,0.070,0,0,5553637
ci-both-designs,2026-12-23,57e7b9c,ci,,,,0,0,
route-sbr3-spares,2026-12-23,6420982,eco,0.149,0,0.106,0,0,
signoff-sbr3-slack-spares,2026-12-23,6420982,signoff,0.067,0,0.092,0,0,
signoff-sbr-1.1,2026-12-23,206ab4f,signoff,0.225,0,0.081,0,0,3791145
signoff-sbr3-1.1,2026-12-23,206ab4f,signoff,0.067,0,0.092,0,0,
drc-sbr3-extra-rules,2026-12-23,206ab4f,drc,,,,,,
ci-1.1,2026-12-23,5076e74,ci,,,,0,0,
release-sbr3-1.1,2026-12-23,5076e74,release,0.067,0,0.092,0,0,
rebuild-sbr-1.1,2026-12-23,6420982,checksums,,,,0,0,
drc-sbr-extra-rules,2026-12-23,0df013e,drc,,,,,,
mutants-sbr,2026-12-23,69c5f99,mutants,,,,,,
mutants-sbr3,2026-12-23,69c5f99,mutants,,,,,,
mutant-proof-sbr-8-long,2026-12-23,ced4760,mutants,,,,,,
release-sbr-1.1,2026-12-23,ced4760,release,0.225,0,0.081,0,0,
drc-sbr3-extra-rules-2,2026-12-23,ced4760,drc,,,,,,
ci-1.1-parallel,2026-12-23,376cefc,ci,,,,0,0,
drc-sbr3-extra-rules-3,2026-12-23,ced4760,drc,,,,,,
drc-sbr3-extra-rules-4,2026-12-24,0ce7a6f,drc,,,,,0,
sbr3-figures,2026-12-24,0ce7a6f,signoff,0.067,0,0.092,,,
ci-1.1-rerun,2026-12-24,0ce7a6f,ci,,,,0,0,
drc-sbr-extra-rules-2,2026-12-24,0ce7a6f,drc,,,,,0,
ci-1.1-rerun-2,2026-12-24,201f171,ci,,,,0,0,
eco-frozen-try1,2026-12-24,uncommitted,eco,,,,,0,
eco-try6,2026-12-24,uncommitted,signoff,0.067,0,0.092,,0,
release-1.2-build,2026-12-24,3df1115,signoff,,,,,,
release-1.2-eco,2026-12-24,dee9f07,signoff,0.067,0,0.092,,0,2918626
ci-1.2,2026-12-24,dee9f07,ci,,,,0,0,
release-sbr3-eco1,2026-12-24,dee9f07,signoff,0.067,0,0.092,,0,2918626
equiv-released-whole,2026-12-24,uncommitted,equiv,,,,,,
sbr-1.0-slack,2026-12-24,0df013e,signoff,0.225,0,0.081,,,
sbr-base2,2026-12-24,c9e2d3b,signoff,0.267,0,0.069,,,
sbr3-base2,2026-12-24,c9e2d3b,signoff,0.281,0,0.086,,,
tree-sbr3-t1,2026-12-24,uncommitted,cts,0.152,0,,,,
tree-sbr3-t2,2026-12-24,uncommitted,cts,0.195,0,,,,
tree-sbr3-t3,2026-12-24,uncommitted,cts,0.104,0,,,,
tree-sbr3-t4,2026-12-24,uncommitted,cts,0.202,0,,,,
tree-sbr3-t5,2026-12-24,uncommitted,cts,0.183,0,,,,
tree-sbr-t5s,2026-12-24,uncommitted,cts,0.335,0,,,,
tree-sbr-t6s,2026-12-24,uncommitted,cts,0.263,0,,,,
tree-sbr3-t7,2026-12-24,uncommitted,cts,0.232,0,,,,
tree-sbr-t7s,2026-12-24,uncommitted,cts,0.238,0,,,,
sbr-w12,2026-12-24,4c96792,signoff,0.428,0,0.068,,,
sbr3-w12,2026-12-24,4c96792,signoff,0.135,0,0.064,,,
sbr-whole-run,2026-12-24,4c96792,power,,,,,,
sbr3-whole-run,2026-12-24,4c96792,power,,,,,,
sbr-base2-whole-run,2026-12-24,c9e2d3b,power,,,,,,
sbr3-base2-whole-run,2026-12-24,c9e2d3b,power,,,,,,
signoff-2.0-first,2026-12-24,4c96792,signoff,0.428,0,0.068,,0,
signoff-2.0-sbr3,2026-12-24,4c96792,signoff,0.135,0,0.064,,0,
signoff-2.0-sbr,2026-12-24,4c96792,signoff,0.428,0,0.068,,0,
ci-2.0,2026-12-24,f0c468f,ci,,,,0,0,
sbr-bench29,2026-12-25,fab6c2d,bench,,,,,,
sbr-route-timing,2026-12-25,3aff938,signoff,0.311,0,0.070,,,
sbr3-route-timing,2026-12-25,3aff938,signoff,0.162,0,0.064,,,
signoff-crossing-first-sbr,2026-12-25,b051218,signoff,0.311,0,0.070,,0,
signoff-crossing-sbr3,2026-12-25,b051218,signoff,0.162,0,0.064,,0,
signoff-crossing-sbr,2026-12-25,033e860,signoff,0.311,0,0.070,,0,
sbr-whole-run-crossing,2026-12-25,033e860,power,,,,,,
sbr3-whole-run-crossing,2026-12-25,b051218,power,,,,,,
ci-2.1,2026-12-25,0c6f98a,ci,,,,0,0,
sweep-before-sbr,2026-12-25,72f262d,simulation,,,,,,
sweep-before-sbr3,2026-12-25,72f262d,simulation,,,,,,
sweep-after-sbr,2026-12-25,3aff938,simulation,,,,,,
sweep-after-sbr3,2026-12-25,3aff938,simulation,,,,,,
late-sinks-parasitics-sbr,2026-12-25,570fcfe,signoff,,,,,,
sbr3-ports-flow-before,2026-12-25,b051218,eco,0.114,0,0.063,,,
sbr3-ports-flow-after,2026-12-25,37bcccd,eco,0.114,0,0.063,,0,5491969
sbr3-ports-route-timing,2026-12-25,37bcccd,signoff,0.162,0,0.064,,,
signoff-ports-sbr3,2026-12-25,b127629,signoff,0.162,0,0.064,,0,
sbr3-whole-run-ports,2026-12-25,b127629,power,,,,,,
ci-2.2,2026-12-25,cd04ea8,ci,,,,0,0,
