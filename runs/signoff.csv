name,figure,value
shrikebill,bench_latency_ns,546.88
shrikebill,bench_throughput_ksps,9142.8
shrikebill,cell_area_um2,649214
shrikebill,core_area_um2,2.11589e+06
shrikebill,die_area_um2,5.59322e+06
shrikebill,excepted_endpoints,1002
shrikebill,exceptions,34
shrikebill,hold_slack_ns,-2.45727
shrikebill,max_delays_ns,68
shrikebill,period_ns,8.51
shrikebill,setup_slack_ns,-18.9615
shrikebill,synth_cells,47574
shrikebill,timed_endpoints,60372
shrikebill,wire_length_um,2.12335e+06
