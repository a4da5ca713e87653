=============================
Top DRC of run I: the markers
=============================

The DRC of top run I (``signoff run signoff/chdec_cluster.toml --only drc -j 1``, 4.3 hours, on the GDS of
top run I with partition run I) left two rules with markers, all inside the four partition instances:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - in each partition
   * - metal1_pin_Offgrid
     - 12,288
     - 3,072
   * - M2.b
     - 5,159
     - 1,288 to 1,291

We located them with KLayout scripts over the report database and the checked GDS. The scripts were run
outside the repository and are not kept; the figures below are theirs.

Placement of the copies
=======================

The four ``chdec_core`` instances stand in the top's GDS without rotation, mirror or magnification, at
x = 407.52, 2112.24, 3816.96 and 5521.68 um and y = 298.62 um, all on the 5 nm grid, with a database unit
of 1 nm in every file. Each marker was moved into the partition's own coordinates by that offset. Both rules
have the same local spots in all four copies.

M2.b
====

- All 1,288 local spots lie on one line, y = 767.44 um, from x = 445.6 to 1229.7 um. That is where FM0
  (R0, 703.08 to 767.44 um) and FM1 (MX, 767.44 to 831.80 um) abutted in the partition's floorplan.
- Each marker is between two 0.2 x 0.73 um Metal2 shapes of the SRAM leaf cell ``RM_IHPSG13_1P_BITKIT_TAP``,
  one in each memory, 25 nm inside each outline. They stand 0.05 um apart against the rule's 0.21 um.
- A flat check of a band across the line, without tiles, finds the same 4 x 1,288 markers. The rest (7 at
  the top) are duplicates on the vertical edges of sign-off's 200 um tiles. The line is 121 um from the
  nearest horizontal tile edge, so the tiles did not make these markers.
- The partition's own DRC report of run I holds the same 1,288 spots. That run took the SRAMs as black
  boxes, and its figures do not count them.

This is a fault of our floorplan. Partition run L puts FM1 one row (3.78 um) above FM0, and the floorplan
check wants a gap of 1 to 7.56 um.

metal1_pin_Offgrid
==================

- Each single-port SRAM (FM0, FM1 and the LLR memory) holds 1,024 markers, at SRAM-local y = 33.6 and 34.2 um.
  The two-port memories, the standard cells, the partition's pins and the fill hold none.
- The shapes are a Metal1 pin of the kit's leaf cell ``RM_IHPSG13_1P_BLDRV``, 1 nm off the 5 nm grid (x
  modulo 5 nm is 1 or 4). The kit's own GDS of ``RM_IHPSG13_1P_64x64_c2_bm_bist`` and
  ``RM_IHPSG13_1P_512x64_c2_bm_bist`` gives 1,024 each, and the two-port memory none.
- The partition's run takes the kit's SRAMs as black boxes and does not look inside them. At the top, the
  SRAMs come inside our partition's GDS, and sign-off checks them like any other shape.

We cannot move a shape inside a kit cell, and the design does not decide it. The item stands in
``signoff/pending`` as a 'tool:' row.

What was not checked
====================

- Whether the kit documents a gap that its SRAMs need between each other.
- The partition GDS repeats the shapes of some SRAM leaf cells that the kit's files share two or three
  times (63 cells). We did not look into whether that matters to any deck.
