source flow/common.tcl
source flow/library.tcl
source flow/scan.tcl
set_thread_count $threads

read_design_views
read_verilog $flow_dir/synth.v
link_design $design

# scan flops before sizing, as they are larger
set swapped [scan_swap]
puts "floorplan: $swapped flip-flops replaced by scan flops"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# die side
# The L (core less the notch) holds cells, taps and macros at the target
# utilization. Taps take one tap width in every tap pitch of row, and the L is
# three quarters of the core square, so S = 2 margin + sqrt(4 L / 3).
set utilization 0.46
set margin 20.0
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_distance 14.0
set tap_share [expr {[um [$tap_master getWidth]] / (2.0 * $tap_distance)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set side [expr {ceil((2.0 * $margin + sqrt(4.0 * $l_area / 3.0)) / 0.02) * 0.02}]
set half [expr {$side / 2.0}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps %.2f%% of rows, L %.0f um2, S %.2f um" \
  $cell_area $macro_area [expr {100.0 * $tap_share}] $l_area $side]

initialize_floorplan -die_area "0 0 $side $side" \
  -core_area "$margin $margin [expr {$side - $margin}] [expr {$side - $margin}]" \
  -site unithd
make_tracks

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# notch
# Rows that reach above the middle line end at the middle column, and the
# notch is blocked for placement and on every routing layer. A row counts as
# reaching above the line when its met1 rail does (0.24 um past its edge),
# since the grid leaves a rail that enters the notch unconnected (PSM-0069).
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + [dbu 0.24] <= [dbu $half]} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([dbu $half] - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}
odb::dbBlockage_create $block [dbu $half] [dbu $half] [dbu $side] [dbu $side]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $half] [dbu $half] [dbu $side] [dbu $side]
  }
}

# macros
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# signal nets on each face of a macro in its orientation
proc face_nets {inst} {
  set box [$inst getBBox]
  set counts {N 0 S 0 E 0 W 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [list \
      N [expr {[$box yMax] - [$pin yMax]}] S [expr {[$pin yMin] - [$box yMin]}] \
      E [expr {[$box xMax] - [$pin xMax]}] W [expr {[$pin xMin] - [$box xMin]}]]
    set face [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict incr counts $face
  }
  return $counts
}

# A macro turned by 90 degrees has its met4 ring sides lying east to west,
# parallel to the met5 straps, so it stands where a ground and power strap pair
# lies along its bottom ring sides.
proc place_at {inst orient x y} {
  global core_x0 core_y0 met5_pitch met5_offset sram_ring_offset
  set x [expr {$core_x0 + round(($x - $core_x0) / 0.46) * 0.46}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    set base [expr {$core_y0 + $met5_offset - $sram_ring_offset}]
    set y [expr {$base + floor(($y - $base) / $met5_pitch) * $met5_pitch}]
  } else {
    set y [expr {$core_y0 + round(($y - $core_y0) / 2.72) * 2.72}]
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  snap_to_gcells $inst [expr {$orient in {R90 R270 MXR90 MYR90}}]
  $inst setPlacementStatus FIRM
}

# Global routing sees a pin on a macro face only in the gcell that holds the
# pin's centre. Where the macro reaches more than about a micron into the gcell
# outside its face, that gcell has no capacity left, and every net to the face
# overflows. Each macro is moved by up to 15 sites and 3 rows so that its faces,
# weighted by pin count, reach 0.55 to 1.6 um into the gcell outside.
set gcell 6.9
proc edge_depth {edge face} {
  global gcell
  if {$face in {S W}} {
    set edge [expr {-$edge}]
  }
  set depth [expr {fmod($edge, $gcell)}]
  if {$depth < 0} {
    set depth [expr {$depth + $gcell}]
  }
  return $depth
}

proc snap_cost {inst dx dy faces} {
  set box [$inst getBBox]
  set edges [dict create \
    W [expr {[um [$box xMin]] + $dx}] E [expr {[um [$box xMax]] + $dx}] \
    S [expr {[um [$box yMin]] + $dy}] N [expr {[um [$box yMax]] + $dy}]]
  set cost 0.0
  dict for {face pins} $faces {
    set depth [edge_depth [dict get $edges $face] $face]
    if {$depth < 0.55 || $depth > 1.6} {
      set cost [expr {$cost + $pins * (1.0 + abs($depth - 0.8))}]
    }
  }
  return $cost
}

proc snap_to_gcells {inst turned} {
  set faces [face_nets $inst]
  set rows [expr {$turned ? 0 : 3}]
  set best {}
  for {set column -15} {$column <= 15} {incr column} {
    for {set row -$rows} {$row <= $rows} {incr row} {
      set dx [expr {$column * 0.46}]
      set dy [expr {$row * 2.72}]
      set cost [snap_cost $inst $dx $dy $faces]
      set distance [expr {abs($dx) + abs($dy)}]
      if {$best eq {} || $cost < [lindex $best 0] \
          || ($cost == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $cost $distance $dx $dy]
      }
    }
  }
  lassign $best cost distance dx dy
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [dbu $dx]}] [expr {$y + [dbu $dy]}]
  return $cost
}

proc width {inst} {
  return [um [[$inst getBBox] getDX]]
}

proc height {inst} {
  return [um [[$inst getBBox] getDY]]
}

# Channel widths: the nets through a channel may use half of the met2 and met4
# tracks across it, and no channel is narrower than the SRAM spacing that routes.
set met2_pitch [um [[$tech findLayer met2] getPitch]]
set met4_pitch [um [[$tech findLayer met4] getPitch]]
set nets_per_um [expr {0.5 * (1.0 / $met2_pitch + 1.0 / $met4_pitch)}]
set minimum_channel 60.0
proc channel {nets} {
  global nets_per_um minimum_channel
  return [expr {max($minimum_channel, ceil($nets / $nets_per_um / 5.0) * 5.0)}]
}

# Way 0 stands in two columns in the west arm, data macros on top. Every dout1
# face looks into the middle channel, where stage C sits and which opens south
# onto stage D. Port 0 faces the outer channels.
set a_top [find_macro u_data_w0_even*]
set a_bottom [find_macro u_check_w0*]
set b_top [find_macro u_data_w0_odd*]
set b_bottom [find_macro u_tag_w0*]
foreach inst [list $a_top $a_bottom] {
  place_at $inst R270 0 0
}
foreach inst [list $b_top $b_bottom] {
  place_at $inst R90 0 0
}
foreach name {a_top a_bottom b_top b_bottom} {
  set faces($name) [face_nets [set $name]]
}
set west_nets [expr {[dict get $faces(a_top) W] + [dict get $faces(a_bottom) W] \
  + [dict get $faces(a_top) N] + [dict get $faces(a_top) S] + [dict get $faces(a_bottom) N]}]
set notch_nets [expr {[dict get $faces(b_top) E] + [dict get $faces(b_bottom) E] \
  + [dict get $faces(b_top) N] + [dict get $faces(b_top) S] + [dict get $faces(b_bottom) N]}]
set middle_nets [expr {[dict get $faces(a_top) E] + [dict get $faces(a_bottom) E] \
  + [dict get $faces(b_top) W] + [dict get $faces(b_bottom) W]}]
set north_nets [expr {max([dict get $faces(a_top) N], [dict get $faces(b_top) N])}]
set gap_nets [expr {max([dict get $faces(a_top) S] + [dict get $faces(a_bottom) N], \
  [dict get $faces(b_top) S] + [dict get $faces(b_bottom) N])}]

set column_a [expr {max([width $a_top], [width $a_bottom])}]
set column_b [expr {max([width $b_top], [width $b_bottom])}]
set a_x [expr {$core_x0 + [channel $west_nets]}]
set b_x [expr {$half - [channel $notch_nets]}]
set middle [expr {$b_x - $column_b - $a_x - $column_a}]
if {$middle < [channel $middle_nets]} {
  error "floorplan: way 0 middle channel of $middle um is below [channel $middle_nets] um"
}
set top [expr {$core_y1 - [channel $north_nets]}]
set gap [channel $gap_nets]
place_at $a_top R270 $a_x [expr {$top - [height $a_top]}]
place_at $a_bottom R270 $a_x [expr {$top - [height $a_top] - $gap - [height $a_bottom]}]
place_at $b_top R90 [expr {$b_x - [width $b_top]}] [expr {$top - [height $b_top]}]
place_at $b_bottom R90 [expr {$b_x - [width $b_bottom]}] [expr {$top - [height $b_top] - $gap - [height $b_bottom]}]
set record [open $flow_dir/floorplan_channels.txt w]
puts $record [format "nets per um %.3f (met2 %.2f, met4 %.2f, half the tracks)" $nets_per_um $met2_pitch $met4_pitch]
puts $record [format "way 0: west %d nets %.0f um, middle %d nets %.0f um (has %.0f), notch side %d nets %.0f um, north %d nets %.0f um, between rows %d nets %.0f um" \
  $west_nets [channel $west_nets] $middle_nets [channel $middle_nets] $middle $notch_nets [channel $notch_nets] \
  $north_nets [channel $north_nets] $gap_nets $gap]

# Way 1 is the same arrangement turned onto the south-east quadrant: two rows,
# data macros to the east, dout1 faces into the middle channel, which opens west.
set a_east [find_macro u_data_w1_even*]
set a_west [find_macro u_check_w1*]
set b_east [find_macro u_data_w1_odd*]
set b_west [find_macro u_tag_w1*]
foreach inst [list $a_east $a_west] {
  place_at $inst R0 0 0
}
foreach inst [list $b_east $b_west] {
  place_at $inst MX 0 0
}
foreach name {a_east a_west b_east b_west} {
  set faces($name) [face_nets [set $name]]
}
set south_nets [expr {[dict get $faces(a_east) S] + [dict get $faces(a_west) S] \
  + [dict get $faces(a_east) E] + [dict get $faces(a_east) W] + [dict get $faces(a_west) E]}]
set notch_nets [expr {[dict get $faces(b_east) N] + [dict get $faces(b_west) N] \
  + [dict get $faces(b_east) E] + [dict get $faces(b_east) W] + [dict get $faces(b_west) E]}]
set middle_nets [expr {[dict get $faces(a_east) N] + [dict get $faces(a_west) N] \
  + [dict get $faces(b_east) S] + [dict get $faces(b_west) S]}]
set east_nets [expr {max([dict get $faces(a_east) E], [dict get $faces(b_east) E])}]
set gap_nets [expr {max([dict get $faces(a_east) W] + [dict get $faces(a_west) E], \
  [dict get $faces(b_east) W] + [dict get $faces(b_west) E])}]

set row_a [expr {max([height $a_east], [height $a_west])}]
set row_b [expr {max([height $b_east], [height $b_west])}]
set a_y [expr {$core_y0 + [channel $south_nets]}]
set b_y [expr {$half - [channel $notch_nets]}]
set middle [expr {$b_y - $row_b - $a_y - $row_a}]
if {$middle < [channel $middle_nets]} {
  error "floorplan: way 1 middle channel of $middle um is below [channel $middle_nets] um"
}
set east [expr {$core_x1 - [channel $east_nets]}]
set gap [channel $gap_nets]
place_at $a_east R0 [expr {$east - [width $a_east]}] $a_y
place_at $a_west R0 [expr {$east - [width $a_east] - $gap - [width $a_west]}] $a_y
place_at $b_east MX [expr {$east - [width $b_east]}] [expr {$b_y - [height $b_east]}]
place_at $b_west MX [expr {$east - [width $b_east] - $gap - [width $b_west]}] [expr {$b_y - [height $b_west]}]
puts $record [format "way 1: south %d nets %.0f um, middle %d nets %.0f um (has %.0f), notch side %d nets %.0f um, east %d nets %.0f um, between columns %d nets %.0f um" \
  $south_nets [channel $south_nets] $middle_nets [channel $middle_nets] $middle $notch_nets [channel $notch_nets] \
  $east_nets [channel $east_nets] $gap_nets $gap]
foreach inst [list $a_top $a_bottom $b_top $b_bottom $a_east $a_west $b_east $b_west] {
  set box [$inst getBBox]
  puts $record [format "%s %s: pins %s, depth into the outer gcell W %.2f E %.2f S %.2f N %.2f um" \
    [$inst getName] [$inst getOrient] [face_nets $inst] \
    [edge_depth [um [$box xMin]] W] [edge_depth [um [$box xMax]] E] \
    [edge_depth [um [$box yMin]] S] [edge_depth [um [$box yMax]] N]]
}
close $record

# fences
# The checker copies, their delay stages and the comparators are fenced apart
# from the main copies in the south-west quadrant, sized for 40% density of
# the synthesized cells, since scan flops, the clock tree and hold buffers
# take the density in a fence to about 60% by routing.
set fence_density 0.4
proc fence_members {patterns} {
  set members {}
  foreach pattern $patterns {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        incr found
      }
    }
    if {!$found} {
      error "floorplan: no instance matches $pattern"
    }
  }
  return $members
}

proc fence {name members x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: fence %s, %d cells, %.0f x %.0f um at (%.0f, %.0f)" \
    $name [llength $members] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

proc fence_side {members} {
  global fence_density
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {sqrt($area / $fence_density)}]
}

set core_checker [fence_members {
  u_core_check/* u_delay_core_* u_compare_core/* u_cross_core_check/* u_reset_core_check/*
}]
set axi_checker [fence_members {
  u_axi_check/* u_delay_axi_* u_compare_axi/* u_cross_axi_check/* u_reset_axi_check/*
}]

# core checker under the west arm, clear of the core port edge
set lowest [expr {min([um [[$a_bottom getBBox] yMin]], [um [[$b_bottom getBBox] yMin]])}]
set fence_top [expr {min($lowest - $minimum_channel, $half)}]
set fence_left [expr {$core_x0 + 100.0}]
set fence_side [fence_side $core_checker]
fence core_checker $core_checker $fence_left [expr {$fence_top - $fence_side}] [expr {$fence_left + $fence_side}] $fence_top

# axi checker west of way 1, clear of the axi edge
set westmost [expr {min([um [[$a_west getBBox] xMin]], [um [[$b_west getBBox] xMin]])}]
set fence_right [expr {min($westmost - $minimum_channel, $half)}]
set fence_bottom [expr {$core_y0 + 100.0}]
set fence_side [fence_side $axi_checker]
fence axi_checker $axi_checker [expr {$fence_right - $fence_side}] $fence_bottom $fence_right [expr {$fence_bottom + $fence_side}]

# pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set west_pins [port_names {core_* clk_core rst_core_n}]
set south_pins [port_names {axi_* clk_axi rst_axi_n}]
set north_pins [port_names {sm_* scan_*}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$margin}]-[expr {$half}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$margin}]-[expr {$half}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$margin}]-[expr {$half - $margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude right:* -exclude top:[expr {$half - $margin}]-$side -corner_avoidance $margin

# taps, with rows cut around the macros
set halo 10.0
tapcell -distance $tap_distance -tapcell_master [$tap_master getName] \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# utilization over the L
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $half) * ($core_y1 - $half)}]
puts [format "floorplan: S %.2f um, utilization over the L %.2f%%" $side [expr {100.0 * $used / $l_area}]]

write_db $flow_dir/floorplan.odb
