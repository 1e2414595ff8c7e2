name,figure,value
emporia_wvd,bench_section_cycles,985
emporia_wvd,cell_area_um2,654077
emporia_wvd,core_area_um2,7.39843e+06
emporia_wvd,die_area_um2,7.51546e+06
emporia_wvd,excepted_endpoints,895
emporia_wvd,exceptions,6
emporia_wvd,hold_slack_ns,0.150236
emporia_wvd,max_delays_ns,10
emporia_wvd,period_ns,12.345
emporia_wvd,power_mw,103.252
emporia_wvd,setup_slack_ns,0.424325
emporia_wvd,synth_cells,51374
emporia_wvd,timed_endpoints,57220
emporia_wvd,wire_length_um,2.71822e+06
error_clear,bench_section_cycles,985
error_clear,cell_area_um2,635452
error_clear,core_area_um2,7.39843e+06
error_clear,die_area_um2,7.51546e+06
error_clear,excepted_endpoints,801
error_clear,exceptions,6
error_clear,hold_slack_ns,0.096977
error_clear,max_delays_ns,10
error_clear,period_ns,12.345
error_clear,power_mw,103.029
error_clear,setup_slack_ns,0.374406
error_clear,synth_cells,51391
error_clear,timed_endpoints,57131
error_clear,wire_length_um,2.69831e+06
