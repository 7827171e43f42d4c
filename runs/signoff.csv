name,figure,value
bearberry_fec,bench_circulant_rate,0.8169
bearberry_fec,bench_layer_turnaround,13
bearberry_fec,cell_area_um2,5489.15
bearberry_fec,core_area_um2,100200
bearberry_fec,die_area_um2,100200
bearberry_fec,excepted_endpoints,0
bearberry_fec,exceptions,1
bearberry_fec,hold_slack_ns,-0.003843
bearberry_fec,period_ns,1.176
bearberry_fec,power_mw,156.248
bearberry_fec,setup_slack_ns,-0.0151
bearberry_fec,synth_cells,23876
bearberry_fec,timed_endpoints,36146
bearberry_fec,wire_length_um,678698
fec_partition,bench_circulant_rate,0.8169
fec_partition,bench_layer_turnaround,13
fec_partition,cell_area_um2,8429.3
fec_partition,core_area_um2,16736.2
fec_partition,die_area_um2,17365.8
fec_partition,excepted_endpoints,0
fec_partition,exceptions,1
fec_partition,hold_slack_ns,0.003665
fec_partition,period_ns,1.176
fec_partition,power_mw,27.9036
fec_partition,setup_slack_ns,0.02391
fec_partition,synth_cells,45275
fec_partition,timed_endpoints,42067
fec_partition,wire_length_um,358247
