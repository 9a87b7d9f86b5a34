r24: issue share 595 ps, credits 450 ps
=======================================

Both levels laid out again at 603a53b, with the issue outputs' share at
595 ps and the credits' at 450 ps (r23), from a clean worktree with the
Makefile's thread counts.

.. code-block:: text

   slice ECO stage, extracted, after     setup +4.9 ps    hold +17.1 ps   SLVT 4.5%
   slice at its shares (SS)              issue +8.8 ps, responses +7.5 ps, scan_in +4.5 ps
   top clock tree stage                  setup +0.2 ps    hold +10.0 ps
   top global route, after the SLVT cap  setup -57.8 ps   (7,291 cells back to LVT)
   top ECO stage, extracted, before      setup -15.9 ps   hold +5.4 ps
   top ECO stage, extracted, after       setup -6.8 ps    hold +12.3 ps   SLVT 32.6%

   make flat-timing flat-check           515 passed, 5 failed
   FAIL setup slack all -0.3 ps (u_look.channel[2] pending_q to u_flag_store.u_bank_1 raddr_in[2])
   FAIL u_slice1 look_rsp_flags max outside 631.0 ps against 630, margin -1.0
   FAIL u_slice2 iss_data max outside 612.8 ps against 595, margin -17.8
   FAIL u_slice3 iss_data max outside 602.6 ps against 595, margin -7.6
   flat hold at FF                       +11.6 ps (tok_data[106] into port 3's spare register)

The slice met its new shares. The top missed in the lookup pair: the
response into ``u_slice1`` failed the top's budgeted view of the slice by
6.8 ps (the view asks for the share less 20 ps), and flat timing put the
address stage at -0.3 ps. The share cap had taken setup at global route to
-57.8 ps, which the ECO stage's repair could not win back in full.

The issue outputs' top side rose with the new slice: 556 and 531 ps for the
northern slices, 613 and 603 ps for the southern ones. The southern slices
carry the clock delay stage that keeps their issue outputs from taking more
hold buffers at FF (Clock), about 35 ps at SS, and the die outputs count
from the top's reference register, so that stage lands in the top's side.
The flat issue path itself keeps +14.8 ps.

Decision (eaaee31): the issue share rises to 620 ps and the responses' to
640 ps, since the slice meets 595 and 630 ps with 8.8 and 7.5 ps to spare and
its issue register drives 30 fF through a BUFx2 that repair can enlarge; the
top's SLVT target rises from 33% to 34.5%, under the limit of 35%, for the
lookup pair. Not sent to sign-off.
