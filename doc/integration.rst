Integration notes
=================

Dornie-DSB is delivered as one hard block, ``dsb_top``, with its four slices
inside. It has one clock and no asynchronous input. The outline is a 2:1
rectangle of 483.300 x 241.650 um (r04), derived in the Plan. The ports and
their formats are given in the Interface note (section Top-level ports), and
the floorplan, clocking and budgets behind them in the Plan.

Both levels are routed to GDS, and the hand-off files below are built from
the routed top. The block is not signed off yet (open items in
``signoff/pending``). Pin positions and the bump map below come from the
placed top of commit 458397a. The power figures are the Plan's estimates.

Hand-off
--------

``make handoff`` collects what chip integration needs into
``build/handoff/``. Every file comes from the final stage of its level, after
routing and extraction, and make rebuilds any stage whose inputs have
changed. ``manifest.csv`` gives each file's size, SHA-256, source and the
commit it was built from, and notes whether tracked files differed from that
commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``dsb_top.gds``
     - the routed top merged with the slice's GDS in its four placements and
       the kit's cells, with the register-file macros as empty cells
   * - ``dsb_top.lef``
     - abstract of the routed top (``write_abstract_lef``), with the signal
       pins on the die edges, the supply pins on the M7 to M9 straps and
       every routing layer obstructed. The supply pins also hold the ends of
       the M1, M2 and M6 rails where these meet the die edge.
   * - ``dsb_top_ss.lib``, ``dsb_top_tt.lib``, ``dsb_top_ff.lib``
     - timing views at the slow, typical and fast corners
   * - ``dsb_top.v``
     - the top's final netlist, with ``dsb_slice`` as a block, scan chains
       stitched and no fill, tap or decap cells
   * - ``dsb_slice.v``
     - the slice's final netlist, for all four placements
   * - ``dsb_top.spef``, ``dsb_slice.spef``
     - parasitics of each level, one file for every corner because the kit
       has one set of RC rules
   * - ``dsb_top.sdc``
     - ``constraints/dsb_top.sdc``, in ``func`` unless ``SIGNOFF_MODE`` is
       ``shift``
   * - ``dsb_top_pins.csv``
     - every signal pin with its direction, the width (along the edge) and
       length of its shape, its edge, layer and centre, in microns from the
       die's lower left corner
   * - ``manifest.csv``
     - size, SHA-256, source and commit of each file above

The timing views are written by ``flow/top/views.tcl`` in OpenROAD, which also
writes the slice's (see ``tools/README.rst``). Each view comes from a session
with only its corner loaded, reading the final DEF and SPEF and the slice's
view of the same corner. With several corners loaded, the fast view would get
the slow corner's clock-to-output and hide hold misses in the chip. The SDC
is read as a timing view (``TIMING_VIEW``). The clock is propagated, and the
arcs hold the block's insertion. The input driver is left out, because the
chip's own driver will be added at integration. ``scan_en`` is left free, and
the views hold the shift arcs as well. Note that ``scan_en`` then needs about 2.3 ns of setup
at the slow corner, more than the functional period, because it is a
constant of ``func`` and switches only in shift.

The SDC sources the sign-off helper ``sdc.tcl`` for ``at_mean_arrival``,
which gives the port delays a reference pin at the mean clock arrival.
Integration must supply that helper or an equivalent.

The pin list is written from the final DEF by ``scripts/pin_list.py``, and
the supply pins are given in the LEF only. ``scripts/handoff.py`` copies the
files and writes the manifest. Both stop with an error on a missing or
unreadable input, and the folder is replaced only when every file is in it.
``make handoff-probe`` shows the pin list stopping on a pin moved off the
die edge and the collector on a missing file.

Full sign-off
-------------

``make signoff`` runs outside CI and takes hours. It clones the current
commit into a folder beside the working tree (its name with ``-signoff``
appended), where neither local changes nor earlier builds take part, and runs
these steps in order, going on after a failure:

* both levels' layout from nothing to GDS, and the top's feed points
* ``floorplan-check``, ``scan-sim-slice``, ``scan-sim-top``,
  ``xprop-slice``, ``xprop-top``, ``drop-check``, and ``flat-timing``
  with ``flat-check``
* ``signoff run`` on ``signoff/dsb_slice.toml`` and then on
  ``signoff/dsb_top.toml``, each into its own folder under
  ``build/signoff/``

The slice is signed off first because the top's check of its levels reads the
slice's verdict.

A sign-off step passes only on the verdict SIGNOFF PASS, since OPEN and
PARTIAL also end with exit 0. The run ends non-zero unless every step passed.
Each step's log is in ``build/release/logs/`` and the summary in
``build/release/summary.log``. The clone stands beside the working tree, not
inside it, so that sign-off's lock check compares it with the same locked
limits.

Clock
-----

``clk`` enters on the west edge in the south strip, on M6 (y = 4.048 um).
The insertion from that pin to every register and macro clock pin of both
levels is planned at about 600 ps, and must stay within 650 ps with a skew of
at most 120 ps at every corner. The Liberty views carry the insertion of each
corner.

The block's port budgets count from the mean clock arrival at its port
registers. The neighbours (the tile routers, the command processor and the
consumer queues) must therefore be clocked to match that arrival, which means
matching the block's insertion on the chip's clock spine.

In ``shift`` the same pin carries the 5 ns scan clock.

Reset
-----

``rst_n`` is synchronous and active low, and it must come from a register on
``clk``. If ``rst_n`` is low in cycle ``t``:

* No transfer takes place in cycle ``t``, whatever ``tok_ready`` and
  ``cmd_ready`` show, because a transfer needs ``rst_n`` high.
* ``tok_ready`` and ``cmd_ready`` are low from cycle ``t+1``, so no transfer
  is accepted that the reset will erase.
* Every other register of both levels is reset at the end of cycle ``t+4``.
* The flag store is then swept in 128 cycles. Both ready outputs rise between
  cycles ``t+133`` and ``t+140``, where ``t`` is the last cycle with ``rst_n``
  low.

A one-cycle pulse is a full reset. The reset erases every flag, which returns
to generation 0, and every descriptor held in the block, and it frees every
place and enables every queue. A reset of this block alone therefore needs the
producers to restart their generation counts at 0 and the command processor to
resend what it had sent, or the neighbours must be reset together with the
block.

Port timing budgets
-------------------

The die budgets are the specification's. Every input is timed as driven by
``BUFx4_ASAP7_75t_R`` and every output into 4 fF, with 30 ps setup and 8 ps
hold uncertainty. Minimum delays are 0.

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

``scan_en`` must be held low in ``func``, where it is a constant of the mode.

Command link and ``cmd_full``
-----------------------------

Each queue has ``WINDOW_DEPTH + 32`` places, 45 at the built depth of 13. A
place is taken when the link transfers a descriptor for the queue and freed
when the queue issues. ``cmd_full[q]`` is high in cycle ``t+2`` exactly when at
most two places of queue ``q`` are free, counting every descriptor for ``q``
transferred up to cycle ``t`` and every issue of ``q`` up to cycle ``t``.
The block counts a transfer from its link buffer's register and an issue from
the slice's registered credit return, so the flag is two cycles behind both.

The command processor must not transfer a descriptor for queue ``q`` in a cycle
if ``cmd_full[q]`` was high in the cycle before. The threshold of two covers the
two transfers that can follow before the flag is seen, so every place can be
used. While the rule is kept, every descriptor finds a place and ``cmd_ready``
stays high from the end of the reset sweep on. A descriptor sent against the
rule to a queue with no free place is still transferred and holds the link
until its queue issues (Interface, section Places and ``cmd_full``).

Usage rules
-----------

The block relies on its neighbours for these rules. The Interface note states
each once, with its exact cycle terms and what happens when one is broken.

* The command processor keeps the ``cmd_full`` rule (Interface, Places and
  ``cmd_full``).
* Producers and the command processor keep the four generation rules
  (Interface, Generations): no next generation while the current one is
  awaited, one port per flag or the earlier generation recorded first, no
  descriptor before its previous generation is recorded or after its next one
  may have been posted, and one generation of a flag held at a time.
* Every consumer queue takes a descriptor in every cycle in which its
  ``iss_valid`` bit is high, because the issue ports have no ready.
* At power-up ``rst_n`` is low for at least five cycles (Interface, Reset).

Test
----

The block has 18 scan chains, four per slice and two of the top's own, at the
indices given in the Plan (section Scan). Shift runs at 5 ns with ``scan_en``
high, and the clock gates take ``scan_en`` as their test enable.

Pin map
-------

The 1,777 signal pins lie on the north, west and south edges, and the east edge
has none. Coordinates are the pin centres in microns from the die's lower left
corner, from the placed top of r04.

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

Each issue pin lies straight under the slice pin that drives it, including the
kind bit and issue port bit that the top drives from constants, so the bit
order of issue ports 2, 3, 6 and 7 runs the opposite way along the edge to
that of ports 0, 1, 4 and 5. ``rst_n`` sits with the command link because it
gates the link's buffer in the same cycle.

Power pins
----------

The supply nets are ``VDD`` and ``VSS``, with pins on M9 over the top's M8 and
M9 mesh. The static drop may be 3% of the supply on each rail, 2.5% in the top
and 0.5% in the slices. Each of the 32 macros is taken at 2.5 mW at full rate,
80 mW in all. The block's total power is not estimated yet, because it needs
the bench's workload activity.

power.sources
~~~~~~~~~~~~~

The bump map is given as the power sources of the top's sign-off
configuration, one list of feed points on M9 for each rail. The top's grid
writes it (``power_sources.toml`` beside the floorplan database) in this
form::

    sources.VDD = [["M9", 10.800, 4.082], ["M9", 10.800, 8.082], ...]
    sources.VSS = [["M9", 37.800, 28.248], ...]

Each rail has 180 bumps of 16 um. The die is divided into three regions, and
each region into a lattice of cells with one bump of each rail per cell. The
``VDD`` bump sits a quarter of a cell from the cell's lower left corner on both
axes, and the ``VSS`` bump three quarters, so the two rails are offset by half
a cell.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - cells
     - cell (um)
     - bumps per rail
   * - western slices
     - 0 to 186.624
     - 7 x 10
     - 26.661 x 24.165
     - 70
   * - centre column
     - 186.624 to 296.664
     - 4 x 10
     - 27.510 x 24.165
     - 40
   * - eastern slices
     - 296.664 to 483.300
     - 7 x 10
     - 26.662 x 24.165
     - 70

The M9 straps are 2 um wide, one of each rail every 10.8 um, with the ``VDD``
straps centred on multiples of 10.8 um and the ``VSS`` straps 5.4 um east of
them. Under each bump, every strap of its rail whose centre lies within 8 um
of the bump centre takes feed points at the bump's height and 4 um and 8 um
above and below it, where the strap exists. This gives 1,274 feed points on each
rail at commit e8f2ef8. With 50 um cells over the slices, sign-off read
2.93% of drop at the slices' centres, against the top's 2.5% (r09).

``make top-sources`` writes these feed points into
``signoff/dsb_top.sources.toml``, which the top's sign-off configuration
includes, and CI fails when the committed file differs from the one the
layout gives.

Not yet done
------------

* the block's total power from the bench's workload activity at the top
* a whole sign-off run of the top with the slices' recorded verdicts (see
  ``runs/signoff.csv`` and the README's status)
* the slices' port budgets are exceeded by the top on some inputs, though
  flat timing meets every path across the boundary (``dsb_flat_budget`` in
  ``signoff/pending``)
