name,figure,value
rse,bench_bist_cycles,5445
rse,bench_cycles,6505
rse,bench_l2_read_beats_per_cycle,1
rse,bench_l2_write_beats_per_cycle,1
rse,bench_mispredict_latency_cycles,4
rse,bench_return_latency_cycles,6
rse,bench_wf_fill_regs_per_cycle,4
rse,bench_wf_spill_regs_per_cycle,4
rse,cell_area_um2,10104.4
rse,core_area_um2,28186.2
rse,die_area_um2,28186.2
rse,excepted_endpoints,708
rse,exceptions,11
rse,hold_slack_ns,0.012516
rse,max_delays_ns,11.176
rse,period_ns,1.176
rse,power_mw,99.3848
rse,setup_slack_ns,0.039047
rse,synth_cells,47654
rse,timed_endpoints,79429
rse,wire_length_um,652442
rse_bank,bench_bist_cycles,5445
rse_bank,bench_cycles,6505
rse_bank,bench_l2_read_beats_per_cycle,1
rse_bank,bench_l2_write_beats_per_cycle,1
rse_bank,bench_mispredict_latency_cycles,4
rse_bank,bench_return_latency_cycles,6
rse_bank,bench_wf_fill_regs_per_cycle,4
rse_bank,bench_wf_spill_regs_per_cycle,4
rse_bank,cell_area_um2,133.64
rse_bank,core_area_um2,1245.72
rse_bank,die_area_um2,1245.72
rse_bank,excepted_endpoints,0
rse_bank,exceptions,4
rse_bank,hold_slack_ns,0.017088
rse_bank,period_ns,1.176
rse_bank,power_mw,9.06941
rse_bank,setup_slack_ns,0.128198
rse_bank,synth_cells,623
rse_bank,timed_endpoints,1427
rse_bank,wire_length_um,6292.81
rse_eco_1,bench_bist_cycles,5445
rse_eco_1,bench_cycles,6513
rse_eco_1,bench_l2_read_beats_per_cycle,1
rse_eco_1,bench_l2_write_beats_per_cycle,1
rse_eco_1,bench_mispredict_latency_cycles,4
rse_eco_1,bench_return_latency_cycles,6
rse_eco_1,bench_wf_fill_regs_per_cycle,4
rse_eco_1,bench_wf_spill_regs_per_cycle,4
rse_eco_1,cell_area_um2,10561
rse_eco_1,core_area_um2,28186.2
rse_eco_1,die_area_um2,28186.2
rse_eco_1,excepted_endpoints,704
rse_eco_1,exceptions,11
rse_eco_1,hold_slack_ns,0.01475
rse_eco_1,max_delays_ns,11.176
rse_eco_1,period_ns,1.176
rse_eco_1,power_mw,107.274
rse_eco_1,setup_slack_ns,0.030795
rse_eco_1,synth_cells,58205
rse_eco_1,timed_endpoints,80173
rse_eco_1,wire_length_um,728373
