source flow/common.tcl
source flow/corners.tcl
set_thread_count $threads

# Splice of the patch stage (see flow/patch_route.tcl)
#
# A database read from a DEF is flat: it has none of the 62 module
# instances of the edit session's database, and the timer found none of its
# instances in the extracted parasitics (STA-1648). The routing session read
# from the DEF therefore writes its routes as a DEF, and this session gives
# them to the edit session's database: it reads that database and the DEF's
# NETS section in the reader's floorplan mode, which replaces the wiring of
# each net that the DEF names and leaves cells, modules and special nets as
# they are. Vias that the router made are added first; a net or via that
# the reader skips or finds twice stops the session.
set patch [expr {[info exists ::env(PATCH_OUT)] ? $::env(PATCH_OUT) : "patch"}]

read_corner_views
read_db $flow_dir/${patch}_edit.odb
set block [ord::get_db_block]
set modules [llength [$block getModInsts]]
set vias {}
foreach via [$block getVias] {
  dict set vias [$via getName] 1
}

# the routed DEF, cut to its header, the vias that the database lacks and
# the nets
set in [open $flow_dir/${patch}_routed.def]
set out [open $flow_dir/${patch}_splice.def w]
set section header
set new_vias {}
set via_text {}
set nets 0
while {[gets $in line] >= 0} {
  if {$section eq "header"} {
    if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) } $line]} {
      puts $out $line
      continue
    }
    if {[regexp {^VIAS \d+ ;} $line]} {
      set section vias
      set keep 0
      continue
    }
    if {[regexp {^NETS (\d+) ;} $line -> nets]} {
      if {[llength $new_vias]} {
        puts $out "VIAS [llength $new_vias] ;"
        puts -nonewline $out $via_text
        puts $out "END VIAS"
      }
      puts $out $line
      set section nets
    }
    continue
  }
  if {$section eq "vias"} {
    if {$line eq "END VIAS"} {
      set section header
    } elseif {[regexp {^\s*- (\S+)} $line -> name]} {
      set keep [expr {![dict exists $vias $name]}]
      if {$keep} {
        lappend new_vias $name
      }
    }
    if {$section eq "vias" && $keep} {
      append via_text $line \n
    }
    continue
  }
  puts $out $line
  if {$line eq "END NETS"} {
    break
  }
}
close $in
puts $out "END DESIGN"
close $out
if {$section ne "nets" || $nets == 0} {
  error "patch: no NETS section in $flow_dir/${patch}_routed.def"
}
puts "patch: splice of $nets nets and [llength $new_vias] new vias"

utl::teeStringBegin
read_def -floorplan_initialize $flow_dir/${patch}_splice.def
set log [utl::teeStringEnd]
if {![regexp {Updated (\d+) nets} $log -> updated] || $updated != $nets} {
  error "patch: the splice updated [expr {[info exists updated] ? $updated : 0}] of $nets nets"
}
if {[regexp {ODB-0275|ODB-0248|ODB-0109|ODB-0107} $log]} {
  error "patch: the splice skipped a net, a cell or a via: $log"
}
set block [ord::get_db_block]
if {[llength [$block getModInsts]] != $modules} {
  error "patch: the splice changed the module instances"
}
puts "patch: $updated nets spliced into the edit database, $modules module instances kept"
write_db $flow_dir/${patch}_routed.odb
