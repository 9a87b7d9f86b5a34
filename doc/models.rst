Protocol models
===============

Two Murphi models in ``formal/`` check the token, flag-store and lookup
protocol of the Interface note at the smallest sizes at which requests collide.
``dsb_messages.m`` follows the messages between producers, the flag store, one
window and one consumer queue, in any order the protocol allows.
``dsb_pipeline.m`` follows one slice and one flag bank cycle by cycle, with the
registers and tables of the Interface note and only the stalls and bypasses
that it states.

``make model`` runs both through ``formal/run_model.sh``. Each run is a copy of
a model with some constants overridden. It is translated by rumur, compiled
with ``cc -O2 -mcx16`` and run on two threads with a limit of 300 s. The fault
runs of the message model use one thread, because some of them reach two
errors and on two threads the one reported first varies. A run
either has to pass or has to stop with one named error. Any other ending, a
missing state count or a time-out fails the target. Logs and
``summary.txt`` go to ``build/formal/``.

Message model
-------------

The model holds one flag (tile ``T``, region ``r``) with generations 0 to 3,
two token ports with two-entry buffers, one queue with a window of two entries
and a backlog of one, and four descriptors. Each descriptor has one reference
to the flag or none. Every message has its own ordered channel: token, flag
write, broadcast, window entry, lookup request, lookup response and issue. A
receive rule fires whenever a message heads its channel, and stops with an
error when the receiving state does not expect it (a window entry for an entry
that is not reserved, a response for an entry with no outstanding lookup or for
another descriptor, an issue out of queue order).

Apart from the channel order, messages interleave freely. Three orderings of
the pipeline are kept, each behind a switch that drops it:

* a broadcast reaches the slice only after its flag write
* a descriptor enters its window only after the broadcast of every token
  written before its transfer, because a token is matched two cycles after
  its flag write and a descriptor enters its window four or more cycles after
  its transfer
* a due refill starts before the next descriptor of its queue arrives

The environment keeps both usage rules of the Generations section.
``BREAK_PRODUCER_RULE`` and ``BREAK_COMMAND_RULE`` each let it break one.
The consumer then accepts only the documented outcome (release by generation
``g+2``, or by ``g-2``), and cover properties require that this outcome is
reached.

Checks:

* issues within the queue follow link order
* a descriptor issues only after the generation it waits for is recorded, and
  the generation that cleared it is that one
* no entry misses its token, so an entry whose lookup has returned never
  waits for a generation whose broadcast has passed
* every descriptor issues, checked as rumur's liveness (from every reachable
  state the state in which all descriptors have issued can be reached), which
  also rules out deadlock
* every place is held exactly once, and the backlog never overflows

Pipeline model
--------------

One rule is one clock edge. In each cycle the environment chooses a command
for the link (none, a descriptor with no used reference, or one for a tile and
generation), the tokens entering the lane register, and the row the bank reads
when channels ask for different rows. The flag bank holds two tiles with one
region each, on one row or on two rows. The slice has one or two issue ports
with one lookup channel each, and one or two queues per port.

Timing used, in cycles after the transfer of a descriptor (a) or a token (b)
on its port, with no wait on the way:

.. list-table::
   :header-rows: 1

   * - cycle
     - descriptor (a)
     - token (b)
   * - 1
     - link buffer register, counted for ``cmd_full``
     - (port buffer and merge, not modelled)
   * - 2
     - top register to the slice
     -
   * - 3
     - slice command register, direct or backlog decision
     - lane register, flag write presented
   * - 4
     - window entry, lookup request queued and sent
     - broadcast register, flag holds the token
   * - 5
     - request register of the channel, bank read on its closing edge
     - slice lane register, match
   * - 6
     - bank output register (``look_rsp_valid``)
     - pending bits and entry-ready updated, head selection
   * - 7
     - slice response register, match of the flags
     - ``iss_valid``, ``crd_return``
   * - 8
     - pending bits and entry-ready updated, head selection
     -
   * - 9
     - ``iss_valid``, ``crd_return``
     -

A descriptor with no used reference is ready in cycle 4 and issues in cycle 5.
A refill read starts in the cycle of head selection, its data is in the next
cycle, and the entry and its request are written one cycle later, so an entry
freed by an issue in cycle ``t`` issues again in ``t+6``. The credit count and
``cmd_full`` follow Places and ``cmd_full``. A transfer counts from the link
buffer register and an issue from the registered credit return, and the flag is
high at ``FULL_PLACES`` free places or fewer. The command processor does not
transfer for a queue whose flag was high in each of the last
``PROCESSOR_LAG`` cycles.

We had to decide the following, since the Interface note does not say:

* ``look_req_ready`` is high when the channel's request register is empty or
  read in that cycle. A registered ready with a spare register, as the top
  has, adds waiting time only.
* Each port has one lookup FIFO with one place per window entry of the port.
  The FIFO holds the entry written on the same edge as its request.
* The refill policy is a constant, ``REFILL_POLICY``. Policy 0 reads the
  backlog of any queue with a backlog and a free entry (the queue whose head
  is chosen first, one read per port and cycle), which is how we read "moves
  into the window as entries free". Policy 1 reads only for the queue whose
  head is chosen. Policy 2 is policy 1 with a direct entry written over the
  chosen head and the issue hold of D3 in the Design review, as in
  ``rtl/dsb_port.sv``.
* The model starts at the lane register. Port buffers, arbitration and the
  order between ports are left to the environment, within the lane rules
  (lane 1 only beside lane 0, never on the same flag, never on another row of
  the bank).

Checks, besides those of the message model: the ready head of a queue issues
within the round robin (with policy 2 one more cycle is allowed), a queue with
a backlog and a free entry starts a refill at once (policy 0), the lookup FIFO
has a place whenever its port has a free entry, no descriptor is counted
without a free place, and every lookup response meets an entry that expects
it. Deadlock is checked as a state in which every transition stutters. The
finished state starts a new run, so it is not reported. Liveness is proved in
pipeline-queue, pipeline-rows and pipeline-full3-lag2-live only, where it fits
the time limit.

The defaults of ``FULL_PLACES`` and ``PROCESSOR_LAG`` (2 and 1) are the
``cmd_full`` rule of release 1.1, and 3 and 2 are that of release 1.2. Under
such a rule a queue keeps at least ``FULL_PLACES - PROCESSOR_LAG - 1`` places
free, which is none in both releases. The model checks this floor and that no
descriptor is counted without a free place, and a cover property requires that
the floor is reached wherever a queue has enough descriptors for it. Every
place is filled under release 1.1 (pipeline-queue) and under release 1.2
(pipeline-full3-lag2). A release 1.1 processor on the release 1.2 flag keeps
one place free (pipeline-full3-lag1), and a release 1.2 processor on the
release 1.1 flag overfills a queue (pipeline-full2-lag2). The single-queue runs
at three places use a backlog of three, because with four places the flag is
high as soon as one place is taken and one queue never reaches the refill cases
of the cover properties. Two queues on one port reach them with a backlog of
two.

Runs
----

Figures from ``make model`` (``build/formal/summary.txt``), which took 17 min
in all, 11 min of it in the verifiers and the rest compiling them. Sizes not
listed are the model's own (window 2, backlog 2, four descriptors per queue,
three generations of tile 0 and one of tile 1, one port, one queue, both tiles
on one row, refill policy 0, ``cmd_full`` at two places, lag 1).

.. list-table::
   :header-rows: 1

   * - run
     - sizes and switches
     - result
     - states
     - time (s)
   * - messages
     - window 2, backlog 1, four descriptors, generations 0 to 3
     - pass
     - 166,263
     - 2
   * - messages-producer-rule
     - first usage rule broken
     - pass, documented outcome reached
     - 701,865
     - 4
   * - messages-command-rule
     - second usage rule broken
     - pass, documented outcome reached
     - 950,491
     - 6
   * - pipeline-queue
     - one queue, liveness
     - pass
     - 394,374
     - 94
   * - pipeline-rows
     - tiles on two rows, liveness
     - pass
     - 350,093
     - 75
   * - pipeline-channels
     - two ports, window 1, two descriptors each, one generation
     - pass
     - 523,588
     - 23
   * - pipeline-channel-rows
     - as pipeline-channels, tiles on two rows
     - pass
     - 481,296
     - 22
   * - pipeline-port
     - two queues on one port, backlog 1, three descriptors each, one
       generation, tile 1 never posted
     - pass
     - 940,117
     - 32
   * - pipeline-queue-hold
     - refill policy 2, backlog 3, six descriptors, one generation
     - pass
     - 1,065,259
     - 35
   * - pipeline-port-hold
     - as pipeline-port, refill policy 2
     - pass
     - 938,768
     - 29
   * - pipeline-full3-lag2
     - ``cmd_full`` at three places, lag 2, backlog 3, five descriptors
     - pass, every place filled
     - 1,265,149
     - 59
   * - pipeline-full3-lag2-live
     - as pipeline-full3-lag2, one generation of tile 0, liveness
     - pass, every place filled
     - 432,051
     - 90
   * - pipeline-full3-lag1
     - as pipeline-full3-lag2, lag 1
     - pass, one place never filled
     - 639,939
     - 29
   * - pipeline-hold-full3-lag2
     - as pipeline-queue-hold, ``cmd_full`` at three places, lag 2
     - pass, every place filled
     - 661,432
     - 20
   * - pipeline-port-full3-lag2
     - as pipeline-port, backlog 2, ``cmd_full`` at three places, lag 2
     - pass
     - 1,899,158
     - 63

Cover properties show that the collisions happen in these runs: a lookup read
on the edge of a write to its row, the lane clearing an entry on the edge its
response returns, two tokens sharing one write, two channels answered by one
read, a channel waiting for another row, a direct entry beside a refill write,
a refill read with no issue in its queue (policy 0), a direct entry over the
chosen head and a held ready head (policy 2). Under the credit rule the hold
is not reached with a backlog of two, since it needs three, so it is checked
in pipeline-queue-hold only.

Faults and dropped assumptions
------------------------------

Each run below sets one switch. All are off in the runs above.

.. list-table::
   :header-rows: 1

   * - run
     - switch
     - result
   * - messages-early-broadcast
     - broadcast may reach the slice before its flag write
     - caught: an entry misses its token
   * - messages-unordered-broadcast
     - no bound on broadcast latency
     - caught: a descriptor for ``g`` released by ``g-2``
   * - messages-late-descriptor
     - descriptor for ``g`` sent after ``g+1`` is posted
     - caught: an entry misses its token
   * - messages-cross-port
     - ``g+1`` posted on another port before ``g`` is recorded
     - caught: an entry misses its token
   * - messages-mixed
     - descriptors for two generations of one flag held at once
     - caught: liveness fails (deadlock)
   * - messages-lazy-refill
     - a descriptor may arrive before a due refill
     - caught: backlog overflow
   * - pipeline-response-overwrites
     - a lookup response sets the pending bit from the flag
     - caught: an entry misses its token
   * - pipeline-read-new-row
     - a same-row read returns the row after the write
     - not caught (pass, 394,374 states)
   * - pipeline-late-match-3
     - a new entry ignores the lanes for three cycles
     - not caught (pass, 370,891 states)
   * - pipeline-late-match-4
     - a new entry ignores the lanes for four cycles
     - caught: an entry misses its token
   * - pipeline-mixed
     - as messages-mixed, one queue
     - caught: deadlock
   * - pipeline-mixed-queues
     - two generations of one flag allowed in different queues
     - caught: deadlock
   * - pipeline-refill-on-issue
     - refill policy 1
     - caught: a backlog with a free entry gets no refill
   * - pipeline-refill-overflow
     - refill policy 1, backlog 3, six descriptors, refill check off
     - caught: backlog overflow
   * - pipeline-full2-lag2
     - ``cmd_full`` at two places, lag 2, five descriptors
     - caught: a descriptor is counted without a free place

Findings
--------

* The two usage rules leave three gaps, each of which loses a token or stops
  the block with both rules kept. A descriptor for ``g`` sent after ``g+1``
  has been posted misses ``g`` and waits for ``g+2``. Generations ``g`` and
  ``g+1`` posted on two ports can be recorded in the wrong order, since the
  order between ports is free, and a descriptor for ``g+1`` then misses it.
  Descriptors for two generations of one flag held at once deadlock with the
  first rule, in one queue (a descriptor for ``g+1`` ahead of one for ``g``)
  or across two queues (each waits for a token that the other queue's later
  descriptor blocks). The models keep three more rules, and the Interface note
  should state them: the command processor does not send a descriptor for
  ``g`` once ``g+1`` is posted, nor while a descriptor for another generation
  of the flag is held, and a producer posts ``g+1`` on the port of ``g`` or
  only after ``g`` is recorded.
* The second usage rule relies on timing. A token is matched two cycles after
  its flag write, and a descriptor enters its window no earlier than four
  cycles after its transfer, so a token recorded before the transfer has
  passed the windows when the descriptor arrives. Without that bound an older
  token of the same parity releases the descriptor (messages-unordered-broadcast).
  The Interface note should give both figures.
* When the second rule is broken, generation ``g-2`` can release the
  descriptor on its lane as well as through its lookup, when ``g-2`` is still
  on its way to the slice. The documented outcome names the lookup only.
* "Moves into the window as entries free" has to mean a refill whenever a
  queue has a backlog and a free entry, or the policy of D3. A refill started
  only by head selection leaves a free entry beside a non-empty backlog, and
  at backlog 3 the backlog then overflows under the credit rule. Policies 0
  and 2 both pass. The Interface note should state the policy that the RTL
  uses (2), and that it holds a queue's issue for one cycle.
* The lookup FIFO never fills while its port has a free entry, so with one
  place per window entry the FIFO-full diversion in the architecture never
  happens. A port does at most one refill read per cycle, so two refills and a
  direct entry on one port in one cycle cannot occur. A direct entry beside
  one refill write does occur.
* A lookup read on the edge of a write to its row meets the token's lane match
  on the edge that updates the pending bits from its response (the edge into
  cycle 8 of the table). The response must only clear pending bits, as the
  Interface note says, or the token is lost. Returning the new row instead of
  the old one is safe.
* An entry may start matching lanes up to three cycles late without missing
  a token, because its lookup then reads the written row.

Bench cases
-----------

Cycles are those of the ports, and the latencies inside the slice are the
model's (table above). Where the RTL differs, the bench should sweep the
offset between the token and the descriptor over about eight cycles.

#. Same-row read beside the write (pipeline-response-overwrites). After reset,
   queue ``q`` is empty and flag (``T``, ``r``) is 0. A descriptor ``D`` with
   one reference (``T``, ``r``, parity 1) is transferred in cycle 1 and a token
   (``T``, ``r``, parity 1) in cycle 3. ``D``'s row is read on the edge that
   writes the token, and the lane match and the response reach ``D`` on the
   edge closing cycle 8. ``D`` must issue once, in cycle 10.
#. Descriptor behind a full window at head selection (pipeline-refill-on-issue).
   Transfer ``D0`` (reference satisfied by the reset flag) in cycle 1, ``D1``
   (reference to a flag not yet posted) in cycle 5 and ``D2`` (no reference) in
   cycle 6. ``D0`` is chosen in cycle 9, when ``D2`` reaches the slice and the
   window is full. After ``D1``'s token, ``D2`` must issue in the cycle after
   ``D1``. At depth ``WINDOW_DEPTH`` the window has to be full with ``D0`` and
   ``WINDOW_DEPTH - 1`` waiting descriptors.
#. Backlog limit after case 2 (pipeline-refill-overflow). Keep ``D1`` waiting
   and send descriptors with no reference to ``q`` whenever ``cmd_full[q]``
   allows. The queue must take ``WINDOW_DEPTH + 32`` descriptors and, once
   ``D1``'s token arrives, issue all of them in link order. In the model the
   transfers in cycles 13, 14 and 15 overflow a backlog of three under
   policy 1.
#. Late descriptor (messages-late-descriptor). Post generations 1 and 2 of
   (``T``, ``r``) on one port, then send a descriptor for parity 1. It must
   not issue before generation 3.
#. Generations on two ports (messages-cross-port). Post generation 1 (parity
   1) on port 0 and generation 2 (parity 0) on port 1 in the same cycle.
   Either order may be recorded, and the bench must accept a final flag of
   either parity, seen through a later descriptor.
#. Two generations held at once (messages-mixed, pipeline-mixed-queues). Queue
   0 takes descriptors for (``T0``, parity 1) then (``T1``, parity 0), and
   queue 1 takes (``T1``, parity 1) then (``T0``, parity 0), in cycles 0, 2, 6
   and 7. The satisfied second descriptor of each queue must not issue ahead
   of the first. This is a usage error, and a bench that keeps the first rule
   cannot go on.
#. Second rule broken (messages-command-rule). After reset, a descriptor for
   generation 2 (parity 0) sent before generation 1 issues at once. A
   descriptor for generation 3 (parity 1) transferred two cycles before the
   token of generation 1 has its row read on the edge that writes the token, is
   cleared on its lane and issues seven cycles after that token.
#. First rule broken (messages-producer-rule). Fill queue ``q``'s window with
   descriptors that wait for another tile, put ``D`` (parity 1) in its backlog,
   and post generations 1 and 2 of ``T`` in two cycles. ``D`` enters the window
   after both and waits for generation 3. A descriptor for parity 1 that sat in
   another queue's window while generation 1 passed issues on that token.

Left out
--------

* Configuration packets and issue enables (every queue is enabled), reset and
  the sweep, scan.
* Descriptors sent against the credit rule, so the link never stops.
* More than one reference per descriptor, more than one region per tile, more
  than one bank, and lookups that need two rows of one bank.
* The token ports, their buffers and the two arbitration stages. Tokens enter
  at the lane register, in any order the lane rules allow.
* Four queues per port and the per-queue request queues of D2. The model keeps
  one FIFO per port, sized as D2 sizes each queue's.
* The issue hold of policy 2 with two queues on one port, which needs a
  backlog of three and did not fit the time limit.
* Liveness in the runs with two ports or two queues, where deadlock is checked
  by stuttering states only. A cycle of states that never finishes would not
  be found there.
* The message model abstracts the credit loop to a count of held places. It
  has no ``cmd_full``, so neither release's rule applies to it.
* ``cmd_full`` at three places with two ports, and the floor with two queues
  on one port. Two queues with four descriptors each did not finish within
  the time limit, so pipeline-port-full3-lag2 keeps three, one short of the
  floor cover.
* A processor that reads only the flag of two cycles before. It keeps the
  release 1.2 rule, so the runs at lag 2 include it, but no cover shows that
  it alone fills every place.
