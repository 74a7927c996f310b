name,figure,value
shrikebill,bench_latency_ns,546.88
shrikebill,bench_throughput_ksps,9142.8
shrikebill,cell_area_um2,662675
shrikebill,core_area_um2,2.12699e+06
shrikebill,die_area_um2,5.59322e+06
shrikebill,excepted_endpoints,1060
shrikebill,exceptions,36
shrikebill,hold_slack_ns,0.043679
shrikebill,max_delays_ns,68
shrikebill,period_ns,8.51
shrikebill,power_mw,63.0406
shrikebill,setup_slack_ns,0.080551
shrikebill,synth_cells,49466
shrikebill,timed_endpoints,61022
shrikebill,wire_length_um,2.15349e+06
