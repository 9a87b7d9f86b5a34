r14: power breakdown of release 1.0
===================================

Before any change for power we read sign-off's own power figures for the
release 1.0 layout of both levels (commit 1132572, rebuilt unchanged). Two runs
of ``signoff run --only bench,power`` gave them, the slice's into
``build/signoff/dsb_slice`` and the top's into ``build/signoff/r14_base_top``.
The workload is the bench's ``test=workload`` run, 2,325 ns or 2,558 cycles at
909 ps.

A top run made with ``--only`` counts each slice as nothing, because the
slice's own run is not a whole one. The top's figure below therefore adds four
times the slice's 54.09 mW to the top's own 150.48 mW. This sum equals the
366.86 mW that release 1.0's whole sign-off run reported.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - ``dsb_slice``
     - ``dsb_top``, own cells
     - ``dsb_top`` with four slices
   * - ``power_mw``
     - 54.09
     - 150.48
     - 366.86
   * - ``macro_power_mw``
     - 34.16
     - 136.78
     - 273.44
   * - ``clock_power_mw``
     - 3.13
     - 3.00
     - 15.52
   * - ``sequential_power_mw``
     - 8.33
     - 3.35
     - 36.65
   * - ``combinational_power_mw``
     - 8.48
     - 7.36
     - 41.26
   * - ``switching_power_mw``
     - 7.89
     - 6.32
     - 37.87
   * - ``leakage_power_mw``
     - 0.59
     - 2.41
     - 4.78

Each macro counts in ``macro_power_mw`` with its own Liberty view plus the
2.5 mW that the specification takes for it (``power.macro_mw``). In
``power/instances.tsv`` every one of the 16 banks and of the slice's 4 backlog
macros draws 6.05 mW, of which 5.92 mW is internal power on ``rclk`` and
``wclk``. The view charges that energy on every clock edge, whether the macro
is read or written or not, and both clocks run in every cycle.

.. list-table::
   :header-rows: 1

   * - part
     - power
     - share of 366.86 mW
   * - clock pins of the 32 macros (view)
     - 32 x 6.05 = 193.5 mW
     - 53%
   * - fixed figure of the 32 macros (specification)
     - 32 x 2.5 = 80.0 mW
     - 22%
   * - slices' logic, four times 19.9 mW
     - 79.7 mW
     - 22%
   * - top's own logic
     - 13.7 mW
     - 4%

The largest logic units come from the same files. In the slice:

.. list-table::
   :header-rows: 1

   * - unit
     - power
     - what drives it
   * - window pending bits (``entry[].pending_q``, 2,496 registers)
     - 3.32 mW
     - clocked every cycle, while an entry is valid in 4.1% of the cycles
   * - window bodies (``entry[].body_q``, 12,688 registers, gated)
     - 2.36 mW
     - clocked only on a write
   * - lookup queue places (``u_lookup.queue[].place_q``, 416 registers)
     - 0.55 mW
     - clocked every cycle
   * - clock tree buffers
     - 2.93 mW
     - every cycle
   * - combinational cells (flat, mostly the match AND-OR cells)
     - 8.64 mW
     - the lanes change every cycle at two tokens a cycle

In the top, after the banks, the combinational cells draw 7.36 mW, the
registers 3.35 mW (the token input heads 0.45 mW and the command buffer 0.36
and 0.31 mW are the largest), and the clock buffers 2.94 mW.

Accesses
--------

The counts come from the same workload run. ``scripts/access_counts.py``
reads the activity that sign-off recorded for each macro's ``ren_in`` and
``wen_in`` pins. An enable changes only on a clock edge, so the share of time
that it is high is the share of cycles with a read or a write. The counts
include the 128-cycle reset sweep, which writes every bank in every cycle.

.. list-table::
   :header-rows: 1

   * - bank
     - reads per 1,000 cycles
     - writes per 1,000 cycles
   * - 0
     - 110.0
     - 154.6
   * - 1
     - 150.7
     - 210.6
   * - 2
     - 95.9
     - 176.5
   * - 3
     - 107.2
     - 166.9
   * - 4
     - 126.4
     - 192.2
   * - 5
     - 97.8
     - 157.7
   * - 6
     - 130.3
     - 179.5
   * - 7
     - 109.2
     - 170.3
   * - 8
     - 115.5
     - 185.9
   * - 9
     - 102.5
     - 182.8
   * - 10
     - 108.8
     - 182.8
   * - 11
     - 133.5
     - 179.6
   * - 12
     - 93.9
     - 138.9
   * - 13
     - 86.1
     - 154.6
   * - 14
     - 90.8
     - 148.3
   * - 15
     - 858.7
     - 142.1
   * - all 16
     - 2,517.3
     - 2,723.3

Bank 15 holds the workload's shared tile, which nearly every descriptor names,
so it is read in 86% of the cycles. Together the banks take 5.24 accesses a
cycle against 32 clock pulses a cycle today.

``tests/power/run.sh`` counts the same run a second way, with a counter bound
into the SRAM wrapper, and covers all 32 macros. Its bank counts equal those
above to the tenth (2,555 cycles counted), and it finds that none of the 16
backlog macros, in any slice, is read or written in the workload: the
workload never fills a window. The slice's power is that of ``u_slice0``, so
its four backlog macros draw 24.2 mW of clock power for nothing.

With each clock gated by its use, the banks' pins would take 5.24 pulses a
cycle at 2.69 pJ a pulse, about 15.5 mW instead of 96.8 mW, and the backlog
macros about none. That leaves about 190 mW in all, against the target of
257 mW.

What was not run
----------------

No whole sign-off run was made on this layout in this record; release 1.0's
whole runs are r13. Sign-off's activity holds only the named slice's cells,
so the backlog counts of ``u_slice1`` to ``u_slice3`` come from the bound
counter alone.
