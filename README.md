# Dhanbad-L1D

Dhanbad-L1D is the ECC-protected lockstep L1 data cache of an automotive safety
microcontroller: 8 KB, two ways, 16-byte lines, write-back, with a 32-bit core
port at 75 MHz and a 64-bit AXI4 master at 50 MHz. Every controller flip-flop is
duplicated and compared two cycles later, and the eight SRAM macros are
protected by SEC-DED codes. It is implemented as one flat block on sky130hd with
an L-shaped outline.

The block is not signed off. The RTL is frozen at commit 644a77c
(doc/specification.rst, RTL freeze): a later RTL change needs a reason from a
report, a review finding or a failing test. The picture is the routed design
of run `route_eighth_pass` (runs/), whose detailed route ends with two met1
spacing markers.

![routed design](runs/route_eighth_pass.png)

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
signoff/pending lists it (`scripts/open_items.py`). On a clean checkout with an
empty HOME it passed in 29 minutes at commit a044a9d, most of it in global
placement, with a detailed-routing job running beside it, and in 40 minutes
at commit e84245d at low priority beside a detailed-routing and a sign-off
job (global placement 27 minutes).

| target | what it does |
|---|---|
| `make bench` | the sign-off command's lock, design, bench, coverage and mutants checks |
| `make place` | the flow through detailed placement (`make synth`, `floorplan`, `pdn`, `global` for the stages) |
| `make cts`, `global-route`, `route`, `final`, `gds` | the later stages, each from the saved database of the one before |
| `make eco` | slew, setup and hold repair on the extracted routes of the routed database, with the changed nets routed again; not yet read by `final` |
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

The layout and sign-off figures below come from run `route_eighth_pass`:
`make signoff` at commit c084a5a (landed as 5316a7d), which balances the
clock skew after the tree and repairs slew on the global routes with 30% of
margin, from the tree-stage database of run `route_seventh_pass` through
routing, GDS, the sign-off command and the own checks. Placement and the
tree come from the same flow: the frozen RTL of commit 644a77c (49,837 cells
synthesized) placed as in run `route_fifth_pass` (also reached in CI at
commit a044a9d), and the tree of run `route_seventh_pass` at commit b05f32a.
The floorplan and current-density checks on its databases were run again
after fixes (see Open). Bench, coverage and mutant figures come from the same
sign-off run, on the testbench of commit 2271715. The ECO stage (`make eco`)
is not in the chain, see Open.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 100% | 100% | bench `workload` |
| load latency, hit or buffer-served | at most 4 cycles | 4 cycles | bench `workload` |
| coverage | 90% of lines and branches | 99.86% lines, 98.34% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants` |
| cells | about 36,000 | 49,837 at `MISS_DEPTH` 2 | synthesis; runs/miss_depth.rst for the depth |
| die side S | about 2.62 mm | 2.7780 mm | floorplan |
| utilization over the L | 46% | 46.05% at floorplan, 46.92% placed | floorplan, `check_floorplan` |
| setup, clk_core, slow, placed, ideal clocks | within 5% of 13.333 ns | -0.278 ns (2.1%), TNS -3.9 ns | placement, also in CI at 2271715 |
| setup, clk_axi, slow, placed, ideal clocks | at least 0 | +4.369 ns | placement |
| stage C, placed | at least 0 | +0.090 ns | placement |
| setup after the tree, slow | at least 0 | -0.179 ns clk_core, +2.493 ns clk_axi | clock-tree stage |
| hold after the tree, fast | at least 0 | +0.033 ns clk_core, +0.051 ns clk_axi | clock-tree stage |
| setup on the global routes, slow | at least 0 | -0.723 ns clk_core, +0.258 ns clk_axi, after two repair rounds on the routes (-2.001 ns and +1.581 ns before them) | global-route stage |
| global-route overflow | none | 50 gcell edges at 26.57% usage on the first route; the incremental rounds after it print no table and end with congestion left | global-route stage |
| detailed routing | no violation | 2 met1 spacing markers after iteration 12 (none in run `route_seventh_pass`) | detailed-route stage |
| sign-off setup, slow, extracted | at least 0 | -1.600 ns clk_core (1,590 of 27,122 endpoints, TNS -762.2 ns), +0.465 ns clk_axi | sign-off `slack` |
| sign-off setup, typical and fast | at least 0 | pass: +2.284 and +3.366 ns clk_core, +4.840 and +6.654 ns clk_axi in func | sign-off `slack` |
| sign-off hold, extracted | at least 0 | pass in both modes: worst +0.048 ns (clk_core, fast), +0.099 ns typical, +0.206 ns slow | sign-off `slack` |
| slew and capacitance | 1 ns, Liberty limits | 840 pins over 1 ns at ss (worst 3.341 ns; 3,412 in run `route_seventh_pass`), 23 over capacitance | sign-off `electrical` |
| clock slew at the typical corner | 150 ps | 1,531 of 13,101 clock pins over, worst 332 ps | sign-off `clocks` |
| port skew | 0.5 ns clk_core, 0.6 ns clk_axi | pass: 0.140 ns and 0.144 ns at ss | sign-off `clocks` |
| clock skew in a domain, extracted | at most 0.6 ns | pass: clk_core 0.555 ns slow, 0.212 ns fast; clk_axi 0.222 ns slow, 0.081 ns fast | `check_clock_skew` |
| clock-tree slew, extracted | at most 0.5 ns | 80 clk_core pins over (worst 0.663 ns), 3 clk_axi pins (worst 0.521 ns), slow corner; fast passes | `check_clock_slew` |
| trunks on met3 and met4, double rule | every trunk | 2,785 of 2,795 trunk nets fail with wires on met1 or met2; every trunk has the rule | `check_trunks` |
| antennas after routing | none | 311 nets, worst ratio 976 against 400 | sign-off `antenna` |
| router check | no marker | 2 met1 spacing markers | sign-off `routing` |
| DRC | no marker | 10 markers: m1.2 3 at the router's markers, npc.2 7 beside tie cells | sign-off `drc` |
| LVS | clean | clean | sign-off `lvs` |
| grid current density | within the derated limits | met1 to met5 pass; via4 up to 349% (VDD) and 306% (VSS) beside the way-1 SRAMs; 4 li1 segments of each supply not judged | `check_current_density` |
| IR drop | 2% | 0.044% VDD, 0.041% VSS (static, ideal supplies at the met5 pins) | sign-off `ir` |
| power | | 148.28 mW, workload at the typical corner | sign-off `power` |
| RTL against the netlist | every register paired | every register paired | sign-off `rtl` |
| scan shift, X check | every chain shifts, no unknown control output | 8 of 8 chains; 11 control outputs known | `scan_shift.py`, `xcheck.py` on the final netlist |
| scan | 8 chains, none across domains, balanced | 4 x 2,765 on clk_core, 3 x 510 and 1 x 511 on clk_axi | placement |

Closed:
- The full RTL at size, with both lockstep pairs, the four crossing FIFOs built
  twice, reset handshakes, clock gates and macro wrappers. The RTL is frozen at
  644a77c after its last two changes, which the placed timing called for
  (runs/route_third_pass.rst).
- Placed timing within 5% of each period at the slow corner: -0.278 ns on
  clk_core and +4.369 ns on clk_axi, with scan flops, clock gates, OCV, the
  aging derates and uncertainty in.
- The testbench: all twelve runs pass on the RTL, with the throughput and latency
  goals met. Coverage and mutants pass their bars and run in CI. The one
  surviving mutant (`valid[4]` stuck at 1 in the response slot's send
  condition) changes no output, because a slot's ready implies its valid.
- Both protocol models pass with every fix in place.
- `make signoff` ran every check in both modes and the own scripts on runs
  `route_seventh_pass` and `route_eighth_pass`. Sign-off `design`, `size`,
  `structure`, `bench`, `crossings`, `equiv`, `coverage`, `grid`,
  `parasitics`, `corners`, `gatesim` (24 of 24), `placement`, `power`,
  `macros`, `exceptions`, `constrained`, `sdc`, `lvs`, `ir`, `mutants`, `rtl`
  and `goals` pass in both, and so do the scan shift through all eight
  chains, the X check and the SDC check.
- Clock skew within each domain (`check_clock_skew`): 0.555 ns on clk_core
  and 0.222 ns on clk_axi at the slow corner on the sign-off parasitics of run
  `route_eighth_pass`, and port skew at sign-off (0.140 and 0.144 ns), since
  the clock gates stay on the clock and about 2,500 clock delay cells, chosen
  on placement parasitics, bring each clock's sink groups within 0.2 ns
  (runs/route_seventh_pass.rst).
- LVS clean, and the turned way-0 macros no longer draw router or DRC markers,
  since they move onto a met4 line after placement (commit 1f49c0e); the
  router check passed in runs `route_sixth_pass` and `route_seventh_pass`.
- Hold at sign-off, in both modes at every corner (worst +0.048 ns), since
  global routing repairs hold on the routes' own parasitics.
- Scan: eight chains stitched by location, balanced within each domain, none
  across domains.
- The own sign-off scripts, each with a bad input that it rejects, run by
  `make signoff`.

Open:
- Not signed off. The sign-off run of `route_eighth_pass` ends `SIGNOFF FAIL`
  with 23 checks passed; it read the pending file of commit b05f32a, so `drc`
  and `clocks` failed on the rows of DRC m4.1 and m4.2 and of the port skew,
  which run `route_seventh_pass` had shown to pass (removed since), and on
  the three new m1.2 markers; routing, antenna, slack and electrical are
  open. Every miss stands in signoff/pending with its figure.
- Setup: -1.600 ns on clk_core at the slow corner on extracted parasitics
  (1,590 endpoints, TNS -762.2 ns; clk_axi passes with +0.465 ns). The worst
  path runs from `lookup_address` into the enable of a miss-buffer gate copy,
  whose clock pin lies ahead of its registers by the gate's own delay; the
  next ones run through the lookup into the LRU bits. Global routing repairs
  twice on its own routes and reaches -0.723 ns there; the detailed routes
  lose the rest. The skew balancing took the mean clock arrival of the
  clk_core port registers at the slow corner from 4.48 to 5.28 ns, so
  the late and early derates act on more unshared clock path: in run
  `route_seventh_pass` the launch and capture clocks of the worst path,
  balanced on placement parasitics, lay 0.93 ns apart at sign-off with the
  derates (run `route_sixth_pass`, before the balancing: -1.479 ns, with 2 ns
  lost to a gate copy).
- The ECO stage (`make eco`) repairs on the extracted routes and routes the
  changed nets again. Run on the routes of the flow of a044a9d, it read
  -8.341 ns afterwards; its worst path runs through a placement buffer that
  drives 1.121 pF of a rerouted net, and the extraction left 143 drivers
  without parasitics and 140 with part of their net missing, while the clock
  arrivals were as before (runs/route_sixth_pass.rst). The stage is not in
  the chain.
- Slew and capacitance: 840 pins over 1 ns at the slow corner (3,412 with the
  10% margin of run `route_seventh_pass`), worst 3.341 ns at a way-1 check
  macro data input, then antenna diode pins on long nets; 23 pins over
  capacitance, most on the read-data outputs of a way-1 data macro.
- Routing: the router left 2 met1 spacing markers in run `route_eighth_pass`,
  which DRC also finds (3 m1.2 markers); run `route_seventh_pass`, with the
  same tree and 10% of repair margin, routed clean.
- Clock trees: tree slew over 0.5 ns on 80 clk_core pins (worst 0.663 ns at
  the input of the first buffer behind the clk_core port) and 3 clk_axi pins,
  and the sign-off clock slew at the typical corner over its 150 ps on 1,531
  pins (worst 332 ps). The trunk nets are routed partly on met1 and met2
  (`check_trunks`, 2,785 of 2,795 fail), because the router does not hold
  clock nets to the layers of global routing; 2,426 of them, most of them the
  short nets from a delay cell to the driver beside it, have no met3 or met4
  wire at all. Every trunk has the clock_trunk rule.
- Two own checks stopped in make and were run again outside it after fixes:
  the floorplan check, whose clock tracing did not pass through a delay cell
  (fixed in commit dae3374, runs `route_seventh_pass` and
  `route_eighth_pass`), and the current-density check, which stopped on 4
  li1 segments of each supply in the current files of run `route_eighth_pass`
  (fixed in commit c9f2bda: a layer without a limit now fails and the
  others are judged).
- Global-route overflow: 50 edges on the first route (design-review finding
  9), down from 8,149 in run `route_first_pass`.
- Grid current density: via4 carries up to 349% of its derated limit on VDD
  and 306% on VSS beside the way-1 SRAMs (`check_current_density`); li1 is
  not judged; the other layers pass.
- Antennas: 311 nets after routing. Diodes are inserted in global routing
  with the checker fences opened for the repair, and no repair runs after
  detailed routing. 99 diodes in core_checker and 345 in axi_checker sit on
  nets of other cells, so the floorplan check on the final database fails its
  fence item (`check_floorplan_final.fences`).
- DRC: 7 npc.2 markers beside tie cells, and the 3 m1.2 markers above.
- conb_1 tie cells are not padded, because the legalizer crashes on the padding
  once ties are split per load; npc.2 beside them is left to DRC.
- Icarus cannot elaborate the RTL, so the four-state check runs on the netlist
  only.
- The cell count is 38% above the planned 36,000 at the smallest miss-buffer
  depth, because of the lockstep duplication.
- CI took 29 minutes on a clean checkout (commit a044a9d), most of them in
  global placement, over the 20-minute aim (40 minutes at commit e84245d
  beside other jobs).
- Replayed requests are reissued on every wake-up, so a load to a line whose
  fill has just finished can take 40 to 100 cycles.
