===================================================
Release 1.0.1 layout faults and the mended flow
===================================================

Release 1.0.1's top GDS (top run Z7 with partition run T10) passed sign-off, but it breaks two of the kit's
rules that sign-off does not judge where they are broken. This note gives the faults, their causes, the
flow changes and what the changed flow has been run through so far. Partition run T13 and top run Z8 are
the first GDS of both levels on the changed flow; neither passes sign-off yet (Runs T13 and Z8), so nothing
here is signed off.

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

- ``flow/chdec_core/place.tcl``: the band of cells under each a priori memory is six rows deep instead of
  three, since the input diodes and the tree's buffers no longer fitted there (below).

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
the south strip's reset reaches ``u_term/tail_q`` in 10.17 ns from ``u_south_rst_sync/stage2``. We read
that database again: every register of ``u_term`` and ``u_seq`` is in the south strip after both placement
passes, and the 50 and 45 cells of theirs in the north strip are repair buffers that carry the names of
their nets, on nets to the loader. The reset's buffer tree from placement's ``repair_design`` is what goes
north: it runs from the synchroniser (3.80 mm, 0.15 mm) to buffers in the north strip (4.59 mm, 1.58 mm)
and back down the channel feedthrough ``feed_32`` to the south strip, since its wire estimate crosses the
partitions. We have not found why the tie-net diodes change that tree. Placement does not repair this path
further, and the tree and the ECO come later; a top run on this flow must be read for it.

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
(x 0 to 685 um, y 100 to 464 um), on nets into it such as ``even_b_din[8]``; the rest lie at the memory's
south-east corner, where every wire between its pins and the pin window passes under the memory
(below: ``flow/congestion_map.py`` on the run's report and its tree database; yellow one overflow a gcell,
orange two or three, red more). We then ran the first global route again on run T11's
tree database, 4 threads, with the stage's layer adjustments:

.. image:: core_t11_congestion.png
   :width: 600


.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - change before the first global route
     - overflow after 50 extra rounds
     - wire length
   * - none (the run itself)
     - 4,805
     - 5.22 m
   * - the a priori memories' input diodes removed (391)
     - 3,924
     - 5.08 m
   * - every macro diode removed (1,126)
     - 4,350
     - 4.97 m
   * - Metal3 and Metal5 adjustments lowered by 0.15 (13% more capacity)
     - 3,019
     - 4.62 m

So the diodes' own pins were not the cause. We counted the nets that join a pin under the even memory
(x under 685 um, y under 82 um) to one east of x = 685 um, which all cross the corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - after placement
     - after the tree
   * - T10 (band of three rows)
     - 151
     - 210
   * - T11 (band of three rows, diodes)
     - 184
     - 370
   * - T12 (band of four rows, diodes)
     - 156
     - 323
   * - T13 (band of six rows, diodes)
     - 95
     - 111

The band under each a priori memory had three rows of cells (the memories' halo takes the two rows next
to the pins, and the placement blockage the rest). On run T10 its cells filled it to 94% after the tree; on
run T11 the FIRM input diodes took 827 um2 of its 7,780, and the placer and the tree's legaliser put the
wrappers' registers, tie cells, port buffers and hold buffers in the pin window instead. One more row
(run T12) kept them at placement, but the tree's hold and repair buffers filled it to 99% and the crossing
count rose again; global route kept 3,317 overflows, and we stopped the run. With six rows (run T13, commit
9c5da53) the band is 90% full after the tree, and global route kept 67 overflows, one or two a gcell west of
the forward metric memories, on window buffer and LLR nets, none at the corner.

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

On partition run T10's GDS (release 1.0.1's partition,
its flow built again from an empty build folder on commit 2d2545f), ``tests/layout/antenna_strict.py`` took
about 15 minutes at four threads and failed: 10 gate shapes over the ratio of 200 without a diode from
Metal5 up, 6 of them already at Metal4. One pair lies inside the forward metric memory ``u_fm0_ram`` at
(1035.72, 708.37) um, a gate of the memory's own behind an input pin; the others are cell gates at
(1192.94, 857.05), (1494.19, 858.65), (318.38, 1231.06) and (297.74, 1236.65) um. Sign-off's antenna check
passed that partition with no net over the ratio.

Runs T13 and Z8
===============

Partition run T13 is commit 9c5da53 from the partition's grid database of run T11 (the stages before
placement did not change), 4 threads, to GDS and its three timing views. Top run Z8 is the same commit;
to start before the partition's ECO had ended, it ran with ``CORE_VIEW_STAGE=5_route``, so its flow read
views written from run T13's routed database before the ECO. Its GDS holds run T13's final partition
GDS, and its sign-off run read run T13's final views. The views differ only in the antenna gate areas of
four pins; ``make`` as committed builds the top on the final views, which was not run.

.. image:: core_route_t13.png
   :width: 600

Run T13's GDS, drawn by ``flow/snapshot.py``.

.. image:: cluster_route_z8.png
   :width: 720

Run Z8's GDS with the partitions' layout, drawn by ``flow/snapshot.py`` with the cell outlines hidden.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - partition run T13
     - top run Z8
   * - placement
     - setup +0.31 ns; 806 input and 320 load diodes, all within 30.1 um of their pins; 95 nets across
       the even memory's corner
     - setup -0.77 ns (recovery into ``u_term/tail_q``, as on the early top); 1,227 diodes within 24.0 um
   * - clock tree
     - setup +0.06 ns, hold +0.09 ns; 111 nets across the corner; the band 90% full
     - setup -1.33 ns, hold +0.10 ns
   * - global route
     - 67 overflows after 50 extra rounds, west of the forward metric memories (4.59 m); after repair
       setup -0.19 ns, hold -0.51 ns before the ECO
     - no overflow; setup +0.23 ns, hold -0.17 ns before the ECO
   * - detailed route
     - 0 violations
     - 0 violations
   * - ECO and electrical stage (flow's extraction)
     - setup -0.64 ns (recovery at ``odd_a_en_q``), hold +0.03 ns; 424 hold buffers; 128 diodes
       removed beyond 40 um of their pins after legalisation
     - closing ECO: setup +0.68 ns, hold +0.03 ns
   * - strict antenna check (``make antenna-strict``, 4 threads)
     - PASS in 15 minutes (run T10's GDS: 10 gate shapes)
     - PASS in 34 minutes
   * - sign-off
     - see below
     - see below

Sign-off of run T13 (``signoff run signoff/chdec_core.toml -j 5 --record``, 34 minutes) ended SIGNOFF
FAIL: 25 groups passed, DRC, LVS, antenna, grid, IR drop, gate-level simulation and mutants among them,
and three failed:

- clocks: the clock pin of ``u_fwd/step_q[2]`` sees 159.5 ps of slew at the typical corner, against 150 ps,
  in each mode; one of 6,001 clock pins.
- electrical: the LLR memory's outputs ``A_DOUT[10]``, ``A_DOUT[6]`` and ``A_DOUT[3]`` drive up to 90.79 fF
  at the slow corner, against the limit of 64 fF. The electrical stage split each of them (67.9 to
  71.7 fF before), but the legaliser put the new buffers 150 to 345 um east of the pins (``A_DOUT[10]``'s at
  (912.5, 1054.6) um, its pin at (568.4, 1073.5) um), so the pins now drive a longer wire than before.
- slack: setup -0.068 ns at the slow corner in func and mbist, two endpoints, the worst
  ``u_window_ctrl/back_read_index[2]`` to ``u_bwd/gamma[7]``.

Its other figures: hold +0.029 ns, 62.9 mW, 848,702 um2 of cells and 3.60 m of wire (release 1.0.1's
partition: +0.075 ns, 61.7 mW, 839,603 um2, 3.52 m). The run's ``--record`` rows were not committed to
``runs/signoff.csv``, which keeps the release's figures.

``tests/layout/kit_drc.py`` on run Z8's GDS, as ``make kit-drc`` runs it but with 3 jobs, passed: no
marker from the kit's main or extra deck in the eight windows across the partitions' west and east edges.

Sign-off of top run Z8 (``signoff run signoff/chdec_cluster.toml -j 6 --record``, 93 minutes) ended
SIGNOFF FAIL: 25 groups passed, slack (setup +0.677 ns, hold +0.030 ns), clocks, routing, antenna, grid, IR
drop, gate-level simulation and mutants among them, and four failed:

- electrical: one driver, ``fanout17326/X``, drives 310.2 fF against 300 fF at the slow corner in each mode.
- drc: not judged. One of its KLayout workers was killed by the kernel for memory (10 GB) while the strict
  antenna check, the partition's sign-off and CI ran beside it on this 47 GB machine; the run gives no
  marker count.
- lvs and levels: the partition's own sign-off run of this GDS lay in another build folder, and it failed
  (above), so nothing showed the partition clean.

The run's ``--record`` rows were not committed to ``runs/signoff.csv`` either.

