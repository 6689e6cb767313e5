Dhanbad-L1D design review
=========================

The plan was reviewed before the RTL was written, and the findings below are the
result. Each finding is stated as a request sequence or layout that went wrong
under the plan, and each was fixed in the plan before design work started.
Severity is high for lost or wrong data, an unreported error, a deadlock or a
layout that cannot be built, and medium for a bound or budget that was wrong
but had not yet failed.

The last columns name the runs that cover each row and their state. Bench runs
are named by their ``+test`` name. The bench status changes with each RTL fix,
so it is kept in the README rather than here.

Every bench run starts the two clocks with a random phase and fails if
``sm_mismatch`` is ever other than 2'b01.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 18 12

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - 1
     - Byte stores to words X, Y and X drain back to back. The third drain
       reads X before the first drain's write lands, merges into the old word
       and loses the first store behind valid check bits.
     - high
     - Each drain read is compared with every older entry still in the
       syndrome, merge and write stages, and the youngest match replaces the
       read data. Entries stay visible to loads until a later read returns
       their write.
     - ``hazards``, ``make model`` (pipeline model)
     - see the README for the bench, model passes
   * - 2
     - With the store buffer full and port 0 taken by a fill, the drain steals
       port 1 from a load hit, which then answers a cycle late. At
       ``MISS_DEPTH`` = 2 with every slot held by a waiting load and fills
       waiting for write-back entries, nothing moves.
     - high
     - Nothing stalls after stage A, admission reserves room in the store
       buffer, replay queue and response slots for every request in stages A
       to D, misses without an entry wait in the replay queue, ready drops for
       a cycle to give the drain a port, and the drain may use an idle port 0.
     - ``hazards``, ``misses``, ``workload`` (``load_latency_max_cycles``),
       ``make model`` (pipeline model deadlock check)
     - see the README for the bench, model passes
   * - 3
     - During a fill the old tag is still valid, so a load of the old line gets
       a word of the new one with a clean syndrome, and a store to the old line
       drains into the new one. A fill that retires between stages B and D
       leaves a load with no entry to wait on.
     - high
     - Replacement runs in a fixed order. The victim tag is invalidated first,
       the stores for the victim are waited for, then the victim is read, the
       rows are written and the new tag comes last. Entries stay visible until
       a later read returns their write.
     - ``hazards``, ``make model`` (message model)
     - see the README for the bench, model passes
   * - 4
     - A load of a word that is written on port 0 at the same edge, or any
       lookup of a set whose tag is being written, reads an undefined word on
       port 1 and gives a false miss, wrong bytes or a false error.
     - medium
     - The lookup compares its row with the port-0 write of that edge and takes
       word and check bits from the writer's register.
     - ``hazards``
     - see the README
   * - 5
     - A drain merges into a word with a double error and re-encodes it as
       good. A victim read on port 0 is not decoded. A flipped tag bit makes a
       dirty line miss, and a stale copy is filled into the other way.
     - high
     - Every read path decodes. A tag with a nonzero syndrome gives neither hit
       nor miss and the access is replayed after the tag is rewritten. A drain
       over an uncorrectable word writes a code that stays uncorrectable.
     - ``errors``
     - see the README
   * - 6
     - A fill lands after the disable sweep has passed its set and is never
       written back. An uncached load reaches AXI ahead of an earlier uncached
       store to the same address.
     - high
     - Enable and disable wait for empty buffers, and disabling writes back and
       invalidates every line. Uncached accesses are issued one at a time, and a
       load waits for the responses of earlier uncached stores.
     - ``config``, ``ordering`` (with reads answered first)
     - see the README
   * - 7
     - A bit flipped in the main rdata FIFO reaches both lockstep copies alike,
       is written with valid check bits and is never reported.
     - high
     - The read words of both FIFO copies are compared on every read.
     - ``tests/run_faults.sh`` (a FIFO storage bit flipped in each direction)
     - passes
   * - 8
     - An AXI edge falls between the sampling instants of the two synchronizer
       copies of one pointer. The copies step 0, 1, 2 and 0, 2, 2, which no
       one-cycle shift reconciles, and normal traffic raises a mismatch.
     - high
     - The synchronized pointers are compared in binary. A difference of more
       than one count, or one that lasts two consecutive cycles, is a mismatch.
     - every bench run, ``reset_core``, ``reset_axi``, ``reset_random``,
       ``reset_sweep``, ``random``, ``tests/run_faults.sh`` (stuck synchronizer
       bit)
     - see the README for the bench, fault runs pass
   * - 9
     - Every face of every macro has signal pins. A macro flush with the west
       edge or the notch loses pins, and two macro rows in the arm leave about
       150 um of channel for about 370 nets.
     - high
     - No macro touches an edge or the notch, every face with pins has a
       channel sized at half the met2 and met4 tracks, and the arrangement is
       fixed inside the 46% outline.
     - floorplan run (net count and width of each channel in
       ``floorplan_channels.txt``), global routing of runs ``route_first_pass``
       and ``route_second_pass``
     - net counts recorded. Global routing left 8,149 overflowed gcell edges
       in run ``route_first_pass``, not in the macro channels but in the
       main logic packed beside the notch corner and in gcells that the macros
       filled. With macro faces aligned to the gcells and routability-driven
       placement, run ``route_second_pass`` leaves 84 at 32% usage
       (runs/route_second_pass.rst), and run ``route_third_pass`` 77 at 32%.
       Those routes went round congestion that the layer adjustments made;
       at lower adjustments run ``route_fourth_pass`` leaves 52 at 26% on
       its first route (runs/route_fourth_pass.rst), and run
       ``route_fifth_pass`` 144 at 27%, 94 of them on met4, where the clock
       nets of its isolation buffers go. With the gates back on the clock,
       run ``route_seventh_pass`` leaves 50 at 26.57%
       (runs/route_seventh_pass.rst), and run ``route_ninth_pass``, with
       954 clock gate copies against 394, 51 at 26.81%
       (runs/route_ninth_pass.rst). Open while any overflow is left
   * - 10
     - The plan gave stage C 4 ns. The falling edge, derated macro delay, wire,
       uncertainty, scan-flop setup and clock derate leave 3.4 ns, and 2.8 ns if
       the macro clocks arrive late.
     - medium
     - Stage C is placed beside each way's macros, the macro clocks arrive no
       later than the stage-C registers, and the budget is restated in the
       specification.
     - stage-C report of the placement run, clock arrival report after clock
       tree synthesis (``scripts/check_clock_skew.tcl``)
     - stage C passes at placement with +0.090 ns in run
       ``route_third_pass`` (+0.235 ns in ``route_first_pass``, +0.325 ns in
       ``place_first_pass``). After the tree the far macro clock pins arrive
       last, up to 5.12 ns against 3.36 ns in run ``route_first_pass``, and
       at 4.40 to 5.10 ns against 3.92 to 4.43 ns for the registers on leaf
       buffers in run ``route_fifth_pass`` (slow corner, placement
       parasitics, no derates), so the rule that macro clocks come no later
       than the stage-C registers is not met. With the skew balanced after
       the tree, the clk_core pins of run ``route_seventh_pass`` lie within
       0.555 ns at the slow corner on the sign-off parasitics, and the
       earliest of them is a macro clock pin (``check_clock_skew``); each
       macro against its own stage-C registers has not been compared. Open

Second reading
--------------

The plan with these fixes was read a second time, and five more cases were
found and fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 18 12

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - C1
     - All miss-buffer entries are busy and store X = 1 waits in the replay
       queue. An entry frees, a younger store X = 2 allocates it first, and the
       replayed older store then overwrites it, leaving X = 1.
     - high
     - A request to the line of an older queued or reissued request queues
       behind it. Reissued requests keep their place, and tag-error replays
       obey the same rule.
     - ``ordering``, ``make model`` (pipeline model)
     - see the README for the bench, model passes
   * - C2
     - A fill writes its line in four row writes and then the tag. A store to
       word 0 that reaches stage D after the first row write merges only into
       the miss-buffer entry, and the tag write validates the line without it.
     - high
     - From the first row write, stores to the line, those in stages B to D
       included, keep their store-buffer entries with the fill's way and drain
       after the tag write.
     - ``ordering``, ``make model`` (pipeline model)
     - see the README for the bench, model passes
   * - C3
     - A load corrects word X while a store to X waits in the store buffer. The
       store drains, and the rewrite of the old corrected word overwrites it.
       A tag rewrite from a stale read can make a replaced victim valid again.
     - high
     - A data rewrite is a drain operation with an empty byte mask, so it
       rereads the word and takes the drain bypasses. A tag rewrite reads the
       tag afresh and no other tag write to the set comes in between.
     - ``ordering``, ``errors``, ``make model`` (pipeline model)
     - see the README for the bench, model passes
   * - C4
     - Load X misses and waits. A store X = 1 accepted a cycle later merges into
       the same miss-buffer entry, and the load returns 1 when the fill
       arrives.
     - high
     - A waiting load keeps the bytes and mask of the older stores seen at stage
       D and takes its other bytes from the fill data, not the merged line.
     - ``ordering``, ``make model`` (pipeline model)
     - see the README for the bench, model passes
   * - C5
     - With the cache disabled, uncached store A = 5 is still waiting for its
       response when the cache is enabled. A load of A misses, the slave answers
       the fill before the write, and the line holds the old value. A disable
       with a dirty line followed by an uncached load fails the same way.
     - high
     - A ``CTRL`` write that changes ``enable`` holds ``core_req_ready`` low
       until every AXI write, uncached stores and write-backs included, has
       had its response.
     - ``ordering`` (reads answered before earlier write responses),
       ``make model`` (message model)
     - see the README for the bench, model passes

Not covered
-----------

The bench does not skew the two synchronizer copies against each other, and
finding 8 rests on the stuck-bit fault run for that part. The exact one-cycle
ready drop of finding 2 is not checked cycle by cycle.
