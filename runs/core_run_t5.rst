========================================================================================
Partition runs T5 and T6 and top runs W and X: SRAM detours in the tree, the ECO's route
========================================================================================

Run T3's sign-off left setup at -6.33 ns, clock slew at 803 ps and port skew at 0.606 ns. We measured
every net's routed length against its pins' spread on run T3's routed database (before the ECO) and on its
final database, with a short script run by hand (not in the repository):

- Before the ECO, 19 nets came out more than three times their pins' spread plus 200 um, most of them tree
  nets. All but one crossed the forward metric pair (y 703 to 836 um, x 445 to 1230 um), such as
  ``clknet_2_2_0_back_clk``, 252 um of spread routed in 2,762 um, and ``clknet_1_0_0_clk_regs``, 231 um in
  2,081 um. The one other ran from north of the even a priori memory into the band below it.
- After the ECO there were 32, and the longest were new: ``beta_start[60]``, 247 um of spread in 3,994 um,
  ``u_llr/history[0][184]`` (107 um in 3,932 um) and the ECO's net to ``u_llr_ram/u_ram/A_DIN[57]``
  (239 um in 3,933 um). These are the 800 fF nets of run T3's worst paths.

Two causes follow. The SRAMs block Metal1 to Metal4 and Metal5 runs east to west, so no wire crosses an
SRAM north to south; the tree builder balances straight wires and global route takes each such wire round
the SRAM's nearer end. And the ECO's incremental route, with global route's layer adjustments on a block
whose global route had kept 58 overflows, reported congestion (GRT-0704) and took new nets round it.

SRAM detours in the tree
========================

``flow/chdec_core/clock_detours.tcl`` runs in the tree stage after the builder. Each tree wire from a
driver to a load on the far side of an SRAM (with its 5 um keep-out, the forward metric pair taken as one)
gets a ``sg13g2_buf_16`` 8 um beyond the SRAM's nearer open end, on the driver's side, which takes every
load of that driver routed round that end. The estimate then follows the route, and a balance on it puts
buffers ahead of each tree node whose whole subtree clocks before the 98th percentile of all register
clocks (the method of run T4, here on the placement estimate instead of inside global route). On run T3's
placement:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - run T3
     - run T5
   * - tree: detour buffers, balance buffers
     - none
     - 26, 147 (registers 3.27 to 4.19 ns, target 3.97 ns)
   * - tree: hold buffers, utilisation
     - 
     - 1,589, 76%
   * - global route, first pass: overflow
     - 58
     - 9
   * - global route, first pass: setup, hold
     - -2.22 ns, -1.18 ns
     - -1.87 ns, -0.32 ns
   * - global route after repair: setup, hold
     - -0.23 ns, -1.17 ns
     - +0.03 ns, -0.32 ns
   * - detailed route
     - 40 min, 0 violations, 3.65 m
     - 34 min, 0 violations, 3.49 m
   * - extracted before the ECO (flow's extraction, corner-scaled)
     - setup -0.97 ns, hold -0.77 ns, TNS -30.3 ns
     - setup -0.63 ns, hold -0.51 ns, TNS -15.1 ns

The ECO's route
===============

We first ran the ECO without layer adjustments, so that its incremental route sees the routed wires and
no reserve.

- On run T3's routed database (run T3e) it reported no congestion, the ECO ended at -0.14 ns setup and
  -0.02 ns hold with the flow's extraction, and sign-off's timing group (``--only timing``) read setup
  -0.143 ns and hold -0.023 ns (func, fast corner, ``u_fwd/metric[44]`` to ``fm_din[18]``, a capture clock
  0.77 ns after the launch) and -0.031 ns in shift, against -6.33 ns on run T3. Its tree is run T3's: port
  skew 0.95 ns, clock slew 852 ps.
- On run T5 the incremental route put guides for ``apm_odd_`` nets over the odd a priori memory's supply
  pins at its south edge, and the detailed router left 36 to 69 shorts with VDD and VSS on Metal4 and
  Metal5 from its 17th to its 40th pass; 179 nets then broke the antenna rule. We stopped it.
- With global route's adjustments back, run T5's ECO route stood at 838, then 712 and 678 violations after
  its 10th pass, 487 of them Metal4 shorts. We stopped it too.

Run T5's ECO had 629 hold buffers to place (run T3: 230), for 582 endpoints. Its routed database missed
hold by up to 0.51 ns, and the 40 worst endpoints were all port registers under the a priori memories,
such as ``even_b_din[8]``: the port's budget counted from a reference register clocked at 3.25 ns, and the
port register clocked at 4.27 ns. The tree stage had read the constraints again, which picks the register
nearest the mean clock arrival as the ports' reference, before the balance moved most registers later.
The balance now comes first (run T6). Run T5's global-route hold miss of -0.32 ns at ``even_b_din[10]``
was the same miss.

The ECO keeps global route's adjustments, with the reasons above in its settings. Two more changes stay in
it: new cells are legalised first within 100 um (on run T3 a hold buffer went 347 um from its place; where
the rows are full, DPL-0036, the longer reach follows, as it did on runs T3e and T5), and delay cells before
the reset synchroniser's bypass raise removal in shift to 0.3 ns in the flow's view (run T3: +0.11 ns in
the flow, -0.045 ns at sign-off). On run T5 one delay cell took the flow's figure from 0.18 ns to 0.36 ns.

Run T6
======

Run T6 is run T5's flow with the balance before the port budgets and the ECO of commit ae4137c, again
from run T3's placement (same RTL and placement stages).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - run T5
     - run T6
   * - tree: setup, hold after repair; hold buffers
     - +0.21 ns, +0.08 ns; 1,589
     - +0.19 ns, +0.02 ns; 1,645
   * - global route, first pass: overflow, setup, hold
     - 9; -1.87 ns, -0.32 ns
     - 0 after its extra passes; -0.97 ns, -0.28 ns
   * - global route after repair: setup, hold
     - +0.03 ns, -0.32 ns (port registers)
     - 0.00 ns, -0.28 ns (scan inputs)
   * - detailed route
     - 34 min, 0 violations, 3.49 m
     - 30 min, 0 violations, 3.48 m
   * - extracted before the ECO
     - setup -0.63 ns, hold -0.51 ns
     - setup -0.77 ns, hold -0.25 ns (constraints read on the wires; -0.29 ns before)
   * - ECO: hold endpoints and buffers, resized cells, touched nets
     - 582 and 629, 69, 1,513
     - 461 and 490, 79, 1,209
   * - ECO route
     - did not converge (stopped)
     - 0 violations after its 4th pass; 86 antenna nets, then 1, then none
   * - after the ECO, flow's extraction
     - 
     - register paths +0.03 ns, hold +0.09 ns; recovery -0.57 ns in the flow's own mode only

The ECO's first try on run T6 read the constraints before the wires, as every earlier ECO did: its
reference register clocked at 3.21 ns against the port registers' 4.38 ns, and hold repair found 557
endpoints and put in 657 buffers, the worst at ``ld_wdata_q[5]`` (-0.29 ns). We stopped it in its detailed
route and read the constraints again on the extracted wires: the port registers' misses were gone, and the
worst hold misses left were scan inputs (``fm_din[61]``, -0.25 ns), which hold repair must mend anyway.

The -0.57 ns after the ECO is a recovery path from ``rst_n`` through the synchroniser's bypass and its new
delay cell, timed at the functional period in the flow's mode, where ``test_mode`` is free. Sign-off's
func and mbist modes hold ``test_mode`` at 0, which turns the bypass off, and shift has 40 ns.

Global route still reads the constraints before its wires, so its port budgets count from a reference
picked on the placement's estimate; we have not changed that stage.

Run T6's whole sign-off (``signoff run signoff/chdec_core.toml --record`` on commit ae4137c) failed only on
the pending slack row, which no longer had a miss under it; the row is gone. Every other group passes but
clocks and electrical, which stay open:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - routing, DRC, LVS, antenna, IR, grid, gatesim (22 of 22), bench, coverage, mutants, equiv,
       crossings, structure, placement, power, sdc, exceptions, goals
     - pass
   * - slack
     - setup +0.026 ns (slow), hold +0.092 ns (fast, shift); every mode and corner met (run T3: -6.33 ns,
       removal -0.045 ns)
   * - clocks
     - port skew 0.480 ns (run T3: 0.606 ns); clock slew 272 ps against 150 at 8 of 6,001 pins (typical),
       such as ``u_boundary/valid[1]`` (run T3: 803 ps)
   * - electrical
     - slew up to 1.378 ns against 0.595 on 20 pins (slow), 12 of them SRAM inputs (``u_fm0_ram``'s
       ``A_BM[0]``; ``u_ap_even_ram``'s ``B_ADDR[5]`` and ``A_ADDR[5]`` at 1.04 ns), and 2.90 ns against
       2.51 at ``_1405_/A_N``; capacitance 335.9 fF against 300 at ``fanout15383/X`` and up to 77.2 fF
       against 64 at three SRAM outputs
   * - IR drop, current density
     - 0.34% on VSS and 0.31% on VDD; ``tests/density/density.py`` passes, worst Metal5 VSS 52%
   * - size
     - 37,312 logic cells (40,384 at synthesis), 47,753 placed, utilisation 76.5%

The SRAM inputs are the next item. The flow reads the same limit (0.60 ns at the slow corner) and, with
run T6's ECO extraction, lists the same pins after the ECO. We read two of their nets on the final
database:

- ``u_fm0_ram``'s ``A_BM[0]`` is on ``tie_split_25_net``: one ``sg13g2_tiehi`` feeds eight pins from x = 457 to
  1,246 um, among them five bit masks of the two forward metric memories and two flops' clear pins. The
  placement's tie splitting groups pins farther apart than a tie cell can drive.
- ``u_ap_even_ram``'s ``B_ADDR[5]`` is driven by ``u_ap_even_ram/wire15387``, a wire buffer that is now a
  ``sg13g2_dlygate4sd1_1``, over about 400 um of wire (0.11 pF) with two diodes.

We have not looked into the 8 clock pins. The layout picture is ``core_route_t6.png``.

Top run W
=========

Top run W is the top's flow on run T3's final views (views written again from its final database with the
views script of this commit). Top run V had stopped in global route; its overflow came from the placement:

- The second placement pass, which places every cell but the north strip's, stayed at 10.5 to 11% overflow
  from about iteration 600 while its density penalty grew by 30 decades, and stopped at iteration 1,743 on
  run V and 2,580 on run W's first try. The south units' placed wire length grew from 3.1 m to 8.1 m (run
  U: 3.5 m at iteration 487): u_qpp's nets went from 126 mm to 1.46 m in all. Placement then read -4.38 ns
  at u_qpp/delta_odd[2] (run U: TNS -1.78 ns), and global route overflowed by 402,000 in the south strip's
  middle, on the units' own nets. The pass now stops at 12% overflow. We did not find which cells hold
  that overflow.
- The first pass put 401 of u_load_stage0's cells south on run V, whose wires would have gone round core 0
  to its ``ld_`` pins. The loader and its stages are now held in the north strip, a stray cell brought to the
  middle of its north neighbours first (22 cells on run W). Buffers that the second pass's timing-driven
  repair makes on their nets may still land south.

With both, run W's placement read -0.98 ns (TNS -1.29 ns), the tree stage -0.61 ns and hold +0.10 ns, and
global route had no overflow: -0.88 ns and -0.09 ns after the first pass, +0.14 ns and -0.08 ns after
repair.

Run W's sign-off run (``signoff run signoff/chdec_cluster.toml --only`` its timing, routing, antenna,
placement, grid, power, IR, crossings and structure groups, on commit bb4b5e0's flow) read: slack met in
every mode (setup +0.073 ns, hold +0.082 ns), IR drop 0.43% against 0.6% (run L: 1.13%), routing clean.
Open: 6 antenna nets (``ld_wdata`` wires into the load stages, up to 481.7 against 200 after the ECO's two
antenna rounds; the ECO now takes up to four at the top), port skew 0.501 ns on 4 of 162 port registers,
clock slew 266 ps at the TAP's ``tdo`` register, and one net at 510 fF (``fanout16601``) whose diodes and
loads break the slew limit. Not run: DRC, LVS, the gate-level runs, bench, coverage and mutants. The
layout picture is ``cluster_route_w.png`` (the partitions drawn as their abstracts).

Top run X is the top's flow of commit ae4137c on run T6's views (written from its final database), with up
to four antenna rounds in the ECO. Its placement's second pass ended at iteration 494, its global route had
no overflow (+0.04 ns, hold -0.42 ns before the ECO), its first detailed route and two antenna rounds ended
clean, and the ECO's antenna rounds left none. The same sign-off groups as run W's read:

- pass: routing, antenna, grid, placement, crossings, structure, power, IR (0.57% against 0.6%);
- slack: hold +0.02 ns; setup -1.14 ns on 6 of 6,928 endpoints in func and mbist, from ``scan_in[12]`` to
  ``u_core3/scan_in[0]``. The partition's views time ``scan_in`` in func mode, where ``scan_en`` holds
  those paths off; on run T3's views (run W) they met;
- clocks: port skew 1.59 ns on 19 of 163 port registers, the earliest ``scan_end_q[13]`` at 3.66 ns against
  a mean of 5.25 ns (slow), and clock slew 168 ps at ``scan_end_q[12]``;
- electrical: 10 pins over the slew limit (two diodes and their net's loads, 3.10 ns) and 2 drivers over
  their capacitance limit (312.6 fF at ``u_term/beta[37]``).

The signoff run was made in run X's worktree, whose pending rows still held the top's IR row; it failed on
that row (nothing under it). DRC, LVS and the gate-level runs were not run on run X.
