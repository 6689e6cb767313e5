set script [info script]
source flow/library.tcl
source scripts/timing_session.tcl

# the specification's margins
set ocv 0.05
set macro_ocv 0.10
set setup_aging 0.06
set hold_aging 0.03
set uncertainty {
  func  {clk_core {setup 0.4 hold 0.05} clk_axi {setup 0.6 hold 0.05}}
  shift {clk_core {setup 0.4 hold 0.05} clk_axi {setup 0.6 hold 0.05}}
}
set data_transition 1.0
set clock_transition 0.5
set tolerance 0.0005

# OCV and aging are combined by whichever of sum and product is the more
# pessimistic, as the constraints do.
proc late_derate {variation aging} {
  return [expr {max((1.0 + $variation) * (1.0 + $aging), 1.0 + $variation + $aging)}]
}
proc early_derate {variation aging} {
  return [expr {min((1.0 - $variation) * (1.0 - $aging), 1.0 - $variation - $aging)}]
}

# {object delay side path} -> value; object is design or a library cell name
set expected {}
foreach path {clock data} {
  dict set expected [list design cell late $path] [late_derate $ocv $setup_aging]
  dict set expected [list design net late $path] [expr {1.0 + $ocv}]
  dict set expected [list design net early $path] [expr {1.0 - $ocv}]
}
dict set expected {design cell early clock} [expr {1.0 - $ocv}]
dict set expected {design cell early data} [early_derate $ocv $hold_aging]
foreach sram $srams {
  foreach path {clock data} {
    dict set expected [list $sram cell late $path] [late_derate $macro_ocv $setup_aging]
    dict set expected [list $sram cell early $path] [early_derate $macro_ocv $hold_aging]
  }
}

if {![info exists ::env(CHECK_MODE)]} {
  input_path DB
  run_each_mode $script check_sdc
}
set mode $::env(CHECK_MODE)

set variable SDC_[string toupper $mode]
if {[info exists ::env($variable)]} {
  set files $::env($variable)
} else {
  set files [dict get $modes $mode]
}
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db [input_path DB]
foreach file $files {
  read_sdc $file
}
puts "note $mode constraints: [join $files {, }]"

# The timer writes back what it holds, one command per line.
set written [file tempfile written .sdc]
close $written
file delete $written
write_sdc -no_timestamp -digits 6 $written
set channel [open $written r]
set text [read $channel]
close $channel
file delete $written
set commands [split [regsub -all {\\\n\s*} $text { }] \n]

set other {
  current_design create_generated_clock set_propagated_clock set_clock_latency set_clock_transition
  set_clock_groups set_clock_sense set_sense set_case_analysis set_logic_zero set_logic_one
  set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
  set_input_delay set_output_delay set_input_transition set_driving_cell set_load
  set_max_capacitance set_max_fanout set_min_pulse_width set_clock_gating_check
  set_max_time_borrow set_wire_load_mode set_wire_load_model set_operating_conditions
  set_port_fanout_number group_path set_ideal_network set_max_area
}
set derates {}
set margins {}
set clocks {}
set clock_limits {}
set design_limit ""
set number {-?[0-9.]+(?:e[-+]?[0-9]+)?}

foreach line $commands {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set command [lindex [split $line] 0]

  if {$command eq "create_clock"} {
    if {![regexp "^create_clock -name (\\S+) -period ($number) \\\[get_ports \\{(\\S+)\\}\\\]$" $line -> name period port]} {
      fail $mode "cannot read: $line"
      continue
    }
    lappend clocks $name

  } elseif {$command eq "set_clock_uncertainty"} {
    if {![regexp "^set_clock_uncertainty -(setup|hold) ($number) (\\S+)$" $line -> check value clock]} {
      fail $mode "cannot read: $line"
      continue
    }
    dict set margins $clock $check $value

  } elseif {$command eq "set_timing_derate"} {
    if {![regexp "^set_timing_derate -(cell_delay|net_delay|cell_check) -(early|late)( -clock| -data)?( -rise| -fall)? ($number)(?: \\\[get_lib_cells \\{(\\S+)\\}\\\])?$" \
      $line -> delay side path transition value cell]} {
      fail $mode "cannot read: $line"
      continue
    }
    if {$transition ne "" || $delay eq "cell_check"} {
      fail $mode "derate not in the specification: $line"
      continue
    }
    set object design
    if {$cell ne ""} {
      set object [lindex [split $cell /] end]
    }
    set delay [string map {_delay {}} $delay]
    set paths [expr {$path eq "" ? {clock data} : [string trim $path " -"]}]
    foreach path $paths {
      dict set derates [list $object $delay $side $path] $value
    }

  } elseif {$command eq "set_max_transition"} {
    if {[regexp "^set_max_transition ($number) \\\[current_design\\\]$" $line -> value]} {
      set design_limit $value
    } elseif {[regexp "^set_max_transition -clock_path ($number) \\\[get_clocks \\{(\\S+)\\}\\\]$" $line -> value clock]} {
      dict set clock_limits $clock $value
    } else {
      fail $mode "transition limit not in the specification: $line"
    }

  } elseif {$command ni $other} {
    fail $mode "cannot read: $line"
  }
}

proc near {value target} {
  return [expr {$value ne "" && abs($value - $target) <= $::tolerance}]
}

# derates
dict for {key value} $expected {
  lassign $key object delay side path
  set item "derate $mode [join $key /]"
  if {![dict exists $derates $key]} {
    fail $item "not set, [format %.4f $value] expected"
  } elseif {![near [dict get $derates $key] $value]} {
    fail $item [format "%.4f, %.4f expected" [dict get $derates $key] $value]
  } else {
    pass $item [format %.4f $value]
  }
}
dict for {key value} $derates {
  if {![dict exists $expected $key]} {
    fail "derate $mode [join $key /]" "[format %.4f $value] is not in the specification"
  }
}

# uncertainties
dict for {clock checks} [dict get $uncertainty $mode] {
  if {$clock ni $clocks} {
    fail "clock $mode $clock" "not created"
  }
  dict for {check value} $checks {
    set item "uncertainty $mode $clock $check"
    if {![dict exists $margins $clock $check]} {
      fail $item "not set, $value ns expected"
    } elseif {![near [dict get $margins $clock $check] $value]} {
      fail $item "[dict get $margins $clock $check] ns, $value ns expected"
    } else {
      pass $item "$value ns"
    }
  }
}
foreach clock $clocks {
  if {![dict exists $uncertainty $mode $clock]} {
    fail "clock $mode $clock" "has no uncertainty in the specification"
  }
}

# transition limits
if {![near $design_limit $data_transition]} {
  fail "transition $mode data" "'$design_limit' on the design, $data_transition ns expected"
} else {
  pass "transition $mode data" "$data_transition ns"
}
foreach clock $clocks {
  set item "transition $mode $clock"
  if {![dict exists $clock_limits $clock]} {
    fail $item "no clock path limit, $clock_transition ns expected"
  } elseif {![near [dict get $clock_limits $clock] $clock_transition]} {
    fail $item "[dict get $clock_limits $clock] ns, $clock_transition ns expected"
  } else {
    pass $item "$clock_transition ns"
  }
}
puts "check_sdc $mode done"
