route_ninth_pass
================

A full rebuild on a new machine, from synthesis to GDS, the sign-off command
and the own checks, with the flow of commit b2e620a (the run's worktree held
the same files under other commit names). The run asks whether the changes
made after run ``route_eighth_pass`` remove its slew, antenna, npc.2,
clock-slew and current-density misses:

- buffers and inverters behind tie cells taken out (commit 29f8af3), and tie
  cells padded by a site on either side in every legalization (29f8af3,
  9000e80, 9c85e99);
- the clock port buffers at the core edge beside their ports (9000e80);
- repair on the global routes with the slow corner's layer resistance and
  capacitance raised by 30% and 15% and the kit's cut resistances, and with
  the scan case analysis lifted while slew and capacitance are repaired
  (9c85e99);
- antennas repaired once more on the detailed routes, and routed again
  (2ac52af, b16b25e, b2e620a);
- met5 straps at a quarter of the former pitch, 6.8 um (06558d5);
- clock gate copies with at most 6 registers within 120 um of
  half-perimeter, instead of 12 (5016b63).

Figures are at the slow corner (ss, 1.60 V, 100 C) in mode ``func`` unless a
line says otherwise.

Stages
------

Synthesis gave the same netlist as before (49,829 cells, the frozen RTL).
Placement removed 51 buffers and inverters behind tie cells. The tree was
built twice. With 12 registers a gate copy, 600 of 13,117 register clock pins
were over 150 ps at the typical corner on placement parasitics, all behind
copies driving 8 to 11 registers; with 6 registers, 60 were over, all but 4
behind copies whose registers spread over up to 336 um of half-perimeter;
with 6 registers within 120 um, 954 copies against 394, 4 were over (counted by
scripts/typical_clock_slew.tcl, a diagnosis session, on each tree's
database). The tree stage
ended at -0.272 ns on clk_core and +2.004 ns on clk_axi, hold +0.041 ns at
ff.

The global-route stage stopped once at its end: the filler placement filled
the sites beside 116 tie cells that the padding keeps free, and the placement
check stopped the stage (DPL-0033). The padding is now taken off before the
fillers go in (commit 28d5d39). With the first tree, that stage had reached
-1.027 ns; it and its routing were stopped to give the cores to the second
tree.

On the second tree the first global route left 51 overflowed gcell edges
(26.81% usage) and -1.587 ns on clk_core. The repair rounds on the routes read
-0.142 and -0.160 ns on their own estimate, but -1.571 and -0.781 ns once the
changed nets were routed again; with the antenna diodes (4,362, 1,989 in a
fence) the stage ended at -0.908 ns on clk_core, +0.210 ns on clk_axi, hold
+0.083 ns at ff. The slew misses that the repair found were 3,311 before it
and 459 on the second routes (3,320 and 477 in run ``route_eighth_pass``).

The first detailed routing took 76 minutes, its first 21 on 8 cores beside
another run: 81,117 violations after iteration 0, 46,785, then down to 1
after iteration 12; 302 nets broke the antenna rules. The antenna repair on
those routes then stopped the stage twice. First it routed the design
globally again and stopped on congestion (GRT-0232, seen in a session
started from the saved first routes, since the stage's log was overwritten);
it now runs with ``-allow_congestion`` (commit b16b25e). Then the placement
check failed on 4 diodes placed across a fence edge or in a fence of other
nets, which the legalizer does not move (DPL-0008; 7 when they were let join
the fence, commit 84c80f6); such diodes are now taken out (15 of them,
commit b2e620a). The rest of the stage then ran in a session of its own from
the saved first routes (``route_first.odb``), with the stage's script from
that point on: 1,317 diodes added, 5,679 in all, and a second routing in 40
minutes that left 1 violation after iteration 12, and 48 nets over the
antenna rules.

ECO trial
---------

The ECO stage (``make eco``, not in the chain) was tried on the first
detailed routes of this run, with the extraction of commit 3f84331, which
set the cut resistances through set_layer_rc; commit a02dc78 sets them on the
technology's cut layers as the sign-off command does, and was not tried.
On its own extraction it read -1.146 ns on clk_core before; the repair
changed 238 cells and reached -0.418 ns on its estimate, with 612 failing
endpoints before and 24 after. After routing the 671 changed nets again (1
router violation left), the extracted routes read -1.598 ns, and hold at ff
-0.066 ns. The worst path then runs through a split buffer that the repair
added (``split20999``, clkbuf_2), which drives 0.173 pF at 1.43 ns of slew:
the repair's estimate of a new net's wire was far shorter than its route.

Sign-off
--------

The sign-off command ran on the final database of the second routing and
was stopped after 26 minutes, once its routing and LVS checks had failed on
open nets; timing, electrical, DRC and the clock checks had not reported, and
the own checks were not run. Its lines up to then:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, equiv, crossings, coverage,
       grid, placement, macros, gatesim (24 of 24), mutants, rtl
     - pass; ``grid`` passes with the met5 straps at 6.8 um
   * - antenna
     - open: 48 nets, the first listed ``net15739`` on met2 at
       ``place13234/A`` (ratio 2,016.61 against 400); 311 nets in run
       ``route_eighth_pass``
   * - routing
     - fail, 3 of 9 items: 219 of 65,355 signal nets open, first among them
       ``clk_core`` (``input82/A`` does not reach the port), clock-balance and
       macro-clock nets; Min_Area 300 markers on met3 and 269 on met4, on
       clock nets; 1 met1 short between VDD and ``u_core_main/_00175_`` at
       (830.07, 1428.00); the pending met1 spacing row matched nothing
   * - lvs
     - fail, 10 of 12 items: the same 219 opens (clock leaf nets in 2 pieces)
       and the VDD short
   * - power, ir
     - error: the typical-corner SPEF that the command extracted has a net
       (``*50498``) with an empty ``*CONN`` section, and OpenSTA stops on it
       (STA-1670)

The opens come from the second routing: on the first routes ``clk_core``
carried 25.96 um of wire, ``clkhang_3_net`` 232.22 um and ``net16147``
477.94 um; after the second routing 1.19, 76.65 and 227.07 um (read from both
databases). The antenna repair's global routing had taken the non-default
rule off many clock nets (GRT-0273) before the router ran again. The repair
after routing is switched off in commit 43a0442, and run
``route_tenth_pass`` signs off the first routes.

Not checked
-----------

The first detailed routing's log was overwritten when make started the stage
again after its failure, so its iteration figures above come from the lines
read while it ran. The sign-off run was stopped before its timing,
electrical, DRC and clock checks, and the own checks did not run. The ECO
trial's database was not run through sign-off. The layout picture is of the
final database of the second routing.
