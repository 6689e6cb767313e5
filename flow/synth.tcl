yosys -import
source flow/common.tcl

# the RTL's own MISS_DEPTH unless one is asked for
set overrides {}
set miss_depth "as in the RTL"
if {[info exists ::env(MISS_DEPTH)] && $::env(MISS_DEPTH) ne ""} {
  set miss_depth $::env(MISS_DEPTH)
  set overrides [list -G MISS_DEPTH=$miss_depth]
}

proc count_cells {pattern} {
  tee -q -o build/flow/synth_select.txt select -list */t:$pattern
  set channel [open build/flow/synth_select.txt]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [llength [lsearch -all -inline -not $lines {}]]
}

# read
read_liberty -lib $slow_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}
read_slang --keep-hierarchy --top $design {*}$overrides {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $design

# The two copies of each crossing FIFO and every synchronizer stay separate
# modules, so that merging equal logic can never join the copies.
setattr -mod -set keep_hierarchy 1 l1d_async_fifo* l1d_sync*
set fifo_copies [count_cells l1d_async_fifo*]
set synchronizers [count_cells l1d_sync*]

# arrays as registers
# Arrays are mapped to registers word by word before synthesis, because the
# memory passes widened the eight response slots into one 256-bit word, whose
# bits then no longer carried the RTL's register names.
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# generic synthesis
synth -top $design -flatten -extra-map +/choices/kogge-stone.v -run begin:fine
synth -top $design -flatten -extra-map +/choices/kogge-stone.v -run fine:check
opt_clean -purge

# registers keep their rtl names
splitnets
yosys rename -wire t:*DFF*

# mapping
dfflibmap -liberty $slow_lib -dont_use *probe* -dont_use *lpflow* -dont_use *edf*
set abc_dont_use {}
foreach pattern $dont_use {
  lappend abc_dont_use -dont_use $pattern
}
abc -D 13333 -liberty $slow_lib {*}$abc_dont_use
opt_clean -purge

# ties and buffers
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert

# copies still separate
if {[count_cells l1d_async_fifo*] != $fifo_copies || [count_cells l1d_sync*] != $synchronizers} {
  error "synth: FIFO copies or synchronizers were merged or flattened"
}

# size
tee -q -o build/flow/synth_stat.txt stat -liberty $slow_lib -top $design
set channel [open build/flow/synth_stat.txt]
set report [read $channel]
close $channel
set hierarchy [string range $report [string first "design hierarchy" $report] end]
if {![regexp -line {^\s*(\d+)\s+\S+\s+cells$} $hierarchy -> cells] || ![regexp {Chip area for top module '\S+': ([0-9.]+)} $report -> area]} {
  error "synth: no cell count or area in the statistics"
}
puts "synth: MISS_DEPTH $miss_depth, $cells cells, [format %.0f $area] um2 of standard cells and macros, $fifo_copies FIFO copies, $synchronizers synchronizers"

write_verilog -noattr -noexpr -nohex -nodec build/flow/synth.v
