name,figure,value
csvp_tokenizer-base,bench_chunk_rate_pct,100
csvp_tokenizer-base,bench_conflict_rate_pct,80
csvp_tokenizer-base,bench_cycles,6094
csvp_tokenizer-base,cell_area_um2,3673.66
csvp_tokenizer-base,core_area_um2,8234.06
csvp_tokenizer-base,die_area_um2,8497.84
csvp_tokenizer-base,excepted_endpoints,192
csvp_tokenizer-base,exceptions,8
csvp_tokenizer-base,hold_slack_ns,0.008272
csvp_tokenizer-base,max_delays_ns,0.889
csvp_tokenizer-base,period_ns,0.889
csvp_tokenizer-base,power_mw,40.5602
csvp_tokenizer-base,setup_slack_ns,0.018469
csvp_tokenizer-base,synth_cells,16813
csvp_tokenizer-base,timed_endpoints,22076
csvp_tokenizer-base,wire_length_um,126012
