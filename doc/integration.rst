Dhanbad-L1D integration
=======================

Dhanbad-L1D is delivered as one hard block, ``dhanbad_l1d``, on sky130hd. It is
an L-shaped outline with eight SRAM macros inside, two asynchronous clock
domains and a lockstep checker in each. Its ports and registers are specified in
the Dhanbad-L1D interface, and its structure in the Dhanbad-L1D specification.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
     - built by
   * - GDS
     - routed layout of the whole block, streamed from the final DEF with the
       cell and SRAM layouts of the PDK
     - ``make gds`` (``final.gds``)
   * - DEF
     - placement, routes and pins of the final database
     - ``make final`` (``final.def``)
   * - netlist
     - gate-level Verilog of the final layout, scan chains included
     - ``make final`` (``final.v``)
   * - SPEF
     - parasitics extracted from the routed block, one file for each corner
       (ss, tt and ff)
     - the sign-off command, run by ``make signoff``
   * - SDC
     - constraints of modes ``func`` and ``shift``, with the derates below
     - written by hand, not built
   * - LEF abstract
     - outline, pins, obstructions on met1 to met4, supply pins on met5
     - not built yet
   * - Liberty
     - timing model of the block at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - not built yet

The flow runs from synthesis to GDS, and the pin positions are those of the
final DEF. The block is not signed off. In the sign-off run of
``route_twenty_first_pass``, on the RTL of commit 70820aa, setup at the slow
corner on extracted parasitics misses by 0.489 ns on ``clk_core`` (94
endpoints, TNS -12.88 ns, clock-gate enables included) and passes on
``clk_axi`` (+1.790 ns) in mode ``func``. Mode ``shift`` passes (+3.137 ns),
hold passes in both modes at every corner (worst +0.084 ns), and no port
budget fails. The antenna and electrical checks of that run are also open.

Outline and pins
----------------

The block is a square of side S with its north-east quadrant removed. The
floorplan of run ``route_eighteenth_pass`` fixed S at 2780.16 um, with the
cells and macros at 46.04% of the L's area. The notch is
left for the embedded-flash controller. The block has no shapes in it on any
layer, and the abstract describes the L with an ``OVERLAP`` shape inside the S by
S bounding box so that the notch can be used at the top level.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``core_*``, ``clk_core``, ``rst_core_n``
     - west, south half
   * - ``axi_*``, ``clk_axi``, ``rst_axi_n``
     - south, west half
   * - ``sm_*``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north edge of the west arm
   * - power and ground
     - met5 straps across the block

Signals inside the block use met1 to met4, and its power grid uses met4 and
met5. The abstract obstructs met1 to met4 over the whole L, so top-level signals
are routed around the block. The order of the pins along each edge is the one in
the final DEF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - 13.333 ns (75 MHz)
     - 40 ns (25 MHz)
     - 0.4 ns
     - 0.05 ns
   * - ``clk_axi``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.6 ns
     - 0.05 ns

The two clocks are asynchronous to each other, and the block needs no phase
relation between them. The uncertainties hold the jitter of the incoming clocks.
Each clock drives its own tree from its pin, with skew within a domain of at
most 0.6 ns (0.328 ns on ``clk_core`` and 0.212 ns on ``clk_axi`` at the slow
corner in run ``route_twenty_first_pass``). The SRAM macros are clocked by
``clk_core``.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are active low. They may be asserted and
released at any time, because assertion is asynchronous and release is
synchronized inside the block. Each must be held low for at least 100 ns,
whether it is asserted alone or with the other, and there is no required order
between them. The length is the round trip of the crossing handshake, derived
in the specification. The crossings are in use again 165 to 195 ns after the
release of a core reset alone, 240 to 260 ns after an AXI reset alone, and up to
300 ns after both.

A core reset alone discards the cache content and takes the cache out of use for
256 ``clk_core`` cycles after release. An AXI reset alone keeps the cache
working, and every AXI transaction that had no completion is sent again
afterwards. ``rst_axi_n`` must therefore also reset the AXI interconnect and the
slaves behind it, so that no response to a transaction sent before the reset
arrives after it. Because of the repeat, an uncached access can reach its slave
twice across an AXI reset, so a slave with read or write side effects must
tolerate a repeated access.

Constraints
-----------

The SDC holds one file set for each mode, arranged by clock and interface. Mode
``func`` sets ``scan_mode`` and ``scan_en`` to 0, and mode ``shift`` sets both
to 1. Timing is closed at ss_100C_1v60 for setup, and hold is closed at
ss_100C_1v60 and at ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - derate
     - late
     - early
   * - standard cells, clock paths
     - 1.11 (5% OCV and 6% aging)
     - 0.95 (5% OCV)
   * - standard cells, data paths
     - 1.11 (5% OCV and 6% aging)
     - 0.92 (5% OCV and 3% aging)
   * - nets
     - 1.05
     - 0.95
   * - SRAM macros, typical view only
     - 1.16 (10% and 6% aging)
     - 0.87 (10% and 3% aging)

The same derates are applied to setup and hold, which only tightens each check.
Maximum transition is 1.0 ns on data nets and 0.5 ns on clock paths.

Port delays count from the mean clock arrival at the block's registers. They
apply in both modes, and each minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - driver
     - load
   * - ``core_*``
     - ``clk_core``
     - 5.3 ns
     - 5.3 ns
     - ``sky130_fd_sc_hd__buf_2``
     - 10 fF
   * - ``axi_*``
     - ``clk_axi``
     - 10 ns
     - 10 ns
     - ``sky130_fd_sc_hd__buf_2``
     - 20 fF
   * - ``sm_*``
     - ``clk_core``
     -
     - 7.3 ns
     -
     - 10 fF
   * - ``scan_in``, ``scan_out``, chains 0 to 3 and 4 to 7
     - ``clk_core``, ``clk_axi``
     - half the period
     - half the period
     - ``sky130_fd_sc_hd__buf_2``
     - 10 fF

Every output is driven from a register, and no path runs from an input port to
an output port. The paths between the two clock domains inside the block are
bounded by ``set_max_delay -ignore_clock_latency`` of 13.333 ns with
``set_false_path -hold``, each with its reason in the SDC. The reset pins are
bounded by 13.333 ns in the same way, and mode ``shift`` holds both resets
high.

Scan
----

Scan is full, on eight chains. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the
chains on ``clk_core``, and ``scan_in[7:4]`` and ``scan_out[7:4]`` those on
``clk_axi``. In shift both clocks run at 25 MHz with ``scan_mode`` and
``scan_en`` high. ``scan_mode`` sends both resets straight from their pins,
deselects every SRAM and is static. ``scan_en`` opens every clock gate. The
chains stitched in placement of run ``route_eighteenth_pass`` hold 2,780 or
2,781 flip-flops on ``clk_core``, and 511 or 512 on ``clk_axi``.

Power
-----

The supply pins are the met5 straps of the block's grid. Static IR drop inside
the block is held within 2% on each rail from those pins, with each SRAM counted
at 5 mW. The drops of the top-level grid and of the block add, so the top level
must deliver each supply to the block's met5 straps within the chip's own budget
less this 2%.

What integration must provide
-----------------------------

- ``clk_core`` at 75 MHz and ``clk_axi`` at 50 MHz with their jitter inside the
  setup uncertainties above, and both at 25 MHz in shift.
- Each reset held low for at least 100 ns, and ``rst_axi_n`` also resetting the
  AXI interconnect and slaves.
- ``scan_mode`` and ``scan_en`` tied low in functional operation.
- A core that keeps the tags of outstanding loads and configuration reads
  unique, holds a request unchanged while ``core_req_ready`` is low, and takes a
  response in the cycle it is given.
- An AXI4 slave side that accepts 2-beat ``INCR`` bursts of 8 bytes and single
  beats of 4 bytes, with IDs 0 to 7. ``axi_rready`` and ``axi_bready`` fall
  while the crossing FIFO behind them holds three of its four entries.
- A safety manager that counts ``sm_ecc_corr`` and ``sm_ecc_uncorr`` pulses of
  one ``clk_core`` cycle, one for each error found on a read, which can come in
  consecutive cycles. It must treat any value of ``sm_mismatch`` other than
  2'b01 as a mismatch. A mismatch stays set until the reset of the domain that
  raised it, so an AXI-domain mismatch is not cleared by a core reset alone.
- The notch left free for the embedded-flash controller, top-level signals
  routed around the block, and the supply delivered to the met5 straps within
  the budget above.
- The input drivers and output loads of the port table, or a new timing run if
  the real ones are stronger loads or weaker drivers.
