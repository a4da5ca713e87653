Release 1.1: the partition's route over the forward metric memories
=====================================================================

Release 1.1's first detailed route of the partition (run F, ``core_outline_probes.rst``) ended with 46
shorts to VDD and VSS over the forward metric memories. This record follows the cause through seven
probes to three flow changes, and then two routes.

The cause, read from the route
==============================

Over an SRAM only Metal5 is free, and it runs east to west. The SRAMs' Metal4 obstruction leaves gaps of
0.26 um between its bars, which take no wire, so no wire crosses an SRAM north to south. With the forward
metric memories stacked on the a priori memories, everything between the bottom of the core (the pin
window, its logic and the south channel) and the band above them passes the 205.3 um column between FM0
and FM1. On run F's tree database 347 nets cross the forward metric memories' row; 128 of them are clock
nets and 78 more belong to the window buffer, whose cells the placer splits between the pin window (3,516)
and the band (2,740). The global route's congestion report showed the column's edges full (capacity 18 to
21, one over) and each wire that stayed across a memory as nine overflows of an edge of no capacity.

Those wires were of three kinds:

- Tie nets. The partition split its tie nets by the loads' cell origins, and an SRAM's origin is its
  south-west corner, so the forward metric memories' BM pins (on their north edge) were tied from a cell
  below the memory. A group could also span two 40 um bands.
- Nets with pins on both sides of a memory whose way round lies far outside the net's own box, such as
  the BIST address of an a priori collar and the forward metric collar above it, and the reset fan-out. The
  router seems not to search outside the net's box for a way round.
- Wires out of the pockets under the forward metric memories' overhangs (x 685 to 785 um and 990 to
  1,089 um below them), which are open only towards the window.

Probes
======

Each probe ran the flow's scripts at four threads (U, V and X at three) from the floorplan to the tree,
then a global route of
the tree's database with the clock trunks' wide rules off, the flow's layer adjustments and 50 congestion
iterations.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 10 10 10

   * - probe
     - change
     - Metal4
     - overflow
     - nets across an SRAM
     - WNS (ns, tree)
   * - F
     - run F's flow (release 1.0's tie split)
     - 90
     - 120
     - 13
     - +0.07
   * - T
     - tie nets split by their pins' places, a group within one 40 um band
     - 19
     - 40
     - 4
     - +0.06
   * - L
     - T with the LLR memory flush west and FM1 at the north edge east of it (pins south), so that the
       column is 990 um wide
     - 423
     - 1,321
     - 47
     - -0.11
   * - S
     - T with a detour buffer at placement on every wire whose straight line crosses an SRAM (51)
     - 131
     - 163
     - 17
     - -0.19
   * - X
     - T with a soft placement blockage over the column between FM0 and FM1 (784.9 to 990.2 um, at the
       memories' height with their keep-outs)
     - 5
     - 42
     - 4, each over one to four edges at the window's south mouths; none across a forward metric memory
     - +0.14
   * - U
     - T with FM1 raised to y = 601 um, pins north, so that the column at FM0's height is 990 um wide
     - 1,606
     - 3,688
     - 168
     - -0.09
   * - V
     - T with FM0 raised to y = 601 um instead
     - 477
     - 2,160
     - 114
     - -0.05

- T. The tie split now uses ``flow/ties.tcl``, as the top does, with each load at its pin. The overflow
  fell from 120 to 40 and the tie nets left the memories.
- L. With the LLR memory at the west edge the wires between the LLR, backward and window units ran over
  the even a priori memory; the global route lost its way there (cap-0 overflow of 128 and 126 in two
  100 um tiles) and the wirelength rose by 8%. Not kept.
- U and V. A raised forward metric memory leaves a band of 130 um between it and the a priori memory
  below, open at one end only. The placer fills it, and its wires run over both memories: V's overflow
  stood over the even a priori memory and FM0 (cap-0 overflow of 99 to 232 a tile). V's placement read
  +0.61 ns against T's +0.19 ns, but the router cannot take its wires round. Not kept: a pocket open at one
  end is what the router handles worst, and F's stacks leave only the two small ones under the overhangs.
- X. The column's edges are no longer full: its cells had taken Metal2 for their pins. No wire is left
  across a forward metric memory, and the little overflow left stands where the south channel meets the
  pin window. Placement read +0.54 ns (T +0.19 ns) and the tree +0.14 ns (T +0.06 ns). Kept.
- S. Buffers at every SRAM end drew 51 nets into the column at placement, and the column overflowed, so
  that clock nets were left across the memories instead. Not kept.

The tree builder's own detours took the same lesson: with each SRAM an obstacle of its own, 51 tree wires
got detour buffers in place of 6, and the first global route left 281 overflows. The tree keeps release
1.0's obstacles (an SRAM stack is one).

Flow changes
============

- ``flow/ties.tcl`` places each load at its pin, and the partition's placement sources it.
- The partition's placement puts a soft blockage over the column between the forward metric memories.
- The global-route stage reads its congestion report after the first route and, for each net left across
  an SRAM, puts a buffer at the SRAM's nearer end for the loads beyond it, each SRAM an obstacle of its
  own (``split_sram_detours`` in ``flow/chdec_core/sram_detours.tcl``), legalises, and routes again, up to
  three passes. A tree wire gets the tree's detour buffer (``sg13g2_buf_16``). The stage's setup repair no
  longer takes buffers out, since the detour buffers would go with them.
- The ECO stage reads the detailed route's report, and each net shorted to a supply gets the same
  detour buffers and its wires drawn afresh.

Run 1.1 H
==========

Run H is the flow with T's tie split and the global-route stage's detour passes, on F's floorplan. Its
first global route left 42 overflows and four nets across an SRAM; the three passes added 3, 2 and 2
detour buffers and ended at 33 overflows, with three or four nets across an SRAM after each pass, a
different few each time. The column was full, so each net taken round pushed another across. The stage read
+0.07 ns of setup and -0.15 ns of hold after its repair (global-route parasitics), with no antenna
violation left.

Its detailed route (40 passes) went from 21,732 violations to 372 after the third pass and then stood
between 75 and 123 from the 8th pass to the 28th, which alone took ten minutes in one worker. We stopped
it there, and took X's column blockage into the flow as run I. The route now stops after 15 passes and
leaves what remains to the ECO.

Run 1.1 I
==========

Run I is run H with X's column blockage. Placement read +0.54 ns and the tree +0.14 ns of setup and
+0.09 ns of hold. The first global route left 34 overflows (Metal4 3) and no wire across a forward metric
memory; the passes added 3 and 3 detour buffers for nets at the pin window's south mouths and ended at 19
overflows, with one net across an SRAM. The repairs then added 166 buffers, and their incremental routes
left new wires across the memories: ``net10517`` and ``net10769`` over the whole height of a forward
metric memory, in the last report file, which those routes write again (107 overflowed edges). The stage
ended at -0.14 ns of setup (``u_window_ctrl/back_read_index[2]`` to ``u_bwd/gamma[39]``, tns -0.17 ns) and
-0.27 ns of hold, before the ECO's repairs, with no antenna violation.

Probe Y moved the detour passes after the repairs, each pass a whole route, so that the database handed
to the detailed router would be the one that the last report describes. On run 1.1 I's tree database its
first such route left 95 overflows, and each of three passes found 12 to 14 nets across an SRAM but only
one with a straight line across one: the rest clip an a priori memory's inner corner at the pin window's
south mouths (x 655 to 676 um and 1,087 to 1,108 um, y 79 to 108 um) or the column's corners. Not kept;
the stage stays as run 1.1 I ran it.

.. list-table::
   :header-rows: 1

   * - picture
     - what it shows
   * - ``core_congestion_1_1_h.png``
     - run H's overflow at the end of its global-route stage (the last pass's report, which the repairs'
       incremental routes write again), over its global-route database: the column between the forward
       metric memories full, and single wires across them
   * - ``core_place_1_1_i.png``
     - run I's global-route database, with the column between the forward metric memories kept free of
       logic (a few repair and detour buffers stand in it)
   * - ``core_congestion_1_1_i.png``
     - run I's overflow after its first route, over its global-route database: only at the pin window's
       south mouths

Run 1.1 I's detailed route (15 passes, eight threads, 44 minutes) went::

    22300 7239 6851 504 382 185 172 172 157 157 133 129 129 118 118 117

and ended at 117 violations: shorts on Metal2 to Metal5 (93) and spacing on Metal2, Metal4 and Metal5 (24).
Every one stands in one place, where the south channel under the odd a priori memory meets the pin window
(x 1,000 to 1,200 um, y under 100 um), on the odd memory's pins, its wrapper's and collar's nets and the
``apm_odd_`` ports. None stands over a forward metric memory: the cause of run F's 46 shorts is gone. The
global route's overflow stood at the same mouth (``core_congestion_1_1_i.png``).

What stays open
===============

- The pin window's south-east mouth. The odd a priori memory's pin row, the ``apm_odd_`` pins from 20 um
  in from its west end, its wrapper's and collar's registers in the 19 um band and the window's port logic
  meet there. The next run should relieve that mouth as the column was relieved (a soft blockage at the
  mouth, or the ``apm_odd_`` pins further from the window), judged by the global route's overflow there
  and by the detailed route.
- The ECO stage, with its pass over nets shorted to a supply, has not run on a release 1.1 route; nor has
  anything after it.
