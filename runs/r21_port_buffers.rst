r21: port buffers mended by the ECO stage, hold margin 12 ps
===========================================================

r19's second run failed sign-off's electrical check on two token inputs that
met logic with no buffer between, and its hold at the top was +0.1 ps at
sign-off. This run, at 99792db, takes both up in the
ECO stage on the routed layout (``flow/eco.tcl``):

* an input port whose net does not load exactly one buffer gets a buffer of
  its own again (``insert_buffer``), and every input port's net is kept from
  the stage's own repair;
* the stage repairs hold to 12 ps rather than 5 ps (``eco_hold_margin``).

Both levels were laid out again from synthesis (``make slice slice-final
top-final top-images``); the slice is r19's, bit for bit.

.. code-block:: text

   top ECO stage, extracted        before            after
   setup at SS                     -13.1 ps          +3.3 ps
   hold at FF                       -7.0 ps          +0.4 ps
   ports mended                     1 (tok_valid[2])
   SLVT                                              32.5% of 66,667 cells

   make retime (flat, 833 ps)      setup +4.6 ps     hold +0.2 ps
                                   0 endpoints below zero at SS and at FF

   signoff run --only slack,clocks,electrical
   dsb_slice  PASS slack, electrical, clocks   setup +7.5 ps, hold +17.2 ps
   dsb_top    PASS slack, electrical, clocks   setup +2.6 ps, hold +4.4 ps

   make flat-timing flat-check   (run later, on the same layouts)
   FAIL u_slice1 crd_return max outside 458.4 ps against 400, margin -58.4
   FAIL u_slice2 iss_data max outside 586.2 ps against 575, margin -11.2
   FAIL u_slice3 iss_data max outside 582.8 ps against 575, margin -7.8

The electrical fault is gone, but hold did not reach the margin: every
endpoint left below 12 ps at FF is a ``tok_data`` input into a token port's
head or spare register, and the stage's hold repair stopped on them because
more delay would have broken their setup at SS.

Where the window goes
---------------------

The die inputs count from the register nearest the mean clock arrival, with
500 ps at SS and 0 ps at FF, and both the reference's and the register's
clock paths carry 5% of OCV. For ``tok_data[224]`` into port 7's head
register:

.. code-block:: text

   FF, hold     input at the reference's early arrival   313.6 ps
                head register's late arrival             356.4 ps
                hold time and 8 ps uncertainty           +12.0 ps
                data path needed                          54.8 ps
   SS, setup    what 833 ps leaves after 500 ps, 30 ps uncertainty, setup
                and the two arrivals                     about 200 ps

The data path is an input buffer, two AO32 levels of the load select and
the hold buffers. In RVT the two AO32 levels took 93 ps at SS and 26 ps at
FF, a ratio of 3.6, so a path with 55 ps at FF leaves almost nothing of the
200 ps at SS. Release 1.2 had 76 ps more at SS. r22 puts that select in
SLVT, whose delay grows less from FF to SS. The flat check's budget faults
are taken up in r23.
