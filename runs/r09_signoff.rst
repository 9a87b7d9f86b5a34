r09: whole sign-off of both levels
==================================

``signoff run`` was run whole on each level, the slice first, since the top's
check of its levels reads the slice's verdict. Both runs used four jobs and
``--record``, which wrote the main figures to ``runs/signoff.csv``.

Slice
-----

The slice of r08 (commit 0d0e025, layout as built there) passed every check
that applies::

    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dsb_slice: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

Its figures: setup +19.5 ps and hold +14.9 ps, 54.2 mW, 62,885 synthesized
cells, 13,103 um2 of cells, 632,980 um of wire. Not applicable: antenna (the
kit has no antenna rules), and no devices are extracted in lvs (the kit has
no LVS deck; the GDS's metal and vias are traced to the cells' pins).

Top
---

A first whole run of the top (commit 4fdb438's layout) failed three checks::

    fail gds/cells: 4 cells differ between the GDS and the database:
      u_slice1 (dsb_slice) is not at its place in the GDS, ...
    fail drop/VDD: 2.9269 % (at most 2.5), 20.5 mV at u_slice1 (389.976, 186.216)
    fail drop/VSS: 2.9899 % (at most 2.5), 20.9 mV at u_slice0 (93.312, 185.832)
    fail synth/test=latency: fails from seed2: %Error: dsb_lookup.sv:302:
      Assertion failed in dsb_top_tb.dut.u_u_slice1.u_port1.u_lookup

* The layout reader had put the mirrored slices' origins at their DEF
  points, one slice width west of their places. A step after the GDS merge
  now moves each slice to the box the DEF gives, and fails on one it cannot
  match (seen to fail on a DEF with a slice moved by 0.664 um).
* The drop peaked at the slices' centres, midway between bumps 50 um apart.
  The bumps over the slices now stand 25 um apart, as over the column. The
  project's own drop check had read only 1.21% there, because it takes the
  kit's resistances for M7 and the platform's 0.01 for M8 and M9, against
  sign-off's 0.401 ohm a square on M7 to M9, and 0.63 V against 0.7 V. It
  reads 0.62% with the new bumps.
* The gate-level runs from the random start of seed 2 stop on a slice's
  assertion in the first cycles (seeds 1, 3 and the all-ones start pass).
  The slices' assertions arm on the first low ``rst_n``, and the top's reset
  pipeline, which starts from random values, can give a slice one low cycle
  before the bench's reset. The assertions must arm on the bench's reset,
  which changes the RTL after freeze; the item stays open as
  ``dsb_top:gatesim:*``.

The second whole run of the top (commit e8f2ef8) passed lvs and ir with the
mirrored slices in place and 1,274 feed points on each rail, and every other
check that had finished when this record was written::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  gatesim      0 of 24 items passed

The drc check, on 245 of the die's 1,225 windows, failed on two rules that
stock blocks do not break::

    fail rule/M4.W.3: 1124 of 'M4 vertical width may not be an even integer
      multiple of its minimum width' at (14.72, 34.32) in dsb_top, ...
    fail rule/M6.AUX.3: 34 of 'M6 may not bend' at (266.90, 80.84) in dsb_top, ...
    SIGNOFF FAIL dsb_top (not signed off): 28 passed; failed: drc; open: gatesim

Every M4.W.3 marker lies within 25 um of a slice's outer edge, where the
backlog macros and the macro grid of r08 stand, so the fault is in the
slice's layout; the slice's own run drew 46 of its 228 windows and met none
of them. The M6.AUX.3 markers lie in the centre column at y = 80.8 um. Both
stand open as ``dsb_top:drc:*``, and the slice's PASS must be read with
that. The run recorded the top's figures in ``runs/signoff.csv`` (setup
+36.5 ps, hold +8.1 ps, 367.7 mW). Mutants at the top left survivors 97 and
106 (round-robin order, which the specification leaves free).

Not run: flat timing inside sign-off (it reads the slices' Liberty views as
given), and devices in lvs (the kit has no LVS deck).
