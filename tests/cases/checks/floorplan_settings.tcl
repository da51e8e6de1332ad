set core_utilization 0.62
set bank_channel_width 12.0
set channel_max_density 40
set mouth_depth 10.8
set mouth_margin 6.0
set mouth_max_density 40
