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
