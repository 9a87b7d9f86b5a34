r19: both levels laid out at 833 ps
===================================

The first implementation of the 1.2 GHz grade: the SDCs and design files take
833 ps, the slice's budgets are derived again for 833 ps from r18's top side
(doc/plan.rst, Partition budgets), and both levels are synthesized and laid
out by the unchanged scripts. The slice keeps its outline and floorplan.
The first run is the tree of aac9932; the second adds the RTL change of
eadb7de and the SLVT target of 19b206d, without that commit's ECO changes.

First run
---------

The slice closes as it is. The top misses by 26.2 ps at its final stage, and
flat timing (``make retime``) leaves 41 endpoints below zero:

.. code-block:: text

   endpoints  worst ps     sum ps  from -> to
           9     -28.0      -93.7  tok_valid -> port[*].u_tok_in
          13     -23.1      -98.6  rst_n -> port[*].u_tok_in
           3     -12.6      -15.8  port[*].u_tok_in -> port[*].u_tok_in
           6      -9.7      -26.2  port[*].u_tok_in -> u_tok_merge
          10      -6.8      -45.3  u_look.channel[*] -> u_look.channel[*]

Most of them end on the enables of the token ports' two clock gates, as r18
found. Each enable took ``tok_valid & rst_n & tok_ready`` straight from the
die pins, and the gate's clock pin sits 163 ps ahead of the mean arrival with
63 ps of setup at SS:

.. code-block:: text

   Startpoint: tok_valid[7] (input port clocked by clk)
   Endpoint: port[7].u_tok_in.u_head_clock_gate.u_icg
                         500.0 1093.2 ^ input external delay
                               1195.8 ^ port[7].u_tok_in.u_head_clock_gate.u_icg/ENA
                         429.9 1262.9   clock network delay (propagated)
                         -63.4 1169.5   library setup time
                               -26.2   slack (VIOLATED)

Timing repair had raised the top to 36.5% SLVT, and the share cap took 4,247
cells back to LVT to reach its target of 30%.

Changes
-------

* The gates' enables come from flops (``dsb_tok_in.sv``). The spare
  register's gate opens in every cycle in which ``tok_ready`` is high, and the
  head register's in every cycle in which the spare is full or ``tok_ready``
  is high. The spare never holds a token while the port is ready, and a head
  loaded without a transfer is never read, because ``head_valid`` falls. The
  ports behave as before, and the bench passes unchanged.
* The top's SLVT target rises from 30% to 33%, still under the limit of 35%,
  for the arbitration paths of the token merge and the lookup channels.

Second run
----------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - top, final stage, setup at SS
     - -26.2 ps
     - +4.3 ps
   * - top, final stage, hold at FF
     - +1.2 ps
     - -1.4 ps
   * - top SLVT
     - 30.0%
     - 33.0%
   * - flat endpoints below zero, SS / FF
     - 41 / 0
     - 0 / 1
   * - slice, final stage, setup / hold
     - +5.1 / +17.7 ps
     - the same slice

Sign-off's timing groups on the second run (``signoff run --only
slack,clocks,electrical``, not a whole run):

.. code-block:: text

   dsb_slice  PASS electrical, slack, clocks   setup_slack_ns=0.007093 hold_slack_ns=0.017177
   dsb_top    PASS slack, clocks               setup_slack_ns=0.005092 hold_slack_ns=0.000117
              FAIL electrical: port_buffers: 2 ports meet logic with no buffer or pad between: tok_data[176], tok_data[335]

Two faults remain, both at the token inputs, whose registers sit behind the
gated branch: their clock is about 50 ps later than the mean at FF, so the
die inputs need hold buffers. Hold repair put a buffer on two ports' own nets
beside the port buffer, and setup repair then moved a load off it, so the port
meets logic directly. The top's hold also came out at +0.1 ps, thinner than
release 1.2's +5.4 ps. r20 and r21 take both up.
