route_twenty_first_pass
=======================
``make signoff`` at commit db74f03 on the RTL of commit 70820aa, in a build
folder copied from that of run ``route_twentieth_pass``. Every stage through
the ECO kept its key. The two patch rounds ran again, because
``flow/patch.tcl`` changed, and each one's routing session wrote the same
routed DEF as in that run, byte for byte. After them, the new mend round,
GDS, the sign-off command and the own checks ran. Figures are at the slow
corner (ss, 1.60 V, 100 C) in mode ``func`` unless a line says otherwise.

Trace of the clock skew
-----------------------
Run ``route_twentieth_pass`` measured a clk_core skew of 1.031 ns. The
trace below ran on its databases, with sessions outside make: the clock
path of each end pin, stage by stage, and the sink groups of each driver.

- The spread was already there when the tree stage ended. On that stage's
  database, ``check_clock_skew`` with placement parasitics gives 0.894 ns.
  The balancing's own last round gave 0.929 ns, with its derates.
- The latest sinks were the registers of seven leaf buffers,
  ``clkbuf_leaf_177`` to ``181``, ``252`` and ``302`` (at 5.836 to 5.871 ns
  on the sign-off parasitics). The bulk of the 1,651 groups lay between
  4.90 and 5.16 ns.
- The seven leaves hang below ``clkbuf_6_35__f_net82_regs``. That buffer
  drove the leaves' delay chains and also one register,
  ``u_core_check/u_miss_buffer.victim_tag[18]``. It was the only such driver
  in either clock.
- The balancing puts delay cells ahead of the driver of each group of
  sinks. Here it put ``clkbal_914`` and ``clkbal_913`` (1.24 ns) ahead of
  that buffer, for its one register. Those cells also delayed the seven
  leaves, which had their own delay cells already. The correction rounds
  trim only a group's own nearest cell, one size a round, so the leaves
  stayed 0.8 ns late.
- The earliest pin, ``u_data_w0_odd.u_macro/clk1`` (4.840 ns), lay within
  the normal spread. The SRAM side was not the cause.

Mend round
----------
``make mend`` (``flow/mend.tcl`` through ``flow/patch.tcl``) on the second
patch round's routes, with that round's extraction:

- The tie cell ``u_reset_core_check/stage[0]$_DFF_PN0__14313`` joined the
  core_checker group. It moved from y = 1389.92 to 1387.19 um, inside the
  fence.
- ``victim_tag[18]`` moved to ``clkbuf_leaf_302_net82_regs``, 38.8 um
  away.
- The clk_core groups spanned 5.377 to 6.525 ns, derated. The target was
  the median group arrival, 5.578 ns, with a window of 0.2 ns.
- ``clkbal_914`` was taken out, and ``clkbal_913`` went from
  clkdlybuf4s50_1 to clkdlybuf4s25_1. Together these are 0.80 ns less
  ahead of the seven leaves.
- ``clkbal_2454`` was made smaller and ``clkbal_87`` was taken out, each
  above one late group.
- ``clkbal_3569`` (clkbuf_2) was put ahead of ``wire16340``, the group of
  the SRAM pin above, which was 0.201 ns early.
- One gate copy stays 0.204 ns after the target, with no delay cell above
  it. The expected clk_core span was 5.415 to 5.782 ns.
- clk_axi was left as it was (2.442 to 2.677 ns).
- Hold repair found no violation at either corner.
- The round touched 10 nets. The routing session routed them with 455 nets
  held. Router markers went 61, 9, 11, then 7 for every later iteration:
  the same 7 met1 spacing markers at held clock nets as before.
- The round's own extraction gave setup -0.489 ns and hold +0.084 ns at ff,
  6 antenna nets and 2 slew violations.
- The round took 13 minutes. The patch rounds took 22 and 13.

Sign-off
--------
The verdict is ``SIGNOFF OPEN``: 26 checks passed, the lock check among
them, and antenna, electrical and slack are open on their listed rows.

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_twentieth_pass``
     - this run
   * - setup, func, ss
     - -0.489 ns, 210 endpoints, 22.89 ns in all (68 clock-gate enables,
       worst -0.308 ns)
     - -0.489 ns, 94 of 27,987 endpoints, 12.88 ns in all: 69 register
       endpoints on clk_core (worst from
       ``u_core_main/u_lookup.d_tag_syndrome[0][3]`` into
       ``u_core_main/core_req_ready``, 11.06 ns in all) and 25 clock-gate
       enables (worst -0.163 ns, 1.82 ns in all); clk_axi +1.790 ns
   * - setup, tt and ff; shift
     - +2.631 and +3.783 ns; +3.137 ns
     - +2.565 and +3.719 ns; +3.137 ns
   * - hold, ss / tt / ff (both modes)
     - +0.328 / +0.171 / +0.084 ns
     - +0.328 / +0.171 / +0.084 ns
   * - electrical
     - 2 slew pins at ss (1.095 ns)
     - the same 2 pins, ``u_data_w1_even.u_macro/din0[28]`` (1.095 ns) and
       ``din0[23]`` (1 ns)
   * - antenna
     - 6 nets
     - the same 6 nets
   * - routing, parasitics, LVS, DRC
     - pass
     - pass: no router marker in the command's check, no open net, LVS
       clean (SRAMs as black boxes), 0 DRC markers (density not checked)
   * - clocks, IR drop, power
     - pass, pass, 158.04 mW
     - pass, pass, 158.03 mW

Per-clock slacks come from the command's timing tables, as in
runs/route_sixteenth_pass.rst. The fewer failing endpoints follow from the
seven leaves: they launch paths into the gate enables of
``u_core_check/u_miss_buffer``, and now launch 0.7 ns earlier.

Own checks
----------
.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``, ``xcheck.py``, ``check_sdc.tcl``
     - pass: 8 of 8 chains shift, 11 control outputs known
   * - ``check_clock_skew.tcl``
     - pass in both modes. clk_core: 0.328 ns at ss, from
       ``u_data_w1_even.u_macro/clk1`` (4.875 ns) to
       ``u_core_main/u_store_buffer.data[59]`` (5.203 ns), and 0.140 ns at
       ff. clk_axi: 0.212 ns at ss, 0.081 ns at ff. Its pending row is
       removed.
   * - ``check_floorplan.tcl`` on the final database
     - fail (``fences``, listed): every checker cell now lies in its fence
       (22,412 and 1,820). 103 other cells lie in core_checker and 284 in
       axi_checker, all antenna diodes whose nets reach no checker cell.
       9 of those in core_checker are on 7 nets of main-copy cells.
   * - ``check_clock_slew.tcl``
     - fail at ss in both modes, as before: 13 clk_core pins, worst 0.513 ns
       at ``clkbuf_leaf_75_net82/A``
   * - ``check_trunks.tcl``
     - fail: 4,018 of 4,024 trunk nets, 3,481 of them with no met3 or met4
       wire; 113 segments narrower than the rule
   * - ``check_current_density.py``
     - fail: via4 up to 201% on 16 VDD and 14 VSS segments

Each script also rejected its bad input in the same make run.

The flow at the cause
---------------------
Commit 4187c31 moves the two mends into the stages that made the misses:

- The placement stage calls ``join_tie_cells_to_fences`` before the
  legalizer.
- The tree stage calls ``unmix_clock_drivers`` before the skew balancing.

Both stages, and then global routing, ran in a separate build folder from
the global placement of run ``route_eighteenth_pass``, whose keys matched:

- Placement: 57 tie cells joined their loads' fence. The checker's reset
  tie cell moved from y = 1390.77 to 1387.19 um. ``check_floorplan`` passes
  every item: core_checker holds its 22,127 cells and axi_checker its
  1,789.
- Tree stage: ``victim_tag[18]`` moved to ``clkbuf_leaf_302_net82_regs``.
  The balancing's last round spread clk_core over 0.195 ns (0.929 ns in
  run ``route_eighteenth_pass``). ``check_clock_skew`` on the stage's
  database with placement parasitics passes: clk_core 0.299 ns at ss and
  0.122 ns at ff (0.894 and 0.362 ns before), clk_axi 0.193 and 0.084 ns.
  The stage's setup is -0.080 ns at ss (-0.225 ns before), and its hold
  +0.035 ns at ff, as before.
- Global routing: 65 overflowed gcell edges on the first route (55
  before). Setup after the two repair rounds and the antenna diodes is
  -0.974 ns (-0.905 ns before), with hold +0.058 ns at ff.

Detailed routing and the later stages have not run on this flow.

The picture is of the final database (``scripts/layout_picture.py`` on its
DEF; KLayout did not find the vias that the DEF names, so it draws the
wires and cells without them).

.. image:: route_twenty_first_pass.png
