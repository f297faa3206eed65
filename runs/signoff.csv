name,figure,value
fws,bench_ingress_mbps,960.04
fws,cell_area_um2,819820
fws,core_area_um2,5.26916e+06
fws,die_area_um2,5.3487e+06
fws,excepted_endpoints,15110
fws,exceptions,20
fws,hold_slack_ns,0.080664
fws,max_delays_ns,48.333
fws,period_ns,8.333
fws,power_mw,63.2126
fws,setup_slack_ns,0.292235
fws,synth_cells,35739
fws,timed_endpoints,79257
fws,wire_length_um,4.11367e+06
