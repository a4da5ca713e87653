====================
Release 1.0 run
====================

We cloned commit 983f3b8 into an empty checkout, linked its ``build`` to the build folder that held
partition run T10 and top run Z6, and ran ``make signoff THREADS=10`` once. Every flow stage kept its
content key, so make redid no stage but the two levels' routed extraction for the ECO (``5_spef``), whose
script's date had changed and whose output came out equal, so that nothing after it ran again. The run then
made both whole sign-off runs with ``--record`` and our own checks on their output. Afterwards we ran
``signoff run --release`` at both levels from the same checkout, each into a folder of its own.

Timeline
========

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - result
   * - partition sign-off (``-j 10``)
     - 15:07
     - 15:56
     - SIGNOFF PASS, 29 passed
   * - top sign-off (``-j 10``, beside the partition's release run)
     - 15:56
     - 16:33
     - SIGNOFF PASS, 30 passed
   * - own checks
     - 16:33
     - 17:01
     - every check passes; ``make signoff`` ends with status 0
   * - partition ``--release`` (``-j 5``)
     - 16:03
     - 16:43
     - SIGNOFF PASS, 30 passed
   * - top ``--release`` (``-j 8``)
     - 16:44
     - 17:31
     - SIGNOFF PASS, 31 passed

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - figure
     - partition (run T10)
     - top (run Z6)
   * - setup slack, worst mode and corner
     - +0.017 ns (``u_fwd/viterbi_mode`` to ``u_fwd/metric[73]``)
     - +0.139 ns (``end_valid`` to ``u_seq/vit_start[1]``)
   * - hold slack
     - +0.075 ns
     - +0.029 ns (``u_test/u_mbist/bist_fail_q[2]`` to ``memory_fail[2]``, fast)
   * - port skew, clock slew
     - 0.465 ns, 130 ps
     - 0.329 ns, 49 ps
   * - worst slew and capacitance against their limits
     - SRAM input 0.584 ns of 0.595; SRAM output 63.95 fF of 64
     - 1.957 ns of 2.507; 297.5 fF of 300
   * - static IR drop
     - VSS 0.338%, VDD 0.313% (limit 1.0%)
     - VDD 0.546%, VSS 0.546% (limit 0.6%)
   * - power at the workload, typical corner
     - 61.7 mW
     - 281.8 mW
   * - cells, buffers and ties aside
     - 37,312
     - 15,101
   * - workload block
     - 6,424 cycles
     - 6,424 cycles
   * - routing, antennas, DRC, LVS, gatesim
     - clean; 22 of 22
     - clean; 22 of 22
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 29 of 30, 17 of 20 in control logic

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - PASS: setup +0.017 ns, hold +0.029 ns over func, shift and mbist at the slow and fast corners; tdo
       1.45 ns after tck's fall (slow), 0.58 ns (fast); test_mode and scan_en free at the shift period met
   * - scan shift
     - PASS: 21 chains, 26,797 scan flops, all on chains (1,501 or 1,502 a partition chain; 658, 674, 674, 674
       at the top; 97 on tck, 96 cycles)
   * - current density
     - PASS: top VDD Metal5 69% of 0.7 times the LEF limit at (2,097.3, 798.2) um, beside a tap; partition
       VSS Metal5 52%
   * - maps
     - drawn; committed in ``maps_release`` (``worst.csv`` written by ``tests/maps/maps.py``), with each tap's
       current
   * - scan input proof
     - PASS on the final partition; fails ``tests/cases/scan_in_bad.tcl``, as it should
   * - MBIST on both final netlists
     - PASS: clean 0x0000002, with the two planted faults 0x0081006, each read 208.0 us after the start; no
       SRAM pin check report
   * - four-state reset
     - PASS

``make signoff`` does not run the placement checks. We ran ``make test-floorplan`` (15 passed, 0 failed;
fails ``tests/cases/floorplan_bad.tcl`` as it should) and the top's placement check (constraints, 4 macros,
4 partitions, supplies; fails the 40 um channel case as it should) on the same build folder's placed
databases by hand.

Hand-off
========

``make handoff`` on the release's build folder wrote 38 files into ``build/handoff`` (``MANIFEST.csv``):
GDS, netlists with and without supply pins, abstract LEF, Liberty at three corners, SPEF at three corners,
SDC of three modes and the pin list of each level, and the maps. None of them is committed. The pin
positions in ``doc/integration.rst`` match the cluster's pin list.
