name,figure,value
rx_dfe,bench_chirp_bins,512
rx_dfe,bench_chirp_cycles,2048
rx_dfe,cell_area_um2,1.03726e+06
rx_dfe,core_area_um2,4.84775e+06
rx_dfe,die_area_um2,4.9502e+06
rx_dfe,excepted_endpoints,19614
rx_dfe,exceptions,14
rx_dfe,hold_slack_ns,0.031073
rx_dfe,max_delays_ns,8.333
rx_dfe,period_ns,8.333
rx_dfe,power_mw,101.592
rx_dfe,setup_slack_ns,0.951709
rx_dfe,synth_cells,41035
rx_dfe,timed_endpoints,89596
rx_dfe,wire_length_um,3.0262e+06
