=========================================
Top: outline, strips, clock and first GDS
=========================================

The first top route overflowed 39,051 after 20 rounds (``cluster_route_first.rst``). We ran the top's
stages again with ``make -f flow/flow.mk flow-cluster-grt``, four threads, on the views of the routed
partition of run I (commit f7be326), and read the congestion report after each global route. Each row is
one run, with the fixes of the rows above it. Run H went on to detailed routing, GDS and a whole sign-off
run (``cluster_signoff_first.rst``).

.. list-table::
   :header-rows: 1
   :widths: 42 11 13 34

   * - run
     - overflow
     - WNS (ns)
     - what the report or the paths showed
   * - A. south strip 300 um, ends 339 um, 3-round probe
     - 12,804
     - 
     - the sequencer split between the strips, its wires over the middle partitions
   * - B. loader held north, the rest placed again south; one tree a strip
     - 66,668
     - -0.90 tree
     - 1,199 hold buffers on the neighbour wires, legalised into the north strip; their wires filled the
       channels
   * - C. neighbour wires left alone; partition clock pins balanced
     - 8,273
     - -0.36 tree
     - the loader's tail and configuration wires crossed the partitions beside the full middle channel
   * - D. channel feedthroughs, 60 a channel
     - 1,794
     - -0.46 tree
     - the north mouth of the middle channel; a shared tie net and port nets were left uncut
   * - E. ties split by place, ports cut too, 40 a channel
     - not run
     - -3.81 placed
     - wires sent to the ends, 3.5 mm away
   * - F. north strip 120 um, 60 a channel
     - not run
     - -2.51 placed
     - a loader net went south to a placer's buffer and back north
   * - G. every north cell held but the south units'
     - 3,697
     - -1.02 tree
     - 21 nets: feedthrough buffers legalised up to 400 um from their channel, and new crossings left by
       repair after the tree
   * - H. feedthrough buffers in blocks of rows at the mouths; a second cut after the tree's repair; the
       south clock drivers fed from one buffer below the middle channel
     - 0
     - -0.74 routed globally
     - detailed route 0 violations in 18 minutes; 62 antenna nets left

Outline. The plan sized the south strip at 175 um for about 390 crossbar wires through the middle. On the
placed design about 580 nets cross the middle of the south strip and 270 more run from the strip into the
middle channel, against about 650 free Metal3 and Metal5 tracks in 175 um. The outline of run H is
7,603.68 x 1,689.66 um: a south strip of 302.4 um, a north strip of 117.18 um, 30 um channels and ends of
407.52 um from the 4.5:1 ratio. The ends have no rows beside the partitions, so they carry wires and hold
no cells. The rows stop one row short of the north and south edges, since pdngen carried the strips'
straps 0.63 um past the die (1,374 shapes) when the rows reached the edge.

Placement. The placer does not see that the partitions block every layer, and it put 884 cells of the
sequencer and 1,255 of the termination unit in the north strip. The place stage now places once, holds
every north cell except those of the south units, takes away the north rows and places the rest again.
Placement regions for the strips stopped the placer (GPL-0305): it took every blockage's area from every
region, and the TAP region's target density came out negative.

Clock. The stock tree over the whole outline had 28 levels and 3.7 ns of skew at the slow corner (loader
8.66 ns, QPP unit 4.97 ns), since its branch points fell on the partitions. A root buffer by the clk pin now
drives a driver for each group of registers in a strip and a tree of our own, with equal wire and buffers,
for the four partition clock pins. Groups split wherever 200 um of a strip holds no register: the tree
builder otherwise cloned a driver for 197 far registers of the termination unit and built nothing below
the clone. Buffers ahead of each group's driver then bring every group to the latest, the partitions
counted with their views' insertion delay (2.52 ns). In run H all groups end within 0.09 ns of each other at
about 3.9 ns.

Neighbour wires. With the partition clock pins on one unbalanced net, core 3's clock came 0.4 ns late and
hold repair put 1,199 delay cells on the neighbour wires. The balanced pins fixed those hold misses
(-0.45 ns before, +0.10 ns after the tree), and repair now leaves the neighbour wires alone.

Feedthroughs. The router looks for a way round a blockage only near a net's pins, so beside a full middle
channel it crossed the partitions instead of taking the next channel. With Metal2 and Metal4 given whole, a
probe still filled the middle channel (capacity 30 a cell, usage 31). ``flow/chdec_cluster/feedthrough.tcl``
cuts each wire between the strips at the mouths of the nearest channel with room: 171 wires at placement
and 105 more after the tree's repair, most of them behind repeaters that repair put in the north strip.
The second cut sent 96 wires through the ends, which cost setup: -4.16 ns after the tree, -0.74 ns
after global-route repair.

Not done in run H, and seen in its sign-off: the tck net got no tree (the tree builder was given the clk
groups only), the strips' own TopMetal1 straps overlap two tap straps of the other net, and the top has no
antenna repair after detailed routing.

.. image:: cluster_route.png
   :width: 720

Run H routed: Metal5 in blue, TopMetal1 in orange, the partitions hatched.
