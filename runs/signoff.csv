name,figure,value
sbr,bench_tti_in_cycles,5784
sbr,bench_tti_out_cycles,960
sbr,cell_area_um2,1.85e+06
sbr,core_area_um2,5.97507e+06
sbr,die_area_um2,6.06666e+06
sbr,excepted_endpoints,248
sbr,exceptions,16
sbr,hold_slack_ns,0.070001
sbr,max_delays_ns,6.5104
sbr,period_ns,6.5104
sbr,power_mw,37.9852
sbr,setup_slack_ns,0.310622
sbr,synth_cells,87011
sbr,timed_endpoints,69180
sbr,wire_length_um,7.40149e+06
sbr3,bench_tti_in_cycles,5785
sbr3,bench_tti_out_cycles,960
sbr3,cell_area_um2,2.83492e+06
sbr3,core_area_um2,8.80647e+06
sbr3,die_area_um2,8.91759e+06
sbr3,excepted_endpoints,250
sbr3,exceptions,16
sbr3,hold_slack_ns,0.064057
sbr3,max_delays_ns,6.5104
sbr3,period_ns,6.5104
sbr3,power_mw,59.9696
sbr3,setup_slack_ns,0.161864
sbr3,synth_cells,127595
sbr3,timed_endpoints,102736
sbr3,wire_length_um,1.19647e+07
sbr3-eco1,bench_tti_in_cycles,5785
sbr3-eco1,bench_tti_out_cycles,960
sbr3-eco1,cell_area_um2,2.91863e+06
sbr3-eco1,core_area_um2,8.80647e+06
sbr3-eco1,die_area_um2,8.91759e+06
sbr3-eco1,excepted_endpoints,248
sbr3-eco1,exceptions,16
sbr3-eco1,hold_slack_ns,0.091834
sbr3-eco1,max_delays_ns,6.5104
sbr3-eco1,period_ns,6.5104
sbr3-eco1,power_mw,56.4327
sbr3-eco1,setup_slack_ns,0.066995
sbr3-eco1,synth_cells,128238
sbr3-eco1,timed_endpoints,102418
sbr3-eco1,wire_length_um,1.11293e+07
