source flow/common.tcl
source flow/library.tcl
set_thread_count $threads

# Extraction rewrites the wires of the database that it reads, and the router
# then refuses them (DRT-1010), so it runs in a session of its own that saves
# only the parasitics.
#
# The rules are the kit's OpenRCX rules for the corner (EXTRACT_RULES: max,
# nom or min), with the kit's cut resistances, which the technology view
# lacks, set on the technology's cut layers. The sign-off command's
# parasitics scripts of run route_ninth_pass use the same rules and values,
# set the same way; the platform's single-corner rules had given 9 to 18% less
# capacitance on nets of 0.01 to 0.2 pF (run route_eighth_pass).
read_design_views
read_db $::env(EXTRACT_DB)
foreach {via ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(EXTRACT_RULES).calibre
write_spef $::env(EXTRACT_SPEF)
