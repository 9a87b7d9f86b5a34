r10: drc and gate-level fixes, slice budgets from flat timing
=============================================================

Both levels were rebuilt from synthesis at commit a8bd939 and signed off
whole, the slice first. The run closes the three items that r09 left open
at the top (drc, gate-level runs from a random start) and most of the flat
timing's budget misses.

.. image:: images/top_final_r10.png

.. image:: images/slice_final_r10.png

drc
---

* **M4.W.3 along the slices' outer edges.** The register-file macros'
  supply pins are M4 bars 0.096 um tall, a width that the deck's width table
  does not allow. The power grid sized the M4 part of each M4-M5 via in the
  slice's macro grid to the whole bar, and with the macro a black box in the
  GDS that part stood alone. The vias now have one cut and no enclosure in
  y, so their M4 is 0.024 um tall and lies inside the bar. A scan of the
  slice's GDS for M4 boxes of an even multiple of 0.024 um found 2,112
  before and none after.
* **M6.AUX.3 in the centre column.** The GDS merge read the slice's GDS
  into the top's layout, and both held via cells of the same generated
  name (``VIA_VIA56_3_2_66_58``) with different M6 shapes, so the slice's
  larger shape was added to the top's vias at the ends of the straps. Via
  cells now carry the design's name (``VIA_dsb_top_...``).

The top's drc check then passed on its 245 windows (``--only drc,gatesim``
on the layout of 61b36c1, 1,545 s). The slice's drc check was drawn four
times, the whole run's draw and seeds 2, 3 and 4, 46 of 228 windows each,
and met no marker in any draw. The slice is therefore not checked over all
of its area.

Gate-level runs
---------------

The RTL assertions now arm after five low reset cycles in a row instead of
the first one (commit 61b36c1, see the README's RTL freeze), so a random
start of the reset pipelines no longer arms them. The top's gatesim check
passed 24 of 24 runs.

Slice budgets
-------------

The budgets were moved to what flat timing measured, as doc/plan.rst
(Partition budgets) gives them: lanes and commands 600 ps, requests 500 ps
with 50 ps of hold past the edge, credits 30 ps of hold, reset 500 ps, test
ports 600 ps, issue ports 2.2 ns in ``shift`` and 30 fF of load. Responses
were tried at 660 and 640 ps. The slice met by only 0.4 to 12 ps there
(sign-off's slack read +0.8 ps at 660 ps), because the response registers
carry about 120 ps of hold buffers at SS, so they stay at 600 ps.

The slice now repairs setup at placement, where it read -43.9 ps and now
reads +57.1 ps.

Two builds of the top on the way stopped at 139 and 197 router violations
in the centre column. The router's ECO step, added to the routing stage,
takes up the wires of the nets named in the violations and routes them
again: one round cleared the 139. The final build needed no round.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r08/r09
     - r10
   * - slice setup at SS, flow / sign-off
     - +32.1 / +19.5 ps
     - +22.1 / +28.1 ps
   * - slice hold at FF, flow / sign-off
     - +15.8 / +14.9 ps
     - +16.6 / +16.3 ps
   * - slice placement estimate
     - -43.9 ps
     - +57.1 ps
   * - slice ir, sign-off (``VDD`` / ``VSS``)
     - 0.219% / 0.278%
     - 0.333% / 0.348%
   * - top setup at SS, flow
     - +27.6 ps
     - +6.3 ps
   * - top hold at FF, flow
     - +8.3 ps
     - +4.0 ps
   * - SLVT share, top / slice
     - 30.0% / 2.7%
     - 30.0% / 1.8%
   * - flat timing: setup / hold, worst over all
     - met
     - +21.4 ps (SS) / +8.4 ps (FF)
   * - flat timing: insertion / skew at SS
     - 591.9 / 59.9 ps
     - 581.5 / 71.6 ps
   * - flat timing: budget misses
     - 25
     - 7
   * - router violations, slice / top
     - 0 / 0
     - 0 / 0

Sign-off of the slice::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS dsb_slice: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

The slice's ir rose from 0.219% to 0.333% with one cut in place of two in
each macro via. It is worst at the backlog macros' clock buffers.

Sign-off of the top, with the slices timed by their Liberty views and the
slice's report read for the levels check::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS dsb_top: 30 passed; not applicable: frozen, antenna, faults,
      record

Its figures: setup +22.2 ps, hold +8.0 ps, 366.5 mW, ir 2.036% on ``VDD``
and 2.224% on ``VSS`` against 2.5% (worst at the slices' centres), drc on
245 of 1,225 windows with no marker, 37,928 synthesized cells. Both runs
wrote their figures to ``runs/signoff.csv``.

Mutants at the top left survivor 1 (the reset value of a lookup's last
pick, ``dsb_lookup.sv:139``, which only changes which queue the lookup
serves first after reset) and survivors 97 and 106 of the control draw (the
issue port's and a bank arbiter's round-robin order, which the
specification leaves free). No test was added for them.

Not run: flat timing inside sign-off (it reads the slices' Liberty views as
given), devices in lvs (the kit has no LVS deck), and drc over all windows
of either level.

Open
----

* ``dsb_flat_budget``: flat timing's seven misses are the responses (up to
  644 ps against 600), the reset of one slice (552 against 500) and two
  slices' issue data (571 against 550). Each of those paths meets in flat
  timing. The top's side of the reset and the issue data moved by 20 to
  90 ps from one build to the next in this run.
* ``dsb_slice_ir_drop_VDD`` and ``_VSS``: the own drop check reads the slice
  at 0.890% and 0.652% against its 0.5% share, 1.515% and 1.478% in all
  against 3%. Its vectorless activity toggles the issue outputs about 0.6
  times a cycle into the 30 fF that the slice's SDC now puts on them, and
  72 output buffers along the south edge draw 0.51 mW in 16 x 3 um there.
  Sign-off's ir, with the bench's activity, reads 0.333%.
* The reason that r09 gave for the own drop check's low reading of the top
  (layer resistances and 0.63 V) was wrong: the database already held
  0.4 ohm a square on M7 to M9. The cause is not known (doc/plan.rst,
  Power).
* The top's setup slack in the flow fell from +27.6 to +6.3 ps, on the
  issue ports from the slices to the die pins.
