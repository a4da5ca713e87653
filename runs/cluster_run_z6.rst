===================================================
Top run Z6: the closing ECO on top run Z5's routing
===================================================

Top run Z5 (``cluster_run_z4.rst``) reached GDS on partition run T10's views, and its sign-off checks, run in
two parts, missed at four places. Top run Z6 is run Z5's database from the electrical stage on, with the new
stage ``flow/chdec_cluster/close.tcl`` (``5_close.odb``) between the electrical stage and ``6_final``, built
by ``make flow-cluster-gds`` on commit 7345aa3 at four threads. Every earlier stage kept its content key, so
make ran the new stage, the final stage and the GDS alone.

Causes read on run Z5
=====================

- Port skew 0.593 ns against 0.5 in func and mbist at the slow corner (``scan_end_q[1]`` at 4.602 ns against a
  mean of 5.196 ns, 19 of 163 port registers over). The 19 are the chain-end registers and three snapshot
  registers of the west end's test logic, all below the clock group ``south_0``. On run Z5's extracted wires
  (the flow's timer, arrivals with the late derate) that group's port registers came at 4.84 ns against a
  mean of 5.54 ns over all port registers, where the tree stage had balanced the groups within 0.1 ns on the
  placement's estimate. The group's arrival is set by the trunk, so every register of the group was early
  alike.
- Setup -0.290 ns at ``u_load_stage1/ld_wdata[63]``. The ECO's design repair had split the loader's
  ``ld_wdata[63]`` with ``fanout17140``, a sg13g2_dlygate4sd3_1 of 1.83 ns at 242 fF, and the far load
  stage's long wire hung behind it, beside three other loads with 0.87 to 0.90 ns of hold slack and four
  diodes. The long wire's first buffer, ``place8532``, had 2.74 ns of hold slack.
- Slew 3.063 ns against 2.507 at ``ANTENNA_22/A`` and ``ANTENNA_23/A``. Both diodes hang on the tie-low net
  that feeds the partitions' ``cfg_west_end`` and ``cfg_east_end`` pins and ``u_core0``'s west neighbour
  inputs, one tie cell for 29 loads from x = 405 um to x = 6,397 um. The net holds neighbour pins, so it is
  kept from buffers, and the electrical stage left it alone.
- Capacitance 306.3 fF against 300 at ``u_term/beta[31]``, a sg13g2_sdfrbpq_1 driving the neighbour wire to
  ``u_core3``'s east pins, also kept from buffers.

Changes (commit 7345aa3)
========================

The stage reads the electrical stage's extracted wires with sign-off's corner scales and mends each miss at
its cause:

- Clock groups on the routed wires: a group whose port registers come more than 0.2 ns before the mean of
  all port registers at the slow corner gets sg13g2_buf_8 repeaters after its driver, one at a time, until
  it is within 0.15 ns. Port registers are found as sign-off counts them, on the port paths of the func mode.
- A setup path through a delay cell that also serves other loads takes its own load to the delay cell's
  input, where that load's hold slack exceeds the cell's delay by 0.2 ns.
- A tie net over a limit is split into tie cells beside its loads (30 um reach); a kept net whose driver is
  over its capacitance limit gives the driver the next drive strength.
- Hold repair with a margin of 0.05 ns and 0.1 ns of setup kept, legalisation of the new cells alone, the
  touched nets routed again, two antenna rounds, fill.

The flat timing check now applies a false path to partition pins through them, and counts port budgets
from the top's own reference register (below).

Figures
=======

The flow's own figures (its ``flow`` mode, with ``test_mode`` and ``scan_en`` free), from
``5_close.log``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - step
     - run Z6
   * - before the stage (run Z5's wires)
     - setup -0.29 ns, hold +0.06 ns; group ``south_0``'s port registers at 4.841 ns against a mean of
       5.543 ns
   * - clock groups
     - 7 repeaters after ``clk_south_0_driver``; ``south_0`` at 5.524 ns against 5.622 ns; no other group
       more than 0.2 ns early
   * - delay cells
     - ``place8532/A`` moved from ``fanout17140`` (1.833 ns) to its input net
   * - electrical
     - 8 tie cells for the 29 loads of the tie net; ``u_term/beta[31]`` from sg13g2_sdfrbpq_1 to _2
   * - hold repair
     - 8 endpoints, worst -0.031 ns at ``u_test/u_mbist/bist_fail_q[11]/SCD``; 6 delay cells
   * - route
     - 36 touched nets; detailed route clean; antenna rounds of 3 and 4 diodes, each route clean; 0 antenna
       violations
   * - extracted again
     - setup +0.14 ns (``u_seq/vit_start[1]``), hold +0.03 ns (``u_test/u_mbist/memory_fail[2]``); no slew or
       capacitance violator; 26 minutes

The routed layout (``cluster_route_z6.png``, drawn from run Z6's GDS by ``flow/snapshot.py`` with the cell
outlines hidden) shows the partitions' own routing inside the top.

Sign-off of run Z6
==================

We ran ``signoff run signoff/chdec_cluster.toml -j 10 --record`` on commit 7345aa3 (``build/signoff``), the
first whole sign-off run of a top on the signed-off partition. Every check passed but three items that told
us to remove the pending rows for slack, clocks and electrical, which no longer failed; we removed them in
commit 983f3b8, and the release run (``release_1_0.rst``) then gave SIGNOFF PASS on the same databases with
the same figures:

.. list-table::
   :header-rows: 1

   * - check
     - run Z5 (two partial runs)
     - run Z6
   * - slack
     - setup -0.290 ns at ``u_load_stage1/ld_wdata[63]``; hold +0.060 ns
     - setup +0.139 ns (``end_valid`` to ``u_seq/vit_start[1]``, slow); hold +0.029 ns
       (``u_test/u_mbist/bist_fail_q[2]`` to ``memory_fail[2]``, fast)
   * - clocks
     - port skew 0.593 ns (``scan_end_q[1]`` at 4.602 ns, mean 5.196 ns, 19 of 163 over)
     - port skew 0.329 ns (``u_loader/beat_user`` at 5.553 ns, mean 5.224 ns, 0 of 163 over); clock slew
       49 ps
   * - electrical
     - slew 3.063 ns at two diodes; 306.3 fF at ``u_term/beta[31]``
     - worst slew 1.957 ns of 2.507 (``u_xbar_odd/place15394/A``); worst load 297.5 fF of 300
       (``u_term/beta[27]``)
   * - IR drop
     - 0.55% on each rail
     - 0.546% on each rail
   * - DRC, LVS, routing, antennas
     - clean
     - clean (DRC 2,024 s at ``-j 10`` beside the other checks)
   * - gatesim, bench, coverage, mutants
     - 22 of 22; the rest not run
     - 22 of 22; 11 of 11; lines 99.1%, branches 96.8%; 29 of 30 and 17 of 20

Own checks of run Z6
====================

On the sign-off output of commit 7345aa3 we ran ``make flat-timing`` (PASS: setup +0.017 ns, hold
+0.029 ns, tdo 1.45 ns) and ``make mbist-netlist`` on both final netlists (PASS: clean 0x0000002, faulty
0x0081006, 208.0 us each, no SRAM pin check report). The release run ran every own check again on its own
output (``release_1_0.rst``).

Flat timing: the port reference
===============================

The top's SDC counts each port budget from the register whose clock arrival is nearest the mean over the
level's registers (``at_mean_arrival``). In sign-off of the top the partitions are macros and their flops
are not counted, so the reference is a top register (run Z5, slow corner: ``u_stop/weight[39]``). The flat
check reads both netlists, and there the mean takes in every partition flop: on run Z5 its reference was
``u_core0/u_vit/u_bm/group_metric[0][20]``, 0.9 ns before the top's, and the loader's ``s_axis_*`` inputs
missed hold by 0.274 ns (slow) and 0.088 ns (fast) where sign-off of the top met it by 0.060 ns. The port
budgets are the top's contract with the chip, so the flat check now counts each port delay from the
reference register that the top's sign-off chose for the same mode and corner, read from its
``timing/MODE/CORNER/sta.tsv``; the check fails when that file names none, or more than one for a clock.
