source flow/common.tcl
source flow/library.tcl
set_thread_count $threads

read_design_views
read_db $flow_dir/floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, pins on the met5 straps
# The met5 straps stand at a quarter of the pitch that places the turned
# macros (a pair every 6.8 um), so that those macros still lie under a pair.
# At the full pitch, via4 carried up to 349% of its derated current limit
# beside the way-1 SRAMs, whose met4 ring sides cross the straps with one cut
# at each crossing (run route_eighth_pass).
set met5_grid_pitch [expr {$met5_pitch / 4}]
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $met5_spacing -pitch $met5_grid_pitch \
  -offset $met5_offset -starts_with GROUND
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros, joined where the met5 straps cross their met4 ring sides
define_pdn_grid -name macro -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro -layers {met4 met5}

pdngen

# every supply pin on the grid
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "pdn: [llength $loose] supply pins are unconnected, e.g. [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || $message == 0} {
    error "pdn: $net fails the grid check: $message"
  }
}

write_db $flow_dir/pdn.odb
