========================
Release 1.1 outline plan
========================

This is the plan of release 1.1's smaller partition and cluster outlines, reviewed in rows 31 to 44 of the
review table (``doc/design_review.rst``). It was built to global route and a first detailed route
(``core_outline_probes.rst``, ``core_route_1_1.rst``) and did not route clean. It is not on the main line's
flow, which builds release 1.0 as the plan (``doc/plan.rst``) describes it, and its own flow's last state
is commit 1ae1a9c. Whatever this record leaves out is as in the plan.

Outlines
========

Release 1.0's outlines (partition 1,674.72 x 1,270.08 um, cluster 7,603.68 x 1,689.66 um) leave ends of
407 um beside ``u_core0`` and ``u_core3``. They carry 44 and 59 wires across the partitions' height and no
cells, about 1.03 mm2 or 8% of the die. Release 1.1 keeps the partition's area and makes it lower and
wider, so that four of them fill the cluster's length:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0
     - release 1.1
     - change
   * - partition (um)
     - 1,674.72 x 1,270.08
     - 1,775.04 x 1,198.26
     - +6.0% x -5.7%
   * - partition area (um2)
     - 2,127,028
     - 2,126,959
     - -0.003%
   * - sites x rows
     - 3,489 x 336
     - 3,698 x 317
     -
   * - cluster (um)
     - 7,603.68 x 1,689.66
     - 7,280.64 x 1,617.84
     - -4.2% x -4.3%
   * - cluster area (mm2)
     - 12.848
     - 11.779
     - -8.3%
   * - channels (um)
     - 30.0
     - 29.76
     - -0.24
   * - ends (um)
     - 407.4
     - 45.6
     - -361.8
   * - tap pitch along the cluster (um)
     - 1,704.72
     - 1,804.80
     - +5.9%

The cluster's sign-off goal for its die area is at most 11,950,000 um2, 7% below release 1.0's.

The sizes are derived as follows:

- The cluster's height is the partition's plus the strips (121 um north, 298.62 um south), in rows of
  3.78 um, and its width is 4.5 times that on the 0.48 um site grid. With the partition's area A fixed and
  ends of width E, the partition's height H solves 4 A / H + 89.28 + 2 E = 4.5 (H + 420). E = 60 um, as the
  architecture first estimated, gives H = 1,201 um. E = 40 um gives H = 1,197 um, which we round up to 317
  rows (1,198.26 um).
- An end holds one tap strap pair, 2 to 28 um from the partition's edge as in a channel, and the wires
  between the strips. On top run Z6 the east end carried 59 such wires and the west end 44, on Metal2 and
  Metal4. A 45.6 um end has 95 tracks a layer, and a 30 um channel already carries 62 to 72 such wires
  beside the 128 neighbour wires that cross it. The east end also takes the 64 wires of core 3's
  termination input, which leave it at the partition's side pins. The strap stands 17.7 um from the die
  edge, clear of the chip's own TopMetal1.
- Channels and ends are whole sites (62 and 95), so that every partition stands on the site grid and its
  pins lie on the top's tracks. Release 1.0's 30 um channels put the partitions in two phases half a site
  apart.
- The partition's area stays within release 1.0's outline limit of 2,127,100 um2, so its width is
  3,698 sites (1,775.04 um), the most that fits. The ends take up the rest of the cluster's length,
  (7,280.64 - 4 x 1,775.04 - 3 x 29.76) / 2 = 45.6 um.

Partition floorplan
===================

The a priori memories stand at the south edge in R0 over their 79.4 um channel, with the pin window
between them, and the LLR memory stands at the north edge, as in the plan. FM0 and FM1 stand on the a
priori memories, one row above each (on the row grid), both mirrored (MX) so that their pins face north into
the one band between them and the LLR memory, where the recursion and LLR units sit. FM0 is flush with the
west edge and FM1 with the east edge. No macro is rotated.

Release 1.0 puts FM0 (R0) and FM1 (MX) back to back in the middle of the core. At the lower outline that
pair split the logic into two bands of 182 and 223 um and blocked Metal2 and Metal4 over 784 um across the
core's middle, and the partition's global route did not converge (``core_outline_probes.rst``). Stacked on
the a priori memories, the forward metric memories leave one band of 468.6 um, and the tree stage's first
global route left 840 overflows against release 1.0's 1,205 in the same probe.

.. list-table:: Partition floorplan of release 1.1 (x from the west edge, y from the south edge, um)
   :header-rows: 1
   :widths: 30 25 45

   * - object
     - place
     - notes
   * - ``u_ap_even_ram`` (685.49 x 385.37)
     - 0, 79.38
     - R0, flush with the west edge
   * - ``u_ap_odd_ram``
     - 1,089.12, 79.38
     - R0, flush with the east edge within a site
   * - pin window
     - 695.5 to 1,079.1
     - 110 pins (``apd_`` 49, ``cfg_`` 22, ``bist_`` 22, ``seq_`` 7, test and scan 10), 384 um wide
   * - ``apm_even_`` and ``apm_odd_`` pins
     - under their memory
     - 71 pins each, south edge, 20 um in from the memory's ends
   * - ``u_fm0_ram`` (784.48 x 64.36)
     - 0, 468.72
     - MX, pins north, 3.97 um above the even a priori memory, flush with the west edge
   * - ``u_fm1_ram``
     - 989.76, 468.72
     - MX, pins north, above the odd a priori memory, flush with the east edge within a site (its outline
       starts 0.42 um east of its origin)
   * - band
     - 533.08 to 1,001.70
     - 468.6 um of rows between the forward metric memories and the LLR memory; at the forward metric
       memories' height the window between them is 205.3 um wide
   * - ``u_llr_ram`` (784.48 x 191.34)
     - 495.36, 1,001.70
     - R0, pins south, one row from the north edge
   * - ``ld_`` pins
     - north edge, 335 to 485
     - 74 pins, west of the LLR memory
   * - ``clk``, ``rst_n``
     - north edge, 1,290 to 1,310
     - east of the LLR memory
   * - ``nbw_`` and ``nbe_`` pins
     - west and east edges, 687 to 847
     - 128 pins a side at 1.26 um (160.0 um), centred on the band, bit i of one side at the height of bit i of
       the other

The lower partition keeps the plan's 52% of standard cells outside the SRAM footprints, since its area and
the SRAMs' footprints are those of release 1.0. ``make test-floorplan`` measures it at placement.

What the new outline costs
==========================

- The partitions stand 1,804.80 um apart instead of 1,704.72 um. The crossbar's span from core 0's even
  memory pins to core 3's odd ones grows from 6.75 to 7.15 mm and the loader's broadcast from the middle to
  the outer register stages by about 150 um. The top's clock, which enters at the middle, reaches core 3's
  clock pin over 3,120 um instead of 3,020 um and core 0's over 2,295 um instead of 2,095 um, while the
  west end's test logic stands 160 um nearer the middle.
- Inside a core, the a priori memories stand 100 um further apart and the window between them is 384 um
  wide instead of 283 um. The rows between the SRAMs form one band of 468.6 um instead of two of 239.2 um,
  so the bands lose 10 um of height in all, and the forward metric memories no longer divide them. The
  forward metric memories stand about 1,000 um apart, at the west and east edges. The forward unit writes
  both, the LLR unit reads both through their output registers, and the Viterbi unit writes and reads both,
  so each of these units reaches one of them across up to about 900 um, where release 1.0 had both within
  about 400 um. The memories' inputs have no register in the wrapper. Sign-off times these paths at the slow
  corner, and a register stage follows only from a miss there.
- The pin window is 384 um wide at the south edge, but its way north is the 205.3 um between FM0 and FM1,
  98 um narrower than release 1.0's opening into the lower band. It holds about 850 tracks on Metal2 and
  Metal4 for the window's 110 pins and the wires between the band and the window's logic.
- The tap straps stand 6% further apart, and each core is 6% wider between the edges where its rails are fed,
  so the partition's own drop grows by about 13%. The strips are 4.3% shorter with the same cells and are
  fed from taps 5.9% further apart, so a drop midway between taps would grow by about 17%. The worst drop of
  release 1.0 stood in the south strip below the middle tap, where the taps' height falls by 36 um, which
  shortens the tap straps' run to the strip by as much. The top's drop has not been measured on this outline.

Supply taps
===========

The grids of both levels are the plan's. The taps and what joins them to the partitions change:

- The end tap straps stand half a channel (14.88 um) outside the end partitions, as in a channel.
- The chip's two trunks run east to west, so each rail has a tap height of its own, VDD 20 um above mid
  height and VSS 20 um below it, for trunks of 20 um with 20 um between them.
- Each rail's bridges to the partitions' edge straps centre on its own taps, and no Metal5 stub stands
  within 25 um of its rail's tap height.
- Sign-off's power sources are the tap centres of the table below.

.. list-table:: Supply taps of release 1.1, TopMetal1, 12 x 20 um, VDD centred at y = 828.92 um and VSS at
   y = 788.92 um
   :header-rows: 1
   :widths: 25 25 25 25

   * - tap strap pair
     - centre line x (um)
     - VDD strap centre x (um)
     - VSS strap centre x (um)
   * - west end
     - 30.72
     - 23.72
     - 37.72
   * - channel ``u_core0`` / ``u_core1``
     - 1,835.52
     - 1,828.52
     - 1,842.52
   * - channel ``u_core1`` / ``u_core2``
     - 3,640.32
     - 3,633.32
     - 3,647.32
   * - channel ``u_core2`` / ``u_core3``
     - 5,445.12
     - 5,438.12
     - 5,452.12
   * - east end
     - 7,249.92
     - 7,242.92
     - 7,256.92

Other sections of the plan
==========================

In the plan's Clocks, modes and resets section the cluster's length becomes 7.3 mm instead of 7.6 mm. The
other sections hold for both releases.

What stays open
===============

Rows 33, 41, 42 and 44 of the review table stay open on this plan. The partition's last detailed route (run
1.1 I) ended at 117 violations at the pin window's south-east mouth, and its ECO, its sign-off and the top's
flow on a routed partition have not run (``core_route_1_1.rst``).
