r13: release 1.0
================

Release 1.0 is commit 7a9cc54. ``make signoff`` cloned it into a fresh tree
beside the working tree, rebuilt both levels from synthesis to GDS, ran the
project's own checks and then the whole ``signoff run`` of the slice and of
the top with the release bars (``--release``), since ``signoff/pending`` is
empty. The run took 7,384 s (2 h 3 min) in all.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold
     - ir ``VDD``, ``VSS``
     - time
   * - ``dsb_slice``
     - SIGNOFF PASS, 29 checks passed, release bars
     - +25.8 ps
     - +10.6 ps
     - 0.252%, 0.304%
     - 2,045 s
   * - ``dsb_top``
     - SIGNOFF PASS, 31 checks passed, release bars
     - +5.1 ps
     - +10.0 ps
     - 2.041%, 2.229%
     - 4,315 s

Both runs compared their figures with the committed ``runs/signoff.csv`` and
met it (record, 17 of 17 items at each level). The top's check of its levels
read the slice's passing run on the same GDS and RTL. Static drop in all is
2.293% on ``VDD`` and 2.533% on ``VSS``, against 3%.

Report lines
------------

The slice (``build/release/logs/signoff-slice.log``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 328 s
    PASS  slack        36 of 36 items passed, 1251 s
    PASS  bench        15 of 15 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 1567 s
    PASS  gatesim      24 of 24 items passed, 1956 s
    PASS  drc          3 of 3 items passed, 1965 s
    PASS  mutants      2 of 2 items passed, 2038 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (``build/release/logs/signoff-top.log``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 907 s
    PASS  slack        36 of 36 items passed, 977 s
    PASS  bench        15 of 15 items passed, 981 s
    PASS  ir           2 of 2 items passed, 1279 s
    PASS  gatesim      24 of 24 items passed, 2099 s
    PASS  mutants      2 of 2 items passed, 3471 s
    PASS  drc          3 of 3 items passed, 4305 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_tokens_per_kcycle=2000 bench_commands_per_kcycle=1000 bench_token_to_issue_cycles=7 synth_cells=37850 die_area_um2=1.1679e+05 core_area_um2=1.1575e+05 cell_area_um2=8070 wire_length_um=8.7922e+05 power_mw=366.86 period_ns=0.909 setup_slack_ns=0.005088 hold_slack_ns=0.01001 timed_endpoints=21056 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dsb_top: 31 passed; not applicable: frozen, antenna, faults


drc windows
-----------

Sign-off's drc draws a sample of each level's windows. The slice was drawn
four times in r10 on its earlier layout. On the rebuilt layout both levels
were drawn in the release run and three more times with
``signoff run --only drc --seed N`` (N = 2, 3, 4), each with its own
``--out``, on the working build of the same commit. That build's DEFs, SPEF,
timing views and flat reports equal the release build's, and its GDS differ
from the release build's only in the dates that each structure carries.

.. list-table:: drc draws on the release layout
   :header-rows: 1

   * - level
     - draw
     - windows
     - markers judged
     - time
   * - ``dsb_slice``
     - release run
     - 46 of 228
     - 0
     - in the whole run
   * - ``dsb_slice``
     - seeds 2, 3, 4
     - 46 of 228 each
     - 0
     - 859 to 889 s each
   * - ``dsb_top``
     - release run
     - 245 of 1,225
     - 0
     - in the whole run
   * - ``dsb_top``
     - seeds 2, 3, 4
     - 245 of 1,225 each
     - 0
     - 3,500 to 3,573 s each

At most 184 of the slice's 228 windows and 980 of the top's 1,225 were read
in all. The overlap between draws was not counted, so the number of distinct
windows is not known, and neither level has been checked over its whole
area. Markers in the rules that stock blocks break too are not judged by
sign-off (about 30,000 at the slice and 290,000 at the top).

Own checks
----------

All passed in the release tree, from its own build:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - slice layout, synthesis to GDS
     - pass
     - 560 s
   * - top layout, synthesis to GDS
     - pass
     - 342 s
   * - floorplan check
     - ``PASS slice floorplan check: 0 failures``, the same for the top
     - 17 s
   * - scan shift, slice and top
     - ``PASS scan shift of dsb_slice``, ``PASS scan shift of dsb_top``
     - 9 s and 18 s
   * - four-state run, slice and top
     - ``PASS four-state run of dsb_slice``, ``PASS four-state run of dsb_top``
     - 1 s and 3 s
   * - flat timing and its check
     - ``flat-check: 508 passed, 0 open, 0 failed``
     - 72 s

Not run
-------

* drc over every window of either level.
* LVS with devices, because the kit has no LVS deck: sign-off traces the GDS's
  metal and vias to the cells' pins.
* The hand-off package was built from the working build of the same commit
  (``make handoff``), not inside the release tree.
