source flow/sdc/ddc_channel_func.sdc

# 50 ps on every clock path, which no tree on this kit meets
set_max_transition 0.05 -clock_path [all_clocks]
