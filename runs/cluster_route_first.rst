===================================
Top: first global route, not closed
===================================

We ran the top's stages by hand, four threads, on the RTL and scripts of commit f7be326 and on partition views
written from the partition's clock-tree database (commit 14f185f's RTL, propagated clock, placement
parasitics). The views from the routed partition were not used for these runs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - stage
     - WNS (ns)
     - overflow
     - notes
   * - placement
     - +0.76
     - 
     - chains 16 to 19 of 695, 562, 562 and 558 flops, chain 20 of 97; every chain starts and ends at the
       west pins
   * - clock tree
     - -2.34
     - 
     - the worst paths are the flow mode's scan_en into the tck flops (a 10 ns bound between the clocks);
       the clk group met
   * - global route probe, 5 rounds
     - 
     - 23,176
     - Metal2 8,387, Metal3 10,998, Metal4 2,375, Metal5 1,416
   * - same, with the loader held north and the other units south
     - -5.16
     - 134,913
     - not kept
   * - global route, 20 rounds
     - 
     - 39,051
     - Metal3 24,323; stopped before detailed routing

Cause. Each partition's abstract blocks Metal1 to TopMetal1 over its whole area, so the top routes only in
the 90 um north strip, the 175 um south strip, the two 60 um ends and the three 30 um channels. The
congestion report names about 70 nets that run straight over the second and third partitions between the
strips (the sequencer's, repair buffers and clock nets), and the south strip overflows round its middle,
where the crossbars' worst cut lies. The placer does not know that the partitions block routing, and it put
884 of the sequencer's 2,700 cells and 1,255 of the termination unit's 1,530 in the north strip beside the
loader.

Holding the units to their strips with placement regions made it worse: the buffers added later must be
adopted into a region to be legal, and the wires between the units and the partition pins on the far side
still cross. The regions are gone.

Open. The next fixes to try, at global route: route the sequencer's and termination unit's wires to the
loader through the channels by giving the channels and ends more width, a south strip sized from the
crossbar's measured cut instead of the plan's estimate, and wires between the strips kept to the ends, where
60 um leaves room. The cluster outline moves with any of them. No detailed route, GDS or sign-off run of the
top exists yet.

.. image:: cluster_congestion.png
   :width: 640

Global-route overflow of the 5-round probe, over the four partitions in blue.
