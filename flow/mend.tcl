# Edits of the mend round on the second patch round's routes
#
# flow/patch.tcl sources this script in place of its own edits when
# PATCH_EDITS names it, so that the round's touched nets are routed again as
# in the patch rounds. It mends two misses of run route_twentieth_pass at
# their cause, which the placement and tree stages of that run left in the
# database (the procedures are in flow/mend_procs.tcl), and it buffers the
# SRAM outputs near their capacitance limit (below; flow/patch_procs.tcl):
#
# - a tie cell of core_checker lay one row above its fence: every tie cell
#   whose loads belong to one fence joins it and is moved inside;
# - clk_core skew was 1.031 ns at sign-off: a leaf buffer's driver that also
#   drove a register had its own delay cells, which delayed the seven leaves
#   below it too. Its register moves to the nearest leaf below it, and the
#   delay cells of each clock are then trimmed from the root down, or added
#   ahead of early groups, against the median group arrival at the slow
#   corner on the extracted routes that the stage reads.
#
# MEND_WINDOW (0.2 ns by default) is how far a group may lie from the median
# before a cell is changed for it.
source flow/clock_balance.tcl
source flow/mend_procs.tcl
set mend_window [expr {[info exists ::env(MEND_WINDOW)] ? $::env(MEND_WINDOW) : 0.2}]

join_tie_cells_to_fences

foreach port {clk_core clk_axi} {
  puts "clock mend: [llength [unmix_clock_drivers $port]] sinks moved off drivers of other tree cells on $port"
}

# new delay cells are numbered after the tree stage's
set balance_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbal_(\d+)$} [$inst getName] -> number]} {
    set balance_count [expr {max($balance_count, $number)}]
  }
}
report_worst_slack -max > /dev/null
calibrate_balance_cells
foreach port {clk_core clk_axi} {
  mend_clock_skew $port $mend_window
}

# SRAM read-data outputs near their capacitance limit
# The patch rounds buffer the SRAM outputs that are over their limit on the
# routes before them, but each round, this one too, routes its touched nets
# again, and the router may move the wires of other nets. This round, the
# last, puts a buf_8 after every SRAM output whose load at the slow corner is
# over MEND_CAP_SHARE (0.9 by default) of its limit on the routes that it
# reads, so that the new routes keep a margin under it.
set mend_cap_share [expr {[info exists ::env(MEND_CAP_SHARE)] ? $::env(MEND_CAP_SHARE) : 0.9}]
set loaded_pins [sram_outputs_near_capacitance_limit $mend_cap_share]
set drivers [buffer_drivers $loaded_pins sky130_fd_sc_hd__buf_8]
puts "capacitance mend: buffers after [llength $drivers] drivers: $drivers"

# Hold on the changed clock
# A group brought earlier launches its paths earlier: on the paths from the
# seven leaves of the skew above, hold at the fast corner had +0.195 ns at
# sign-off. Hold is repaired at both corners with the test inputs free, as
# in the tree stage, so that shift paths count too.
report_corner_slack "clock mend before hold repair"
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {scan_en scan_mode}]
