==========================================================
Release 1.0.1 run: partition run T10 again and top run Z7
==========================================================

Release 1.0.1 is release 1.0 with one RTL change in the top's test logic: MBIST_CTRL commands that wait for
the same round of the handshake between ``tck`` and ``clk`` keep the order of their Update-DR (README, RTL
freeze). The partition's RTL and flow are release 1.0's, so the partition is partition run T10 again. The top
is a new run of its flow on the changed RTL, top run Z7.

What was run
============

The first build of release 1.0.1 ran on commit 8d8d0e0 and stopped in the top's ECO when its session ended;
nothing of it was kept. The second, recorded here, ran on commit 49d02ca from an empty build folder:

- ``make flow-core-gds`` and the partition's three timing views, at four threads a stage, alone on the
  machine;
- the partition's sign-off run (``signoff run signoff/chdec_core.toml -j 6 --record``) beside the top's flow
  (``make flow-cluster-gds``), whose own stages, ECO, electrical stage and extraction ran at eight threads;
- the top's sign-off run (``signoff run signoff/chdec_cluster.toml -j 12 --record``);
- the own checks that ``make signoff`` runs, side by side on what the two sign-off runs left: flat timing,
  reset regions, scan shift, current density, maps, scan input proof, MBIST and the four-state reset on both
  final netlists;
- by hand on the same build folder: ``make test-floorplan``, the top's placement check, ``make handoff``, and
  ``signoff run --release`` at both levels, each into a folder of its own.

These are the steps of ``make signoff`` with other ``-j`` counts and the own checks side by side; we did not
run the target itself. The lock was in place, so both sign-off runs checked it.

Timeline
========

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - result
   * - partition flow, synthesis to global route
     - 21:52
     - 22:04
     - the same figures as run T10
   * - partition detailed route
     - 22:04
     - 22:43
     - 0 violations
   * - partition ECO, electrical stage, final, views
     - 22:43
     - 23:36
     - the same figures as run T10
   * - partition sign-off (``-j 6``)
     - 23:36
     - 00:11
     - SIGNOFF PASS, 29 passed
   * - top flow, synthesis to global route
     - 23:36
     - 23:43
     - no overflow
   * - top detailed route and antenna rounds
     - 23:43
     - 23:59
     - 0 violations
   * - top extraction and ECO
     - 23:59
     - 00:36
     - routed clean
   * - top electrical stage, closing ECO, final, GDS
     - 00:36
     - 00:48
     - 
   * - top sign-off (``-j 12``)
     - 00:48
     - 01:16
     - SIGNOFF PASS, 30 passed
   * - own checks, side by side
     - 01:16
     - 01:27
     - every check passes
   * - partition and top ``--release`` (``-j 5`` and ``-j 8``)
     - 01:24
     - 01:44 and 01:52
     - SIGNOFF PASS at both levels, 30 and 31 passed

Partition run T10 again
=======================

Every partition stage repeated run T10's figures, as on the first build:

- detailed route: 0 violations;
- ECO: ``worst slack max -0.77`` before, -0.57 ns in the flow's own mode and +0.09 ns of hold after, as on
  run T10;
- electrical stage: 8 tie cells, 7 driver buffers and 8 load buffers, as on run T10.

The whole sign-off run gave SIGNOFF PASS (29 passed, the lock among them; frozen, rebuilt, levels, faults and
record not applicable), with drc the longest check at 2,095 s. Its record left the partition's 15 rows of
``runs/signoff.csv`` unchanged, so setup (+0.017 ns), hold (+0.075 ns), power (61.7 mW), cells (40,384 at
synthesis, 37,312 buffers and ties aside, 47,782 placed) and wirelength (3.52 m) are run T10's to the digit.
Mutants: 26 of 30 and 14 of 20 in control logic, as on run T10.

Top run Z7
==========

The top's synthesis has seven more registers in the handshake (the second command's bits on both sides and
the clk side's second take) and their logic. Its stages up to the ECO's repairs gave the same figures on
both builds; the ECO and later stages ran at eight threads on the second, where the first ran its ECO at
four. The flow's own figures (its ``flow`` mode):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - stage
     - top run Z7
   * - placement
     - setup +0.03 ns, hold -1.12 ns (before any hold repair)
   * - global route, after its repairs
     - setup +0.57 ns, hold -0.18 ns (the ECO repairs hold); no overflow, 13.6% of the resources used
   * - detailed route
     - 0 violations; antenna rounds of 23 and 1 diodes, each route clean
   * - ECO, before its repairs
     - setup -0.57 ns, hold -0.31 ns on the extracted wires
   * - ECO, repairs
     - 116 buffers on 110 nets for design rules, 3 setup endpoints, 105 hold buffers for 112 endpoints; the
       route after them clean; four antenna rounds (63, 11, 3 and 2 violations; 82, 25, 4 and 6 diodes),
       then 0; setup +0.78 ns, hold +0.08 ns; 36 minutes
   * - electrical stage
     - 1 tie cell and 1 driver buffer; setup +0.76 ns, hold +0.04 ns
   * - closing ECO (``flow/chdec_cluster/close.tcl``)
     - 16 clock repeaters on the south strip's groups ``south_0`` and ``south_1`` (0.83 to 0.21 ns before
       the mean), 8 tie cells on ``scan_out[16]``, 1 driver resized, 4 hold buffers; setup +1.03 ns, hold
       +0.06 ns; 7 minutes

.. image:: cluster_final_z7.png
   :width: 720

Top run Z7's GDS with the partitions' own layout, drawn by ``flow/snapshot.py`` with the cell outlines
hidden. ``cluster_route_z7.png`` is the same run after detailed route, before the ECO.

Sign-off of top run Z7
======================

SIGNOFF PASS, 30 passed (frozen, rebuilt, faults and record not applicable), with drc the longest check at
1,630 s. Its record rewrote the top's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.0 (top run Z6)
     - release 1.0.1 (top run Z7)
   * - setup, worst of 3 modes and 3 corners
     - +0.139 ns
     - +1.040 ns (func and mbist, slow; ``u_loader/ld_wdata[42]`` to ``u_load_stage1``)
   * - hold, worst
     - +0.029 ns
     - +0.047 ns (fast; ``u_test/u_mbist/memory_fail[10]`` to ``u_test/u_link_clk/snapshot[14]``)
   * - port skew, clock slew (func, slow and typical)
     - 0.329 ns, 49 ps
     - 0.320 ns, 46 ps
   * - worst slew and capacitance against their limits
     - 1.957 ns of 2.507; 297.5 fF of 300
     - 1.864 ns of 2.507; 285.3 fF of 300
   * - static IR drop (limit 0.6%)
     - VDD 0.546%, VSS 0.546%
     - VDD 0.554%, VSS 0.546%
   * - power at the workload, typical corner
     - 281.8 mW
     - 281.3 mW
   * - cells, buffers and ties aside (at synthesis)
     - 15,101 (16,239)
     - 15,092 (16,227)
   * - placed cells (fill, antenna diodes and partitions aside)
     - 21,138
     - 21,162
   * - wirelength
     - 3.93 m
     - 3.94 m
   * - workload block
     - 6,424 cycles
     - 6,424 cycles
   * - bench, gatesim
     - 11 of 11; 22 of 22
     - 12 of 12; 24 of 24, ``test=mbist_order`` on the synthesised and the final netlist among them
   * - routing, antennas, DRC, LVS
     - clean
     - clean
   * - coverage
     - lines 99.1%, branches 96.8%
     - lines 99.1%, branches 96.6%
   * - mutants
     - 29 of 30, 17 of 20 in control logic
     - 29 of 30, 17 of 20 in control logic

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - PASS: setup +0.017 ns (inside the partition), hold +0.047 ns over func, shift and mbist at the slow and
       fast corners; tdo 1.43 ns after tck's fall (slow), 0.57 ns (fast); test_mode and scan_en free at the
       shift period met (3.89 ns slow)
   * - reset regions (in flat timing, and ``make test-reset-regions``)
     - PASS: every one of 4,138 ``clk`` clear pins on its region's synchroniser (central 2, local 14, north
       77, south 1,728, west 124, each core 524), and the ``tck`` side's 97 on ``trst_n``; the four faulty
       copies fail, each naming its pin (four pins, one a core, for the partition's copy)
   * - scan shift
     - PASS: 21 chains, 26,804 scan flops, all on chains (1,501 or 1,502 a partition chain; 658, 676, 676, 673
       at the top; 101 on tck, 100 cycles)
   * - current density
     - PASS: top VDD Metal5 69% of 0.7 times the LEF limit at (2,097.3, 798.2) um, beside a tap; partition
       VSS Metal5 52%
   * - maps
     - drawn; committed in ``maps_1_0_1`` (``worst.csv`` written by ``tests/maps/maps.py``), with each tap's
       current
   * - scan input proof
     - PASS on the final partition; fails ``tests/cases/scan_in_bad.tcl``, as it should
   * - MBIST on both final netlists
     - PASS: clean 0x0000002, with the two planted faults 0x0081006, each read 208.0 us after the start
   * - four-state reset on both final netlists
     - PASS
   * - floorplan check (by hand)
     - PASS: 15 passed, 0 failed, utilization 52.3%; fails ``tests/cases/floorplan_bad.tcl``, as it should
   * - top placement check (by hand)
     - PASS: constraints, 4 macros, 4 partitions, supplies; fails the 40 um channel case, as it should

The forced-release bench (``make release-edge``) runs on RTL only; it is not run on the final netlists
(README, Own checks).

Hand-off
========

``make handoff`` on this build folder wrote 38 files into ``build/handoff`` (``MANIFEST.csv``). None of them
is committed. The cluster's pin list matches the interface table of ``doc/integration.rst`` in count, edge,
layer and span for every group, compared by a short script over the pin list.

What stays open
===============

Nothing of release 1.0.1 is open at sign-off. ``signoff run --release`` gave SIGNOFF PASS at both levels (the
partition 30 passed, its record compared with ``runs/signoff.csv``; the top 31 passed), with nothing
pending. What stays open on the design is in the README (What is open); of this run's checks, the
forced-release bench ran on RTL only.
