source flow/common.tcl
read_db $::env(DB)
set block [ord::get_db_block]

proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# clock buffers under clk_axi, from the port down: the one with the longest
# output net, and the first that drives a flip-flop
set pending [list [[$block findBTerm clk_axi] getNet]]
set long ""
set longest 0
set leaf ""
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {__(clk)?buf_\d+$|__clkdlybuf4s\d+_\d+$} $master]} {
      set output [[$inst findITerm X] getNet]
      lappend pending $output
      if {[string match *clkbuf* $master] && [span $output] > $longest} {
        set long $inst
        set longest [span $output]
      }
    } elseif {$leaf eq "" && [string match sky130_fd_sc_hd__*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
          set leaf [$driver getInst]
        }
      }
    }
  }
}
set swapped [set $::env(PLACE)]
if {$swapped eq ""} {
  error "no $::env(PLACE) clock buffer under clk_axi in $::env(DB)"
}

# CELL in its place: clkbuf_1 on the long net for a slow edge,
# clkdlybuf4s50_2 on the leaf for a late one
puts "clock_swap: $::env(PLACE) [$swapped getName] ([[$swapped getMaster] getName]) is now a $::env(CELL)"
$swapped swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$::env(CELL)]
write_db $::env(OUT)
