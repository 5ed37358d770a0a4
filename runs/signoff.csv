name,figure,value
penghu_agg,bench_cycles,23652
penghu_agg,bench_macs_per_cycle,31.27
penghu_agg,bench_macs_per_cycle_d64,30.62
penghu_agg,cell_area_um2,9912.68
penghu_agg,core_area_um2,41617.2
penghu_agg,die_area_um2,43422.7
penghu_agg,excepted_endpoints,0
penghu_agg,exceptions,1
penghu_agg,hold_slack_ns,0.009715
penghu_agg,period_ns,1
penghu_agg,power_mw,83.0107
penghu_agg,setup_slack_ns,0.01485
penghu_agg,synth_cells,61487
penghu_agg,timed_endpoints,60227
penghu_agg,wire_length_um,654574
penghu_agg_1g2,bench_cycles,23654
penghu_agg_1g2,bench_macs_per_cycle,31.27
penghu_agg_1g2,bench_macs_per_cycle_d64,30.61
penghu_agg_1g2,cell_area_um2,10598.5
penghu_agg_1g2,core_area_um2,41617.2
penghu_agg_1g2,die_area_um2,43422.7
penghu_agg_1g2,excepted_endpoints,0
penghu_agg_1g2,exceptions,1
penghu_agg_1g2,hold_slack_ns,0.006655
penghu_agg_1g2,period_ns,0.8333
penghu_agg_1g2,power_mw,101.97
penghu_agg_1g2,setup_slack_ns,0.024355
penghu_agg_1g2,synth_cells,64582
penghu_agg_1g2,timed_endpoints,66507
penghu_agg_1g2,wire_length_um,666702
