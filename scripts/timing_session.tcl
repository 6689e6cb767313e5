source flow/common.tcl

set corners [list ss_100C_1v60 $slow_lib ff_n40C_1v95 $fast_lib]
set failures 0

proc fail {item message} {
  incr ::failures
  puts "FAIL $item: $message"
}

proc pass {item message} {
  puts "pass $item: $message"
}

proc input_path {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "$variable: cannot read $path"
  }
  return $path
}

# OpenROAD passes no arguments to a script, and an SDC cannot be unloaded, so
# the check runs itself once for each mode with CHECK_MODE set and reads back
# the lines of each run. A run that ends without its own last line fails.
proc run_each_mode {script check} {
  global modes
  set runs 0
  foreach mode [dict keys $modes] {
    set ::env(CHECK_MODE) $mode
    set status [catch {exec timeout 3600 openroad -no_init -exit $script 2>@1} output]
    set finished 0
    foreach line [split $output \n] {
      if {[regexp {^(pass|FAIL|note) } $line]} {
        puts $line
        if {[string match FAIL* $line]} {
          incr ::failures
        }
      } elseif {$line eq "$check $mode done"} {
        set finished 1
      }
    }
    if {!$finished || $status} {
      set errors [regexp -all -inline -line {^.*(?:ERROR|Error).*$} $output]
      if {![llength $errors]} {
        set errors [lrange [split [string trim $output] \n] end-2 end]
      }
      fail $mode "the run of mode $mode did not finish: [join $errors { | }]"
    } else {
      incr runs
    }
  }
  unset ::env(CHECK_MODE)
  if {$runs == 0} {
    fail modes "no mode was checked"
  }
  if {$::failures} {
    puts "$check: $::failures failures"
    exit 1
  }
  puts "$check: all passed"
  exit 0
}

# Read the design with both corners, one mode's constraints and parasitics.
# Signoff writes one SPEF per corner, named after the corner.
proc load_mode {mode} {
  global corners macro_libs
  set_thread_count 2
  set database [input_path DB]

  define_corners {*}[dict keys $corners]
  dict for {corner lib} $corners {
    foreach view [list $lib {*}$macro_libs] {
      read_liberty -corner $corner $view
    }
  }
  read_db $database
  read_mode $mode
  set_propagated_clock [all_clocks]

  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    dict for {corner lib} $corners {
      set spef $::env(SPEF_DIR)/$corner.spef
      if {![file readable $spef]} {
        error "no SPEF for corner $corner: $spef"
      }
      read_corner_spef $corner $spef
      check_clock_annotation $corner $spef
    }
    puts "note parasitics: [file normalize $::env(SPEF_DIR)]/<corner>.spef"
  } else {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
    estimate_parasitics -placement
    puts "note parasitics: placement estimate, for development only (SPEF_DIR not set)"
  }
}

# The SPEF's hierarchy divider must be set before reading, or every name
# with a divider in it is missed.
proc read_corner_spef {corner spef} {
  set channel [open $spef r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  utl::teeStringBegin
  set failed [catch {read_spef -corner $corner $spef} message]
  set log [utl::teeStringEnd]
  sta::set_path_divider /
  if {$failed} {
    error "read_spef $spef: $message"
  }
  set missed [regexp -all -inline -line {^.*(not found|unknown|ignored).*$} $log]
  if {[llength $missed]} {
    error "$spef does not match the database: [lindex $missed 0]"
  }
}

# A clock net missing from the SPEF would be timed without its wire.
proc check_clock_annotation {corner spef} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::teeStringEnd]
  if {![regexp {Found \d+ unannotated drivers} $log]} {
    error "cannot read the annotation report of $spef"
  }
  set missing {}
  foreach line [split $log \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
        lappend missing $name
      }
    }
  }
  if {[llength $missing]} {
    error "$spef leaves [llength $missing] clock drivers unannotated, first [lindex $missing 0]"
  }

  # A load pin that the reader cannot resolve (an escaped divider in a buffer
  # name, for one) drops the net's wire without a warning, so every clock net
  # must come out with some wire capacitance.
  set scene [lindex [sta::find_scenes $corner] 0]
  set bare {}
  foreach db_net [sta::find_all_clk_nets] {
    set iterm [lindex [$db_net getITerms] 0]
    if {$iterm eq ""} {
      continue
    }
    set net [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] net]
    if {[$net wire_capacitance $scene max] <= 0.0} {
      lappend bare [$db_net getName]
    }
  }
  if {[llength $bare]} {
    error "$spef gives [llength $bare] clock nets no wire capacitance, first [lindex $bare 0]"
  }
}

# every pin on a net of the clock network, with the clocks that reach it
proc clock_tree_pins {} {
  set pins {}
  foreach net [sta::find_all_clk_nets] {
    set names [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin for $name"
      }
      dict set pins $pin [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    }
  }
  return $pins
}

# Clock pins of registers and macros. A clock gate is part of the tree, not
# a sink, and is known by a clock on its output.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# {clock {corner seconds}}: when the rising edge of each clock reaches the pin
proc rise_latency {pin side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
          continue
        }
        set time [$path arrival]
        if {[dict exists $found $clock $corner]} {
          set time [tcl::mathfunc::$side $time [dict get $found $clock $corner]]
        }
        dict set found $clock $corner $time
      }
      $paths finish
    }
  }
  return $found
}
