=====================================
Partition global route: the channels
=====================================

We judged each floorplan change at global route on the clock-tree database, with five congestion
iterations, adjustments of 0.4 on Metal2, 0.3 on Metal3 and 0.15 on Metal4 and Metal5, and four threads. The
probes ran on the RTL of commit 04602ba, before the traceback and wrapper changes. Slack is the slow corner's
on global-route parasitics before any repair.

.. list-table::
   :header-rows: 1
   :widths: 8 44 9 9 9 9 10 10

   * - probe
     - change
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - WNS (ns)
   * - base
     - run H's floorplan, 41.6 um channel under the a priori memories, density target 0.60
     - 140
     - 271
     - 614
     - 811
     - 1,836
     - -1.77
   * - ch80
     - channel of 79.4 um
     - 112
     - 397
     - 270
     - 887
     - 1,666
     - not kept
   * - d55
     - ch80 with a density target of 0.55
     - 182
     - 347
     - 1,287
     - 980
     - 2,796
     - not kept
   * - b38
     - ch80 with a hard placement blockage in the channel, leaving a 38 um band of rows under the memories
     - not kept
     - not kept
     - not kept
     - not kept
     - 662
     - -1.12
   * - b19
     - as b38 with a 19 um band
     - 142
     - 22
     - 291
     - 22
     - 477
     - -1.16

Cause. The SRAMs block Metal1 to Metal4 over their whole area, so a net between the channel under an a
priori memory and the logic north of it must go round through the pin window. In the base floorplan the
channel held the wrappers and collars (about 14,000 um2 a side, half its area), and the placer filled the
rest with window-buffer and recursion cells drawn to the ``apd_`` pins. The congestion report named about
twenty-five nets for 1,155 of the 1,567 overflowing cells over the even memory, each a vertical run across
the whole memory, and the horizontal wires from the collars to the window spilled onto Metal5 over the
memories. A lower density target spread more logic into the channels and made it worse (d55).

Fix. The channel is 79.4 um deep, and a hard placement blockage keeps cells out of all but the 19 um band
next to the memories' pin rows, where the wrappers' and collars' registers sit. The rest of the channel is
for the wires between the collars, the ``apm_`` pins and the window. Only single nets still crossed the FM
pair and the a priori memories in b19, and the full global-route stage, with 50 iterations, cleared them.

.. list-table::
   :header-rows: 1

   * - map
     - picture
   * - base
     - ``core_congestion_before.png``
   * - b19
     - ``core_congestion_after.png``

The maps show overflowing global-route cells in yellow to red over the SRAM outlines in blue.
