name,figure,value
ferrol_mme,bench_injection_latency_cycles,43
ferrol_mme,bench_step_cycles,283
ferrol_mme,cell_area_um2,895255
ferrol_mme,core_area_um2,4.8328e+06
ferrol_mme,die_area_um2,4.92829e+06
ferrol_mme,excepted_endpoints,2676
ferrol_mme,exceptions,16
ferrol_mme,hold_slack_ns,-0.820076
ferrol_mme,max_delays_ns,13.333
ferrol_mme,period_ns,13.333
ferrol_mme,power_mw,133.113
ferrol_mme,setup_slack_ns,-14.2215
ferrol_mme,synth_cells,124443
ferrol_mme,timed_endpoints,37813
ferrol_mme,wire_length_um,6.3361e+06
