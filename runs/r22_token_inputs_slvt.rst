r22: the token inputs' cones in SLVT
===================================

r21 left the top's hold at +0.2 ps at FF, bound by the window that the die's
token inputs have between setup at SS and hold at FF. This run, at adb8502,
makes every cell between ``tok_valid``/``tok_data`` and the token ports'
registers SLVT in the clock tree stage, before hold repair, and keeps those
cells from resizing, so that the load select takes less of the window at SS
and hold buffers get the rest (``flow/top/token_inputs.tcl``).

Both levels were built again from a clean worktree of adb8502 with the
Makefile's own thread counts, as the release run builds them. The slice came
out bit for bit as in r21 (same DEF checksum), and the top's placement as
well.

.. code-block:: text

   cells in the cones                    1,252, of them 1,154 swapped to SLVT
   top clock tree stage, hold at FF      +4.0 ps   (r21: -4.5 ps)
   top clock tree stage, setup at SS     -2.5 ps   (r21:  0.0 ps)
   top ECO stage, extracted, after       setup -11.1 ps, hold +7.8 ps
   one corner a session (6_final)        setup -9.1 ps, hold +8.1 ps

Hold rose by 7.6 ps, but setup failed in the ports' ready logic:

.. code-block:: text

   Startpoint: tok_valid[12] (input port clocked by clk)
   Endpoint: port[12].u_tok_in.tok_ready$_SDFF_PP0_
      1086.8   input external delay (500 ps)
      1290.9   data arrival time, through six SLVT cells, all fixed
      1279.8   data required time
       -11.1   slack (VIOLATED)

``tok_valid`` feeds the ports' ready, valid and spare logic as well as the
load select, and with those cells fixed the repairs could only rebuild logic
around them. The issue outputs of the southern slices also took two more
hold buffers each and missed setup by up to 3.1 ps, because the register
that the die ports count from moved.

Decision: only ``tok_data``'s cones are SLVT and fixed (5974423, r23).
``tok_valid``'s cone is sized by the repairs as before. Not sent to
sign-off.
