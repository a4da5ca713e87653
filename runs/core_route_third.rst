====================================
Partition: third routed run (run K)
====================================

Run K takes partition run J's placed and clock-tree database from global route on again, with the diodes
put in at global route and an ECO stage that no longer reads the extracted parasitics. We ran
``make -f flow/flow.mk flow-core-gds`` and the views on four threads, on the flow of commit 08ab18e.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - miss in run J
     - change in run K
   * - 283 diodes only after the detailed route, two hours, then no room (DPL-0036)
     - ``repair_antennas -iterations 3 -ratio_margin 10 -allow_congestion`` at global route; the ECO keeps at
       most two antenna rounds.
   * - ECO repair blind to new wires (EST-0027)
     - The ECO repairs on global-route parasitics with the level's layer adjustments
       (``flow/chdec_core/eco_settings.tcl``), since the resizer cannot mix them with extracted ones
       (EST-0104).

Global route. The same 218 overflows as run J in the pin window, setup -0.29 ns (TNS -3.97 ns) and hold
-1.20 ns after repair, at 76% utilization of the core area with the SRAMs. The antenna repair found 150
violations and put in 115 diodes, then 9 and 2; ``check_antennas`` then found none on the guides.

Detailed route. 40 rounds in 71 minutes, 40 violations left (run J: 11), and 23 antenna nets on the routed
wires, which the guides had not shown.

ECO. The first attempt, with the extracted parasitics, was stopped when the top's trial of the same script
showed the resizer sizing new nets without their wires (``cluster_run_j.rst``). The second read setup
-0.29 ns and hold -1.20 ns on global-route parasitics. Repair put in 103 buffers for slew and capacitance and
12 for setup (slack +0.30 ns on that estimate), and hold repair stopped at -0.31 ns with RSZ-0064 after
legalising the whole block in each pass, so 10,114 nets were touched and routed again.
Its detailed route went 40,060, 13,201, 12,256, 2,341, 988 and then slowly down to 179 violations in its
16th round, at about six minutes a round. We stopped it there, since its 40 rounds and the antenna rounds
after them would not have ended within the session. Run K so has a routed database with 40 violations and
23 antenna nets, and no ECO database, final database, GDS, views or sign-off run.

What run K decided:

- Diodes at global route work: 126 diodes went in without a stop, where run J's ECO had spent two hours
  on 283. 23 nets still broke the ratio on the routed wires, so a margin above 10% or one antenna round
  after the detailed route stays needed.
- The ECO must not legalise the whole block. Hold repair on global-route parasitics legalises in each of
  its passes, which our lock around ``detailed_placement`` cannot stop, and 10,114 touched nets cost the
  router more than a full route. The next partition ECO should repair hold on extracted parasitics, as
  run J's did (4 buffers, hold -0.02 ns), with new buffers of at least sg13g2_buf_8 as the top's ECO now
  does, and keep global-route parasitics, if at all, for slew and setup with cells locked.

Third ECO of run K
==================

With the ECO back on the extracted parasitics for both levels (commit 0b8991a) and new buffers from
sg13g2_buf_8, we ran the ECO stage once more on run K's routed database.

- It read setup -0.33 ns (TNS -6.30 ns) and hold -0.87 ns on the flow's extraction.
- Slew and capacitance repair resized 61 cells and put in 28 buffers; setup repair resized 46 cells and
  ended at +0.20 ns on its own estimate, short of the 0.3 ns margin (RSZ-0062); hold repair found 1,548
  endpoints and put in 377 hold buffers, reaching its 0.1 ns margin (+1.9% area), where run J's second ECO
  had stopped after 4.
- 3,844 nets were touched. Their reroute went 15,600, 3,639, 3,558, 58 and then 44 to 40 violations by
  round 7, and ended its 40 rounds at 31 (the rounds shortened to seconds from about round 12).
- The first antenna round put in 114 diodes, and the reroute of their nets stood at 63 violations after
  five rounds when the session had to land. The stage was still running then, so run K has no ECO
  database, GDS, views or sign-off run, and the partition flow has still not reached GDS through ``make``.

What the third ECO decided: on extracted parasitics with a floor of sg13g2_buf_8, hold repair reaches its
margin without moving the block, and the reroute of a few thousand touched nets converges to a few dozen
violations. The diodes are the cost that remains: 126 at global route did not stop 23 routed nets and the
ECO's own new wires from breaking the ratio, and each antenna round reroutes for as long as the first.

Run K through make
==================

``make flow-core-gds`` with the views then ran the same ECO stage again from run K's routed database (flow
of commit 0b8991a), and took it to GDS and views. The ECO stage took 1 hour 40 minutes.

- Repair as in the third ECO: 28 buffers and 61 resized cells for slew and capacitance, 46 resized cells for
  setup, 377 hold buffers; 3,844 nets touched.
- Detailed routing ended its passes at 31, 55 and 82 violations: the ECO's reroute, then the first antenna
  round (66 nets, 114 diodes), then the second (1 net, 1 diode). check_antennas then found no net.
- The flow's extraction after the ECO read setup -1.63 ns, hold -0.36 ns and TNS -61.19 ns, worse than
  before it. The worst setup path runs from u_window_ctrl/alpha_from_memory through two hold delay cells,
  one of them the ECO's, the second driving 0.354 pF in 2.0 ns, into u_llr/pair_q[2][11]. Hold repair
  sized its new nets without wire (EST-0027) and so put a delay cell on a path that had no setup to spare.
  The hold miss is at u_fm1_collar/ram_a_addr[3], whose clock arrives 1.29 ns after its launching flop's,
  behind the collar's clock gate.

Its whole sign-off run (``signoff run signoff/chdec_core.toml -j 4 --record``, 43 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - antenna, DRC
     - pass; the M3.d misses of run I are gone
   * - routing
     - 27 router violations, 11 shorts, all at the odd a priori memory's south-west corner
   * - slack
     - setup -2.40 ns (305 endpoints), recovery -0.38 ns, output setup -0.49 ns, hold -0.32 ns (fast)
   * - clocks
     - port skew 1.45 ns against 0.5 at the collars' registers; clock slew 1,096 ps at 23 collar pins
   * - electrical
     - slew up to 5.96 ns on 117 pins, capacitance up to 559.5 fF on 60 pins
   * - IR drop
     - 0.87%, within 1.0%
   * - LVS
     - one short, the routing short of u_ap_odd_collar/_008_
   * - gatesim
     - every run fails at its first clk edge in reset (see below)
   * - bench, coverage, mutants, equiv, crossings, structure, placement, grid, power, exceptions, sdc
     - pass

The gate-level failures were the bench's: it judged the outputs at the first clk edge in reset, which
from a two-state start with the reset synchroniser already low is the edge on which the flops reset. With
that check moved one edge later (commit 9362080), the partition's gatesim passes all 20 runs on run I's
netlists.

The layout picture is ``core_route_k.png``.
