name,figure,value
demod,bench_symbol_cycles,8
demod,cell_area_um2,1.53352e+06
demod,core_area_um2,5.21155e+06
demod,die_area_um2,5.30918e+06
demod,excepted_endpoints,524
demod,exceptions,14
demod,hold_slack_ns,-0.239491
demod,max_delays_ns,12
demod,period_ns,12
demod,power_mw,196.671
demod,setup_slack_ns,-4.50187
demod,synth_cells,115933
demod,timed_endpoints,68779
demod,wire_length_um,7.53785e+06
