r23: tok_data's cones alone in SLVT; the issue and credit budgets
================================================================

r22 fixed the cells behind both token inputs and broke the ports' ready
logic. This run, at 5974423, makes only ``tok_data``'s cones SLVT and fixed
(1,136 cells, 1,090 of them swapped), and leaves ``tok_valid``'s to the
repairs. Only the top was laid out again; the slice is r21's.

.. code-block:: text

   top clock tree stage                  setup -1.9 ps    hold +4.0 ps
   top ECO stage, extracted, before      setup -10.2 ps   hold +0.5 ps
   top ECO stage, extracted, after       setup +4.5 ps    hold +12.3 ps
   ports mended by the ECO               1 (tok_valid[2])
   top SLVT after the ECO                32.7% of 67,524 cells

   make retime (flat, 833 ps)            setup +5.0 ps    hold +12.1 ps
                                         0 endpoints below zero

The token inputs' window now holds both checks: the worst flat hold is still
a ``tok_data`` input (``tok_data[419]`` into port 13's head register), at
+12.1 ps against r21's +0.2 ps, and the worst setup is inside the lookup
channels.

Flat check
----------

``make flat-timing flat-check`` then judged every slice port against its
share in the four placements, and failed two groups, 518 passed:

.. code-block:: text

   FAIL slow_func.rpt: u_slice2 iss_data max outside 583.2 ps against 575, margin -8.2 (iss_data[233])
   FAIL slow_func.rpt: u_slice3 iss_data max outside 580.6 ps against 575, margin -5.6 (iss_data[159])

The same check on r21's layouts failed these two and the credits of
``u_slice1`` (458.4 ps against 400 ps). The flat path itself meets 833 ps
with 40.5 ps to spare: the split is wrong, not the path. On the top's side
of ``u_slice2``'s issue path stand five hold buffers, 138 ps at SS, for the
die outputs' hold at FF, which counts from the register nearest the mean
arrival with no CRPR against the slice's tree. The slice meets its issue
share of 575 ps with 17.2 ps to spare, and its issue register drives 30 fF
through a BUFx2 (100 ps at SS), which a larger buffer shortens.

Decision (603a53b): the issue outputs' share rises from 575 to 595 ps and
the credits' from 400 to 450 ps, in the slice's SDC, its port entries and
the flat shares. Release 1.2 had 580 and 450 ps at 909 ps. Both levels are
laid out again (r24). Not sent to sign-off.
