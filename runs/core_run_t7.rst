====================================================================================
Partition runs T7 to T9 and top run Y: electrical repair, the TAP region, scan_in
====================================================================================

Partition run T6 left clocks and electrical open, and top run X (on run T6's views) left slack, clocks and
electrical open. We read each miss on run T6's and run X's final databases with sign-off's parasitics, in
openroad sessions run by hand (not in the repository), and found five causes.

Causes
======

- SRAM inputs at the end of long wires. ``u_ap_even_ram``'s ``B_ADDR[5]`` (1.04 ns against 0.595 ns) hung
  400 um from a ``sg13g2_dlygate4sd1_1`` that hold repair had made of a wire buffer; ``A_BIST_WEN`` of
  the odd memory (0.73 ns) 400 um from a ``sg13g2_buf_2``. The ECO sizes its new nets without wires
  (EST-0027), and its hold repair and legalisation come after its slew repair.
- Tie nets with no parasitics in the flow. The placement's split tie nets shared their names with their
  tie cells (net ``tie_split_103`` on cell ``tie_split_103``), and the SPEF reader took the nets' nodes for
  the cells' pins (1,001 STA-1652 warnings in run T6's ECO log). The flow saw no slew on them, while
  sign-off saw 1.378 ns at ``u_fm0_ram``'s ``A_BM[0]``, on one tie cell feeding eight SRAM pins 790 um
  apart.
- Clock slew on the SRAM detours. All eight register clock pins over 150 ps hung on the buffers that the
  tree stage puts at an SRAM's end (``sram_detour_6``, ``7``, ``9`` and ``14``), up to 560 um from their
  loads: 272 ps at ``u_boundary/valid[1]``.
- At the top, the TAP region. The legaliser keeps a region for its group's cells and moves any other cell
  out. The tree's driver for the four chain-end flops at the west edge (``scan_end_q[3]``, ``[8]``,
  ``[12]``, ``[13]``) went 1.38 mm north to the north strip, with its delay buffers; the flops' clock came
  1.6 ns early, port skew read 1.59 ns, and hold repair put three delay cells (3.7 ns) on each of their
  scan_out paths. A trial placement of one buffer at (0.48, 188.6) um showed the same 1.38 mm move.
- At the top, ``scan_in`` into the partitions in func and mbist. The kit's scan flop checks setup at its
  scan input whatever its enable, so the partition's views carry the ``scan_in`` checks into every mode,
  and from the west pins to ``u_core3`` (5.5 mm) they missed by 1.14 ns against the 5 ns budget.

Fixes
=====

- ``flow/electrical.tcl``, a stage of its own after the ECO at both levels (``5_fix``). Nets named as
  instances take a suffix, the wires are extracted again in a session of their own, and each net with a pin
  over its slew or capacitance limit gets one cure: split tie cells for a tie net, a buffer beside a
  driver that is over its own limit (or, for a capacitance miss on several loads, at the centre of the
  further half of them), else a buffer beside the load within 50 um. A tree net whose register or SRAM
  clock pin is over 0.17 ns at the slow corner gets a repeater midway. The channel blockages under the
  a priori memories go before the new cells are legalised. Only touched nets are routed again.
- ``flow/regions.tcl``: before each legalisation at the top and in the ECO, a cell placed inside a region
  joins its group.
- The top's tree stage repairs long wires before the group balance, so that the trunk's repeaters are in
  the estimate that the balance reads.
- The top buffers its input ports as well as its outputs.
- ``constraints/chdec_cluster.sdc``: in func and mbist, ``set_false_path -setup`` to the partitions'
  ``scan_in`` pins, hold kept; in the flow's mode, four periods. ``tests/scan_in/check_scan_in.tcl``
  proves the premise on the partition's database: each ``scan_in`` port reaches only scan inputs through
  buffers, each such flop's scan enable comes from ``scan_en`` alone, and the kit's flop takes its scan
  input only while the enable is 1 (its Liberty ``next_state``, evaluated for every input). It fails on
  ``tests/cases/scan_in_bad.tcl``, which ties ``scan_in[0]`` to a functional input and one scan enable to
  ``test_mode``.
- ``flow/spef.tcl`` writes the stage's name as the SPEF's date, since the date changed the ECO's content
  key on every extraction.

Trials of the electrical stage
==============================

On run T6's ECO database, before it became a stage of the flow:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - trial
     - result
   * - every tie net with an SRAM load split within 30 um
     - 390 new tie cells; not routed: the stage then extracted in the same session, and the router stopped
       on DRT-1010 (non-orthogonal wires left by the extraction). The split is now for tie nets over their
       limit alone
   * - no layer adjustments in the stage's incremental route
     - detailed route stuck at 1,028 violations (Metal4 shorts) after 11 passes; stopped
   * - neighbours within 20 um freed where the rows were full
     - 969 cells freed, DPL-0036 again; after the route new misses at ``A_BIST_WEN`` (0.91 ns) and
       ``B_DOUT[16]`` (0.10 pF), and 12 antenna nets where the repair could not place its diodes; dropped

Partition runs T7 to T9
=======================

All three start from run T6's routed database (flow of commit ae4137c to the detailed route). The ECO ran
again with the region joins (nothing to join in the partition) and gave the same figures as run T6's ECO.
Each run then takes the electrical stage:

- run T7: load reach 30 um, the channel blockages kept, clock limit 0.2 ns;
- run T8: the channel blockages removed before the legalisation, load reach 50 um;
- run T9: clock limit 0.17 ns (commit b7546ec).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - stage, figure
     - run T7
     - run T8
     - run T9
   * - electrical stage: repeaters, tie cells, buffers
     - 3, 8, 15
     - 3, 8, 15
     - 5, 8, 15
   * - legalisation: cells the 200 um reach could not place, furthest move
     - 5 (the 2 mm reach followed), 304 um; the antenna repair's diodes too (DPL-0036), 287 um
     - 0, 167 um
     - 0, 180 um
   * - stage's detailed route
     - 0 violations
     - 0 violations
     - 0 violations
   * - flow's report after the stage: setup, hold (flow mode)
     - +0.01 ns, +0.08 ns
     - +0.02 ns, +0.07 ns
     - +0.02 ns, +0.08 ns
   * - flow's report: pins over slew or capacitance
     - 2 slew, 3 capacitance, under the a priori memories
     - none
     - none
   * - sign-off: slack (setup, hold)
     - +0.011 ns, +0.076 ns
     - not run to the end
     - +0.017 ns, +0.075 ns
   * - sign-off: clock slew, port skew
     - 154 ps at 5 pins (``sram_detour_14``), 0.478 ns
     - 
     - 130 ps, 0.465 ns
   * - sign-off: electrical
     - 2 slew pins (``B_BIST_REN`` 0.89 ns), 3 SRAM outputs (71.1 fF)
     - 
     - pass: worst slew 0.584 ns against 0.595 at ``u_ap_even_ram``'s ``A_ADDR[2]``, worst load
       63.95 fF against 64 at ``u_llr_ram``'s ``A_DOUT[13]``
   * - sign-off verdict
     - OPEN (clocks, electrical)
     - 
     - PASS, 29 checks passed

Run T8's sign-off run was stopped in its DRC once run T9 had started, since run T9 differs only by two more
clock repeaters. Run T9's first sign-off run failed only on the two pending rows that nothing fell under
any more; with them removed, the second run (``signoff run signoff/chdec_core.toml -j 8 --record``) gave
SIGNOFF PASS with the same figures. ``tests/density`` on its output passes (worst Metal5 VSS 52% and Metal1 VSS
45% of 0.7 times the limit), and ``make test-scan-in`` passes on its final database.

Weaknesses read on run T9:

- The electrical margins are a few ps and tenths of a fF; a later change to the partition's placement or
  tree may tip them.
- Setup is +0.017 ns at the slow corner, in the forward recursion's metric loop.
- One new cell still moved 180 um in the legalisation. The five rows next to the a priori memories' pins
  are full, and the channel below them opens only in this stage; the placement keeps no room there.

Top run Y
=========

Top run Y is the top's flow on partition run T6's views with the scan_in false path, the region joins and
an earlier form of the electrical stage. Its sign-off run covered the timing, routing, antenna, grid and IR
groups (``signoff run signoff/chdec_cluster.toml --only timing,routing,antenna,grid,ir -j 4``); DRC, LVS and
the gate-level runs were not run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - figure
   * - slack, every mode and corner
     - pass: setup +0.45 ns, hold +0.05 ns
   * - clock slew
     - pass: 64 ps
   * - port skew
     - 0.779 ns against 0.5: ``scan_end_q[15]`` at 4.324 ns against a mean of 5.103 ns
   * - electrical, port buffers
     - 7 input ports without a buffer (``m_axis_tready`` and ``scan_in[0..3]`` among them)
   * - routing, antennas
     - pass
   * - IR drop
     - 0.46% on VSS, 0.37% on VDD

The port skew came from the trunk's repeaters: the tree stage inserted them after the group balance, so
the balance never saw their delay. The top's tree stage now repairs the long wires first and balances
after (commit b7546ec). The place stage now buffers the input ports too.

Top runs Z (on run T8's views) and Z2 (on run T9's views, flow of commit b7546ec) were in their ECO and
detailed route when the machine stopped, and left no figures.
