r12: tests for the surviving mutants
====================================

Sign-off's function runs at commit 27716da (``--only
lock,design,bench,coverage,mutants``, ``-j 4``) passed at both levels but
left four survivors. Each sits in an arbitration order that no run of the
bench pinned down.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - effect
   * - top 1 (all)
     - the reset value of ``last_pick_q`` is 1 instead of 3
       (``dsb_lookup.sv:139``)
     - the first lookup that the channel of top port 2 takes from waiting
       queues after reset is queue 2's or 3's, not the lowest-numbered one's
   * - top 97 (control)
     - ``|held`` stuck at 1 (``dsb_issue.sv:73``)
     - top port 1 sends its round robin back to queue 0 in every cycle in
       which none of its queues is ready
   * - top 106 (control)
     - ``|request`` stuck at 0 in bank 11's arbiter
       (``dsb_top_arbiter.sv:44``)
     - bank 11 serves the channels in fixed order, channel 0 first
   * - slice 105 (control)
     - ``found`` stuck at 0 after the third step of the pick loop
       (``dsb_lookup.sv:124``)
     - port 1's channel takes the queue that it took last again whenever that
       queue still has a lookup waiting

The specification left all four orders free, so we first wrote down what
still holds (doc/interface.rst, Descriptors and issue and Lookup channel).
The issue port and the lookup channel of each port now start their round
robin at queue 0 after reset, so the first pick is the same after every
reset, as users expect. Where
the order stays free, three fairness bounds follow from the round robins:

* while a head is satisfied and enabled, every other queue of its port issues
  at most once before it;
* while a reference waits for its bank, every other channel takes at most
  one read of that bank, so a read waits at most seven cycles;
* while a lookup waits for the port's channel, every other queue of the port
  has at most one lookup taken ahead of it.

Checks
------

The bench checks the first picks and the bank and channel bounds at the end
of the lookups run, after a reset of their own, so the earlier phases of the
run draw the same traffic as before. The reference model checks the issue
bound in every run.

* Queues 3 and 0 of every port wait for one token, and queue 0 must issue
  first. Any other reset value puts queue 3 ahead.
* On each port in turn, four three-row lookups of queue 1 fill the top's
  buffer and the slice's offer and retry registers, so the three-row lookups
  of queues 0 and 3 that follow wait together. Queue 0's descriptor must
  issue first.
* A lone descriptor with one row in a tile never written issues 9 cycles
  after its transfer. The next two checks measure against it.
* On every bank, channels 1 to 6 send three requests of three rows each, and
  channels 0 and 7 one row each. Each of the two may take at most seven
  cycles longer than the lone descriptor. Channel 7 took 6 longer on every
  bank.
* On every port, 20 three-row lookups of one queue keep the channel busy
  while another queue sends one row of another bank. That lookup may wait at
  most 15 cycles, three rows for each of the four requests that the top's
  buffer and the slice's two registers can hold and for one more of the busy
  queue. It waited 7 on every port. The busy queue turns over the ports, so
  each of a port's four queue numbers is the busy one on two ports.
* The reference model fails an issue when its queue already issued once
  while another queue's head waited ready. It follows only heads without
  references, since a lookup can wait longer than any fixed time.

Each check was seen to fail on a bad input. The mutants come from sign-off's
own mutant runs; the two faults in the issue round robin were put into a copy
of ``dsb_issue.sv`` outside the repository (reset value 1, and ``last_q``
held at 3 on every grant) and simulated with the bench at b51c916::

    top 1:    BENCH FAIL cycle 6816: arbitration: the first lookup that port 2 took from waiting queues after reset was queue 3's
    top 106:  BENCH FAIL cycle 8041: arbitration: channel 7 waited 36 cycles for bank 11, at most 7 allowed
    slice 105: BENCH FAIL cycle 8515: arbitration: queue 5's lookup waited 40 cycles behind queue 6's, at most 15 allowed
    reset 1:  BENCH FAIL cycle 6678: arbitration: the first issue of port 0 after reset went to queue 3 ahead of queue 0
    fixed:    BENCH FAIL cycle 2162: queue 0 issued twice while the ready head of queue 1 waited

Slice mutant 105 also fails the first-lookup check, on ports 1, 3, 5 and 7.

Results
-------

Both function runs at b51c916 passed, with lines and branches covered in
full at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - 27716da
     - b51c916
   * - top mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
   * - slice mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 20 of 20
   * - survivors
     - top 1, 97, 106; slice 105
     - top 97
   * - lookups run
     - 6,495 cycles, 0.81 s
     - 8,958 cycles, 1.01 s (top), 1.04 s (slice)
   * - twelve bench runs, top / slice
     - 8.2 s / 8.2 s
     - 8.1 s / 8.5 s
   * - function run, top / slice
     - 13 min 44 s / 5 min 42 s
     - 12 min 14 s / 5 min 12 s

The first version of the checks ran at the start of the lookups run. It
shifted the random traffic of the later phases, and top mutant 108 (a
request queue's place writes inverted in queue 27) survived, where the run
at 27716da had caught it by chance in those phases. With the checks at the end, 108 is
caught there again, and the channel check now catches it as well, at cycle
16841 with queue 27 as the busy queue.

The bench at depths 6 and 14 (``make test-depth``) passed. The lookups,
credits and collisions runs also passed at both depths, outside CI.

Survivor 97
-----------

The mutant moves the issue pointer only in a cycle in which no queue of the
port is ready or held, so it never passes a waiting queue, and it sets the
pointer to its reset value. Every statement of the specification holds for
it, the first issue after reset and the fairness bound included. It still
differs at the ports: with queue 0 granted last, an idle cycle, and then
queues 0 and 1 ready together, the design issues queue 1 first and the
mutant queue 0. A test of that order would fail a design that the
specification allows, so we leave the order free and the mutant standing.
This difference was worked out from the RTL and was not simulated.

Not done
--------

* Gate-level runs (sign-off's gatesim) were not run, since this worktree has
  no netlists. The lookups run is 2,463 cycles longer in each of them.
* The reference model's issue check followed 335 passes of a ready head in
  the lookups run and 28 and 22 in the two random runs, and none in the
  other runs, whose heads all carry references.
* The channel check's four held requests come from the RTL's structure, not
  from the specification, and its limit is twice what the design takes.
