r07: SLVT for repair, bank pin edges on the M5 grid
===================================================

Two causes from r06 were fixed for one run of both levels (commit f494166,
built from synthesis, the slice included).

* SLVT. The flow had loaded LVT and RVT only, and the top's worst paths were
  logic-bound (20 stages, 874 ps). Layout now reads the SLVT library too,
  while synthesis keeps it on its don't-use list, so timing repair can swap
  the cells of a failing path.
* Bank pin edges. The banks' pins are 24 nm squares on M4 at the macro's
  edge, 24 nm from the ends of its M4 supply bars, and the router reaches
  them through vias to M5. Each bank is now moved by at most 24 nm, so that
  its pin edge lies where the clean column of r06 had it: on an M5 track for
  pins on the right, halfway between two for pins on the left.

A first try with SLVT alone (and the banks on M5 tracks for both
orientations) met setup at +15.1 ps, but 36.8% of the top's cells were SLVT,
against the specification's 35%, and 268 router violations were left on M5
at the left-facing banks. Repair on placement estimates had used SLVT for
paths that it would otherwise have mended by sizing. A step after repair on
global routes now swaps SLVT cells back to LVT, most slack first, until the
share is under 30%; a swap stays only if every path through the cell keeps
20 ps. It swapped 2,389 cells in 24 s and kept none back.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - SLVT alone
     - r07
   * - setup WNS ps, SS, flow's extraction
     - -64.8
     - +15.1
     - +2.5
   * - hold WNS ps, FF, flow's extraction
     - +5.3
     - +4.6
     - +0.2
   * - SLVT share of the top's cells
     - 0%
     - 36.8%
     - 30.0%
   * - router violations after fill
     - 483
     - 268
     - 0
   * - global route, gcell edges over capacity
     - 785
     - 500
     - 501

The slice took 3.8% SLVT and met setup at +10.9 ps and hold at +15.8 ps (FF).

Sign-off on the routed top (``--only slack,electrical,corners,clocks,parasitics``)
failed two checks::

    fail setup/func/SS: -0.005841 ns (at least 0), tok_data[457] to
      port[14].u_tok_in.spare_q[9]$_DFF_P_/D; 9 of 9445 endpoints miss
    fail port_buffers: 1256 ports meet logic with no buffer or pad between:
      cmd_valid, iss_data[0], iss_data[1000], ...

The top had no port buffers. The issue outputs (1,016 ports) ran straight
from the slices' pins to the die, and 240 token and command ports met logic
directly. Flat timing (``make flat-timing flat-check``) read the same setup
path at -7.7 ps, met clock insertion and skew, and found the top using more
than the slices' port budgets on ``cmd_data``, ``lane_*``,
``look_rsp_flags`` and ``rst_n`` (up to 131 ps over), though every path
across the boundary met setup and hold.

Fixes that followed (r08): a buffer at every port, with the nets from the
slice pins to the issue port buffers left unrepaired, and 15 ps of setup
kept in hand by the repair on global routes.

Not run: drc, lvs, ir and the rest of sign-off on this top.
