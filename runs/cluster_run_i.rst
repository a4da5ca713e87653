=====================================
Top run I: run H's misses, second run
=====================================

Run I of the top carries the fixes that the sign-off run of run H called for
(``cluster_signoff_first.rst``). It was built on commit e214491 from the grid stage on, with the views,
netlist and GDS of partition run I, as run H was, and then signed off whole with
``signoff run signoff/chdec_cluster.toml -j 5 --record``.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - miss in run H
     - change in run I
   * - TopMetal1 VDD-VSS short at (5519.44, 151.2) um and its LVS twin
     - ``pdn.tcl`` removes every strip shape above Metal1, vias included, within 5 um of a tap strap before
       it draws the tap straps (2,320 shapes). The tap straps do not fall on the strips' 75.6 um strap
       pitch, so no one offset of that pitch would clear all five.
   * - tck without a tree: fanout 97, slew 1,093 ps
     - ``cts.tcl`` adds the tck net to the tree builder's list of nets.
   * - 62 antenna nets after the detailed route
     - ``route.tcl`` takes the fill out, repairs antennas and routes again, at most three rounds, then fills
       again.

Flow figures
============

The figures are the flow's own, at the slow corner, from the stage logs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - grid
     - all shapes of both rails connected (PSM-0040); five taps a rail
   * - placement
     - 69% utilization of the strips' rows
   * - clock tree
     - seven roots (six clk groups and tck); group arrivals 3.89 to 3.98 ns against the partitions' 3.98 ns;
       setup -4.16 ns before repair, hold +0.10 ns after 100 hold buffers
   * - global route
     - 0 overflow; after repair setup -1.00 ns (TNS -69.4 ns), hold -0.04 ns
   * - detailed route
     - 0 violations after 22 minutes; antenna rounds put in 97 and then 19 diodes, each routed again to 0
       violations; one net is left over the ratio
   * - GDS
     - streamed from the final database

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - result
     - figure
   * - lock, design, size, equiv, structure, crossings, rtl
     - pass
     - equivalence of the final netlist with scan_en = 0
   * - bench, coverage, mutants
     - pass
     - 14 of 14 bench runs; mutants passed in 5,112 s
   * - placement, grid, macros, parasitics, corners, power, sdc, constrained, exceptions
     - pass
     - 
   * - clocks
     - pass (pending row to remove)
     - tck has its tree; run H's row no longer matches a miss
   * - routing
     - pass (pending row to remove)
     - router checker clean, no short; run H's TopMetal1 short is gone
   * - slack
     - fail
     - setup -0.41 ns at two partition inputs from u_loader/ld_wdata (func and mbist, slow); hold -0.03 ns
       at two loader inputs from s_axis_tvalid; shift setup -0.70 ns from scan_in[20] to the tdo flop, worse
       than run H's -0.43 ns now that tck has a tree
   * - electrical
     - fail
     - capacitance up to 837.5 fF on 93 pins, slew up to 2.687 ns on 10 pins; the tck tree's root buffer
       drives 16
   * - antenna
     - fail
     - 1 net (feed_255_channel, ratio 384.5); run H had 62
   * - ir
     - fail
     - 1.54% on VDD and 1.18% on VSS against 0.6%, worst in the south strip about 560 um below the middle
       taps
   * - lvs
     - fail
     - 10 of 11 items; the top is clean, and inside/chdec_core waits for the partition's sign-off
   * - gatesim
     - fail (``tool:`` row)
     - the synthesised top fails 9 tests from seed2 as in run H; the cause is the random start of the reset
       synchroniser (see the README)
   * - drc
     - no figure
     - the kernel killed KLayout deck processes for want of memory again (one of them at 17 GB resident),
       while the partition's ECO and the own checks ran beside the decks; the whole run had not ended when
       this record was written, so it has no report and no row in ``signoff.csv``

The own checks on this run's files, with partition run I's: scan shift, MBIST and the four-state reset
pass; flat timing fails (setup -0.97 ns inside the partitions, hold -0.49 ns at the scan_out ports, tdo
1.69 ns); current density fails (Metal5 stubs at the middle of the tap straps up to 544%).

.. image:: cluster_route_third.png
   :width: 720

Run I routed: Metal5 in blue, TopMetal1 in orange. The strip straps stop short of each tap strap.
