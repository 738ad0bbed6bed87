# time and repair every step as sign-off will read the layout
set_signoff_aim

# Repair goes on past the worst end and closes every end within reach, and pays more area for period than the
# default, since the partition has room.
set_opt_config -close_reachable 1 -area_per_period 10
