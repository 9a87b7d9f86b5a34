r25: both levels closed at 833 ps
=================================

Both levels laid out again at eaaee31 from a clean worktree with the
Makefile's thread counts: the issue outputs' share at 620 ps, the responses'
at 640 ps, and the top's SLVT target at 34.5% (r24).

.. image:: images/top_final_r25.png
   :alt: Routed top of r25: four slices in the corners, the flag banks and the top's logic in the centre column

.. image:: images/slice_final_r25.png
   :alt: Routed slice of r25

Layout
------

.. code-block:: text

   slice at its shares (SS)              issue +8.7 ps, responses +16.0 ps, scan_in +3.9 ps
   top clock tree stage                  setup +0.8 ps    hold +9.6 ps
   top global route, after the SLVT cap  setup -3.6 ps    (5,574 cells back to LVT, 34.5%)
   top ECO stage, extracted              setup +9.1 ps    hold +8.6 ps    nothing to repair
   tok_data cones in SLVT                1,137 cells, 1,075 of them swapped

The ECO stage found both checks met and every input port buffered, so it
passed the routed layout on as it was.

Flat timing
-----------

``make flat-timing flat-check``: 520 passed, 0 failed.

.. code-block:: text

   setup at SS, all      +9.0 ps   tok_data[488] to port 15's head register
   setup across levels   +57.3 ps  u_slice2 issue register to iss_data[640]
   hold at FF, all       +8.6 ps   tok_data[69] to port 2's head register
   hold across levels    +33.7 ps  scan_in[4] into u_slice1
   insertion, latest     582.1 ps at SS, 441.8 ps at TT, 361.7 ps at FF (limit 650 ps)
   skew over both levels 45.4 ps at SS, 35.0 ps at TT, 31.9 ps at FF (limit 120 ps)
   mean arrival, top's registers   519.2 ps at SS, 391.8 ps at TT, 319.3 ps at FF

Every slice share holds in all four placements, by 33.7 ps at least late at
SS (the requests of ``u_slice3``) and 26.6 ps at least early at FF (the
responses' 40 ps requirement, ``u_slice3``); doc/plan.rst, Speed grade of
1.2 GHz, holds the tables.

The mean arrival at the top's registers is 20.4 ps earlier at SS than in
release 1.2 (539.6 ps), and insertion 41.3 ps lower (623.4 ps).

Own checks
----------

On the same layouts in the worktree: ``make floorplan-check``,
``scan-sim-slice``, ``scan-sim-top``, ``xprop-slice``, ``xprop-top``,
``slice-equiv`` and ``top-equiv``, each ending with exit 0.

Sign-off record runs
--------------------

Whole runs with ``--record`` in the same worktree, the slice at ``-j 8`` and
then the top at ``-j 10``, renew both rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dsb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=63429 power_mw=24.018 period_ns=0.833 setup_slack_ns=0.003275 hold_slack_ns=0.0162

   SIGNOFF FAIL dsb_top (not signed off): 29 passed; failed: frozen, rebuilt; not applicable: antenna, faults, record
   ERROR rebuilt   there is no file build/top/dsb_top.sources.toml
   ERROR frozen    build/signoff/dsb_top/frozen/start.v holds no cell in dsb_top
   figures: synth_cells=39263 power_mw=170.19 period_ns=0.833 setup_slack_ns=0.012747 hold_slack_ns=0.008888

Both top errors are set-up faults, not faults of the layout. The worktree's
layout was built with ``make top-final``, which does not write the power
sources that ``rebuilt`` reads (``make signoff`` builds them too). The frozen
check reads its start as a netlist, and the start cut down to die, rows and
pins had no cell. ``flow/top/cut_start.py`` now keeps the four slices'
places (bf7b8b1), the start was written again from release 1.2's top rebuilt
at 44f183c, whose rows and pins matched the earlier cut line for line, and
``signoff run --only frozen,rebuilt`` on the same layouts then passed (frozen
4 of 4: ports, pins, pin order, outline). The top's row was written by this
run; the release run (r26) compares its own figures with it.

Sign-off's static drop: slice 0.28% on ``VDD`` and 0.29% on ``VSS``, top
0.91% and 0.99%. SLVT (``scripts/check_vt.py`` on the final DEFs): top 34.5%
of 66,736 cells, slice 7.6% of 83,911. Mutants: both levels 2 of 2 items, the
top's one survivor control mutant 99 as in r12 and r16.
