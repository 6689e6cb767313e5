route_second_pass
=================

The second run from placement to GDS, on the RTL of commit 93e4639 and the
flow of commit 3ff7ee5 with the global-route and detailed-route edits that
this record names. It set out to remove the global-route overflow of run
``route_first_pass`` at placement and to take the design through detailed
routing and the whole sign-off run. Figures are at the slow corner (ss,
1.60 V, 100 C) in mode ``func`` unless a line says otherwise.

Overflow
--------

The overflow map of run ``route_first_pass``, drawn from its congestion report,
put 16% of the overflowed edges in gcells of no capacity and the rest in one
block of the south-west quadrant, x 900 to 1,400 um and y 1,000 to 1,350 um,
mostly on vertical edges. That block held the main copies at 55 to 60% cell
density after the tree and repair, in the corner where the buses of both
macro groups meet, while the south-west corner of the die stayed empty at a
global placement density of 0.5. The zero-capacity gcells lay along macro
faces, at the west face of ``u_tag_w1`` and the south-west corner of
``u_tag_w0``. Their macros reached 2.3 um into the gcell outside the face
(0.8 um routes in the closing notes of the sign-off tool).

Two changes went into this run:

- Every macro is moved by up to 15 sites and 3 rows so that its faces, weighted
  by pin count, reach 0.55 to 1.6 um into the gcell outside
  (``floorplan_channels.txt`` lists each face). Faces with few pins on a macro
  whose size is not near a multiple of 6.9 um stay deeper, for example the
  33-pin west face of ``u_tag_w0`` at 2.76 um.
- Global placement is routability-driven at a density of 0.45. Its inflation
  reached 9.3% of the cell area in the first routability iteration.

.. list-table::
   :header-rows: 1

   * - global route of
     - iterations
     - overflow
     - usage
   * - ``route_first_pass``, tree database
     - 3
     - 7,772
     - 29.29%
   * - this run, placed database
     - 3
     - 808 (163 edges in zero-capacity gcells)
     - 30.03%
   * - this run, tree database
     - 20
     - 83
     - 31.99%
   * - this run, after repair ahead of routing
     - 20
     - 84
     - 32.06%

The cells now spread over the whole south-west quadrant at 35 to 50%. What
overflow is left sits along the east and north edges of the ``core_checker``
fence and at the south-west corner of ``u_tag_w0``. Global placement took
37 minutes (2,238 s) against 27 to 32 before.

Placement and clock trees
-------------------------

Placed setup with ideal clocks fell to -1.451 ns on clk_core (TNS -60.2 ns),
from -1.019 ns, with the longer wires of the spread placement; clk_axi is at
+4.188 ns and stage C at +0.223 ns.

The clock-tree stage copies each clock gate until every copy drives at most
20 registers that lie together (62 gates became 244) and hangs the gates and
the SRAM clock pins on the register tree by distance. Tried first on the
placement of run ``route_first_pass``, a copied gate with a tree of its own
behind it was still clocked 2.7 ns ahead of its registers, because the tree
builder puts gates on a tree of three levels against five for registers. Taken
off the clock while the tree is built and hung one level above the nearest
register leaf, the worst gate enable path lost 0.9 ns to the clock instead of
2.9 ns, and setup after repair on that placement came to -0.032 ns against
-0.280 ns. On this run's placement:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - setup (ns)
     - hold (ns)
   * - slow
     - clk_core
     - -0.187
     - +0.180
   * - slow
     - clk_axi
     - +2.431
     - +0.254
   * - fast
     - clk_core
     - +3.584
     - +0.050
   * - fast
     - clk_axi
     - +7.135
     - +0.055

``check_clock_skew`` on placement parasitics: clk_core 1.748 ns slow and
0.692 ns fast, clk_axi 0.674 ns slow and 0.258 ns fast, all over 0.6 ns but
clk_axi fast. The latest clk_core pins are now FIFO registers behind gates
(5.771 ns) and the earliest a checker-copy register (4.023 ns); the SRAM pins
are no longer at either end. ``check_clock_slew`` found 219 clk_core pins over
0.5 ns at the slow corner (worst 0.749 ns), all on gate copies that were hung
five to a net, and 41 on clk_axi, the worst at the port buffer's input
(0.633 ns), which placement had left far from its pin. The flow now takes no
more than three hung pins on one net and moves the clock port buffers to
their pins; this run does not have either change.

Global route
------------

On the global routes setup fell to -4.285 ns on clk_core (clk_axi +1.483 ns,
fast hold -0.001 ns). The worst paths run through long nets on weak drivers,
0.25 to 0.47 pF on ``buf_2`` and ``buf_4`` with slews of 1.7 to 2.6 ns. The
stage's ``repair_design`` on global-route parasitics did not finish its first
pass in 15 minutes, because every change reroutes its nets on one thread, and
was stopped. The stage now repairs on placement parasitics ahead of routing,
with 30% slew and capacitance margins and a 1.0 ns setup margin. That gave
-5.020 ns on the routes all the same. A sample of 77 routed nets showed why:
their global-route wire capacitance was 22% above the met2 estimate that the
placement repairs had used, and 7% below a met3 estimate. The stages after
placement now estimate signal wires as met3; this run predates that change.

Antenna repair with diodes found 2,319 violating nets, inserted 5,558 diodes
and left 354 after three iterations, and then its own legalization failed on
527 of the diodes and stopped the stage::

   [INFO DPL-0034] Detailed placement failed on the following 527 instances:
   [ERROR DPL-0036] Detailed placement failed.

It failed the same way with the fences opened to other cells, so the stage now
repairs antennas with jumpers only, and what is left after detailed routing is
reported, not repaired.

A met3 wire estimate
--------------------

The same sample suggested estimating signal wires as met3 in the stages after
placement, and that was tried on a second copy of the flow: the RTL and
synthesis of commit e34ff1c (arrays mapped word by word, 49,890 cells), the
same placement settings, and the met3 estimate in the tree and global-route
stages. The tree stage then inserted 1,997 repair buffers against 465 and
ended at -2.249 ns, and the global-route stage resized 3,728 cells for slew
and 3,326 more for setup. The routes overflowed on 9,693 gcell edges at 38.39%
usage, and setup fell to -11.384 ns on clk_core at the slow corner and
-3.492 ns at the fast one. That copy was stopped, and the stages after
placement estimate signal wires as met2 again. The cause of the much larger
loss was not found: a 77-net sample is small, and the added area alone does
not explain a loss at the fast corner.

Detailed route
--------------

Detailed routing of the jumper-repaired global routes ran on 14 threads and
stopped after iteration 6, as the stage now does, in 49 minutes:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 58,356
     - 27,908
     - 26,793
     - 4,414
     - 1,096
     - 651
     - 482

::

   Viol/Layer        met1   met3   met4
   Metal Spacing       47     50    105
   NS Metal             0      0    220
   Short               38      7     15

Iteration 0 had 58,356 violations, against 85,984 on the unrepaired global
routes of run ``route_first_pass``, 21,620 of them met1 shorts. After routing,
1,164 nets break the antenna rules (``check_antennas``). A second
``detailed_route`` on the saved routes, meant to go on from iteration 6, raised
the count to 1,855 in its iteration 0 and held it there for two more
iterations, so it was stopped and the routes of iteration 6 went on to the
final stage, GDS and sign-off.

Sign-off
--------

The final stage and the GDS stream took about a minute each, and
``signoff run --record`` with 8 jobs took 73 minutes, 62 of them in the DRC
deck. Its verdict::

   SIGNOFF FAIL dhanbad_l1d (not signed off): 20 passed; failed: rtl, routing,
   antenna, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - passes, with the 26 constant AXI outputs listed
   * - bench, gatesim, equiv, crossings, coverage, mutants
     - pass (gatesim 24 of 24 on the final netlist, crossings 5 of 5)
   * - grid, IR, power, placement, macros, corners, sdc, constrained, exceptions
     - pass (IR static with ideal supplies at the met5 pins, 132.89 mW)
   * - slack
     - setup -6.724 ns at ss (2,692 of 26,660 endpoints), hold -0.103 ns at ss
       (18 endpoints), -0.076 ns at tt and -0.040 ns at ff
   * - electrical
     - 4,384 pins over 1 ns of slew at ss, worst 5.42 ns behind a 994 fF net;
       113 over capacitance
   * - clocks
     - port skew 1.22 ns at ss; clock slew at tt 467 ps against 150 ps on
       3,794 pins
   * - antenna
     - 1,164 nets
   * - routing
     - 457 markers in 7 rules, most at the met4 pins of the turned way-0
       macros, and 10 shorts
   * - rtl
     - 152 response-slot registers not paired (the widened array of this
       run's synthesis)
   * - lvs
     - 10 shorts; ports, devices, opens and the SRAM edges pass
   * - drc
     - 519 markers: m4.1 440 and m4.2 29 at the met4 pin stubs on the side
       faces of the turned way-0 macros, m1.2 37, npc.2 9 beside tie cells,
       m1.1 2, m3.2 2

The worst setup path runs from the checker copy's sequencer state to the
write-back line select, through a ``sdfstp_4`` output with 0.40 pF and an
``a21oi_4`` with 0.25 pF, the same kind of long net on a weak driver that the
global routes showed.

The own checks on the final database and the sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``
     - pass: 8 chains traced as listed, pattern back after each chain's length,
       no SRAM access while shifting (3,000 cycles in 227 s)
   * - ``xcheck.py``
     - pass: 11 control outputs known after reset
   * - ``check_sdc.tcl``
     - pass
   * - ``check_floorplan.tcl``
     - pass, once filler and decap cells are left out of the fence count
   * - ``check_clock_skew.tcl``
     - fail: clk_core 1.692 ns slow, 0.632 ns fast; clk_axi 0.765 ns slow
   * - ``check_clock_slew.tcl``
     - fail: 855 clk_core pins over 0.5 ns at ss (worst 0.794 ns), 39 clk_axi
       pins (worst 0.580 ns); the fast corner passes
   * - ``check_trunks.tcl``
     - fail: the rule is right on all 151 trunk nets, but 149 have wires on
       met1 or met2 away from their pins
   * - ``check_current_density.py``
     - fail: via4 up to 349% (VDD) and 305% (VSS) beside the way-1 SRAMs;
       met1 to met5 and the lower vias pass
   * - bad inputs
     - ``check_trunks``, ``check_clock_slew`` and ``check_clock_skew`` reject
       their bad databases made from this run's final and tree databases

Every miss stands in signoff/pending with its figure. Next: route the current
synthesis and tree stage, turn the way-0 macros so that their met4 pins face
north or south, hold trunks to met3 and met4 in detailed routing, add a hold
and slew ECO stage on the routed database, and register the enables of the
deepest control paths in the RTL.
