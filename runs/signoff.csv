name,figure,value
qid,bench_key_latency_cycles,1915
qid,bench_key_latency_loaded_cycles,1954
qid,bench_payload_cycles_per_32_bytes,11.49
qid,bench_workload_end_ns,31121.3
qid,bench_workload_start_ns,23293.3
qid,cell_area_um2,15487.6
qid,core_area_um2,75409.7
qid,core_aspect,1.60025
qid,die_area_um2,77866.8
qid,excepted_endpoints,354
qid,exceptions,18
qid,hold_slack_ns,0.003995
qid,max_delays_ns,10.941
qid,period_ns,0.941
qid,power_mw,183.016
qid,setup_slack_ns,0.025226
qid,synth_cells,111784
qid,timed_endpoints,69536
qid,wire_length_um,1.35895e+06
qid_eco,bench_key_latency_cycles,1915
qid_eco,bench_key_latency_loaded_cycles,1954
qid_eco,bench_payload_cycles_per_32_bytes,11.49
qid_eco,bench_workload_end_ns,31121.3
qid_eco,bench_workload_start_ns,23293.3
qid_eco,cell_area_um2,15739.9
qid_eco,core_area_um2,75409.7
qid_eco,core_aspect,1.60025
qid_eco,die_area_um2,77866.8
qid_eco,excepted_endpoints,354
qid_eco,exceptions,18
qid_eco,hold_slack_ns,0.006418
qid_eco,max_delays_ns,10.941
qid_eco,period_ns,0.941
qid_eco,power_mw,184.84
qid_eco,setup_slack_ns,0.011784
qid_eco,synth_cells,111784
qid_eco,timed_endpoints,69536
qid_eco,wire_length_um,1.35934e+06
