route_first_pass
================

The first run from the RTL of commit 93e4639 through clock trees, global
routing and detailed routing, on the flow of commit 9d99802 and the later
edits that this record names. Figures are at the slow corner (ss, 1.60 V,
100 C) in mode ``func`` unless a line says otherwise. Placement and tree
figures use placement parasitics, global-route figures the global routes.

Synthesis and placement
-----------------------

Synthesis gave 49,802 cells (517,307 um2 with the macros). The floorplan is
unchanged, S = 2777.6 um and 46.04% over the L, but the checker fence is now
sized for 40% of its synthesized cells (836 um square for 23,782 cells) and
global placement runs at a density of 0.5, both to spread the logic after run
``cts_first_pass`` failed to route globally.

Scan stitching first stopped::

   Error: place.tcl, 15 scan: chain 7 has no register that may end it

It took every register fed by a port for a synchronizer first stage. With the
wider placement the last 510 registers of the AXI order were all AXI read-data
captures and their followers. The core and AXI ports are synchronous to their
own clocks, so stitching and ``check_floorplan`` now treat only the other ports
as asynchronous.

Legalization then crashed in the padding check once tie cells were split per
load (``repair_tie_fanout``, 114 ties)::

   2# odb::dbInst::getMaster() const in /usr/local/bin/openroad.bin
   4# dpl::PlacementDRC::checkPadding(...)

It crashed whether the padding named the master or the 114 instances, with
ties away from rows' ends and blockages too. The padding on ``conb_1`` is
dropped, so npc.2 beside a tie cell is left to the DRC check.

.. list-table::
   :header-rows: 1

   * - item
     - ``place_first_pass``
     - this run
   * - utilization placed
     - 46.75%
     - 46.88%
   * - WNS clk_core, ideal clocks
     - -0.123 ns
     - -1.019 ns
   * - WNS clk_axi, ideal clocks
     - +3.974 ns
     - +4.001 ns
   * - TNS
     - -0.166 ns
     - -8.827 ns
   * - stage C
     - +0.325 ns
     - +0.235 ns

The worst placed path is logic depth, not wire: ``job_address`` through two
``xnor3`` and two ``maj3`` into the ECC pending counters of ``u_control`` in the
checker copy, 12.3 ns of cells at drive strength 1. Placement repairs only
slew and capacitance, so this is left to timing repair after the tree.

Clock trees
-----------

The SRAM clock pins hung on the nearest register leaf arrived last, up to
5.69 ns against an earliest register at 3.78 ns (skew 1.90 ns). Hung two tree
levels above that leaf, the far ones still arrive last and the near ones now
first, since the pins lie 95 to 1465 um from the nearest register.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - setup (ns)
     - hold (ns)
     - skew (ns, ``check_clock_skew``)
     - worst tree slew (ns, ``check_clock_slew``)
   * - slow
     - clk_core
     - -0.280
     - +0.176
     - 1.768
     - 0.452
   * - slow
     - clk_axi
     - +1.432
     - +0.339
     - 0.296
     - 0.400
   * - fast
     - clk_core
     - +3.568
     - +0.050
     - 0.679
     - 0.236
   * - fast
     - clk_axi
     - +6.751
     - +0.050
     - 0.147
     - 0.208

Sizing the clock gates up to ``sdlclkp_4`` before the tree brought every tree
pin under 0.5 ns (the first pass had 55 over it). The clk_core skew misses the
0.6 ns target at both corners because of the macro clock pins. Repair inserted
163 buffers and 958 hold buffers and resized 1,028 cells.

Global route
------------

With the trunk rule set before global routing, the router turned it off net by
net and started its iterations over each time::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ...

After 44 such restarts in 13 minutes the run was stopped. The rule is now set
after global routing, for detailed routing alone. Without it, three
iterations left this overflow.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - met1
     - 27.10%
     - 1,433
   * - met2
     - 36.25%
     - 3,367
   * - met3
     - 25.49%
     - 1,566
   * - met4
     - 27.30%
     - 1,783
   * - total
     - 29.33%
     - 8,149

A probe with one iteration counted 16,041 overflowed gcell edges, 10,200 of
them with no capacity at all, which no rerouting can free. They sit at the
AXI pins and the AXI checker fence on the south edge (x 834 to 1112 um) and
around the main logic beside the notch corner (x 1112 to 1390 um, y 1390 to
1946 um). Overall usage is under 30%, so detailed routing is judged on this
database.

On the global routes, setup at the slow corner fell to -2.786 ns on clk_core
(clk_axi +0.553 ns), against -0.280 ns on placement parasitics after the tree,
and hold at the fast corner to -0.069 ns. The worst paths end at clock-gate
enables, whose gates are clocked up to 2.9 ns ahead of the registers that
launch them. ``repair_timing`` on the global-route parasitics made no move in
17 minutes on 2,006 failing endpoints and was stopped, so this stage now
repairs only slew and capacitance.

Own checks on the tree database
-------------------------------

The netlist written from the tree database (hold buffers and tree in, before
routing) was run through the two simulation checks. ``scan_shift.py`` traced
all eight chains as listed (13,015 scan flops, no other flip-flop) and got the
pattern back after exactly each chain's length, with no SRAM access during
shift::

   pass shift_chain7: pattern back after exactly 511 shifts, 2490 bits compared
   scan_shift: all passed

``xcheck.py`` found every control output known at every falling edge of 600
``clk_core`` and 400 ``clk_axi`` cycles after reset, ``sm_mismatch`` 01 at the
end. Neither has run on a final netlist.

Detailed route
--------------

The incremental global route after electrical repair ran on one thread for 18
minutes without finishing and was stopped. The stage now routes the repaired
nets again from scratch, which took about 4 minutes and left 8,177 overflowed
edges. Antenna repair then found 2,220 violations and 1,663 after its first
diodes, and its own incremental route stalled in the same way, on one thread
for over 20 minutes. The antenna step needs the same treatment as the repair
step (or fewer iterations) before the next run.

To judge routability meanwhile, detailed routing was started on the database
saved right after the first global route (no electrical repair, no antenna
diodes, decap and filler cells in, the trunk rule set), 8 threads. The first
``detailed_route`` stopped at once on flags that this OpenROAD no longer takes::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

and ``flow/detail_route.tcl`` now relies on ``set_routing_layers``. Iteration 0
took 25 minutes and ended with 85,984 violations::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0   8158      0   3523      0   4699      0   2274
   Recheck            154      0   5280      0   2827      0   1853      0    814
   Short                0      8  30224     49   9610    107  10317    172   5452

Shorts on met1 dominate, as they do where global routing overflowed. The run
was stopped in iteration 1 at the end of the session. This many violations
after iteration 0 does not point to a clean route from this placement: the
overflow at the AXI pins and beside the notch corner has to be removed at
placement (pin spreading along the south edge, the checker fence position,
blockages at the channel mouths) before the next detailed route.

Not run
-------

A complete detailed route, the final database, GDS, ``make signoff`` and the own checks
that need a routed design or its extracted parasitics (trunks, current
density, scan shift and X check on the final netlist, slew and skew on
extracted parasitics).
