=========================
Release 1.0 against 1.1
=========================

Release 1.0 is commit 983f3b8 (``runs/release_1_0.rst``); ``git checkout 983f3b8`` and ``make signoff``
rebuild it. The main line is on release 1.0's flow. Release 1.1 is the same RTL, bench, modes, constraints
and limits on new partition and cluster outlines (``release_1_1_plan.rst``), and its column comes from the
flow of commit 1ae1a9c. Release 1.1's partition has not routed clean (``core_outline_probes.rst``,
``core_route_1_1.rst``), so its column holds what the floorplan, placement and global route give; a figure
that needs a clean routed database is marked "not yet".

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - release 1.0 (release run)
     - release 1.1
   * - cluster die
     - 7,603.68 x 1,689.66 um, 12.848 mm2
     - 7,280.64 x 1,617.84 um, 11.779 mm2 (-8.3%)
   * - partition outline
     - 1,674.72 x 1,270.08 um
     - 1,775.04 x 1,198.26 um
   * - channels, ends
     - 30.0 um, 407.4 um
     - 29.76 um, 45.6 um
   * - partition utilization outside the SRAMs, at placement
     - 52.3%
     - 52.7% (run F)
   * - wirelength, partition and top
     - 3.52 m, 3.93 m
     - not yet
   * - power at the workload, partition and top
     - 61.7 mW, 281.8 mW
     - not yet
   * - static drop, partition VDD and VSS
     - 0.313%, 0.338% (limit 1.0%)
     - not yet
   * - static drop, top VDD and VSS
     - 0.546%, 0.546% (limit 0.6%)
     - not yet
   * - worst current density, partition and top
     - 52% (VSS Metal5), 69% (VDD Metal5) of 0.7 times the LEF limit
     - not yet
   * - setup and hold, partition
     - +0.017 ns, +0.075 ns
     - not yet; -0.14 ns setup and -0.27 ns hold at global route on run 1.1 I, before the ECO's repairs
       (estimate)
   * - setup and hold, top
     - +0.139 ns, +0.029 ns
     - not yet; +0.20 ns and -0.13 ns at global route on the partition's tree-stage views (estimate)
   * - cells, buffers and ties aside, partition and top
     - 37,312, 15,101
     - the same synthesis
   * - placed cells, partition and top
     - 47,782, 21,682
     - not yet
