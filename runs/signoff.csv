name,figure,value
rukbat_nr,bench_alternating_cycles_per_kpixel,3023
rukbat_nr,bench_cycles_per_kpixel,3023
rukbat_nr,bench_idle_end_ns,16639
rukbat_nr,bench_idle_start_ns,11639
rukbat_nr,bench_lanes,9
rukbat_nr,bench_random_cycles_per_kpixel,3023
rukbat_nr,bench_random_end_ns,151915
rukbat_nr,bench_random_start_ns,114758
rukbat_nr,bench_workload_end_ns,63551
rukbat_nr,bench_workload_start_ns,26394
rukbat_nr,cell_area_um2,15288.9
rukbat_nr,core_area_um2,41989.4
rukbat_nr,die_area_um2,43829.7
rukbat_nr,excepted_endpoints,5841
rukbat_nr,exceptions,17
rukbat_nr,hold_slack_ns,0.011625
rukbat_nr,max_delays_ns,11.589
rukbat_nr,period_ns,0.889
rukbat_nr,power_mw,93.2956
rukbat_nr,setup_slack_ns,0.027283
rukbat_nr,synth_cells,94734
rukbat_nr,throughput_ratio,1.00767
rukbat_nr,timed_endpoints,70485
rukbat_nr,wire_length_um,666969
