source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
source flow/patch_procs.tcl
set_thread_count $threads

# Routing session of the patch stage (see flow/patch.tcl)
#
# It reads the edited design, in which the touched nets have no wires, and
# the guides of the edit session's global routing, routes the touched nets
# in detail with the trunks' rule off, and lets the router move the other
# nets' wires where they are in the way, but for a few clock nets held as
# special wiring (see PATCH_HOLD below); the held nets then get their
# wires back and the trunks their rule.
set patch [expr {[info exists ::env(PATCH_OUT)] ? $::env(PATCH_OUT) : "patch"}]
set route_threads [expr {[info exists ::env(PATCH_THREADS)] ? $::env(PATCH_THREADS) : 14}]

# The form of the stage, each part open to change from the environment
# (runs/patch_def_trials.rst gives what each form did). By default the
# session reads the edit session's DEF and gives its routes to the edit
# session's database (flow/patch_splice.tcl); holds the trunk nets whose
# pins span 30 um or more, but for the nets of the router's markers when
# they were held; and reads the edit session's guides.
proc patch_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set from_def [patch_setting PATCH_FROM_DEF 1]
set hold_trunk_um [patch_setting PATCH_HOLD_TRUNK_UM 30]
set hold_free [patch_setting PATCH_HOLD_FREE {}]
set fresh_guides [patch_setting PATCH_FRESH_GUIDES 0]

read_corner_views
# PATCH_FROM_DEF=1 reads the edit session's DEF in place of its database.
# Read from the database, the router crashed writing its pin access points
# back with 456 nets held (signal 11 in dbITerm::setAccessPoint, as in run
# patch_held_trial); read from the DEF, it did not. A database read from a
# DEF is flat, without the 62 module instances of the edit session's, and
# the timer then found none of its instances in the extracted parasitics
# (STA-1648), so its routes are spliced into the edit session's database at
# the end.
if {$from_def} {
  read_def $flow_dir/${patch}_edit.def
} else {
  read_db $flow_dir/${patch}_edit.odb
}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set touched {}
set file [open $flow_dir/${patch}_touched.txt]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "patch: touched net $name is not in the design"
  }
  dict set touched $name 1
}
close $file
# What is held while the router runs (PATCH_HOLD): "none" (the default)
# holds only the clock nets that the router opened in a trial, and the
# router keeps every other net's wire as its first solution and may move it;
# "clock" holds every clock net; "all" every net that is not touched, with
# rounds that free the held nets in the router's markers and antenna rounds
# (runs/patch_def_trials.rst gives what each did).
set hold_mode [expr {[info exists ::env(PATCH_HOLD)] ? $::env(PATCH_HOLD) : "none"}]
set rules {}
if {$hold_mode eq "none"} {
  # nothing is held; the trunks' rule is off while the router runs (unless
  # PATCH_KEEP_RULE is set), since with it the router reported 2,308 met3
  # spacing markers between shapes of one clock net on the ECO's routes
  # (run route_thirteenth_pass)
  set keep {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set keep [$net getName] 1
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && ![info exists ::env(PATCH_KEEP_RULE)]} {
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
      }
    }
  }
  # The router, given the clock nets free with their rule off, left these
  # clock nets open in a trial on the ECO's routes (found by
  # flow/route_opens.py), with guides from the edit session and with guides
  # along their own wires alike; they are held.
  set opened {clk_core clknet_1_1_0_net82_regs clknet_2_2_0_net82 clknet_3_6_0_net82_regs clknet_5_0_0_net82_regs clknet_leaf_46_net81}
  # With only those held, 16 long trunk nets came out cut (partial
  # parasitics), 15 of them with 100 to 950 um of wire and one with 60
  # (runs/patch_def_trials.rst). PATCH_HOLD_TRUNK_UM holds, too, every
  # untouched net with the trunks' rule whose pins span at least that many
  # um (width and height of their box).
  if {$hold_trunk_um ne ""} {
    set least [expr {$hold_trunk_um * [$block getDbUnitsPerMicron]}]
    # PATCH_HOLD_FREE names nets that stay free all the same, such as held
    # nets that stood in the router's markers of an earlier try. None by
    # default: a list of the netlist of run route_seventeenth_pass, kept as
    # the default, named other nets in the netlist of run
    # route_nineteenth_pass, and one of them, left free, came out open
    # (clknet_4_14__leaf_net82 in the second round).
    set free {}
    foreach name $hold_free {
      dict set free $name 1
    }
    set long 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {[dict exists $touched $name] || [lsearch -exact $opened $name] >= 0
          || [dict exists $free $name]} {
        continue
      }
      if {![dict exists $rules $name] && [$net getNonDefaultRule] eq "NULL"} {
        continue
      }
      # the pins' span, since the binding gives a wire's length as a pointer
      set span [$net getTermBBox]
      if {[$net getWire] ne "NULL" && [$span dx] + [$span dy] >= $least} {
        lappend opened $name
        incr long
      }
    }
    puts "patch: $long trunk nets whose pins span at least $hold_trunk_um um held"
  }
  set hold_only $keep
  # the names come from the trial's netlist, and a new netlist may lack some
  foreach name $opened {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "patch: held clock net $name is not in this design"
      continue
    }
    dict unset hold_only $name
    if {[dict exists $rules $name]} {
      $net setNonDefaultRule [dict get $rules $name]
      dict unset rules $name
    }
  }
  set held [hold_nets $hold_only]
  foreach name [dict keys $held] {
    dict unset keep $name
  }
  set guided $keep
} elseif {$hold_mode eq "clock"} {
  set keep $touched
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set keep [$net getName] 1
    }
  }
  set held [hold_nets $keep]
  set guided $keep
} else {
  set held [hold_nets $touched]
  set guided $touched
}
puts "patch: [dict size $held] nets held, [dict size $touched] nets to route"

# Held nets that block the router
# With only the touched nets free, the router ends with markers between a
# touched net and a held one, mostly met1 spacing and shorts at pins, which
# it cannot mend since the held wire cannot move (67 for the 134 diode nets
# of the ECO database of run route_twelfth_pass, 689 for 1,147 nets when
# the nets with wires over new cells were routed again too). The held nets
# that a marker names are therefore freed, lose their wires, get new guides
# and are routed again with the others, up to twice.
proc free_blocking_nets {report held_name touched_name} {
  upvar $held_name held
  upvar $touched_name touched
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set freed {}
  foreach {-> sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    # split, not a list, since names hold backslashes
    foreach source [split [string trim $sources] " \t"] {
      if {[regexp {^net:(.+)$} $source -> name] && [dict exists $held $name]} {
        dict set freed $name 1
      }
    }
  }
  foreach name [dict keys $freed] {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    # the wire stays detached, in case the net is held again
    dict set freed $name [dict get $held $name]
    dict unset held $name
    dict set touched $name 1
  }
  return $freed
}

# A freed net whose pins the new guides do not all cover is held again
# with its old wire: in a trial, 6 of 99 freed nets came out of the global
# routing with pins outside their guides (DRT-0215) and the router stopped
# on them (DRT-0218); the cause was not found. Returns their names.
proc hold_uncovered_nets {freed held_name touched_name} {
  upvar $held_name held
  upvar $touched_name touched
  set block [ord::get_db_block]
  set again {}
  dict for {name wire} $freed {
    set net [$block findNet $name]
    set guides [$net getGuides]
    set covered 1
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set hit 0
      foreach guide $guides {
        set box [$guide getBox]
        if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        set covered 0
        break
      }
    }
    if {!$covered} {
      $wire attach $net
      dict set held $name [hold_net $net]
      dict unset touched $name
      lappend again $name
    }
  }
  return $again
}

# The freed nets get guides from a global routing of their own: the
# touched nets, routed already, are special while it runs, so that it
# leaves their guides, and the trunks' rule is off, as in the global-route
# stage. With guides made from a freed net's own wire, and with its old
# guides from the edit session, the router stopped on the same 6 nets as
# after this routing (DRT-0218; see hold_uncovered_nets).
proc route_freed_nets {freed touched} {
  global flow_dir patch
  set block [ord::get_db_block]
  set routed {}
  foreach name [dict keys $touched] {
    if {[lsearch -exact $freed $name] < 0} {
      set net [$block findNet $name]
      if {![$net isSpecial]} {
        $net setSpecial
        lappend routed $net
      }
    }
  }
  set rules {}
  foreach name $freed {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules $name $rule
      $net setNonDefaultRule NULL
    }
  }
  global_route -allow_congestion
  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  foreach net $routed {
    $net clearSpecial
  }
}

# The touched nets' guides from the edit session's file. read_guides is not
# used: after it, every later global routing of the session wrote the
# file's guides back onto all nets, so that the freed nets got the guides
# of their old routes, which left 172 of their pins uncovered (DRT-0215)
# and stopped the router (DRT-0218).
proc read_touched_guides {path touched} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $path]
  set net NULL
  set count 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} {
      continue
    } elseif {$line eq ")"} {
      set net NULL
    } elseif {[regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$} $line -> x0 y0 x1 y1 layer_name]} {
      if {$net ne "NULL"} {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
          error "patch: unknown layer $layer_name in the guides"
        }
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        incr count
      }
    } elseif {[dict exists $touched $line]} {
      # a net's name; only the touched nets' guides are read
      set net [$block findNet $line]
      $net clearGuides
    } else {
      set net NULL
    }
  }
  close $file
  return $count
}

if {[info exists ::env(PATCH_WIRE_GUIDES)]} {
  puts "patch: [read_touched_guides $flow_dir/${patch}_guides.txt $touched] guides of touched nets read"
  set along 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
      incr along [guides_from_wire $net]
    }
  }
  puts "patch: $along guides along the other nets' wires"
} elseif {$fresh_guides} {
  # PATCH_FRESH_GUIDES=1: a global routing of the whole design in this
  # session gives the touched nets their guides, and the other nets get the
  # edit session's guides back
  global_route -allow_congestion -verbose
  set others {}
  dict for {name value} $guided {
    if {![dict exists $touched $name]} {
      dict set others $name 1
    }
  }
  puts "patch: [read_touched_guides $flow_dir/${patch}_guides.txt $others] guides of untouched nets read"
} else {
  puts "patch: [read_touched_guides $flow_dir/${patch}_guides.txt $guided] guides read"
}
# Detours: the edit session's global routing, which runs with congestion
# allowed, gave some touched nets guides many times their pins' span, mostly
# on met1 and met2 (4,181 um of met1 and 3,747 um of met2 guides for net19617,
# whose pins span 1,676 um), and the router followed them (7,425 um of wire,
# 898 um on the ECO's routes; 11.87 ns of slew at an SRAM input).
# PATCH_DETOUR_GUIDES=R gives each touched net whose guides are longer than
# R times its pins' span, and over 100 um longer, guides over the box of its
# pins (pin_box_guides), in which the router finds its own way.
if {[info exists ::env(PATCH_DETOUR_GUIDES)]} {
  set boxed {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
      continue
    }
    set span [$net getTermBBox]
    set reach [um [expr {[$span dx] + [$span dy]}]]
    set length [guide_length $net]
    if {$length > $::env(PATCH_DETOUR_GUIDES) * $reach && $length > $reach + 100} {
      pin_box_guides $net
      lappend boxed [format "%s (%.0f um of guides, %.0f um span)" $name $length $reach]
    }
  }
  puts "patch: [llength $boxed] touched nets with detoured guides get guides over their pins' box: [join $boxed {, }]"
}
# PATCH_CLOCK_GUIDES=box gives each free clock net that keeps its wire
# guides over its whole box (box_guides), in place of the edit session's
if {[info exists ::env(PATCH_CLOCK_GUIDES)]} {
  set boxed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
      box_guides $net
      incr boxed
    }
  }
  puts "patch: $boxed clock nets get guides over their boxes"
}
set_thread_count $route_threads
detailed_route -output_drc $flow_dir/${patch}_drc.rpt -verbose 1 -droute_end_iter 12
set rounds [expr {$hold_mode eq "all" ? 2 : 0}]
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
puts "patch: [dict size $rules] trunk rules restored"
for {set round 1} {$round <= $rounds} {incr round} {
  set freed [free_blocking_nets $flow_dir/${patch}_drc.rpt held touched]
  puts "patch: routing round $round, [dict size $freed] held nets in the router's markers freed"
  if {![dict size $freed]} {
    break
  }
  route_freed_nets [dict keys $freed] $touched
  set again [hold_uncovered_nets $freed held touched]
  puts "patch: routing round $round, [llength $again] freed nets held again, their pins outside the new guides: $again"
  file copy -force $flow_dir/${patch}_drc.rpt $flow_dir/${patch}_drc_round$round.rpt
  # The router refused 6 of 93 freed nets whose guides cover their pins by
  # the check above (DRT-0218, the cause not found): the nets that it names
  # are held again with their old wires, and it runs once more.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $flow_dir/${patch}_drc.rpt -verbose 1 -droute_end_iter 12} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set refused {}
    foreach {-> name} [regexp -all -inline {DRT-0218\] Guide is not connected to design for net (\S+)} $log] {
      if {[dict exists $freed $name] && [dict exists $touched $name]} {
        lappend refused $name
      }
    }
    if {$attempt > 2 || ![llength $refused]} {
      error "patch: the router stopped: $message"
    }
    set block [ord::get_db_block]
    foreach name $refused {
      set net [$block findNet $name]
      [dict get $freed $name] attach $net
      dict set held $name [hold_net $net]
      dict unset touched $name
    }
    puts "patch: routing round $round, the router refused [llength $refused] freed nets, held again: $refused"
  }
}

# The new routes can break the antenna rules again; each such net gets
# diodes and is routed again on its guides, at most twice. The check sees
# only the touched nets here, since the held ones are special.
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [check_antennas -report_file $flow_dir/${patch}_antenna_round$round.rpt]
  puts "patch: round $round, $violations touched nets break the antenna rules"
  if {$violations == 0} {
    break
  }
  lassign [read_antenna_report $flow_dir/${patch}_antenna_round$round.rpt] wanted left
  foreach item $left {
    puts "patch: round $round left [join $item { }]"
  }
  set removed [remove_fillers]
  set locked [lock_placed_cells]
  lassign [add_antenna_diodes $wanted ANTENNA_patch_r$round] added nets
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  unlock_cells $locked
  set strays [remove_stray_diodes]
  # a diode under a held net's met1 wire cannot be reached (see
  # nets_over_cells) and goes again; the legalizer, which counts special
  # wires as blockages, should leave none there
  set diodes {}
  foreach inst [$block getInsts] {
    if {[string match ANTENNA_patch_r${round}_* [$inst getName]]} {
      lappend diodes $inst
    }
  }
  set under {}
  foreach pair [nets_over_cells $diodes 300 50000 $held] {
    dict set under [lindex $pair 1] 1
  }
  foreach name [dict keys $under] {
    odb::dbInst_destroy [$block findInst $name]
  }
  set added [expr {$added - [dict size $under] - $strays}]
  puts "patch: round $round, [dict size $under] diodes under held wires taken out"
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  place_fillers
  global_connect
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "patch: round $round, $added diodes on [llength $nets] nets, $strays taken out again"
  detailed_route -output_drc $flow_dir/${patch}_drc.rpt -verbose 1 -droute_end_iter 12
}
set_thread_count $threads

puts "patch: [release_nets $held] held nets have their wires back"
# the placement check counts the held nets' special wires over cells as
# blockages, so it runs once they are plain wires again
check_placement -verbose
set violations [check_antennas -report_file $flow_dir/${patch}_antenna.rpt]
puts "patch: $violations nets break the antenna rules"

# nets left without pins
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "patch: $empty nets without pins removed"
if {$from_def} {
  # this database is flat: its routes go to the edit session's database
  # (flow/patch_splice.tcl)
  write_def $flow_dir/${patch}_routed.def
  set ::env(PATCH_OUT) $patch
  exec openroad -no_init -exit flow/patch_splice.tcl > $flow_dir/${patch}_splice.log 2>@1
  set file [open $flow_dir/${patch}_splice.log]
  foreach line [split [read $file] \n] {
    if {[string match patch* $line]} {
      puts $line
    }
  }
  close $file
} else {
  write_db $flow_dir/${patch}_routed.odb
}

catch {exec openroad -python -exit flow/route_opens.py $flow_dir/${patch}_routed.odb 2>@1} report
foreach line [split $report \n] {
  if {[string match route_opens:* $line]} {
    puts "patch: $line"
  }
}
if {![regexp {route_opens: \d+ nets with less wire} $report]} {
  error "patch: the open-route check did not run: $report"
}

# The timing report runs in a session of its own on the written database:
# in this session, read from a DEF, the timer found none of the instances
# of the extracted parasitics (STA-1648) and the constraints did not load.
set ::env(PATCH_OUT) $patch
exec openroad -no_init -exit flow/patch_report.tcl > $flow_dir/${patch}_report.log 2>@1
set file [open $flow_dir/${patch}_report.log]
foreach line [split [read $file] \n] {
  if {[string match patch* $line]} {
    puts $line
  }
}
close $file
file rename -force $flow_dir/${patch}_routed.odb $flow_dir/$patch.odb
