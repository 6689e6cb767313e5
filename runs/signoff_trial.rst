signoff_trial
=============

A trial of the stages after detailed routing and of the whole sign-off run,
on a database that was known to be unroutable. The global routes of run
``route_first_pass`` (flow of commit b6cf510, RTL 93e4639) were detailed
routed for two iterations only, then taken through ``flow/final.tcl``, the GDS
stream and ``signoff run`` with every check, to find what these stages need
before a real route reaches them. None of its layout figures describe the
design.

Detailed routing stopped by design after iteration 1::

   [INFO DRT-0199]   Number of violations = 49541.

The final stage took 12 s, the GDS stream 18 s (161 MB, every LEF cell found
in the GDS), and the sign-off run 58 minutes with 7 jobs, most of it in the
DRC deck (3,446 s). Every check ran to a verdict::

   SIGNOFF FAIL dhanbad_l1d (not signed off): 19 passed; failed: rtl, structure,
   routing, antenna, drc, lvs, slack, clocks, electrical, record

Findings that do not depend on the route, and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - action
   * - structure
     - 26 constant outputs not listed: ``axi_araddr[1:0]``, ``axi_awaddr[1:0]``,
       the burst types, lengths above bit 0 and sizes above bit 0
     - listed under ``[[allow]]`` with the reason (INCR bursts of one or two
       beats, 4 or 8 bytes, word-aligned addresses); ``--only structure``
       then passed 7 of 7
   * - rtl
     - 152 of 13,341 registers not paired with the RTL, all in the response
       slots of ``l1d_core_response``: synthesis had widened the 8 x 32-bit
       slot array into one 256-bit word (``bytes[0][0]`` to ``bytes[0][255]``),
       while the check reads it word by word (``bytes[7][31]``)
     - ``flow/synth.tcl`` maps arrays to registers word by word before
       synthesis; the netlist then holds ``bytes[0][0]`` to ``bytes[7][31]``
       (49,890 cells)
   * - record
     - ``runs/signoff.csv`` has no row for the design
     - the sign-off run of the routed design is run with ``--record``
   * - clocks
     - port skew 0.543 ns at the slow corner (at most 0.5) for one of 270
       port registers
     - left to the real route

The other failures (routing, antenna, DRC, LVS shorts and the SRAM-edge
faults, slack, electrical) follow from the unfinished route: 1,342 shorts and
454 wires on the tag SRAMs' inner met1, 1,382 antenna nets, -4.724 ns of setup.
The passing checks include bench, gatesim (24 of 24), equivalence, crossings
(5 of 5), coverage, mutants, grid, IR (static, ideal supplies at the met5 pins)
and power (131.96 mW).
