name,figure,value
csvp-base,bench_chunk_rate_pct,100
csvp-base,bench_conflict_rate_pct,80
csvp-base,bench_cycles,6094
csvp-base,cell_area_um2,9168.53
csvp-base,core_area_um2,90901.2
csvp-base,die_area_um2,92773
csvp-base,excepted_endpoints,24
csvp-base,exceptions,8
csvp-base,hold_slack_ns,0.009817
csvp-base,max_delays_ns,0.889
csvp-base,period_ns,0.889
csvp-base,power_mw,255.146
csvp-base,setup_slack_ns,0.015307
csvp-base,synth_cells,58065
csvp-base,timed_endpoints,46344
csvp-base,wire_length_um,546832
csvp-eco,bench_chunk_rate_pct,100
csvp-eco,bench_conflict_rate_pct,100
csvp-eco,bench_cycles,6091
csvp-eco,cell_area_um2,9168.53
csvp-eco,core_area_um2,90901.2
csvp-eco,die_area_um2,92773
csvp-eco,excepted_endpoints,24
csvp-eco,exceptions,8
csvp-eco,hold_slack_ns,0.009817
csvp-eco,max_delays_ns,0.889
csvp-eco,period_ns,0.889
csvp-eco,power_mw,255.238
csvp-eco,setup_slack_ns,0.015307
csvp-eco,synth_cells,58065
csvp-eco,timed_endpoints,46344
csvp-eco,wire_length_um,546832
csvp_bank-base,bench_chunk_rate_pct,100
csvp_bank-base,bench_conflict_rate_pct,80
csvp_bank-base,bench_cycles,6094
csvp_bank-base,cell_area_um2,4871.41
csvp_bank-base,core_area_um2,11595.2
csvp_bank-base,die_area_um2,11914.9
csvp_bank-base,excepted_endpoints,0
csvp_bank-base,exceptions,2
csvp_bank-base,hold_slack_ns,0.012895
csvp_bank-base,period_ns,0.889
csvp_bank-base,power_mw,47.1167
csvp_bank-base,setup_slack_ns,0.012332
csvp_bank-base,synth_cells,31682
csvp_bank-base,timed_endpoints,17568
csvp_bank-base,wire_length_um,294837
csvp_bank-eco,bench_chunk_rate_pct,100
csvp_bank-eco,bench_conflict_rate_pct,100
csvp_bank-eco,bench_cycles,6091
csvp_bank-eco,cell_area_um2,4881
csvp_bank-eco,core_area_um2,11595.2
csvp_bank-eco,die_area_um2,11914.9
csvp_bank-eco,excepted_endpoints,0
csvp_bank-eco,exceptions,2
csvp_bank-eco,hold_slack_ns,0.015979
csvp_bank-eco,period_ns,0.889
csvp_bank-eco,power_mw,47.1385
csvp_bank-eco,setup_slack_ns,0.014242
csvp_bank-eco,synth_cells,31851
csvp_bank-eco,timed_endpoints,17568
csvp_bank-eco,wire_length_um,297293
csvp_tokenizer-base,bench_chunk_rate_pct,100
csvp_tokenizer-base,bench_conflict_rate_pct,80
csvp_tokenizer-base,bench_cycles,6094
csvp_tokenizer-base,cell_area_um2,3611.41
csvp_tokenizer-base,core_area_um2,9032.31
csvp_tokenizer-base,die_area_um2,9300.35
csvp_tokenizer-base,excepted_endpoints,192
csvp_tokenizer-base,exceptions,8
csvp_tokenizer-base,hold_slack_ns,0.005656
csvp_tokenizer-base,max_delays_ns,0.889
csvp_tokenizer-base,period_ns,0.889
csvp_tokenizer-base,power_mw,40.5288
csvp_tokenizer-base,setup_slack_ns,0.015499
csvp_tokenizer-base,synth_cells,16813
csvp_tokenizer-base,timed_endpoints,22076
csvp_tokenizer-base,wire_length_um,119681
csvp_tokenizer-eco,bench_chunk_rate_pct,100
csvp_tokenizer-eco,bench_conflict_rate_pct,80
csvp_tokenizer-eco,bench_cycles,6094
csvp_tokenizer-eco,cell_area_um2,3611.41
csvp_tokenizer-eco,core_area_um2,9032.31
csvp_tokenizer-eco,die_area_um2,9300.35
csvp_tokenizer-eco,excepted_endpoints,192
csvp_tokenizer-eco,exceptions,8
csvp_tokenizer-eco,hold_slack_ns,0.005656
csvp_tokenizer-eco,max_delays_ns,0.889
csvp_tokenizer-eco,period_ns,0.889
csvp_tokenizer-eco,power_mw,40.5288
csvp_tokenizer-eco,setup_slack_ns,0.015499
csvp_tokenizer-eco,synth_cells,16813
csvp_tokenizer-eco,timed_endpoints,22076
csvp_tokenizer-eco,wire_length_um,119681
