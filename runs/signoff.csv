name,figure,value
dsb_slice,bench_commands_per_kcycle,1000
dsb_slice,bench_token_to_issue_cycles,7
dsb_slice,bench_tokens_per_kcycle,2000
dsb_slice,cell_area_um2,13103
dsb_slice,core_area_um2,20021.7
dsb_slice,die_area_um2,20659.3
dsb_slice,excepted_endpoints,0
dsb_slice,exceptions,2
dsb_slice,hold_slack_ns,0.014941
dsb_slice,period_ns,0.909
dsb_slice,power_mw,54.2491
dsb_slice,setup_slack_ns,0.019545
dsb_slice,synth_cells,62885
dsb_slice,timed_endpoints,69772
dsb_slice,wire_length_um,632983
