patch_def_trials
================
The patch stage of commits 6a47ef9 to 2984cf5 and its variants, on the
ECO database of the chain. The first three tries of the table below ran in
a second checkout on the ECO database of run ``route_twelfth_pass``, at 7
router threads; the others in the main build, on the ECO stage that ``make
eco`` made again at commit a463a4f, whose edit session ran inside ``make
signoff`` at 6a47ef9 (the make run stopped in its routing session) and
whose routing sessions were then run by hand at 14 threads, each with its
own output name, from the same edit session's files. The ECO stage at a463a4f reproduced run
``route_twelfth_pass`` to the figure: 166 antenna nets, 0 router markers,
-0.522 ns clk_core setup, 22 slew and 7 capacitance violations on its own
extraction, in 79 minutes. No sign-off run was made. Figures are the
stage's own, with the kit's extraction rules at the slow corner (ss, 1.60
V, 100 C) in mode ``func``.

Why
---
The ECO stage routes the whole design again after its repairs, and the new
routes break the antenna rules, the slew and capacitance limits and setup
on other nets than the old ones (166 antenna nets, 22 slew and 7
capacitance pins, -0.522 ns in run ``route_twelfth_pass``). Every earlier
try at mending them on the final routes ran the router on the routed
database and lost clock nets (run ``route_thirteenth_pass``) or crashed
(run ``patch_held_trial``). The closing notes of the sign-off command's
help give a way: in a session read from a DEF, make each net that keeps its
wires special, route the changed nets and keep the rest.

The stage
---------
``flow/patch.tcl`` is the edit session, on the ECO database and the ECO's
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - edit
     - result (main build, same in the second checkout)
   * - antenna diodes, sized from the check's ratios
     - 239 diodes for 179 gate pins on 134 of the 166 nets
   * - buf_8 ahead of pins that 8 diodes cannot mend
     - 34 pins, 22 of them SRAM inputs (ratios up to 26,872 against a
       limit of at most 11,600)
   * - buf_8 after drivers of pins over 0.9 ns or over their capacitance
       limit
     - 26 drivers (22 pins over 0.9 ns, among them SRAM address pins, and
       the 7 SRAM read-data outputs over their limit)
   * - clock buffers whose loads see over 0.47 ns, made clkbuf_8 with a
       clkbuf_1 ahead
     - clkhang_8 (0.523 ns), clkhang_11 (0.504) and clkhang_13 (0.503);
       their edges moved by +0.004, -0.009 and -0.031 ns; three clkbuf_16
       nets (0.471 to 0.503 ns) left
   * - repair_design, repair_timing setup and hold
     - setup -0.491 ns on the repair's estimate (-0.522 before), 23 hold
       buffers; 6 slew and 7 capacitance violations on the estimate, whose
       changed nets keep the old routes' parasitics until routed
   * - touched nets (new pins, or a new, resized or moved cell)
     - 484 nets lose their wires

``flow/patch_route.tcl`` is the routing session: it reads the edit
session's DEF, holds nets as special wiring, routes and gives the held nets
their wires back. What it holds and how it routes was changed from try to
try:

.. list-table::
   :header-rows: 1

   * - try
     - held
     - result
   * - diodes only (134 nets), guides from a global routing in the session
     - every other net
     - router 7,641 markers after iteration 0, 67 after 12 (40 met1
       shorts, 27 spacing), each between a touched and a held net; the
       placement check then counted the held special wires over cells as
       blocked (DPL-0033, 43,040 cells), so it now runs after the release
   * - all edits, and the 744 nets with a li1 or met1 wire within 0.3 um
       of a new or changed cell routed too (1,147 nets)
     - every other net
     - 31,812 markers after iteration 0, 689 after 12: 641 between a
       touched and a held net, 29 between touched nets; dropped
   * - all edits (484 nets), guides of the edit session's global routing
       (read_guides)
     - every other net
     - 165 markers after 12 iterations; the 99 held nets that the markers
       name were freed and routed again, and the router stopped on 6 of
       them (DRT-0218, 172 pins not covered by guides, DRT-0215), with
       guides from their own wires and with guides from a global routing
       of their own alike; read_guides also made every later global
       routing of the session write the file's guides back onto all nets,
       so the stage now reads the touched nets' guides itself
   * - the same, main build, 14 threads, the router's refusal caught
     - every other net
     - 155 markers; 93 nets freed; the router refused 45 of them
       (DRT-0218); held again, the next router run in the same session
       stopped with DRT-0053 (updateGCWorker cannot find frNet): the
       router keeps its design between runs in one session, so a net that
       was special in its first run stays so to it
   * - all edits (484 nets), guides of the edit session for every net
     - the 5,626 clock nets only
     - 9,519 markers after iteration 0, 143 after 12 (136 met1 spacing, 7
       shorts; 138 between a held clock net and a signal net); then 23
       antenna nets (166 before) and no open route
       (``flow/route_opens.py``)
   * - all edits (484 nets), guides of the edit session for every net
     - nothing; the trunks' rule off while the router runs
     - 0 markers after iteration 12 (9,519 after iteration 0 in the run
       before, here 5,622 after iteration 6, then 879, 728, 78, 20, 20,
       0); 21 antenna nets; but 5 clock nets open by
       ``flow/route_opens.py``: clk_core, clknet_1_1_0_net82_regs,
       clknet_2_2_0_net82, clknet_5_0_0_net82_regs and
       clknet_leaf_46_net81, and the extraction of the result did not
       parse (STA-1670)
   * - the same, with the guides of every net that keeps its wire made
       along that wire (``guides_from_wire``)
     - nothing
     - 0 markers, 19 antenna nets, 81 nets open, the same 5 clock nets
       and clknet_3_6_0_net82_regs among them
   * - the same, with the 6 clock nets that the last two tries opened held
     - 6 clock nets
     - 0 markers after iteration 12 (5,811 after iteration 6), 19 antenna
       nets, no open route by ``flow/route_opens.py``; but the database,
       read from the DEF, is flat (none of the 62 module instances of the
       edit session's database), and the timer found none of its
       instances in the extraction (STA-1648; 8,404 drivers without
       parasitics), so its timing is not known; a copy of its wires into
       the edit session's database by ``odb.dbWireDecoder`` in Python
       failed, since the binding's ``getRect`` returns nothing
   * - the same, read from the edit session's database, not its DEF
     - 6 clock nets
     - 0 markers, 19 to 24 antenna nets (24), no open route by
       ``flow/route_opens.py``, no router crash; but 16 clock drivers
       without whole parasitics (clkbuf_2_2__f_net81, clkbuf_3_6_0_net82,
       five clkbuf_4 trunk drivers of net82, clkbuf_6_24__f_net82_regs and
       8 more), that is clock nets cut, as in run ``route_thirteenth_pass``;
       clk_core -0.633 ns setup, +0.238 ns hold, at ff +0.037 ns; clk_axi
       +0.567 and +0.081 ns; 118 slew and 0 capacitance violations
   * - the same, with each free clock net's guides over its whole box
       (``PATCH_CLOCK_GUIDES=box``)
     - 6 clock nets
     - 0 markers, 20 antenna nets, no open route by
       ``flow/route_opens.py``; 19 clock drivers without whole parasitics,
       so the cut clock nets do not come from their guides; -0.660 ns
       setup, +0.037 ns hold at ff, 118 slew and 0 capacitance violations
   * - the same, with the trunks' rule kept on while the router runs
       (``PATCH_KEEP_RULE=1``)
     - 6 clock nets
     - 0 markers after iteration 12 (11 after iteration 11), 27 antenna
       nets, but 65 nets open by ``flow/route_opens.py`` (clock nets among
       them) and 205 drivers without whole parasitics; -0.768 ns setup,
       -0.065 ns hold at ff
   * - every other net held, read from the edit session's database, as a
       first round for freeing in new sessions
     - every other net
     - 173 markers after iteration 12; then the router crashed writing its
       pin access points back (signal 11 in dbITerm::setAccessPoint), as
       in run ``patch_held_trial``
   * - the routes of the DEF form with 6 clock nets held, spliced into the
       edit session's database (``flow/patch_splice.tcl``: the DEF's NETS
       read in the reader's floorplan mode, which replaces each named net's
       wiring and keeps the 62 module instances)
     - 6 clock nets
     - the timer loaded the extraction: 16 drivers without whole
       parasitics, the same as in the form read from the database, so the
       cut clock nets are real; on ``clknet_3_6_0_net82`` the met3 link from
       the driver's pin at (859.51, 925.82) um to the east branch at
       873.77 um was gone, leaving ``clkbuf_4_13__f_net82`` unconnected.
       ``flow/route_opens.py``, which compares a net's wire length with its
       pins' span, does not see such a cut. -0.627 ns setup, 121 slew and
       0 capacitance violations
   * - read from the database, 450 more trunk nets held: every untouched
       net with the trunks' rule whose pins span 30 um or more
       (``PATCH_HOLD_TRUNK_UM``), since 15 of the 16 cut nets had 160 to
       950 um of wire
     - 456 nets
     - 11 markers after iteration 12 (met1 spacing between a signal net and
       a held leaf or trunk net); then the router crashed writing its pin
       access points back (signal 11 in dbITerm::setAccessPoint)
   * - read from the DEF, the 8 held nets of those markers left free
       (``PATCH_HOLD_FREE``), the routes spliced into the edit session's
       database
     - 448 nets
     - 0 markers after iteration 8, 17 antenna nets, no driver without whole
       parasitics; -0.624 ns setup, +0.098 ns hold at ff, 121 slew and 0
       capacitance violations. The slew misses sit on a few touched nets
       that the edit session's global routing, run with congestion allowed,
       detoured: net19617 has 8,756 um of guides, mostly met1 and met2, and
       7,425 um of wire (898 um on the ECO's routes), with 11.87 ns of slew
       at ``u_tag_w0.u_macro/din0[24]``; net16645 6,270 um (1,080 before)
   * - the same, and the 65 touched nets whose guides were over twice their
       pins' span given guides over their pins' box
     - 448 nets
     - 6,758 markers after iteration 0, 517 after 12 (398 shorts, 90
       spacing, VDD and VSS among the nets); stopped
   * - the same, and the touched nets' guides from a global routing in the
       routing session (``PATCH_FRESH_GUIDES``; it routed only the 559 nets
       without wires, with the held nets' wires as obstructions)
     - 448 nets
     - 0 markers, no driver without whole parasitics, 22 antenna nets, but
       -2.517 ns setup, 137 slew and 3 capacitance violations: the detours
       moved to other nets (net16497 198 um on the ECO's routes, 2,273 um
       here); dropped
   * - the edit session's guides, but for the 20 touched nets whose new
       guides were over twice their old wires' length (and 100 um longer),
       which get guides along their old wires with an L of met1 and met2
       guides to each pin off them (``guides_along_old_wire``); by ``make
       signoff`` at commit 2984cf5 before its repair default changed, the
       sign-off command run on it
     - 448 nets
     - 0 markers after iteration 12, 15 antenna nets, no driver without
       whole parasitics, 4 slew and 0 capacitance violations on the stage's
       extraction, but -0.640 ns setup (-0.491 ns on the repair's
       estimate). Sign-off: ``SIGNOFF OPEN``, 26 checks passed, routing,
       DRC and LVS clean; -0.640 ns at ss (37 of 27,865 endpoints, 12.67 ns
       in all), 15 antenna nets, 4 slew pins (worst 1.25 ns), 1 capacitance
       pin (27.91 fF against 27.56); the make run was stopped before the
       own checks. The worst path leaves the ECO's through cells that the
       edit session's setup repair had changed on the old routes' parasitics
   * - the same without the edit session's repair (``PATCH_REPAIR=0``, 262
       touched nets, 18 of them with guides along their old wires), first
       at 6 router threads outside make, then by ``make signoff`` at 14
       (run ``route_sixteenth_pass``)
     - 448 nets
     - the same figures both times on the stage's extraction: 0 markers, 14
       antenna nets, no driver without whole parasitics, -0.527 ns setup,
       4 slew and 0 capacitance violations; the chain's form since commit
       2984cf5 (runs/route_sixteenth_pass.rst)

The edit session took 11 minutes, each routing session 8 to 25 minutes at
14 threads. The trials of the second set (from the splice on) ran in the
main build on the edit session's files of commit 5c40691's form, each
routing session by hand with its own output name; the last two ran the
whole stage.

Result
------
No form of the first set of trials gave routes that keep every net whole
and pass the router: with the other nets held the router ends with
markers that it cannot mend (67 to 689, from the pins of the rerouted nets
against held wires), freeing those nets needs another router run in the
same session, which the router refuses (DRT-0218, DRT-0053), and with the
clock nets free and their rule off it cuts clock nets (5 to 16), as the
first patch stage did.

The second set found the cause of the cut nets: the router, free to move a
long trunk net's wire, rerouted a piece of it and left a branch unjoined.
Holding every untouched trunk net whose pins span 30 um or more, but for
the 8 that stood in the markers of the first such try, gave routes with no
marker and no cut net, from a session read from the DEF (read from the
database the router crashed), and the splice gives them to the
hierarchical edit database, whose extraction the timer loads. Touched nets
whose guides the edit session's global routing had detoured route along
their old wires. Without the edit session's timing repair, whose estimate
did not hold on the new routes, the stage keeps setup where the ECO left
it. Since commit 2984cf5 the stage is in the chain (final reads its
database), with that form as its default; run ``route_sixteenth_pass`` ran the
sign-off command on it.

The picture is of the routed database of the first set's last form (its
DEF, written afterwards in a session outside make); run
``route_sixteenth_pass`` has the picture of the form now in the chain.

.. image:: patch_def_trials.png
