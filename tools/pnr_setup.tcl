# Time and repair every step as sign-off will read the layout: by the libraries' tables on extracted wires, with no
# term for switching neighbours. Under the layout tool's default aim the repairs paid for that term twice over: at
# the top its hold repair left about 40 ps too much delay at the fast corner on the predictor inputs, which cost
# them over 100 ps of setup at the slow corner (run T6), and in the engine 1,212 of the 2,288 ends that hold repair
# took on at the clock tree missed only by what the term took (release 1.0). With this aim the engine placed 45,297
# cells in place of 51,685 (run E6). The top's own hook sets the same aim.
set_signoff_aim -share 1.01 -early 1 -coupling 1 -stacks 0 -ports 1

# Repair goes on past the worst end and closes every end within reach, and pays more area for period than the
# default, since the partition has room.
set_opt_config -close_reachable 1 -area_per_period 10

# No cures for what switching neighbours might do to nets into and over hardened blocks, resets and block inputs:
# sign-off has no limit that asks for them, and at the top they took 14,150 electrical repair cells on the spine's
# buses in release 1.0 (runs T13, T14).
set_signoff_parts -noise_cures 0
