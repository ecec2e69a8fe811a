name,figure,value
wimble_cli,bench_symbol_cycles,2678
wimble_cli,cell_area_um2,1.26695e+06
wimble_cli,core_area_um2,6.76844e+06
wimble_cli,die_area_um2,6.882e+06
wimble_cli,excepted_endpoints,3644
wimble_cli,exceptions,26
wimble_cli,hold_slack_ns,0.205994
wimble_cli,max_delays_ns,71.276
wimble_cli,period_ns,10
wimble_cli,power_mw,114.55
wimble_cli,setup_slack_ns,0.029683
wimble_cli,synth_cells,95412
wimble_cli,timed_endpoints,103689
wimble_cli,wire_length_um,5.81115e+06
wimble_cli_eco,bench_symbol_cycles,2694
wimble_cli_eco,cell_area_um2,1.09779e+06
wimble_cli_eco,core_area_um2,6.76844e+06
wimble_cli_eco,die_area_um2,6.882e+06
wimble_cli_eco,excepted_endpoints,3610
wimble_cli_eco,exceptions,26
wimble_cli_eco,hold_slack_ns,0.195814
wimble_cli_eco,max_delays_ns,71.276
wimble_cli_eco,period_ns,10
wimble_cli_eco,power_mw,178.408
wimble_cli_eco,setup_slack_ns,0.019472
wimble_cli_eco,synth_cells,74649
wimble_cli_eco,timed_endpoints,111056
wimble_cli_eco,wire_length_um,4.67741e+06
