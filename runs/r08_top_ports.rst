r08: port buffers at the top, the slice's macro grid
====================================================

Both levels were rebuilt from synthesis (commit 0d0e025) with three changes
after r07.

* A buffer at every port of the top. The issue ports' buffers are held
  beside their pins on the south edge through global placement and then
  legalized into the strip. Without that, the placer put them halfway along
  their nets, over a slice, and the nets were buffered twice over (-207.9 ps
  at placement, on ``u_slice1/iss_data[42]`` to ``iss_data[298]``). The nets
  from the slice pins to these buffers are left unrepaired, as before.
* The repair on global routes keeps 15 ps of setup in hand at the top,
  since sign-off had read r07's top 8 ps worse than the flow.
* The slice's macro grid lays six M5 strap pairs of its own over each
  backlog macro, where the core pitch had given each macro two straps of a
  net (sign-off's ir read 0.555% on VDD against the slice's 0.5%).

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - top setup WNS ps, SS (flow's extraction)
     - +2.5
     - +27.6
   * - top hold WNS ps, FF
     - +0.2
     - +8.3
   * - slice setup / hold WNS ps (SS / FF)
     - +10.9 / +15.8
     - +32.1 / +15.8
   * - router violations, top / slice
     - 0 / 0
     - 0 / 0
   * - SLVT share, top / slice
     - 30.0% / 3.8%
     - 30.0% / 2.7%
   * - top ports without a buffer (sign-off electrical)
     - 1,256
     - 0 (on the layout before the grid change)
   * - own drop check, slice / top / in all (VDD)
     - not run
     - 0.463% / 1.211% / 1.674%

Sign-off's slack, electrical and clocks checks on the top, run on the same
top built with the slice's earlier grid (``--only slack,electrical,clocks``),
passed slack (36 of 36) and electrical (13 of 13). With the new grid,
sign-off's ir on the slice read 0.219% on VDD and 0.278% on VSS.

Flat timing (``make flat-timing flat-check``) met setup and hold on every
path at every corner, with clock insertion 591.9 ps and skew 59.9 ps at SS
(limits 650 and 120). It found the top using more than the slices' port
budgets on some inputs, which stands open as ``dsb_flat_budget``::

    u_slice3 cmd_data max outside 552.8 ps against 450, margin -102.8 (cmd_data[42])
    u_slice3 lane_token max outside 535.3 ps against 450, margin -85.3 (lane_token[24])
    u_slice1 iss_data max outside 2094.7 ps against 2000, margin -94.7 (iss_data[6]), shift
    u_slice3 look_req_tile min outside -22.3 ps against 0, margin -22.3 (look_req_tile[27])

The scan shift through all 18 chains, the four-state runs, the floorplan
check and the route checks passed at both levels.

.. image:: images/top_final_r08.png
   :width: 640

Not run on this commit when this record was written: the whole sign-off at
either level (see ``runs/signoff.csv`` once recorded).
