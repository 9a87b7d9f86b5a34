Integration notes
=================

Dornie-DSB is delivered as one hard block, ``dsb_top``, with four placements
of one hardened slice, ``dsb_slice``, inside it. It has one clock and no
asynchronous input. The outline is a 2:1 rectangle of 483.300 x 241.650 um,
derived in the Plan. The ports and their formats are the Interface note's
(section Top-level ports), and the floorplan, clocking and budgets behind them
are in the Plan.

Releases 1.3 and 1.4 are the 1.2 GHz grade of the same block: ``clk`` at
833 ps in ``func``, against 909 ps for the 1.1 GHz grade of releases 1.0 to
1.2. Their ports, pin shapes and places, pin order, outline and cycles are
release 1.2's, so a chip takes either grade with the same pin map and the
same protocol; sign-off's frozen check of ``dsb_top`` holds the top to
release 1.2's interface (``signoff/start/dsb_top_release_1.2.def``). Release
1.4 takes waiting lookups in the order of the channel's round robin, which a
chip sees only in the order of issues under heavy lookup traffic, and it
must be fed from the chip's own mesh (Feed points). Both levels are a new
layout (r27).

Figures below come from the layout of r11 (release 1.0) unless another run is
named. The clock, the port budgets' margins, the drop and the power were
measured again on release 1.1's layout (r16), flat timing and sign-off again
on release 1.2's (r17), and all of these on release 1.3's (r25) and release
1.4's (r27); the others were not. Each
figure names its run, and ``runs/`` holds the records.

Hand-off package
----------------

``make handoff`` builds the package into ``build/handoff/``: the slice from
``build/slice`` and the top from ``build/top``, with flat timing of that top
and the slices. Release 1.4's package is built at its commit (d742887) from
the head's two levels at 833 ps, as release 1.3's was at 6b0a22c. Release
1.2's package was built at its commit (44f183c), from the unchanged slice and
the top after the ECO of release 1.2, whose bumps and feed points came from
release 1.1's floorplan stage. ``manifest.csv`` gives each file's size,
SHA-256, source, how it was made, the release and the commit, with a note
when the tree differed from that commit. The folder is replaced only when
every file is in it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``dsb_slice/dsb_slice.gds``, ``dsb_top/dsb_top.gds``
     - routed layout merged with the kit's cells, the top's with the slice in
       its four placements; the register-file macros are empty cells
   * - ``dsb_slice.lef``, ``dsb_top.lef``
     - abstracts, with signal pins on the edges and the occupied routing
       layers obstructed; the top's supply pins are on the M7 to M9 straps
   * - ``*_ss.lib``, ``*_tt.lib``, ``*_ff.lib``
     - timing views of each level, one corner a session, with the clock
       propagated, no input driver and ``scan_en`` free
   * - ``dsb_slice.v``, ``dsb_top.v``
     - final netlists with scan stitched and no fill, tap or decap cells; the
       top instantiates ``dsb_slice`` as a block
   * - ``dsb_slice.spef``, ``dsb_top.spef``
     - extraction of each level, one file for every corner because the kit has
       one set of RC rules
   * - ``*_func.sdc``, ``*_shift.sdc``
     - each level's constraints in each mode, standalone (below)
   * - ``dsb_slice_pins.csv``, ``dsb_top_pins.csv``
     - signal pins in order along each edge, with direction, layer, size,
       offset and centre; the slice's also give where each pin lands in each
       placement
   * - ``dsb_slice_budgets.csv``, ``dsb_top_budgets.csv``
     - port delays, loads and drivers by port group and mode, read from the
       SDCs
   * - ``dsb_top_feed_points.csv``
     - the supply feed points where the chip's straps cross the top's M9
       straps
   * - ``dsb_slice_scan.csv``, ``dsb_top_scan.csv``
     - every scan chain in shift order
   * - ``timing/``
     - flat timing of both levels, worst paths across each slice boundary,
       the flat timing check, and the SDCs' reference registers and load logs

The timing views are written by OpenROAD's ``write_timing_model`` from the
final DEF and SPEF (``tools/README.rst`` gives the reason). The top's view of
each corner reads the slice's view of the same corner. Because ``scan_en`` is
left free, the views hold the shift arcs too, and ``scan_en`` then shows about
2.3 ns of setup at SS. It is a constant of ``func`` and switches only in
``shift``.

Constraints
~~~~~~~~~~~

The committed SDCs source the sign-off installation's helper to place each
port delay against the mean clock arrival, which integration does not have.
For the package, each SDC is read in its mode on the level's final netlist and
SPEF, with the tree built and the three corners loaded, and written back with
``write_sdc`` (``flow/handoff/sdc.tcl``). Every port delay is then a number
with a ``-reference_pin``, the clock pin of the register that lies nearest the
mean arrival at every corner. The clock is propagated, so the reference moves
with the layout's own tree at each corner. ``timing/*_reference.rpt`` gives the
register and its offset from the mean, at most 0.2 ps in r11's layout. The
driving cell is written without its library, so that each corner finds
``BUFx4_ASAP7_75t_R`` in its own.

Two checks keep the SDCs standalone. The collector (``scripts/handoff.py``)
stops on any line of a package SDC that is not a plain SDC command, and names a
line that reads a file. Each SDC is also read alone in a session with the
package's netlist, SPEF and views at SS, where ``source`` is barred
(``flow/handoff/load_sdc.tcl``), and ``timing/sdc_load.rpt`` fails on any
warning while reading, any finding of ``check_setup`` or a clock left ideal.
``make handoff-probe`` shows both stopping on an SDC that still sources the
helper.

Which views rest on the macro model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register-file macro ``fakeregfile_128x64`` has a typical view only. The
flow reads it at every corner (``flow/kit.tcl``), and both SDCs derate its cells
by 10% early and late on top of the 5% that every cell and net takes. These rest
on it:

* flat timing and the boundary reports, whose worst setup path into every
  placement starts at a bank's ``rdata_out``
* the slice's response budget (``look_rsp_valid``, ``look_rsp_flags``), whose
  outside share starts at the bank's output
* each level's own timing inside, which holds the sixteen banks at the top and
  four backlog macros in each slice

The Liberty views of both levels do not. In a one-off timing session on each
level's ``func`` SDC at SS (r10's layout), no timed path ran from a port to a
macro pin or from a macro to a port. The GDS holds the macros as empty cells, so the macro layout
must be merged at integration.

Placements and pin order
------------------------

.. list-table::
   :header-rows: 1

   * - instance
     - corner
     - origin (um)
     - orientation
   * - ``u_slice0``
     - north-west
     - 0, 130.752
     - R0 (DEF ``N``)
   * - ``u_slice1``
     - north-east
     - 296.664, 130.752
     - MY (DEF ``FN``)
   * - ``u_slice2``
     - south-west
     - 0, 8.064
     - R0 (DEF ``N``)
   * - ``u_slice3``
     - south-east
     - 296.664, 8.064
     - MY (DEF ``FN``)

The slice is 186.624 x 110.700 um. Its issue ports (258 pins on M5) lie on
its south edge and every other port (332 pins on M4 and M6, ``clk`` among
them) on its east edge around mid-height. ``dsb_slice_pins.csv`` lists them in
order along each edge, with each pin's offset from the slice's lower left
corner and its centre and edge in each of the four placements.

One master serves all four placements because mirroring about the vertical
axis turns the east edge of the eastern slices toward the centre column and
keeps every pin at its height. The four inner edges therefore face the column,
with their pins symmetric about its centre line (x = 241.644 um) and about the
line midway between the northern and southern slices, and every issue edge
faces south. Mirroring reverses the bit order of the issue pins along the edge,
so the die's issue pins, each straight under the slice pin that drives it, run
the opposite way under ``u_slice1`` and ``u_slice3``. The Plan (Partition
budgets) gives why each budget holds in all four placements.

Flat timing read the worst path across each boundary in every placement
(``timing/boundary_*.rpt``, r11 layout). The worst setup into each slice is a
lookup response from a bank, and the worst hold into it a scan input.

.. list-table:: Worst slack across each slice boundary, ``func`` (ps)
   :header-rows: 1

   * - instance
     - setup in, SS
     - setup out, SS
     - hold in, FF
     - hold out, FF
   * - ``u_slice0``
     - 122.1
     - 102.3
     - 63.8
     - 50.1
   * - ``u_slice1``
     - 117.5
     - 122.6
     - 26.3
     - 52.8
   * - ``u_slice2``
     - 120.3
     - 124.0
     - 32.5
     - 48.1
   * - ``u_slice3``
     - 126.4
     - 119.3
     - 30.9
     - 44.5

Clock
-----

``clk`` enters on the west edge in the south strip, on M6 (y = 4.048 um). One
trunk runs to the centre column and branches to the four slice clock pins,
which lie at equal distance, and to the top's registers and banks. The
specification allows at most 650 ps of insertion from that pin to any register
or macro clock pin of either level, with at most 120 ps of skew, and the
neighbours are clocked on that understanding.

.. list-table:: Clock at the ``clk`` pin, flat timing of both levels (release 1.4, r27; release 1.3 in brackets, r25; release 1.1 and 1.2, r16)
   :header-rows: 1

   * - corner
     - insertion, latest
     - skew over both levels
     - mean arrival at the top's registers
     - mean arrival, release 1.1 and 1.2
     - mean arrival, release 1.0 (r11)
   * - SS
     - 648.5 ps (582.1)
     - 67.1 ps (45.4)
     - 533.5 ps (519.2)
     - 539.6 ps
     - 519.2 ps
   * - TT
     - 500.7 ps (441.8)
     - 64.8 ps (35.0)
     - 405.5 ps (391.8)
     - 406.4 ps
     - 391.9 ps
   * - FF
     - 416.5 ps (361.7)
     - 70.6 ps (31.9)
     - 332.2 ps (319.3)
     - 331.0 ps
     - 319.9 ps

Each release's tree is built anew with the layout, so the mean arrival at the
top's registers moves between releases: release 1.4's is 6.1 ps earlier than
release 1.2's at SS and 14.3 ps later than release 1.3's. A neighbour clocked
to match another release must move by that much, since the die's port
budgets count from this mean. In release 1.4 ``u_slice1``'s clock branch runs
round the centre column's congestion, so that slice is clocked about 36 ps
after the other three, and it sets the insertion of 648.5 ps at SS.

Every register-file macro clock pin, ``rclk`` and ``wclk`` of each bank and
backlog macro, is driven by a clock gate (``ICGx1``) in the SRAM wrapper
through one clock buffer beside the pin. The gate's enable is the macro's
same-cycle read or write enable, and ``scan_en`` holds it open in ``shift``.
A backlog macro's gate hangs one level above the net that fed its pin in
release 1.0. A bank's two gates hang three levels above the nearest register
leaf, behind a ``BUFx8`` of their own beside that net's driver. The flat check
holds every gate's enable to setup at SS and hold at FF (62.3 ps and 152.4 ps
at worst, r16).

Insertion is the latest late arrival at any clock pin, macros included. Skew
is the spread of the registers' arrivals midway between early and late. The
die's port budgets count from the mean arrival at the top's registers, so the
tile routers, the command processor and the consumer queues must be clocked to
match it on the chip's clock spine. In ``shift`` the same pin carries the 5 ns
scan clock.

Port budgets
------------

The die budgets are the specification's, and ``dsb_top_budgets.csv`` gives
them as the package's SDCs set them. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output sees 4 fF, with 30 ps of setup and 8 ps
of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - ports
     - input
     - output
     - mode
   * - ``tok_valid``, ``tok_data``, ``tok_ready``
     - 500 ps
     - 500 ps
     - ``func``
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``, ``cmd_full``
     - 360 ps
     - 360 ps
     - ``func``
   * - ``iss_valid``, ``iss_data``
     -
     - 450 ps
     - ``func``
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - 360 ps
     - 360 ps
     - ``func``
   * - every port
     - 2.0 ns
     - 2.0 ns
     - ``shift``

Minimum delays are 0. ``scan_en`` is held at 0 in ``func`` and at 1 in
``shift`` by case analysis.

The slice's budgets are the outside shares of its ports, derived from flat
timing of the routed top in the Plan (section Partition budgets), which holds
the table and its reasons; release 1.3's shares at 833 ps are in the Plan's
section Speed grade of 1.2 GHz. ``dsb_slice_budgets.csv`` gives them as
``constraints/dsb_slice.sdc`` sets them in each mode, read by
``scripts/budgets.py`` from the written SDCs. A negative minimum on an output
(``look_req_*`` -50 ps, ``crd_return`` -30 ps) is a hold requirement past the
edge. The issue ports carry 30 fF, the other outputs 4 fF.

Flat timing measures what the top takes of each share in every placement
(``timing/flat_*_ports.rpt``) and ``timing/flat_check.rpt`` holds it to the
budgets. In release 1.4 (r27) every port group meets its share in all four
placements, by 22.8 ps at least (the issue outputs of ``u_slice3`` at SS),
and every hold requirement by 10.7 ps at least (the responses of
``u_slice1`` at FF). In release 1.3 (r25) the figures were 33.7 ps and
26.6 ps, in release 1.1 (r16) 17.1 ps and 24.3 ps, in release 1.0 (r11)
34.1 ps and 7.0 ps.

The slice's slow Liberty view (``dsb_slice_ss.lib``) is a budgeted view. Each
input's setup arc is raised by that input's slack at its budget plus 20 ps,
so that a top timed by it gives each slice input its share less 20 ps. The
view therefore asks more of the top than the slice's logic needs. The typical
and fast views, the outputs' arcs and every hold arc are as written from the
routed slice. Flat timing with both netlists is the reference for the paths
across the boundary.

Power
-----

The supply nets are ``VDD`` and ``VSS``, with pins on M9 over the top's M8
and M9 mesh. The static drop may be 3% of the supply on each rail, 2.5% in the
top and 0.5% in the slices.

Feed points
~~~~~~~~~~~

The block is fed from the chip's own power mesh, and the chip must provide it:

* straps on Pad, the layer above M9, running east to west across the whole
  outline, at least 5 um wide;
* for each rail one strap every 48.33 um, ``VDD`` centred at 12.08 um +
  k x 48.33 um and ``VSS`` at 36.25 um + k x 48.33 um from the block's south
  edge (k = 0 to 4), five of each;
* V9 vias joining each strap to every M9 strap of its own net that it crosses.

The block's drop figures below count from those crossings, so the chip's own
drop up to them is outside the block's 3%. The top's grid writes one feed
point at each crossing, 220 on ``VDD`` and 225 on ``VSS``, and sign-off's power
sources for the top (``signoff/dsb_top.sources.toml``) are the same list,
which CI holds to the layout. ``dsb_top_feed_points.csv`` gives each point
with its chip strap, and the package build stops unless every point lies on
an M9 strap of its own net in the routed DEF and under a chip strap of that
net, and every crossing has its point.

Drop at each level
~~~~~~~~~~~~~~~~~~

.. list-table:: Sign-off's static drop (release 1.4 at 833 ps on the chip's mesh, r27; release 1.3 in brackets, r25, on a bump lattice over the block)
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
   * - slice, fed over its M6 pins
     - 0.5%
     - 0.31% (0.28%)
     - 0.36% (0.29%)
   * - top, at the crossings with the chip's straps
     - 2.5%
     - 1.18% (0.91%)
     - 1.25% (0.99%)
   * - both
     - 3%
     - 1.49% (1.19%)
     - 1.61% (1.28%)

Release 1.0 read 2.293% and 2.533% in all (r11).

Power draw
~~~~~~~~~~

Sign-off's ``power`` check on the bench's workload reads 168.53 mW for the
block at 833 ps in release 1.4, the four slices included at 23.76 mW each
(r27; release 1.3 170.19 mW and 24.02 mW, r25). The 1.1 GHz grade of
releases 1.1 and 1.2 read 160.78 mW and 22.44 mW at 909 ps (release 1.0:
366.9 mW and 54.1 mW). The 1.2 GHz grade draws more because the switching
scales with the clock while the macros' fixed share and most of the leakage
don't, and because the top's SLVT share rose from 30.0% to 33.8%. Of it, 80 mW is the figure that the specification takes for the
32 macros. The macros' clocks run only in cycles with an access, so a
neighbour's grid sees the banks' draw follow the token and lookup traffic.

The top's drop is worst at the slices' centres.

Reset
-----

``rst_n`` is synchronous and active low, and it must come from a register on
``clk``. At power-up it must be low for at least five cycles, because the
reset pipeline's own flip-flops have no reset. After reset the flag store is
swept, and ``tok_ready`` and ``cmd_ready`` rise together between 133 and 140
cycles after the last cycle with ``rst_n`` low. The Interface (section Reset)
gives the sequence cycle by cycle.

A reset of this block alone erases every flag and every descriptor that it
holds. The producers must then restart their generation counts at 0 and the
command processor must resend every descriptor that had not issued by cycle
``t+4``, where ``t`` is the first cycle with ``rst_n`` low, or the neighbours
are reset together with the block.

Usage rules
-----------

The block relies on its neighbours for these rules. The Interface note states
each once, with its exact cycle terms and what happens when one is broken.

* The command processor does not transfer a descriptor for queue ``q`` in
  cycle ``c`` if ``cmd_full[q]`` was high in both cycle ``c-1`` and cycle
  ``c-2`` (Interface, Places and ``cmd_full``). This is release 1.2's rule:
  ``cmd_full`` now rises at three free places, so a processor that reads the
  flag two cycles late still finds a place for every descriptor and can fill
  all ``WINDOW_DEPTH + 32`` places. A processor built for release 1.1, which
  stops after a cycle with the flag high, keeps the new rule too and loses one
  place per queue.
* Producers and the command processor keep the four generation rules
  (Interface, Generations).
* Every consumer queue takes a descriptor in every cycle in which its
  ``iss_valid`` bit is high, because the issue ports have no ready.

Later changes
-------------

Release 1.2 changed the flags' threshold by moving one input pin in each of
the 32 ``cmd_full`` cones onto another net of the same cone (r17). The block
has no spare cells. A later metal-only change can therefore only rewire the
cells that are already placed (and the 14 tie cells, which all drive slice
identities and constant issue bits), and any change that needs a new gate
must take filler sites, which changes the base layers.

Test
----

The design has full mux-D scan with 18 chains. Top-level ``scan_in[4s+c]`` and
``scan_out[4s+c]`` carry chain ``c`` of slice ``s``, and indices 16 and 17 the
top's own two chains. Shift runs at 5 ns with ``scan_en`` high, and the clock
gates take ``scan_en`` as their test enable.

.. list-table:: Scan chains (r11 netlists)
   :header-rows: 1

   * - chains
     - flip-flops each
     - ``scan_out`` against ``scan_in``
   * - ``4s``, ``4s+1``, ``4s+2``
     - 4,264
     - not inverted
   * - ``4s+3``
     - 4,265
     - inverted
   * - 16
     - 1,548
     - not inverted
   * - 17
     - 1,549
     - inverted

``dsb_top_scan.csv`` lists every chain in shift order, position 0 being the
first flip-flop after ``scan_in``, with whether each flip-flop's state holds
the bit shifted in or its inverse. ``dsb_slice_scan.csv`` does the same for
the slice alone. The order is traced through the final netlists by
``scripts/scan_order.py``.

Pin map
-------

The 1,777 signal pins lie on the north, west and south edges, and the east
edge has none. ``dsb_top_pins.csv`` gives every pin. Coordinates here are pin
centres in microns from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 12 44 8 26

   * - edge
     - layer
     - ports
     - pins
     - position
   * - north
     - M5, M7
     - ``tok_valid[p]``, ``tok_ready[p]``, ``tok_data[32p+31:32p]`` per port,
       ports 0 to 15 from west to east, layers taken in turn
     - 544
     - x 206.844 to 276.304
   * - north
     - M5
     - ``scan_in``, ``scan_out`` 0 to 7 (``u_slice0``, ``u_slice1``)
     - 16
     - x 276.636 to 279.516
   * - west
     - M4, M6
     - ``cmd_valid``, ``cmd_data``, ``cmd_ready``, ``cmd_full``, ``rst_n``,
       in that order from south to north, 93 pins on M4 and 70 on M6
     - 163
     - y 120.272 to 129.229
   * - west
     - M6
     - ``clk``
     - 1
     - y 4.048
   * - south
     - M7
     - issue port 0 and issue port 1 (``u_slice0``)
     - 258
     - x 53.008 to 79.888 and 133.136 to 160.016
   * - south
     - M7
     - issue port 3 and issue port 2 (``u_slice1``)
     - 258
     - x 323.216 to 350.096 and 403.408 to 430.288
   * - south
     - M5
     - issue port 4 and issue port 5 (``u_slice2``)
     - 258
     - x 53.004 to 79.884 and 133.164 to 160.044
   * - south
     - M5
     - issue port 7 and issue port 6 (``u_slice3``)
     - 258
     - x 323.244 to 350.124 and 403.404 to 430.284
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out`` 8 to 17
     - 21
     - x 239.628 to 243.468

``rst_n`` sits with the command link because it gates the link's buffer in the
same cycle.

Full sign-off
-------------

``make signoff`` runs outside CI and takes hours. It clones the current
commit into a folder beside the working tree, where neither local changes nor
earlier builds take part, and runs both levels' layout from nothing to GDS, the
project's own checks, and ``signoff run`` on the slice and then on the top,
because the top's check of its levels reads the slice's verdict. A step passes
only on the verdict SIGNOFF PASS, since OPEN and PARTIAL also end with exit 0.
Each step's log is in ``build/release/logs/`` and the summary in
``build/release/summary.log``.

Not checked, and open
---------------------

* The two grades share ports, pins, pin order, outline and cycles, but not
  the clock tree: the mean arrival at the top's registers differs between
  releases (section Clock). A chip that balances its spine to one grade sees
  the other's difference as skew at the die ports. No chip-level timing was
  run with either grade.
* drc was drawn on sampled windows only, 245 of 1,225 at the top and 46 of 228
  in each of four draws at the slice, with no marker (r10).
* lvs compares connectivity without devices, because the kit has no LVS deck
  (r10).
* Sign-off times the top with the slices as their Liberty views. Flat timing
  across both levels runs in CI and in ``make handoff``, outside sign-off.
* Timers differ on port delays with a reference pin. In a one-off session
  outside the flow, on the top's ``func`` SDC read alone at SS on r10's
  layout, the path from ``u_slice1`` to ``iss_data[424]`` arrives
  at 925.3 ps in both the router's timer and OpenSTA 3.1.0. The router's timer
  takes the reference register's early clock arrival (481.3 ps) with 26.3 ps
  of reconvergence credit and reads +11.3 ps, OpenSTA its late arrival
  (550.4 ps) with none and reads +54.2 ps. The package's load check uses the
  router's timer.
* In OpenSTA 3.1.0 (one-off sessions on r10's layout) the ``shift`` SDCs
  leave many endpoints unconstrained,
  because registers behind clock gates see no rising clock with ``scan_en``
  held at 1. The slice has 13,184 such endpoints with the committed SDC and
  13,437 with the package's, the top 2,648 and 3,275. At the slice the extra
  ones are port registers whose delays count from the package's reference
  register, which OpenSTA sees unclocked in ``shift``. The router's timer reads
  both clean, and ``func`` reads clean in both.
* The scan order is traced from the netlists and was not shifted through the
  package in simulation. CI's scan shift bench covers the same netlists.
* The block's power is sign-off's estimate on the bench's workload: the macros
  count their Liberty view plus the specification's 2.5 mW each, and the
  activity comes from a run without cell delays, so glitch power is left out.
