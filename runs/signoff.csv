name,figure,value
dsb_slice,bench_commands_per_kcycle,1000
dsb_slice,bench_token_to_issue_cycles,7
dsb_slice,bench_tokens_per_kcycle,2000
dsb_slice,cell_area_um2,12979.4
dsb_slice,core_area_um2,20021.7
dsb_slice,die_area_um2,20659.3
dsb_slice,excepted_endpoints,0
dsb_slice,exceptions,2
dsb_slice,hold_slack_ns,0.016269
dsb_slice,period_ns,0.909
dsb_slice,power_mw,53.9771
dsb_slice,setup_slack_ns,0.028062
dsb_slice,synth_cells,62760
dsb_slice,timed_endpoints,69772
dsb_slice,wire_length_um,605948
dsb_top,bench_commands_per_kcycle,1000
dsb_top,bench_token_to_issue_cycles,7
dsb_top,bench_tokens_per_kcycle,2000
dsb_top,cell_area_um2,7931.53
dsb_top,core_area_um2,115746
dsb_top,die_area_um2,116789
dsb_top,excepted_endpoints,0
dsb_top,exceptions,2
dsb_top,hold_slack_ns,0.008003
dsb_top,period_ns,0.909
dsb_top,power_mw,366.861
dsb_top,setup_slack_ns,0.022169
dsb_top,synth_cells,37928
dsb_top,timed_endpoints,21056
dsb_top,wire_length_um,879221
