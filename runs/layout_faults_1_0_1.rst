===================================================
Release 1.0.1 layout faults and the mended flow
===================================================

Release 1.0.1's top GDS (top run Z7 with partition run T10) passed sign-off, but it breaks two of the kit's
rules that sign-off does not judge where they are broken. This note gives the faults, their causes, the
flow changes and what the changed flow has been run through so far. No level has been built to GDS on the
changed flow yet, so nothing here is signed off.

Faults in release 1.0.1's top GDS
=================================

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - rule
     - where
     - why sign-off passed it
   * - TopVia1 width and space (TV1.a, TV1.b)
     - 0.86 um inside a partition's west or east edge, for example (408.38, 316.26) on ``u_core0``'s west
       edge and (5490.82, 609.00) on ``u_core2``'s east edge
     - the top's DRC takes the partition as a black box, so a top via on a partition's own cuts is judged by
       neither level; both rules are in the kit's main deck
   * - antenna ratio, metal summed over the layers against gate area
     - 53 nets that cross a partition's edge, worst 875 against 200 on Metal4 at a crossbar buffer's input
       (``even_a_rdata[42]``, driven by a partition); partition inputs such as ``apm_even_b_wmask[0]`` 781
       on Metal3
     - its antenna check does not see the metal and gates inside the macros, and the kit's own deck counts
       a driver that only a higher metal joins

The antenna figures are those of a strict count on the release's GDS: the kit's antenna deck, edited so that
each layer's sum counts only the diodes joined up to that layer, with the macros' layout in the GDS. We have
not run our own strict check (below) on that GDS, which the build folder no longer held; the via arrays
below we counted ourselves.

Causes
======

**TopVia1.** The top's ``joins`` grid (``flow/chdec_cluster/pdn.tcl``) connects Metal5 to TopMetal1 over
existing shapes. It also found the partitions' Metal5 edge pins under the TopMetal1 bridges and put a 2 x 4
um TopVia1 array on each, inside the partition's outline, where the partition has its own TopVia1 cuts on
another grid. The merged cuts break the width and space rules. On the early top of this flow (the
partition's placed views, as in CI) we counted 352 such arrays, 44 on each partition's VSS west edge and
VDD east edge, and none elsewhere inside a partition.

**Antennas.** The partition's abstract carries gate and diffusion areas on its pins, but not its own wires
between the pin and the gates or drivers behind it. The memories' LEFs give a partial metal area, up to 41%
of the limit. Repair in the flow then judges each net with only part of its metal, and the router may join a
macro's driver from a higher metal than the gate's, so a net passes ``check_antennas`` and fails on the GDS.

Changes
=======

- ``flow/chdec_cluster/pdn.tcl``: every top via inside a partition's outline goes after the ``joins`` grid.
  The bridges and stubs join the partitions' pins on their own layers, so no connection is lost; the grid
  check still finds every VDD and VSS shape connected.
- ``flow/macro_diodes.tcl``, at both levels:

  - each input pin of a macro (the memories in the partition, the partitions at the top) gets a
    ``sg13g2_antennanp`` in the first rows outside the macro's nearer south or north edge, held FIRM before
    global placement;
  - each cell input that a macro output drives gets one beside the cell, for the legaliser;
  - after each repair and in each ECO stage (global route, ECO, electrical stage, the top's closing ECO)
    every diode goes back to the net of the pin it was made for, pins without a diode within 20 um get one,
    and a diode that the legaliser takes more than 40 um from its pin is removed;
  - clock pins, nets between macros alone and pins on a west or east edge take none: the tree builder
    stopped on a diode on a memory's clock net (signal 11 in its latency balancing), and the channels and
    ends have no rows;
  - tie nets take diodes too (a partition input on a tie net broke the ratio in release 1.0.1), and the
    tie split of placement leaves the diodes out of its groups, so that each follows its pin's new net.

Figures so far
==============

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run, stage
     - diodes
     - timing (slow corner)
   * - partition run T11, placement
     - 806 at memory inputs, 320 at cells that the memories drive; 378 moved back to their pins' nets after
       the tie split and repair; all within 34.2 um of their pins
     - setup +0.07 ns (run T10: +0.33 ns), 70% utilization as run T10
   * - partition run T11, clock tree
     - as above
     - setup +0.11 ns, hold 0.00 ns before the ECO's hold repair (run T10: +0.19 ns, +0.02 ns)
   * - early top, placement, before tie nets took diodes (commit 8a1d8d0)
     - 884 at partition inputs, 322 at cells that the partitions drive; 62 moved back after repair; all
       within 22.4 um of their pins
     - setup +1.36 ns, hold +0.10 ns
   * - early top, placement, commit aaf697b
     - 904 at partition inputs, 325 at cells that the partitions drive; 60 moved back; all within 24.0 um
     - recovery -0.84 ns (TNS -55.4 ns) into ``u_term/tail_q``, hold +0.10 ns

The early tops ran on the partition's placed views from an earlier T11 placement, as CI does. On the second,
the placer left 47 of ``u_term``'s cells and 45 of ``u_seq``'s in the north strip, and the south strip's
reset reaches them through a channel feedthrough: 10.17 ns from ``u_south_rst_sync/stage2`` to the
recovery check. The diodes on the partitions' tie-fed inputs, and the tie split's leaving them out, are the only
changes between the two, and we have not yet found why they move those cells north; the flow's strip split holds only the loader, its
stages and the central synchroniser north. Placement there was not repaired for this path, since the tree
and the ECO come later, but a top run on this flow must be read for it.

The early top's grid stage removed the 352 arrays and ``check_power_grid`` found both nets connected.

Partition run T11's global route did not converge, and we stopped it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - first global route
     - run T10
     - run T11
   * - overflow (Metal2, Metal3, Metal4, Metal5)
     - 0
     - 4,805 (934, 896, 2,049, 926) after 50 extra rounds
   * - wire length
     - 4.39 m
     - 5.22 m
   * - time
     - 1 minute 49 s
     - 43 minutes 31 s
   * - placement wire length (HPWL after legalisation)
     - 2.501 m
     - 2.498 m

Of the 3,617 congested gcells, 3,443 have no capacity left, most of them over the even a priori memory
(x 0 to 685 um, y 100 to 464 um), on nets into it such as ``even_b_din[8]``. No cell stands over a memory,
and the bands under the a priori memories hold as many cells as on run T10 (269 and 228 against 264 and
248) beside 171 and 173 diodes, so the diodes did not push the wrappers' registers out. We have not found
the cause; until it is found the partition cannot be built on this flow, and no top has been built on it.

Grid probe
==========

We wrote the early top's grid database before and after the change as DEF, with the top's cells left out,
streamed each with the flow's ``def2stream.py`` and partition run T10's GDS (its flow built again from an
empty build folder on commit 2d2545f), and ran ``tests/layout/kit_drc.py`` with the kit's main deck on the
eight windows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - grid
     - kit main deck, 40 um windows across the partitions' west and east edges
   * - before (commit 2d2545f's ``pdn.tcl``)
     - TV1.a 176 and TV1.b 176 markers on each of the eight edges, first at (408.03, 1564.29) um on the
       westmost partition
   * - after
     - no marker (KIT DRC PASS)

The kit's extra deck on the same eight windows after the change found no marker either; we did not run it
before the change.

Own checks that stand in
========================

- ``make kit-drc`` runs the kit's main and extra decks on 40 um windows across each partition's west and
  east edges in the top's GDS, each window flattened, with markers within 2 um of a window's border (made
  by the cut) left aside. On ``tests/cases/tv1_merged_cuts.py`` it fails with TV1.a, as it should, and on
  the grid probe's GDS before the change with TV1.a and TV1.b.
- ``make antenna-strict`` runs the strict antenna deck, made from the kit's deck at run time, on both
  levels' GDS. On ``tests/cases/antenna_plate.py`` it fails on Metal1 to TopMetal2, as it should.

Neither has run on a full top GDS of the changed flow. On partition run T10's GDS (release 1.0.1's partition,
its flow built again from an empty build folder on commit 2d2545f), ``tests/layout/antenna_strict.py`` took
about 15 minutes at four threads and failed: 10 gate shapes over the ratio of 200 without a diode from
Metal5 up, 6 of them already at Metal4. One pair lies inside the forward metric memory ``u_fm0_ram`` at
(1035.72, 708.37) um, a gate of the memory's own behind an input pin; the others are cell gates at
(1192.94, 857.05), (1494.19, 858.65), (318.38, 1231.06) and (297.74, 1236.65) um. Sign-off's antenna check
passed that partition with no net over the ratio.
