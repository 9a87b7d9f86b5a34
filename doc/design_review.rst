Design review
=============

The plan was worked through with concrete cases before design work started:
area and pin counts against the floorplan, timing budgets across the boundary
and the corners, the clock and power plans, and the design's own hazards. R1 to
R10 are the faults found then, and C1 to C3 were found later. Where a later
change replaced a fix, the row points to it. D1 to D5 are the changes that the
design work made to the architecture, each worked through in the same way.
E1 to E6 come from one pass over the ``cmd_full`` ECO of release 1.2 (Plan,
ECO after release 1.1), working the new rule through the place counters cycle
by cycle. S1 to S6 come from one pass over the plan for the 1.2 GHz grade
(Plan, Speed grade of 1.2 GHz).
Every fix is in the Plan and the Interface note as they now stand.

The bench's ten runs (workload, latency, single queue, reset, credits,
collisions, two random seeds, generations and lanes) pass in the sign-off
function check on the RTL of commit 523f0dd, and our own test repeats the
single-queue and random runs at depths 6 and 14. The rows still open are listed
under Open points.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A queue that is disabled, or whose head waits for a tile produced by
       work queued behind it, uses up its ``WINDOW_DEPTH + 32`` places. Its
       next descriptor stops the in-order link, so neither the enable packet
       nor the other queues' work can pass, and the link deadlocks.
     - high
     - Registered ``cmd_full[31:0]``, and the command processor must not send
       to a queue whose flag is high. The flag rises early enough to cover
       the transfers in flight (threshold and timing as changed in D1). Issue
       enables reset to 1. A
       descriptor sent against the rule still stops the link until its queue
       issues, as the specification states. A parking register per slice was
       rejected, because a second full queue in that slice deadlocks again.
     - disabled-queue run, filled to its limit and then enabled, and a
       descriptor sent against the rule, cleared by reset
   * - R2
     - With lanes split by tile parity, skewed IDs starve one lane. 60% even
       tiles give 1.67 tokens per cycle, two producers posting eight regions
       each about 1.5, and all even tiles 1.0.
     - medium
     - Lane 0 takes the round-robin winner, and lane 1 the winner among heads
       in another bank or on another flag of the same row (one shared write).
       Each bank has a 2:1 write mux, and the bank hash spreads strided IDs.
       Two tokens for one flag never share a cycle.
     - sustained run with skewed and strided IDs (``tokens_per_kcycle``)
   * - R3
     - At depth 6, one queue taking one command per cycle held each slot 8 to
       9 cycles, so it issued 0.67 to 0.75 per cycle, ran out of places and
       stopped the link.
     - medium
     - Six-cycle turnaround. The refill read starts when the head is chosen,
       the bank's output register is the response register, and an entry
       issues in the cycle after its last clear. At depth 6 this leaves no
       margin (see Open points).
     - single-queue run, and our own test of it at depths 6 and 14
   * - R4
     - A lookup that met a write to its row waited a cycle. Eight regions of
       one tile posted back to back held the lookup and every later one on
       its channel for seven cycles, or 64 for eight tiles of one row. The
       wait protected nothing, because the token reaches every window after
       the read.
     - medium
     - The wait is dropped. A same-row read returns the row from before the
       write, in the macro model and as the macro behaviour that the
       specification assumes, and the entry sees the token on its lane.
     - same-row case of the bench, and the pipeline model of the token, flag
       store and lookup race
   * - R5
     - When every descriptor names one shared weight or barrier tile, its bank
       needs more than one read per command. Commands are capped at 0.89 per
       cycle, and after a barrier the whole block drains at one read per
       cycle.
     - medium
     - A bank reads one row per cycle and answers every request for that row
       from it. There is one lookup channel per slice issue port. A cache of
       recent rows was rejected as more state than the case needs.
     - sustained run with a shared tile (``commands_per_kcycle``)
   * - R6
     - After a one-cycle reset pulse in mid-traffic, the top left reset one
       edge before the slices. It counted a credit from a slice about to reset
       and answered a lookup that the slice no longer expected, so a queue took
       45 descriptors into 44 places and responses reached the wrong entries.
     - medium
     - Every register of both levels takes reset on the same edge, four edges
       after ``rst_n``. The top's registers take it from the fourth stage of
       its pipeline, matching the two stages inside the slice. C3 adds the
       ready outputs.
     - reset run with a one-cycle pulse in mid-traffic and an access in the
       first cycle after ready rises
   * - R7
     - With one lookup channel per slice, a cycle in which both ports refill
       and a direct descriptor enters needs three lookups, and one is taken.
       While both ports keep issuing the excess grows, and a lost request
       leaves its entry waiting for ever.
     - medium
     - A channel per issue port, fed from request queues that never fill
       (C1). D2 gives each consumer queue its own request queue.
     - collision run with two refills and a direct entry in one cycle
   * - R8
     - Four backlog macros stacked on the slice's 100 um outer edge need 134
       um before halos. Side by side, three of the four pin edges face the back
       of a neighbour.
     - high
     - Two columns of two on the outer edge, pins toward the window, with a
       5 um gap where the outer column's nets rise to M5 over the inner one.
       The block is counted at 1,680 um2 in the slice area.
     - slice floorplan and global route without overflow at the macros,
       floorplan check in CI
   * - R9
     - The command link enters only at the mouth of the NW to SW channel. At
       10 to 12 um and two tracks per pin, M4 alone holds 104 to 125 pins,
       fewer than the link's 162.
     - medium
     - A 12 um mouth and an 8 um south strip, with the 162 pins on M4 and M6
       in 8.9 um. Scan pins sit on the column's north and south edges.
       ``rst_n`` later joined the link at the mouth, because it gates the
       link's buffer in the same cycle, which makes 163 pins in 8.9 um of the
       11.988 um mouth (r04).
     - pin placement script, floorplan check in CI
   * - R10
     - The sixteen banks draw 40 mW in the centre column. Packed together at
       about 4.8 W/mm2 they gave an estimated 3.9% static drop at the top,
       against the top's first share of 2.0%.
     - medium
     - The limit is split as 2.5% top and 0.5% slice. The banks stand in two
       groups with logic between them, the bump map is denser over the
       column, and the top's drop is estimated at placement before the
       arrangement is chosen.
     - static drop at placement for each candidate, then the sign-off drop
       check at both levels
   * - C1
     - A descriptor diverted to the backlog because its port's lookup FIFO is
       full, while its queue's window is empty, leaves the queue with no head.
       No issue starts a refill, and the queue hangs. Such diverts also let
       the backlog fill past its 32 rows, since the queue has 44 places.
     - high
     - Lookup requests have one place per window entry, so a descriptor is
       never diverted for want of one (``WINDOW_DEPTH`` per consumer queue
       since D2). The refill rule first chosen here was replaced by D3.
     - collision run
   * - C2
     - A descriptor for generation 2 sent before generation 1 is recorded
       finds the flag still at its reset value, equal to its parity, and
       issues early.
     - medium
     - A usage rule for the command processor. A descriptor that waits for
       generation ``g`` may be sent only once generation ``g-1`` is recorded,
       for example once a descriptor waiting for it has issued. The
       specification states what happens when the rule is broken. No
       hardware fix, because the one-bit parity tells only two generations
       apart, and a wider flag would double the store.
     - generation run
   * - C3
     - After a short reset pulse the ports could accept transfers in the
       cycles before the delayed reset reached the registers behind them,
       which then erased those transfers.
     - high
     - The ready flip-flops clear directly from ``rst_n``, so ``tok_ready``
       and ``cmd_ready`` fall in the cycle after ``rst_n`` is low. They stay
       low until the delayed reset and the sweep have ended.
     - reset run

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - D1
     - At the first top placement, ``cmd_valid`` (360 ps input delay) and
       ``rst_n`` reached the 32 free-place counters in the same cycle, and
       the counters missed setup by up to 152.8 ps
       (``u_cmd_in.queue[25].place_q[5]``). The clock target can't be met with
       the count taken from the pins.
     - high
     - The count takes a transfer from the link buffer's register, one cycle
       after the pins, so the link pins reach only the buffer. ``cmd_full[q]``
       is high in cycle ``t+2`` when at most two places are free, counting
       transfers and issues up to ``t``. The rule that forbids a transfer in
       the cycle after ``cmd_full`` is high leaves two uncounted transfers
       (cycles ``t+1`` and ``t+2``), which the threshold of two covers, so
       every one of the 45 places can still be used.
     - r04 (counters no longer among the failing paths, +13.3 ps final),
       credits run (a disabled queue takes exactly 45), reference model
       checks ``cmd_full`` in every cycle of every run
   * - D2
     - With one lookup request queue per issue port, the head of a queue
       waited behind every lookup of the other three. In the collisions run
       (seed 1), with three queues naming three rows of one bank, each lookup
       took about three cycles, the port's queue held about 35 of them, and
       the fourth queue's first descriptor issued 121 cycles after its
       transfer.
     - medium
     - One request queue per consumer queue, ``WINDOW_DEPTH`` places each,
       taken by round robin onto the port's channel. Each queue takes at most
       one new request per cycle. The same case then issues after 22 cycles.
       The slice synthesizes to 62,889 cells with it (r01).
     - collisions run, RTL assertions on the request and tag queue limits
   * - D3
     - A queue issues in cycle ``t`` and its refill read takes the last
       backlog row. In ``t+1`` a descriptor for the queue arrives and is
       written to the backlog, since the refill fills the window, and the
       queue issues again. The freed entry has no readable row to refill it,
       so the window has a free entry while the backlog is not empty. Further
       descriptors then go to the backlog, which can outgrow its 32 rows.
     - high
     - A refill is read only in the cycle of an issue of its own queue. A
       descriptor that meets its queue's refill in flight goes to the
       backlog, and the queue holds its issue for that one cycle. A queue
       with a backlog then always has a full window, and with its 45 places
       the backlog never holds more than 32. The hold costs that queue one
       issue cycle and only happens when its backlog has just emptied.
     - RTL assertions (a queue with a backlog has a full window, no backlog
       write into a full queue), collisions run (two refills and a direct
       entry in one cycle), credits run (full backlogs on one port), random
       runs
   * - D4
     - The kind bit and the issue port bit of every issue word are constants
       inside the slice. The slice's timing view has no arc to those pins, so
       early sign-off found 16 die outputs unconstrained.
     - low
     - The top drives those bits from constants (kind 0, port bit ``i mod 2``
       on issue port ``i``). The issue word still equals the received
       command word exactly, because only descriptors issue and ``q[2]`` is
       the port. Their die pins stay under the slice pins of the same bits.
     - every bench run compares each issue word with the word received,
       early sign-off on the placed top (constrained check)
   * - D5
     - The ready flip-flops clear from ``rst_n`` (C3), so ``tok_ready`` and
       ``cmd_ready`` fall only in the cycle after ``rst_n`` is low. A transfer
       offered in the cycle with ``rst_n`` low was still accepted, and the
       delayed reset then erased it. The neighbour saw the transfer complete,
       so after the reset it counted a token or descriptor as delivered that
       the block no longer held.
     - high
     - A transfer needs ``rst_n`` high as well as valid and ready, so the
       port takes nothing in a cycle with ``rst_n`` low. The interface states
       it in sections Top-level ports and Reset.
     - reset run (pulses of one and three cycles in mid-traffic), the random
       run with reset pulses at depths 6 and 14, the reference model counting
       transfers only with ``rst_n`` high

Memory clock gating
-------------------

The plan to gate the register files' clocks (release 1.1) was worked through
in the same way, with the released RTL and tree scripts at hand, looking for
what would make the gating fail or break the released design. P1 to P4 are
what it found. The plan's Power and Clock sections carry every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P1
     - The tree scripts took the macro clock pins off ``clk`` by pin and hung
       them on the register tree. With a gate in front, that take stops on a
       pin that is no longer on ``clk``, and without the check the pin goes
       back on the ungated tree, so the gate drives nothing and equivalence
       fails.
     - high
     - The macro pins stay on their gates' outputs. The scripts find each
       gate by its instance path beside the macro, check that the macro pin
       is on the gate's output, and take and hang the gate's clock pin. The
       existing gates are left as they were.
     - r15 and r16: equivalence of both routed netlists with the RTL, flat
       check counting 64 macro clock pins each behind its gate
   * - P2
     - ``ICGx1`` driving one 23 fF macro pin rises in about 330 ps at SS, far
       over the tree's slew limit. The gate cell is fixed by the wrapper and
       the bench's model, and the tree builder may leave a net of one sink
       unbuffered.
     - high
     - A clock buffer on each gated net beside the macro pin, as each pin had
       before. The gate stays ``ICGx1``.
     - r15 and r16: sign-off ``clocks`` and ``electrical`` at both levels
   * - P3
     - A gate stage adds 35 to 55 ps at SS. Hung where the pins hung before,
       every macro clock would arrive that much later, with 48.5 ps of
       insertion headroom. The response budget (620.8 of 680 ps) would lose
       it, and the banks' hold would move at FF.
     - high
     - The gate hangs one level higher than the pin did, and the buffer
       after it is sized per pin to the pin's former arrival. A pin still
       late by more than 5 ps has its gate moved up once more. The slice's
       script has the same levels setting as the top's. At the top the
       bank gates hang behind a feed buffer each, one level higher again,
       since 32 gates hung straight on two tree nets slowed the registers
       below them (r16).
     - r15 and r16: flat timing, macro pin arrivals against release 1.0 at
       SS and FF, insertion, skew, response budget in all four placements,
       bank hold at FF. The band of a few ps is not held (r16: -53.2 to
       +52.6 ps at the banks); what it protects is met
   * - P4
     - An enable predicted a cycle early from a register that resets to 0
       holds ``wclk`` while the reset sweep writes row 0, during reset and in
       the cycle after it. Row 0 then keeps flags from before the reset.
     - medium
     - Each gate takes the same-cycle enable that the macro samples, which
       already comes from registers through a decode. The gate's assertion
       is armed through reset.
     - reset runs of the bench, unchanged; the gate assertions in every
       bench run; a copy gated by a registered enable fails them in all 12
       runs (r15)
   * - E1
     - A bench patch that moves only the ``cmd_full`` run's driver and the
       workload to the flag of ``c-2`` leaves the reset run's queue fill on
       the flag of ``c-1``. With the new threshold that sender stops at 44 of
       45 places, and the run fails its exact count.
     - high
     - One flag two cycles late, used by every descriptor sender of the
       patched bench.
     - the patched bench's reset and credits runs on the ECO's RTL and
       netlist (sign-off's bench and gatesim of ``dsb_top_eco``, r17)
   * - E2
     - ``dsb_top_eco`` has no row in ``runs/signoff.csv``, and a release run
       cannot record, so the first release run fails the record check.
     - medium
     - One whole run of the ECO's configuration with ``--record``, committed
       before the release run.
     - sign-off of ``dsb_top_eco`` with ``--release`` (r17)
   * - E3
     - An ECO stage that extracts before it saves writes DEF and GDS without
       the router's patches on the nets routed again, and drc and routing
       fail.
     - medium
     - The ECO stage writes the database and DEF after routing, before
       extraction, and the GDS is streamed from that DEF.
     - sign-off's drc and routing of ``dsb_top_eco`` (r17)
   * - E4
     - The rule worded as "not if high in ``c-2``" forbids a transfer that a
       processor on release 1.1's rule makes when the flag fell in ``c-1``, so
       that processor would break the new rule. It also fills only
       ``WINDOW_DEPTH + 31`` places.
     - low
     - The rule forbids a transfer only when the flag was high in both
       ``c-1`` and ``c-2``, and the Interface note states the lost place.
     - the patched bench, with every sender on ``c-2`` and one on ``c-1``
       (r17)
   * - E5
     - The depth test always compiles the locked bench, so release 1.2 is
       never run at depths 6 and 14, and pointed at the patched RTL it fails
       on the model's old threshold.
     - low
     - The depth test takes the bench's folder too, and ``make
       test-depth-eco`` ran the patched copy. Release 1.3's first landing
       folded the patches into rtl/ and tb/ and retired that target:
       ``make test-depth`` now runs the head's bench in ``tb/``.
     - the depth test on the ECO's copy at depths 6 and 14 (r17); ``make
       test-depth`` in ``make ci`` since a54b3b5
   * - E6
     - The protocol model still checks release 1.1's rule, so it says nothing
       of the new one.
     - low
     - The model takes the threshold and the processor's lag as constants
       and checks the new rule.
     - ``make model`` (r17)

Speed grade of 1.2 GHz
----------------------

The plan for the 1.2 GHz grade (Plan, Speed grade of 1.2 GHz) was worked
through in the same way after release 1.2, against the released scripts,
records and lock. S1 to S6 are what it found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S1
     - The frozen check's start was to be "a floorplan of release 1.2", but
       the head's scripts can't rebuild release 1.2, so on a clean checkout
       the start would be missing, and a check that can't run fails, or would
       be the head's own floorplan, which proves nothing.
     - high
     - ``flow/top/cut_start.py`` cut release 1.2's routed top, built once at
       44f183c, down to its die, rows and pins, and the cut DEF is committed
       with it as ``signoff/start/dsb_top_release_1.2.def``, the ``start`` of
       ``dsb_top``'s ``[frozen]`` table, which keeps ports, pins, pin order
       and outline.
     - sign-off's ``frozen`` of ``dsb_top`` in the release run (r26)
   * - S2
     - ``rclk`` captures the read address and launches the bank's output
       register, so an earlier read clock moves slack from the address stage
       to the response stage and back. At 833 ps the pair may be short in
       sum, and an earlier clock or a shorter crossbar eats the response hold
       margin at FF above the slice's 40 ps.
     - medium
     - The two stages were budgeted as a pair from r18, where the address stage
       read -49.3 ps and the response stage's top side 623.3 ps of its old
       680 ps. ``rclk`` was not moved, since the address stage showed no
       spare. The slice's response share is 640 ps late (630 ps at first,
       raised in r24) with a 40 ps early bound.
     - r18; flat timing at SS and FF in every placement (r25: the responses'
       top side 582.9 to 589.8 ps of 640 ps at SS, and 66.6 ps at least
       against the 40 ps hold requirement at FF; flat setup +9.0 ps)
   * - S3
     - The lock holds release 1.2's bench, while the commits of releases 1.0
       to 1.2 carry release 1.1's tb/, so ``make signoff`` on them fails the
       lock check. A project tb/pending of ``*`` would also switch the release
       script from the release bars to recording.
     - medium
     - Releases 1.0 to 1.2 stand on their release runs (r13, r16, r17); a
       rebuild from their commits is checked with every group but ``lock``,
       as the README's releases table says. The project's tb/pending stays
       empty.
     - the release run of release 1.3 with ``--release`` (r26); the
       README's releases table
   * - S4
     - After the fold, CI's first step would apply the ECO patches to a tree
       that already holds them, the cone probe would expect the flag at two
       places, and the release script would still sign off ``dsb_top_eco``.
       Every landing would fail.
     - medium
     - The folding commit (a54b3b5) also removed the ECO lane of CI, eco/,
       the ECO's configuration, design file and record rows, and points the
       release script at ``dsb_slice`` and ``dsb_top``.
     - ``make ci`` on a fresh clone of a54b3b5 at 909 ps: 31 steps passed,
       none failed, 1,904 s
   * - S5
     - doc/interface.rst was to stay unchanged, yet its clock row gave
       909 ps, so release 1.3's interface would state the wrong period.
     - low
     - Only the clock row changed: 909 ps for the 1.1 GHz grade and 833 ps
       for the 1.2 GHz grade.
     - reading of doc/interface.rst against both SDCs and design files
       (aac9932)
   * - S6
     - The expected 175 mW scaled every milliwatt by 909/833, but the 80 mW
       that the limits fix for the macros and about 9 mW of leakage don't
       scale, so the figure was about 8 mW high.
     - low
     - About 167 mW is expected, before the leakage of any added SLVT.
     - sign-off's ``power`` of ``dsb_top`` at 833 ps: 170.19 mW, with the
       top's SLVT share at 34.5% against release 1.2's 30.0% (r25, r26)

Open points
-----------

These rows stay open, or the fixes leave a weakness.

* R8 is closed. The slice was routed globally with no overflow against real
  capacity and then in detail with no violation (r05), and sign-off's routing
  and drc checks have passed on it in every release run since (r13, r16,
  r17).
* R10 is closed. Sign-off's drop check has run at both levels in every
  release. It first failed at the top with 2.93% (r09), and passed once the
  bumps over the slices stood 25 um apart: 2.041% at the top and 0.252% in the
  slice on ``VDD`` in release 1.0 (r13), 0.847% and 0.193% in releases 1.1
  and 1.2 (r16, r17).
* R3 leaves no margin at depth 6. A lookup that waits a cycle, for another
  channel's row in the same bank or for a second row that one entry needs in
  one bank, lengthens the turnaround and drops a single queue below one
  command per cycle. At the chosen depth of 13 the turnaround may stretch to
  13 cycles before the rate falls.
* ``rst_n`` enters at the command link's mouth and reaches the token ports'
  ready and entry flip-flops on the north edge in the same cycle, about
  360 um away. It meets timing only after placement repair (r04). A register
  stage would move the ready fall to ``t+2`` and so change the Interface
  reset timing.
* The northern slices' issue nets, which run on M7 over the southern slices
  between the top's M7 power straps, have been routed in detail with every
  other net since r07 (no router violation), and sign-off's routing check has
  passed on them in every release run (r13, r16, r17). The global route's
  overflow seen in r03 did not carry into the detailed route. This point is
  closed.
* The top has about 38,000 cells of its own against the estimate of 26,000.
  ``make top-units`` synthesizes each of its units alone at 833 ps and
  records the split (``build/units/cells_by_unit.txt``; the table below is
  its run on 99792db). The lookup's response crossbar alone takes 15,970
  cells, 41% of the top's own, and the rest of the lookup (row choice and
  same-row grants) 4,462, so the crossbar and the pairwise matrices account
  for the difference. The units alone sum to 97.1% of the flat synthesis
  (38,779 cells). This point is closed.

  .. list-table:: The top's own cells by unit, each synthesized alone at 833 ps
     :header-rows: 1

     * - unit
       - placed
       - cells each
       - cells in all
     * - ``dsb_tok_in``
       - 16
       - 153
       - 2,448
     * - ``dsb_tok_merge``
       - 1
       - 4,256
       - 4,256
     * - ``dsb_flag_store`` (banks as macros)
       - 1
       - 2,554
       - 2,554
     * - ``dsb_look``: ``dsb_top_crossbar``
       - 1
       - 15,970
       - 15,970
     * - ``dsb_look``: ``dsb_top_look_channel``
       - 8
       - 460
       - 3,680
     * - ``dsb_look``: ``dsb_top_arbiter``
       - 16
       - 81
       - 1,296
     * - ``dsb_look``: the rest
       - 1
       - 4,462
       - 4,462
     * - ``dsb_cmd_in``
       - 1
       - 2,881
       - 2,881
     * - ``dsb_tok_bcast``, reset pipelines, ready
       - 4
       - n/a
       - 91
     * - units in all
       -
       -
       - 37,638
     * - flat synthesis of the top
       -
       -
       - 38,779
