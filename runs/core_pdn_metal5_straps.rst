=====================================================
Partition grid: Metal5 straps beside the Metal1 rails
=====================================================

Stage ``flow/chdec_core/pdn.tcl`` on the scan-replaced floorplan of ``chdec_core``, before any placement.
The grid is Metal1 rails, Metal5 straps east to west (also over the SRAMs, down to their Metal4 supply pins),
TopMetal1 straps north to south and a 30 um TopMetal1 strap a rail along each side edge.

What failed
===========

With all three layers in one pdngen grid, pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.0000, 453.3800) - (1688.1600, 476.5000) on Metal1 for nets: VSS, VDD
   ... 55 such channels, one for every gap between two Metal5 straps
   [ERROR PDN-0179] Unable to repair all channels.

We then tried three other arrangements. The table gives what each left behind.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - arrangement
     - result
   * - one grid, Metal1, Metal5 and TopMetal1, with or without the SRAM grid, with or without a Metal1 to
       Metal5 connection
     - PDN-0179, no grid written
   * - one grid without Metal5
     - clean, but no Metal5 straps, so nothing reaches the SRAMs' Metal4 pins
   * - Metal1 and TopMetal1 first, Metal5 straps in a second ``pdngen`` pass
     - straps survive only over the SRAMs; every strap that a rail's Metal1 to TopMetal1 via stack touches is
       cut into pieces and dropped as unconnected, so no Metal5 pin is left in the supply band
   * - Metal5 and TopMetal1 first, Metal1 rails in a second pass
     - the second pass drops no via stack at all; 319 rail pieces are unconnected (PSM-0038)

Cause
=====

The rails and the Metal5 straps both run east to west. pdngen's channel repair takes each gap between two
parallel straps for a channel that the rails cannot leave, and in a separate pass it treats the shapes of
the first pass as obstructions, so each Metal5 strap meets a via stack of one of the two nets wherever it
crosses a TopMetal1 strap.

Fix
===

The script now builds the rails and the TopMetal1 straps with pdngen, then draws the Metal5 straps itself
by odb, each centred on a rail of its own net (VDD straps on odd rows, VSS straps on even rows, 4 um wide,
one pair every 37.8 um). The other net's via stacks then pass 1.8 um clear of every strap. A second pdngen
pass on the existing shapes (``define_pdn_grid -existing``) adds the Metal5 to TopMetal1 vias and the Via4
arrays onto the SRAMs' VDD!, VDDARRAY! and VSS! pins. Both passes run with ``-dont_add_pins``, since the
first one made a pin of every Metal1 rail that touched the east edge (690 of them), and the script makes
the supply pins itself, on the Metal5 straps' ends in a 200 um band round the height of the top's taps.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - pdngen result
     - PDN-0179, no grid
     - VDD and VSS each in one piece (PSM-0040)
   * - Via4 cuts onto SRAM supply pins (VDD, VSS arrays)
     - 0
     - 1,492 and 1,412
   * - supply pins (VDD, VSS)
     - none, then 13 and 1
     - 13 and 11, all Metal5, both side edges

The wide straps along the side edges had the same kind of trouble: asked for a VDD and VSS pair with
``-number_of_straps 1``, pdngen placed only VDD on the west edge (19 to 49 um) and only VSS on the east.
The script now draws all four 30 um straps itself (VDD outermost, 1 to 31 um and 34 to 64 um from each edge)
and limits the 4 um TopMetal1 straps to the space between the two 64 um edge bands.

Not yet checked: static IR drop and current density, which need the workload's power. The 4 um straps at a
37.8 um pitch are a first size, to be set from the peak-load power.

.. image:: core_place.png
   :width: 480
