route_tenth_pass
================

The first detailed routes of run ``route_ninth_pass`` taken to GDS, the
sign-off command and the own checks, with the flow of commit 43a0442, which
switches off the antenna repair after detailed routing. Everything up to the
first routing is that of run ``route_ninth_pass`` (the keys matched); the
detailed-route stage ran from its saved first routes (``route_first.odb``)
with the stage's script from that point on, which checks the antennas and
writes the database. Figures are at the slow corner (ss, 1.60 V, 100 C) in
mode ``func`` unless a line says otherwise.

Sign-off
--------

The verdict is ``SIGNOFF FAIL`` with 22 checks passed; failed: routing, drc, lvs, clocks; open: antenna, slack, electrical.

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_eighth_pass``
     - this run
   * - setup, func, ss, clk_core
     - -1.600 ns, 1,590 of 27,122 endpoints, 762.2 ns in all
     - -1.146 ns, 490 of 27,865 endpoints, 101.3 ns in all
   * - setup, func, ss, clk_axi / ports
     - +0.465 ns / not split
     - +1.713 / -0.519 ns
   * - setup, func, tt / ff, clk_core
     - +2.284 / +3.366 ns
     - +2.393 / +3.669 ns
   * - setup, func, tt / ff, clk_axi
     - +4.840 / +6.654 ns
     - +5.623 / +7.121 ns
   * - hold, ss / tt / ff, clk_core (both modes)
     - +0.206 / +0.099 / +0.048 ns
     - +0.310 / +0.132 / +0.068 ns
   * - hold, ss / tt / ff, clk_axi (both modes)
     - +0.380 / +0.166 / +0.086 ns
     - +0.310 / +0.150 / +0.090 ns
   * - slew over 1 ns, ss
     - 840 pins, worst 3.341 ns
     - 36 pins, worst 1.364 ns (``u_core_check/place9738/A``)
   * - capacitance, ss
     - 23 pins, worst 123.8 fF
     - 7 pins, worst 78.71 fF (``u_data_w1_even.u_macro/dout1[7]``)
   * - clock slew, tt, against 150 ps
     - 1,531 of 13,101 pins, 332 ps
     - pass
   * - antennas
     - 311 nets, worst ratio 976
     - 302 nets, first listed ratio 987.68 on met1
   * - router check
     - 2 met1 spacing markers
     - 1 met1 short, VDD with ``u_core_main/_00175_`` at (830.07, 1428.00)
   * - DRC
     - 10: m1.2 3, npc.2 7
     - 6: npc.2, at and2_0 cells (3 looked at)
   * - LVS
     - clean
     - the same short (VDD with ``u_core_main/_20810_/Y``), no open
   * - IR drop, power
     - pass, 148.28 mW
     - pass, 156.54 mW

Per-clock slacks are the worst setup and hold checks whose endpoint register
is clocked by that clock, read from the command's timing tables
(``timing/MODE/CORNER/sta.tsv``); ports are the output and input budgets.
Correction (run ``route_twelfth_pass``): the -0.519 ns in the ports column
is not a port budget. It is the worst of 63 clock-gate enable inputs (the
GATE pins of ``u_core_check/u_miss_buffer`` gate copies) on clk_core, which
the reading of the tables put under ports because a clock gate has no
register clock pin there; no port path failed.
The worst setup path runs from ``u_core_check/config_index[1]`` into
``u_core_check/core_rsp_rdata[11]``, a response data register of the
checker copy.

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
     - pass in both modes: clk_core 0.498 ns at ss and 0.193 ns at ff,
       clk_axi 0.250 and 0.091 ns
   * - ``check_clock_slew.tcl``
     - fail at ss: 18 clk_core pins over 0.5 ns, worst 0.516 ns at
       ``wire16130/A``; clk_axi 0.475 ns and ff pass (80 pins, 0.663 ns in
       run ``route_eighth_pass``)
   * - ``check_trunks.tcl``
     - fail: 3,645 of 3,665 trunk nets, 3,137 of them with no met3 or met4
       wire
   * - ``check_current_density.py``
     - fail: via4 up to 201% on 16 VDD and 14 VSS segments near (2027, 300)
       um, 0.836 mA through one cut; met4 71%; the other layers pass, and no
       li1 segment is in the current files
   * - ``check_floorplan.tcl`` on the final database
     - fail (``fences``, listed): 93 cells in core_checker and 243 in
       axi_checker that are not checker cells (not traced; all antenna diodes
       in run ``route_eighth_pass``)

Each script also rejected its bad input in the same make run.

Not checked
-----------

The layout picture is of the final database.
