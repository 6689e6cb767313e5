source flow/common.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met2 [$tech findLayer met2]
set met3 [$tech findLayer met3]

# the first net with the trunk rule and a met3 segment
set start {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {$start eq "" && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met3"} {
        set point [$path_shape cget -point]
        set start [list [$point getX] [$point getY]]
        break
      }
    }
  }
  if {$start ne ""} {
    break
  }
}
if {$start eq ""} {
  error "no trunk net with a met3 segment"
}

# a 20 um met2 branch dropped from that point
lassign $start x y
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $met3 ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia M2M3_PR]
$encoder addPoint $x [expr {$y + 20 * [$block getDbUnitsPerMicron]}]
$encoder end
puts "trunk_on_met2: met2 branch on [$net getName] at ([expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}])"
write_db $::env(OUT)
