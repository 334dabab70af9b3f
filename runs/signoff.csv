name,figure,value
zrwa_bank,bench_bank_updates_per_kcycle,971
zrwa_bank,bench_full_bank_updates_per_kcycle,500
zrwa_bank,bench_lookup_latency_cycles,8
zrwa_bank,bench_lookups_per_kcycle,4000
zrwa_bank,bench_near_full_updates_per_kcycle,499
zrwa_bank,cell_area_um2,3519.32
zrwa_bank,core_area_um2,18610.1
zrwa_bank,die_area_um2,18936.7
zrwa_bank,excepted_endpoints,0
zrwa_bank,exceptions,4
zrwa_bank,hold_slack_ns,0.011261
zrwa_bank,period_ns,1.06665
zrwa_bank,power_mw,31.7914
zrwa_bank,setup_slack_ns,0.00644
zrwa_bank,synth_cells,19493
zrwa_bank,timed_endpoints,14360
zrwa_bank,wire_length_um,270682
zrwa_merge-a,bench_bank_updates_per_kcycle,971
zrwa_merge-a,bench_full_bank_updates_per_kcycle,500
zrwa_merge-a,bench_lookup_latency_cycles,8
zrwa_merge-a,bench_lookups_per_kcycle,4000
zrwa_merge-a,bench_near_full_updates_per_kcycle,499
zrwa_merge-a,cell_area_um2,1084.78
zrwa_merge-a,core_area_um2,4642.04
zrwa_merge-a,die_area_um2,4811.86
zrwa_merge-a,excepted_endpoints,0
zrwa_merge-a,exceptions,4
zrwa_merge-a,hold_slack_ns,0.019676
zrwa_merge-a,period_ns,1.06665
zrwa_merge-a,power_mw,6.55071
zrwa_merge-a,setup_slack_ns,0.006449
zrwa_merge-a,synth_cells,5253
zrwa_merge-a,timed_endpoints,5348
zrwa_merge-a,wire_length_um,50976.1
zrwa_merge-b,bench_bank_updates_per_kcycle,971
zrwa_merge-b,bench_full_bank_updates_per_kcycle,500
zrwa_merge-b,bench_lookup_latency_cycles,8
zrwa_merge-b,bench_lookups_per_kcycle,4000
zrwa_merge-b,bench_near_full_updates_per_kcycle,499
zrwa_merge-b,cell_area_um2,1069.15
zrwa_merge-b,core_area_um2,4337.26
zrwa_merge-b,die_area_um2,4491.07
zrwa_merge-b,excepted_endpoints,0
zrwa_merge-b,exceptions,4
zrwa_merge-b,hold_slack_ns,0.006862
zrwa_merge-b,period_ns,1.06665
zrwa_merge-b,power_mw,6.54307
zrwa_merge-b,setup_slack_ns,0.00169
zrwa_merge-b,synth_cells,5253
zrwa_merge-b,timed_endpoints,5348
zrwa_merge-b,wire_length_um,49798.3
zrwa_top-a,bench_bank_updates_per_kcycle,971
zrwa_top-a,bench_full_bank_updates_per_kcycle,500
zrwa_top-a,bench_lookup_latency_cycles,8
zrwa_top-a,bench_lookups_per_kcycle,4000
zrwa_top-a,bench_near_full_updates_per_kcycle,499
zrwa_top-a,cell_area_um2,3831.92
zrwa_top-a,core_area_um2,118876
zrwa_top-a,die_area_um2,119791
zrwa_top-a,excepted_endpoints,28
zrwa_top-a,exceptions,8
zrwa_top-a,hold_slack_ns,0.017071
zrwa_top-a,max_delays_ns,1.0667
zrwa_top-a,period_ns,1.06665
zrwa_top-a,power_mw,139.23
zrwa_top-a,setup_slack_ns,0.005743
zrwa_top-a,synth_cells,13566
zrwa_top-a,timed_endpoints,19120
zrwa_top-a,wire_length_um,419041
zrwa_top-b,bench_bank_updates_per_kcycle,971
zrwa_top-b,bench_full_bank_updates_per_kcycle,500
zrwa_top-b,bench_lookup_latency_cycles,8
zrwa_top-b,bench_lookups_per_kcycle,4000
zrwa_top-b,bench_near_full_updates_per_kcycle,499
zrwa_top-b,cell_area_um2,3843.52
zrwa_top-b,core_area_um2,116954
zrwa_top-b,die_area_um2,117789
zrwa_top-b,excepted_endpoints,28
zrwa_top-b,exceptions,8
zrwa_top-b,hold_slack_ns,0.011344
zrwa_top-b,max_delays_ns,1.0667
zrwa_top-b,period_ns,1.06665
zrwa_top-b,power_mw,139.164
zrwa_top-b,setup_slack_ns,0.010729
zrwa_top-b,synth_cells,13566
zrwa_top-b,timed_endpoints,19120
zrwa_top-b,wire_length_um,414712
