======================================================================
Partition run T5 and top run W: SRAM detours in the tree, the ECO's route
======================================================================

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
  to its ld_ pins. The loader and its stages are now held in the north strip, a stray cell brought to the
  middle of its north neighbours first (22 cells on run W). Buffers that the second pass's timing-driven
  repair makes on their nets may still land south.

With both, run W's placement read -0.98 ns (TNS -1.29 ns), the tree stage -0.61 ns and hold +0.10 ns, and
global route had no overflow: -0.88 ns and -0.09 ns after the first pass, +0.14 ns and -0.08 ns after
repair.
