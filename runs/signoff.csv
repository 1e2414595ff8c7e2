name,figure,value
emporia_wvd,bench_section_cycles,985
emporia_wvd,cell_area_um2,647752
emporia_wvd,core_area_um2,7.39843e+06
emporia_wvd,die_area_um2,7.51546e+06
emporia_wvd,excepted_endpoints,803
emporia_wvd,exceptions,6
emporia_wvd,hold_slack_ns,0.073594
emporia_wvd,max_delays_ns,10
emporia_wvd,period_ns,12.345
emporia_wvd,power_mw,110.065
emporia_wvd,setup_slack_ns,0.371276
emporia_wvd,synth_cells,51183
emporia_wvd,timed_endpoints,57132
emporia_wvd,wire_length_um,2.70727e+06
