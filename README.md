# Dhanbad-L1D

Dhanbad-L1D is the ECC-protected lockstep L1 data cache of an automotive safety
microcontroller: 8 KB, two ways, 16-byte lines, write-back, with a 32-bit core
port at 75 MHz and a 64-bit AXI4 master at 50 MHz. Every controller flip-flop is
duplicated and compared two cycles later, and the eight SRAM macros are
protected by SEC-DED codes. It is implemented as one flat block on sky130hd with
an L-shaped outline.

The block is not signed off. The picture is the placed design of run
`place_first_pass` (runs/); the routed design has no picture yet.

![placed design](runs/place_first_pass.png)

## Documents

| document | content |
|---|---|
| doc/specification.rst | the specification: pipeline, units, codes, crossings, resets, lockstep, floorplan, clocking and budgets |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/design_review.rst | findings on the plan, with the run that covers each |
| doc/protocol_models.rst | the two Murphi models and what they found |
| doc/integration.rst | notes for chip integration |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
makes every sign-off check), Yosys with its built-in `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with the `klayout` module
(`$PYTHON_EXE`), GNU make and Tcl, with `PDK_ROOT` holding sky130A (with
sky130_fd_sc_hd and sky130_sram_macros) and `FLOW_HOME` the OpenROAD flow
scripts, whose platform files and KLayout scripts are read but not copied.
`make model` also needs Debian's `rumur`, which it installs when missing.
`build/` holds every generated file and can be a link to a cache folder.

## Test command

    make ci

This is what `.ci/run` calls. It runs the sign-off command's lock, design,
bench, coverage and mutants checks, the lockstep fault runs
(`tests/run_faults.sh`), the netlist check that both copies of every crossing
FIFO and synchronizer survive synthesis, the flow from synthesis through
placement with its timing reports, the floorplan and scan check
(`scripts/check_floorplan.tcl`), the SDC check (`scripts/check_sdc.tcl`),
`signoff run --early` on the placed database, and the bad inputs that the own
checks must reject. A failed item of the project's own checks passes only while
signoff/pending lists it (`scripts/open_items.py`). On a clean checkout it takes
about 43 minutes, most of it in global placement.

| target | what it does |
|---|---|
| `make bench` | the sign-off command's lock, design, bench, coverage and mutants checks |
| `make place` | the flow through detailed placement (`make synth`, `floorplan`, `pdn`, `global` for the stages) |
| `make cts`, `global-route`, `route`, `final`, `gds` | the later stages, each from the saved database of the one before |
| `make signoff` | the whole flow to GDS, then every sign-off check in both modes and the own checks |
| `make report-place` | setup, hold and stage-C reports of the placed design in both modes |
| `make model` | both Murphi models, outside continuous integration |
| `make faults` | the lockstep fault runs |

Each stage keeps a key, the hash of its inputs' content, and runs again only
when that changes.

## Own checks

`make signoff` runs these after the sign-off command. Each has a bad input in
tests/cases/ that it must reject.

| script | checks |
|---|---|
| scripts/scan_shift.py | a shift through all eight chains of the final netlist in Icarus |
| scripts/xcheck.py | no control output unknown after reset, four-state, on the final netlist (Icarus cannot elaborate the RTL, so the RTL is not simulated) |
| scripts/check_clock_slew.tcl | slew at every clock-tree pin, each mode and corner, against 0.5 ns |
| scripts/check_clock_skew.tcl | register and macro clock skew in each domain against 0.6 ns |
| scripts/check_trunks.tcl | trunk nets on met3 and met4 with the double-width rule |
| scripts/check_sdc.tcl | derates, uncertainties and transition limits of the SDC |
| scripts/check_current_density.py | grid current density from the sign-off currents against the derated limits |
| scripts/check_floorplan.tcl | utilization over the L, keep-outs, pin sides, macro orientation, chains, layers |

## State

The figures below come from run `route_first_pass` (RTL of commit 93e4639, flow
of commit 9d99802 with the global-route edits of the commit that adds runs/route_first_pass.rst) unless a row says otherwise. Bench figures come from
commit 77f6364.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 100% | 100% | bench `workload` |
| load latency, hit or buffer-served | at most 4 cycles | 4 cycles | bench `workload` |
| coverage | 90% of lines and branches | 99.86% lines, 98.33% branches | `make bench` at 77f6364 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make bench` at 77f6364 |
| cells | about 36,000 | 49,802 at `MISS_DEPTH` 2 | synthesis; runs/miss_depth.rst for the depth |
| die side S | about 2.62 mm | 2.7776 mm | floorplan |
| utilization over the L | 46% | 46.04% at floorplan, 46.88% placed | placement |
| setup, clk_core, slow, placed, ideal clocks | within 5% of 13.333 ns | -1.019 ns (7.6%) | placement |
| setup, clk_axi, slow, placed, ideal clocks | at least 0 | +4.001 ns | placement |
| setup, clk_core, slow, after the tree | at least 0 | -0.280 ns | clock-tree stage |
| setup, clk_core, slow, global routes | at least 0 | -2.786 ns | global-route stage |
| setup, clk_axi, slow, global routes | at least 0 | +0.553 ns | global-route stage |
| hold, fast, global routes | at least 0 | -0.069 ns clk_core, +0.048 ns clk_axi | global-route stage |
| clock skew in a domain | at most 0.6 ns | clk_core 1.768 ns slow, 0.679 ns fast; clk_axi 0.296 / 0.147 ns | `check_clock_skew` after the tree |
| clock-tree slew | at most 0.5 ns | 0.452 ns clk_core, 0.400 ns clk_axi (slow) | `check_clock_slew` after the tree |
| global-route overflow | none | 8,149 gcell edges at 29.33% usage | global-route stage |
| detailed routing | no violation | 85,984 router violations after iteration 0, stopped (probe on the unrepaired global routes) | `route_first_pass` |
| DRC, LVS, antennas, sign-off timing | no violation | not run | see Open |
| scan | 8 chains, none across domains, balanced | 4 x 2,743/2,744 on clk_core, 4 x 510/511 on clk_axi | placement |
| crossings | every crossing listed | 5 of 5 items pass | sign-off `crossings` on the first tree database (scratch run) |
| scan shift | every chain shifts | 8 of 8 chains, lengths as listed | `scan_shift.py` on the tree database's netlist |
| control outputs after reset | none unknown | all 11 known | `xcheck.py` on the tree database's netlist |

Closed:
- The full RTL at size, with both lockstep pairs, the four crossing FIFOs built
  twice, reset handshakes, clock gates and macro wrappers.
- The testbench: all twelve runs pass on the RTL, with the throughput and latency
  goals met. Coverage and mutants pass their bars and run in CI. The one
  surviving mutant (`valid[4]` stuck at 1 in the response slot's send
  condition) changes no output, because a slot's ready implies its valid.
- Gate-level simulation of the synthesized netlist: 12 of 12 runs pass from
  three random starts and from all ones (sign-off `gatesim`, files.synth part;
  the final-netlist part needs the routed database).
- Both protocol models pass with every fix in place.
- The flow through placement on the L floorplan, and the clock-tree and
  global-route stages, with saved databases. The detailed-route, final and GDS
  stages are written but have not yet run.
- The own sign-off scripts. The scan shift, X check, SDC, current-density and
  floorplan checks fail on their bad inputs in CI or in `make ci`'s targets;
  the slew and skew checks failed on their bad inputs in a development run on
  the tree database; the trunk check has failed only on a hand-made met2 wire,
  since no routed database exists yet.

Open:
- Not signed off: `make signoff` has not yet completed. In run
  `route_first_pass` the global-route stage stalled in the incremental routes
  of antenna repair (single-threaded, over 20 minutes), so a complete detailed
  route, the final database, GDS and the full sign-off run were never reached.
  A detailed-route probe on the first global routes left 85,984 violations
  after iteration 0, mostly met1 shorts, so the placement must lose its
  overflow before routing is tried again. The
  routing-side own checks (trunks, current density, slew and skew on extracted
  parasitics) have not run on a routed design. Scan shift and the X check pass
  on the netlist of the tree database, not yet on a final netlist.
- Setup: -2.786 ns on clk_core at the slow corner on the global routes, on
  clock-gate enables whose gates are clocked up to 2.9 ns before the
  registers that launch them; timing repair on global-route parasitics did not
  progress (runs/route_first_pass.rst). Placement alone is at -1.019 ns, over
  the 5% that was reached at commit eb32c96 (-0.123 ns) before the placement was
  spread for routing.
- Clock skew on clk_core: the SRAM clock pins lie up to 1.5 mm from the nearest
  register, and the macros arrive both first and last (1.768 ns at the slow
  corner). The clocking rule that macro clocks come no later than the stage-C
  registers is not met.
- Global-route overflow of 8,149, most of it in gcells of no capacity at the
  south-edge AXI pins and beside the notch corner (design-review finding 9).
- conb_1 tie cells are not padded, because the legalizer crashes on the padding
  once ties are split per load; npc.2 beside them is left to DRC.
- Icarus cannot elaborate the RTL, so the four-state check runs on the netlist
  only.
- The cell count is 38% above the planned 36,000 at the smallest miss-buffer
  depth, because of the lockstep duplication.
- CI takes about 43 minutes on a clean checkout, 32 of them in timing-driven
  global placement, over the 20-minute aim.
- Replayed requests are reissued on every wake-up, so a load to a line whose
  fill has just finished can take 40 to 100 cycles.

