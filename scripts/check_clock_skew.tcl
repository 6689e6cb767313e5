set script [info script]
source flow/library.tcl
source scripts/timing_session.tcl

set limit 0.6

if {![info exists ::env(CHECK_MODE)]} {
  input_path DB
  run_each_mode $script check_clock_skew
}
set mode $::env(CHECK_MODE)
load_mode $mode

# The derates are left out, because the timing budgets count them apart from
# the skew of the tree itself.
unset_timing_derate

# the path iterators below see arrivals only after a full search
report_worst_slack -max > /dev/null

set sinks [clock_sinks]
if {![llength $sinks]} {
  fail $mode "no register or macro clock pin found"
}

# latest and earliest arrival for each clock and corner
set spread {}
foreach pin $sinks {
  dict for {clock times} [rise_latency $pin max] {
    dict for {corner time} $times {
      set name [get_full_name $pin]
      if {![dict exists $spread $clock $corner]} {
        dict set spread $clock $corner [list $time $name $time $name 0]
      }
      lassign [dict get $spread $clock $corner] late late_pin early early_pin count
      if {$time > $late} {
        set late $time
        set late_pin $name
      }
      if {$time < $early} {
        set early $time
        set early_pin $name
      }
      dict set spread $clock $corner [list $late $late_pin $early $early_pin [incr count]]
    }
  }
}

foreach clock {clk_core clk_axi} {
  foreach corner [dict keys $corners] {
    set item "skew $clock $mode $corner"
    if {![dict exists $spread $clock $corner]} {
      fail $item "no register or macro reached by the clock"
      continue
    }
    lassign [dict get $spread $clock $corner] late late_pin early early_pin count
    set skew [expr {($late - $early) * 1e9}]
    set message [format "%.3f ns over %d pins, latest %.3f ns at %s, earliest %.3f ns at %s" \
      $skew $count [expr {$late * 1e9}] $late_pin [expr {$early * 1e9}] $early_pin]
    if {$skew > $limit} {
      fail $item "$message, over $limit ns"
    } else {
      pass $item $message
    }
  }
}
puts "check_clock_skew $mode done"
