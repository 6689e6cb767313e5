route_fourteenth_pass
=====================
The ECO stage on the first detailed routes of run ``route_ninth_pass``
(every stage up to them kept its key), now with the clock buffers near the
tree's slew limit made stronger and a clkbuf_1 put ahead of each to keep
its clock edge, and its router on 8 threads; then final, GDS, the sign-off
command (version 1.6d) and the own checks, all by ``make signoff`` on the
flow of commit 18cf754 with ``runs/route_fourteenth_pass.patch`` applied
to ``flow/eco.tcl`` and ``flow/eco_procs.tcl``. The run asks whether the tree's slew misses can
be cleared without unbalancing the tree. Figures are at the slow corner
(ss, 1.60 V, 100 C) in mode ``func`` unless a line says otherwise; stage
figures are the flow's own extraction with the kit's rules.

Clock buffers
-------------
Trials in a timing session on the routes before the ECO stage of run
``route_twelfth_pass`` (its ``route.odb`` and the stage's extraction of
it), with the skew measured as ``check_clock_skew.tcl`` does (latest less
earliest clock arrival at the register and macro clock pins, derates out):

.. list-table::
   :header-rows: 1

   * - change
     - clk_core skew, ss / ff
     - clk_axi skew, ss / ff
   * - none
     - 0.498 / 0.193 ns
     - 0.250 / 0.091 ns
   * - the 6 clkbuf_16 drivers over 0.42 ns copied, each copy on the same
       input with the far half of the loads (copy nets on a placement
       estimate), with the resizes of the next row
     - 0.786 / 0.268 ns
     - 0.671 / 0.246 ns
   * - ``clkhang_2``, ``8``, ``11`` and ``13`` made clkbuf_16,
       ``clkhang_5`` clkbuf_8, ``wire16148`` buf_16
     - 0.757 / 0.257 ns
     - unchanged
   * - ``clkhang_2``, ``8``, ``11`` and ``13`` made clkbuf_8
     - 0.648 / 0.231 ns (``u_data_w0_odd.u_macro/clk1`` 0.149 ns earlier)
     - unchanged
   * - ``clkhang_8`` alone made clkbuf_8
     - 0.648 / 0.231 ns
     - unchanged
   * - ``clkhang_2``, ``11`` or ``13`` alone made clkbuf_8
     - 0.498 / 0.193 ns
     - unchanged
   * - the rule now in the stage: buffers over 0.40 ns at their loads made
       clkbuf_8 (buf_8 for a buf), a clkbuf_1 ahead of each whose output
       edge came over 0.05 ns earlier
     - 0.492 / 0.190 ns
     - unchanged

A stronger buffer brings its loads' clock edge earlier, and the tree was
balanced with the weak buffer's delay, so a resize alone moved an SRAM
clock pin to the early end of the tree. The clkbuf_1 ahead takes most of
that time back. The clkbuf_16 drivers cannot be resized; copying them sped
their branches by up to 0.4 ns, and they are left.

ECO stage
---------
The stage took 104 minutes on 8 threads, beside the trial of run
``patch_held_trial`` and a second ECO trial.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before
     - as in run ``route_twelfth_pass``: clk_core -1.146 ns setup, +0.068 ns
       hold at ff; 36 slew and 7 capacitance violations; 302 antenna nets
   * - antenna repair
     - 5,679 diodes in all, as before
   * - clock buffers
     - ``clkhang_2``, ``5``, ``8``, ``11``, ``13`` (0.419 to 0.516 ns at
       their loads) made clkbuf_8 and ``wire16148`` (0.426 ns) buf_8, each
       with a clkbuf_1 ahead; their output edges ended between 0.069 ns
       later and 0.009 ns earlier than before; the 8 clkbuf_16 drivers
       over 0.40 ns (up to 0.515 ns on ``clknet_4_11__leaf_net82``) left
   * - repairs
     - -0.422 ns on the repair's estimate; hold at ff +0.100 ns
   * - routing from no wire
     - router violations 81,196 after the first iteration, then 47,050,
       43,699, 9,926, 2,565, 873, 319, 174, 61, 37, 27, 15 and 15 after
       iteration 12: 13 met1 and met2 shorts and 2 met1 spacing markers
       (0 in run ``route_twelfth_pass``, 42 in run
       ``route_thirteenth_pass``)
   * - after
     - clk_core -0.493 ns setup, +0.357 ns hold; at ff +0.093 ns hold;
       clk_axi +0.517 and +0.440 ns; 22 slew and 7 capacitance
       violations; 161 antenna nets; no open route
       (``flow/route_opens.py``)

Sign-off
--------
The verdict is ``SIGNOFF FAIL`` with 23 checks passed; failed: routing,
drc, lvs; open: antenna, slack, electrical. Lock, design, size, structure,
bench, equiv, crossings, coverage, placement, grid, parasitics, gatesim,
macros, power, corners, exceptions, constrained, clocks, sdc, ir,
mutants, rtl and goals pass.

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_twelfth_pass``
     - this run
   * - setup, func, ss, clk_core
     - -0.522 ns, 51 of 27,865 endpoints (5 clock-gate enables), 11.57 ns
       in all
     - -0.493 ns, 44 of 27,865 endpoints, all register inputs (the
       clock-gate enables pass, +0.014 ns at worst), 10.54 ns in all;
       worst again from ``u_core_check/u_miss_buffer.victim_state[1]``
       into ``u_core_check/u_sequencer.victim_tag[17]``
   * - setup, func, ss, clk_axi
     - +1.415 ns
     - +1.433 ns
   * - setup, func, tt / ff
     - clk_core +2.506 / +3.662 ns, clk_axi +5.417 / +6.967 ns
     - clk_core +2.457 / +3.672 ns, clk_axi +5.428 / +6.972 ns
   * - setup, shift, ss / tt / ff
     - +2.911 / +8.307 / +10.323 ns
     - +2.873 / +8.289 / +10.312 ns
   * - hold, ss / tt / ff, clk_core (both modes)
     - +0.346 / +0.168 / +0.093 ns
     - +0.357 / +0.150 / +0.093 ns
   * - hold, ss / tt / ff, clk_axi (both modes)
     - +0.430 / +0.192 / +0.097 ns
     - +0.409 / +0.179 / +0.097 ns
   * - slew over 1 ns, ss
     - 22 pins, worst 1.409 ns
     - 22 pins, worst 1.416 ns (``u_core_check/place9738/A``)
   * - capacitance
     - 7 pins at ss and tt, 6 at ff, worst 80.21 fF
     - the same pins, worst 79.2 fF against 27.56 fF
       (``u_data_w1_even.u_macro/dout1[7]``)
   * - antennas
     - 166 nets
     - 161 nets, first listed ``axi_arlen[4]`` on met2 at
       ``u_compare_axi/u_delay_main/stage[90]/D`` (ratio 495.61 against
       400)
   * - router check
     - pass
     - fail: 10 met1 shorts, 2 met2 shorts and 2 met1 spacing markers, 8
       shorts between nets in three places: ``net15150``, ``net16481``,
       ``net16495`` and ``u_core_main/_13241_`` near (879, 1449) um;
       ``u_core_check/_08478_``, ``_11152_`` and ``_11156_`` near (512,
       638) um; ``u_core_check/net13822``, ``net16219`` and
       ``clknet_leaf_17_net82`` near (467, 836) um
   * - LVS
     - clean
     - fail: the same three groups of nets shorted
   * - DRC
     - 0 markers
     - fail: 2 m1.2 (met1 spacing) at (511.79, 637.89) and (512.03,
       637.84) um; density not checked by the command

Per-clock slacks are read from the command's timing tables as in run
``route_twelfth_pass``. Power 156.6 mW and IR drop 0.32 mV, as before. The
command wrote this run's figures into runs/signoff.csv (``--record``);
that file keeps the figures of run ``route_twelfth_pass``, since the chain
at the head is still that run's.

Own checks
----------
Run by make signoff after the sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``, ``xcheck.py``, ``check_sdc.tcl``
     - pass: 8 of 8 chains shift, 11 control outputs known
   * - ``check_clock_slew.tcl``
     - fail: 15 clk_core pins over 0.5 ns at ss in both modes, worst
       0.508 ns at ``clkbuf_leaf_56_net82/A``, all of them inputs of the
       leaf buffers 53 to 59 on a net of a clkbuf_16 (14 pins, worst
       0.523 ns behind ``clkhang_8``, in run ``route_twelfth_pass``);
       clk_axi (0.469 ns) and ff (0.229 ns) pass
   * - ``check_clock_skew.tcl``
     - pass: clk_core 0.505 ns at ss and 0.197 ns at ff, clk_axi 0.254
       and 0.091 ns (0.525, 0.203, 0.246 and 0.089 ns before)
   * - ``check_trunks.tcl``
     - fail: 3,659 of the 3,671 trunk nets (the 6 new nets ahead of the
       resized buffers among them), 3,155 with no met3 or met4 wire; the
       rule holds on every trunk
   * - ``check_current_density.py``
     - fail: via4 up to 201% on 16 VDD and 14 VSS segments near (2027, 300)
       um, as before; met4 71%
   * - ``check_floorplan.tcl`` on the final database
     - fail (``fences``, listed): 107 cells in core_checker and 261 in
       axi_checker that are not checker cells, as before

Each script also rejected its bad input in the same make run.

The pins behind the hang buffers now pass; the pins over the limit lie on
``clknet_4_11__leaf_net82``, which its clkbuf_16 drove at 0.515 ns on the
routes before the stage and which stayed under the limit on the routes
of run ``route_twelfth_pass``, whose 14 pins over it all lay behind
``clkhang_8`` and ``clkhang_11``. A clkbuf_16 cannot be made stronger;
a copy of it, with a clkbuf_1 ahead of the copy and of the original where
their edges come earlier, as for the resized buffers, would be the next
trial.

Not checked
-----------
The 15 router markers were not mended: routing their 9 signal nets again
with the clock nets held stopped at over 3,500 markers against the held
wires (run ``patch_held_trial``), and the stage's router, whose markers
went from 27 to 15 in its last three iterations, stops at iteration 12.
A second ECO trial beside this run (``route_fifteenth_pass``) repairs
antennas once more on the new guides before the routing. Since this run
clears no check and fails three that run ``route_twelfth_pass`` passes
(routing, drc and lvs, on the 15 router markers), its change is not in
the chain; it is kept as ``runs/route_fourteenth_pass.patch``, which
applies to commit 18cf754. The layout
picture is of this run's final database.

.. image:: route_fourteenth_pass.png
