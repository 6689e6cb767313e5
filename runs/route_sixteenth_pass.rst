route_sixteenth_pass
====================
The flow of commit 2984cf5 by ``make signoff``: the stages up to the ECO
stage kept their keys (the ECO stage is the one that ``make eco`` made at
commit a463a4f, with the figures of run ``route_twelfth_pass``), then the
patch stage, now in the chain, GDS, the sign-off command and the own checks.
The run asks whether the patch stage, with its routing session read from a
DEF, the long trunk nets held and the routes spliced into the edit
database, mends the antenna, slew and capacitance misses of the ECO's routes
without cutting nets or losing setup. Figures are at the slow corner (ss,
1.60 V, 100 C) in mode ``func`` unless a line says otherwise. The trials
that led to this form are in runs/patch_def_trials.rst.

Patch stage
-----------
The stage took 16 minutes (959 s): the edit session, the routing session
at 14 router threads (8 minutes of detailed routing) and the timing report.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before, the ECO's extraction
     - clk_core -0.522 ns setup, +0.093 ns hold at ff; 22 slew and 7
       capacitance violations; 166 antenna nets
   * - antenna diodes
     - 239 diodes for 179 gate pins on 134 nets
   * - buf_8 at pins that diodes cannot mend
     - 34 pins
   * - buf_8 after drivers over 0.9 ns or their capacitance limit
     - 26 drivers
   * - clock buffers over 0.47 ns
     - clkhang_8, clkhang_11 and clkhang_13 made clkbuf_8, each with a
       clkbuf_1 ahead; the clkbuf_16 drivers of ``clknet_2_2__leaf_net81``
       (0.472 ns), ``clknet_4_2__leaf_net82`` (0.471 ns) and
       ``clknet_4_11__leaf_net82`` (0.503 ns) left
   * - repair_design and repair_timing
     - not run (the stage's default since this commit)
   * - touched nets and their guides
     - 262 nets lose their wires; 18 of them, whose new guides were over
       twice as long as their old wires, get guides along those wires
   * - routing session, read from the edit session's DEF
     - 448 nets held (442 trunk nets whose pins span 30 um or more, and 6
       clock nets); router 4,366 markers after iteration 0, then 870, 720,
       120, 33, 32, 32, 3, 3, 1, 1 and 0 after iteration 12; 14 antenna
       nets; the routes of 65,556 nets spliced into the edit database
   * - after, own extraction
     - no driver without whole parasitics; clk_core -0.527 ns setup,
       +0.348 ns hold, at ff +3.744 and +0.093 ns; clk_axi +0.550 and
       +0.425 ns, at ff +6.586 and +0.097 ns; 4 slew and 0 capacitance
       violations

Sign-off
--------
The verdict is ``SIGNOFF OPEN`` with 26 checks passed; open: antenna,
slack, electrical, each on its pending row. Routing, DRC and LVS pass.

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_twelfth_pass``
     - this run
   * - setup, func, ss, clk_core
     - -0.522 ns, 51 of 27,865 endpoints, 11.57 ns in all
     - -0.527 ns, 45 of 27,865 endpoints, 11.43 ns in all; worst from
       ``u_core_check/u_miss_buffer.victim_state[1]`` into
       ``u_core_check/u_sequencer.victim_tag[17]``, as before; clock-gate
       enables -0.023 ns
   * - setup, func, ss, clk_axi
     - +1.415 ns
     - +1.400 ns
   * - setup, func, tt / ff, clk_core
     - +2.506 / +3.662 ns
     - +2.512 / +3.744 ns
   * - setup, func, tt / ff, clk_axi
     - +5.417 / +6.967 ns
     - +5.410 / +6.963 ns
   * - setup, shift, ss / tt / ff
     - +2.911 / +8.307 / +10.323 ns
     - +2.912 / +8.307 / +10.323 ns
   * - hold, ss / tt / ff, clk_core (both modes)
     - +0.346 / +0.168 / +0.093 ns
     - +0.348 / +0.167 / +0.093 ns
   * - hold, ss / tt / ff, clk_axi (both modes)
     - +0.430 / +0.192 / +0.097 ns
     - +0.430 / +0.192 / +0.097 ns
   * - slew over 1 ns, ss
     - 22 pins, worst 1.409 ns
     - 4 pins, worst 1.25 ns (``u_data_w1_even.u_macro/din0[22]``), then
       1.225 ns at ``u_data_w1_odd.u_macro/addr0[6]``
   * - capacitance
     - 7 pins at ss and tt, 6 at ff, worst 80.21 fF against 27.56 fF
     - 1 pin at ss, 27.91 fF against 27.56 fF
       (``u_check_w1.u_macro/dout1[7]``); tt and ff pass
   * - antennas
     - 166 nets
     - 14 nets, first listed ``net17`` on met1 at
       ``u_delay_axi_port/stage[20]$_DFF_P_/D`` (ratio 405.43 against
       400), ``net15739`` on met3 at ``place13234/A`` (5,813.24 against
       4,199.48)
   * - router check, DRC, LVS, parasitics
     - clean
     - clean; 0 DRC markers (density not checked by the command); no open
       net
   * - clocks, IR drop, power
     - pass, pass, 156.58 mW
     - pass, pass, 156.63 mW
   * - cell area, wire
     - 827,606 um2, 5,412,017 um
     - 829,135 um2, 5,417,260 um

Per-clock slacks are the worst setup and hold checks whose endpoint is
clocked by that clock, read from the command's timing tables
(``timing/MODE/CORNER/sta.tsv``, endpoints mapped to clocks by their sink
rows); clock-gate enables are counted apart.

Own checks
----------
Run by make signoff after the sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``, ``xcheck.py``, ``check_sdc.tcl``
     - pass: 8 of 8 chains shift, 11 control outputs known
   * - ``check_clock_skew.tcl``
     - pass in both modes: clk_core 0.530 ns at ss and 0.204 ns at ff,
       clk_axi 0.247 and 0.089 ns (0.525 and 0.203 ns for clk_core in run
       ``route_twelfth_pass``)
   * - ``check_clock_slew.tcl``
     - fail at ss: 7 clk_core pins over 0.5 ns, worst 0.502 ns at
       ``clkbuf_leaf_56_net82/A``, all loads of ``clknet_4_11__leaf_net82``
       (driven by the clkbuf_16 ``clkbuf_4_11__f_net82``, 0.503 ns on the
       ECO's extraction); clk_axi (0.474 ns) and ff pass; the 14 pins behind
       the hang buffers of run ``route_twelfth_pass`` (0.523 ns) pass
   * - ``check_trunks.tcl``
     - fail: 3,661 of 3,668 trunk nets (3 more: the nets of the new
       clkbuf_1 cells), 3,135 of them with no met3 or met4 wire, 105
       segments narrower than the rule on nets that the patch stage's router
       moved with the rule off; every trunk has the rule
   * - ``check_current_density.py``
     - fail: via4 up to 201% on 16 VDD and 14 VSS segments, as before; met4
       71%; the other layers pass
   * - ``check_floorplan.tcl`` on the final database
     - fail (``fences``, listed): 110 cells in core_checker and 268 in
       axi_checker that are not checker cells (107 and 261 before; not
       traced)

Each script also rejected its bad input in the same make run.

Not checked
-----------
The 14 antenna nets and the 4 slew and 1 capacitance pins left on the patch
stage's new routes were not repaired: a second round needs a second router
run, which the router refuses in the same session (runs/patch_def_trials.rst).
The clkbuf_16 behind the 7 clock-tree pins was not copied. The layout picture
is of the final database (its DEF).

.. image:: route_sixteenth_pass.png
