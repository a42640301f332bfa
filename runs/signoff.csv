name,figure,value
sbr,bench_tti_in_cycles,5783
sbr,bench_tti_out_cycles,960
sbr,cell_area_um2,1.92657e+06
sbr,core_area_um2,5.97507e+06
sbr,die_area_um2,6.06666e+06
sbr,excepted_endpoints,242
sbr,exceptions,16
sbr,hold_slack_ns,0.080518
sbr,max_delays_ns,6.5104
sbr,period_ns,6.5104
sbr,power_mw,36.6846
sbr,setup_slack_ns,0.224848
sbr,synth_cells,85468
sbr,timed_endpoints,68858
sbr,wire_length_um,7.00173e+06
