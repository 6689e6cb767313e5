source flow/common.tcl
source flow/library.tcl
set_thread_count $threads

# Extraction rewrites the wires of the database that it reads, and the router
# then refuses them (DRT-1010), so it runs in a session of its own that saves
# only the parasitics.
#
# The rules are the kit's OpenRCX rules for the corner (EXTRACT_RULES: max,
# nom or min), with the kit's cut resistances, which the technology view
# lacks. These are the rules and resistances that the sign-off extraction
# used in run route_eighth_pass (its parasitics script), where the platform's
# single-corner rules had given 9 to 18% less capacitance on nets of 0.01 to
# 0.2 pF.
read_design_views
read_db $::env(EXTRACT_DB)
foreach {via ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  set_layer_rc -via $via -resistance [expr {$ohms / [sta::resistance_ui_sta 1.0]}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(EXTRACT_RULES).calibre
write_spef $::env(EXTRACT_SPEF)
