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
below are of run `route_twenty_second_pass` (runs/route_twenty_second_pass.rst),
the layout of that RTL through GDS, the sign-off command and the own checks;
the picture is of its final database.

![routed design](runs/route_twenty_second_pass.png)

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
it passed in 29 minutes at commit 742584c on 7 cores; most of the time
goes to global placement.

| target | what it does |
|---|---|
| `make bench` | the sign-off command's lock, design, bench, coverage and mutants checks |
| `make place` | the flow through detailed placement (`make synth`, `floorplan`, `pdn`, `global` for the stages) |
| `make cts`, `global-route`, `route`, `eco`, `final`, `gds` | the later stages, each from the saved database of the one before |
| `make eco` | antenna diodes on the detailed routes, slew, setup and hold repair on their extraction with the kit's rules, and global and detailed routing of the whole design again from no wire |
| `make patch` | the patch on the ECO's routes: antenna diodes, buffers at pins that diodes cannot mend and after drivers over the slew or capacitance limit, the hang clock buffers over 0.47 ns made clkbuf_8 with a clkbuf_1 ahead; then the touched nets routed again in a session read from a DEF with the long trunk nets held, and the routes spliced into the edit database (runs/patch_def_trials.rst) |
| `make patch2` | a second round of the patch on the first round's routes, in sessions of its own |
| `make mend` | the mend round on the second round's routes (flow/mend.tcl): tie cells into the fence of their loads, sinks moved off tree drivers that also drive other tree cells, clock delay cells trimmed or added against the median group arrival, a buf_8 after each SRAM output over 90% of its capacitance limit, hold repair, and the touched nets routed again as in the patch; `final` reads its database |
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

The figures below are of run `route_twenty_second_pass`
(runs/route_twenty_second_pass.rst): `make signoff` at commit 742584c on the
RTL of commit 70820aa, from an empty build folder, the first layout of the
placement and tree stages of commit 4187c31 through sign-off. Bench figures
are of `make bench` at commit c30a72f and of the sign-off run.

From commit 742584c on, the mend round, the last to route, puts a buf_8
after every SRAM output whose load is over 90% of its capacitance limit on
the routes that it reads: on those of this run, 10 outputs from 25.01 to
28.02 fF, `u_tag_w1.u_macro/dout0[23]` among them, which a clean run of
58b4122 left over its limit at sign-off.

| target | specification | measured | source |
|---|---|---|---|
| hit throughput | 100% | 100% | bench `workload` |
| load latency, hit or buffer-served | at most 4 cycles | 4 cycles | bench `workload` |
| coverage | 90% of lines and branches | 99.86% lines, 98.36% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants` |
| cells | about 36,000 | 50,573 synthesized at `MISS_DEPTH` 2 | synthesis; runs/miss_depth.rst for the depth |
| die side S | about 2.62 mm | 2.7802 mm | floorplan |
| utilization over the L | 46% | 46.04% | floorplan |
| setup, clk_core, slow, placed, ideal clocks | within 5% of 13.333 ns | -0.545 ns (4.1%), TNS -2.12 ns | placement |
| setup, clk_axi, slow, placed, ideal clocks | at least 0 | +4.084 ns | placement |
| stage C, placed | at least 0 | +0.266 ns | placement |
| setup after the trees, slow | at least 0 | -0.080 ns clk_core, +1.639 ns clk_axi | clock-tree stage |
| hold after the trees, fast | at least 0 | +0.035 ns clk_core, +0.052 ns clk_axi | clock-tree stage |
| setup on the global routes, slow | at least 0 | -0.974 ns clk_core, +0.401 ns clk_axi, after two repair rounds | global-route stage |
| global-route overflow | none | 65 gcell edges at 26.75% on the first route; the incremental rounds print no table | global-route stage |
| setup after the ECO, patch and mend stages, own extraction | at least 0 | -0.575 ns after the ECO, -0.579 ns after the second patch round, -0.532 ns after the mend | ECO, patch and mend stages |
| detailed routing | no violation | 10 router markers after each patch round and the mend, met1 spacing between a held clock net and a neighbour, which the sign-off command's router check does not report | patch and mend stages |
| sign-off setup, slow, extracted | at least 0 | -0.533 ns clk_core (71 of 27,988 endpoints, TNS -8.60 ns, 32 of them clock-gate enables at down to -0.174 ns), +0.669 ns clk_axi, func; shift passes (+3.176 ns) | sign-off `slack` |
| sign-off setup, typical and fast | at least 0 | pass: +2.680 and +3.822 ns | sign-off `slack` |
| sign-off hold, extracted | at least 0 | pass in both modes: +0.309, +0.166 and +0.084 ns at ss, tt and ff | sign-off `slack` |
| slew and capacitance | 1 ns, Liberty limits | 2 SRAM input pins over 1 ns at ss (worst 1.072 ns at `u_data_w1_even.u_macro/din0[30]`); capacitance passes | sign-off `electrical` |
| clock slew at the typical corner | 150 ps | pass | sign-off `clocks` |
| port skew | 0.5 ns clk_core, 0.6 ns clk_axi | pass | sign-off `clocks` |
| clock skew in a domain, extracted | at most 0.6 ns | pass: clk_core 0.356 ns at ss and 0.143 ns at ff, clk_axi 0.222 and 0.084 ns, in both modes | `check_clock_skew` |
| clock-tree slew, extracted | at most 0.5 ns | 13 clk_core pins over at ss in both modes (worst 0.518 ns at `clkbuf_leaf_73_net82/A`); clk_axi and ff pass | `check_clock_slew` |
| trunks on met3 and met4, double rule | every trunk | 4,004 of the 4,014 trunk nets fail, 3,465 of them with no met3 or met4 wire, 108 segments narrower than the rule; every trunk has the rule | `check_trunks` |
| antennas after routing | none | 4 nets (worst ratio 14,879.33 against 3,312.80 on met4 at `u_data_w1_even.u_macro/din0[26]`) | sign-off `antenna` |
| router check, open nets | no marker, none | pass: no marker, no open net, every net's parasitics whole | sign-off `routing`, `parasitics` |
| DRC | no marker | pass, 0 markers; the command does not check density | sign-off `drc` |
| LVS | clean | pass, SRAMs as black boxes | sign-off `lvs` |
| grid current density | within the derated limits | met1 to met5 and the lower vias pass (met4 71%); via4 up to 201% on 16 VDD and 14 VSS segments near (2027, 300) um | `check_current_density` |
| IR drop | 2% | pass | sign-off `ir` |
| power | | 157.97 mW, workload at the typical corner | sign-off `power` |
| RTL against the netlist | every register paired | every register paired | sign-off `rtl` |
| scan shift, X check | every chain shifts, no unknown control output | 8 of 8 chains; 11 control outputs known | `scan_shift.py`, `xcheck.py` on the final netlist |
| scan | 8 chains, none across domains, balanced | 4 chains of 2,780 or 2,781 on clk_core, 4 of 511 or 512 on clk_axi | placement |

Closed:
- The RTL at size, with both lockstep pairs, the four crossing FIFOs built
  twice, reset handshakes, clock gates and macro wrappers, frozen at
  70820aa; the specification's RTL freeze section lists each change since
  the earlier freeze at 644a77c with the failing test that called for it.
- The testbench: all twelve runs pass on the RTL of 70820aa, with the
  throughput and latency goals met and a directed test for each defect that
  70820aa mends (each fails on the RTL before it). Coverage and mutants pass
  their bars and run in CI. The one surviving mutant (`valid[4]` stuck at 1
  in the response slot's send condition) changes no output, because a
  slot's ready implies its valid.
- Both protocol models pass.
- Hold at sign-off, in both modes at every corner.
- Routing of the mended RTL: the sign-off command's router check finds no
  marker and no open net, DRC no marker (density not checked), and LVS is
  clean with the SRAMs as black boxes (run `route_twenty_second_pass`).
- Clock skew within each domain at sign-off: clk_core 0.356 ns and clk_axi
  0.222 ns at ss (run `route_twenty_second_pass`).
- SRAM output capacitance at sign-off, in both modes, after the mend
  round's buffers (run `route_twenty_second_pass`).
- Fences at placement: every checker cell, tie cells included, lies in its
  fence (`check_floorplan` in CI, from commit 4187c31).
- Scan: eight chains stitched by location, balanced within each domain, none
  across domains.
- `make signoff` runs every check in both modes and the own scripts, each
  with a bad input that it rejects.

Open:
- Not signed off. The sign-off run of `route_twenty_second_pass` ended
  `SIGNOFF OPEN` with 26 checks passed; antenna, electrical (slew) and
  slack are open, each on its row in signoff/pending with its figure. Of
  the own checks, scan shift, the X check, the SDC check and the clock skew
  check pass; the others fail (below).
- Setup: -0.533 ns on clk_core at the slow corner on extracted parasitics
  (39 register endpoints, worst from the port `core_req_op[0]` into
  `u_core_main/rq_reissue`, and 32 clock-gate enables of
  `u_core_check/u_miss_buffer`, worst -0.174 ns); placement already missed
  by 0.545 ns with ideal clocks.
- Slew: 2 SRAM data inputs over 1 ns at the slow corner (1.072 ns and
  1.064 ns), after the patch rounds' buffers.
- Antennas: 4 nets after the rounds (171 on the ECO's routes, 18 after the
  first patch round). Each round mends the nets of the routes before it and
  routes only its touched nets again, which breaks a few others.
- Capacitance lists: `report_check_types -max_capacitance -violators` and
  `sta::max_capacitance_violation_count` left out `dout0[23]` over its limit
  by 0.46 fF on the second patch round's routes, while the report without
  `-violators` marked it VIOLATED. The patch rounds still choose their
  capacitance buffers from that list and every stage logs that count; only
  the mend round reads each SRAM output itself. Why the list leaves it out
  was not traced.
- Router markers: 10 met1 spacing markers between held clock nets and their
  neighbours, under the trunks' double spacing; the sign-off command's
  router check and DRC do not report them.
- Clock trees: 13 clk_core pins over the 0.5 ns slew limit at ss (worst
  0.518 ns).
- Trunks: the detailed router does not hold the clock nets to met3 and met4
  (4,004 of 4,014 trunk nets fail `check_trunks`); most of them are short
  nets between a delay cell or gate copy and the cell beside it.
- Grid current density: via4 carries up to 201% of its derated limit near
  (2027, 300) um.
- Fences on the final database: 126 cells in core_checker and 280 in
  axi_checker are not checker cells (`check_floorplan` on the final
  database, listed); in run `route_twenty_first_pass` such cells were all
  antenna diodes on nets that reach no checker cell; this run's were not
  traced.
- Global-route overflow: 65 edges on the first route of the global-route
  stage (design-review finding 9); the ECO stage's global routing prints no
  congestion table.
- Icarus cannot elaborate the RTL, so the four-state check runs on the
  netlist only.
- The cell count is 40% above the planned 36,000 at the smallest miss-buffer
  depth, because of the lockstep duplication.
- CI takes 29 minutes on 7 cores, over the 20-minute aim; most of it is global
  placement.
- The router of this OpenROAD keeps its design between two runs in one
  session, so each patch round and each routing attempt runs in a session
  of its own (runs/patch_def_trials.rst).
- Replayed requests are reissued on every wake-up, so a load to a line whose
  fill has just finished can take 40 to 100 cycles.
