route_twentieth_pass
====================
``make signoff`` at commit 0afcbb6 on the RTL of commit 70820aa, in a build
folder copied from that of run ``route_nineteenth_pass``: every stage
through the ECO kept its key, so the two patch rounds, GDS, the sign-off
command and the own checks ran. Figures are at the slow corner (ss, 1.60 V,
100 C) in mode ``func`` unless a line says otherwise.

Changes against run ``route_nineteenth_pass``
---------------------------------------------
Both in the patch stage, each for a failure of that run:

- ``PATCH_HOLD_FREE`` is empty by default, so every untouched trunk net whose
  pins span 30 um or more is held. The old default named nets of the netlist
  of run ``route_seventeenth_pass``; one of those names,
  ``clknet_4_14__leaf_net82``, came out open when left free.
- A signal net that the input's router markers name in a short with VDD or
  VSS loses its wire and is routed again with the touched nets. The first
  round routed ``u_core_main/net9359`` again, the net of the ECO routes'
  short with VSS.

Patch stages
------------
.. list-table::
   :header-rows: 1

   * - step
     - first round (26 minutes)
     - second round (15 minutes)
   * - before
     - the ECO's extraction: 160 antenna nets, 51 slew and 14 capacitance
       violations
     - the first round's: 15 antenna nets, 9 slew and 2 capacitance
       violations
   * - antenna diodes and buffers
     - 191 diodes on 128 nets; buf_8 at 33 pins that diodes cannot mend
     - 211 diodes on 11 nets; 4 buffers
   * - buffers after drivers over 0.9 ns or capacitance
     - 41 drivers
     - 11 drivers
   * - clock buffers over 0.47 ns
     - none made stronger: the clkbuf_16 drivers of
       ``clknet_4_0__leaf_net82`` (0.470 ns) and ``clknet_4_15__leaf_net82``
       (0.510 ns)
     - the same two (0.470 and 0.513 ns)
   * - routing session
     - the first session stopped on DRT-1231 at ``net11879``, as in run
       ``route_nineteenth_pass``, and the second routed 265 nets with 457
       held: router markers 4,321 after iteration 0, then 896, 764, 183,
       71, 39, 39, 8, 7, 7, 7 and 7
     - 41 nets routed, 457 held: 741, 63, 84, 13, 13, then 7 for the last
       five iterations
   * - after, own extraction
     - clk_core -0.488 ns setup, +0.084 ns hold at ff; clk_axi +0.747 ns; 9
       slew and 2 capacitance violations; 15 antenna nets; no open net
     - clk_core -0.489 ns, +0.084 ns hold at ff; clk_axi +0.748 ns; 2 slew
       and 0 capacitance violations; 6 antenna nets; no open net

The 7 router markers left after both rounds are met1 spacing markers
between a held clock net and its neighbour, the same 7 as in run
``route_nineteenth_pass``. The short with VSS is gone.

Sign-off
--------
The verdict is ``SIGNOFF FAIL`` with 25 checks passed; failed: electrical;
open: antenna, slack. Electrical failed only on the stale pending row of
capacitance, since no pin is over its capacitance limit now; with that row
taken out (commit 64cb624), ``signoff run --only electrical,slack,antenna``
on the same build gave ``OPEN`` for all three, so the command's verdict on
this layout with the present rows is ``SIGNOFF OPEN``. The lock check was
not applicable in that build's folder, which has no lock beside it; it
passed in run ``route_nineteenth_pass`` and passes in CI.

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_nineteenth_pass``
     - this run
   * - setup, func, ss
     - -0.489 ns, 208 endpoints, 22.63 ns in all
     - -0.489 ns, 210 of 27,987 endpoints, 22.89 ns in all: 142 register
       endpoints on clk_core (worst from
       ``u_core_main/u_lookup.d_tag_syndrome[0][3]`` into
       ``u_core_main/core_req_ready``) and 68 clock-gate enables (worst
       -0.308 ns, gate copies of ``u_core_check/u_miss_buffer.g_entry[0]``);
       clk_axi +1.790 ns
   * - setup, tt and ff; shift
     - +2.631 and +3.784 ns; +3.137 ns
     - +2.631 and +3.783 ns; +3.137 ns
   * - hold, ss / tt / ff (both modes)
     - +0.327 / +0.151 / +0.076 ns
     - +0.328 / +0.171 / +0.084 ns
   * - electrical
     - 2 slew pins at ss (1.108 ns)
     - 2 slew pins at ss, SRAM inputs (``u_data_w1_even.u_macro/din0[28]``
       1.095 ns, ``din0[23]`` 1 ns); no capacitance pin
   * - antenna
     - 5 nets
     - 6 nets: ``net45``, ``net15954`` (5,852.77 against 400 on met2 at
       ``_980_/A``), ``net15210``, ``net16506``, ``net16551`` and
       ``net18318``
   * - routing, parasitics, LVS, DRC
     - fail: one open clock net, one short with VSS
     - pass: no router marker in the command's check, no open net, LVS
       clean (SRAMs as black boxes), 0 DRC markers (density not checked)
   * - clocks, IR drop, power
     - pass, pass, 158.02 mW
     - pass, pass, 158.04 mW
   * - cell area, wire (the command's figures, to five digits)
     - 833,550 um2, 5,404,700 um
     - 833,550 um2, 5,404,900 um

Per-clock slacks are read from the command's timing tables as in
runs/route_sixteenth_pass.rst.

Own checks
----------
Run by make signoff after the sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``, ``xcheck.py``, ``check_sdc.tcl``
     - pass: 8 of 8 chains shift, 11 control outputs known
   * - ``check_clock_slew.tcl``
     - fail at ss in both modes: 13 of 21,826 clk_core pins over 0.5 ns,
       worst 0.513 ns at ``clkbuf_leaf_75_net82/A``; clk_axi (0.431 ns) and
       ff (0.226 ns) pass
   * - ``check_clock_skew.tcl``
     - fail at ss in both modes: clk_core 1.031 ns, from the SRAM clock pin
       ``u_data_w0_odd.u_macro/clk1`` (4.840 ns) to
       ``u_core_check/u_miss_buffer.victim_tag[15]`` (5.871 ns); 0.410 ns at
       ff; clk_axi 0.212 ns at ss and 0.081 ns at ff pass
   * - ``check_trunks.tcl``
     - fail: 4,018 of 4,024 trunk nets, 3,482 of them with no met3 or met4
       wire; 110 segments narrower than the rule
   * - ``check_current_density.py``
     - fail: via4 up to 201% on 16 VDD and 14 VSS segments
   * - ``check_floorplan.tcl`` on the final database
     - fail (``fences``, listed): 1 core_checker cell outside its fence, 103
       other cells in core_checker and 284 in axi_checker

Each script also rejected its bad input in the same make run. The clock
skew of 1.031 ns is new against run ``route_seventeenth_pass`` (0.530 ns on
the older RTL); it was not traced back to the tree stage of run
``route_eighteenth_pass`` in this run.

Result
------
Routing, DRC, LVS and parasitics pass again, on the mended RTL: the open
clock net and the short with VSS of run ``route_nineteenth_pass`` are gone.
Setup (-0.489 ns), antennas (6 nets), slew (2 pins), clock-tree slew and
skew, trunks and via4 current density stay open, each on its pending row.
The picture is of the final database.

.. image:: route_twentieth_pass.png
