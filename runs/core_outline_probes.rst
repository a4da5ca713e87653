=====================================================================
Release 1.1 outlines: floorplan probes and the first detailed route
=====================================================================

Release 1.1 keeps the partition's area and makes it 1,775.04 x 1,198.26 um, so that four partitions with
29.76 um channels and 45.6 um ends fill the 4.5:1 cluster. The bands between the SRAMs lose 72 um of height
in all. We judged the new outline at placement, on each probe's ``3_place.odb``, by a global route with
three congestion iterations, the flow's layer adjustments (0.4 on Metal2, 0.3 on Metal3, 0.15 above), the
clock nets' wide rules taken off and four threads. The same probe on release 1.0's placement is the
reference.

First run
=========

The first run of the new outline, with equal bands of 200.5 and 203.9 um above and below the forward
metric memories, went through placement and the tree and then stayed in the first global route of the
global-route stage for 40 minutes: it ran all 50 congestion iterations and began to strip the clock nets'
wide rules one at a time::

    [INFO GRT-0102] Start extra iteration 50/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_116_clk

We stopped it. Release 1.0's global-route stage had cleared its overflow in two minutes. The tree stage
also read worse than release 1.0's: -0.63 ns at ``u_ap_even_collar/fail`` after its hold repair, where
1,796 hold buffers (1,645 before) were legalised up to 760 um away (258 um before).

Probes
======

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 8 8 8 8 8

   * - probe
     - change
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - WNS (ns)
   * - 1.0
     - release 1.0's placement
     - 65
     - 391
     - 1,253
     - 54
     - 1,763
     - +0.33
   * - base
     - new outline, equal bands
     - 1,108
     - 1,015
     - 912
     - 237
     - 3,272
     - +0.30
   * - A
     - base with ``-routability_use_grt`` in global placement
     - crashed
     -
     -
     -
     -
     -
   * - B
     - base with a density target of 0.55
     - as base
     -
     -
     -
     - 3,272
     - +0.30
   * - C
     - forward metric memories five rows lower: bands of 181.6 and 222.8 um
     - 72
     - 501
     - 1,341
     - 138
     - 2,052
     - +0.40
   * - D
     - nine rows lower: bands of 166.5 and 237.9 um
     - 137
     - 490
     - 1,638
     - 146
     - 2,411
     - +0.42

WNS is the placement stage's own slow-corner figure.

- Base. The overflow stood over the forward metric memories, vertical, and in the band above them at
  its west end, horizontal. The congestion report named ``u_llr`` for 2,218 and ``u_bwd`` for 678 of the
  horizontal overflows there, the LLR unit's history and the backward unit, whose wires run between the
  LLR memory's and FM1's pin rows. That band holds two facing pin rows and the loader's wires from the
  ``ld_`` pins, while the band below holds FM0's pin row alone.
- A. Global placement with the global router's congestion map stopped with signal 8 in the first timing
  repair after its routability iterations (OpenROAD 26Q2). We did not try it again.
- B. The placer raised the target to a uniform 0.60 (GPL-0302), so the placement was the base's.
- C. Moving the pair down gives the upper band the height, and the overflow falls to 2,052, near release
  1.0's 1,763, with Metal2 back at release 1.0's level. D moves too far: Metal4 over the memories rises
  again.

The floorplan check at placement passes on C (utilization 52.5% of the area outside the SRAMs).

The tree stage
==============

C's global-route stage, on the tree's database, again ran all 50 congestion iterations and began to strip
wide rules. A quick global route of the tree's database (three iterations, the flow's adjustments and wide
rules) showed why: the vertical overflow over the forward metric memories, 100 to 160 a 100 um tile along
their whole width, and horizontal overflow beside their west end, from the wires that the bands above and
below could not take round the memories' ends. The same route with adjustments of 0.3, 0.2 and 0.15 did not
converge in 50 iterations either.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 8 8 8 8 8

   * - probe
     - change
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - WNS (ns)
   * - 1.0
     - release 1.0's tree stage
     - 79
     - 61
     - 1,029
     - 36
     - 1,205
     - +0.19
   * - C
     - as above
     - 242
     - 644
     - 1,815
     - 526
     - 3,227
     - +0.20
   * - E
     - C with hard blockages 25 um wide beside each end of the forward metric memories, from 20 um
       below the pair to 20 um above it
     - 84
     - 540
     - 1,247
     - 448
     - 2,319
     - +0.13

The corridors beside the memories' ends then carry only wires. E's overflow is still twice release 1.0's,
most of the difference on Metal3 and Metal5.
We took E into the flow (``flow/chdec_core/place.tcl``). Its placement and tree databases are the probe's:
the flow's script differs from the probe's only in comments.

E's global-route stage
======================

E's global-route stage (``make flow-core-grt`` from E's tree database) did not converge either. After
15 minutes it had run its 50 congestion iterations, begun to strip wide rules
(``GRT-0273 Disabled NDR ... delaynet_111_clk``) and started over; we stopped it. The same route with a
Metal3 adjustment of 0.2 (a probe, four threads) ran 88 iterations in 12 minutes without converging, and
with the wide rules taken off beforehand the 50 iterations ended at 2,630 overflows, more than the first
three had left.

Three more probes on E's scripts, each through the tree stage and the three-iteration route:

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 8 8 8 8 8

   * - probe
     - change from E
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - WNS (ns)
   * - P2
     - south channel of 16 rows (60.5 um), which gives the bands 18.9 um more
     - 322
     - 895
     - 1,533
     - 1,215
     - 3,965
     - +0.13
   * - P9
     - forward metric memories three rows below the middle instead of five
     - 249
     - 947
     - 1,921
     - 724
     - 3,841
     - +0.08
   * - P10
     - P2 and P9
     - 411
     - 1,039
     - 1,870
     - 1,193
     - 4,513
     - -0.02

Each is worse than E, and P9 moves the pair by two rows only. The spread from such small changes is
larger than E's gain, so we cannot say that E's 2,319 is a property of the floorplan rather than of one
placement.

Cause
=====

What the probes show is that the lower outline took routing capacity where the partition needs it most:

- The west-to-east cut at the macros' west end (x of 500 to 600 um) crosses, from south to north, the south
  channel, the even a priori memory, the lower band, the forward metric memories, the upper band and the LLR
  memory. Over a memory only Metal5 is free, so the bands carry most of the horizontal wires, and they are
  404 um high in all against release 1.0's 478 um, 15% less. E's horizontal overflow stands in exactly that
  cut, from the lower band to the upper one.
- The units stand as in release 1.0: the backward unit in the north-west corner, the LLR unit west of the
  memories, the forward and Viterbi units east of them, and the window buffer in the pin window at the
  bottom. The window buffer feeds the backward unit's branch inputs, so its wires run from the bottom middle
  to the north-west round the west end of the forward metric memories.
- The vertical overflow over the forward metric memories is the other side of it: wires between the bands
  that the router could not take round the memories' ends.

The forward metric memories on the a priori memories
=====================================================

Two probes moved the LLR memory to an edge (flush east with the ``ld_`` pins west of it, and flush west):
12,041 and 14,131 overflows at the tree stage, with -0.77 and -0.93 ns of setup. The centred LLR memory
stays.

Probe F1 takes the forward metric memories out of the middle. FM0 and FM1 stand one row above the a priori
memories, both mirrored so that their pins face north, FM0 flush with the west edge and FM1 with the east
edge. The rows between the SRAMs become one band of 468.6 um under the LLR memory, with nothing across the
core's middle.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 8 8 8 8 8

   * - probe
     - stage
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - WNS (ns)
   * - F1
     - placement
     - 121
     - 763
     - 209
     - 56
     - 1,149
     - +0.10
   * - F1
     - tree
     - 368
     - 121
     - 303
     - 48
     - 840
     - +0.10

At placement F1 has 1,149 overflows against release 1.0's 1,763 in the same route, and at the tree stage
840 against 1,205: Metal4 over the memories is down from 1,029 to 303, since no wire crosses a memory in the
middle any more. We took F1 into the flow, without E's corridor blockages, which no longer have a memory
end to stand beside.

Its first global-route stage stopped on the pins: FM0 and FM1 stood 3.78 um above the a priori memories'
top edge, which is not on the row grid, and the detailed router's pin access found 310 of their pins off
the routing grid::

    [WARNING DRT-0418] Term u_fm0_ram/u_ram/A_BIST_DIN[32] has no pins on routing grid

The floorplan now puts them on the next row, 3.97 um above the a priori memories, as every other SRAM
stands on the row grid. FM1's outline also starts 0.42 um east of its origin, so placed flush by its origin
it stood 0.10 um outside the die; it now moves west by a site, and the floorplan check holds both memories
inside the die.

The flow on this floorplan
==========================

The tree stage read +0.07 ns of setup and +0.07 ns of hold on placement parasitics, with 1,553 hold buffers
legalised within 276 um (release 1.0: +0.19 and +0.02 ns, 1,645 buffers within 258 um). The floorplan
check passes at 52.7% utilization.

Its global-route stage again ran its 50 iterations and began to strip the clock trunks' wide rules one net
at a time. A probe route of the same database with those rules taken off first ended its 50 iterations at
120 overflows (Metal4 90), most of them single wires over the SRAM stacks. The stage now takes the wide
rules off the trees' 253 trunk nets before it routes (``flow/chdec_core/global_route.tcl``), and then ran
through::

    Total          1048141        460918           43.97%             3 /  2 / 101
    worst slack max 0.07
    worst slack min -0.36

101 overflows after the first route, which the incremental routes and the detailed router take up, and
+0.07 ns of setup and -0.36 ns of hold after the stage's repair, on global-route parasitics (release 1.0:
0 overflows, +0.00 and -0.28 ns). Hold is repaired on the routed database by the ECO stage. The antenna
repair left 13 nets for the detailed router and the ECO.

Pictures
========

.. list-table::
   :header-rows: 1

   * - picture
     - what it shows
   * - ``core_place_1_1_e.png``
     - E's tree database, drawn by ``flow/snapshot.py``
   * - ``core_congestion_1_1_e.png``
     - E's overflow after the three-iteration route on the same database, drawn over it by
       ``flow/congestion_map.py`` (yellow 1, orange 2 to 3, red 4 and more a global-route cell)
   * - ``core_place_1_1.png``
     - the flow's tree database with the forward metric memories on the a priori memories
   * - ``core_congestion_1_1.png``
     - its overflow after the same three-iteration route (541 overflows): single wires over the memories
   * - ``cluster_place_1_1.png``
     - the top's placement on the new outline (below)

E's map shows the overflow in the corridors beside both ends of the forward metric memories and the LLR
memory, from the a priori memories' top edge to the LLR memory's pin row, and over the forward metric
memories where wires cross them. It is the reason for the move above.

The top at placement
====================

We took the top's flow to placement on E's predecessor C, with the partition's views written from its
placed database (``CORE_VIEW_STAGE=3_place``), as CI does. The floorplan gave the planned outline::

    outline 7280.64 x 1617.84 um, ends 45.60 um

with the partitions at x = 45.6, 1,850.4, 3,655.2 and 5,460.0 um, every one on the site grid, and the ten
taps where the plan's table puts them. Placement read +1.55 ns of setup and +0.10 ns of hold at the slow and
fast corners. The three-iteration route of the placed top, at the top's adjustments (0.3, 0.2 and 0.1),
left 14,111 overflows against 17,952 on release 1.0's placed top in the same route; both are mostly at the
partitions' pins before the flow's feedthroughs and repair.

The top's tree stage on those views is no guide: with the partition's placed views the tree builder took
the clock to 25 ns of latency and the stage read -15.85 ns.

We then took the top through global route on the views of the partition's tree database
(``CORE_VIEW_STAGE=4_cts``, the floorplan with the forward metric memories on the a priori memories), whose
clocks are propagated. The tree stage read -3.42 ns at ``u_seq/hi_count[4]`` before the global-route stage's
repair, and the global-route stage left no overflow and read +0.20 ns of setup and -0.13 ns of hold, which
the ECO on the routed top repairs (release 1.0's top read +0.70 and -0.24 ns there). The top's floorplan is
judged at global route; its figures rest on the partition's tree-stage views and are estimates.

Detailed route
==============

The detailed route (``flow/chdec_core/route.tcl``, 40 iterations, eight threads) took 30 minutes and ended
with 46 violations, all shorts to VDD or VSS on Metal4 (22) and Metal5 (24), every one over the forward
metric memories between y = 468 and 533 um. Release 1.0's route began at 9,435 violations and ended at 0;
this one began at 22,675 and went::

    22675 7841 7459 329 113 105 96 94 ... 92 150 134 ... 109 101 99 95 84 84 51 50 48 48 46

The twelve shorted nets show the cause. Nine of them run from a cell in the pin window below the overhang
of FM0 or FM1 (FM0 reaches 99 um past the even a priori memory into the window, and FM1 as far from the
east) to loads in the band above the forward metric memories, for example::

    u_fm0_collar/net13512   wire13515 (sg13g2_buf_8) at 713, 414  ->  ram_a_addr[3] at 495, 546
    u_fm0_ram/net13570      wire13573 (sg13g2_buf_8) at 695, 376  ->  dout_q[4] at 55, 547

The cells under the overhangs stand in a pocket that is open only to the east (or west), while their loads
lie straight north across the memory, where only Metal5 runs and the grid's straps lie across it. The
global route left these nets' overflow over the memories (the single yellow lines of
``core_congestion_1_1.png``), and the detailed router could not take them round. The other three are tie
nets and a BIST mask net with pins on both the a priori and the forward metric memories.

Probe G kept cells out of the two pockets under the overhangs by hard blockages from the a priori
memories' inner edges to the forward metric memories' ends, below them, and put the window's pins below
the column between FM0 and FM1. It made things worse: the tree stage read -0.54 ns with hold buffers
legalised up to 881 um away, and the global route's 50 iterations ended at 854 overflows (Metal5 467,
Metal4 271) and -2.56 ns before repair, against 101 and +0.07 ns without the blockages. We stopped it at
the global-route stage and kept F's scripts, so the flow as committed is F, whose detailed route ends at 46
shorts.

We also stopped F's ECO stage, which had started on the routed database with the shorts in it, to run G.

What stays open
===============

Release 1.1's partition does not yet route clean. For the next attempt:

- Take the pocket cells' wires round by routing guidance rather than by emptying the pockets: the nine nets
  are each a long-wire buffer of the global-route stage's repair (``wire*``, ``sg13g2_buf_8``) placed in a
  pocket, so keeping the repair's buffers out of the pockets, or legalising them into the column, attacks
  the cause without moving the rest of the placement.
- A tie cell for the pins of each memory side, so that no tie net spans a memory stack.
- Judge each change by the detailed route's first iterations as well as by global route, since the global
  route's overflow on single nets over the memories did not show how badly the detailed router would
  take them.
