source tools/pnr_setup.tcl

# The sign-off command times the top by the libraries' tables on extracted wires, with no term for switching
# neighbours. Under the default aim the top's repairs paid for that term twice over: its hold repair left about
# 40 ps too much delay at the fast corner on the predictor inputs, which cost them over 100 ps of setup at the slow
# corner. The top aims at table timing, with the ports' growth kept.
set_signoff_aim -share 1.01 -early 1 -coupling 1 -stacks 0 -ports 1

# The last hold repair pads the ends that miss its margin and no others. By default it also pads ends that meet
# the margin wherever setup has room, and there the paths from the engines into the result merge, whose setup has
# some 100 ps to spare at SS, took 3,000 buffers for 13 to 55 ps more hold at FF than the margin asks. Nothing
# after that repair moves the timing, so what it keeps in hand is never used.
set final_hold_options {-hold_missed_only}
