route_thirteenth_pass
=====================
The ECO stage again on the first detailed routes of run ``route_ninth_pass``
(every stage up to them kept its key), now with clock hang buffers over
0.45 ns of output slew made clkbuf_8, then the new patch stage
(``flow/patch.tcl``), GDS, the sign-off command and the own checks, all by
``make signoff`` at the flow of commit ee5c456. The run
asks whether antenna diodes can be added on the final routes without
routing the design again, and whether a stronger hang buffer clears the
clock-tree slew misses. Figures are at the slow corner (ss, 1.60 V, 100 C)
in mode ``func`` unless a line says otherwise; stage figures are the flow's
own extraction with the kit's rules.

ECO stage
---------
The ECO stage took 103 minutes, 28 more than in run ``route_twelfth_pass``,
since a patch trial (below) shared the cores with its detailed router.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before
     - as in run ``route_twelfth_pass``: clk_core -1.146 ns setup, +0.068 ns
       hold at ff; 36 slew and 7 capacitance violations; 302 antenna nets
   * - clock hang buffers
     - ``clkhang_8`` (0.515 ns at its output) and ``clkhang_11`` (0.488 ns)
       made clkbuf_8; the other 14 lie between 0.157 and 0.419 ns
   * - repairs
     - as before: 5,679 diodes in all, -0.418 ns on the repair's estimate
   * - routing from no wire
     - router violations 80,849 after the first iteration, then 46,815,
       44,139, 10,386, 2,468, 805, 515, 257, 177, 85, 63, 42 and 42 after
       iteration 12 (33 shorts, 9 spacing; 0 in run
       ``route_twelfth_pass``)
   * - after
     - clk_core -0.521 ns setup, +0.362 ns hold; at ff +0.097 ns hold;
       25 slew and 8 capacitance violations; 175 antenna nets; no open
       route

Since run ``route_twelfth_pass`` the stage changed in the two resized
buffers, in its database names and in clearing dont_touch marks before its
antenna repair; with the same repair figures up to the routing, its router
now ended at 42 violations instead of 0.

Patch stage
-----------
The new stage reads the ECO's database, adds diodes for each gate pin that
the antenna check names, takes the wires off those nets, and runs the
detailed router on the routed database, which keeps every other wire. It
took 37 minutes on 14 router threads.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - antennas before
     - 175 nets; 195 gate pins on 143 nets get 255 diodes (enough for 1.1
       times each pin's side-area ratio by the kit's diffusion rule, at
       most 8 a pin); 34 pin and layer pairs are left, whose ratios no
       number of diodes meets or that would need more than 8: 22 SRAM
       inputs (``din0``, ``addr0``, ``addr1``, ratios up to 26,872), 5
       scan-in port buffers, 1 output port buffer and 6 other gates
   * - routing, trunk rule off
     - router violations 3,602 after the first iteration, then 916, 776,
       118, 73, 73, 12, 12, 2, 2, 2, 1 and 1 after iteration 12
   * - nets cut by the router (``flow/cut_nets.py``)
     - 9: ``clk_core``, 7 other clock nets and ``u_core_check/_06757_``;
       routed again, those clock nets passed that check, and
       ``u_core_check/_06757_`` still has less than half its earlier wire
       after both rounds (its pins' span is covered; it was not traced
       further); router violations 14, then 2 to 3, and 3 after the last
       round
   * - router markers left
     - 3, all one met1 short between ``u_core_main/_00470_`` and VDD at
       (1087.6 to 1088.7, 1128.6 to 1129.0) um, where the net's 4.24 um
       wire from ``u_core_main/_18418_/Y`` (o21bai_1) crosses the VDD
       rail to the D pin of ``u_core_main/u_store_buffer.resolved[2]``;
       the ECO's routes had the same short
   * - after
     - 39 antenna nets; no open route (``flow/route_opens.py``);
       clk_core -0.515 ns setup, +0.330 ns hold; clk_axi +0.524 and
       +0.433 ns; at ff clk_core +3.588 and +0.040 ns, clk_axi +6.596 and
       +0.081 ns; 24 slew and 8 capacitance violations

Hold at ff fell from +0.097 to +0.040 ns on clk_core. The router, with the
rule off, laid parts of 512 trunk nets again at the default width
(``check_trunks`` below), so clock arrivals moved; the paths were not
traced.

Trials that shaped the stage
----------------------------
Each ran on the ECO database of run ``route_twelfth_pass`` (166 antenna
nets), in a session of its own outside make:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - diodes added, no wire taken off, trunk rule on, router to
       iteration 1
     - the router connected none of the diodes: the antenna report came out
       byte for byte the same (166 nets); it reported 2,308 spacing markers
       (2,302 on met3, 6 on met4), each between two shapes of one of 310
       clock nets, all of them with the trunks' rule, which the ECO's own
       routing of those wires had not reported
   * - the diode nets' wires (134 nets) taken off, trunk rule on, router to
       iteration 6
     - violations 5,006, 2,988, 2,893, 181, 43, 40 and 40; antennas 166 to
       51 nets; 66 nets open by ``flow/route_opens.py``, the 20 that it
       lists all clock nets: the 2,308 markers went in the third optimization
       iteration, when the router routed those clock nets again
   * - first make run of the stage, trunk rule off, no second round
     - 8 clock nets cut all the same (``clk_core`` from 25.96 to 1.19 um of
       wire, the others by 14 to 38%), named by ``flow/route_opens.py`` at
       the end of the stage; the run was stopped before sign-off and
       ``flow/cut_nets.py`` added.
       ``flow/cut_nets.py`` named those 8 and ``u_core_check/_06757_`` on
       that database against the ECO's, and 0 nets on the ECO's database
       against itself
   * - useful skew by delay-cell swaps (timing session only)
     - the clkdlybuf4 cells that feed the failing registers' leaf buffers
       were swapped one step slower (capture) or faster (launch) and each
       swap was timed: 2 were kept (``clkbal_679`` s25 to s50,
       ``clkbal_338`` s25 to s18), which took the total negative slack
       from -11.574 to -9.209 ns but the worst only from -0.522 to
       -0.520 ns; the others broke hold at ff (down to -0.061 ns), so the
       swaps are not in the flow

Sign-off
--------
The verdict is ``SIGNOFF FAIL`` with 22 checks passed; failed: routing,
drc, lvs, parasitics; open: antenna, slack, electrical. Lock, design, size,
structure, bench, equiv, crossings, coverage, placement, grid, gatesim,
power, corners, macros, exceptions, constrained, clocks, sdc, ir, mutants,
rtl and goals pass.

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_twelfth_pass``
     - this run
   * - setup, func, ss, clk_core
     - -0.522 ns, 51 of 27,865 endpoints (5 clock-gate enables), 11.57 ns
       in all
     - -0.515 ns, 72 of 27,865 endpoints (23 clock-gate enables, at
       -0.045 ns or better), 11.52 ns in all; worst from
       ``u_core_check/u_miss_buffer.victim_state[1]`` into
       ``u_core_check/u_sequencer.wb_complete_entry``
   * - setup, func, ss, clk_axi
     - +1.415 ns
     - +1.465 ns
   * - setup, func, tt / ff
     - clk_core +2.506 / +3.662 ns, clk_axi +5.417 / +6.967 ns
     - clk_core +2.438 / +3.588 ns, clk_axi +5.444 / +6.981 ns
   * - setup, shift, ss / tt / ff
     - +2.911 / +8.307 / +10.323 ns
     - +2.912 / +8.308 / +10.322 ns
   * - hold, ss / tt / ff, clk_core (both modes)
     - +0.346 / +0.168 / +0.093 ns
     - +0.330 / +0.114 / +0.040 ns
   * - hold, ss / tt / ff, clk_axi (both modes)
     - +0.430 / +0.192 / +0.097 ns
     - +0.420 / +0.175 / +0.081 ns
   * - slew over 1 ns, ss
     - 22 pins, worst 1.409 ns
     - 24 pins, worst 1.451 ns (``u_core_check/place9738/A``)
   * - capacitance
     - 7 pins at ss and tt, 6 at ff, worst 80.21 fF
     - 8 at ss, 7 at tt, 6 at ff, worst 79.53 fF against 27.56 fF
       (``u_data_w1_even.u_macro/dout1[7]``)
   * - antennas
     - 166 nets
     - 39 nets, first listed ``net17`` on met1 at
       ``u_delay_axi_port/stage[20]/D`` (ratio 750.50 against 400)
   * - parasitics
     - pass
     - fail: 18 of 65,464 loaded nets with no or partial parasitics, all
       clock nets
   * - router check
     - pass
     - fail: the same 18 clock nets open,
       14 Min_Area markers on met3 and 12 on met4 on those nets, and the
       met1 short of ``u_core_main/_00470_`` to VDD
   * - LVS
     - clean
     - fail: the 18 opens (clock nets in 2 or 3 pieces) and the short
   * - DRC
     - 0 markers
     - fail: 14 m3.6 and 12 m4.4a minimum-area markers, the stubs of the
       cut clock nets; density not checked by the command

Per-clock slacks are read from the command's timing tables as in run
``route_twelfth_pass``. The command wrote this run's figures into
runs/signoff.csv (``--record``); that file keeps the figures of run
``route_twelfth_pass``, the run of the chain at the head, and this run's
were not committed there. Power 156.4 mW and IR drop 0.32 mV, as before. The 18 open nets are other clock nets than the 9
that ``flow/cut_nets.py`` named: the router took 1 to 15% of their wire
(``clknet_4_1__leaf_net82`` from 532.42 to 456.38 um, for one), which
neither its span rule nor its half-wire rule catches, so the check misses
real opens and cannot stand in for a connectivity check. OpenSTA's
``report_parasitic_annotation -report_unannotated``, read after the
stage's own slow extraction, names exactly those 18 nets' drivers as
partially unannotated on this run's patch database, and none on the ECO
database of run ``route_twelfth_pass`` (both run outside make after this
run); the patch stage now prints that count after its extraction.

Own checks
----------
Run by make signoff after the sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``, ``xcheck.py``, ``check_sdc.tcl``
     - pass: 8 of 8 chains shift, 11 control outputs known
   * - ``check_clock_skew.tcl``, ``check_clock_slew.tcl``
     - fail, not run: the sign-off parasitics leave 18 clock drivers
       unannotated (the open clock nets), which both scripts refuse
   * - ``check_trunks.tcl``
     - fail: all 3,665 trunk nets, 3,153 of them with no met3 or met4 wire,
       and 512 with met3 segments of 0.30 um, narrower than the rule, which
       the patch's router laid with the rule off (3,650, 3,138 and 0 in run
       ``route_twelfth_pass``)
   * - ``check_current_density.py``
     - fail: via4 up to 201% on 16 VDD and 14 VSS segments near (2027, 300)
       um, as before; met4 71%
   * - ``check_floorplan.tcl`` on the final database
     - fail (``fences``, listed): 108 cells in core_checker and 269 in
       axi_checker that are not checker cells (107 and 261 before)

Each script also rejected its bad input in the same make run.

Since the clock checks could not read the sign-off parasitics,
``check_clock_slew.tcl`` ran outside make on the ECO stage's database with
that stage's own extraction (kit rules, ss and ff). On the ECO database of
run ``route_twelfth_pass`` it gives the sign-off figures of that run
exactly: 14 clk_core pins over 0.5 ns at ss, worst 0.523 ns at
``wire16130/A``. On this run's, with the two hang buffers made clkbuf_8,
the pins behind them pass, but 16 other clk_core pins are over, worst
0.508 ns at ``clkbuf_leaf_56_net82/A`` (the inputs of leaf buffers 53 to 59
of one tree net); clk_axi and ff pass. The resize moved the miss to
another branch instead of clearing it, and it cost the router's convergence
(42 violations), so it is not kept in the chain either.

Not checked
-----------
The short of ``u_core_main/_00470_`` to VDD was not repaired: routing that
net alone again was not tried. Why the router cut the 18 clock nets was not
traced further than their wire lengths; holding the clock nets as special
nets while the router runs was not tried. The hold loss at ff (+0.097 to
+0.040 ns) was not traced to paths. Nothing here was signed off: the
chain at the head is again the one of run ``route_twelfth_pass`` (ECO stage
without the clkbuf_8 resize, final reading the ECO's database), and
``make patch`` stands outside it. The layout picture is of the final
database of this run.

.. image:: route_thirteenth_pass.png
