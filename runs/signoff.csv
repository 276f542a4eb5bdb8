name,figure,value
qid,bench_key_latency_cycles,1915
qid,bench_key_latency_loaded_cycles,1954
qid,bench_payload_cycles_per_32_bytes,11.49
qid,bench_workload_end_ns,31121.3
qid,bench_workload_start_ns,23293.3
qid,cell_area_um2,15560.9
qid,core_area_um2,75409.7
qid,core_aspect,1.60025
qid,die_area_um2,77866.8
qid,excepted_endpoints,382
qid,exceptions,17
qid,hold_slack_ns,0.005349
qid,max_delays_ns,10.941
qid,period_ns,0.941
qid,power_mw,183.387
qid,setup_slack_ns,0.032053
qid,synth_cells,111787
qid,timed_endpoints,69540
qid,wire_length_um,1.36127e+06
