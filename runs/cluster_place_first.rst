==================================================================
Top: first floorplan and placement on the partition's placed views
==================================================================

``chdec_cluster`` synthesised with ``chdec_core`` as a black box, read through the views that
``flow/chdec_core/abstract.tcl`` writes from the placed partition (abstract LEF, one Liberty model a corner,
ideal clock). The top was then floorplanned, given its grid and placed with ``flow/chdec_cluster/*.tcl``.
Scan chains of the top are not stitched yet, and no clock tree is built. Every figure here rests on the
placed partition's views and is an estimate.

Floorplan
=========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 6,909.12 x 1,534.68 um (4.50 to 1)
   * - partitions
     - 1,674.72 x 1,270.08 um each, upright, at x = 60 + i x 1,704.72 um, y = 173.88 um
   * - strips
     - north 90.72 um (loader), south 173.88 um, with the TAP region at the west end (400 um)
   * - channels and ends
     - 30 um channels, 60 um ends; no rows in them, and one empty row beside each partition
   * - grid
     - Metal1 rails and Metal5 straps in the strips, TopMetal1 straps in the strips, a pair of 12 um
       TopMetal1 tap straps in each channel and end, Metal5 stubs to the partitions' 22 supply pins each
   * - supply taps
     - five TopMetal1 pins a rail, 20 um high at mid height on the tap straps
   * - cells
     - 15,925 after synthesis, the partitions included (the plan: 12,000 of the top's own), 249,900 um2 after placement

Runs
====

The first placement read the partition as a macro without its timing views, so the flow timed no path
into or out of a partition and the check found 23 unconstrained endpoints (the MBIST fail flags and the
a priori read path from the cores). ``flow/libraries.tcl`` now reads the partition's views whenever the
design holds a ``chdec_core``. The same check found 199 cells with no VSS: pdngen drops a Metal1 rail
that touches a partition's edge, so the row next to each partition now stays empty.

With the views read, the flow's own mode, in which test_mode and scan_en are free at 10 ns, gave:

.. code-block:: text

   u_core3/rst_n (chdec_core)              6.41    8.77   -2.36 (VIOLATED)
   u_core3/scan_en (chdec_core)            6.74    8.84   -2.10 (VIOLATED)
   u_term/beta_interleaved[26]$_DFFE_PN0P_/RESET_B    9.37   11.68   -2.31 (VIOLATED)

Every failing path started at test_mode or scan_en. Neither switches at 10 ns in any signed-off mode
(case analysis in func and mbist, a 40 ns period in shift), so the SDCs now give both ports four periods
for setup in the flow's mode only, with hold left at the launch edge. Repair no longer buffers those nets
for a period they never see.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cell area (um2)
     - check
   * - without the partition's views
     - -0.44
     - -268
     - +0.04
     - 255,500
     - 23 unconstrained endpoints, 199 cells without VSS
   * - with the views
     - -2.36
     - -1,353
     - +0.03
     - 251,500
     - not run
   * - with the views and the test ports at the shift period
     - +1.12
     - 0.00
     - +0.03
     - 249,900
     - ``flow/check_place.tcl`` passes

Not checked yet: the top's scan chains (the RTL ties scan_out and has no chain-end flops beside the west
pins, which review finding 17 needs), clock tree, global route of the south strip, IR drop at the taps.

.. image:: cluster_place_first.png
   :width: 640
