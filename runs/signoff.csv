name,figure,value
fws,bench_ingress_mbps,960.04
fws,bench_mbist_end_ns,393043
fws,bench_mbist_start_ns,120207
fws,cell_area_um2,821822
fws,core_area_um2,5.56057e+06
fws,die_area_um2,5.6454e+06
fws,excepted_endpoints,632
fws,exceptions,20
fws,hold_slack_ns,0.079041
fws,max_delays_ns,8.333
fws,period_ns,8.333
fws,power_mw,62.8496
fws,setup_slack_ns,0.466085
fws,synth_cells,35739
fws,timed_endpoints,79257
fws,wire_length_um,4.00305e+06
fws-1.2,bench_ingress_mbps,960.04
fws-1.2,bench_mbist_end_ns,393043
fws-1.2,bench_mbist_start_ns,120207
fws-1.2,cell_area_um2,779067
fws-1.2,core_area_um2,5.56057e+06
fws-1.2,die_area_um2,5.6454e+06
fws-1.2,excepted_endpoints,720
fws-1.2,exceptions,20
fws-1.2,hold_slack_ns,0.051457
fws-1.2,max_delays_ns,8.333
fws-1.2,period_ns,8.333
fws-1.2,power_mw,50.7775
fws-1.2,setup_slack_ns,0.895751
fws-1.2,synth_cells,28588
fws-1.2,timed_endpoints,81241
fws-1.2,wire_length_um,3.82377e+06
fws-1.3,bench_ingress_mbps,1120.13
fws-1.3,bench_mbist_end_ns,337363
fws-1.3,bench_mbist_start_ns,103107
fws-1.3,cell_area_um2,781194
fws-1.3,core_area_um2,5.56057e+06
fws-1.3,die_area_um2,5.6454e+06
fws-1.3,excepted_endpoints,728
fws-1.3,exceptions,20
fws-1.3,hold_slack_ns,0.018273
fws-1.3,max_delays_ns,7.142
fws-1.3,period_ns,7.142
fws-1.3,power_mw,59.1908
fws-1.3,setup_slack_ns,0.44362
fws-1.3,synth_cells,29016
fws-1.3,timed_endpoints,81241
fws-1.3,wire_length_um,3.69271e+06
fws-1.4,bench_ingress_mbps,1120.13
fws-1.4,bench_mbist_end_ns,337363
fws-1.4,bench_mbist_start_ns,103107
fws-1.4,cell_area_um2,812853
fws-1.4,core_area_um2,5.56057e+06
fws-1.4,die_area_um2,5.6454e+06
fws-1.4,excepted_endpoints,588
fws-1.4,exceptions,20
fws-1.4,hold_slack_ns,0.085784
fws-1.4,max_delays_ns,7.142
fws-1.4,period_ns,7.142
fws-1.4,power_mw,58.9903
fws-1.4,setup_slack_ns,0.216678
fws-1.4,synth_cells,29738
fws-1.4,timed_endpoints,81673
fws-1.4,wire_length_um,3.948e+06
fws-eco,bench_ingress_mbps,960.04
fws-eco,bench_mbist_end_ns,393043
fws-eco,bench_mbist_start_ns,120207
fws-eco,cell_area_um2,821822
fws-eco,core_area_um2,5.56057e+06
fws-eco,die_area_um2,5.6454e+06
fws-eco,excepted_endpoints,632
fws-eco,exceptions,20
fws-eco,hold_slack_ns,0.079041
fws-eco,max_delays_ns,8.333
fws-eco,period_ns,8.333
fws-eco,power_mw,62.951
fws-eco,setup_slack_ns,0.466085
fws-eco,synth_cells,35739
fws-eco,timed_endpoints,79257
fws-eco,wire_length_um,4.00305e+06
