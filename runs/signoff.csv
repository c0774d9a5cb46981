name,figure,value
ddc_channel,bench_bank_busy_per_64,48
ddc_channel,cell_area_um2,736626
ddc_channel,core_area_um2,1.72364e+06
ddc_channel,die_area_um2,1.74632e+06
ddc_channel,excepted_endpoints,0
ddc_channel,exceptions,4
ddc_channel,hold_slack_ns,0.015256
ddc_channel,period_ns,8.333
ddc_channel,power_mw,57.1327
ddc_channel,setup_slack_ns,0.410681
ddc_channel,synth_cells,48892
ddc_channel,timed_endpoints,23580
ddc_channel,wire_length_um,2.35509e+06
ddc_top,bench_bank_busy_per_64,48
ddc_top,cell_area_um2,440244
ddc_top,core_area_um2,1.41086e+07
ddc_top,die_area_um2,1.4283e+07
ddc_top,excepted_endpoints,524
ddc_top,exceptions,21
ddc_top,hold_slack_ns,0.036822
ddc_top,max_delays_ns,8.333
ddc_top,period_ns,8.333
ddc_top,power_mw,254.439
ddc_top,setup_slack_ns,0.256709
ddc_top,synth_cells,9997
ddc_top,timed_endpoints,14644
ddc_top,wire_length_um,4.01471e+06
ddc_top_eco,bench_bank_busy_per_64,48
ddc_top_eco,cell_area_um2,442792
ddc_top_eco,core_area_um2,1.41086e+07
ddc_top_eco,die_area_um2,1.4283e+07
ddc_top_eco,excepted_endpoints,524
ddc_top_eco,exceptions,21
ddc_top_eco,hold_slack_ns,0.013118
ddc_top_eco,max_delays_ns,8.333
ddc_top_eco,period_ns,8.333
ddc_top_eco,power_mw,254.558
ddc_top_eco,setup_slack_ns,0.186988
ddc_top_eco,synth_cells,10066
ddc_top_eco,timed_endpoints,14712
ddc_top_eco,wire_length_um,4.04958e+06
