route_nineteenth_pass
=====================
``make signoff`` on the RTL of commit 70820aa, from the ECO stage on: the
stages through detailed routing are those of run ``route_eighteenth_pass``
(flow of commit e4ac6c0), whose keys were unchanged, so make read their
databases. The ECO and patch stages are those of commit c88100c, then GDS,
the sign-off command and the own checks. Figures are at the slow corner (ss,
1.60 V, 100 C) in mode ``func`` unless a line says otherwise.

ECO stage
---------
Three starts stopped before the stage ran through, each on a fault of the
stage's own handling of a failed antenna legalizer:

.. list-table::
   :header-rows: 1

   * - start
     - stopped on
     - mend
   * - commit 155a06c
     - ``[ERROR DPL-0033] detailed placement checks failed``, after
       ``[WARNING DPL-0011] Padding check failed (1)`` at the tie cell
       ``u_axi_main/_596__14190``
     - commit 2a09903: the failed legalizer had left every cell that it could
       move FIRM (1,272 cells), so the stage's legalizer did not move the
       diode ``ANTENNA_4907`` that lay against the tie cell; those cells are
       made PLACED again. A session outside make on the same routes then
       moved the diode one site and passed ``check_placement``.
   * - commit 2a09903
     - ``[ERROR ODB-0372] Attempt to disconnect iterm ANTENNA_5563/DIODE of
       dont_touch net net16354``, when the new diodes are connected again
       for incremental global routing
     - commit c88100c: a clock net's dont_touch mark is lifted for that
       change and set back
   * - commit c88100c
     - ran through
     -

The stage took 71 minutes (4,270 s).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before, own extraction of the detailed routes
     - clk_core -0.787 ns setup, +0.069 ns hold at ff; clk_axi +0.635 ns;
       57 slew and 13 capacitance violations; 297 antenna nets
   * - antenna repair
     - its legalizer placed 390 of 394 diodes and failed (DPL-0036) on 4
       inside core_checker; 298 diodes joined a fence, 1,272 cells were
       freed, the stage's legalizer placed them all, and no diode was taken
       out; 5,998 diodes in the design, 1,093 of them new
   * - repair on the estimate
     - clk_core +0.055 ns setup; hold +0.100 ns at ff; 287 and2_0 made and2_1
   * - routing again from no wire
     - 64,429 nets; the router's violations went from 80,334 after
       iteration 0 to 7 after the last (14 threads); 5,406,651 um of wire
   * - after, own extraction
     - clk_core -0.488 ns setup, +0.084 ns hold at ff; clk_axi +0.684 ns;
       51 slew and 14 capacitance violations; 160 antenna nets; no route
       shorter than its pins' span (``flow/route_opens.py``)

Patch stages
------------
Both rounds ran with the stage's default settings: the long trunk nets
(pins spanning 30 um or more) held as special wires, and the nets of
``PATCH_HOLD_FREE``'s default list left free. That list names nets of the
netlist of run ``route_seventeenth_pass``; in this netlist the same names are
other nets.

.. list-table::
   :header-rows: 1

   * - step
     - first round (26 minutes)
     - second round (16 minutes)
   * - before
     - the ECO's extraction: 160 antenna nets, 27 pins over 0.9 ns and 14
       over capacitance
     - the first round's: 15 antenna nets, 9 slew and 2 capacitance pins
   * - antenna diodes and buffers
     - 191 diodes on 128 nets; buf_8 at 33 pins that diodes cannot mend
     - 211 diodes on 11 nets; 4 buffers
   * - buffers after drivers over 0.9 ns or capacitance
     - 41 drivers
     - 11 drivers
   * - clock buffers over 0.47 ns
     - none made stronger: the clkbuf_16 drivers of
       ``clknet_4_0__leaf_net82`` (0.470 ns) and ``clknet_4_15__leaf_net82``
       (0.510 ns) left
     - the same two (0.470 and 0.513 ns)
   * - routing session
     - the first session stopped (``[ERROR DRT-1231] Pin
       u_core_main/u_control.err_address\[29\]$_DFFE_PN0P_/RESET_B does not
       have access point``, on the untouched reset net ``net11879``);
       commit d85b458 makes such a net a touched net and runs the session
       again, which routed 264 nets with 449 held: router markers 4,304
       after iteration 0, then 885, 746, 154, 65, 49, 47, 47, 10, 10, 10, 8
       and 8
     - 41 nets routed, 449 held: 698, 71, 67, 15, 15, then 8 for the last
       five iterations
   * - after, own extraction
     - clk_core -0.488 ns setup, +0.084 ns hold at ff; clk_axi +0.747 ns; 9
       slew and 2 capacitance violations; 15 antenna nets; no open net
     - clk_core -0.489 ns, +0.076 ns hold at ff; clk_axi +0.747 ns; 9 slew
       and 2 capacitance violations; 5 antenna nets; one clock net open
       (``clknet_4_14__leaf_net82``: the parasitics of
       ``clkbuf_4_14__f_net82/X`` miss ``clkbuf_leaf_89_net82/A``, ``90``
       and ``91``)

The 8 router markers are the same after both rounds: 7 met1 spacing markers
between a held clock net and its neighbour (``clknet_leaf_13_net81``,
``clknet_leaf_118_net82`` beside ``clkbal_1343_net``,
``clknet_leaf_106_net82``, ``clknet_6_45__leaf_net82_regs`` beside
``clkbal_334_net`` twice, ``clknet_6_54__leaf_net82_regs`` and
``clknet_leaf_181_net82``) and a met1 short between ``VSS`` and
``u_core_main/_02289_`` at (876.46, 1441.36) um, where the ECO's routes had
already a met2 spacing marker between the same two nets. The open clock net
``clknet_4_14__leaf_net82`` is one of the free nets of the default list: left
free, the router moved part of its wire and left three of its loads
unjoined.

Sign-off
--------
The verdict is ``SIGNOFF FAIL`` with 22 checks passed; failed: routing,
drc, lvs, parasitics, electrical; open: antenna, slack.

.. list-table::
   :header-rows: 1

   * - check
     - this run
   * - setup, func, ss
     - -0.489 ns, 208 of 27,987 endpoints, 22.63 ns in all: 138 register
       endpoints on clk_core (worst from
       ``u_core_main/u_lookup.d_tag_syndrome[0][3]`` into
       ``u_core_main/core_req_ready``, 13.45 ns in all) and 70 clock-gate
       enables (worst -0.308 ns, the gate copies of
       ``u_core_check/u_miss_buffer.g_entry[0].u_gate`` from
       ``u_core_check/lookup_address[30]``); clk_axi +1.790 ns
   * - setup, tt and ff; shift
     - +2.631 and +3.784 ns; shift +3.137 ns at ss
   * - hold, ss / tt / ff (both modes)
     - +0.327 / +0.151 / +0.076 ns
   * - electrical
     - 2 pins over 1 ns at ss in both modes, SRAM inputs
       (``u_data_w1_even.u_macro/din0[28]`` 1.108 ns, ``din0[23]`` 1 ns);
       no capacitance pin, so the pending row of capacitance failed as
       stale
   * - antenna
     - 5 nets: ``net45`` on met1 (ratio 424.97 against 400), ``net15954``
       on met2 at ``_980_/A`` (5,852.77), ``net15210`` on met1 (505.22) and 2
       more
   * - routing, parasitics, LVS, DRC
     - fail: ``clknet_4_14__leaf_net82`` open (in 2 pieces, 3 leaf buffers
       cut off; its two met4 stubs break m4.4a, minimum area, the one DRC
       rule that fails), and the met1 short between ``VSS`` and
       ``u_core_main/_02289_`` at (876.53, 1441.60) um
   * - clocks, IR drop, power
     - pass, pass, 158.02 mW
   * - cell area, wire (the command's figures, to five digits)
     - 833,550 um2, 5,404,700 um

Per-clock slacks are read from the command's timing tables
(``timing/MODE/CORNER/sta.tsv``) as in runs/route_sixteenth_pass.rst.

Own checks
----------
Run by make signoff after the sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``, ``xcheck.py``, ``check_sdc.tcl``
     - pass: 8 of 8 chains shift (2,780 or 2,781 flip-flops on clk_core,
       511 or 512 on clk_axi), 11 control outputs known
   * - ``check_clock_slew.tcl``, ``check_clock_skew.tcl``
     - fail, not run: the sign-off extraction leaves the driver of the open
       net ``clknet_4_14__leaf_net82`` unannotated, and each check stops on
       that
   * - ``check_trunks.tcl``
     - fail: 4,018 of 4,024 trunk nets, 3,482 of them with no met3 or met4
       wire; 118 segments narrower than the rule
   * - ``check_current_density.py``
     - fail: via4 up to 201% on 16 VDD and 14 VSS segments, as in run
       ``route_seventeenth_pass``
   * - ``check_floorplan.tcl`` on the final database
     - fail (``fences``, listed): 1 core_checker cell outside its fence (the
       tie cell of the placed database), 103 other cells in core_checker and
       284 in axi_checker

Result
------
The mended RTL was laid out to GDS for the first time. Against run
``route_seventeenth_pass`` setup improved from -0.528 to -0.489 ns, but the
second patch round cut the clock net ``clknet_4_14__leaf_net82``, which the
stage's default list of free nets named, and a met1 short with VSS stayed at
one spot through both rounds, so routing, LVS, DRC and parasitics fail.
Commit 0afcbb6 holds every long trunk net by default and routes again the
nets that the input's markers name in a short with a supply net (run
``route_twentieth_pass``).

A third round on the second round's routes, outside make
(``PATCH_IN=patch2 PATCH_OUT=patch3``, 6 routing threads, the 7 held clock
nets of the spacing markers added to the free list), stopped in the
router's post-processing (``[ERROR DRT-0206] checkConnectivity error``)
after 178, 12 and 11 markers; it wrote no database.

The picture is of the final database (``scripts/layout_picture.py`` on its
DEF; KLayout did not find the vias that the DEF names, so it draws the
wires and cells without them).

.. image:: route_nineteenth_pass.png
