route_seventh_pass
==================

``make signoff`` at commit b05f32a, from the placed database of run
``route_fifth_pass`` (the keys of synthesis to placement matched) through a
new tree stage, global and detailed routing, GDS, the sign-off command and the
own checks. The run asks whether balancing the clock skew after the tree
brings the skew within 0.6 ns on the sign-off parasitics, and what it costs.
The file signoff/pending of that run already lacked the three rows that run
``route_sixth_pass`` showed to pass (``routing:*``, DRC m4.1 and m4.2); those
edits land with this record. Figures are at the slow corner (ss, 1.60 V,
100 C) in mode ``func`` unless a line says otherwise.

Clock-tree trials
-----------------

Each trial ran the tree stage of commit 2101578, changed as listed, on the
placed database, up to the tree before its timing repair, and was read with
placement parasitics and no derates (register and macro clock pins, slow
corner):

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core
     - clk_axi
   * - gates and macros hung with isolation buffers (the flow of 2101578)
     - 3.91 to 5.25 ns
     - 1.98 to 3.34 ns
   * - gates left on the clock, ``-clk_nets`` with the roots
     - 3.17 to 5.34 ns; gated registers 3.17 to 4.60, macros to 5.34
     - 2.35 to 2.79 ns
   * - gates left on the clock, no ``-clk_nets``
     - 3.50 to 5.10 ns
     - 2.30 to 2.67 ns
   * - gates hung two levels up, 10 registers a copy
     - 3.68 to 5.17 ns; clk_axi's gates climbed onto the port buffer's net
     - 1.43 to 3.65 ns

With the gates left on the clock and the roots named, the tree builder gives
the gates a tree of their own beside the register tree, from the same root
buffer, and its latency balancer inserts no delay buffer, since the gated
nets get no tree of their own. The registers behind the gates then come
early, and the macros, hung on the register tree, come last.

Commit b05f32a keeps that tree, copies each gate until a copy drives at most
12 registers (20 before), hangs each macro pin one level higher than before,
and balances the skew afterwards (flow/clock_balance.tcl): each group of
sinks on one driver is timed at the slow corner with the derates of the
constraints, and a group more than 0.12 ns ahead of its clock's latest group
gets clock delay cells ahead of its driver. The first round asks for 85% of
the gap; later rounds read each cell's delay in place and close the rest.
In the run's tree stage (derated, placement parasitics):

.. list-table::
   :header-rows: 1

   * - round
     - clk_core groups
     - clk_axi groups
     - delay cells added
   * - 1
     - 1,201, from 4.134 to 5.765 ns
     - 209, from 2.643 to 3.147 ns
     - 2,204
   * - 2
     - 5.478 to 5.842 ns
     - 2.884 to 3.229 ns
     - 273
   * - 3
     - 5.643 to 5.842 ns
     - 3.029 to 3.229 ns
     - 15
   * - 4 (read only)
     - 5.645 to 5.842 ns (0.197)
     - 3.029 to 3.229 ns (0.200)
     -

The four latest groups of round 1 were long-wire buffers in front of macro
clock pins (5.2 to 5.8 ns), against 5.09 ns for nine groups in ten. In place,
clkdlybuf4s50_1 took 0.96 ns, clkdlybuf4s25_1 0.55 ns, clkdlybuf4s15_1 0.41 ns
and clkbuf_2 0.23 ns (0.88, 0.53, 0.40 and 0.21 in the table, which counts
no derate). A trial that hung the macros two levels higher than their
distance asks for left the latest group at 5.77 ns; the three farthest pins
(1,282 to 1,354 um from a register) hang at the cap of four levels either
way.

The tree stage took 6 minutes and ended at -0.179 ns on clk_core and
+2.493 ns on clk_axi after its repairs (-0.137 and +0.921 ns in run
``route_fifth_pass``), hold +0.033 and +0.051 ns at the fast corner.

Routing
-------

The first global route overflowed 50 gcell edges at 26.57% usage (144 in run
``route_fifth_pass``, whose isolation-buffer nets went on met3 and met4). The
stage ended at -0.687 ns on clk_core and +0.288 ns on clk_axi (-0.892 and
+0.207 before), inserted 5,248 diodes (2,403 in a fence) and gave the
clock_trunk rule to 2,795 trunk nets, 471 before: each delay cell adds one. It
took 16 minutes.

The router's violations after iterations 0 to 12 were 77,755, 45,375, 42,797,
9,465, 1,844, 356, 120, 54, 14, 13, 7, 7 and 0, in 35 minutes on 14 threads;
308 nets break the antenna rules after it.

Sign-off
--------

The verdict is ``SIGNOFF FAIL``, 24 checks passed; failed: clocks; open:
antenna, drc, slack, electrical. The one failure is the pending row of the
port skew, which now passes everywhere (row removed).

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_sixth_pass``
     - this run
   * - setup, func, ss, clk_core
     - -1.479 ns, 1,754 endpoints, 727.4 ns in all
     - -1.711 ns, 1,831 of 27,122 endpoints, 1,098 ns in all
   * - setup, func, ss, clk_axi
     - -0.088 ns
     - +0.414 ns
   * - setup, func, tt / ff, clk_core
     - +2.057 / +3.239 ns
     - +2.258 / +3.347 ns
   * - setup, func, tt / ff, clk_axi
     - +4.506 / +6.371 ns
     - +4.850 / +6.667 ns
   * - hold, ss / tt / ff, clk_core (both modes)
     - +0.347 / +0.097 / +0.068 ns
     - +0.318 / +0.139 / +0.059 ns
   * - hold, ss / tt / ff, clk_axi (both modes)
     - +0.348 / +0.172 / +0.089 ns
     - +0.361 / +0.147 / +0.078 ns
   * - port skew, ss
     - 0.653 ns clk_core, 0.758 ns clk_axi
     - 0.122 ns clk_core, 0.148 ns clk_axi (pass)
   * - clock slew, tt, against 150 ps
     - 3,782 of 13,101 pins, 511 ps
     - 1,520 of 13,101 pins, 331 ps
   * - slew over 1 ns, ss
     - 2,858 pins, worst 3.603 ns
     - 3,412 pins, worst 3.33 ns (the same way-1 check macro input)
   * - capacitance, ss
     - 24 pins, worst 120.9 fF
     - 25 pins, worst 127.1 fF
   * - antennas
     - 339 nets, worst ratio 964
     - 308 nets, worst ratio 977
   * - router check, LVS
     - pass, clean
     - pass, clean
   * - DRC
     - 9: npc.2
     - 9: npc.2
   * - power, workload at tt
     - 138.27 mW
     - 148.10 mW
   * - cell area
     - 744,901 um2
     - 772,318 um2

The worst setup path runs from ``u_core_main/lookup_address[5]`` through the
lookup into ``u_core_main/u_lookup.lru[7]``. Its launch clock arrives at
5.668 ns behind 1.19 ns of delay cells, its capture clock at 4.740 ns behind
0.71 ns. The two branches part after the second tree level; up to their delay
cells the launch branch reads 4.162 ns with the late derates and the capture
branch 3.755 ns with the early ones, where the balancing, on placement
parasitics with the late derates on both, had found the launch group 0.48 ns
earlier before its delay cells. How much of that is the derates on about
3 ns of unshared clock path and how much the routed wires was not separated.
In run ``route_sixth_pass`` the worst path had lost 2 ns to a gate copy alone.
Cell area rose by 27,417 um2 and power by 9.8 mW over run
``route_sixth_pass``, with the 2,492 delay cells and the added gate copies.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``, ``xcheck.py``, ``check_sdc.tcl``
     - pass
   * - ``check_clock_skew.tcl``
     - pass in both modes: clk_core 0.555 ns at ss (1.549 in run
       ``route_sixth_pass``) and 0.211 ns at ff, clk_axi 0.224 and 0.083 ns.
       The earliest clk_core pin at ss is a macro clock pin
       (``u_data_w0_odd.u_macro/clk1``, 4.804 ns), the latest a register of
       the write-data FIFO (5.359 ns).
   * - ``check_clock_slew.tcl``
     - fail at ss: 89 of 18,591 clk_core pins over 0.5 ns (worst 0.614 ns, at
       the input of the first buffer behind the clk_core port), 3 of 3,071
       clk_axi pins (worst 0.528 ns, an antenna diode); ff passes (789 and 162
       pins over in run ``route_sixth_pass``)
   * - ``check_trunks.tcl``
     - fail: 2,787 of 2,795 trunk nets; 2,425 of them have no met3 or met4
       wire at all, most of them the short nets between a delay cell and the
       driver beside it, which the router joins on met1 or met2
   * - ``check_current_density.py``
     - fail: via4 up to 349% on VDD and 306% on VSS beside the way-1 SRAMs,
       as before
   * - ``check_floorplan.tcl`` on the final database
     - did not finish in the make run: the scan-chain item stopped on a
       register whose clock passes through a delay cell, which the clock
       tracing did not know. With that fixed and the delay cells counted as
       buffers in the fence item (commit dae3374), it was run again on
       the same database: fail (``fences``, listed), 113 cells in
       core_checker and 352 in axi_checker that are not checker cells, all
       of them antenna diodes on nets of other cells; utilization, pins,
       macros, chains and layers pass

Each script also rejected its bad input in the same make run. The sign-off
command took 36 minutes on 8 jobs, the own checks 13.

Not checked
-----------

The tree-stage trials were read with placement parasitics and without
derates and were not routed. The floorplan check's second run was made
outside make, on the final database of this run, with the scripts of commit
dae3374. The layout picture is of the final database.
