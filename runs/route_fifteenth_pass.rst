route_fifteenth_pass
====================
The ECO stage of run ``route_fourteenth_pass`` with one more antenna
repair, on the first detailed routes of run ``route_ninth_pass``, by
``make eco`` and ``make final`` in a second checkout beside that run, on
commit 18cf754 with ``runs/route_fifteenth_pass.patch`` applied to
``flow/eco.tcl`` and ``flow/eco_procs.tcl`` (the patch holds the change of
run ``route_fourteenth_pass`` too). No sign-off run was made; figures are
the stage's own extraction with the kit's rules, at the slow corner (ss,
1.60 V, 100 C) in mode ``func`` unless a line says otherwise.

Why
---
The ECO stage adds diodes for the antenna violations of the old routes and
then routes the whole design again on new guides. Of the 166 nets that
broke the rules after that routing in run ``route_twelfth_pass``, 125 had
not broken them on the old routes: their ratios there, from a full
``check_antennas -verbose`` of the old routes, spread from 0.1 to 0.7 of
the limit, so no margin on the old routes would have caught them. The new
guides are what the router follows, so this run repairs once more on them
after the wires are taken off, as the global-route stage does: diodes with
the fences open and 30% of margin, then jumpers.

What the stage did
------------------
.. list-table::
   :header-rows: 1

   * - step
     - result
   * - up to the routing
     - as in run ``route_fourteenth_pass`` (5,679 diodes, the clock
       buffers, -0.422 ns on the repair's estimate)
   * - repair on the new guides
     - 236 nets over 70% of a limit on the guides: 19 jumpers on 18 nets,
       then 1,113 diodes for 222 nets (6,792 in all); the jumper pass after
       them found 83 nets, put 19 jumpers on 15 and left 73; with
       every other cell locked its legalizer had found no site for 7 of
       581 diodes (DPL-0036) in a first try, so the cells are free in it,
       as in the global-route stage
   * - routing from no wire
     - router violations 83,502 after the first iteration, then 47,165,
       44,786, 9,405, 2,113, 550, 323, 223, 137, 106, 78, 26 and 26 after
       iteration 12 (17 shorts, 9 spacing; 15 in run
       ``route_fourteenth_pass``)
   * - after
     - 169 antenna nets (161 in run ``route_fourteenth_pass``);
       clk_core -0.553 ns setup, +0.351 ns hold, at ff +0.095 ns; clk_axi
       +0.521 and +0.444 ns; 56 slew and 7 capacitance violations (22 and
       7); no open route (``flow/route_opens.py``)

The stage took 125 minutes on 8 threads, on 7 cores for most of it.

Result
------
The repair on the guides did not lower the antenna count after the
routing (169 nets against 161), and the run lost 0.06 ns of setup, 34 slew
pins and 11 router markers to the 1,113 added diodes. The violations after
the routing are no better foreseen by the guides than by the old routes;
what the router makes of a net's layers is only known once it has routed
it. The change is not in the chain and is kept as
``runs/route_fifteenth_pass.patch``. The layout picture is of this run's
final database (``make final`` without GDS).

.. image:: route_fifteenth_pass.png
