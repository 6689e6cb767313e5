route_twelfth_pass
==================
The ECO stage of commit d3a77bc on the first detailed routes of run
``route_ninth_pass`` (the routes that runs ``route_tenth_pass`` and
``route_eleventh_pass`` started from), then GDS, the sign-off command and the
own checks, all by ``make signoff``; every stage up to the first detailed
routes kept its key. The run asks whether the ECO, now with the trunks' rule
off while it routes globally and with one routing of the whole design from
no wire after its repairs, keeps what its repairs gain. Figures are at the
slow corner (ss, 1.60 V, 100 C) in mode ``func`` unless a line says
otherwise.

ECO stage
---------
The stage took 75 minutes, about an hour of them in the detailed router on
14 threads.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before, own extraction
     - clk_core -1.146 ns setup; +0.068 ns hold at ff; 36 slew and 7
       capacitance violations; 302 antenna nets
   * - antennas on the detailed routes
     - 395 violations on 302 nets; 1,317 diodes added (5,679 in all), 328 of
       them in a fence, none across a fence edge; no clock net lost its
       rule in global routing (5 did in run ``route_eleventh_pass``)
   * - electrical repair
     - 24 cells resized, 3 buffers in 67 nets
   * - setup repair (unbuffer, size up, pin swap, buffer)
     - 266 cells sized up, pins swapped on 113, no buffer inserted;
       -0.418 ns on the repair's estimate, 24 failing endpoints of 612
   * - hold repair, margin 0.1 ns
     - 135 buffers; +0.100 ns at ff on the estimate
   * - npc.2
     - 147 and2_0 cells made and2_1
   * - routing from no wire
     - 63,706 nets lost their wires and 3,665 trunks got their rule back;
       router violations 80,934 after the first iteration, then 47,227,
       44,641, 10,567, 2,474, 666, 295, 192, 49, 32, 1, 1 and 0 after
       iteration 12; 5,412,017 um of wire (5,415,145 um before)
   * - after, own extraction
     - clk_core -0.522 ns setup, +0.346 ns hold; clk_axi +0.519 and
       +0.445 ns; at ff clk_core +3.662 and +0.093 ns, clk_axi +6.595 and
       +0.097 ns; 22 slew and 7 capacitance violations; 166 antenna nets;
       no open route found by flow/route_opens.py

The repair's estimate and the routes after it agree within 0.104 ns on
clk_core, where routing only the changed nets had lost 1.2 to 2.3 ns (the
ECO trial of run ``route_ninth_pass`` and run ``route_eleventh_pass``).

Sign-off
--------
The verdict is ``SIGNOFF FAIL`` with 23 checks passed; failed: routing, drc,
lvs; open: antenna, slack, electrical. Routing, DRC and LVS failed only on
pending rows that no longer match anything: the met1 short and the npc.2
markers are gone, and those rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - run ``route_tenth_pass``
     - this run
   * - setup, func, ss, clk_core
     - -1.146 ns, 490 of 27,865 endpoints, 101.3 ns in all
     - -0.522 ns, 51 of 27,865 endpoints (46 register inputs, 5 clock-gate
       enables), 11.57 ns in all
   * - setup, func, ss, clk_axi
     - +1.713 ns
     - +1.415 ns
   * - setup, func, tt / ff, clk_core
     - +2.393 / +3.669 ns
     - +2.506 / +3.662 ns
   * - setup, func, tt / ff, clk_axi
     - +5.623 / +7.121 ns
     - +5.417 / +6.967 ns
   * - setup, shift, ss / tt / ff
     - not recorded
     - +2.911 / +8.307 / +10.323 ns
   * - hold, ss / tt / ff, clk_core (both modes)
     - +0.310 / +0.132 / +0.068 ns
     - +0.346 / +0.168 / +0.093 ns
   * - hold, ss / tt / ff, clk_axi (both modes)
     - +0.310 / +0.150 / +0.090 ns
     - +0.430 / +0.192 / +0.097 ns
   * - slew over 1 ns, ss
     - 36 pins, worst 1.364 ns
     - 22 pins, worst 1.409 ns (``u_core_check/place9738/A``)
   * - capacitance
     - 7 pins at ss, 6 at tt and ff, worst 78.71 fF
     - 7 at ss and tt, 6 at ff, worst 80.21 fF against 27.56 fF
       (``u_data_w1_even.u_macro/dout1[7]``)
   * - antennas
     - 302 nets
     - 166 nets, first listed ``net15560`` on met2 at ``place12571/A``
       (ratio 690.45 against 400)
   * - router check, DRC, LVS
     - 1 met1 short (VDD); 6 npc.2 markers; the short
     - clean; 0 DRC markers (density not checked by the command); clean
   * - clock checks, IR drop, power
     - pass, pass, 156.54 mW
     - pass (skew 0.488 ns, port skew 0.154 ns), pass (0.32 mV), 156.58 mW
   * - cell area, utilization as the command counts it
     - 821,828 um2
     - 827,606 um2, 37.59% of the core

Per-clock slacks are the worst setup and hold checks whose endpoint is
clocked by that clock, read from the command's timing tables
(``timing/MODE/CORNER/sta.tsv``); a clock gate's enable counts under its
clock. No output or input budget fails. The worst setup path runs from
``u_core_check/u_miss_buffer.victim_state[1]`` into
``u_core_check/u_sequencer.victim_tag[17]``, in the checker copy; the
clock-gate enables are the miss buffer's entry-1 gate copies in the checker,
from ``u_core_check/lookup_address[10]``, at -0.050 ns.

Own checks
----------
Run by make signoff after the sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_shift.py``, ``xcheck.py``, ``check_sdc.tcl``
     - pass: 8 of 8 chains shift, 11 control outputs known
   * - ``check_clock_skew.tcl``
     - pass in both modes: clk_core 0.525 ns at ss and 0.203 ns at ff,
       clk_axi 0.246 and 0.089 ns (0.498 and 0.250 ns at ss in run
       ``route_tenth_pass``)
   * - ``check_clock_slew.tcl``
     - fail at ss: 14 clk_core pins over 0.5 ns, worst 0.523 ns at
       ``wire16130/A``; clk_axi (0.472 ns) and ff pass (18 pins, 0.516 ns
       in run ``route_tenth_pass``)
   * - ``check_trunks.tcl``
     - fail: 3,650 of 3,665 trunk nets, 3,138 of them with no met3 or met4
       wire (3,645 and 3,137 in run ``route_tenth_pass``)
   * - ``check_current_density.py``
     - fail: via4 up to 201% on 16 VDD and 14 VSS segments near (2027, 300)
       um, as before; met4 71%; the other layers pass
   * - ``check_floorplan.tcl`` on the final database
     - fail (``fences``, listed): 107 cells in core_checker and 261 in
       axi_checker that are not checker cells (93 and 243 before; not
       traced)

Each script also rejected its bad input in the same make run.

Not checked
-----------
The antenna nets left after the routing from no wire were not repaired: a
second repair would need a second routing of about an hour. The layout
picture is of the final database.

.. image:: route_twelfth_pass.png
