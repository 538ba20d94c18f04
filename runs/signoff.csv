name,figure,value
attn_tile,bench_row_cycles,4358
attn_tile,cell_area_um2,5954.41
attn_tile,core_area_um2,9443.17
attn_tile,die_area_um2,9702
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.002191
attn_tile,period_ns,1.111
attn_tile,power_mw,12.277
attn_tile,setup_slack_ns,0.028685
attn_tile,synth_cells,42120
attn_tile,timed_endpoints,14984
attn_tile,wire_length_um,186203
fascia_attn,bench_row_cycles,4358
fascia_attn,cell_area_um2,3611.33
fascia_attn,core_area_um2,110992
fascia_attn,die_area_um2,113983
fascia_attn,excepted_endpoints,292
fascia_attn,exceptions,18
fascia_attn,hold_slack_ns,0.001467
fascia_attn,max_delays_ns,1.111
fascia_attn,period_ns,1.111
fascia_attn,power_mw,150.687
fascia_attn,setup_slack_ns,0.041617
fascia_attn,synth_cells,14568
fascia_attn,timed_endpoints,28173
fascia_attn,wire_length_um,422643
