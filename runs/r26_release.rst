r26: release 1.3, signed off at 833 ps
======================================

Release run, ``make signoff`` (``scripts/full_signoff.sh``, sign-off at
``-j 10``) on a clean checkout of 6b0a22c, with ``--release`` since
``tb/pending`` is empty. It built both levels from synthesis to GDS, ran the
project's own checks, and signed off ``dsb_slice`` and then ``dsb_top``,
comparing every figure with the record rows of r25 (17 of 17 at each level):

.. code-block:: text

   == slice-layout          pass (660 s)
   == top-layout            pass (386 s)
   == floorplan-check       pass (5 s)
   == scan-sim-slice        pass (5 s)
   == scan-sim-top          pass (16 s)
   == xprop-slice           pass (1 s)
   == xprop-top             pass (2 s)
   == flat-check            pass (59 s)
   == slice-equiv           pass (20 s)
   == top-equiv             pass (11 s)
   sign-off options: --release
   == signoff-slice         pass (1169 s)
   == signoff-top           pass (2852 s)
   signoff: 14 passed, 0 failed, commit 6b0a22c780e78bb27e5269487efa5a69289adeba, 5186 s

   SIGNOFF PASS dsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsb_top: 32 passed; not applicable: antenna, faults
   PASS  frozen       4 of 4 items passed   (ports, pins, pin order, outline of release 1.2)
   PASS  goals        5 of 5 items passed   (period 0.833 ns and the outline goals)
   PASS  record       17 of 17 items passed
   PASS  drc          3 of 3 items passed   (245 of the die's 1225 windows)

The figures equal r25's, so the clean build reproduced r25's layouts:

.. code-block:: text

   dsb_slice  setup +3.3 ps   hold +16.2 ps   24.018 mW   63,429 cells synthesized
   dsb_top    setup +12.7 ps  hold +8.9 ps    170.19 mW   39,263 cells synthesized

``make ci`` on a fresh clone of 6b0a22c with ``HOME`` empty, beside the
release run: 31 passed, 0 failed in 2,008 s, at 833 ps.

Hand-off
--------

``make handoff`` in the release run's checkout: ``handoff: release 1.3, 53
files of commit 6b0a22c780e7 (clean) in build/handoff``. Both levels'
standalone ``func`` SDCs carry ``create_clock -name clk -period 833.0000``.

Not run
-------

drc drew 245 of the top's 1,225 windows and 46 of the slice's 228, as in
every release. No chip-level timing was run with either grade.
