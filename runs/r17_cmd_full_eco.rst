r17: release 1.2, the cmd_full ECO
===================================

Release 1.2 moves ``cmd_full`` from two free places to three, so that a
command processor with one more register stage on its side of the link still
finds a place for every descriptor (Interface, Places and ``cmd_full``; Plan,
ECO after release 1.1). The change was made as an ECO on release 1.1's routed
top, rebuilt by make from the frozen scripts of 6a14d6c's tree. The slice is
not touched, and its layout and sign-off stand.

The change
----------

In the RTL the 32 comparators behind ``cmd_full`` in ``dsb_cmd_in.sv`` change
from ``place_next <= 2`` to ``place_next <= 3`` (``eco/rtl.patch``). In
gates, each flag register's D cone holds its own copy of the place adder and
the comparator, 61 to 85 cells (2,157 in all) from 23 register outputs (the queue's seven
place bits, its credit return, the link buffer's two entries' queue and kind
bits, the write pointer, the taken flag and the reset stage).

``eco/cones.py`` evaluates each cone over all 2^23 assignments of its register
inputs with the kit's Liberty functions. It first confirms that the cone gives
the flag at two places, then tries every one-pin change of a cell that feeds
only this cone: the pin moved to another net of the same cone, or to a
constant. It keeps the changes that give the flag at three places, form no
loop and leave no cell driving nothing, and takes the shortest. Every cone has
such a change, so the ECO is metal only: no cell is added, moved, resized or
removed, and no tie cell is needed.

.. list-table:: The changes, from ``build/eco/top/changes.csv``
   :header-rows: 1

   * - cell of the change
     - pin moved
     - cones
     - new net
   * - ``AO21x1``
     - ``A1``
     - 18
     - the net on the same cell's ``B``
   * - ``AOI21x1``
     - ``A1``
     - 3
     - the net on the same cell's ``B``
   * - ``OA211x2``, ``AOI211x1``
     - ``A1``
     - 3 each
     - the net on the same cell's ``B`` (2 each) or ``C`` (1 each)
   * - ``AO221x1``
     - ``B1``
     - 1 (queue 31)
     - the net on the same cell's ``A1`` and ``A2``
   * - ``INVx1``, ``AND2x2``
     - ``A``
     - 2 each
     - a net of the cone 0.49 to 0.59 um away

In queue 0, for example, ``_74291_`` (``OA211x2``, ``(A1 | A2) & B & C``) had
``A1`` on ``net19136`` and ``A2`` on an inverter, and ``(A1 | A2)`` is the term
that holds the flag low at three free places. ``A1`` now takes ``_39544_``,
the net on its own ``B``, which leaves ``B & C``, so the flag rises at
``place_next <= 3``. The evaluation proved each of the 32 changes over every
assignment, and the equivalence check below proves the whole netlist. In 31
cones the pin's old net keeps another load. In queue 21 the moved pin was the
only load of a full adder's sum output, whose carry still drives the cone, so
that net (``_37517_``) was removed and the adder's ``SN`` pin is left open.

The cones keep the same cells before and after. The changed cells of queues 0
and 21, from ``build/eco/top/cones.txt`` (before) and the ECO's netlist
(after):

.. code-block:: text

   before  _74291_ OA211x2_ASAP7_75t_R A1=net19136 A2=_39543_ B=_39544_ C=net19530 Y=_39545_
   after   _74291_ OA211x2_ASAP7_75t_R A1=_39544_  A2=_39543_ B=_39544_ C=net19530 Y=_39545_
   before  _74354_ OA211x2_ASAP7_75t_R A1=_37517_  A2=_39606_ B=_39607_ C=net19803 Y=_39608_
   after   _74354_ OA211x2_ASAP7_75t_R A1=_39607_  A2=_39606_ B=_39607_ C=net19803 Y=_39608_

``eco/cmd_full.tcl`` reads release 1.1's ``build/top/6_final.odb``, finds each
register, walks its D cone and checks the cell, the pin and both nets by query
before it moves the pin. The touched nets lose their wires and are routed again
on incremental global routes, the router's checker runs on the whole top, and
the database and DEF are written before extraction (E3). No cell moved, so the
fill stands as it was.

.. code-block:: text

   ECO 32 pins moved, 63 nets to route again, 1 nets removed (_37517_), 2157 cells in the cones
   ROUTER DRC 0 violations after the ECO
   [INFO DRT-9903] check_drc: 0 violations.
   router violations 0 / unrouted nets 0 / broken supply nets 0

Sign-off's frozen check against ``build/top/6_final.def`` (``--only
frozen,goals``, then the whole run):

.. code-block:: text

   PASS  frozen       18 of 18 items passed
         pass ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes
         (and M5 to M9, V4 to V9: 0 changes)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=64

The first frozen run listed M1 to M4 and V1 to V3 under ``layers``, which
keeps the layers named there, and failed on the 64 nets' wires on exactly those
layers. The table now keeps the layers above them.

Timing before and after
-----------------------

.. list-table:: Extracted timing in the ECO stage, the start database against the ECO
   :header-rows: 1

   * - figure
     - release 1.1 (start)
     - release 1.2 (ECO)
   * - setup at SS, whole top
     - +25.1 ps
     - +25.1 ps
   * - hold at SS / FF, whole top
     - +10.2 / +6.2 ps
     - +10.2 / +6.2 ps
   * - setup at SS, worst of the 32 flags
     - +77.3 ps (``cmd_full[4]``)
     - +77.2 ps (``cmd_full[4]``)
   * - hold at FF, worst of the 32 flags
     - +59.1 ps
     - +59.0 ps
   * - change of a flag's setup slack
     - n/a
     - -16.2 to +0.1 ps
   * - SLVT share
     - 30.0%
     - 30.0%

Flat timing of the ECO's top with the unchanged slices (``make eco-flat``):
520 items passed, none failed, with every figure as in r16: setup +25.1 ps at
SS, hold +6.2 ps at FF, insertion 623.4 ps and skew 55.6 ps at SS (469.2 and
47.6 ps at TT, 382.5 and 45.3 ps at FF), every slice port budget met in all
four placements (least late margin 17.1 ps, ``iss_data`` of ``u_slice2``;
least early 24.3 ps, ``look_rsp_flags`` of ``u_slice3`` at FF), response
623.3 of 680 ps (``u_slice0``) and the macro gates' enables +62.3 ps setup
and +152.4 ps hold.

Function
--------

* The patched bench (``eco/bench.patch``) has the model's threshold at three
  places and one flag for every descriptor sender, high when ``cmd_full`` was
  high in both of the last two cycles (E1). The reset run's queue 10 and the
  credits run's queues take all 45 places. One credits step fills queue 6 on
  the flag of the cycle before and must take exactly 44 (E4). A descriptor
  sent under the rule that finds no place fails the run.
* ``signoff run signoff/dsb_top_eco.toml --only lock,design,bench``: all 12
  runs pass, 2,000 tokens and 1,000 commands per 1,000 cycles, 7 cycles from
  token to issue.
* Mutants on the patched RTL and bench: 30 of 30, and 19 of 20 in control
  logic. The survivor is 99, ``|held`` stuck at 1 in ``dsb_issue.sv``, as in
  r16, and not in the changed logic. The draw put two mutants into
  ``dsb_cmd_in.sv``. Eight more there by hand (the comparator at ``<= 4`` and
  ``< 3``, the place count reset one lower or blind to credit returns, the flag
  reset to 1, the steering credits reset one lower or available only above 1,
  configuration packets counted as descriptors) all fail the patched bench.
* ``make test-depth-eco``: the patched copy at depths 6 and 14, three runs
  each, all pass (E5).
* ``make model``: 15 runs pass and 15 fault runs end with their errors. Under
  release 1.2's rule every place is filled, a release 1.1 processor on the new
  flag keeps one place free, and a two-cycle-late processor on release 1.1's
  flag overfills a queue (E6, ``doc/models.rst``).

Probes
------

``make eco-probes`` (``tests/eco/probes.sh``), on the credits run:

.. code-block:: text

   locked bench on the ECO's RTL (build/eco/tree/rtl)
   PASS locked: BENCH FAIL cycle 280: cmd_full[5] is 1, expected 0 (42 transferred, 0 issues counted)
       BENCH FAIL 91 errors in credits
   patched bench on release 1.1's RTL (rtl/)
   PASS patched: BENCH FAIL cycle 282: queue 5: a descriptor sent under the cmd_full rule finds no place (place 46, 0 issues counted)
       BENCH FAIL 25 errors in credits

On release 1.1's RTL the patched bench's ``cmd_full`` check fires first
(cycle 280, the flag low where three places are free), then the overfill.
Across all 12 runs the reset, credits and both random runs fail there, and the
overfill check itself fires in the reset and credits runs.

Equivalence: ``make eco-equiv`` proves the ECO's routed netlist equal to the
patched RTL (``Verdict: EQUIVALENT (exit 0)``, registers free, ``scan_en`` at
0). ``make eco-equiv-probe`` runs the same proof against release 1.1's RTL and
gets ``NOT-EQUIVALENT (exit 1)``, with the difference found at ``cmd_full[12]``.

``make eco-cones-probe`` runs the cone evaluation on the start netlist with the
flag said to rise at three places, and it stops as it must (``FAIL cones: the
cone of u_cmd_in.cmd_full[0]$_SDFF_PP0_ does not give the flag at 3
places``). On the ECO's netlist, told the old threshold, it stops the same way
at two places.

Own checks on the ECO's top: ``make eco-scan-sim`` (``PASS scan shift of
dsb_top``) and ``make eco-xprop`` (``PASS four-state run of dsb_top``).

Sign-off
--------

Whole runs at ``-j 6`` for the slice, whose layout is release 1.1's, and
``--record`` at ``-j 10`` for the ECO's top, whose name is new to the record
(E2):

.. code-block:: text

   SIGNOFF PASS dsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsb_top_eco: 31 passed; not applicable: antenna, faults, record
   PASS  frozen       18 of 18 items passed
   PASS  goals        8 of 8 items passed
   PASS  drc          3 of 3 items passed (245 of the die's 1225 windows)
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (30 of 30, 19 of 20 in control)

Release run, ``make signoff`` (``scripts/full_signoff.sh``, sign-off at
``-j 10``) on a clean checkout of 44f183c, with ``--release`` since
``tb/pending`` is empty. It rebuilt release 1.1's slice and top from the
frozen scripts, ran the ECO on that top, and compared every figure with the
record (17 of 17 at each level):

.. code-block:: text

   == eco-layout            pass (119 s)
   == eco-scan-sim          pass (16 s)
   == eco-xprop             pass (8 s)
   == eco-flat-check        pass (63 s)
   == eco-equiv             pass (11 s)
   SIGNOFF PASS dsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsb_top_eco: 32 passed; not applicable: antenna, faults
   signoff: 14 passed, 0 failed, commit 44f183c31cf8f19a5f59ccf5989b52a967f89804, 4252 s

``make ci`` on a fresh clone of 9d8cbc2 (the release with CI's install of
``patch``), with ``HOME`` empty: 38 passed, 0 failed in 2,750 s. The function
lane (both levels' function checks, then the bench at depths 6 and 14 for
release 1.1 and for the patched copy) set the time. ``eco-cones-probe`` was
added to CI after that run, and ``make ci`` on a fresh clone of fb75660 then
passed 39 of 39 in 2,728 s.

.. list-table:: Sign-off's figures of the top, release 1.1 (``dsb_top``, r16) and release 1.2 (``dsb_top_eco``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - ``power_mw``, four slices included
     - 160.78
     - 160.78
   * - setup slack at SS
     - +29.5 ps
     - +29.5 ps
   * - hold slack
     - +5.4 ps
     - +5.4 ps
   * - static drop, ``VDD`` / ``VSS``
     - 0.847% / 0.925%
     - 0.847% / 0.925%
   * - wire length
     - 872,735 um
     - 872,714 um
   * - synthesized cells (``files.synth``)
     - 37,952
     - 38,013
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100% (500 lines, 197 branches)

The top's slack and power are those of release 1.1 to the last digit, because
the worst paths and the workload's activity lie outside the 32 cones. The
synthesis of the patched RTL, sign-off's reference, has 61 cells more than
release 1.1's. The layout is not made from it, and equivalence pairs its
registers with the ECO's netlist.

Hand-off
--------

``make handoff`` on b0226d1 (the release's layout, documents after it):
``handoff: release 1.2, 53 files of commit b0226d1a9846 (clean) in
build/handoff``. The top's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
SDCs, pins, budgets, scan order and feed points come from the ECO's top, the
flat timing reports from ``build/eco/flat``, and the slice's files from
release 1.1's slice. ``make handoff-probe`` passes.

What was not run or is weak
---------------------------

* Only the bench's senders at the limit of the rule are exercised (high in
  both ``c-1`` and ``c-2``). A sender that reads only the flag of ``c-2`` is not
  run on its own, though it fills all places too.
* Only the reset and credits runs drive a queue to its last place at full
  rate. The random runs never overfill, even on release 1.1's RTL.
* The bench's check that ``cmd_ready`` stays high after the sweep is off
  while a descriptor deliberately sent against the rule waits (two windows of
  the credits run). This predates the ECO.
* The models run far below the real 45 places. At three places the
  single-queue runs need a backlog of three, liveness is proved with one
  generation only, and two queues on one port are not shown filling every
  place.
* The drc and LVS limits of r16 stand: drc draws sampled windows, and LVS
  traces metal without device extraction.
* The ECO leaves the logic that computed the old term in place where it still
  feeds the cone (for example the inverter on ``OA211x2``'s ``A2`` in queue
  0). It is redundant there, and the cells keep their other loads.
