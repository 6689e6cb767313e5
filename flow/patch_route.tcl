source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
source flow/patch_procs.tcl
set_thread_count $threads

# Routing session of the patch stage (see flow/patch.tcl)
#
# It reads the edited design from a DEF, in which the touched nets have no
# wires, and the guides of the edit session, holds every other routed net as
# special wiring, routes the touched nets in detail, adds diodes where their new routes break the
# antenna rules and routes those nets again, and gives the held nets their
# wires back. The session starts from a DEF, since on the database that the
# ECO stage wrote the router crashed while writing pin access points back
# (run patch_held_trial).
set patch [expr {[info exists ::env(PATCH_OUT)] ? $::env(PATCH_OUT) : "patch"}]
set route_threads [expr {[info exists ::env(PATCH_THREADS)] ? $::env(PATCH_THREADS) : 14}]

read_corner_views
read_def $flow_dir/${patch}_edit.def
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
set held [hold_nets $touched]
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

puts "patch: [read_touched_guides $flow_dir/${patch}_guides.txt $touched] guides of touched nets read"
set_thread_count $route_threads
detailed_route -output_drc $flow_dir/${patch}_drc.rpt -verbose 1 -droute_end_iter 12
for {set round 1} {$round <= 2} {incr round} {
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
for {set round 1} {$round <= 2} {incr round} {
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
write_db $flow_dir/${patch}_routed.odb

catch {exec openroad -python -exit flow/route_opens.py $flow_dir/${patch}_routed.odb 2>@1} report
foreach line [split $report \n] {
  if {[string match route_opens:* $line]} {
    puts "patch: $line"
  }
}
if {![regexp {route_opens: \d+ nets with less wire} $report]} {
  error "patch: the open-route check did not run: $report"
}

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
file rename -force $flow_dir/${patch}_routed.odb $flow_dir/$patch.odb
