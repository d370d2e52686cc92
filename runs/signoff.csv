name,figure,value
mhd,bench_power_end_ns,864613
mhd,bench_power_start_ns,464643
mhd,bench_pulse_cycles,16407
mhd,cell_area_um2,852641
mhd,core_area_um2,3.243e+06
mhd,die_area_um2,3.32186e+06
mhd,excepted_endpoints,330
mhd,exceptions,18
mhd,hold_slack_ns,0.083029
mhd,max_delays_ns,82.51
mhd,period_ns,8.51
mhd,power_mw,33.9081
mhd,setup_slack_ns,1.41088
mhd,synth_cells,33102
mhd,timed_endpoints,39021
mhd,wire_length_um,2.97189e+06
mhd-eco1,bench_power_end_ns,864613
mhd-eco1,bench_power_start_ns,464643
mhd-eco1,bench_pulse_cycles,16407
mhd-eco1,cell_area_um2,854894
mhd-eco1,core_area_um2,3.243e+06
mhd-eco1,die_area_um2,3.32186e+06
mhd-eco1,excepted_endpoints,330
mhd-eco1,exceptions,18
mhd-eco1,hold_slack_ns,0.086794
mhd-eco1,max_delays_ns,82.51
mhd-eco1,period_ns,8.51
mhd-eco1,power_mw,33.9461
mhd-eco1,setup_slack_ns,1.38114
mhd-eco1,synth_cells,33081
mhd-eco1,timed_endpoints,39021
mhd-eco1,wire_length_um,3.00843e+06
mhd-eco2,bench_power_end_ns,864613
mhd-eco2,bench_power_start_ns,464643
mhd-eco2,bench_pulse_cycles,16407
mhd-eco2,cell_area_um2,835629
mhd-eco2,core_area_um2,3.243e+06
mhd-eco2,die_area_um2,3.32186e+06
mhd-eco2,excepted_endpoints,330
mhd-eco2,exceptions,18
mhd-eco2,hold_slack_ns,0.066729
mhd-eco2,max_delays_ns,82.51
mhd-eco2,period_ns,8.51
mhd-eco2,power_mw,32.3543
mhd-eco2,setup_slack_ns,0.766962
mhd-eco2,synth_cells,33081
mhd-eco2,timed_endpoints,39021
mhd-eco2,wire_length_um,3.0006e+06
mhd-eco3,bench_power_end_ns,864613
mhd-eco3,bench_power_start_ns,464643
mhd-eco3,bench_pulse_cycles,16407
mhd-eco3,cell_area_um2,840631
mhd-eco3,core_area_um2,3.243e+06
mhd-eco3,die_area_um2,3.32186e+06
mhd-eco3,excepted_endpoints,330
mhd-eco3,exceptions,18
mhd-eco3,hold_slack_ns,0.056692
mhd-eco3,max_delays_ns,82.51
mhd-eco3,period_ns,8.51
mhd-eco3,power_mw,33.0109
mhd-eco3,setup_slack_ns,0.484603
mhd-eco3,synth_cells,33081
mhd-eco3,timed_endpoints,39021
mhd-eco3,wire_length_um,3.00364e+06
mhd-eco4,bench_power_end_ns,864613
mhd-eco4,bench_power_start_ns,464643
mhd-eco4,bench_pulse_cycles,16407
mhd-eco4,cell_area_um2,846507
mhd-eco4,core_area_um2,3.243e+06
mhd-eco4,die_area_um2,3.32186e+06
mhd-eco4,excepted_endpoints,330
mhd-eco4,exceptions,18
mhd-eco4,hold_slack_ns,0.057795
mhd-eco4,max_delays_ns,82.51
mhd-eco4,period_ns,8.51
mhd-eco4,power_mw,33.0125
mhd-eco4,setup_slack_ns,0.165508
mhd-eco4,synth_cells,33011
mhd-eco4,timed_endpoints,38989
mhd-eco4,wire_length_um,3.0566e+06
mhd-eco5,bench_power_end_ns,864613
mhd-eco5,bench_power_start_ns,464643
mhd-eco5,bench_pulse_cycles,16407
mhd-eco5,cell_area_um2,863740
mhd-eco5,core_area_um2,3.243e+06
mhd-eco5,die_area_um2,3.32186e+06
mhd-eco5,excepted_endpoints,330
mhd-eco5,exceptions,18
mhd-eco5,hold_slack_ns,0.057367
mhd-eco5,max_delays_ns,82.51
mhd-eco5,period_ns,8.51
mhd-eco5,power_mw,33.0181
mhd-eco5,setup_slack_ns,0.326171
mhd-eco5,synth_cells,33085
mhd-eco5,timed_endpoints,38911
mhd-eco5,wire_length_um,3.07156e+06
mhd-g130,bench_power_end_ns,787284
mhd-g130,bench_power_start_ns,425854
mhd-g130,bench_pulse_cycles,16407
mhd-g130,cell_area_um2,852739
mhd-g130,core_area_um2,3.243e+06
mhd-g130,die_area_um2,3.32186e+06
mhd-g130,excepted_endpoints,330
mhd-g130,exceptions,18
mhd-g130,hold_slack_ns,0.079522
mhd-g130,max_delays_ns,81.69
mhd-g130,period_ns,7.69
mhd-g130,power_mw,38.5461
mhd-g130,setup_slack_ns,0.6575
mhd-g130,synth_cells,33182
mhd-g130,timed_endpoints,39021
mhd-g130,wire_length_um,3.0108e+06
mhd-g130-eco1,bench_power_end_ns,787284
mhd-g130-eco1,bench_power_start_ns,425854
mhd-g130-eco1,bench_pulse_cycles,16407
mhd-g130-eco1,cell_area_um2,858206
mhd-g130-eco1,core_area_um2,3.243e+06
mhd-g130-eco1,die_area_um2,3.32186e+06
mhd-g130-eco1,excepted_endpoints,330
mhd-g130-eco1,exceptions,18
mhd-g130-eco1,hold_slack_ns,0.07953
mhd-g130-eco1,max_delays_ns,81.69
mhd-g130-eco1,period_ns,7.69
mhd-g130-eco1,power_mw,38.5458
mhd-g130-eco1,setup_slack_ns,0.058983
mhd-g130-eco1,synth_cells,33151
mhd-g130-eco1,timed_endpoints,38989
mhd-g130-eco1,wire_length_um,3.05687e+06
mhd-g130-eco5,bench_power_end_ns,787284
mhd-g130-eco5,bench_power_start_ns,425854
mhd-g130-eco5,bench_pulse_cycles,16407
mhd-g130-eco5,cell_area_um2,875403
mhd-g130-eco5,core_area_um2,3.243e+06
mhd-g130-eco5,die_area_um2,3.32186e+06
mhd-g130-eco5,excepted_endpoints,330
mhd-g130-eco5,exceptions,18
mhd-g130-eco5,hold_slack_ns,0.079552
mhd-g130-eco5,max_delays_ns,81.69
mhd-g130-eco5,period_ns,7.69
mhd-g130-eco5,power_mw,38.5522
mhd-g130-eco5,setup_slack_ns,0.314981
mhd-g130-eco5,synth_cells,33100
mhd-g130-eco5,timed_endpoints,38911
mhd-g130-eco5,wire_length_um,3.0722e+06
mhd-g130-metal,bench_power_end_ns,787284
mhd-g130-metal,bench_power_start_ns,425854
mhd-g130-metal,bench_pulse_cycles,16407
mhd-g130-metal,cell_area_um2,875403
mhd-g130-metal,core_area_um2,3.243e+06
mhd-g130-metal,die_area_um2,3.32186e+06
mhd-g130-metal,excepted_endpoints,330
mhd-g130-metal,exceptions,18
mhd-g130-metal,hold_slack_ns,0.079552
mhd-g130-metal,max_delays_ns,81.69
mhd-g130-metal,period_ns,7.69
mhd-g130-metal,power_mw,38.5516
mhd-g130-metal,setup_slack_ns,0.314981
mhd-g130-metal,synth_cells,33151
mhd-g130-metal,timed_endpoints,38989
mhd-g130-metal,wire_length_um,3.07031e+06
mhd-g130-spares,bench_power_end_ns,787284
mhd-g130-spares,bench_power_start_ns,425854
mhd-g130-spares,bench_pulse_cycles,16407
mhd-g130-spares,cell_area_um2,875403
mhd-g130-spares,core_area_um2,3.243e+06
mhd-g130-spares,die_area_um2,3.32186e+06
mhd-g130-spares,excepted_endpoints,330
mhd-g130-spares,exceptions,18
mhd-g130-spares,hold_slack_ns,0.079552
mhd-g130-spares,max_delays_ns,81.69
mhd-g130-spares,period_ns,7.69
mhd-g130-spares,power_mw,38.5516
mhd-g130-spares,setup_slack_ns,0.036799
mhd-g130-spares,synth_cells,33151
mhd-g130-spares,timed_endpoints,38989
mhd-g130-spares,wire_length_um,3.07027e+06
mhd-metal,bench_power_end_ns,864613
mhd-metal,bench_power_start_ns,464643
mhd-metal,bench_pulse_cycles,16407
mhd-metal,cell_area_um2,863740
mhd-metal,core_area_um2,3.243e+06
mhd-metal,die_area_um2,3.32186e+06
mhd-metal,excepted_endpoints,330
mhd-metal,exceptions,18
mhd-metal,hold_slack_ns,0.057367
mhd-metal,max_delays_ns,82.51
mhd-metal,period_ns,8.51
mhd-metal,power_mw,33.0179
mhd-metal,setup_slack_ns,0.326168
mhd-metal,synth_cells,33011
mhd-metal,timed_endpoints,38989
mhd-metal,wire_length_um,3.06993e+06
mhd-spares,bench_power_end_ns,864613
mhd-spares,bench_power_start_ns,464643
mhd-spares,bench_pulse_cycles,16407
mhd-spares,cell_area_um2,863740
mhd-spares,core_area_um2,3.243e+06
mhd-spares,die_area_um2,3.32186e+06
mhd-spares,excepted_endpoints,330
mhd-spares,exceptions,18
mhd-spares,hold_slack_ns,0.057495
mhd-spares,max_delays_ns,82.51
mhd-spares,period_ns,8.51
mhd-spares,power_mw,33.0179
mhd-spares,setup_slack_ns,0.159181
mhd-spares,synth_cells,33011
mhd-spares,timed_endpoints,38989
mhd-spares,wire_length_um,3.06986e+06
