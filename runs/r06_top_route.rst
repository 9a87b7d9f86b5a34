r06: top clock tree, routing and GDS
====================================

The top of r04 was taken through its clock tree, global and detailed
routing, fill, extraction and the GDS merge with the routed slice inside
(``make top-final``, commit 8fe137e, about 4 minutes from placement at
eight threads). The slice was the one of r05 with a 20 ps hold margin and
timing views written by OpenROAD from the routed slice.

* Clock tree: BUFx12 (LVT) buffers, clock wires estimated on M5. The tree
  reads the slices' insertion from their views, so the four slice clock pins
  are reached at 260 ps and the top's registers at 539 to 585 ps (SS,
  propagated). The banks' clock pins hang two levels up the register tree
  and are reached at 525 to 560 ps.
* Signals route on M2 to M7, with a 0.25 adjustment on every layer.

Setup failed after routing, and the router left violations at the banks'
pins.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ps, SS
     - TNS ps
     - hold WNS ps, FF
   * - placement, ideal clock
     - +30.2
     - 0
     - not run
   * - clock tree, after repair
     - +2.7
     - 0
     - +10.0
   * - global route
     - -137.6
     - -18,054
     - -27.7
   * - global route, after repair
     - -112.2
     - -22,110
     - -14.1
   * - extracted
     - -64.8
     - -9,465
     - +5.3

The worst path after extraction runs from a token port's head register to
the token merge, 874 ps of logic in 20 stages with no SLVT cell (the flow
loaded only LVT and RVT)::

    Startpoint: port[12].u_tok_in.head_q[14]$_DFFE_PP_
    Endpoint: u_tok_merge.merge_token_q[18]$_DFF_P_
      557.6   clock network delay (propagated)
     1431.6   data arrival time
     1366.8   data required time
      -64.8   slack (VIOLATED)

At global route the worst paths ran from the banks' read data into the
slices. The placement estimate had read these 140 ps better than the global
routes did.

The router's check after fill found 483 violations, 418 of them on M4 at
x = 224.6 um, along the pin edge of the western bank column (end-of-line
keep-outs and shorts against the banks' own M4 supply bars). The eastern
column of the same orientation had four. Its pin edge lies on an M5 track,
while the western edge lay halfway between two.

The global router reported 785 gcell edges over the adjusted capacity,
mostly on M4 and M6 in the centre column.

Fixes that followed (r07): SLVT cells for timing repair in layout, with a
cap on their share, and bank pin edges placed on the M5 grid.

.. image:: images/top_final_r06.png
   :width: 640

Not run: sign-off on the routed top, flat timing on these views.
