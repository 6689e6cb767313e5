route_eighteenth_pass
=====================
The flow from synthesis by ``make signoff`` on the RTL of commit 70820aa,
with the flow of commit e4ac6c0, on an empty build folder, meant to run the
chain of run ``route_seventeenth_pass`` (detailed routing, the ECO stage and
two patch rounds), then GDS, the sign-off command and the own checks. It
reached the end of detailed routing. The ECO stage stopped, and no GDS,
sign-off or own check has run on the mended RTL.
Figures are at the slow corner (ss, 1.60 V, 100 C) in mode ``func`` unless a
line says otherwise.

RTL changes
-----------
The RTL changes of commit 70820aa answer five bench tests of commit c30a72f,
each of which fails on the RTL of commit 1a3cfad (built by hand with
Verilator from that commit's RTL and the new testbench, the twelve runs one by
one)::

  reset_sweep  BENCH FAIL stale read address offered through a core reset: load of 00456209 returned c3d5eaa7, expected cccccccc
  ordering     BENCH FAIL store after a core reset to the word of an unanswered write-back: memory word 00777214 holds 11111111 once the held write-back is answered
  reset_core   BENCH FAIL write burst cut by a core reset, wready raised after the release: no second beat within 4 AXI cycles of the first
  config       BENCH FAIL tag bit flip armed before a disable sweep: ... sm_ecc_corr pulsed 2 times and sm_ecc_uncorr 0 times, expected 1 and 0
  errors       BENCH FAIL load 0 cycles behind a whole-word store over an uncorrectable word: load of 00630287 answered with core_rsp_err 0, expected 1

Each run stops at its first failure, so the later parts of a run (the write
side of the stale-address test, the enable form of the write-back test, the
check-bit trial of the injection test and the other spacings of the
forwarding test) were seen to fail on that RTL only in a copy of the bench
with the earlier parts taken out, built outside make. On the RTL of commit
70820aa all twelve runs pass. The lockstep fault runs pass on it too.

The AXI unit now treats an address still offered at a core reset as stale,
issues no request while any stale response is due, sends a cut burst's last
beats with no strobe after the release, and tells the core domain through a
new synchronizer (``u_sync_stale_writes``) while a stale write is unanswered,
which holds an enable change. The port-0 arbiter gives way 1 the clean word
in a sweep's two-way tag write, and the lookup answers a fully forwarded load
over an uncorrectable word with ``core_rsp_err``.

Synthesis and floorplan
-----------------------
Synthesis gives 50,573 cells (49,829 before) and 24 synchronizers. The die
side follows from the cell area, and came out at 2780.16 um (2778.0 before).
At that side the row under the notch kept its whole width while its met1 rail
reached 0.08 um into the notch, and the grid check failed::

  [ERROR PSM-0069] Check connectivity failed on VDD.
  Error: pdn.tcl, 54 pdn: VDD fails the grid check: PSM-0069

with 99 taps of that row unconnected on the right half. The floorplan of
commit e4ac6c0 ends such a row at the middle column. Utilization over the L
is 46.04% at the floorplan.

Placement, trees and global routing
-----------------------------------
.. list-table::
   :header-rows: 1

   * - stage
     - run ``route_seventeenth_pass`` (its stages from earlier runs)
     - this run
   * - placement, ideal clocks
     - -0.278 ns clk_core, +4.369 ns clk_axi, stage C +0.090 ns
     - -0.545 ns clk_core (TNS -2.12 ns), +4.084 ns clk_axi, stage C +0.266
       ns; shift +13.599 ns
   * - after the trees
     - -0.272 ns clk_core, +2.004 ns clk_axi; hold +0.041 ns at ff
     - -0.225 ns clk_core, +1.639 ns clk_axi; hold +0.035 ns clk_core and
       +0.052 ns clk_axi at ff
   * - first global route
     - -1.587 ns clk_core, +0.420 ns clk_axi; 51 overflow edges
     - -2.011 ns clk_core, +1.138 ns clk_axi; 55 overflow edges at 26.77%
   * - after two repair rounds on the routes
     - -0.908 ns clk_core, +0.210 ns clk_axi
     - -0.905 ns clk_core, +0.401 ns clk_axi; hold +0.074 ns at ff; 4,905
       antenna diodes

The placement checks of ``scripts/check_floorplan.tcl`` pass but for one
fence item: the tie cell that the placement's tie repair put beside
``u_reset_core_check``'s first stage lies at y = 1389.92 um, one row above
``core_checker``'s top edge (1389.91 um). Tie cells join no fence group. The
item is listed in signoff/pending. The chains hold 2,780 or 2,781 flip-flops
on clk_core and 511 or 512 on clk_axi.

Stage times on 8 threads: synthesis 1 minute, global placement 24,
detailed placement 2, the trees 9 and global routing 35.

Detailed routing
----------------
The stage took 75 minutes (4,476 s) on 14 threads. The router's violations
went from 79,357 after iteration 0 and 46,039 after the first to 15 after the
last (1 in run ``route_ninth_pass``), and 297 nets break the antenna rules.

ECO stage
---------
The ECO stage of commit e4ac6c0 stopped after 5 minutes in its antenna
repair::

  eco: 297 nets break the antenna rules before the repair
  [INFO DPL-0034] Detailed placement failed on the following 4 instances:
  [INFO DPL-0035]  ANTENNA_5084
  [INFO DPL-0035]  ANTENNA_5725
  ...
  [ERROR DPL-0036] Detailed placement failed.

The repair's legalizer placed 390 of its 394 diodes. A session outside make
that repeated the stage up to the repair showed the other 4 deep inside
core_checker, at (708.86, 1025.44) and (483.0, 900.32) um, on nets that reach
checker cells (``u_compare_core/u_delay_main``). A diode joins a fence only
after the repair. Freeing the other cells during the repair (commit 977b7ed)
gave the same failure on the same 4 diodes.

Commits 90419aa and 8ba72e4 catch that failure: the diodes join
their fences first, the stage's own legalizer places them, and their nets are
connected again once incremental global routing has started, so that it
routes them anew. This form has not run. Moving the new procedure into
``flow/corners.tcl`` changed the key of every stage from the trees on, and
make ran the trees and global routing again with the same figures (-0.225
ns after the trees, -0.905 ns on the global routes). The procedure is now in
``flow/eco_procs.tcl``, which only the ECO and patch stages read, but the
build folder's keys have moved, so the next ``make signoff`` runs again from
the trees. The session ran out of time before the ECO stage could run
again.

What was not run
----------------
Run ``route_nineteenth_pass`` continues from this run's detailed routes.
The ECO stage, the patch rounds, GDS, the sign-off command and the own
checks, on the mended RTL. Sign-off figures of the layout stay those of run
``route_seventeenth_pass`` on the RTL of commit 644a77c. The picture shows
the first detailed routes of this run (``scripts/layout_picture.py`` on a DEF
written from its database outside make; KLayout did not find the vias that
the DEF names, so it draws the wires and cells without them).

.. image:: route_eighteenth_pass.png
