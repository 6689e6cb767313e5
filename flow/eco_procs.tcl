# Procedures of the ECO stage

# Each timing corner reads the parasitics of its own extraction rules: the
# kit's maximum rules at ss, its minimum rules at ff. Extraction runs in a
# session of its own (see flow/extract.tcl).
proc extract_routes {database name} {
  global flow_dir
  set ::env(EXTRACT_DB) $database
  foreach {corner rules} {slow max fast min} {
    set ::env(EXTRACT_RULES) $rules
    set ::env(EXTRACT_SPEF) $flow_dir/${name}_$corner.spef
    exec openroad -no_init -exit flow/extract.tcl > $flow_dir/${name}_$corner.log 2>@1
    read_spef -corner $corner $flow_dir/${name}_$corner.spef
  }
}

# Locks every placed cell but the tie cells and returns them, so that a
# legalization moves only the cells added since. The legalizer keeps a locked
# tie cell's padding free of the cells that it places only where the tie cell
# can move: with ties locked, it put antenna diodes against 6 of them and the
# placement check stopped the stage (DPL-0011).
proc lock_placed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# The legalizer leaves in place a diode that the antenna repair put across a
# fence's edge, or inside a fence whose cells its net does not reach, and the
# placement check then stops the stage (DPL-0008 on 4 diodes in run
# route_ninth_pass). Such a diode is taken out again, and its net is left to
# the antenna report. Returns the number taken out.
proc remove_stray_diodes {} {
  set block [ord::get_db_block]
  set strays 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      continue
    }
    set cell [$inst getBBox]
    set stray 0
    foreach region [$block getRegions] {
      set group [lindex [$region getGroups] 0]
      foreach box [$region getBoundaries] {
        set overlap [expr {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]}]
        set inside [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
        if {$overlap && ([$inst getGroup] ne $group || !$inside)} {
          set stray 1
        }
      }
    }
    if {$stray} {
      odb::dbInst_destroy $inst
      incr strays
    }
  }
  return $strays
}

# A diode in a fence joins its group if its net has a pin on a cell of that
# group, and the fences close, as at the end of repair_antennas_in_fences
# (flow/corners.tcl). Returns the number of diodes in the design and the
# number that joined a fence now.
proc join_diodes_to_fences {} {
  set block [ord::get_db_block]
  set joined 0
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      continue
    }
    incr diodes
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set net [[$inst findITerm DIODE] getNet]
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      set group [lindex [$region getGroups] 0]
      foreach box [$region getBoundaries] {
        if {[$inst getGroup] ne "NULL" || $x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[[$iterm getInst] getGroup] eq $group} {
            $group addInst $inst
            incr joined
            break
          }
        }
      }
    }
  }
  foreach region [$block getRegions] {
    $region setRegionType EXCLUSIVE
  }
  return [list $diodes $joined]
}
