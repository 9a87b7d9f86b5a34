r18: release 1.2 timed at 833 ps
================================

Release 1.3 is the 1.2 GHz grade of release 1.2. Before anything was changed
we timed release 1.2's routed layouts at 833 ps, to see where the 76 ps go.
The slice and the ECO's top were built by make in a checkout of 44f183c, and
their DEFs equal release 1.2's. ``make retime`` (``scripts/retime.sh``) copies
both levels' SDCs of that checkout with only the functional period replaced,
and runs flat timing (``flow/flat/timing.tcl``) and the slice alone
(``flow/flat/alone.tcl``) at SS for setup and FF for hold. Each session then
lists every endpoint below 0 ps with its worst path's startpoint
(``flow/flat/endpoints.tcl``), and ``scripts/endpoint_groups.py`` sorts them
by the units at both ends.

The same run at 909 ps gives r17's flat figures exactly (setup +25.1 ps, hold
+6.2 ps, insertion 623.4 ps, skew 55.6 ps) and no failing endpoint, so the
method adds nothing of its own.

Result
------

.. list-table:: Release 1.2's layouts at 833 ps
   :header-rows: 1

   * - session
     - worst setup
     - worst hold
     - failing endpoints
   * - flat, SS
     - -50.9 ps
     - n/a
     - 2,571
   * - flat, FF
     - +116.8 ps
     - +6.2 ps
     - 0
   * - slice alone with release 1.2's budgets, SS
     - -52.7 ps
     - n/a
     - 1,016
   * - slice alone, FF
     - +195.2 ps
     - +15.5 ps
     - 0

Every group that fails had less than 76 ps of slack at 909 ps. Flat, with the
four slices folded together:

.. code-block:: text

   endpoints  worst ps     sum ps  from -> to
          88     -50.9    -2520.2  port[*].u_tok_in -> port[*].u_tok_in
         139     -49.3    -1371.8  u_look.channel[*] -> u_look.channel[*]
          44     -48.7     -656.4  u_slice*/u_port1.u_backlog -> u_slice*/u_port1.u_lookup
         192     -47.3    -4692.5  u_slice*/u_lane_in1 -> u_slice*/u_port1.queue[*]
          23     -47.2     -469.0  port[*].u_tok_in -> u_tok_merge
         330     -44.4    -6990.0  tok_data -> port[*].u_tok_in
          60     -43.9    -1333.8  tok_valid -> port[*].u_tok_in
         356     -33.5    -3685.1  u_slice*/u_port1.queue[*] -> u_slice*/u_port1.u_issue
           7     -31.3     -100.6  rst_n -> port[*].u_tok_in
          52     -25.0     -382.1  u_tok_merge -> u_flag_store.u_bank_*
          11     -12.1      -68.9  u_look.channel[*] -> u_flag_store.u_bank_*
           1     -10.3      -10.3  cmd_valid -> u_cmd_in

The groups are the ones the plan expected:

* The token ports. The worst top path runs from a port's head register
  through the merge's arbitration back to its ``head_valid`` (-50.9 ps). The
  die inputs miss too, and most of them end on the ports' two clock gates:
  ``tok_valid`` and ``rst_n`` reach the gates' enables 163 ps early, because
  a gate's clock pin sits above its own branch of the tree, and the gate needs
  63 ps of setup at SS (head gates -39.8 ps, spare gates -33.8 ps).
* The lookup's address stage: a channel's head through the bank arbitration
  to another channel's head (-49.3 ps), and the channels to the banks'
  inputs (-12.1 ps).
* The macro clock gates' enables: the worst bank write gate reads -13.7 ps,
  against the plan's -14 ps.
* Inside the slice: the backlog macros' read data to the lookup's offer
  register (-48.7 ps), the lanes into the window (-47.3 ps), the windows into
  the issue stage (-33.5 ps).
* The response stage into the slices meets its old share with 56.7 ps to
  spare at the top (623.3 ps of 680 ps). The issue outputs keep +10.3 ps end
  to end (flat, ``iss_data[687]`` of ``u_slice2``), against 17.1 ps of margin
  on the top's side of their 580 ps share.

With release 1.2's budgets the slice alone fails its issue outputs by up to
52.7 ps, and its command, lane and response inputs by up to 48.7 ps, because
each share was sized for 909 ps. The budgets for 833 ps are derived from the
top's side of this run (doc/plan.rst, Partition budgets).

The period does not move hold on a given layout: the worst hold is the same
at both periods (+6.2 ps flat at FF, in the lookup channels' scan path).

The endpoint sorter stops on a report cut before its end line and on a line
it cannot read, and the retiming stops on a missing SDC (each tried once on
such an input).

Not run
-------

Sign-off's own timing was not run on these layouts at 833 ps, since its SDC is
the committed one. The slices' and the top's flow reports were not redone.
