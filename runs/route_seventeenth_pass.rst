route_seventeenth_pass
======================
The flow of commit 1a5e8ad by ``make signoff``: every stage of run
``route_sixteenth_pass`` kept its key, and a second round of the patch stage
(``make patch2``: ``flow/patch.tcl`` with ``PATCH_IN=patch``) ran on the
first round's routes, in sessions of its own, since the router refuses a
second run in one session; then GDS, the sign-off command and the own
checks. Figures are at the slow corner (ss, 1.60 V, 100 C) in mode ``func``
unless a line says otherwise.

Second patch round
------------------
The round took 9 minutes (525 s).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before, the first round's extraction
     - clk_core -0.527 ns setup, +0.093 ns hold at ff; 4 slew and 0
       capacitance violations; 14 antenna nets
   * - antenna diodes
     - 253 diodes for 14 gate pins on 13 nets; a buf_8 at the one pin that
       diodes cannot mend (``place13234/A`` on ``net15739``, ratio 5,813.24
       against 4,199.48)
   * - buf_8 after drivers over 0.9 ns
     - 4 drivers (the first round's buffers ahead of SRAM inputs)
   * - clock buffers over 0.47 ns
     - none that can be made stronger: the clkbuf_16 drivers of
       ``clknet_2_2__leaf_net81`` (0.474 ns), ``clknet_4_2__leaf_net82``
       (0.471 ns) and ``clknet_4_11__leaf_net82`` (0.502 ns) left
   * - routing session, read from the DEF
     - 23 touched nets; 452 nets held; router 587 markers after iteration
       0, then 87, 54, 3, 3 and 0; 4 antenna nets
   * - after, own extraction
     - no driver without whole parasitics; clk_core -0.528 ns setup, +0.094
       ns hold at ff; clk_axi +0.550 ns; 5 slew and 0 capacitance violations

Sign-off
--------
The verdict is ``SIGNOFF OPEN`` with 26 checks passed; open: antenna,
slack, electrical, each on its pending row. Routing, DRC, LVS and
parasitics pass.

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_sixteenth_pass``
     - this run
   * - setup, func, ss, clk_core
     - -0.527 ns, 45 of 27,865 endpoints, 11.43 ns in all
     - -0.528 ns, 45 of 27,865 endpoints, 11.46 ns in all; the same worst
       path; clock-gate enables -0.024 ns
   * - setup, func, ss, clk_axi; tt and ff
     - +1.400 ns; +2.512 / +3.744 ns clk_core
     - +1.401 ns; +2.512 / +3.744 ns clk_core, +5.410 / +6.963 ns clk_axi
   * - setup, shift, ss
     - +2.912 ns
     - +2.910 ns
   * - hold, ss / tt / ff (both modes)
     - clk_core +0.348 / +0.167 / +0.093 ns
     - clk_core +0.348 / +0.167 / +0.094 ns; clk_axi +0.429 / +0.191 /
       +0.097 ns
   * - slew over 1 ns, ss
     - 4 pins, worst 1.25 ns
     - 5 pins, all SRAM inputs, worst 1.161 ns
       (``u_data_w1_even.u_macro/din0[23]``), then 1.074 ns at
       ``u_data_w1_even.u_macro/din0[22]``, 1.071 ns at
       ``u_data_w0_even.u_macro/din0[31]``, 1.062 ns at
       ``u_data_w1_odd.u_macro/addr0[6]`` and 1.019 ns at
       ``u_tag_w1.u_macro/addr0[5]``
   * - capacitance
     - 1 pin at ss, 27.91 fF against 27.56 fF
     - the same pin and figure (``u_check_w1.u_macro/dout1[7]``); the
       round's own extraction saw none, so it did not buffer it
   * - antennas
     - 14 nets
     - 4 nets: ``u_axi_main/_155_`` on met1 at ``u_axi_main/_476_/D``
       (ratio 508.72 against 400), ``net10330`` on met1 (546.18),
       ``net16641`` on met1 (526.48) and one more
   * - router check, DRC, LVS, parasitics
     - clean
     - clean; 0 DRC markers (density not checked by the command)
   * - clocks, IR drop, power
     - pass, pass, 156.63 mW
     - pass, pass, 156.64 mW
   * - cell area, wire
     - 829,135 um2, 5,417,260 um
     - 829,245 um2, 5,416,850 um

Per-clock slacks are read from the command's timing tables as in
runs/route_sixteenth_pass.rst.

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
       clk_axi 0.247 and 0.089 ns
   * - ``check_clock_slew.tcl``
     - fail at ss: 15 clk_core pins over 0.5 ns, worst 0.505 ns at
       ``clkbuf_leaf_56_net82/A``, the loads of ``clknet_4_11__leaf_net82``
       (7 pins and 0.502 ns in run ``route_sixteenth_pass``; the net was
       held in both rounds, and the second round's new wires and cells
       nearby add to its load); clk_axi (0.474 ns) and ff pass
   * - ``check_trunks.tcl``
     - fail: 3,661 of 3,668 trunk nets, 3,134 of them with no met3 or met4
       wire, 106 segments narrower than the rule; every trunk has the rule
   * - ``check_current_density.py``
     - fail: via4 up to 201% on 16 VDD and 14 VSS segments, as before
   * - ``check_floorplan.tcl`` on the final database
     - fail (``fences``, listed): 110 cells in core_checker and 268 in
       axi_checker that are not checker cells, as in run
       ``route_sixteenth_pass``

Each script also rejected its bad input in the same make run.

Result
------
The second round took the antenna nets from 14 to 4 and the worst slew from
1.25 to 1.161 ns, at one more slew pin (5), the same capacitance pin and
setup within 1 ps, and is kept in the chain (final reads its database). The
clock-tree slew on ``clknet_4_11__leaf_net82`` went from 0.502 to 0.505 ns.
A third round was not run. The layout picture is of the final database.

.. image:: route_seventeenth_pass.png
