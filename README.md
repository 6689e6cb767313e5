# Dhanbad-L1D

Dhanbad-L1D is the ECC-protected lockstep L1 data cache of an automotive safety
microcontroller: 8 KB, two ways, 16-byte lines, write-back, with a 32-bit core
port at 75 MHz and a 64-bit AXI4 master at 50 MHz. Every controller flip-flop is
duplicated and compared two cycles later, and the eight SRAM macros are
protected by SEC-DED codes. It is implemented as one flat block on sky130hd with
an L-shaped outline.

The block is not signed off. The RTL is frozen at commit 70820aa
(doc/specification.rst, RTL freeze): a later RTL change needs a reason from a
report, a review finding or a failing test. The layout and sign-off figures
below are of run `route_nineteenth_pass` (runs/route_nineteenth_pass.rst),
the layout of that RTL through GDS, the sign-off command and the own checks;
the picture is of its final database.

![routed design](runs/route_nineteenth_pass.png)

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
signoff/pending lists it (`scripts/open_items.py`). On a clean clone with an empty HOME
it passed in 40 minutes at commit 2a09903, on 4 cores beside the ECO stage's
routing; most of the time goes to global placement. The commits after it
change only the ECO stage's scripts, which CI does not run, the documents
and runs/.

| target | what it does |
|---|---|
| `make bench` | the sign-off command's lock, design, bench, coverage and mutants checks |
| `make place` | the flow through detailed placement (`make synth`, `floorplan`, `pdn`, `global` for the stages) |
| `make cts`, `global-route`, `route`, `eco`, `final`, `gds` | the later stages, each from the saved database of the one before |
| `make eco` | antenna diodes on the detailed routes, slew, setup and hold repair on their extraction with the kit's rules, and global and detailed routing of the whole design again from no wire |
| `make patch` | the patch on the ECO's routes: antenna diodes, buffers at pins that diodes cannot mend and after drivers over the slew or capacitance limit, the hang clock buffers over 0.47 ns made clkbuf_8 with a clkbuf_1 ahead; then the touched nets routed again in a session read from a DEF with the long trunk nets held, and the routes spliced into the edit database (runs/patch_def_trials.rst) |
| `make patch2` | a second round of the patch on the first round's routes, in sessions of its own; `final` reads its database |
| `make eco2` | a second ECO round on the first round's database; not read by `final` (it lost setup in run `eco_second_round`) |
| `make signoff` | the whole flow to GDS, then every sign-off check in both modes and the own checks |
| `make report-place` | setup, hold and stage-C reports of the placed design in both modes |
| `make model` | both Murphi models, outside continuous integration |
| `make faults` | the lockstep fault runs |

Each stage keeps a key, the hash of its inputs' content, and runs again only
when that changes.

Earlier ECO changes that the chain does not use stay in the tree, outside the
build and CI: runs/route_fourteenth_pass.patch and
runs/route_fifteenth_pass.patch apply to the flow of commit 18cf754, and
`make eco2` ran at commit 8946b69 (run `eco_second_round`).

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

scripts/typical_clock_slew.tcl is a diagnosis session, not a check: it counts
register clock pins over 150 ps at the typical corner on a database's
placement parasitics, by driver.

## State

The mended RTL (commit 70820aa) passes the sign-off command's lock, design,
bench, coverage and mutants checks (`make bench` at commit c30a72f: all twelve
runs, 99.86% of lines and 98.36% of branches, 30 of 30 and 19 of 20 mutants)
and the lockstep fault runs. In run `route_eighteenth_pass` it synthesized to
50,573 cells, the die side came out at 2.7802 mm (46.04% over the L), placed
setup was -0.545 ns on clk_core, -0.225 ns after the trees and -0.905 ns on
the global routes after their repair, and detailed routing ended with 15
router violations and 297 antenna nets. The ECO stage stopped in its antenna
repair on 4 diodes that its legalizer could not place inside core_checker
(DPL-0036); the catch that commits 90419aa and 8ba72e4 add has not run. The
rows of the table below that name no later run are therefore of the RTL of
commit 644a77c.

The layout and sign-off figures below come from run `route_seventeenth_pass`:
the flow of commit 1a5e8ad by `make signoff`, the chain of run
`route_sixteenth_pass` (flow of commit 2984cf5, runs/route_sixteenth_pass.rst)
with a second round of the patch stage on the first round's routes
(runs/route_seventeenth_pass.rst). That ECO stage is the one that
`make eco` made again at commit a463a4f with the figures of run
`route_twelfth_pass` (antenna diodes on the first detailed routes, slew,
setup and hold repair on their extracted parasitics, every and2_0 made an
and2_1, and the whole design routed again from no wire), followed by the
patch stage, now in the chain: antenna diodes and buffers on the ECO's final
routes, buffers after drivers over the slew or capacitance limit, three
clock hang buffers made stronger, and only the 262 touched nets routed
again, with the long trunk nets held, in a session read from a DEF whose
routes are spliced into the edit database; then GDS, the sign-off command
and the own checks. The patch stage's
earlier forms cut clock nets or left router markers
(runs/route_thirteenth_pass.rst, runs/patch_held_trial.rst,
runs/patch_def_trials.rst), and its timing repair, which runs/patch_def_trials.rst
also records, lost setup on the new routes (-0.640 ns at sign-off) and is
off. Runs `route_fourteenth_pass` and `route_fifteenth_pass` changed the
ECO stage and are not in the chain.
The stages up to the first
detailed routes are those of run `route_ninth_pass` (flow of commit b2e620a,
the same keys). Bench, coverage and mutant figures come from the sign-off run
of `route_eighth_pass` on the testbench of commit 2271715, and those checks
passed again in run `route_seventeenth_pass`. Placement figures come from run
`route_fifth_pass` unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | 100% | 100% | bench `workload` |
| load latency, hit or buffer-served | at most 4 cycles | 4 cycles | bench `workload` |
| coverage | 90% of lines and branches | 99.86% lines, 98.34% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants` |
| cells | about 36,000 | 49,829 synthesized at `MISS_DEPTH` 2 | synthesis, run `route_seventeenth_pass`; runs/miss_depth.rst for the depth |
| die side S | about 2.62 mm | 2.7780 mm | floorplan |
| utilization over the L | 46% | 46.05% at floorplan, 46.92% placed | floorplan, `check_floorplan` (run `route_fifth_pass`) |
| setup, clk_core, slow, placed, ideal clocks | within 5% of 13.333 ns | -0.278 ns (2.1%), TNS -3.9 ns | placement, also in CI at 2271715 |
| setup, clk_axi, slow, placed, ideal clocks | at least 0 | +4.369 ns | placement |
| stage C, placed | at least 0 | +0.090 ns | placement |
| setup after the tree, slow | at least 0 | -0.272 ns clk_core, +2.004 ns clk_axi | clock-tree stage |
| hold after the tree, fast | at least 0 | +0.041 ns clk_core, +0.052 ns clk_axi | clock-tree stage |
| setup on the global routes, slow | at least 0 | -0.908 ns clk_core, +0.210 ns clk_axi, after two repair rounds on the routes (-1.587 ns and +0.420 ns on the first route) | global-route stage, run `route_ninth_pass` |
| setup after the ECO, slow, own extraction | at least 0 | -1.146 ns before, -0.418 ns on the repair's estimate, -0.522 ns on the new routes | ECO stage |
| setup after the patch, slow, own extraction | at least 0 | -0.527 ns after the first round, -0.528 ns after the second; no driver without whole parasitics | patch stages, run `route_seventeenth_pass` |
| global-route overflow | none | 51 gcell edges at 26.81% usage on the first route; the incremental rounds after it print no table | global-route stage |
| detailed routing | no violation | 0 at the end of the ECO's routing and of each patch round's (1 met1 short in the first routing) | ECO and patch stages, run `route_seventeenth_pass` |
| sign-off setup, slow, extracted | at least 0 | -0.528 ns clk_core (45 of 27,865 endpoints, TNS -11.46 ns; clock-gate enables -0.024 ns), +1.401 ns clk_axi, func; shift passes (+2.910 ns); no port budget fails | sign-off `slack`, run `route_seventeenth_pass` |
| sign-off setup, typical and fast | at least 0 | pass: +2.512 and +3.744 ns clk_core, +5.410 and +6.963 ns clk_axi in func | sign-off `slack` |
| sign-off hold, extracted | at least 0 | pass in both modes: clk_core +0.348, +0.167 and +0.094 ns at ss, tt and ff; clk_axi +0.429, +0.191 and +0.097 ns | sign-off `slack` |
| slew and capacitance | 1 ns, Liberty limits | 5 pins over 1 ns at ss, all SRAM inputs (worst 1.161 ns; 4 and 1.25 ns in run `route_sixteenth_pass`, 22 in run `route_twelfth_pass`, 840 in run `route_eighth_pass`), 1 over capacitance at ss (27.91 fF against 27.56 fF; 7 in run `route_twelfth_pass`), none at tt and ff | sign-off `electrical` |
| clock slew at the typical corner | 150 ps | pass (1,531 pins over in run `route_eighth_pass`) | sign-off `clocks` |
| port skew | 0.5 ns clk_core, 0.6 ns clk_axi | pass (0.154 ns) | sign-off `clocks` |
| clock skew in a domain, extracted | at most 0.6 ns | pass: clk_core 0.530 ns slow, 0.204 ns fast; clk_axi 0.247 ns slow, 0.089 ns fast | `check_clock_skew` |
| clock-tree slew, extracted | at most 0.5 ns | 15 clk_core pins over at ss, the loads of `clknet_4_11__leaf_net82` (worst 0.505 ns, at `clkbuf_leaf_56_net82/A`; 7 and 0.502 ns in run `route_sixteenth_pass`, 14 and 0.523 ns in run `route_twelfth_pass`), both modes; clk_axi passes (0.474 ns); fast passes | `check_clock_slew` |
| trunks on met3 and met4, double rule | every trunk | 3,661 of the 3,668 trunk nets fail, 3,134 of them with no met3 or met4 wire, 106 segments narrower than the rule; every trunk has the rule | `check_trunks` |
| antennas after routing | none | 4 nets (worst ratio 546.18 against 400 on met1; 14 in run `route_sixteenth_pass`, 166 in run `route_twelfth_pass`) | sign-off `antenna` |
| router check | no marker | pass | sign-off `routing` |
| open nets | none | pass, every net's parasitics whole | sign-off `parasitics` |
| DRC | no marker | pass, 0 markers; the command does not check density | sign-off `drc` |
| LVS | clean | pass, SRAMs as black boxes | sign-off `lvs` |
| grid current density | within the derated limits | met1 to met5 and the lower vias pass (met4 71%); via4 up to 201% on 16 VDD and 14 VSS segments near (2027, 300) um | `check_current_density` |
| IR drop | 2% | pass, 0.32 mV with ideal supplies on the met5 pins | sign-off `ir` |
| power | | 156.64 mW, workload at the typical corner | sign-off `power` |
| RTL against the netlist | every register paired | every register paired | sign-off `rtl` |
| scan shift, X check | every chain shifts, no unknown control output | 8 of 8 chains; 11 control outputs known | `scan_shift.py`, `xcheck.py` on the final netlist |
| scan | 8 chains, none across domains, balanced | 4 x 2,765 on clk_core, 3 x 510 and 1 x 511 on clk_axi | placement |

Closed:
- The full RTL at size, with both lockstep pairs, the four crossing FIFOs built
  twice, reset handshakes, clock gates and macro wrappers. The RTL is frozen at
  70820aa; the specification's RTL freeze section lists each change since
  the timing changes of 644a77c with the failing test that called for it.
- Placed timing within 5% of each period at the slow corner: -0.278 ns on
  clk_core and +4.369 ns on clk_axi, with scan flops, clock gates, OCV, the
  aging derates and uncertainty in.
- The testbench: all twelve runs pass on the RTL of 70820aa, with the
  throughput and latency goals met, and with directed tests of a stale
  address offered through a core reset, a write-back unanswered through a
  core reset, a write burst cut by a core reset, a tag injection taken by the
  disable sweep and a load behind a whole-word store over an uncorrectable
  word, each of which fails on the RTL of 644a77c. Coverage and mutants pass their bars and run in CI. The one
  surviving mutant (`valid[4]` stuck at 1 in the response slot's send
  condition) changes no output, because a slot's ready implies its valid.
- Both protocol models pass with every fix in place.
- `make signoff` ran every check in both modes and the own scripts on runs
  `route_seventh_pass`, `route_eighth_pass`, `route_tenth_pass`,
  `route_twelfth_pass`, `route_thirteenth_pass` (with the patch stage in
  the chain, since taken out), `route_fourteenth_pass` (with the ECO
  change of runs/route_fourteenth_pass.patch, not in the chain),
  `route_sixteenth_pass` (the patch stage in its present form) and
  `route_seventeenth_pass` (with its second round). In runs
  `route_sixteenth_pass` and `route_seventeenth_pass` sign-off `lock`, `design`, `size`, `structure`,
  `bench`, `equiv`, `crossings`, `coverage`, `grid`, `parasitics`,
  `placement`, `power`, `corners`, `gatesim` (24 of 24), `ir`, `macros`,
  `exceptions`, `clocks`, `constrained`, `sdc`, `mutants`, `rtl`, `routing`,
  `drc`, `lvs` and `goals` pass (26 checks): the routes have no router
  marker, no DRC marker, no open net and a clean LVS.
- Clock slew at the typical corner (sign-off `clocks`), since each clock gate
  copy drives at most 6 registers within 120 um (954 copies; run
  `route_seventeenth_pass`).
- Hold at sign-off, in both modes at every corner (worst +0.094 ns, run
  `route_seventeenth_pass`), repaired on the global routes and again in the ECO
  stage on the extracted routes.
- Holding wires in a routing ECO: the patch stage routes only its touched
  nets, in a session read from a DEF with the long trunk nets held as
  special wires, and splices the routes into the hierarchical database
  (`flow/patch_splice.tcl`); in runs `route_sixteenth_pass` and
  `route_seventeenth_pass` this left no router marker and no cut net in
  either round (runs/patch_def_trials.rst).
- npc.2: the ECO stage makes every and2_0 an and2_1, since and2_0's nitride
  cut has a notch 0.16 um inside its left edge; no npc.2 marker is left.
- Scan: eight chains stitched by location, balanced within each domain, none
  across domains.
- The own sign-off scripts, each with a bad input that it rejects, run by
  `make signoff`.

Open:
- The mended RTL of commit 70820aa is not laid out past detailed routing and
  not signed off (run `route_eighteenth_pass`). `make signoff` must run
  again from the trees, since the build folder's keys moved
  (runs/route_eighteenth_pass.rst). On its placed database one tie cell of
  the checker's reset synchronizer lies one row above core_checker
  (`check_floorplan.fences`, listed in signoff/pending).
- Not signed off. The sign-off run of `route_seventeenth_pass` ends `SIGNOFF
  OPEN` with 26 checks passed; open: antenna, slack, electrical. Every miss
  of that run stands in signoff/pending with its figure.
- Setup: -0.528 ns on clk_core at the slow corner on extracted parasitics
  (45 endpoints, TNS -11.46 ns; clock-gate enables -0.024 ns; -0.527 ns
  after the first patch round), from
  `u_core_check/u_miss_buffer.victim_state[1]` into
  `u_core_check/u_sequencer.victim_tag[17]`, as in run `route_twelfth_pass`
  (-0.522 ns); clk_axi passes with +1.400 ns and no port budget fails. The
  ECO stage's repair reached -0.418 ns on its estimate; the patch stage's
  own repair reached -0.491 ns on its estimate but -0.640 ns at sign-off on
  its new routes, so it is off (runs/patch_def_trials.rst). (The -0.519 ns
  "at ports" that this file gave for run
  `route_tenth_pass` were clock-gate enables on clk_core.) On the worst path the
  clock reaches the capture register 0.77 ns before the launch register
  (sign-off path report of run `route_twelfth_pass`, derates in); useful
  skew by swapping the
  clkdlybuf4 delay cells that feed the leaf buffers of such registers,
  tried in a timing session on the ECO database of run
  `route_twelfth_pass`, took TNS to -9.21 ns but the worst slack only to
  -0.520 ns,
  since the later capture broke hold at ff elsewhere (down to -0.061 ns);
  it is not in the flow (runs/route_thirteenth_pass.rst).
- The ECO stage routes the whole design again from no wire, about an hour.
  Routing only the changed nets on top of the old wires failed: it left 66
  nets open in the ECO trial of run `route_ninth_pass`, and with the trunks'
  rule on during global routing it detoured nets by up to 6.3 mm and broke
  hold by 0.609 ns in run `route_eleventh_pass`. The detailed-route stage
  still holds its switched-off antenna repair, which the ECO stage replaces.
  A second round (`make eco2`, outside the chain) reached -0.491 ns on its
  estimate but -0.635 ns on its new routes, with 124 antenna nets, 51 slew
  misses and 42 router violations, so it is not in the chain
  (runs/eco_second_round.rst, own extraction only).
- Clock-tree slew: 15 clk_core pins at up to 0.505 ns at ss in run
  `route_seventeenth_pass` (7 at up to 0.502 ns after the first patch
  round, run `route_sixteenth_pass`), the loads of the clkbuf_16
  `clkbuf_4_11__f_net82` on `clknet_4_11__leaf_net82` (952 um of wire,
  held as it was routed; the second round's new cells and wires nearby
  add to its load). The patch stage made the hang buffers
  `clkhang_8`, `clkhang_11` and `clkhang_13` clkbuf_8 with a clkbuf_1
  ahead of each, which cleared the 14 pins of run `route_twelfth_pass`
  (0.523 ns), and clock skew stayed within the limit (0.530 ns). Before:
  the 14 pins over 0.5 ns lay behind the clkbuf_4
  hang buffers `clkhang_8` and `clkhang_11`. Made clkbuf_8 in the ECO stage
  of run `route_thirteenth_pass`, they cleared those pins, but 16 others
  went over (worst 0.508 ns at `clkbuf_leaf_56_net82/A`, on the ECO's own
  extraction) and the ECO's router ended at 42 violations instead of 0, so
  the resize is not in the chain. A resize alone brings the loads' clock
  edge earlier and unbalances the tree (clk_core skew 0.498 to 0.648 ns
  for `clkhang_8` made clkbuf_8, in a timing session); in run
  `route_fourteenth_pass` five hang buffers were made clkbuf_8 with a
  clkbuf_1 ahead of each (skew 0.505 ns at sign-off), and their pins
  passed, but 15 pins on `clknet_4_11__leaf_net82`, driven by a
  clkbuf_16, came out at up to 0.508 ns. A clkbuf_16 cannot be made
  stronger; copies of such drivers with the far half of their loads sped
  those branches by up to 0.4 ns in a timing session, so a copy would need
  the same clkbuf_1 ahead. The tree stage itself builds these nets near
  the limit.
- Slew and capacitance: 5 pins over 1 ns at the slow corner (worst 1.161 ns
  at `u_data_w1_even.u_macro/din0[23]`, all SRAM inputs) and 1 pin over
  capacitance at ss (27.91 fF against 27.56 fF at
  `u_check_w1.u_macro/dout1[7]`) in run `route_seventeenth_pass`, after the
  patch rounds' buffers after 26 and 4 drivers (22 and 7 pins in run
  `route_twelfth_pass`, worst 1.409 ns and 80.21 fF; 4 and 1 after the
  first round). The second round's own extraction saw the capacitance pin
  under its limit, so it did not buffer it. In run
  `route_tenth_pass` the worst capacitance net had 420.52 um of wire from
  the macro's top edge to a buffer 77 um away in x and 29 um in y; why the
  router takes that detour was not traced.
- Fences: 110 cells in core_checker and 268 in axi_checker are not checker
  cells (`check_floorplan_final.fences`); in run `route_eighth_pass` all such
  cells were antenna diodes, and these were not traced.
- Antennas: 4 nets after routing in run `route_seventeenth_pass`, all on
  met1 (worst ratio 546.18 against 400); 14 after the first patch round
  (run `route_sixteenth_pass`), 166 on the ECO's routes, 302 in run
  `route_tenth_pass`. The ECO stage adds diodes
  for the violations of the first detailed routes and then routes the
  design again, which moves the violations; the patch stage then adds 239
  diodes and 34 buf_8 at pins that diodes cannot mend (22 of them SRAM
  inputs with side-area ratios up to 26,872 against at most 11,600 with
  any diode) on the final routes and routes only the touched nets again,
  and 14 nets broke the rules on those new routes; the second round
  (`make patch2`, sessions of its own, since the router refuses a second
  run in one session) added 253 diodes and 1 buffer for them and left 4.
  A third round was not run. Earlier forms of the patch stage cut clock nets or left router
  markers (runs/route_thirteenth_pass.rst, runs/patch_held_trial.rst,
  runs/patch_def_trials.rst); a repair on the ECO's new guides before its
  routing (run `route_fifteenth_pass`, 1,113 more diodes) still ended
  with 169 nets.
- Clock trees: tree slew over 0.5 ns at ss on 15 clk_core pins (worst 0.505 ns at `clkbuf_leaf_56_net82/A`, run `route_seventeenth_pass`; 80 pins and 0.663 ns in run `route_eighth_pass`). The trunk nets are routed partly on met1 and met2 (`check_trunks`: 3,661 of 3,668 fail in run `route_seventeenth_pass`, 3,650 of 3,665 in run `route_twelfth_pass`; 106 segments narrower than the rule, on trunk nets that the patch stage's router moved with the rule off), because the router does not hold clock nets to the layers of global routing; 3,138 of them, most of them short nets between a delay cell or gate copy and the cell beside it, have no met3 or met4 wire at all: the pins of 947 of those lie within 7 um of each other and of 1,930 more within 14 um, one or two of the router's 6.9 um cells, where it reaches them on met1 and met2 (counted by pin span on the final database of run `route_twelfth_pass`, in a session outside make). Every trunk has the clock_trunk rule.
- Global-route overflow: 51 edges on the first route of the global-route
  stage (design-review finding 9); the ECO stage's global routing prints no
  congestion table.
- Grid current density: via4 carries up to 201% of its derated limit (0.836 mA through one cut) on 16 VDD and 14 VSS segments near (2027, 300) um, after the met5 straps moved to 6.8 um (349% beside the way-1 SRAMs in run `route_eighth_pass`); the other layers pass, and the current files hold no li1 segment now.
- Icarus cannot elaborate the RTL, so the four-state check runs on the netlist
  only.
- The cell count is 38% above the planned 36,000 at the smallest miss-buffer
  depth, because of the lockstep duplication.
- CI took 31 and 43 minutes on a clean checkout beside other jobs, 37
  minutes with an empty HOME on a clean clone of 08b1ae5, and 23 minutes
  on clean clones of 5c40691 and e36cbe3 with an empty HOME, the two side
  by side, and 27 minutes on a clean clone of 2984cf5 with an empty HOME
  beside a sign-off run, 26 minutes on a clean clone of 2ae2702 and 30
  minutes on a clean clone of 9a85c1a, both with an empty HOME; the
  commits after 9a85c1a change only the README. That is over the 20-minute aim; most of it is
  global placement.
- The router of this OpenROAD keeps its design between two runs in one
  session: a net that was special in the first run stays so to the second
  (DRT-0218 on freed nets, then DRT-0053, runs/patch_def_trials.rst), so a
  routing that frees nets after the router's markers needs a session for
  each run.
- Replayed requests are reissued on every wake-up, so a load to a line whose
  fill has just finished can take 40 to 100 cycles.
