name,figure,value
dendera_tap,bench_cycles,22497
dendera_tap,bench_fwd_mbps,3999.4
dendera_tap,bench_fwd_peak_mbps,7996.3
dendera_tap,bench_rev_mbps,999.7
dendera_tap,bench_steady_from_ns,1132
dendera_tap,bench_steady_to_ns,19747
dendera_tap,cell_area_um2,11785.7
dendera_tap,core_area_um2,32966.2
dendera_tap,die_area_um2,34586.1
dendera_tap,excepted_endpoints,589
dendera_tap,exceptions,9
dendera_tap,hold_slack_ns,0.009965
dendera_tap,max_delays_ns,12.6889
dendera_tap,period_ns,0.8889
dendera_tap,power_mw,87.0488
dendera_tap,setup_slack_ns,0.010329
dendera_tap,synth_cells,77145
dendera_tap,timed_endpoints,49863
dendera_tap,wire_length_um,498789
