source flow/common.tcl
source flow/library.tcl
set_thread_count $threads

set stage $::env(STAGE)
set mode $::env(MODE)
set reports $flow_dir/reports/$stage
file mkdir $reports

read_design_views
read_db $flow_dir/$stage.odb
read_mode $mode
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement

# nothing untimed
check_constrained $mode

# slow corner
report_clock_slack $mode
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/$mode.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/$mode.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$mode.electrical.txt
if {$mode eq "func"} {
  report_stage_c $reports/stage_c.txt

  # the lookup's read port apart from port 0
  set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
  foreach port {dout1 dout0} {
    set paths [find_timing_paths -through [get_pins -of_objects $macros -filter "name =~ $port*"] \
      -path_delay max -sort_by_slack -group_path_count 1]
    set worst [lindex $paths 0]
    puts [format "stage C %s worst: slack %.3f from %s to %s" $port [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }

  # the lookup's own stage C, without the drain that also reads port 1
  set paths [find_timing_paths -through [get_pins -of_objects $macros -filter "name =~ dout1*"] \
    -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match *drain* $endpoint]} {
      puts [format "stage C lookup worst: slack %.3f to %s" [get_property $path slack] $endpoint]
      break
    }
  }
}
