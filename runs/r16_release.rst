r16: release 1.1
================

Release 1.1 gates the clocks that the power breakdown of release 1.0 (r14)
found running without use: each register-file macro's read and write clocks,
an empty window entry's dynamic state (r15), and the slice's command register.
Both levels were rebuilt from synthesis, renewed in the record by a whole
``signoff run --record`` each, and then signed off by ``make signoff`` from a
clean checkout with the release bars.

Changes since r15
-----------------

* **Command register** (484f412). r15 measured the slice's command register
  as the next item: it copied the shared command bus onto the write data of
  all 104 window entries in every cycle, while the slice's own ``cmd_valid``
  is high in 22.5% of them. It now has a clock gate enabled by ``cmd_valid``
  and held open by ``scan_en``. Two assertions count its gated edges: each
  command must load it, and with ``scan_en`` low no other edge may reach it.
  A copy enabled by 1 and a copy enabled by the registered ``cmd_valid`` each
  fail them in all 12 runs of the bench. The bench passes all 15 items at both
  levels on the RTL, and at depths 6 and 14.
* **Banks' clock feeds** (5d95c85). Rebuilt with the new slice, the top's
  tree builder produced registers within 595..625 ps on its estimate, and
  hanging the 32 bank gates straight on two tree nets, with a wire of up to
  67 um to each, took them to 596..727 ps. The routed top then read 694.3 ps
  of insertion and 130.4 ps of skew in flat timing (limits 650 and 120), at
  the look channels' hold registers below the loaded nets. Each bank's two
  gates now have a ``BUFx8`` of their own beside the driver of the net that
  they hang on, three levels above the nearest register leaf, and the buffer
  sizing no longer moves them. The estimate then read 596..634 ps.
* **Slice outline** (39c9d16). The slice's floorplan derived its die from the
  netlist's cell area, and the new gates' 64 um2 rounded it up by one width
  step to 187.056 um. Sign-off's goals check failed the whole slice run on
  that (20,707 um2 against at most 20,660 um2). The die is now the outline
  frozen with the RTL, 186.624 x 110.700 um, with 62.2% of the core taken by
  cells, taps and macros, and the derived outline is only reported. The top's
  feed points went back to release 1.0's with it (434ead1).

Sign-off
--------

Whole runs with ``--record`` on the layout of 434ead1, ``-j 8`` for the slice
and ``-j 12`` for the top:

.. code-block:: text

   SIGNOFF PASS dsb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsb_top: 30 passed; not applicable: frozen, antenna, faults, record

Release run, ``make signoff`` (``scripts/full_signoff.sh``, sign-off at
``-j 10``) on a clean checkout of 6a14d6c (``--release``, since
``tb/pending`` is empty); the record check passed at both levels, and every
figure equals the whole runs' above:

.. code-block:: text

   SIGNOFF PASS dsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsb_top: 31 passed; not applicable: frozen, antenna, faults
   signoff: 12 passed, 0 failed, commit 6a14d6c18a346d6a5f3067309ba7d4c71d132ad8, 9162 s

.. list-table:: Sign-off's figures, release 1.0 (slack, drop and mutants from r13, power from r14) and release 1.1
   :header-rows: 1

   * - figure
     - slice 1.0
     - slice 1.1
     - top 1.0
     - top 1.1
   * - ``power_mw``
     - 54.09
     - 22.44
     - 366.86
     - 160.78
   * - ``macro_power_mw``
     - 34.16
     - 10.52
     - 136.78
     - 147.45
   * - ``clock_power_mw``
     - 3.13
     - 2.30
     - n/a
     - 3.10
   * - ``sequential_power_mw``
     - 8.33
     - 2.99
     - n/a
     - 3.31
   * - ``combinational_power_mw``
     - 8.48
     - 6.64
     - n/a
     - 6.92
   * - ``switching_power_mw``
     - n/a
     - 5.53
     - n/a
     - 5.85
   * - ``leakage_power_mw``
     - n/a
     - 0.57
     - n/a
     - 2.41
   * - setup slack
     - +25.8 ps
     - +24.9 ps
     - +5.1 ps
     - +29.5 ps
   * - hold slack
     - +10.6 ps
     - +14.9 ps
     - +10.0 ps
     - +5.4 ps
   * - static drop, ``VDD`` / ``VSS``
     - 0.252% / 0.304%
     - 0.193% / 0.192%
     - 2.041% / 2.229%
     - 0.847% / 0.925%
   * - mutants caught, all / control
     - 30/30, 20/20
     - 30/30, 20/20
     - 30/30, 19/20
     - 30/30, 19/20
   * - synthesized cells
     - 62,812
     - 63,372
     - 37,850
     - 37,952

The n/a entries were not read into r13 or r14. The top's ``power_mw`` counts each
slice at the slice run's 22.44 mW. The specification's target is at most
257 mW; release 1.1 reads 160.78 mW, 56.2% below release 1.0.

Breakdown after the gating
--------------------------

.. list-table:: The top with four slices, from both runs' figures and ``power/instances.tsv``
   :header-rows: 1

   * - part
     - power
     - share of 160.78 mW
   * - fixed figure of the 32 macros (2.5 mW each)
     - 80.0 mW
     - 50%
   * - slices' logic (22.44 less 10.52 mW of macros, four times)
     - 47.7 mW
     - 30%
   * - banks' clock pins and leakage
     - 17.8 mW
     - 11%
   * - top's own logic
     - 13.3 mW
     - 8%
   * - backlog macros' leakage (0.52 mW a slice)
     - 2.1 mW
     - 1%

The banks' clock pins draw 17.8 mW against about 15.6 mW that exact gating
leaves at the measured access rates (r15). Within the logic the largest units
are the slices' clock trees (4 x 2.20 mW, 5.5%), the window entries' write-data
multiplexers (4 x 1.83 mW, 4.6%), the top's clock tree (2.90 mW, 1.8%) and the
top's 8,639 ``BUFx3`` buffers outside any module name (2.36 mW, 1.5%).

In the slice, by instance (``power/instances.tsv`` of the slice run), the
largest units are the clock tree's buffers (2.20 mW), 11,307 ``AO32x1``
cells outside any module name (1.83 mW) and the window modules (1.32 mW over
both ports). The ``AO32x1`` cells drive the D pins of the window entries'
body and pending registers: each entry has its own copy of the write-data
selection, of which only the written entry's is used.
The macros take 10.52 mW, of which 10.0 mW is the specification's figure for
the four backlog macros.

The next items are therefore the slices' clock trees (8.8 mW over the four
slices, 5.5% of the block) and the entries' write-data selection (7.3 mW,
4.5%), both above 2% of the total. Step 4 of the power work is not finished:
neither was analysed further, changed or measured in this release.

Clock tree and flat timing
--------------------------

``make flat-timing flat-check`` on the layout of 434ead1: 520 items passed,
none failed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r11)
     - release 1.1
     - limit
   * - setup at SS
     - +5.8 ps
     - +25.1 ps
     - 0
   * - hold at FF
     - +10.4 ps
     - +6.2 ps
     - 0
   * - insertion at SS / TT / FF
     - 601.5 / 456.1 / 378.0 ps
     - 623.4 / 469.2 / 382.5 ps
     - 650 ps
   * - skew at SS / TT / FF
     - 68.8 / 50.9 / 46.4 ps
     - 55.6 / 47.6 / 45.3 ps
     - 120 ps
   * - mean arrival at the top's registers, SS / TT / FF
     - 519.2 / 391.9 / 319.9 ps
     - 539.6 / 406.4 / 331.0 ps
     - n/a
   * - port budgets, least late margin
     - 34.1 ps
     - 17.1 ps (``iss_data``, ``u_slice2``, SS)
     - 0
   * - response budget at SS, worst placement
     - 620.8 of 680 ps (``u_slice1``)
     - 623.3 of 680 ps (``u_slice0``)
     - 680 ps
   * - hold requirements, least early margin
     - 7.0 ps
     - 24.3 ps (``look_rsp_flags``, ``u_slice3``, FF)
     - 0
   * - macro clock gate enable, worst
     - no gates
     - 62.3 ps setup at SS, 152.4 ps hold at FF
     - 0

Every slice port budget is met in all four placements. The macro clock pins
against release 1.0, each pin's arrival in this layout less its arrival in a
rebuild of 7a9cc54 timed by the same scripts (``scripts/macro_clock_band.py``):

.. list-table::
   :header-rows: 1

   * - pins
     - SS, late
     - SS, early
     - FF, late
     - FF, early
   * - 32 slice macro pins (4 placements)
     - -14.3 to +41.8 ps
     - -13.1 to +32.6 ps
     - -16.8 to +23.5 ps
     - -15.3 to +18.8 ps
   * - 32 bank pins
     - -39.7 to +52.6 ps
     - -34.9 to +44.1 ps
     - -53.2 to +30.1 ps
     - -45.5 to +25.0 ps

The band is not the few ps that the plan aimed at. The buffers are sized to
targets on the tree's estimate, the tree itself moved (the top's registers
are 20.4 ps later on average at SS), and the banks' gates sit behind feeds
three levels up. What the band was to protect holds: the response budget in
every placement, the banks' hold at FF (the flow's and sign-off's hold
checks, and flat timing's +6.2 ps), and the gates' enables.

Own checks
----------

On the layout of 434ead1, all passing: ``make slice-equiv top-equiv`` (both
routed netlists proved equal to the RTL), ``scan-sim-slice scan-sim-top``
(every chain shifts), ``xprop-slice xprop-top`` (four-state runs from power
up), ``make test-depth`` (depths 6 and 14, three runs each), and
``scripts/check_vt.py`` (SLVT 2.4% of the slice's cells, 30.0% of the top's,
limit 35%).

The test command, ``make ci``, ran on a fresh clone of 434ead1 (the code and
layout of the release; the later commits hold the record and documents) with
an empty ``HOME``: 31 steps passed, none failed, in 4,869 s.

Layout pictures: ``runs/images/top_final_r16.png`` and
``runs/images/slice_final_r16.png``.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - level
     - scan, before and after
     - registers behind a gate, before (release 1.0)
     - r15
     - release 1.1
     - macro clock pins behind a gate, before / after
   * - ``dsb_slice``
     - 17,057 of 17,057
     - 12,936 (75.8%)
     - 15,536 (91.1%)
     - 15,662 (91.8%)
     - 0 / 8 of 8
   * - ``dsb_top``
     - 3,097 of 3,097
     - 1,976 (63.8%)
     - 1,976 (63.8%)
     - 1,976 (63.8%)
     - 0 / 32 of 32

From ``scripts/gating_coverage.py`` on each level's routed netlist.

Not run, and weaknesses
-----------------------

* Sign-off's drc draws windows: the top's deck ran on 245 of its 1,225 windows and the slice's on 46 of its 228 in each whole run, with no marker in a judged rule; the other windows were not drawn.
* LVS traces the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck and no device is extracted.
* The macro clock band is not held to a few ps (above).
* The power work's step 4 is not finished: the slices' clock trees and the
  window entries' write-data selection are the next items, each above 2% of
  the total.
* The top's hold at FF is +5.4 ps at sign-off and +6.2 ps in flat timing,
  the thinnest margins of the block.
* Top control mutant 99 survives: ``|held`` stuck at 1 in ``dsb_issue.sv``,
  the survivor that r12 explains (97 there). No mutant survives in the new
  clock-gate logic at either level.
* The figures of the power check are estimates: the macros' power is their
  Liberty view plus the specification's 2.5 mW each, and activity comes from
  a run without cell delays.
