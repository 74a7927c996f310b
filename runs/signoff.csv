name,figure,value
shrikebill,bench_latency_ns,546.88
shrikebill,bench_throughput_ksps,9142.8
shrikebill,cell_area_um2,710122
shrikebill,core_area_um2,2.20478e+06
shrikebill,die_area_um2,5.63113e+06
shrikebill,excepted_endpoints,1056
shrikebill,exceptions,36
shrikebill,hold_slack_ns,0.051343
shrikebill,max_delays_ns,68
shrikebill,period_ns,8.51
shrikebill,power_mw,64.0515
shrikebill,setup_slack_ns,0.144404
shrikebill,synth_cells,50102
shrikebill,timed_endpoints,61988
shrikebill,wire_length_um,2.39236e+06
