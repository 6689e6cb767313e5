source flow/library.tcl
source scripts/timing_session.tcl

set rule_name clock_trunk
set trunk_layers {met3 met4}
set access_layers {li1 met1 met2}
set access_margin 1.0

set database [input_path DB]
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $database
read_mode func
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the rule itself: double width and double spacing on the trunk layers
set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} {
  set rule [$tech findNonDefaultRule $rule_name]
}
set rule_width {}
if {$rule eq "NULL"} {
  fail rule "no non-default rule $rule_name in the database"
} else {
  foreach layer_name $trunk_layers {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      fail rule "$rule_name has no width or spacing on $layer_name"
      continue
    }
    set width [$layer_rule getWidth]
    set spacing [$layer_rule getSpacing]
    dict set rule_width $layer_name $width
    if {$width < 2 * [$layer getWidth] || $spacing < 2 * [$layer getSpacing]} {
      fail rule [format "%s on %s is %.3f um wide at %.3f um spacing, not double the layer's %.3f and %.3f" \
        $rule_name $layer_name [um $width] [um $spacing] [um [$layer getWidth]] [um [$layer getSpacing]]]
    } else {
      pass rule [format "%s on %s: width %.3f um, spacing %.3f um" $rule_name $layer_name [um $width] [um $spacing]]
    }
  }
}

# trunk nets: clock nets that drive no register or macro clock pin
set sink_pins {}
foreach pin [clock_sinks] {
  dict set sink_pins $pin 1
}
set trunks {}
set leaves 0
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[dict exists $sink_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    lappend trunks $net
  }
}
if {![llength $trunks]} {
  fail trunks "no clock trunk net found among [llength [sta::find_all_clk_nets]] clock nets"
} else {
  pass trunks "[llength $trunks] trunk nets, $leaves leaf nets"
}

proc grown_pin_boxes {net margin} {
  set boxes {}
  set grow [dbu $margin]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  return $boxes
}

proc at_pin {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach pin $boxes {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
      return 1
    }
  }
  return 0
}

# every shape of every trunk net
foreach net $trunks {
  set name [$net getName]
  set item "trunk $name"
  set net_rule [$net getNonDefaultRule]
  if {$net_rule eq "NULL" || [$net_rule getName] ne $rule_name} {
    fail $item "does not have the rule $rule_name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail $item "has no routing"
    continue
  }

  set pins [grown_pin_boxes $net $access_margin]
  set stubs 0
  set longest 0
  set trunk_shapes 0
  set off {}
  set narrow {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set where [format "(%.2f %.2f)" [um [$shape xMin]] [um [$shape yMin]]]
      set outside {}
      foreach layer $layers {
        if {$layer ni $trunk_layers} {
          lappend outside $layer
        }
      }

      if {![llength $outside]} {
        incr trunk_shapes
        set layer [lindex $layers 0]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        if {![$shape isVia] && [dict exists $rule_width $layer] && $width < [dict get $rule_width $layer]
            && ![at_pin $box $pins]} {
          lappend narrow "$layer [format %.3f [um $width]] um at $where"
        }
        continue
      }

      set access 1
      foreach layer $outside {
        if {$layer ni $access_layers} {
          set access 0
        }
      }
      if {$access && [at_pin $box $pins]} {
        incr stubs
        if {![$shape isVia]} {
          set longest [expr {max($longest, [um [expr {max([$shape getDX], [$shape getDY])}]])}]
        }
      } else {
        lappend off "[join $outside /] at $where"
      }
    }
  }

  if {$trunk_shapes == 0} {
    fail $item "has no wire on [join $trunk_layers { or }]"
  }
  if {[llength $off]} {
    fail $item "[llength $off] shapes off [join $trunk_layers /] away from a pin, first [lindex $off 0]"
  }
  if {[llength $narrow]} {
    fail $item "[llength $narrow] segments narrower than $rule_name, first [lindex $narrow 0]"
  }
  puts [format "note stubs %s: %d pin-access shapes on met1/met2, longest segment %.2f um" $name $stubs $longest]
  if {![llength $off] && ![llength $narrow] && $trunk_shapes} {
    pass $item "$trunk_shapes shapes on [join $trunk_layers /]"
  }
}

if {$failures} {
  puts "check_trunks: $failures failures"
  exit 1
}
puts "check_trunks: all passed"
