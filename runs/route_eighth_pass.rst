route_eighth_pass
=================

``make signoff`` at commit c084a5a, which repairs slew and capacitance on the
global routes with 30% of margin instead of 10%, from the tree-stage database
of run ``route_seventh_pass`` (the keys up to the trees matched) through
global and detailed routing, GDS, the sign-off command and the own checks.
The run asks whether the larger margin removes the slew misses at sign-off,
nine in ten of which lay within 18% of the limit in run
``route_sixth_pass``. Commit c084a5a lies on b05f32a; landed, it follows
dae3374 as commit 5316a7d, whose clock tracing through delay cells changes
nothing that the flow's stages do before the tree. The pending file of that
run was that of commit b05f32a, so its sign-off command failed ``drc`` and
``clocks`` on rows that run ``route_seventh_pass`` had already shown to pass.
Figures are at the slow corner (ss, 1.60 V, 100 C) in mode ``func`` unless a
line says otherwise.

Routing
-------

The first global route is that of run ``route_seventh_pass`` (50 overflowed
edges). After the two repair rounds on the routes the slow corner stood at
-0.578 ns on clk_core (-0.879 with 10% of margin), and the stage ended at
-0.723 ns and +0.258 ns on clk_axi (-0.687 and +0.288), with 5,048 diodes
(2,390 in a fence). The router's violations after iterations 0 to 12 were
76,937, 43,953, 42,170, 8,831, 1,630, 543, 287, 164, 123, 58, 3, 2 and 2, in
40 minutes on 14 threads: two met1 spacing markers between
``u_core_check/net12232`` and ``u_core_check/u_replay_queue.waddr[1][21]`` at
(202.0, 1350.1) are left. 311 nets break the antenna rules after it.

Sign-off
--------

The verdict is ``SIGNOFF FAIL``, 23 checks passed; failed: drc, clocks; open:
routing, antenna, slack, electrical.

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_seventh_pass``
     - this run
   * - setup, func, ss, clk_core
     - -1.711 ns, 1,831 of 27,122 endpoints, 1,098 ns in all
     - -1.600 ns, 1,590 endpoints, 762.2 ns in all
   * - setup, func, ss, clk_axi
     - +0.414 ns
     - +0.465 ns
   * - setup, func, tt / ff, clk_core
     - +2.258 / +3.347 ns
     - +2.284 / +3.366 ns
   * - setup, func, tt / ff, clk_axi
     - +4.850 / +6.667 ns
     - +4.840 / +6.654 ns
   * - hold, ss / tt / ff, clk_core (both modes)
     - +0.318 / +0.139 / +0.059 ns
     - +0.206 / +0.099 / +0.048 ns
   * - hold, ss / tt / ff, clk_axi (both modes)
     - +0.361 / +0.147 / +0.078 ns
     - +0.380 / +0.166 / +0.086 ns
   * - slew over 1 ns, ss
     - 3,412 pins, worst 3.33 ns
     - 840 pins, worst 3.341 ns (the same way-1 check macro input)
   * - capacitance, ss
     - 25 pins, worst 127.1 fF
     - 23 pins, worst 123.8 fF
   * - port skew, ss
     - 0.122 / 0.148 ns (pass)
     - 0.140 / 0.144 ns (pass)
   * - clock slew, tt, against 150 ps
     - 1,520 of 13,101 pins, 331 ps
     - 1,531 pins, 332 ps
   * - antennas
     - 308 nets, worst ratio 977
     - 311 nets, worst ratio 976
   * - router check
     - pass
     - 2 met1 spacing markers
   * - DRC
     - 9: npc.2
     - 10: m1.2 3 (at the router's markers), npc.2 7
   * - LVS
     - clean
     - clean
   * - power, workload at tt
     - 148.10 mW
     - 148.28 mW
   * - cell area
     - 772,318 um2
     - 781,787 um2

The worst setup path runs from ``u_core_check/lookup_address[25]`` into the
enable (``GATE``) of a miss-buffer gate copy. The balancing delays a gate copy
together with its registers, so the gate's own clock pin still lies ahead of
them by the gate's delay: the capture clock reaches the gate at 4.411 ns
against 5.803 ns at the launching register, with the derates.

Failing endpoints by kind
-------------------------

The final database was read again with the sign-off parasitics at the slow
corner in a timing session of the project's own scripts (scripts/
timing_session.tcl), which does not set the port budgets as the sign-off run
does: it found 1,636 failing endpoints against the sign-off command's 1,590,
47 of them output ports, left out here. Of the others, 433 are LRU bits of
the lookup (worst -1.27 ns), 481 the response byte registers of both copies
(-1.19 and -1.03 ns), 65 the enables of gate copies (-1.60 ns), 172 the
replay-queue write data and addresses, and the rest miss-buffer, sequencer
and control registers; only the gate enables lie below -1.3 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``, ``xcheck.py``, ``check_sdc.tcl``
     - pass
   * - ``check_clock_skew.tcl``
     - pass in both modes: clk_core 0.555 ns at ss and 0.212 ns at ff,
       clk_axi 0.222 and 0.081 ns
   * - ``check_clock_slew.tcl``
     - fail at ss: 80 clk_core pins over 0.5 ns (worst 0.663 ns, at the input
       of the first buffer behind the clk_core port), 3 clk_axi pins (worst
       0.521 ns, at the clk_axi port); ff passes
   * - ``check_trunks.tcl``
     - fail: 2,785 of 2,795 trunk nets, 2,426 of them with no met3 or met4
       wire
   * - ``check_current_density.py``
     - could not run in make: the current file of each supply holds 4
       segments on li1, which the technology gives no limit, and the script
       stopped there. Changed to fail such a layer and judge the others
       (commit c9f2bda), it was run again on the same files: fail,
       li1 not judged (4 segments of VDD and VSS, at most 7.4e-15 mA), via4
       up to 349% on VDD and 306% on VSS as before, met1 to met5 and the
       lower vias pass
   * - ``check_floorplan.tcl`` on the final database
     - stopped in make on the clock tracing, as in run
       ``route_seventh_pass``; run again with the scripts of commit dae3374:
       fail (``fences``, listed), 99 cells in core_checker and 345 in
       axi_checker that are not checker cells, all antenna diodes on nets of
       other cells

Each script also rejected its bad input in the same make run. The sign-off
command took 45 minutes on 8 jobs, beside a CI run.

Not checked
-----------

The second runs of the current-density and floorplan checks were made
outside make, on this run's databases and current files. The li1 segments'
origin in the grid was not traced. The layout picture is of the final
database.
