set script [info script]
source flow/library.tcl
source scripts/timing_session.tcl

set limit 0.5
set shown 5

if {![info exists ::env(CHECK_MODE)]} {
  input_path DB
  run_each_mode $script check_clock_slew
}
set mode $::env(CHECK_MODE)
load_mode $mode

set pins [clock_tree_pins]
if {![dict size $pins]} {
  fail $mode "no clock tree pin found"
}

foreach corner [dict keys $corners] {
  set scenes [sta::find_scenes $corner]
  set worst {}
  set over {}
  set count {}
  dict for {pin clocks} $pins {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        set text [$vertex slew_scenes_string $transition $scenes max false 4]
        if {![string is double -strict $text]} {
          fail $mode "no slew at [get_full_name $pin] in $corner ($text)"
          continue
        }
        set slew [expr {max($slew, $text)}]
      }
    }
    foreach clock $clocks {
      if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew [get_full_name $pin]]
      }
      dict incr count $clock
      if {$slew > $limit} {
        dict lappend over $clock [list $slew [get_full_name $pin]]
      }
    }
  }

  foreach clock [lsort [dict keys $worst]] {
    lassign [dict get $worst $clock] slew name
    set item "slew $clock $mode $corner"
    set total [dict get $count $clock]
    if {[dict exists $over $clock]} {
      set pins_over [lsort -real -decreasing -index 0 [dict get $over $clock]]
      fail $item [format "%d of %d pins over %.2f ns, worst %.3f ns at %s" \
        [llength $pins_over] $total $limit $slew $name]
      foreach entry [lrange $pins_over 1 $shown] {
        puts [format "note   %.3f ns at %s" {*}$entry]
      }
    } else {
      pass $item [format "worst %.3f ns at %s, %d pins" $slew $name $total]
    }
  }
  foreach clock {clk_core clk_axi} {
    if {![dict exists $worst $clock]} {
      fail "slew $clock $mode $corner" "no pin of this clock's tree found"
    }
  }
}
puts "check_clock_slew $mode done"
