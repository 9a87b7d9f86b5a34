r15: memory clock gating and the window's dynamic state
=======================================================

r14 showed that the 32 register-file macros drew 193.5 of release 1.0's
366.9 mW on their clock pins, with both clocks running in every cycle while
the banks take 5.24 accesses a cycle and the backlog macros none. This run
gates each macro clock by its use, then takes the next largest item that the
breakdown shows.

Changes
-------

* **SRAM wrapper** (9544658). ``dsb_sram_2p`` puts a ``dsb_clock_gate``
  (``ICGx1``) in front of ``rclk`` and one in front of ``wclk``, enabled by
  the same-cycle ``read_enable`` and ``write_enable`` that the macro samples,
  with ``scan_en`` on the test enable. An assertion in the wrapper counts the
  gated edges and fails any cycle whose enable met no edge. It is armed after
  the first full reset and stays armed while ``rst_n`` is low, because the
  flag store's sweep writes then.
* **Tree scripts** (c347af2, b19daf3). The gates' clock pins are taken off the
  clock by instance path and hung on the register tree one level above the net
  that fed each macro pin in release 1.0, with a buffer beside each macro pin
  sized per pin (``BUFx2`` to ``BUFx24``) to that pin's former arrival. A pin
  still more than 5 ps late has its gate moved up once more, and back where
  that overshoots. Both levels' scripts have the same levels setting.
* **Window state** (a63b40c). The breakdown after the gating put the window's
  pending bits next: 2,496 registers per slice clocked in every cycle, 3.3 mW,
  while an entry is valid in 4.1% of the workload's cycles. An entry's pending
  bits and lookup flag now have a gate enabled by ``write_here | valid_q``.
  Their values in an empty entry are never read.

Power
-----

Sign-off's ``power`` check, ``--only bench,power``, on the same workload as
r14. The gating alone was built in a separate tree (RTL of 9544658, tree
scripts of c347af2) and measured into ``gate_slice_power`` and
``gate_top_power``. The top's own figure counts the slices as nothing, as in
r14, and the sum adds four times the slice's figure.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 1.0 (r14)
     - gated macros
     - and window state (e6c8f6e)
   * - slice ``power_mw``
     - 54.09
     - 30.71
     - 26.17
   * - slice ``macro_power_mw``
     - 34.16
     - 10.52
     - 10.52
   * - slice ``clock_power_mw``
     - 3.13
     - 3.03
     - 2.09
   * - slice ``sequential_power_mw``
     - 8.33
     - 8.27
     - 5.00
   * - slice ``combinational_power_mw``
     - 8.48
     - 8.90
     - 8.56
   * - top's own ``power_mw``
     - 150.48
     - 71.58
     - see r16
   * - top's own ``macro_power_mw``
     - 136.78
     - 57.68
     - see r16
   * - top with four slices
     - 366.86
     - 194.42
     - see r16

The banks' clock power fell from 16 x 5.92 mW to 15.6 mW in all (bank 15,
read in 86% of the cycles, draws 3.1 mW of it), and the backlog macros draw
only their leakage. The figure that the specification takes for each macro,
80 mW over the 32, stays.

After the gating, the breakdown of the top with four slices read:

.. list-table::
   :header-rows: 1

   * - part
     - power
     - share of 194.4 mW
   * - fixed figure of the 32 macros
     - 80.0 mW
     - 41%
   * - slices' logic
     - 4 x 20.2 = 80.8 mW
     - 42%
   * - banks' clock pins and leakage
     - 17.7 mW
     - 9%
   * - top's own logic
     - 13.9 mW
     - 7%

Within the slices' logic the window's pending bits were the largest unit
(13.3 mW in all, 6.8%), which the window state gate took to 0.6 mW.

Clock tree
----------

Both levels were rebuilt from synthesis (e6c8f6e). Every one of the 64 macro
clock pins, 32 at the top and 8 in each slice, is behind its gate, and the
flat check counts them. On the tree estimate the sized buffers put the
slice's pins +1.1 to +5.3 ps and the banks -5.3 to +4.1 ps from their
targets. Routed, against release 1.0's flat timing (r11 layout, same
scripts):

.. list-table::
   :header-rows: 1

   * - pins
     - SS, late arrival
     - SS, early
     - FF, late
     - FF, early
   * - 32 slice macro pins (4 placements)
     - +2.5 to +22.3 ps
     - -3.0 to +14.5 ps
     - -9.7 to +7.5 ps
     - -10.5 to +3.8 ps
   * - 32 bank pins
     - -65.1 to +27.5 ps
     - -57.1 to +13.3 ps
     - -64.4 to +28.1 ps
     - -56.4 to +16.8 ps

The band is wider than the few ps that the plan aimed at, chiefly at the
banks. The targets are taken from the rebuilt tree's estimate, not from
release 1.0's routed arrivals, and the tree itself moved: the top's registers
are 22.8 ps later on average. The six banks whose gates moved up a level
landed 40 to 65 ps early once routed, although the estimate put them within
5 ps. The figures that the band was to protect all hold (below).

Flat timing (e6c8f6e, ``make flat-timing flat-check``, 520 items passed):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r11)
     - this run
     - limit
   * - setup at SS
     - +5.8 ps
     - +8.9 ps
     - 0
   * - hold at FF
     - +10.4 ps
     - +5.3 ps
     - 0
   * - insertion at SS
     - 601.5 ps
     - 613.1 ps
     - 650 ps
   * - skew at SS
     - 68.8 ps
     - 74.3 ps
     - 120 ps
   * - response budget at SS, worst placement
     - 620.8 of 680 ps (``u_slice1``)
     - 646.5 of 680 ps (``u_slice1``)
     - 680 ps
   * - response hold at FF, worst placement
     - 47.0 ps against 40 ps (``u_slice2``)
     - 54.1 ps against 40 ps (``u_slice3``)
     - 40 ps
   * - gate enable slack, worst
     - no gates
     - 67.1 ps setup at SS, 157.4 ps hold at FF
     - 0

Every slice port budget is met in all four placements. The response path
lost 25.7 ps of its late margin, which is now 33.5 ps, and gained 7.1 ps of
its early margin. The worst hold of 5.3 ps is a scan path inside the top,
between two lookup channels.

Coverage
--------

``scripts/gating_coverage.py`` traces every register and macro clock pin of a
final netlist back through buffers and inverters to a gate or to ``clk``.

.. list-table::
   :header-rows: 1

   * - level
     - scan registers
     - registers behind a gate, before
     - after
     - macro clock pins behind a gate, before
     - after
   * - ``dsb_slice``
     - 17,057 of 17,057
     - 12,936 (75.8%)
     - 15,536 (91.1%)
     - 0 of 8
     - 8 of 8
   * - ``dsb_top``
     - 3,097 of 3,097
     - 1,976 (63.8%)
     - 1,976 (63.8%)
     - 0 of 32
     - 32 of 32

The before figures are from release 1.0's RTL, on the netlists of the CI
build of 448fb07.

Checks
------

* The bench passes all 15 items at both levels on the RTL of a63b40c, and at
  depths 6 and 14 (``make test-depth``).
* A copy of the wrapper gated by a registered enable that resets to 0 (the
  review's P4 case) fails the new assertion in all 12 runs of the bench,
  first at 5 ns, during the reset sweep.
* Both routed netlists are proved equal to the RTL (``make slice-equiv
  top-equiv``), scan shift passes through all 18 chains, and the four-state
  runs pass at both levels.
* The flat check's probe fails on a macro pin without its gate and on a gate
  enable with negative slack (26 doctored cases, all failing as they should).

Next item, not taken into release 1.1
-------------------------------------

After the window state gate, the slice's window bodies are its largest unit
(2.36 mW, 12,688 registers) although they are clocked only on a write. Their
power is internal power on the data pins: the top's steering register drives
one command bus to all four slices and changes with every command, while a
slice's own ``cmd_valid`` is high in 22.5% of the cycles, and the slice's
command register copies that bus in every cycle onto the write data of all
104 entries. A side build (RTL of e6c8f6e plus a clock gate on the slice's
command register, enabled by ``cmd_valid``) measured the slice at 22.25 mW
against 26.17 mW, with the window bodies at 0.64 mW and the combinational
cells 1.90 mW lower. That is 15.7 mW over the four slices, 9% of the block.
It is not in release 1.1: another rebuild and two more whole sign-off runs
did not fit before the release run.

Not done
--------

The macro pins' band is not held to a few ps (above). Mutants were not run on
the new logic here; the sign-off runs of r16 draw them.
