name,figure,value
fec_partition,bench_circulant_rate,0.8169
fec_partition,bench_layer_turnaround,13
fec_partition,cell_area_um2,8276.75
fec_partition,core_area_um2,16736.2
fec_partition,die_area_um2,17365.8
fec_partition,excepted_endpoints,0
fec_partition,exceptions,1
fec_partition,hold_slack_ns,-0.005691
fec_partition,period_ns,1.176
fec_partition,power_mw,27.7395
fec_partition,setup_slack_ns,-0.236002
fec_partition,synth_cells,45275
fec_partition,timed_endpoints,42067
fec_partition,wire_length_um,357013
