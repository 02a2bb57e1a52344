name,figure,value
lingcod_agg,cell_area_um2,1.38979e+06
lingcod_agg,core_area_um2,4.40387e+06
lingcod_agg,die_area_um2,4.48953e+06
lingcod_agg,hold_slack_ns,0.089802
lingcod_agg,period_ns,8.333
lingcod_agg,power_mw,63.3816
lingcod_agg,setup_slack_ns,0.508681
