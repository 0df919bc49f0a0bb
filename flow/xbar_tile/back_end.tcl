# Settings of the stages after placement. They stay out of setup.tcl, which
# every stage hashes, so that a change here leaves synthesis and placement.

# corners
# Setup is repaired at SS and hold at SS and FF, in one session.
set corners {SS FF}

# port buffers
# A BUFx2 at a control pin took 66 ps to drive the wire to its strobe register.
set port_buffer_cell BUFx4_ASAP7_75t_R

# clock tree
# SLVT buffers take the tree from 198 ps to 176 ps at placement, inside the
# tile's 200 ps of the insertion budget. Repair never uses that flavor.
set clock_flavors {SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate_cell ICGx2_ASAP7_75t_R

# repair
# A block keeps 5 ps of hold for flat timing. After detailed routing, hold is
# repaired again on extracted parasitics, where the new buffers' own nets are
# only estimated and came out 1.6 ps short, so that pass aims 2 ps higher.
set hold_margin 5
set routed_hold_margin 7

# routing
# M1 holds the cells' pins and rails, so signal wires start on M2.
set route_signal_layers M2-M6
set route_clock_layers M4-M6
set route_adjustment 0.25

# fill
# Every flavor needs its own fillers, so that each gap takes its neighbours' implant.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
