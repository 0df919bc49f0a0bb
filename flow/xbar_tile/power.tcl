# power recovery
# Changed pins keep 25 ps of setup at SS. Hold keeps the block's 7 ps after
# routing alone, and 8 ps in flat timing, where a tile's pins read 4 to 6 ps
# worse than alone.
set power_setup_keep 25
set power_hold_keep 7
set power_flat_setup_keep 25
set power_flat_hold_keep 8
# the repair's slew aim, 20% under the kit's 320 ps
set power_slew_keep 256
# flavors from the highest threshold down; repair never uses SLVT
set power_flavors {R L}
set power_trials 3
# A buffer taken out costs its own delay and this much more on each path,
# for the load that its driver takes over.
set power_remove_margin 2
# The router checks no corner spacing or end-of-line keep-out against the
# held wires, and a first try of the tile's 1,875 nets left 658 such
# markers against them, each of which becomes a keep-out of the next round.
set power_route_rounds 8
# A cell keeps its pins where they are, so that no net is routed again.
# Smaller drives were tried first: 1,052 cells with new pins and 1,875 nets
# to route with every other net held as special wiring, for 0.22 of the
# plan's 0.29 mW. The router does not check corner spacing or end-of-line
# keep-outs against special wiring, and the whole-die check found 658 such
# markers of the new wires against held ones. With keep-outs around them
# the next round's 423 nets ended with 231 router violations, the round
# after that stood at 272 in its fifth iteration, and the stage was stopped.
set power_same_pins 1
