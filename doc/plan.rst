Plan
====

Dornie-DSB is the dependency scoreboard of the accelerator. Sixteen producer
tiles post region-completion tokens, and the command processor sends
descriptors for 32 consumer queues, each naming up to three tiles with a mask
of regions. The block records every token in a flag store and issues a
descriptor on its queue's port once every region it names has completed,
keeping each queue in order. It runs on one clock (``clk``, 833 ps) in ASAP7
and is built in two levels. The top ``dsb_top`` holds the token ports, the flag
store of sixteen ``fakeregfile_128x64`` banks and the command steering, and it
places the hardened partition ``dsb_slice`` four times. Each slice holds eight
queues. Port-level behaviour is specified in the Interface note, which this
plan follows.

Release 1.4, commit d742887, is the 1.2 GHz grade with the lookup channel
taking waiting lookups in the order of its round robin (section Lookup request
queues and backlog) and the top fed from the chip's mesh (section Power),
laid out again at both levels and signed off (r28). Both levels are routed to
GDS at full size, flat timing meets every path across both levels, and every
slice port meets its budget in all four placements (r27). Release 1.3, commit
6b0a22c, is release 1.2's block laid out again at 833 ps (section Speed grade
of 1.2 GHz), signed off at both levels (r26). Release 1.2, commit 44f183c, is the 1.1 GHz grade at
909 ps, the slice of release 1.1 and the top of release 1.1 after a
metal-only ECO that moves ``cmd_full`` to three free places (section ECO after
release 1.1), signed off at both levels (r17). Releases 1.1 (commit 6a14d6c,
r16) and 1.0 (commit 7a9cc54, r13) were signed off at both levels too. A
figure measured by a run names it (records in ``runs/``). Every other figure
is derived here from the kit's files and is marked as an estimate.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - unit
     - level
     - function
   * - ``tok_in``
     - top
     - a two-entry buffer on each of the 16 token ports, with ``tok_ready``
       from a flip-flop
   * - ``tok_merge``
     - top
     - arbitration of the port heads onto two lanes, with a pairwise fit
       matrix beside lane 0's round robin, and the merge register
   * - ``flag_store``
     - top
     - sixteen banks behind ``dsb_sram_2p``, one-bit masked writes from a 2:1
       lane mux per bank, and the reset sweep
   * - ``tok_bcast``
     - top
     - registers that carry both lanes to the four slices
   * - ``look``
     - top
     - eight lookup channels, one per slice issue port, a per-bank round
       robin with a pairwise same-row matrix, one row read per bank per
       cycle, and the crossbar from the bank read registers to the channels
   * - ``cmd_in``
     - top
     - the link buffer, steering credits and 32 place counters per queue,
       ``cmd_full`` and steering by ``q[4:3]``
   * - ``reset``
     - top
     - the reset pipeline and the ready flip-flops that clear from ``rst_n``
   * - ``lane_in``
     - slice
     - the lane registers at the slice edge, one copy per issue port
   * - ``window``
     - slice
     - ``WINDOW_DEPTH`` entries per queue with their pending masks, matched
       against both lanes in every cycle
   * - ``backlog``
     - slice
     - 32 descriptors per queue in four ``fakeregfile_128x64`` macros, one
       pair per issue port
   * - ``lookup``
     - slice
     - a lookup request queue per consumer queue, taken by round robin onto
       the port's channel, and the response handling
   * - ``issue``
     - slice
     - a round robin per port over its four queues, the issue register and the
       credit return

A token enters through its port buffer and wins one of the two lanes. The lane
register presents it to its bank as a one-bit write, and the broadcast register
carries it to all four slices in the next cycle. Each slice registers both
lanes at its edge and compares them with every reference of every window entry
in the following cycle, clearing the region bits that match in tile and
parity.

A descriptor crosses the link buffer, takes a place of its queue and is steered
to its slice. There it enters the window directly when the window has a free
entry and the backlog is empty, and goes to the backlog otherwise. An entry that
enters the window queues one lookup of its used tiles in its queue's lookup
request queue, so that tokens recorded before it arrived are seen from the flag
store, and it starts matching the lanes in the same cycle. The response clears
every region whose flag equals the reference's parity. Once its lookup has
returned and all its pending bits are clear, the entry at the head of an
enabled queue can issue. Each issue returns a credit to the top.

A queue with a backlog refills the freed window entry with a read that starts
in the cycle of the issue, so a refill always follows an issue of its own
queue. A descriptor that arrives while its queue's refill is in flight goes to
the backlog even if the backlog has just emptied, and the queue holds its issue
for that one cycle. Otherwise the issue would free an entry with no backlog row
readable to refill it.

Configuration packets take the same path without a place and set the issue
enable of their queue.

Token pipeline
--------------

The pipeline takes seven cycles from the token transfer to ``iss_valid``. The
steps are those of the Interface note (section Token ports), here with the
place where each one sits.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - cycle
     - step
     - place
   * - 0
     - transfer on ``tok_valid`` and ``tok_ready``
     - token pins, north edge of the centre column
   * - 1
     - port buffer head, first arbitration stage
     - top, north part of the column
   * - 2
     - merge register
     - top
   * - 3
     - lane register, flag write presented to the bank
     - top, band between the two bank groups
   * - 4
     - broadcast register, the flag holds the token
     - top, middle of the column
   * - 5
     - slice lane register, match against every window entry
     - slice inner edge and window
   * - 6
     - pending bits and entry-ready state, head selection
     - slice window and issue logic
   * - 7
     - ``iss_valid`` from the issue register
     - slice south edge, die pins below

Slot turnaround
---------------

A window entry is busy from the cycle its descriptor is chosen for issue until
the descriptor that refills it is ready. With complete references and no
lookup wait this takes six cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - cycle
     - step
     - place
   * - 0
     - head selected for issue, refill read presented to the backlog macro
     - slice
   * - 1
     - refill data from the macro's output register, entry written, lookup
       request offered
     - slice
   * - 2
     - request in the top's channel register, bank read
     - top
   * - 3
     - response from the bank's output register through the crossbar
     - top to slice inner edge
   * - 4
     - slice response register
     - slice inner edge
   * - 5
     - pending bits cleared, entry ready
     - slice window
   * - 6
     - entry selected again
     - slice

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

The first full-size synthesis set ``WINDOW_DEPTH`` to 13, the depth whose
slice count came nearest the estimate of 64,000 cells (r01: 58,846 at 12,
63,987 at 13, 68,095 at 14). Each queue then has 13 + 32 = 45 places. The
counts below include the macro instances.

.. list-table::
   :header-rows: 1
   :widths: 28 14 34 24

   * - level
     - estimate
     - synthesized
     - run
   * - ``dsb_slice``
     - 64,000
     - 62,889, of them 17,057 registers, 106 clock gates and 4 macros
     - r01, commit a545535
   * - ``dsb_top``, own cells
     - 26,000
     - 37,991, of them 3,097 registers, 59 clock gates, 16 banks and the 4
       slice instances
     - top synthesis, commit 458397a
   * - block
     - 282,000
     - about 289,500
     - both of the above

The top came out about 12,000 cells above its estimate. The extra cells sit in
the lookup crossbar, which carries every bank read register to every channel,
and in the pairwise compare matrices of the merge and lookup grants. Both were
built that way for timing, since they take the late decisions out of the round
robins (commits 048b954 and edb3c84). No run has recorded the split by unit.

The slice outline follows from the synthesized area at 62% utilization, with
the backlog macros inside the core (r02).

* standard cells: 9,962 um2
* scan flip-flops swapped in: 1,244 um2 more over 17,057 flip-flops
* taps: 70 um2, backlog macros: 1,124 um2
* core: 12,399 / 0.62 = 19,999 um2, or 184.39 x 108.46 um at 1.70 to 1
* outline with 1.08 um margins, on sites and rows: 186.624 x 110.700 um

Utilization is 61.9% at the floorplan and 64% after placement and repair
(12,857 um2, r02).

The die height is two slices, the 12 um channel between them and the 8 um
strip along the south edge, rounded up to whole rows. The 2:1 outline then
gives the width, and the centre column is what the west and east pairs leave.

* height: 2 x 110.700 + 12.0 + 8.0 = 241.400 um, rounded to rows 241.650 um
* width: 2 x 241.650 = 483.300 um
* centre column: 483.300 - 2 x 186.624 = 110.052 um
* die area: 116,789 um2, of which the four slices take 82,637 and the column
  26,594

The northern slices step down onto the top's tracks, which leaves both
channels at 11.988 um and the south strip at 8.064 um (r04).

The sixteen banks take 4,494 um2, or 5,901 um2 with their 1 um halos, and the
top's cells 7,192 um2 after placement and repair (r04). Together they fill
about 49% of the column. The rest holds the repeaters of the lanes and lookup
channels, the delay cells that will match the top's clock to the slices, and
the hold buffers on the bank inputs (the macro asks for 50 ps of hold on every
input, 55 ps with its derate).

Floorplan
~~~~~~~~~

* The slices sit in the four corners: ``u_slice0`` NW (R0), ``u_slice1`` NE
  (MY), ``u_slice2`` SW (R0) and ``u_slice3`` SE (MY).
* The centre column holds all top logic and the sixteen banks in the
  "stacks" arrangement. Each of two groups of eight, one at the north end and
  one at the south end, is two rows of two facing pairs, centred in the
  column. The band of logic between the groups holds the lane registers, the
  lookup grants and the crossbar. Stacks was chosen over columns and rows by
  routing demand, static drop and placed timing (r03).
* Banks keep 4 um from a slice's inner edge, 12 um from the north edge for the
  token buffers and 4 um above the south strip. Every macro has a 1 um halo.
* The stacks are symmetric about the column's centre line. Vertically they are
  centred between the column's margins, which is 3.8 um below the line midway
  between the slices' inner-edge pins, so the northern slices' farthest bank
  is about 8 um farther than the southern slices' farthest.
* The east channel and the south strip take only buffers, since they carry
  only the northern issue nets and the clock trunk. The west channel stays open
  for the command link's registers near its pins. A 3 um lane on the column's
  centre line, from the strip to the die centre, is kept for the clock trunk.
* The placement rows within 2 um of the north edge are removed, because the
  north pins on M5 stop the M5 straps short of the edge.
* The slice master has its issue ports on its south edge and every other port
  on its inner (east) edge around mid-height. Mirroring the eastern slices
  turns each inner edge toward the column and keeps every issue edge facing
  south.
* In the slice, the backlog block stands on the outer edge, both columns in MY
  so that their pins face the window. The outer column's nets rise to M5 in the
  gap and cross the inner column, whose abstract blocks only M1 to M4. Issue
  logic runs along the south edge.
* Layers are M1 to M6 in the slice and M1 to M7 at the top (M7 runs vertically
  over the slices). M8 and M9 carry power only.

Pins
~~~~

Pins on the north and south edges go on vertical layers and those on the west
and inner edges on horizontal ones. The kit's technology LEF gives track
pitches of 48 nm on M4 and M5 and 64 nm on M6 and M7. At two tracks per pin,
one micron of edge holds 10.4 pins on M4 or M5 and 7.8 on M6 or M7, so 18.2 on
a pair of layers. The block has 1,777 signal pins. Their positions are given
in the Integration notes (section Pin map).

.. list-table:: Top pins (r04)
   :header-rows: 1
   :widths: 26 40 8 12 14

   * - edge
     - ports
     - pins
     - layers
     - edge used
   * - north, centre column
     - ``tok_valid``, ``tok_ready``, ``tok_data``
     - 544
     - M5, M7
     - 69.6 um of 110
   * - north, centre column
     - ``scan_in``, ``scan_out`` of the northern slices' chains
     - 16
     - M5
     - 2.9 um
   * - west, NW to SW channel
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``, ``cmd_full``, ``rst_n``
     - 163
     - M4, M6
     - 8.9 um of 12
   * - south, under each slice
     - the slice's two issue ports, on M7 for ``u_slice0`` and ``u_slice1``
       and on M5 for ``u_slice2`` and ``u_slice3``
     - 1,032
     - M5, M7
     - 2 x 26.9 um of 187 per slice
   * - south, centre column
     - ``scan_en``, ``scan_in``, ``scan_out`` of the other chains
     - 21
     - M5
     - 3.8 um of 110
   * - west, south strip
     - ``clk``
     - 1
     - M6
     -

The token count is 16 ports of 32 data bits, a valid and a ready. Each issue
port is 129 pins (``iss_valid`` and 128 data bits). The command link and
``rst_n`` need 93 pins on M4 and 70 on M6 in 8.9 um, which leaves 3 um of the
channel mouth. ``rst_n`` sits with the link, because it gates the link's buffer
in the same cycle. The northern slices' scan ports sit on the north edge so
that no chain crosses the die to reach its port.

.. list-table:: Slice pins (r02)
   :header-rows: 1
   :widths: 20 56 8 16

   * - edge
     - ports
     - pins
     - layers
   * - inner
     - ``lane_valid``, ``lane_token``
     - 38
     - M4, M6
   * - inner
     - ``cmd_valid``, ``cmd_data``
     - 129
     - M4, M6
   * - inner
     - ``crd_return``
     - 8
     - M4, M6
   * - inner
     - ``look_req_valid``, ``look_req_ready``, ``look_req_tile``,
       ``look_req_used``
     - 94
     - M4, M6
   * - inner
     - ``look_rsp_valid``, ``look_rsp_flags``
     - 50
     - M4, M6
   * - inner
     - ``clk``, ``rst_n``, ``slice_id``
     - 4
     - M4, M6
   * - inner
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 9
     - M4, M6
   * - south
     - ``iss_valid``, ``iss_data``
     - 258
     - M5

The 332 inner-edge pins take 18.2 um of the 110.7 um edge around mid-height.
The issue pins form two groups of 129 on the 186.6 um south edge, each over
24.8 um, centred at 65.4 um and 145.5 um from the slice's west edge. The issue
pins of the northern slices are picked up on M7 in the channel and taken down
over the southern slice. The top's M7 straps (0.544 um wide at a 10.8 um
pitch per rail) run over the slices too, so those nets use the tracks between
the straps. Routing has not yet shown that they fit.

Latency
~~~~~~~

The specification allows 11 cycles from token port to issue port without
contention, and the pipeline takes 7 (``token_to_issue_cycles`` = 7 in the
latency run of the testbench, in the sign-off function check on the RTL of
commit 523f0dd). No stage is spent on wire, because each long wire fits inside
its cycle (see Partition budgets). The lanes run about 116 um from the middle
of the column to any slice's inner pins, and the northern issue nets about
131 um on M7 to the south edge. Four cycles stay in reserve. Using one of them
changes the Interface pipeline and the bench's expected latency, so it is a
change of the specification.

Queue rate
~~~~~~~~~~

One queue issues at most ``WINDOW_DEPTH`` descriptors per slot turnaround, so
it keeps one command per cycle while the turnaround ``T`` meets
``WINDOW_DEPTH / T >= 1``. With ``T = 6`` this holds at every depth from 6 to
14.

* At depth 6 there is no margin. A lookup that waits a cycle lengthens the
  turnaround and the queue falls below one per cycle. This happens when two
  channels need different rows of one bank, or when two references of one
  entry lie in one bank on different rows, which takes two reads.
* At the chosen depth of 13 the turnaround may stretch to 13 cycles before the
  rate drops.

The bench measures the rate at depth 13 (1,000 commands and 2,000 tokens per
1,000 cycles in the workload run, in the sign-off function check on the RTL of
commit 523f0dd), and our own test repeats the single-queue and random runs at
depths 6 and 14.

Lookup request queues and backlog
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each consumer queue has its own lookup request queue of ``WINDOW_DEPTH``
places (13), holding the indices of its window entries that wait for a lookup.
The port's channel takes the four request queues by round robin, so the head of
one queue never waits behind every lookup of the other three. The round robin
loads the channel's request register, which holds its request until the top
takes it. ``look_req_ready`` comes from a register of the top and selects
between holding and loading, and a request chosen while the register waits
goes into a skid register behind it. The queues see only the skid register,
so requests leave in the order that the round robin gave them, whatever the
rhythm of ``look_req_ready``. An entry queues at
most one request, and it can't issue and be refilled before its response has
returned, so a request queue can never be full when its queue needs a place. A
descriptor is never sent to the backlog for want of a request place.

The backlog bound of 32 follows from a count. The top steers a descriptor to
its slice only with a steering credit of its queue, of which there are
``WINDOW_DEPTH + 32``, and a credit comes back with each issue. A descriptor
goes to the backlog only when the window is full or the backlog is not empty,
and an entry freed while the backlog is not empty is taken by a refill read in
the cycle of the issue. The issue hold keeps this true when a descriptor meets
the last refill in flight. A queue with a backlog therefore always has a full
window, and its backlog holds at most 45 - 13 = 32 descriptors.

Clock
-----

``clk`` enters on the west edge in the south strip, on M6. One trunk runs east
along the strip to the column's centre line and up the column to the centroid
of the four slice clock pins. Balanced branches go from there to the slice
clock pins, which are at equal distance by symmetry, because the mirrored
slices keep the pin height and face the column with the same edge. A further
branch feeds the top's registers and the sixteen banks' clock pins, with delay
cells that match the slices' internal insertion, so that the banks' output
registers launch with the top's flip-flops.

With the slice clock pins at 55.3 um above the slice's south edge, the trunk is
about 360 um and each branch about 116 um. The tree builder reads the slices'
insertion from their timing views and reaches the slice clock pins that much
earlier than the top's registers.

Every macro clock pin, ``rclk`` and ``wclk`` of the 16 banks and of each
slice's 4 backlog macros, is driven by its own clock gate in the SRAM wrapper
(Power). The gates' clock pins are taken off the clock before the tree is
built, found by their instance path beside each macro, and hung on the
register tree after it. A backlog macro's gate hangs one level above the net
that fed its pin in release 1.0 (one level above the nearest register leaf,
plus one). A bank's two gates hang three levels above the nearest register
leaf, fed by a ``BUFx8`` of their own placed beside the driver of that net:
hung straight on two tree nets with a wire of up to 67 um each, the 32 bank
gates slowed every register below those nets, and the routed top read 694.3
ps of insertion and 130.4 ps of skew in flat timing. The feed takes one stage,
which the extra level makes up. A clock buffer beside each macro pin, driven
by the gate, is sized per pin among ``BUFx2`` to ``BUFx24`` towards the pin's
release 1.0 arrival in the estimate. In the slice a pin still more than 5 ps
late with its fastest buffer has its gate moved up one more level, and back
where that overshoots further; the banks' gates stay on their feeds.
``ICGx1`` alone would drive a macro pin with a rise of about 330 ps at SS.

The clock enters at the south-west corner, so the tree reaches the southern
slices' clock pins 10 to 16 ps ahead of the northern ones in the estimate
after the tree is built. Each slice pin more than 8 ps ahead of the latest one
gets one ``BUFx4`` delay stage, about 35 ps once routed, so the southern
slices are clocked about 25 ps after the northern ones. Their issue outputs
reach the die pins later, which their hold at FF needs (Partition budgets).
Measured at SS in flat timing of the release 1.1 layout (r16):

* top registers: 525.5 to 567.7 ps midway (mean 543.1 ps), slice registers
  518.5 to 565.5 ps
* banks' clock pins 479.2 to 510.4 ps midway, the slices' macro clock pins
  555.0 to 572.7 ps
* insertion at every register and macro pin of both levels: 610.2 ps at most,
  against the specification's 650 ps (601.5 ps in release 1.0, r11)
* skew across both levels: 49.2 ps, against 120 ps (68.8 ps in release 1.0)

Against release 1.0 the slices' macro clock pins moved by -16.8 to +41.8 ps
at SS and FF, and the banks' by -53.2 to +52.6 ps (r16). The aim was a few
ps. The buffers are sized to targets on the tree's estimate, the tree itself
moved (the top's registers are 20.4 ps later on average at SS), and the
banks' gates sit behind feeds three levels up. The response budget, the
banks' hold at FF and the gates' enables, which the band was to protect, are
met in all four placements.

The derate of 5% early and late applies to the parts of the tree that two
registers don't share, about 400 ps on each side of a top-to-slice path, which
costs such a path about 40 ps of setup. The budgets below leave room for it.
Registers on port paths are kept near the mean arrival of their level, as the
sign-off's clock check requires. Clock gates use the kit's ICG cells behind
``dsb_clock_gate``, with ``scan_en`` on the test enable.

Power
-----

The top has a mesh on M8 and M9 (2 um straps at 10.8 um per rail), with M7
straps down to the slices' M6 power pins and to its own lower grid. The chip
feeds it from its own mesh on Pad: for each rail a strap of 5 um across the
block every 48.33 um, the rails half a pitch apart, joined to every M9 strap
of its net that it crosses. Bumps at a pitch that a bump technology allows
would put only a few of each rail over the block, and with 50 um between the
bumps of one rail sign-off already read 2.93% at the top (r09), so the block
is fed from the chip's mesh and its drop counts from the crossings. The
Integration notes (section Feed points) state the mesh as a requirement on
the chip and give the feed points.

The static drop may be 3% of the supply on each rail. The slice's cells are fed
through the top's mesh and then the slice's own grid, so the two drops add, and
the limit is split between the levels.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.70 V (typical corner)
   * - top
     - 2.5%
     - 17.5 mV
   * - slice
     - 0.5%
     - 3.5 mV
   * - both
     - 3.0%
     - 21.0 mV

The slice is fed at its M6 pins from straps directly above, so its own path to
the rails is short. The top carries the whole block's current from the
crossings with the chip's straps, including the banks in the column.

The slice's grid has rails on M1 and M2, M5 straps of 0.12 um at a 4.32 um
pitch and the M6 pin straps of 0.288 um at the same pitch. The core pitch
gives each backlog macro only two M5 straps of a net over its M4 bars, so the
macro grid lays six pairs of its own over each macro, 0.216 um wide at
1.44 um, and ties them to the M6 straps. The last pair stops 0.3 um short of
the pin edge. In the mirrored slices the nearest ``VDD`` feed of the top lies
about 5.5 um east of the outer column's centre, and that current runs along
M6, so the straps reach as far east as the pins allow. Two strap pairs stand
just east of the halo, where the macros' clock buffers are placed.

.. list-table:: Static drop of the slice (limit 0.5%)
   :header-rows: 1

   * - check
     - net
     - before (8fe137e)
     - after (a89d3b5)
   * - sign-off ``ir``, workload power, fed over the M6 pins
     - ``VDD``
     - 0.555%, at a backlog macro
     - 0.219%, at a cell
   * - sign-off ``ir``
     - ``VSS``
     - 0.554%, at a backlog macro
     - 0.278%, at a macro clock buffer

In release 1.0 sign-off's workload put 8.5 mW on each backlog macro, most of
it clock power in cycles without an access. With the macro clocks gated
(release 1.1) a backlog macro that the workload never uses draws its 2.5 mW
and its leakage.

Every macro is taken at 2.5 mW at full rate. The sixteen banks draw 40 mW and
the backlog macros 10 mW per slice.

* one macro: 2.5 mW over 281 um2, 8.9 W/mm2
* one bank group: 20 mW over its 50.6 x 68.3 um box, 5.8 W/mm2
* all banks over the column: 40 mW over 26,594 um2, 1.5 W/mm2
* one slice's backlog block: 10 mW over about 1,680 um2, 6.0 W/mm2

Sign-off's ``ir`` judges each level against its share, so the two shares,
which add to 3%, are how the requirement is met. Fed at the crossings with
the chip's straps it read 1.18% on the top and 0.31% on the slice on ``VDD``
(1.49% in all), and 1.25% and 0.36% on ``VSS`` (1.61% in all) (r27).

Power draw
~~~~~~~~~~

Sign-off's ``power`` check runs the bench's workload at 833 ps (two tokens
and one command a cycle, 2,558 cycles in r14) on the final netlist with
extracted parasitics, and counts each macro with its Liberty view plus the
specification's 2.5 mW. The top counts each slice at its own run's figure.

Each register-file macro's view charges its clock energy on every edge of
``rclk`` and ``wclk``, whether or not the port is used. Release 1.0 ran both
clocks in every cycle, and the 32 macros' clock pins drew 193.5 of 366.9 mW
(r14), while the workload reads and writes the banks 5.24 times a cycle in
all and the backlog macros not at all. Each macro clock now runs behind its
own clock gate in ``dsb_sram_2p``, enabled by the same-cycle enable that the
macro samples and held open by ``scan_en`` (Clock gives the gates' place in
the tree). An empty window entry's pending bits and lookup flag are gated too,
because they were clocked in every cycle while an entry is valid in 4.1% of
the workload's cycles, and so is the slice's command register, which copied
the shared command bus onto the write data of all 104 window entries in every
cycle while the slice's own ``cmd_valid`` is high in 22.5% of them.

.. list-table:: Sign-off's power on the workload
   :header-rows: 1

   * - figure
     - release 1.0 (r13, r14)
     - release 1.1 (r16)
   * - ``dsb_top`` ``power_mw``, with four slices
     - 366.9 mW
     - 160.78 mW
   * - ``dsb_slice`` ``power_mw``
     - 54.1 mW
     - 22.4 mW
   * - the 32 macros, clock pins and leakage
     - 197.6 mW
     - 17.8 mW
   * - the 32 macros, the specification's figure
     - 80.0 mW
     - 80.0 mW

The specification's target is at most 257 mW. At the measured access rates
exact gating leaves about 15.6 mW on the banks' clock pins; release 1.1
reads 17.8 mW there. The next largest items are the slices' clock trees (2.20
mW per slice) and the window entries' write-data selection: 11,307 ``AO32x1``
cells per slice that drive the entries' body and pending registers, 1.83 mW.
Each entry has its own copy of the write-data selection, of which only the
written entry's is used (r16). Both are above 2% of the block and are not changed in release 1.1.

The project's own drop check, which repeated that analysis with vectorless
activity, was removed after r10 (runs/r11). It read the top well below
sign-off for a cause that was not found, and its slice figures rested on an
activity that sign-off does not use. Its last figures are in r11.

One weakness it showed stays. The 72 issue output buffers lie in a strip of
about 16 x 3 um at the slice's south edge, and each drives the top's 30 fF.
At the check's activity of about 0.6 toggles a cycle on those outputs they
drew 0.51 mW there, which read 0.890% on ``VDD`` against the slice's 0.5%
share. Sign-off's workload toggles them far less.

Partition budgets
-----------------

Every slice port is registered on the slice side, except ``look_req_ready``,
which selects between holding and loading the slice's request register. Paths
from the top to a slice leave a register of the top too, except the issue
ports, which run from
the slice's issue register to the die pins, and the scan data ports, which
pass through the top. Each budget is the share outside the slice, counted from
the mean clock arrival at the slice's registers. The slice keeps the period
less the 30 ps setup uncertainty and that share. The table gives the top's
side of the worst path of each group in the four placements, the slice's own
slack against the share, and the margin between the share and the worst top
side, all at SS in ``func`` from the flat timing and the routed slice of r11.

.. list-table:: Slice budgets in ``func`` (r11)
   :header-rows: 1
   :widths: 26 12 8 8 8 8 10 10

   * - ports
     - outside
     - top side ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - slice slack
     - margin
   * - ``lane_valid``, ``lane_token``
     - 600 ps
     - 439.9
     - 408.2
     - 447.9
     - 451.9
     - 38.4
     - 148.1
   * - ``cmd_valid``, ``cmd_data``
     - 600 ps
     - 397.5
     - 502.6
     - 367.8
     - 476.0
     - 29.3
     - 97.4
   * - ``crd_return``
     - 450 ps
     - 183.0
     - 351.6
     - 253.9
     - 340.2
     - 132.3
     - 98.4
   * - ``look_req_valid``, ``look_req_tile``, ``look_req_used``
     - 500 ps
     - 357.5
     - 313.9
     - 430.2
     - 461.1
     - 67.3
     - 38.9
   * - ``look_req_ready``
     - 450 ps
     - 162.4
     - 215.7
     - 192.3
     - 170.5
     - 113.6
     - 234.3
   * - ``rst_n``
     - 500 ps
     - 288.7
     - 317.4
     - 272.3
     - 286.0
     - 245.5
     - 182.6
   * - ``look_rsp_valid``, ``look_rsp_flags``
     - 680 ps
     - 619.7
     - 620.8
     - 605.9
     - 602.9
     - 33.9
     - 59.2
   * - ``iss_valid``, ``iss_data``, with 30 fF
     - 580 ps
     - 508.7
     - 516.5
     - 545.9
     - 526.3
     - 69.4
     - 34.1
   * - ``scan_in``, ``scan_out``
     - 600 ps
     - 562.7
     - 431.8
     - 504.6
     - 485.4
     - 72.1
     - 37.3

``slice_id`` has 500 ps, and is tied at the top, so no path is timed through
it. Four issue bits and two command bits are tied too.

Some inputs and outputs also carry a hold requirement, the least time that the
top holds the data past the mean clock arrival. The top's side of it is
measured at FF.

.. list-table:: Hold requirements in ``func`` (r11, FF)
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - requirement
     - top's shortest side
     - margin
   * - ``look_rsp_valid``, ``look_rsp_flags``
     - 40 ps
     - 47.0 ps (``u_slice2``)
     - 7.0 ps
   * - ``rst_n``
     - 50 ps
     - 132.4 ps (``u_slice3``)
     - 82.4 ps
   * - ``look_req_valid``, ``look_req_tile``, ``look_req_used``
     - -50 ps
     - -1.1 ps (``u_slice1``)
     - 48.9 ps
   * - ``crd_return``
     - -30 ps
     - 40.3 ps (``u_slice0``)
     - 70.3 ps
   * - every other port
     - 0 ps
     - 25.0 ps (``scan_in``, ``u_slice1``)
     - 25.0 ps

How the budgets were found:

* The first budgets gave 450 ps to the lanes, the commands, the requests and
  the reset, and 600 ps to the responses. Flat timing (r08, r10) measured the
  top's side at up to 553 ps on the commands and found the top's request and
  credit registers holding up to 22 ps past the slices' mean arrival, so those
  budgets were raised with some margin and the requests and credits got their
  negative hold requirements (r10).
* The responses needed 644 ps in r10, and the slice could not give more than
  600 ps, because each response input carried about 120 ps of hold buffers.
  The crossbar holds the responses at least 57 ps past the mean arrival at FF
  in every placement (r10), so 40 ps of that was given to the slice as a hold
  requirement. The hold buffers went, and the slice meets 680 ps with 33.9 ps
  to spare (r11).
* ``rst_n`` comes from one register of the top's reset pipeline, with an
  inverter, that drives all four slices. The placer put it beside the western
  pair, and the top's side to the far pair was 465 to 552 ps from one build
  to the next. The placement script now holds both cells at the centre of the
  four ``rst_n`` pins, and the top's side is 272 to 317 ps. The 50 ps hold
  requirement takes the hold buffers off the slice's reset input.
* The issue ports were over their share only in the southern slices. The
  clock enters at the south-west corner, so the tree reached the southern
  slices about 25 ps before the northern ones, and their issue outputs took up
  to four hold buffers a bit to meet the die ports' hold at FF. Each southern
  slice clock pin now gets one delay stage (Clock), and the share went from
  550 to 580 ps, which the slice meets with 69.4 ps to spare.
* The top used to take whatever time a slice left over. Its flow times a
  slice by the slice's slow timing view, and that view gives each input the
  time that the slice's logic actually takes. With the responses at 680 ps, an
  intermediate build's top took up to 688 ps. The slow view's input setup
  arcs are now raised by each input's slack at its budget, plus 20 ps
  (``scripts/budget_view.py``). The top therefore repairs every path into a
  slice to its share less 20 ps, and the fast and typical views stay as
  written. The margins above are the result.

At placement the top meets every path into the slices' timing views with an
ideal clock (r04). The lookup response into the four slices has +24.1 to
+27.4 ps, and the worst top path is a lookup channel's head register through
the bank grants (+13.3 ps).

Each budget holds in all four placements for these reasons.

* The inner-edge pins of the four slices lie symmetric about the column's
  centre line and about the line midway between the northern and southern
  pins, so the wire from the middle of the column to any slice's inner pins has
  the same length in every placement.
* The bank stacks are symmetric about the column's centre line. The 3.8 um
  vertical offset makes the northern slices' farthest bank about 8 um farther,
  a few picoseconds of wire, which placed timing covers (r04).
* The southern slices' issue nets cross only the 8 um strip, and the northern
  ones' cross 131 um of the southern slices. Flat timing measures both, and
  the worst issue path is a southern slice's, because of its later clock.
* A mirrored slice is the same netlist and placement, so its own paths are the
  R0 slice's.

Flat timing (``make flat-check``) checks every slice port path against its
budget in all four placements, with the extracted parasitics of both levels.
Release 1.3's budgets at 833 ps are in section Speed grade of 1.2 GHz.

In ``shift`` every slice port has 2.0 ns outside, except ``scan_en``,
``scan_in`` and ``scan_out``, which pass through the top and take 2.5 ns
(2.0 ns at the die and up to 0.5 ns across the top's ``scan_en`` tree), and
the issue ports, which take 2.2 ns. The requests keep their 50 ps hold
requirement there too.

Flow and sign-off slack
-----------------------

In r10 the flow's extraction read +6.3 ps of setup on the top and sign-off
+22.2 ps, a gap of 16 ps. The die ports' budgets count from the register
nearest the mean clock arrival, and the SDC picks that register from the
timing that it finds when it is read. The flow's final stage read the SDC
before extraction and sign-off after it, so the two counted the die ports from
different registers, about 16 ps apart in late arrival. On r11's layout one
die input path read -1.2 ps in the first way and -10.5 ps in the second,
against the same arrival. The ECO and final stages now read the SDC again
after extraction (r11).

.. list-table:: Worst slack of the top in ``func`` (r11)
   :header-rows: 1

   * - check
     - flow's extraction
     - sign-off
   * - setup at SS
     - +5.8 ps, a lookup channel's head register to a bank's read address
     - +5.1 ps, ``tok_data[352]`` to its port's head register
   * - hold at FF
     - +10.4 ps, within the first lane's round robin
     - +10.0 ps, the same path

The two now differ by less than 1 ps, from their extractions. The hand-off's
timing views and SDCs are written with the SDC read after the parasitics, as
sign-off reads it, and flat timing does the same.

Modes and corners
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - mode
     - period
     - die port budgets
     - ``scan_en``
   * - ``func``
     - 833 ps
     - 500 ps on ``tok_``, 360 ps on ``cmd_`` and other ports, 450 ps on
       ``iss_`` outputs
     - held at 0
   * - ``shift``
     - 5 ns
     - 2.0 ns on every port
     - held at 1

In ``func``, ``scan_en`` is held at 0 by case analysis, because the functional
mode never shifts, and in ``shift`` it is held at 1. The layout's repair on
global routes leaves it free, so that its own tree and the clock gates' test
enables are repaired, and the timing views leave it free too.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 4 fF. The
clock uncertainty is 30 ps for setup and 8 ps for hold in both modes.

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
     - used for
   * - SS
     - 0.63 V
     - 100 C
     - setup with 5% OCV, hold
   * - TT
     - 0.70 V
     - 25 C
     - power, static drop, clock slew
   * - FF
     - 0.77 V
     - 0 C
     - hold, setup

The kit has one set of RC rules, and every corner uses it. The macros have only
a typical view, which carries a 10% derate at every corner.

At most 35% of the cells of each level may be SLVT, and LVT and RVT are free.
Synthesis maps to LVT and RVT, and placement repair may swap cells to other
threshold classes. The sign-off command does not count threshold classes, so
``scripts/check_vt.py`` counts the share in each level's final DEF: 33.8% of
the top's 66,419 cells and 6.4% of the slice's 85,578 (r27).

Threshold voltages
------------------

Synthesis maps to LVT and RVT only. Layout also reads SLVT, so that timing
repair can swap the cells of a failing path. Repair on placement estimates
took SLVT for many paths that sizing would have mended, and left 36.8% of the
top's cells in SLVT (r07). After the repair on global routes, SLVT cells go
back to LVT, most slack first, until the share is under the level's target
(34.5% at the top, 30% in the slice), and a swap stays only where every path
through the cell keeps 20 ps. LVT has the same footprint, so the swap moves no
cell.

Ports of the top
----------------

Every port of the top has a buffer of its own. The issue ports' buffers are
held beside their pins on the south edge through global placement, because
the placer otherwise put them over a slice, halfway along their nets. The
nets from the slice pins to these buffers run on M7 over the southern slices,
where no cell can stand, and repair leaves them as they are.

The banks' pins are 24 nm squares on M4 at the macro's edge, 24 nm from the
ends of its M4 supply bars. Each bank is moved by at most 24 nm, so that a
right-facing pin edge lies on an M5 track and a left-facing one halfway
between two, which is where the router reached them without violations
(r06, r07).

Scan
----

The design has full mux-D scan. Each slice has four chains and the top two of
its own, stitched by location after placement. ``scan_en`` has its own buffer
tree at both levels.

.. list-table::
   :header-rows: 1

   * - top index
     - chain
   * - ``4s + c`` (0 to 15)
     - chain ``c`` of slice ``s`` (``u_slice0`` to ``u_slice3``)
   * - 16
     - top chain 0
   * - 17
     - top chain 1

The slice's 17,057 flip-flops give about 4,260 per chain, so a slice chain
shifts in about 21 us at 5 ns. The top's 3,097 flip-flops form shorter chains,
and the slices set the test time.

Usage rules
-----------

The block relies on rules kept by its neighbours: the command processor's
rule on ``cmd_full``, the producers' and the command processor's generation
rules, and the consumers' rule to take every issue. The Interface note states
each of them once, with its exact cycle terms and what happens when one is
broken (sections Places and ``cmd_full``, Generations, and Descriptors and
issue). The protocol models found that the first two generation rules of the
original plan were not enough (see the models note).

Targets and status
------------------

The README's table of targets gives each target, its specification and
release 1.4's figures at 833 ps, with the run that made each (r27, r28). The
bench figures come from sign-off's bench check of both levels on the head's
RTL and bench, which are release 1.4's.

RTL freeze
----------

The RTL is frozen at commit 44cd275, with the outline derived above: a die of
483.300 x 241.650 um (2:1), slices of 186.624 x 110.700 um at 62%
utilization, and channels of 11.988 um. From there a change under ``rtl/`` or
``macros/`` needs a reason from a report, a review or a failing test.

One change has been made since. Sign-off's gate-level runs of the top from a
random start fired a slice assertion (``dsb_lookup.sv``), because the top's
and the slice's reset pipelines, starting from random values, can pulse a
slice's reset low for a cycle before the testbench's reset arrives, and the
assertions armed on the first low cycle (r09). Commit 61b36c1 arms them after
``CHECK_ARM_CYCLES`` (5) low cycles in a row, the least reset at power-up that
the interface specification allows. Only the assertions read the new
variables, and the slice's synthesized netlist is unchanged by it.

Three changes for release 1.1 came from sign-off's power report (r14, r15).
Commit 9544658 gates each register-file macro's read and write clocks by the
enables that the macro already samples, because the macros' clock pins drew
193.5 of 366.9 mW while the banks take 5.24 accesses a cycle. Commit a63b40c
gates an empty window entry's pending bits and lookup flag, which were
clocked in every cycle and drew 3.3 mW of each slice's logic. Commit 484f412
gates the slice's command register by ``cmd_valid``, because it copied the
command bus, which changes with every command to any slice, onto the write
data of all 104 window entries in every cycle while a slice's own
``cmd_valid`` is high in 22.5% of them. None of them changes what is seen at
the ports, and the bench passes unchanged.

ECO after release 1.1
---------------------

The command processor gains a register stage on its side of the link, so it
acts on ``cmd_full`` a cycle later than release 1.1 allows. Release 1.2 moves
the flag's threshold from two free places to three, and the processor's rule
becomes: no transfer for queue ``q`` in cycle ``c`` if ``cmd_full[q]`` was high
in both ``c-1`` and ``c-2`` (Interface note, Places and ``cmd_full``). A
processor that reads the flag two cycles late can fill all ``WINDOW_DEPTH + 32``
places. One that keeps release 1.1's rule stops one place short. The place
count still stops at -2, the workload still sustains one command per cycle,
and nothing else at the ports changes.

In the RTL only the 32 comparators behind ``cmd_full`` in ``dsb_cmd_in.sv``
change. No port, register, clock gate, scan chain, budget or slice changes, so
the change is made as an ECO on release 1.1's routed top, and the slice's
layout and sign-off stand:

- Release 1.1's RTL, flow scripts and bench stay as they are, and make rebuilds
  its routed top (``build/top``) as the ECO's start database.
- ``eco/rtl.patch`` and ``eco/bench.patch`` hold the change of the RTL and of
  the bench. ``make eco-tree`` applies them to a copy of ``rtl/`` and ``tb/``
  in ``build/eco/tree``, and ``designs/dsb_top_eco.json`` names the copy.
- ``eco/cones.py`` finds each flag register's D cone in the start netlist,
  evaluates it over every assignment of its register inputs with the kit's
  Liberty functions, and lists the one-pin changes that give the new
  threshold. It takes a change that moves an input pin of a cell that feeds
  only the cone onto another net of the same cone, so that no cell is added
  and no tie cell is needed.
- ``eco/cmd_full.tcl`` finds each register, its cone, the cell and both nets
  again by query on the start database, moves the pins, routes the touched
  nets again and writes the database and DEF before extraction, which drops
  the router's patches (``make eco-top``). No cell is moved, so the fill stands.
- The patched RTL is synthesized (``make eco-synth``) as sign-off's reference,
  and the ECO's netlist is proved equal to the patched RTL (``make
  eco-equiv``).
- ``signoff/dsb_top_eco.toml`` includes the same locked limits, runs the
  patched RTL and bench, and holds a ``[frozen]`` table against the start
  database and its own goals on cells added, removed and moved and on nets
  routed again.

Release 1.2 is the unchanged slice and the ECO's top. ``make signoff`` at its
commit (44f183c) rebuilds release 1.1's levels and the ECO from a clean
checkout and signs off ``dsb_slice`` and ``dsb_top_eco``.

After release 1.2 the head holds the change itself: the two patches are
folded into ``rtl/`` and ``tb/``, whose bench is now the specification's
locked bench, and the ECO's folder ``eco/``, its configuration, design file,
record rows, CI steps and hand-off sources are removed, since the patches no
longer apply and the ECO's probes expect the flag at two places. ``make
signoff`` on the head synthesizes and lays out both levels from the head's RTL
and signs off ``dsb_slice`` and ``dsb_top``. Releases 1.0 to 1.2 stand on
their release runs (r13, r16, r17); a rebuild from their commits, whose
``tb/`` is release 1.1's bench, is checked with every group but ``lock``.

Speed grade of 1.2 GHz
----------------------

Release 1.3 is release 1.2's block closed at 1.2 GHz: 833 ps in ``func`` at
SS, 0.63 V, 100 C, with 5% OCV, 30 ps setup and 8 ps hold uncertainty, and
hold at FF. It is a new implementation of both levels from synthesis to GDS.
A chip can take either grade without a change on its side:

* Function and cycles are release 1.2's. No register stage is added, removed
  or moved across a boundary that a port sees, and the locked bench, which is
  release 1.2's, checks every latency exactly. Neither lookup stage gains a
  cycle, since the slot turnaround has no spare cycle at depth 6.
* The top's ports, pin shapes and places, pin order and outline are release
  1.2's. ``flow/top/cut_start.py`` cut release 1.2's routed top, built at
  44f183c, down to its die, rows and pins, and sign-off's frozen check of
  ``dsb_top`` holds the new top to that start
  (``signoff/start/dsb_top_release_1.2.def``). The slice keeps its outline.
* In the Interface note only the clock row changes. ``shift`` stays at 5 ns.
  Both SDCs and both design files take 833 ps, and each sign-off
  configuration holds it by a period goal. The locked limits, whose 909 ps is
  the longest period allowed, are unchanged.

Where the time went
~~~~~~~~~~~~~~~~~~~

Release 1.2's routed layouts timed at 833 ps (``make retime``, r18) fail
2,571 endpoints flat, worst -50.9 ps, in the groups that the plan expected:
the token ports' head registers through the merge's arbitration and the die
inputs into the ports' clock gates, the lookup's address stage (-49.3 ps),
the slice's backlog, lanes and issue stage (-48.7 ps), the token merge into
the banks, and the bank write gates' enables (-13.7 ps). The response stage
met its old share with 56.7 ps to spare on the top's side, and the issue
outputs kept +10.3 ps end to end.

What changed, each for a reason from a report:

* The token ports' two clock gates take their enables from flops
  (``tok_ready``, and ``spare_valid_q | tok_ready``), no longer from
  ``tok_valid`` and ``rst_n`` at the die pins, which reached the gates 26 to
  40 ps late (r18, r19). An entry loaded without a transfer is never read.
* The top's SLVT target rises from 30% to 33% of cells, for the token merge
  and the lookup channels' arbitration (r19), and then to 34.5% for the
  lookup pair (r24). The limit is 35%.
* The ECO stage on the routed layout gives a buffer back to any input port
  that meets logic directly, keeps the input nets out of its own repair, and
  repairs hold to 12 ps (r19, r21). Keeping the port nets from repair at
  placement instead cost 22.7 ps of setup and 296 hold faults (r20).
* The die's token data inputs have a narrow window: 500 ps of input delay at
  SS and 0 ps at FF, counted from the register nearest the mean arrival, with
  5% OCV on both clock paths, leave a ``tok_data`` path about 200 ps at SS and
  ask for about 55 ps at FF. In RVT the load select took 93 ps of it at SS and
  26 ps at FF, and hold stopped at +0.2 ps flat (r21). The cells between
  ``tok_data`` and its registers are SLVT and kept from resizing in the clock
  tree stage (``flow/top/token_inputs.tcl``), and flat hold rose to
  +12.1 ps (r23). With ``tok_valid``'s cone fixed as well, the ports' ready
  logic missed setup (r22), so that cone is left to the repairs.
* The partition budgets are derived again for 833 ps (below), and the issue
  and credit shares were raised once flat timing showed the top's side over
  them (r23).
* ``rclk`` is not moved. The address stage, which an earlier read clock
  would shorten, had no spare at 833 ps (-49.3 ps in r18), and the response
  stage holds its share at the top (below) and its 40 ps hold requirement at
  FF.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

Each share is the time outside the slice, counted from the mean clock
arrival at the slice's registers; the slice keeps 833 ps less 30 ps and the
share. The shares were first set from r18's top side at 833 ps, giving each
group the top's side and the slice what its paths take, and then the issue
outputs rose from 575 to 620 ps, the responses from 630 to 640 ps and the
credits from 400 to 450 ps (r23, r24).

The tables give the top's side of the worst path of each group in the four
placements, and the margin to the share, from flat timing of both routed
levels (``make flat-timing flat-check`` on r27's layouts). Every group also
meets its share at the corners not shown (SS early, TT), and the slice meets
every share in its own sign-off timing. The responses' hold requirement of
40 ps at FF is met with 10.7 ps or more to spare (below), so ``rclk`` needs no
move for hold either.

.. list-table:: Slice budgets in func at 833 ps (r27), late, top's side at SS (ps)
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - ports
     - share
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - margin
   * - ``lane_valid``, ``lane_token``
     - 500 ps
     - 342.8
     - 355.4
     - 354.7
     - 384.3
     - +115.7
   * - ``cmd_valid``, ``cmd_data``
     - 530 ps
     - 346.9
     - 448.3
     - 343.3
     - 430.0
     - +81.7
   * - ``crd_return``
     - 450 ps
     - 158.9
     - 392.7
     - 194.0
     - 272.0
     - +57.3
   * - ``look_req_valid``, ``look_req_tile``, ``look_req_used``
     - 460 ps
     - 338.5
     - 386.0
     - 395.5
     - 366.5
     - +64.5
   * - ``look_req_ready``
     - 400 ps
     - 176.4
     - 140.3
     - 189.5
     - 183.4
     - +210.5
   * - ``look_rsp_valid``, ``look_rsp_flags``
     - 640 ps
     - 608.2
     - 611.6
     - 590.7
     - 594.2
     - +28.4
   * - ``rst_n``
     - 420 ps
     - 231.9
     - 239.1
     - 240.6
     - 227.3
     - +179.4
   * - ``iss_valid``, ``iss_data``, with 30 fF
     - 620 ps
     - 557.2
     - 561.2
     - 594.7
     - 597.2
     - +22.8
   * - ``scan_in``, ``scan_out``
     - 575 ps
     - 526.4
     - 481.3
     - 493.3
     - 470.2
     - +48.6

.. list-table:: Slice budgets in func at 833 ps (r27), early, top's side at FF (ps)
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - ports
     - share
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - margin
   * - ``lane_valid``, ``lane_token``
     - 0 ps
     - 53.8
     - 52.9
     - 100.1
     - 90.4
     - +52.9
   * - ``cmd_valid``, ``cmd_data``
     - 0 ps
     - 75.2
     - 118.3
     - 96.4
     - 136.5
     - +75.2
   * - ``crd_return``
     - -30 ps
     - 32.8
     - 158.8
     - 29.7
     - 92.0
     - +59.7
   * - ``look_req_valid``, ``look_req_tile``, ``look_req_used``
     - -50 ps
     - 37.8
     - 48.0
     - 7.3
     - 10.4
     - +57.3
   * - ``look_req_ready``
     - 0 ps
     - 60.2
     - 31.8
     - 65.3
     - 58.5
     - +31.8
   * - ``look_rsp_valid``, ``look_rsp_flags``
     - 40 ps
     - 75.0
     - 50.7
     - 72.9
     - 76.5
     - +10.7
   * - ``rst_n``
     - 50 ps
     - 108.1
     - 96.0
     - 126.9
     - 119.9
     - +46.0
   * - ``iss_valid``, ``iss_data``, with 30 fF
     - 0 ps
     - 59.7
     - 81.2
     - 51.2
     - 49.9
     - +49.9
   * - ``scan_in``, ``scan_out``
     - 0 ps
     - 56.9
     - 28.6
     - 42.7
     - 40.6
     - +28.6
