cts_first_pass
==============

The first clock trees and global route, built on the placed database of run
``place_first_pass`` (commit eb32c96 RTL) with the new stages ``flow/cts.tcl``
and ``flow/global_route.tcl``. Each attempt below was stopped or failed, and
each changed the flow before the next. The figures are at the slow corner
(ss, 1.60 V, 100 C) in mode ``func`` with placement parasitics, unless a line
says otherwise.

Clock port buffers
------------------

Placement had buffered the clock inputs like every other input, with a
``buf_2``. On the first tree the path to every register started with it::

   1.731    1.845 ^ input82/X (sky130_fd_sc_hd__buf_2)

Sized up to ``clkbuf_16`` before the tree was built, the tree builder chained
its delay buffers (more than 60 in series, each leaf of them driving 140 to
500 registers) and the latency reached 61.7 ns::

    61.730 source latency u_core_check/mb_query_line[4]$_DFFE_PP_/CLK ^
    54.388 setup skew

The buffers are now sized up after the tree is built.

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree is built and
hung on the nearest ungated register leaf afterwards. Each pin lies at a far
corner of its macro, and the nearest register is 94 to 1465 um away
(``u_data_w1_even.u_macro/clk1`` the farthest). Those wires are now buffered by
``repair_clock_nets -max_wire_length 400``. Left to the tree builder, the
macros get a tree of their own, and the latency balancing that follows made
setup worse (-3.276 ns against -2.630 ns before repair).

Legalization
------------

Two attempts stopped in detailed placement with ``DPL-0036``. The first tree
had dummy loads that could not be placed (``clkload*``); the tree is now built
with ``-dont_use_dummy_load``. The second time, 64 hold buffers
(``dlygate4sd3_1``) lay inside the core checker fence without joining it::

   [INFO DPL-0034] Detailed placement failed on the following 64 instances:
   [INFO DPL-0035]  hold16880

``join_fences`` now takes delay and tie cells as well as buffers and inverters
(383 cells joined a fence in the next attempt).

Electrical and timing
---------------------

After the tree and repair, 1,216 slew and capacitance violations remained.
The worst were SRAM write-mask and synchronizer reset pins at 4.05 ns of slew,
all on one ``conb_1`` tie cell with 39 loads spread over the die. Tie cells are
now split per load in the placement stage (``repair_tie_fanout``), and
``repair_design`` runs after the tree as well.

Setup before repair was -2.557 ns, on clock-gate enables: the gates are
clocked 2.4 to 3.1 ns ahead of the registers that launch their enables::

    4.654 source latency u_core_main/mb_store_be[2]$_DFF_P_/CLK ^
   -1.839 target latency u_core_main/u_store_buffer.g_entry[6].u_gate.u_cell/CLK ^

Timing repair brought it to the figures below. The project's clock scripts,
run on this database, found 47 clk_core and 8 clk_axi tree pins over 0.5 ns of
slew at the slow corner (worst 0.777 ns at the input of the buffer behind a
store-buffer FIFO gate) and a clk_core register skew of 0.774 ns. The RTL
instantiates the smallest clock gate (``sdlclkp_1``), and the gates are now
sized up to ``sdlclkp_4`` before the tree is built.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - setup before repair (ns)
     - setup after repair (ns)
     - hold after repair (ns)
   * - slow
     - clk_core
     - -2.557
     - -0.071
     - +0.152
   * - slow
     - clk_axi
     - +2.504
     - +1.232
     - +0.207
   * - fast
     - clk_core
     - +3.459
     - +3.604
     - +0.010
   * - fast
     - clk_axi
     - +7.182
     - +6.781
     - +0.022

Repair inserted 1,170 hold buffers, with the test inputs free, so that the
shift paths between scan flops are repaired too.

Global route
------------

Global routing with layer adjustments of 0.45, 0.35, 0.15 and 0.15 on met1 to
met4 did not converge. It was stopped after 14 of 50 extra iterations, about
20 minutes. A second run with two iterations spent its time disabling the
trunk rule net by net and restarting::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core_main\/u_store_buffer.g_entry\[3\].u_gate.gated_clk

It was stopped after 103 such warnings, so no overflow count or congestion map
was recorded. The layout picture of ``place_first_pass`` shows why: the logic
is packed into the checker fence (sized for 50% density of the synthesized
cells, before scan flops, tree and hold buffers) and into a blob at 60% density
in the middle, while much of the L stays empty. The next run places at a
density of 0.5, sizes the fence for 40%, and eases the met1 and met2
adjustments to 0.35 and 0.30.
