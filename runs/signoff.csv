name,figure,value
gemm_tile,cell_area_um2,4039.97
gemm_tile,core_area_um2,7141.94
gemm_tile,die_area_um2,7511.69
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,2
gemm_tile,hold_slack_ns,0.006318
gemm_tile,period_ns,1.176
gemm_tile,power_mw,9.34763
gemm_tile,setup_slack_ns,0.063784
gemm_tile,synth_cells,30444
gemm_tile,timed_endpoints,14276
gemm_tile,wire_length_um,131852
gemm_top,bench_check_cycles,53
gemm_top,bench_macs_per_cycle,256
gemm_top,cell_area_um2,9930.95
gemm_top,core_area_um2,192600
gemm_top,die_area_um2,196415
gemm_top,excepted_endpoints,0
gemm_top,exceptions,2
gemm_top,hold_slack_ns,0.002978
gemm_top,period_ns,1.176
gemm_top,power_mw,163.53
gemm_top,setup_slack_ns,0.011914
gemm_top,synth_cells,50956
gemm_top,timed_endpoints,48570
gemm_top,wire_length_um,748475
