# Release 2.0 reads these over the settings of releases 1.0 to 1.3. The
# figures are derived in the specification's Release 2.0 section.

# floorplan: 85% of the release 1.0 die, core 1.6:1 with the same margins
set die_box {0 0 1982.88 1247.40}
set core_box {10.08 11.34 1972.80 1236.06}
set target_utilization 0.64

# The calibration column stays flush with the south and east edges, so the
# core height leaves 215.34 um to its two channels.
set cal_lower_channel 136.04
set cal_upper_channel 75.56

# the pins keep release 1.0's order along each edge
set pin_order_view views/fpr_engine.lef

# Sites kept free for a spare cluster at the north end of the 78 um slot
# between u_table_ram and u_cal_ram2, in um. Filled with cells, that slot
# left a row point 456.5 um from a spare of its kind on one layout, against
# the plan's bound of 200 um. A blockage keeps placement and the later
# stages out of the box (flow/compact/reserve.tcl), and the spares stage
# takes it away before it places the spares.
set spare_reserve {1114.0 1120.0 1184.0 1228.0}

# placement
# The placer raised the trial's 0.66 to the minimum feasible density of
# 0.68, the cell area over the free area (GPL-0302).
set place_density 0.68

# threads of the stages that route
set route_thread_count 7

# A register clock pin over this slew at the slow corner, where slew was
# 1.29 times the typical one (settings of the tree), is mended in the ECO
# (flow/compact/eco_slews.tcl): its leaf buffer moves to its registers,
# or it gets a buffer of its own. 0.17 ns is about 132 ps at the typical
# corner, inside sign-off's 150 ps.
set eco_leaf_slew 0.17

# The routed tree's late leaves get larger buffers in the ECO stage, since
# a long leaf wire behind a small buffer read 0.16 ns later once routed
# than the trim had estimated.
set eco_late_branches 1

# The repair after routing and the ECO keep the tree's cells in place
# through legalization, since a leaf buffer moved by two rows was routed
# again at 2.4 times its length.
set lock_clock_tree 1

# An ECO round that changes the tree changes nothing else, so that its
# reroute takes up only the tree's nets, and hold is repaired in the rounds
# after it, on the new tree's arrivals. The rounds are counted for that.
set eco_clock_alone 1
set eco_rounds 6

# Clock wire estimate. The platform's figures (2.49 ohm and 0.145 fF per um)
# put the registers 0.165 ns later on average than the extracted parasitics
# of the routed layout, most of it on the long wires of the strong buffers,
# so the tree builder padded the branches of short wires with delay buffers
# that routing then made late. 1.0 ohm and 0.17 fF per um leave 0.042 ns on
# average (flow/compact/clock_rc.tcl, runs/compact_clock.rst). The stages
# read it after the shared loading.
set clock_wire_rc {1.0e-3 1.7e-4}
if {[info procs shared_load_stage] eq ""} {
  rename load_stage shared_load_stage
  proc load_stage {odb_file} {
    shared_load_stage $odb_file
    set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
  }
}
