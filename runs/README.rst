Runs
====

Each row is one run of the flow or of the bench that decided something. WNS and
TNS are setup figures at the slow corner (ss, 1.60 V, 100 C) in mode ``func``,
with OCV, the aging derates, uncertainty and scan flops in, at the last stage
the row reached: placement parasitics with ideal clocks at placement, placement
parasitics with the built trees after clock tree synthesis, and the global
routes after global routing. Hold is the worst of both corners.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_core (ns)
     - WNS clk_axi (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis at ``MISS_DEPTH`` 2, 4, 6
     - 5a27a90
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 49,875 / 55,260 / 59,323 cells
     - miss_depth.rst
   * - first placement
     - 5a27a90 at ``MISS_DEPTH`` 4
     - detailed placement
     - -0.682
     - +4.277
     - -3.681
     - not run
     - not run
     - not run
     - S 2777.5 um, 46.04% over the L
     - place_first_pass.rst
   * - ``place_first_pass``
     - eb32c96
     - detailed placement
     - -0.123
     - +3.974
     - -0.166
     - not run
     - not run
     - not run
     - S 2777.9 um, 46.75% placed
     - place_first_pass.rst
   * - bench after the RTL fixes
     - a06ada3
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass, throughput 100%, latency 4
     - bench_first_pass.rst
   * - ``cts_first_pass``
     - 37d9406 flow on the ``place_first_pass`` database
     - clock trees; global route stopped
     - -0.071
     - +1.232
     - 
     - +0.010 (fast)
     - not converged after 14 iterations
     - not run
     - 1,170 hold buffers
     - cts_first_pass.rst
   * - ``route_first_pass``
     - 93e4639 RTL, 9d99802 flow and later edits
     - global route; detailed route iteration 0 on the unrepaired routes
     - -2.786 (global route)
     - +0.553 (global route)
     - 
     - -0.069 (fast, global route)
     - 8,149 (29.33% usage)
     - 85,984 after iteration 0 (stopped)
     - 49,802 cells synthesized, S 2777.6 um, 46.88% placed
     - route_first_pass.rst
   * - ``signoff_trial``
     - b6cf510 on the ``route_first_pass`` global routes
     - detailed route stopped after iteration 1, final, GDS, full sign-off run
     - -4.724 (sign-off)
     - 
     - 
     - -0.050 (fast, sign-off)
     - 
     - 49,541 router violations (route stopped by design)
     - 
     - signoff_trial.rst
   * - ``route_second_pass``
     - 93e4639 RTL, b6cf510 synthesis, 3ff7ee5 placement and tree, 41e537d later stages
     - GDS and full sign-off run
     - -6.724 (sign-off)
     - +1.800 (global route)
     - -4,135 (sign-off, all clocks)
     - -0.103 (slow, sign-off)
     - 84 (32.06% usage)
     - 482 router violations after iteration 6; 519 DRC markers
     - 49,802 cells synthesized, S 2777.6 um
     - route_second_pass.rst
   * - met3 estimate copy
     - e34ff1c with the met3 estimate
     - global route, stopped
     - -11.384 (global route)
     - -1.379 (global route)
     - 
     - -0.158 (fast, global route)
     - 9,693 (38.39% usage)
     - not run
     - 49,890 cells synthesized
     - route_second_pass.rst
   * - ``route_third_pass``
     - 644a77c RTL (frozen), 89afca2 flow to detailed route, 4443077 final and sign-off
     - GDS and full sign-off run
     - -0.278 (placed), -5.655 (sign-off)
     - +4.369 (placed), -0.520 (sign-off)
     - -3.9 (placed)
     - -0.140 (slow, sign-off)
     - 77 (32.24% usage)
     - 436 router violations after iteration 6; 417 DRC markers
     - 49,837 cells synthesized, S 2778.04 um, 46.05% over the L
     - route_third_pass.rst
   * - ECO stage on the ``route_third_pass`` routes
     - 89afca2, and 48a96fa with the clock nets held
     - repair and detailed route again; the report after it failed
     - -0.283 (repair's own estimate)
     - 
     - 
     - +0.050 (repair's own estimate)
     - 
     - 358 router violations after iteration 6
     - 1,699 cells new or changed, 3,995 nets routed again
     - route_third_pass.rst
   * - tree stage with 6 registers a gate copy
     - 3826521 placement, trial tree stage
     - clock trees, stopped during repair
     - -7.951 (before repair)
     - -3.840 (before repair)
     - 
     - -1.854 (slow, before repair)
     - 
     - 
     - 842 gate copies
     - route_third_pass.rst
   * - global-route trials on the ``route_third_pass`` database
     - c667727 trial scripts, ``route_third_pass`` placement
     - global route only
     - -4.257 at 0.35/0.3/0.15/0.15, -2.111 at 0.2/0.2/0.1/0.1 (global route)
     - -0.345, -0.246 (global route)
     - 
     - 
     - 77, 52 (26.42% usage)
     - 
     - 
     - route_fourth_pass.rst
   * - ``route_fourth_pass``
     - 644a77c RTL (frozen), ``route_third_pass`` to the trees, c667727 from global route
     - GDS and full sign-off run
     - -0.722 (global route), -1.422 (sign-off)
     - +0.141 (global route), +0.155 (sign-off)
     - -552.8 (sign-off)
     - +0.061 (typical, sign-off)
     - 52 (first route; the incremental rounds print none)
     - 440 router violations after iteration 6; 428 DRC markers
     - 49,837 cells synthesized, 4,928 antenna diodes, 744,116 um2 of cells
     - route_fourth_pass.rst
   * - rebuild of the flow of a044a9d from synthesis
     - 644a77c RTL (frozen), flow a044a9d
     - detailed routing
     - -0.145 (tree), -0.720 (global route)
     - +0.625 (tree), +0.141 (global route)
     - 
     - +0.050 (tree, fast)
     - 52
     - 320 router violations after iteration 12
     - 49,837 cells synthesized
     - route_fifth_pass.rst
   * - tree-stage trials: pins hung straight, none hung, isolation buffers, taps by arrival
     - 644a77c RTL (frozen), a044a9d placement
     - clock tree, before repair
     - 
     - 
     - 
     - 
     - 
     - 
     - clk_core leaf-buffer inputs spread 1.32, 0.42, 0.42 ns at ss; taps by arrival made it worse
     - route_fifth_pass.rst
   * - ``route_fifth_pass``
     - 644a77c RTL (frozen), flow 5dabab0 from synthesis
     - GDS and full sign-off run
     - -0.137 (tree), -0.892 (global route), -1.496 (sign-off)
     - +0.921 (tree), +0.207 (global route), -0.126 (sign-off)
     - -747.8 (sign-off)
     - +0.069 (fast, sign-off)
     - 144 (first route)
     - 320 router violations after iteration 12; 372 DRC markers; LVS clean
     - 49,837 cells synthesized, 4,871 antenna diodes, 744,897 um2 of cells
     - route_fifth_pass.rst
   * - turned-macro shift and face obstructions
     - 8e9a5cf
     - detailed placement (CI)
     - -0.748 (placement)
     - +4.314 (placement)
     - -11.2 (placement)
     - 
     - 
     - 
     - one core checker cell outside its fence; taken back in a96f603
     - route_fifth_pass.rst
   * - ``macro_shift``
     - 644a77c RTL (frozen), ``route_fifth_pass`` to the trees, 1f49c0e from global route
     - GDS; routing, antenna, DRC and LVS checks
     - -2.057 (first global route), -0.914 (global route)
     - +0.202, +0.207 (global route)
     - 
     - +0.082 (global route, fast)
     - 133 (first route)
     - no router violation after iteration 11; DRC 9 markers (npc.2); LVS clean
     - 4,845 antenna diodes
     - route_fifth_pass.rst
   * - ``route_sixth_pass``
     - 644a77c RTL (frozen), ``macro_shift`` routes, make signoff at 2101578
     - full sign-off run
     - -1.479 (sign-off)
     - -0.088 (sign-off)
     - -727.4 (sign-off)
     - +0.068 (fast, sign-off)
     - 133 (first route)
     - router check passes; DRC 9 markers (npc.2); LVS clean
     - 744,901 um2 of cells
     - route_sixth_pass.rst
   * - tree-stage trials: gates on the clock, with and without roots named, gates hung higher, skew balancing
     - 644a77c RTL (frozen), ``route_fifth_pass`` placement
     - clock tree, before repair
     - 
     - 
     - 
     - 
     - 
     - 
     - clk_core sinks 3.17 to 5.34 ns with the gates on the clock; groups within 0.197 ns after balancing (derated)
     - route_seventh_pass.rst
   * - ``route_seventh_pass``
     - 644a77c RTL (frozen), ``route_fifth_pass`` placement, flow b05f32a from the trees
     - GDS and full sign-off run
     - -0.179 (tree), -0.687 (global route), -1.711 (sign-off)
     - +2.493 (tree), +0.288 (global route), +0.414 (sign-off)
     - -1,098 (sign-off)
     - +0.059 (fast, sign-off)
     - 50 (first route)
     - no router violation after iteration 12; DRC 9 markers (npc.2); LVS clean
     - 2,492 clock delay cells, 5,248 antenna diodes, 772,318 um2 of cells
     - route_seventh_pass.rst
   * - ``route_eighth_pass``
     - 644a77c RTL (frozen), ``route_seventh_pass`` to the trees, c084a5a from global route
     - GDS and full sign-off run
     - -0.723 (global route), -1.600 (sign-off)
     - +0.258 (global route), +0.465 (sign-off)
     - -762.2 (sign-off)
     - +0.048 (fast, sign-off)
     - 50 (first route)
     - 2 router violations after iteration 12; DRC 10 markers (m1.2 3, npc.2 7); LVS clean
     - 840 slew misses at ss (3,412 before), 5,048 antenna diodes, 781,787 um2 of cells
     - route_eighth_pass.rst
   * - ``route_ninth_pass``
     - 644a77c RTL (frozen), flow of b2e620a, rebuilt from synthesis
     - GDS; sign-off stopped after routing and LVS failed
     - -0.272 (tree), -0.908 (global route)
     - +2.004 (tree), +0.210 (global route)
     - 
     - +0.083 (fast, global route)
     - 51 (first route)
     - 1 router violation after the second routing; 219 open nets and 1 short at sign-off
     - 954 clock gate copies, 5,679 antenna diodes, 48 antenna nets
     - route_ninth_pass.rst
   * - ``route_tenth_pass``
     - 644a77c RTL (frozen), flow of 43a0442; ``route_ninth_pass`` to its first detailed routes
     - GDS and full sign-off run
     - -0.908 (global route), -1.146 (sign-off)
     - +0.210 (global route), +1.713 (sign-off)
     - -101.3 (sign-off)
     - +0.068 (fast, sign-off)
     - 51 (first route)
     - 1 router violation (met1 short to VDD); DRC 6 markers (npc.2); LVS the same short
     - 36 slew misses at ss, 302 antenna nets, 4,362 antenna diodes, 821,828 um2 of cells
     - route_tenth_pass.rst
   * - ``route_eleventh_pass``
     - 644a77c RTL (frozen), flow of 8bfee09; ECO stage on the first detailed routes of ``route_ninth_pass``
     - ECO stage; sign-off stopped after 6 minutes
     - -1.146 before, -0.418 (ECO estimate), -2.748 after (own extraction)
     - +0.514 before, +0.497 after (own extraction)
     - 
     - -0.609 (slow), -0.246 (fast), own extraction
     - not reported
     - 0 router violations after iteration 12; nets detoured by up to 6.3 mm
     - 1,317 more antenna diodes, 52 antenna nets, 333 slew misses
     - route_eleventh_pass.rst
   * - ``route_twelfth_pass``
     - 644a77c RTL (frozen), flow of d3a77bc; ECO stage on the first detailed routes of ``route_ninth_pass``, routed again from no wire
     - GDS and full sign-off run
     - -0.418 (ECO estimate), -0.522 (sign-off)
     - +1.415 (sign-off)
     - -11.57 (sign-off)
     - +0.093 (fast, sign-off)
     - not reported (the ECO's global routing prints no table)
     - 0 router violations; DRC and LVS clean
     - 22 slew misses at ss, 166 antenna nets, 5,679 antenna diodes, 827,606 um2 of cells
     - route_twelfth_pass.rst
   * - ``eco_second_round``
     - flow of 8946b69; a second ECO round on the ECO database of ``route_twelfth_pass``
     - ECO stage (own extraction), not signed off
     - -0.522 before, -0.491 (ECO estimate), -0.635 after
     - +0.519 before, +0.487 after
     - 
     - +0.092 (fast) after
     - not reported
     - 42 router violations after iteration 12
     - 666 more antenna diodes (6,345 in all), 124 antenna nets, 51 slew misses
     - eco_second_round.rst
   * - ``route_thirteenth_pass``
     - 644a77c RTL (frozen), flow of ee5c456; ECO stage with two clock hang buffers made clkbuf_8, then the patch stage, on the first detailed routes of ``route_ninth_pass``
     - GDS and full sign-off run
     - -0.521 (ECO), -0.515 (patch, own extraction), -0.515 (sign-off)
     - +1.465 (sign-off)
     - -11.52 (sign-off, 72 endpoints)
     - +0.040 (fast, sign-off)
     - not reported
     - 42 router violations after the ECO, 3 markers of one VDD short after the patch; sign-off: 18 clock nets open, the short, 26 DRC minimum-area markers on the cut nets
     - 39 antenna nets (175 after the ECO), 255 more diodes, 24 slew misses at ss
     - route_thirteenth_pass.rst
   * - ``patch_held_trial``
     - flow of 18cf754 with the patch stage now in ``flow/patch.tcl``; on a copy of the ECO database of ``route_twelfth_pass``
     - patch stage, router crashed at its end; not signed off
     - 
     - 
     - 
     - 
     - not run
     - 6,578 router violations after the first iteration, 178 after iteration 12, all against held clock wires; signal 11 in the write-back
     - 239 diodes on 134 nets, 5,634 clock nets held as special wires
     - patch_held_trial.rst
   * - ``route_fourteenth_pass``
     - 644a77c RTL (frozen), flow of 18cf754 with runs/route_fourteenth_pass.patch; ECO stage with clock buffers over 0.40 ns resized and a clkbuf_1 ahead of each, on the first detailed routes of ``route_ninth_pass``
     - GDS and full sign-off run
     - -0.422 (ECO estimate), -0.493 (sign-off)
     - +1.433 (sign-off)
     - -10.54 (sign-off, 44 endpoints)
     - +0.093 (fast, sign-off)
     - not reported
     - 15 router violations after iteration 12; sign-off: 8 shorts (LVS 3 groups), 2 DRC m1.2 markers
     - 161 antenna nets, 22 slew misses at ss, clock-tree slew 15 pins at 0.508 ns, skew 0.505 ns
     - route_fourteenth_pass.rst
   * - ``route_fifteenth_pass``
     - flow of 18cf754 with runs/route_fifteenth_pass.patch; the ECO stage of ``route_fourteenth_pass`` with a second antenna repair on the new guides
     - ECO stage (own extraction), not signed off
     - -0.422 (ECO estimate), -0.553 after
     - +0.521 after
     - 
     - +0.095 (fast) after
     - not reported
     - 26 router violations after iteration 12
     - 1,113 more antenna diodes (6,792 in all), 169 antenna nets, 56 slew misses
     - route_fifteenth_pass.rst
   * - ``patch_def_trials``
     - patch stage of 6a47ef9 to 5c40691 on the ECO database of a463a4f (same figures as ``route_twelfth_pass``); routing sessions run by hand
     - patch stage (own extraction), not signed off
     - -0.491 (edit estimate); -0.633 after the last form
     - +0.567 after the last form
     - 
     - +0.037 (fast) after the last form
     - not reported
     - 67 to 689 router markers with the other nets held; 0 with them free, but 5 to 16 clock nets cut
     - 239 diodes, 34 buf_8 at pins, 26 buf_8 after drivers, 3 clock buffers resized with a clkbuf_1 ahead; 19 to 24 antenna nets
     - patch_def_trials.rst
   * - ``patch_def_trials``, second set
     - patch stage of 2f61a47 to 2984cf5 on the ECO database of a463a4f; routing sessions by hand, the last two forms by ``make signoff``
     - patch stage (own extraction); the form with the edit session's repair also signed off
     - -0.624 to -2.517 (own extraction); -0.640 (sign-off, with the repair); -0.527 without it
     - +0.549 to +0.553 (own extraction)
     - -12.67 (sign-off, with the repair)
     - +0.093 to +0.098 (fast)
     - not reported
     - 0 markers with 448 nets held from a DEF; 11 and a router crash from the database; 517 with box guides
     - 14 to 22 antenna nets, 4 to 137 slew misses, no cut net once the long trunks were held
     - patch_def_trials.rst
   * - ``route_sixteenth_pass``
     - 644a77c RTL (frozen), flow of 2984cf5; the ECO stage of a463a4f, then the patch stage in the chain
     - GDS and full sign-off run
     - -0.522 (ECO), -0.527 (patch, own extraction), -0.527 (sign-off)
     - +1.400 (sign-off)
     - -11.43 (sign-off, 45 endpoints)
     - +0.093 (fast, sign-off)
     - not reported
     - 0 router violations; sign-off routing, DRC, LVS and parasitics clean
     - 14 antenna nets, 4 slew and 1 capacitance pins at ss, clock-tree slew 7 pins at 0.502 ns, 829,135 um2 of cells
     - route_sixteenth_pass.rst
   * - ``route_seventeenth_pass``
     - 644a77c RTL (frozen), flow of 1a5e8ad; the chain of ``route_sixteenth_pass`` and a second patch round on its routes
     - GDS and full sign-off run
     - -0.528 (patch round 2, own extraction), -0.528 (sign-off)
     - +1.401 (sign-off)
     - -11.46 (sign-off, 45 endpoints)
     - +0.094 (fast, sign-off)
     - not reported
     - 0 router violations; sign-off routing, DRC, LVS and parasitics clean
     - 4 antenna nets, 5 slew and 1 capacitance pins at ss, clock-tree slew 15 pins at 0.505 ns, 829,245 um2 of cells
     - route_seventeenth_pass.rst
   * - ``route_eighteenth_pass``
     - 70820aa RTL (mended), flow of e4ac6c0 from synthesis; the ECO stage of 977b7ed
     - detailed routing; the ECO stage stopped (DPL-0036)
     - -0.905 (global routes, repaired)
     - +0.401 (global routes)
     - 
     - +0.074 (fast, global routes)
     - 55 edges at 26.77% on the first global route
     - 15 router violations after the last iteration
     - 297 antenna nets, 50,573 cells synthesized
     - route_eighteenth_pass.rst
   * - ``route_nineteenth_pass``
     - 70820aa RTL; stages through detailed routing of ``route_eighteenth_pass``; ECO and patch stages of d85b458
     - sign-off (``SIGNOFF FAIL``)
     - -0.489 (sign-off)
     - +1.790 (sign-off)
     - -22.63 (208 endpoints, 70 of them clock-gate enables)
     - +0.076 (ff, sign-off)
     - as ``route_eighteenth_pass``
     - 8 router markers; sign-off: 1 open clock net, 1 short with VSS, 2 m4.4a
     - 5 antenna nets, 2 slew pins at ss, 833,550 um2 of cells
     - route_nineteenth_pass.rst
   * - ``route_twentieth_pass``
     - 70820aa RTL; ECO of ``route_nineteenth_pass``; patch stages of 0afcbb6
     - sign-off (``SIGNOFF FAIL`` on a stale pending row; ``OPEN`` once it went)
     - -0.489 (sign-off)
     - +1.790 (sign-off)
     - -22.89 (210 endpoints, 68 of them clock-gate enables)
     - +0.084 (ff, sign-off)
     - as ``route_eighteenth_pass``
     - 7 router markers (met1 spacing at held clock nets); sign-off routing, DRC, LVS and parasitics clean
     - 6 antenna nets, 2 slew pins at ss, clock-tree slew 13 pins at 0.513 ns, clk_core skew 1.031 ns at ss, 833,550 um2 of cells
     - route_twentieth_pass.rst
   * - ``route_twenty_first_pass``
     - 70820aa RTL; patch rounds of ``route_twentieth_pass``; mend round of db74f03
     - sign-off (``SIGNOFF OPEN``)
     - -0.489 (sign-off)
     - +1.790 (sign-off)
     - -12.88 (94 endpoints, 25 of them clock-gate enables)
     - +0.084 (ff, sign-off)
     - as ``route_eighteenth_pass``
     - 7 router markers (met1 spacing at held clock nets); sign-off routing, DRC, LVS and parasitics clean
     - 6 antenna nets, 2 slew pins at ss, clock-tree slew 13 pins at 0.513 ns, clk_core skew 0.328 ns at ss, 833,530 um2 of cells
     - route_twenty_first_pass.rst
   * - tie cells and tree drivers mended at their stages
     - 4187c31, from the global placement of ``route_eighteenth_pass``
     - global routing
     - -0.974 (global routes; -0.080 after the tree)
     - +0.401 (global routes)
     - 
     - +0.058 (fast, global routes)
     - 65 edges on the first global route
     - 
     - clk_core skew 0.299 ns at ss after the tree (placement parasitics); check_floorplan passes
     - route_twenty_first_pass.rst
   * - ``route_twenty_second_pass``
     - 70820aa RTL; flow of 4187c31 through the patch rounds; mend round of 742584c
     - sign-off (``SIGNOFF OPEN``)
     - -0.533 (sign-off)
     - +0.669 (sign-off)
     - -8.60 (71 endpoints, 32 of them clock-gate enables)
     - +0.084 (ff, sign-off)
     - 65 edges on the first global route
     - 10 router markers (met1 spacing at held clock nets); sign-off routing, DRC, LVS and parasitics clean
     - 4 antenna nets, 2 slew pins at ss, capacitance passes, clock-tree slew 13 pins at 0.518 ns, clk_core skew 0.356 ns at ss, 832,413 um2 of cells
     - route_twenty_second_pass.rst
