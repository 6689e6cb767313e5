route_sixth_pass
================

``make signoff`` at commit 2101578: the flow of run ``route_fifth_pass`` with
the global-route stage that moves the turned way-0 macros onto a met4 line and
closes the open strip along their side faces (commit 1f49c0e). The run asks
whether the routes of trial ``macro_shift`` pass the whole sign-off run, and
what the timing and the own checks read on them. Figures are at the slow
corner (ss, 1.60 V, 100 C) in mode ``func`` unless a line says otherwise.

The stage keys of the build folder of trial ``macro_shift`` matched the files
of commit 2101578 (the trial ran those files), so ``make signoff`` rebuilt no
stage: synthesis to the tree stage are those of run ``route_fifth_pass``,
global and detailed routing those of the trial, and the run added the sign-off
command and the own checks. The sign-off command took 30 minutes on 8 jobs
(DRC alone 30), the own checks 13.

Sign-off
--------

The verdict is ``SIGNOFF FAIL``, 23 checks passed; failed: routing, drc; open:
antenna, slack, clocks, electrical. Both failures are rows of signoff/pending
that no longer fail: the router check passes every rule (its pending row
``routing:*`` is removed), and DRC finds no m4.1 or m4.2 marker (rows removed).

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_fifth_pass``
     - this run
   * - setup, func, ss, clk_core
     - -1.496 ns, 1,779 of 26,832 endpoints, 747.8 ns in all
     - -1.479 ns, 1,754 endpoints, 727.4 ns in all
   * - setup, func, ss, clk_axi
     - -0.126 ns
     - -0.088 ns
   * - setup, func, tt / ff, clk_core
     - +2.045 / +3.229 ns
     - +2.057 / +3.239 ns
   * - setup, func, tt / ff, clk_axi
     - +4.485 / +6.360 ns
     - +4.506 / +6.371 ns
   * - hold, ss / tt / ff, clk_core (both modes)
     - +0.348 / +0.110 / +0.069 ns
     - +0.347 / +0.097 / +0.068 ns
   * - hold, ss / tt / ff, clk_axi (both modes)
     - +0.386 / +0.191 / +0.085 ns
     - +0.348 / +0.172 / +0.089 ns
   * - slew over 1 ns, ss
     - 2,804 pins, worst 3.448 ns
     - 2,858 pins, worst 3.603 ns (the same way-1 check macro input)
   * - capacitance, ss
     - 25 pins, worst 111.4 fF
     - 24 pins, worst 120.9 fF
   * - clock slew, tt, against 150 ps
     - 3,782 of 13,101 pins, 505 ps
     - 3,782 of 13,101 pins, 511 ps
   * - port skew, ss
     - 0.646 ns clk_core (1 register over), 0.769 ns clk_axi (156)
     - 0.653 ns clk_core (1 register over), 0.758 ns clk_axi (156)
   * - antennas
     - 335 nets, worst ratio 982
     - 339 nets, worst ratio 964
   * - router check
     - 293 markers in 5 rules
     - pass
   * - DRC
     - 372: m4.1 358, m4.2 4, npc.2 10
     - 9: npc.2
   * - LVS
     - clean
     - clean
   * - power
     - 138.28 mW
     - 138.27 mW

The worst setup path now runs from a store-buffer entry's address register
of the checker copy (``u_core_check/u_store_buffer.g_entry[7].entry_waddr[3]``)
into ``u_core_check/sb_forward_take[15]``. Cell area is 744,901 um2 and the
wire 5.390 m.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``, ``xcheck.py``, ``check_sdc.tcl``
     - pass
   * - ``check_floorplan.tcl`` on the final database
     - fail (``fences``, listed): 62 cells in core_checker and 215 in
       axi_checker that are not checker cells
   * - ``check_clock_skew.tcl``
     - fail at ss: clk_core 1.549 ns, clk_axi 1.317 ns; ff passes, 0.538 and
       0.509 ns
   * - ``check_clock_slew.tcl``
     - fail at ss: 789 clk_core pins over 0.5 ns (worst 0.870 ns), 162 clk_axi
       pins (worst 0.560 ns); ff passes
   * - ``check_trunks.tcl``
     - fail: 452 of 471 trunk nets, with wires on met1 or met2 away from their
       pins
   * - ``check_current_density.py``
     - fail: via4 up to 349% on VDD and 306% on VSS beside the way-1 SRAMs

Each script also rejected its bad input in the same make run.

The ECO trial's loss
--------------------

The database and parasitics of the ECO trial on the routes of the flow of
a044a9d (runs/route_fifth_pass.rst) were read again at the slow corner. Its
worst path, -8.341 ns, runs from ``u_core_main/lookup_address[5]`` to
``u_core_main/u_lookup.lru[204]``. The clock arrives at 3.533 ns at the launch
and 3.160 ns after the edge at the capture, as in the routes before the
stage, so the tree is not the cause. The loss sits in one data net: the
placement buffer ``u_core_main/place12963`` (buf_4) drives 1.121 pF, its
output slews at 3.57 ns, and the inverter behind it takes 7.93 ns. The
annotation report of those parasitics finds 143 drivers without parasitics
and 140 with part of their net missing. The net's wire after the stage was
not examined further; the stage's router ended with 675 violations, and an
open or a detour on a rerouted net would read so.

Not checked
-----------

No stage was rebuilt in this run; the routed database is that of trial
``macro_shift``. The layout picture is of the final database.
