name,figure,value
ddc_channel,bench_bank_busy_per_64,48
ddc_channel,cell_area_um2,739187
ddc_channel,core_area_um2,1.72364e+06
ddc_channel,die_area_um2,1.74632e+06
ddc_channel,excepted_endpoints,0
ddc_channel,exceptions,4
ddc_channel,hold_slack_ns,0.065518
ddc_channel,period_ns,8.333
ddc_channel,power_mw,61.9087
ddc_channel,setup_slack_ns,-0.467731
ddc_channel,synth_cells,48814
ddc_channel,timed_endpoints,23580
ddc_channel,wire_length_um,2.4029e+06
