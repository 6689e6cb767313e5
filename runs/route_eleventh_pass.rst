route_eleventh_pass
===================
The ECO stage of commit 8bfee09, the first time in the chain, run on the
first detailed routes of run ``route_ninth_pass`` (the routes that run
``route_tenth_pass`` signed off). The run asks whether one ECO on the routed
database can add the antenna diodes that the detailed routes call for,
repair slew, setup and hold on the extracted routes, and remove the npc.2
markers, with one more detailed routing of the changed nets and of every
clock net. Figures are at the slow corner (ss, 1.60 V, 100 C) in mode
``func`` on the stage's own extraction (the kit's maximum and minimum OpenRCX
rules), unless a line says otherwise.

It does not: the routes after the ECO are worse than before it, and the run
decided that the ECO must route the design again from no wire, with the
trunks' non-default rule off during global routing (run
``route_twelfth_pass``).

Starts
------
The stage stopped twice in its placement check before it reached the
router, both times on the padding of tie cells (DPL-0033 after DPL-0011 on
6 tie cells, ``u_tag_w0.u_macro_14024`` among them, each beside an SRAM):

- after the legalization of the repaired cells, since the antenna diodes had
  been legalized without the tie padding set;
- with the padding set, after the legalization of the diodes, since the tie
  cells were locked, and the legalizer keeps a locked cell's padding free of
  nothing that it places.

The tie cells now stay movable in both legalizations (``lock_placed_cells``
in flow/eco_procs.tcl); the third start ran through in 38 minutes.

Stages of the third start
-------------------------
.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before
     - clk_core -1.146 ns setup, +0.310 ns hold; clk_axi +0.514 and
       +0.341 ns; at ff clk_core +3.669 and +0.068 ns; 36 slew and 7
       capacitance violations
   * - antennas on the detailed routes
     - 302 nets; 1,317 diodes added (5,679 in all), 328 of them in a fence,
       none across a fence edge; the repair's own global routing took the
       non-default rule off 5 clock nets to ease congestion (GRT-0273)
   * - electrical repair
     - 24 cells resized, 3 buffers in 67 nets
   * - setup repair (unbuffer, size up, pin swap, buffer)
     - 612 failing endpoints before, 24 after; 266 cells sized up, pins
       swapped on 113, no buffer inserted; -0.418 ns on the repair's
       estimate
   * - hold repair, margin 0.1 ns
     - 135 buffers for 134 endpoints; +0.100 ns at ff on the estimate
   * - npc.2
     - 147 and2_0 cells made and2_1
   * - routing
     - 1,837 new or changed cells; 6,787 nets lost their wires, 5,637 of
       them clock nets; 30,462 router violations after the first iteration,
       0 after iteration 12
   * - after
     - clk_core -2.748 ns setup, -0.609 ns hold; at ff -0.246 ns hold;
       clk_axi +0.497 and +0.451 ns; 333 slew and 10 capacitance
       violations; 52 nets over the antenna rules; no open route found by
       flow/route_opens.py, 7 nets not routed again that lost more than half
       of their wire

Diagnosis
---------
Read from the databases before and after (total wire 5,415,145 um before,
5,488,920 um after; clock nets 288,821 um and 293,810 um):

- ``net18543``, from ``load_slew18544`` to an input of the ``u_tag_w0`` SRAM
  500 um away, had 519.0 um of wire and 18 guides within 14 by 511 um;
  after the ECO, with 11 diodes, it has 180 guides spread over 1.54 by
  1.97 mm and 6,852.3 um of wire. Three more nets grew by 5.2 to 5.6 mm.
- The clock leaf net ``clknet_6_62__leaf_net82_regs``, one of the five that
  lost the rule, went from 723.8 to 4,621.6 um, its guides from 110 by
  276 um to 1.48 mm by 662 um.
- The worst hold path at ss, a scan path between two registers of
  ``u_core_main``, has 4.786 ns of clock latency at its start and 6.795 ns at
  its end; the skew within clk_core was 0.498 ns at sign-off before.
- The worst slew, 11.49 ns, is on ``u_tag_w0.u_macro/din0[27]``.

The global routing inside the antenna repair ran on a database whose clock
trunks carry the double-width, double-spacing rule, which the global-route
stage sets only after its own routing, and without that stage's layer
adjustments. It met congestion, took the rule off net by net and sent nets
round the die; the router then followed those guides for every net that it
routed again, the clock nets among them.

In the ECO trial of run ``route_ninth_pass``, which routed only the changed
nets on top of the old wires, the same check finds 66 open nets, most of
them clock nets (``clknet_0_net82`` among them), and 26 nets not routed
again that lost more than half of their wire. Routing on top of the old
wires after a new global routing is therefore not safe either.

Open-route check
----------------
flow/route_opens.py counts a net as open where its wire is shorter than the
gaps that its pins' boxes leave between them, in x and in y. On the final
database of run ``route_ninth_pass`` (219 nets open at sign-off) it finds 71
open nets (``clk_core`` and ``net81`` among them) and 8 shortened ones, and
exits with status 1; on that of run ``route_tenth_pass`` (none open at
sign-off) it finds none and exits with 0. It is a lower bound: it cannot
see a net whose pieces are long enough but not joined.

Sign-off
--------
The sign-off command was started on the final database of this run and
stopped after 6 minutes, once the stage's own figures above had shown the
routes unusable; lock, design, size, structure, bench, equiv, crossings and
coverage had passed. The DRC, LVS, antenna and timing checks did not run, so
whether the and2_1 swap removes the npc.2 markers is not known from this
run. The own checks did not run.

.. image:: route_eleventh_pass.png
