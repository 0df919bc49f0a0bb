# power recovery
# Changed pins keep 25 ps of setup at SS, and the 8 ps of hold of the top's
# repair, alone and in flat timing. Flat timing gives each pin its real
# clock arrivals, in place of the 15 ps lead that the repair gave every
# input.
set power_setup_keep 25
set power_hold_keep 8
set power_flat_setup_keep 25
set power_flat_hold_keep 8
set power_slew_keep 256
set power_flavors {R L}
set power_trials 3
# A buffer taken out costs its own delay and this much more on each path,
# for the load that its driver takes over.
set power_remove_margin 2
# The router checks no corner spacing or end-of-line keep-out against the
# held wires, and a first try of the tile's 1,875 nets left 658 such
# markers against them, each of which becomes a keep-out of the next round.
set power_route_rounds 8
# A cell keeps its pins where they are: a threshold swap, or a hold buffer
# taken out. In a first plan, smaller drives and smaller delay cells would
# have routed about 5,000 more nets of the top again for 0.05 mW, so the top
# takes its threshold swaps, which need no new wire, and the hold buffers
# that can go, whose loads join their input nets.
set power_same_pins 1
