eco_second_round
================
A second round of the ECO stage (the script of commit 8946b69, run outside
make with ``ECO_IN=eco ECO_OUT=eco2``, as ``make eco2`` runs it) on the ECO
database of run ``route_twelfth_pass``. The run asks whether a second round
of diodes on the new routes and repair on their extraction, with one more
routing from no wire, brings the antenna count and setup down further. It
ran through in 85 minutes; nothing of it reached GDS or the sign-off
command, and ``final`` reads the first round. Figures are at the slow corner (ss, 1.60 V, 100 C) in
mode ``func`` on the stage's own extraction.

The first start stopped in the antenna repair (ODB-0373: a diode for
``u_core_main/u_store_buffer.g_entry[6].u_gate.gated_clk_copy6``, a clock
net that the first round had marked dont_touch and that the database kept
so). The stage now clears those marks first (commit 8946b69).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (the first round's routes)
     - clk_core -0.522 ns setup; +0.093 ns hold at ff; 22 slew and 7
       capacitance violations; 166 antenna nets
   * - antennas
     - 210 violations; 666 diodes added (6,345 in all), 139 of them in a
       fence
   * - electrical repair
     - 6 cells resized, 1 buffer in 60 nets
   * - setup repair
     - 118 failing endpoints before, 21 after; 44 cells sized up, pins
       swapped on 69; -0.491 ns on the repair's estimate
   * - hold repair, margin 0.1 ns
     - 22 buffers
   * - routing from no wire
     - 64,923 nets lost their wires; router violations 81,630 after the
       first iteration, then 47,875, 44,801, 9,993, 2,425, 875, 464, 248,
       159, 98, 44, 42 and 42 after iteration 12
   * - after
     - clk_core -0.635 ns setup, +0.358 ns hold; clk_axi +0.487 and
       +0.439 ns; at ff clk_core +3.651 and +0.092 ns, clk_axi +6.584 and
       +0.100 ns; 51 slew and 7 capacitance violations; 124 antenna nets;
       no open route found by flow/route_opens.py; 42 router violations

What it shows: a second round does not pay. The setup repair, which here
sized cells and swapped pins but inserted no buffer, gained 0.031 ns on its
own estimate (-0.522 to -0.491 ns), and the new routes lost 0.144 ns
against that estimate, ending 0.113 ns worse than the first round; slew
misses rose from 22 to 51 and the router left 42 violations where the first
round left none. The 666 diodes took the antenna nets from 166 to 124. The
setup paths need the split loads and gate copies that the repair is kept
from, restructuring, or a change ahead of the routes; the antennas need a
repair whose diodes do not move the violations elsewhere.

The picture is of the second round's routed database (``eco2.odb``),
written out as DEF for it.

.. image:: eco_second_round.png
