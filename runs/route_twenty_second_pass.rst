route_twenty_second_pass
========================
``make eco`` at commit 58b4122, then ``make signoff`` at commit 742584c, on
the RTL of commit 70820aa, from an empty build folder on a new machine. The
two commits differ only in the mend round (``flow/mend.tcl`` and
``flow/patch_procs.tcl``), which no stage through the ECO reads. This is the
first run of the placement and tree stages of commit 4187c31 past global
routing. Figures are at the slow corner (ss, 1.60 V, 100 C) in mode ``func``
unless a line says otherwise.

SRAM output over its capacitance limit
--------------------------------------
A ``make signoff`` from a clean checkout of 58b4122 failed
``electrical:capacitance`` in both modes: ``u_tag_w1.u_macro/dout0[23]``
at 28.02 fF against its Liberty limit of 27.56 fF. No pending row covered
it. This run followed that flow through the second patch round, which had
the same inputs, and read the net there:

- On the second patch round's routes, with its extraction,
  ``report_check_types -max_capacitance -scenes slow -net`` on the pin's net
  gives 0.02802 pF against 0.02756 and marks it VIOLATED. The mend round's
  new reading (below) gives the same 28.02 fF.
- On the same database and parasitics, ``report_check_types
  -max_capacitance -violators`` and ``sta::max_capacitance_violation_count``
  list no pin. The patch rounds choose their capacitance buffers from that
  ``-violators`` list, and every stage's log line of capacitance violations
  comes from that count. Both rounds therefore printed 0, with this pin
  over by 0.46 fF. Why the list leaves it out was not traced.
- The mend round, the last to route, had no capacitance edit.

Commit 742584c gives the mend round one: it reads every connected SRAM
output with ``report_check_types -net`` on its own net and compares the
load itself. It then puts a buf_8 after each output over 90% of its limit
(``MEND_CAP_SHARE``). The patch rounds are unchanged.

Stages
------
.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 1 + 19 + 1 min
     - 50,573 cells; placed setup -0.545 ns with ideal clocks (TNS
       -2.12 ns), clk_axi +4.084 ns, stage C +0.266 ns, as in run
       ``route_eighteenth_pass``
   * - tree
     - 7 min
     - setup -0.080 ns, hold +0.035 ns at ff, as in the trial of 4187c31
       (runs/route_twenty_first_pass.rst)
   * - global routing
     - 22 min
     - 65 overflowed gcell edges on the first route; setup -0.974 ns,
       clk_axi +0.401 ns, hold +0.058 ns at ff after the repairs
   * - detailed routing
     - 42 min
     - 0 violations
   * - ECO
     - 53 min
     - setup -0.600 ns before, -0.345 ns on its estimate, -0.575 ns on its
       new routes; 171 antenna nets; 13 slew and 16 capacitance violations
   * - first patch round
     - 26 min
     - 222 diodes on 136 nets, 36 buffers at pins, 29 buffers after drivers
       (16 of them SRAM outputs over their capacitance limit); 266 touched
       nets; 18 antenna nets and 6 slew pins left; setup -0.579 ns
   * - second patch round
     - 16 min
     - 241 diodes on 14 nets, 4 buffers at pins, 6 buffers after drivers;
       34 touched nets; 2 slew pins left; setup -0.579 ns
   * - mend round
     - 15 min
     - see below; setup -0.532 ns, hold +0.085 ns at ff, 4 antenna nets
   * - final and GDS
     - 1 min
     - no GDS warning

Each routing session ended with 10 router markers, all met1 spacing between
a held clock net and a neighbour (the routing session holds 458 nets).

Mend round
----------
- No tie cell left its fence and no sink hung on a driver of other tree
  cells, since the placement and tree stages now mend both.
- clk_core groups spanned 5.363 to 5.808 ns, derated, against a target of
  5.560 ns. ``clkbal_87`` (clkbuf_2) was taken out above one late group.
  clk_axi (2.440 to 2.686 ns) was left as it was.
- Capacitance: of the 416 connected SRAM outputs, 10 were over 90% of
  their limit, from 25.01 to 28.02 fF: ``u_data_w1_odd.u_macro/dout0[10]``
  and nine outputs of ``u_tag_w1.u_macro``, ``dout0[23]`` among them. Each
  got a buf_8 beside its pin.
- Hold repair at both corners.
- The round touched 24 nets.
- Setup went from -0.579 to -0.532 ns on the round's own extraction. The
  SRAM outputs now drive one buffer input each.
- A reading session on the round's database and extraction, outside make,
  found 16 SRAM outputs over 80% of the limit, the highest
  ``u_tag_w1.u_macro/dout1[24]`` at 24.62 fF (89%).

Sign-off
--------
The verdict is ``SIGNOFF OPEN``: 26 checks passed, the lock check among
them, and antenna, electrical and slack are open on their listed rows.
Capacitance passes in both modes.

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_twenty_first_pass``
     - this run
   * - setup, func, ss
     - -0.489 ns, 94 endpoints, 12.88 ns in all
     - -0.533 ns, 71 of 27,988 endpoints, 8.60 ns in all: 39 register
       endpoints on clk_core, worst from the port ``core_req_op[0]`` into
       ``u_core_main/rq_reissue`` (-0.533 ns) and ``core_req_ready``
       (-0.526 ns), and 32 clock-gate enables of
       ``u_core_check/u_miss_buffer`` (worst -0.174 ns); clk_axi
       +0.669 ns
   * - setup, tt and ff; shift
     - +2.565 and +3.719 ns; +3.137 ns
     - +2.680 and +3.822 ns; +3.176 ns
   * - hold, ss / tt / ff (both modes)
     - +0.328 / +0.171 / +0.084 ns
     - +0.309 / +0.166 / +0.084 ns
   * - electrical
     - 2 slew pins at ss; capacitance passes
     - 2 slew pins at ss, SRAM inputs ``u_data_w1_even.u_macro/din0[30]``
       (1.072 ns) and ``u_data_w0_even.u_macro/din0[29]`` (1.064 ns);
       capacitance passes
   * - antenna
     - 6 nets
     - 4 nets: ``net14345`` on met2 at ``patch_antenna_buffer20744/A``
       (1,244.40 against 400), ``u_core_main/config_wdata[29]`` on met1
       (428.83), ``net16558`` on met4 at
       ``u_data_w1_even.u_macro/din0[26]`` (14,879.33 against 3,312.80)
       and ``net16636``
   * - routing, parasitics, LVS, DRC
     - pass
     - pass: no router marker in the command's check, no open net, LVS
       clean (SRAMs as black boxes), DRC clean (density not checked)
   * - clocks, IR drop, power
     - pass, pass, 158.03 mW
     - pass, pass, 157.97 mW

The per-clock and per-kind split of the failing endpoints comes from the
command's timing tables and its setup report.

Own checks
----------
.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``, ``xcheck.py``, ``check_sdc.tcl``
     - pass
   * - ``check_clock_skew.tcl``
     - pass in both modes: clk_core 0.356 ns at ss and 0.143 ns at ff,
       clk_axi 0.222 and 0.084 ns
   * - ``check_clock_slew.tcl``
     - fail at ss in both modes: 13 clk_core pins, worst 0.518 ns at
       ``clkbuf_leaf_73_net82/A``
   * - ``check_trunks.tcl``
     - fail: 4,004 of the 4,014 trunk nets, 3,465 of them with no met3 or
       met4 wire; 108 segments narrower than the rule
   * - ``check_current_density.py``
     - fail: via4 up to 201% on 16 VDD and 14 VSS segments
   * - ``check_floorplan.tcl`` on the final database
     - fail (``fences``, listed): no checker cell lies outside its fence
       (22,412 and 1,820); 126 other cells lie in core_checker and 280 in
       axi_checker, which were not traced this run

Each script also rejected its bad input in the same make run.

The picture is of the final database (``scripts/layout_picture.py`` on its
DEF; KLayout did not find the vias that the DEF names, so it draws the
wires and cells without them).

.. image:: route_twenty_second_pass.png
