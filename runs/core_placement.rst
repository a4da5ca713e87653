=================================
Partition placement: first runs
=================================

Flow ``make -f flow/flow.mk flow-core-ci`` (and ``flow-core-route`` for the global route), four threads,
on the RTL of the day. Figures are at the slow corner with ideal clocks, 5% derates and 300 ps setup
uncertainty, after global placement, scan stitching, ``repair_design``, one pass of ``repair_timing`` and
detailed placement; hold is before any hold repair. Utilization is standard cell area over the core area
outside the SRAMs (keep-outs counted as free), as the floorplan check measures it. Global-route figures use
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 9 9 9 14 13

   * - run
     - change
     - utilization
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - global route overflow
     - cell area (um2)
   * - A
     - 1,688 x 1,281 um, a priori SRAMs 40 um in from the sides, one site of padding a cell
     - 54.1%
     - -0.02
     - -0.58
     - -0.63
     - not run
     - 749,100
   * - B
     - 1,707 x 1,300 um, no padding
     - 52.0%
     - +0.31
     - 0.00
     - -0.68
     - 1,742
     - 748,800
   * - C
     - RTL with ``WINDOW`` 24, same outline
     - 48.7%
     - not kept
     -
     -
     -
     - 701,000
   * - D
     - 1,675 x 1,270 um, a priori SRAMs in the south corners
     - 52.0%
     - -0.01
     - -0.15
     - -0.65
     - not run
     - 700,300
   * - E
     - D, Metal5 straps drawn from the first row
     - 52.0%
     - -0.25
     - -2.49
     - -0.67
     - 3,296
     - 700,500
   * - F
     - E, exclusive fences in the channels under the a priori SRAMs
     - 55.7%
     - -0.27
     - -8.82
     - -0.63
     - 28,392
     - 750,100
   * - G
     - D without fences; test ports at the shift period in the flow's mode
     - 51.9%
     - -0.02
     - -0.02
     - -0.65
     - not run
     - 700,000
   * - H
     - G with both 30 um edge straps drawn on each side
     - 51.9%
     - +0.02
     - 0.00
     - -0.65
     - 3,299
     - 699,700

A: the 40 um strips beside the a priori SRAMs held cells stranded from the rest of the logic, and the
padding raised the placer's own utilization to 71%, so it moved its density target from 0.62 to 0.72
(GPL-0302). B dropped the padding and grew the outline to hold 52%.

C: the RTL moved to a 24-step window and lost 48,000 um2 of cells; the floorplan check failed on
utilization (48.7%), as it should. D set the outline from the new area and put the a priori SRAMs in the
south corners, so no strip of cells sits beside them, and widened the pin window to 303 um. D passes every
check (``flow/check_place.tcl``, the floorplan check, ``signoff run --early``).

Worst paths at placement in B, D and E are the fanout trees of rst_n and scan_en, which reach every flop:

.. code-block:: text

   rst_n (in)                                   6.000 ... 9.378 ^ collar_addr[8]$_DFF_PN0_/RESET_B
   collar_addr[8]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    9.37    9.38   -0.01 (VIOLATED)
   u_llr/pair_q[3][4]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)      9.28    8.96   +0.31

rst_n is a real case: the top releases it with 6.0 ns of the cycle, and the partition spends 3.4 ns
spreading it to 6,000 flops through nine buffers. The scan_en paths exist only in the flow's own mode; the
SDC now gives test_mode and scan_en four periods there, since they are static in func and mbist and run at
40 ns in shift.

Congestion
==========

The global route of E overflows 3,296 times and loses timing that placement did not show:

.. code-block:: text

   Metal2          107874         72133           66.87%             1 /  2 / 543
   Metal4          263035         99861           37.96%             1 /  2 / 1472
   Metal5          273761        125023           45.67%             3 /  1 / 958
   Total           852582        452102           53.03%             8 /  6 / 3296
   worst slack max -7.56
   u_llr/pair_q[0][36]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.29   16.85   -7.56 (VIOLATED)

Cause: the SRAMs block Metal1 to Metal4, so each is a wall for every vertical wire, and the placer does not
know it. The worst path runs from ``u_window_ctrl`` below FM0 to ``u_llr`` above FM1: the net
``alpha_recent[0]`` has a half-perimeter of about 390 um, and its route detours round the FM pair to
0.58 pF, so one nor2_1 takes 6.4 ns. Most overflow lies over the a priori SRAMs (1,595 of B's 1,742),
where nets between the south channel and the logic above cross the SRAM instead of the pin window.

F tried to keep the channels under the a priori SRAMs to those SRAMs' own wrappers, collars and ``apm_``
registers, so that nothing else there would need a way north. It failed: repair buffered every net from the
channels to the window (7,215 buffers in the placer's timing pass, 3.7 points of utilization), and all of
them queued through the window, which raised the overflow to 28,392 and usage to 71%. The fences are gone.

Next fix: place the units along the data flow, which the netlist gives. Forward recursion and Viterbi share
1,117 nets and belong together; backward recursion and the LLR unit share 226; the window buffer talks to
both recursions by some 35 nets each; the boundary unit has 128 pins on each side edge. Region guides that
keep each pair on one side of the FM pair, and the crossings to the FM memories on their pin sides, are the
next run. The a priori channels need only the wrappers' registers, which placement already puts there.

H, the current state, routes globally much as E did: 3,299 overflows (Metal4 1,381, Metal5 971), 52.8%
usage, 4.39 m of wire, and a worst slack of -4.03 ns (TNS -600 ns) on global-route parasitics. Placement
alone passes every check, so CI stays green while the congestion is the open work.

Not checked: detailed routing, clock tree, hold repair.

.. image:: core_place.png
   :width: 480
