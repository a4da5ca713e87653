====
Runs
====

One row a run that decided something. Up to run H, figures are at the slow corner with ideal clocks, 5%
derates and 300 ps setup uncertainty, and hold is before any hold repair. Later rows say where a figure
comes from. The records beside this table give the tool's
lines, the cause and the fix. Top-level figures rest on the partition's placed views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 8 8 8 10 8 14

   * - level, run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - util.
     - cell area (um2)
   * - core A
     - placement
     - -0.02
     - -0.58
     - -0.63
     - not run
     - not run
     - 54.1%
     - 749,100
   * - core B
     - global route
     - +0.31
     - 0.00
     - -0.68
     - 1,742
     - not run
     - 52.0%
     - 748,800
   * - core D
     - placement
     - -0.01
     - -0.15
     - -0.65
     - not run
     - not run
     - 52.0%
     - 700,300
   * - core E
     - global route
     - -0.25 (-7.56 routed)
     - -2.49
     - -0.67
     - 3,296
     - not run
     - 52.0%
     - 700,500
   * - core F
     - global route
     - -0.27
     - -8.82
     - -0.63
     - 28,392
     - not run
     - 55.7%
     - 750,100
   * - core H
     - placement
     - +0.02
     - 0.00
     - -0.65
     - not run
     - not run
     - 51.9%
     - 699,700
   * - top, without partition views
     - placement
     - -0.44
     - -268
     - +0.04
     - not run
     - not run
     - 
     - 255,500
   * - top, views, test ports at shift period
     - placement
     - +1.12
     - 0.00
     - +0.03
     - not run
     - not run
     - 
     - 249,900
   * - core, probes base to b19
     - global route, 5 rounds
     - -1.77 to -1.12
     - 
     - 
     - 1,836 to 477
     - not run
     - 
     - 
   * - core I
     - GDS, ECO, whole sign-off
     - -0.97 (sign-off, func slow)
     - -46.26
     - -0.13 (sign-off, fast)
     - 0
     - router 0; Metal5 short 1, antenna 1
     - 51.3% placed
     - 
   * - top, clock-tree views of the partition
     - global route, 20 rounds
     - +0.76 placed
     - 
     - 
     - 39,051
     - not run
     - 
     - 
   * - top, runs A to G (outline, strips, clock, feedthroughs)
     - global route
     - -1.02 to -0.36 tree
     - 
     - 
     - 66,668 to 1,794
     - not run
     - 
     - 
   * - top H
     - GDS, whole sign-off
     - hold -0.04 (sign-off, func); shift setup -0.43
     - 
     - -0.04 (sign-off)
     - 0
     - router 0; TopMetal1 short 1, antenna 62; DRC not finished (memory)
     - 
     - 
   * - core J
     - routed; ECO stopped (DPL-0036, second antenna round)
     - +0.05 global route; -0.20 routed (flow)
     - -3.75 routed (flow)
     - -1.20 global route; -0.82 routed (flow)
     - 218
     - router 11; ECO 12, then 23 after the first antenna round
     - 76% with SRAMs
     - 
   * - top I
     - GDS, whole sign-off
     - -0.41 (sign-off, func slow); shift -0.70
     - 
     - -0.03 (sign-off)
     - 0
     - router 0; antenna 1; DRC not finished (memory)
     - 69% of the strips
     - 
   * - core K
     - GDS through make; whole sign-off
     - -2.40 (sign-off)
     - -164.4 (sign-off)
     - -0.32 (sign-off)
     - 218
     - router 27 with 11 shorts at the odd a priori memory; DRC 0; antenna 0
     - 77% with SRAMs
     - 854,300
   * - top J
     - GDS after ECO; whole sign-off
     - +0.36 (sign-off, every mode)
     - 0
     - +0.09 (sign-off)
     - 0
     - router 0; antenna 0; DRC 5,152 M2.b and 12,288 metal1_pin_Offgrid inside the partitions
     - 69% of the strips
     - 352,700
   * - top K
     - GDS through make, on partition K; sign-off of timing, antenna, routing and IR
     - -1.25 (sign-off, shift recovery); setup -0.44
     - -6.63 (func setup)
     - +0.11 (sign-off)
     - 0
     - router 0; antenna 4 nets; DRC not run
     - 69% of the strips
     - 
   * - core L
     - GDS through make; whole sign-off
     - -1.41 (sign-off)
     - -43.17 (sign-off)
     - -0.09 (sign-off)
     - 15
     - router 0; DRC 0; LVS clean; antenna 11 nets
     - 76% with SRAMs
     - 830,000
   * - top L
     - GDS through make, on partition L; whole sign-off
     - -0.63 (sign-off)
     - -1.22 (sign-off, func)
     - +0.10 (sign-off)
     - 0
     - router 0; antenna 0; DRC 12,288 metal1_pin_Offgrid inside the kit's SRAMs, M2.b gone
     - 69% of the strips
     - 
   * - core M
     - ECO stopped in its detailed route
     - +0.10 (flow, after ECO repair)
     - 
     - -0.53 (flow)
     - 164
     - router 4 before the ECO, 2,595 in the ECO when stopped
     - 76% with SRAMs
     - 
   * - core R
     - GDS through make; whole sign-off
     - -0.57 (sign-off; flow -0.57)
     - -17.48 (sign-off)
     - -0.07 (sign-off; removal -0.13)
     - 15
     - router 0; DRC 0; LVS clean; antenna 4 nets
     - 76% with SRAMs
     - 
   * - core S
     - tree and global route on run R's placement, stopped
     - -0.12 (tree stage)
     - 
     - +0.08 (tree stage)
     - global route stripped wide rules one net at a time
     - not run
     - 75% with SRAMs
     - 
   * - top U
     - run L's flow on partition R's views with the new constraints; stopped in detailed route
     - -0.18 (global route)
     - -0.83 (global route)
     - -0.06 (global route)
     - 0
     - router 0 after the first route; 58 after 114 diodes and five more passes of 13 to 27 min
     - 69% of the strips
     - 
   * - core T
     - ECO stopped in its detailed route; no sign-off
     - -0.50 (global route); -0.73 before the ECO
     - -6.88 (global route)
     - -1.99 (global route); -1.61 before the ECO
     - 128
     - router 2 before the ECO, 8,122 in the ECO when stopped
     - 76% with SRAMs
     - 
   * - top V
     - on run T's routed views, new RTL; stopped in global route
     - -3.31 (tree stage)
     - -254 (tree stage)
     - +0.10 (tree stage)
     - global route stripped wide rules one net at a time
     - not run
     - 70% of the strips
     - 
   * - core T3
     - GDS through make; whole sign-off
     - -6.33 (sign-off; -0.23 at global route)
     - -90.1 (sign-off)
     - +0.02 (sign-off, func); removal -0.045 in shift
     - 58
     - router 0; DRC 0; LVS clean; antenna 0
     - 77% with SRAMs
     - 854,600
   * - core T4
     - run T3's tree with the clock balance; global route stopped (EST-0104, then a crash)
     - -1.09 (global route, after the balance)
     - 
     - -1.10 (global route, after the balance)
     - 58
     - not run
     - 
     - 
   * - core T5
     - run T3's placement, tree with SRAM detour buffers and balance; ECO route stopped twice (did not
       converge)
     - -0.63 (routed, flow's extraction); +0.03 (global route)
     - -15.1 (routed)
     - -0.51 (routed); -0.32 (global route)
     - 9
     - router 0 before the ECO; ECO stopped at 39 and 678
     - 76% with SRAMs
     - 
   * - core T3e
     - run T3's routed database, ECO without layer adjustments; sign-off timing group only
     - -0.143 (sign-off)
     - 
     - -0.023 (func), -0.031 (shift) (sign-off)
     - 58
     - ECO router 0
     - 77% with SRAMs
     - 
   * - core T6
     - run T5's flow with the balance before the port budgets and the ECO reading the constraints on its
       wires; GDS; whole sign-off
     - +0.026 (sign-off); 0.00 (global route)
     - 0.00 (sign-off)
     - +0.092 (sign-off); -0.28 (global route)
     - 0
     - router 0; DRC 0; LVS clean; antenna 0
     - 77% with SRAMs
     - 839,000
   * - top W
     - on run T3's views; placement's second pass stopped at 12% overflow, north units held north
     - -0.98 (placement); +0.14 (global route)
     - -1.29 (placement)
     - -0.08 (global route)
     - 0
     - router 0 after three antenna rounds
     - 
     - 
   * - top X
     - on run T6's views; GDS; sign-off of timing, routing, antenna, grid and IR groups
     - -1.14 (sign-off, scan_in into u_core3 in func)
     - 
     - +0.02 (sign-off)
     - 0
     - router 0; antenna 0
     - 70% of the strips
     - 
   * - core T7
     - run T6's routed database; ECO again; electrical stage (channel blockages kept); GDS; whole sign-off
     - +0.011 (sign-off)
     - 0.00 (sign-off)
     - +0.076 (sign-off)
     - 0
     - router 0; DRC 0; LVS clean; antenna 0
     - 77% with SRAMs
     - 839,500
   * - core T9
     - run T7 with the channel blockages opened in the stage, 50 um load reach, 0.17 ns clock limit; GDS;
       whole sign-off: SIGNOFF PASS
     - +0.017 (sign-off)
     - 0.00 (sign-off)
     - +0.075 (sign-off)
     - 0
     - router 0; DRC 0; LVS clean; antenna 0
     - 77% with SRAMs
     - 839,600
   * - top Y
     - on run T6's views; scan_in false path, region joins, electrical stage; GDS; sign-off of timing,
       routing, antenna, grid and IR groups
     - +0.45 (sign-off)
     - 0.00 (sign-off)
     - +0.05 (sign-off)
     - 0
     - router 0; antenna 0
     - 69% of the strips
     - 
   * - core T10
     - run T9's flow from an empty build folder by ``make``; GDS; whole sign-off: SIGNOFF PASS, every
       figure as run T9's
     - +0.017 (sign-off)
     - 0.00 (sign-off)
     - +0.075 (sign-off)
     - 0
     - router 0; DRC 0; LVS clean; antenna 0
     - 77% with SRAMs
     - 839,600
   * - top Z4
     - on run T10's views; central reset synchroniser north, channel diodes; routed and antenna rounds;
       ECO stopped in its first antenna route
     - +0.16 (global route)
     - 0.00
     - -0.30 (global route)
     - 0
     - router 0; 2 antenna nets before the ECO
     - 70% of the strips
     - 
   * - top Z5
     - run Z4 with the channel mouths kept free; GDS; sign-off checks in two parts, not a whole run
     - -0.290 (sign-off)
     - -0.290 (sign-off)
     - +0.060 (sign-off)
     - 0
     - router 0; antenna 0; LVS clean
     - 70% of the strips
     - 
   * - top Z6
     - run Z5 with the closing ECO (clock group repeaters, a load off a delay cell, tie split, one driver
       sized); GDS; whole sign-off: every check passes
     - +0.139 (sign-off)
     - 0.00 (sign-off)
     - +0.029 (sign-off)
     - 0
     - router 0; DRC 0; LVS clean; antenna 0
     - 70% of the strips
     - 392,300
   * - release 1.0
     - ``make signoff`` from a clean checkout on partition run T10 and top run Z6
     - +0.017 partition, +0.139 top (sign-off)
     - 0.00 (sign-off)
     - +0.075, +0.029 (sign-off)
     - 0
     - router 0; DRC 0; LVS clean; antenna 0 at both levels
     - 
     - 
   * - core 1.1 base
     - release 1.1's outline (1,775.04 x 1,198.26 um), equal bands; tree; global route stopped after 50
       iterations and 40 minutes
     - -0.63 (tree)
     - -0.71 (tree)
     - +0.05 (tree)
     - 3,272 at placement (3 iterations)
     - not run
     - 52.4%
     - 
   * - core 1.1 C
     - forward metric memories five rows lower, SRAM pin limits at 90% in the flow; tree
     - +0.20 (tree)
     - 0.00
     - -0.02 (tree)
     - 2,052 at placement, 3,227 at the tree (3 iterations); 50 iterations did not converge
     - not run
     - 52.5%
     - 
   * - core 1.1 E
     - C with corridors beside the forward metric memories' ends; tree; global route stopped after 50
       iterations and a restart
     - +0.13 (tree)
     - 0.00
     - 
     - 2,319 at the tree (3 iterations)
     - not run
     - 52.5%
     - 
   * - core 1.1 F
     - forward metric memories on the a priori memories; tree; global route with the trunks' wide rules
       taken off; detailed route
     - +0.07 (global route)
     - 0.00
     - -0.36 (global route)
     - 101 after the first route
     - router 46 (shorts to the grid over the forward metric memories)
     - 52.7%
     - 
   * - core 1.1 G
     - F with the pockets under the forward metric memories' overhangs blocked; global route
     - -2.56 (global route, before repair)
     - 
     - -0.67
     - 854 after 50 iterations
     - not run
     - 52.7%
     - 
   * - core 1.1 T
     - F with tie nets split by their pins' places; tree; probe route (50 iterations, four threads)
     - +0.06 (tree)
     - 
     - +0.07 (tree)
     - 40 (F: 120)
     - not run
     - 52.7%
     - 
   * - core 1.1 L, U, V
     - T with the LLR memory flush west and FM1 at the north edge (L), FM1 raised to y = 601 um (U), FM0
       raised (V); tree; probe route
     - -0.11, -0.09, -0.05 (tree)
     - 
     - 
     - 1,321, 3,688, 2,160
     - not run
     - 
     - 
   * - core 1.1 S
     - T with detour buffers at placement on every wire whose straight line crosses an SRAM; probe route
     - -0.19 (tree)
     - 
     - 
     - 163
     - not run
     - 
     - 
   * - core 1.1 X
     - T with a soft blockage over the column between the forward metric memories; probe route
     - +0.14 (tree)
     - 
     - +0.09 (tree)
     - 42, none across a forward metric memory
     - not run
     - 
     - 
   * - core 1.1 H
     - T in the flow, with detour passes at global route; detailed route stopped after 28 of 40 passes
     - +0.07 (global route)
     - 
     - -0.15 (global route)
     - 42 after the first route, 33 after three passes
     - router 75 to 123 from the 8th pass on
     - 52.7%
     - 
   * - core 1.1 I
     - H with X's column blockage; detailed route of 15 passes
     - -0.14 (global route, tns -0.17)
     - 
     - -0.27 (global route)
     - 34 after the first route, 19 after two passes
     - router 117, all at the pin window's south-east mouth (x 1,000 to 1,200 um, y under 100 um); none
       over a forward metric memory
     - 52.7%
     - 
   * - top 1.1
     - release 1.1's outline (7,280.64 x 1,617.84 um) on C's placed views; placement
     - +1.55 (placement)
     - 0.00
     - +0.10 (placement)
     - 14,111 at placement (3 iterations; release 1.0's top 17,952)
     - not run
     - 
     - 
   * - top 1.1 F
     - the same top on the views of core 1.1 F's tree database; global route
     - +0.20 (global route)
     - 0.00
     - -0.13 (global route)
     - 0
     - not run
     - 
     - 

   * - core T10, again
     - release 1.0's flow from an empty build folder, on both release 1.0.1 builds; GDS; whole sign-off:
       SIGNOFF PASS each time
     - +0.017 (sign-off)
     - 0.00 (sign-off)
     - +0.075 (sign-off)
     - 0
     - router 0; DRC 0; LVS clean; antenna 0
     - 76.6%
     - 839,603
   * - top Z7
     - release 1.0's flow on the mended MBIST command order, on partition run T10, with the closing ECO
       (clock group repeaters on two south groups, tie split, one driver sized, four hold buffers); GDS;
       whole sign-off: SIGNOFF PASS
     - +1.040 (sign-off)
     - 0.00 (sign-off)
     - +0.047 (sign-off)
     - 0
     - router 0; DRC 0; LVS clean; antenna 0 by sign-off; the GDS breaks TV1.a and TV1.b at the partition
       edges and the antenna rule on 53 nets (``layout_faults_1_0_1.rst``)
     - 70% of the strips
     - 392,814
   * - core T11
     - the mended flow (memory pin diodes); global route, stopped: 4,805 overflows after 50 extra rounds,
       5.22 m of wire against run T10's 4.39 m; the input diodes and the tree's buffers overfilled the
       three-row bands under the a priori memories (``layout_faults_1_0_1.rst``)
     - +0.11 (tree)
     - 0.00
     - 0.00 (tree, before the ECO)
     - 4,805
     - not run
     - 76%
     - not read
   * - top, early, on T11's first placed views
     - the mended flow (no top vias over the partitions, partition pin diodes) at commit 8a1d8d0; placement
     - +1.36
     - 0.00
     - +0.10
     - not run
     - not run
     - 69%
     - not read
   * - top, early, same views
     - as above at commit aaf697b, tie-fed partition inputs with diodes too; placement
     - -0.84 (recovery, ``u_term``)
     - -55.42
     - +0.10
     - not run
     - not run
     - not read
     - not read
   * - core T12
     - commit 9655054: the band under each a priori memory four rows deep; global route, stopped: 3,317
       overflows after 50 extra rounds, the band full after the tree
     - +0.11 (tree)
     - 0.00
     - +0.06 (tree)
     - 3,317
     - not run
     - not read
     - not read
   * - core T13
     - commit 9c5da53: the band six rows deep; GDS; whole sign-off: FAIL (setup, one clock pin's slew, LLR
       memory output load); strict antenna check PASS
     - -0.068 (sign-off)
     - -0.113 (sign-off)
     - +0.029 (sign-off)
     - 67
     - router 0; DRC 0; LVS clean; antenna 0 by sign-off
     - not read
     - 848,702
   * - top Z8
     - commit 9c5da53 on run T13's routed views, run T13's final GDS and views at sign-off; GDS; whole
       sign-off: FAIL (one driver's load; LVS and levels on the failed partition; DRC killed for memory)
     - +0.677 (sign-off)
     - 0.00 (sign-off)
     - +0.030 (sign-off)
     - 0
     - router 0; DRC not judged
     - not read
     - 402,230

Records: ``core_pdn_metal5_straps.rst`` (partition grid), ``core_placement.rst`` (runs A to H),
``cluster_place_first.rst`` (top floorplan and placement), ``core_congestion.rst`` (partition global-route
probes), ``core_route_first.rst`` (run I, the first routed partition), ``cluster_route_first.rst`` (the top's
first global route), ``cluster_route_second.rst`` (top runs A to H), ``cluster_signoff_first.rst`` (the top's
first whole sign-off run), ``core_route_second.rst`` (partition run J and its ECO), ``cluster_run_i.rst`` (top run I and its
sign-off run), ``core_route_third.rst`` (partition run K) and ``cluster_run_j.rst`` (top run J, its ECO
trials and its sign-off runs), ``cluster_drc_first.rst`` (the top's DRC markers), ``core_run_l.rst``
(partition run L and the top runs K and L), ``core_pin_window.rst`` (the odd
a priori memory's channel), ``core_run_m.rst`` (partition runs M and R), ``cluster_ir_probe.rst`` (the top's
grid probes), ``core_run_t.rst`` (partition runs S, T, T3 and T4 on the RTL after the freeze, and top runs U
and V), ``core_run_t5.rst`` (partition runs T5, T3e and T6, and top runs W and X), ``core_run_t7.rst`` (partition
runs T7 to T9 and top run Y), ``core_run_t10.rst`` (partition run T10 and top run Z3, both from an empty build), ``cluster_run_z4.rst`` (top runs Z4 and Z5), ``cluster_run_z6.rst`` (top run Z6, the closing ECO), ``release_1_0.rst`` (the release run), ``core_outline_probes.rst`` (release 1.1's outlines at placement and the tree), ``core_route_1_1.rst`` (release 1.1's partition runs H and I and probes T, L, S, U, V and X), ``release_1_1_plan.rst`` (release 1.1's outline plan), ``release_1_0_1.rst`` (the release 1.0.1 run: partition run T10 built again and top run Z7 on the mended MBIST command order), ``layout_faults_1_0_1.rst`` (release 1.0.1's layout faults, partition run T11 and the early top on the mended flow). Sign-off figures of run I come from
``signoff run signoff/chdec_core.toml`` on commit f7be326, those of top run H from
``signoff run signoff/chdec_cluster.toml`` on the flow of commit dc9c7b6 with partition run I, and those of top run I from the same command on commit
e214491 with partition run I. Top run J's come from ``signoff run signoff/chdec_cluster.toml --only timing,antenna,routing,ir`` on the flow of commit f5ec64c with partition run I.

The partition's cell counts at synthesis, which set ``WINDOW``:

.. list-table::
   :header-rows: 1

   * - synthesis
     - WINDOW
     - cells
   * - unit synthesis of the core (Yosys, slow library)
     - 32
     - 27,758, window buffer 3,853
   * - ORFS synthesis (ABC_AREA, hierarchical), commit a52e652
     - 24
     - 41,508
