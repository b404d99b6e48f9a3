name,figure,value
knoll_smem,bench_cycles,3093
knoll_smem,bench_held_rmt_local_gbps,38.4
knoll_smem,bench_idle_end_ns,20496.2
knoll_smem,bench_idle_sram_enable_pct,0.05
knoll_smem,bench_idle_start_ns,16.2
knoll_smem,bench_one_port_end_ns,3816.2
knoll_smem,bench_one_port_gbps,12.8
knoll_smem,bench_one_port_sram_enable_pct,12.33
knoll_smem,bench_one_port_start_ns,1316.2
knoll_smem,bench_stream_gbps,51.2
knoll_smem,bench_workload_end_ns,3816.2
knoll_smem,bench_workload_gbps,51.2
knoll_smem,bench_workload_sram_enable_pct,49.17
knoll_smem,bench_workload_start_ns,1316.2
knoll_smem,cell_area_um2,9976.35
knoll_smem,core_area_um2,200153
knoll_smem,die_area_um2,204486
knoll_smem,excepted_endpoints,8
knoll_smem,exceptions,6
knoll_smem,hold_slack_ns,0.002477
knoll_smem,max_delays_ns,1.25
knoll_smem,period_ns,1.25
knoll_smem,power_mw,298.314
knoll_smem,setup_slack_ns,0.016309
knoll_smem,synth_cells,36170
knoll_smem,timed_endpoints,46046
knoll_smem,wire_length_um,1.4986e+06
smem_bank,bench_cycles,3093
smem_bank,bench_held_rmt_local_gbps,38.4
smem_bank,bench_idle_end_ns,20496.2
smem_bank,bench_idle_sram_enable_pct,0.05
smem_bank,bench_idle_start_ns,16.2
smem_bank,bench_one_port_end_ns,3816.2
smem_bank,bench_one_port_gbps,12.8
smem_bank,bench_one_port_sram_enable_pct,12.33
smem_bank,bench_one_port_start_ns,1316.2
smem_bank,bench_stream_gbps,51.2
smem_bank,bench_workload_end_ns,3816.2
smem_bank,bench_workload_gbps,51.2
smem_bank,bench_workload_sram_enable_pct,49.17
smem_bank,bench_workload_start_ns,1316.2
smem_bank,cell_area_um2,4286.18
smem_bank,core_area_um2,14201.9
smem_bank,die_area_um2,15312.7
smem_bank,excepted_endpoints,0
smem_bank,exceptions,4
smem_bank,hold_slack_ns,0.003028
smem_bank,period_ns,1.25
smem_bank,power_mw,30.7141
smem_bank,setup_slack_ns,0.012412
smem_bank,synth_cells,23643
smem_bank,timed_endpoints,22850
smem_bank,wire_length_um,206779
