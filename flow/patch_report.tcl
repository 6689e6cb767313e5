source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
set_thread_count $threads

# Timing of the patch stage's routed database (see flow/patch_route.tcl),
# on its extraction with the kit's rules.
set patch [expr {[info exists ::env(PATCH_OUT)] ? $::env(PATCH_OUT) : "patch"}]

read_corner_views
read_db $flow_dir/${patch}_routed.odb
extract_routes $flow_dir/${patch}_routed.odb ${patch}_after
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# Open nets, by their parasitics: a driver whose net the extraction wrote in
# pieces is "partially unannotated". This report names the 18 clock nets
# that sign-off found open in run route_thirteenth_pass on that run's
# database, and none on the ECO database of run route_twelfth_pass.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "patch: no parasitic annotation report: $annotation"
}
puts "patch: $partial drivers whose nets have partial parasitics (open nets)"
report_corner_slack "patch"
puts "patch: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
