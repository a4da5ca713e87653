==========================================================
Release 1.0.1 run: partition run T10 again and top run Z7
==========================================================

Release 1.0.1 is release 1.0 with one RTL change in the top's test logic: MBIST_CTRL commands that wait for
the same round of the handshake between ``tck`` and ``clk`` keep the order of their Update-DR (README, RTL
freeze). The partition's RTL and flow are release 1.0's, so the partition is partition run T10 again. The top
is a new run of its flow on the changed RTL, top run Z7.

What was run
============

We built the partition from an empty build folder with ``make`` on a clean checkout of commit 983f3b8 at
four threads a stage, as that flow pins them. Then, from a clean checkout of commit 8d8d0e0 linked to the same
build folder, we ran the steps of ``make signoff`` by hand: the partition's flow targets, the partition's
sign-off run (``signoff run signoff/chdec_core.toml -j 6 --record``) beside the top's flow
(``make flow-cluster-gds``). The checkout's partition stages kept their content keys; make redid only the
partition's routed extraction (``5_spef``), whose output came out equal, and nothing after it. The top's own
stages ran at eight threads, the shared extraction, ECO and electrical scripts at four.

The sign-off run's lock check had no lock to compare in that checkout (N/A), so we ran
``signoff run signoff/chdec_core.toml --only lock`` afterwards with the lock in place, and it passed.

Timeline
========

The partition's flow ran beside a CI run and bench runs for its first two hours.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - result
   * - partition flow, synthesis to global route
     - 16:01
     - 16:24
     - the same figures as run T10
   * - partition detailed route
     - 16:24
     - 17:45
     - 0 violations
   * - partition ECO, electrical stage, final, views
     - 17:45
     - 19:52
     - the same figures as run T10
   * - partition sign-off (``-j 6``)
     - 19:53
     - 20:51
     - SIGNOFF PASS, 28 passed
   * - top flow, synthesis to global route
     - 19:53
     - 20:06
     - no overflow
   * - top detailed route and antenna rounds
     - 20:06
     - 20:34
     - 0 violations
   * - top ECO and later stages
     - 20:35
     - not ended
     - in the ECO's antenna rounds at 21:36, when the session had to land


Partition run T10 again
=======================

Every partition stage repeated run T10's figures:

- detailed route: 0 violations;
- ECO: ``worst slack max -0.77`` before, -0.57 ns in the flow's own mode and +0.09 ns of hold after, as on
  run T10;
- electrical stage: 8 tie cells, 7 driver buffers and 8 load buffers, as on run T10.

The whole sign-off run gave SIGNOFF PASS (28 passed; lock, frozen, rebuilt, levels, faults and record not
applicable), with drc the longest check at 3,455 s. Its record rewrote the partition's 15 rows of
``runs/signoff.csv`` with the same values, so setup (+0.017 ns), hold (+0.075 ns), power (61.7 mW), cells
(40,384 at synthesis, 37,312 buffers and ties aside, 47,782 placed) and wirelength (3.52 m) are run T10's to
the digit. Mutants: 26 of 30 and 14 of 20 in control logic, as on run T10.

Top run Z7
==========

The top's synthesis has seven more registers in the handshake (the second command's bits on both sides and
the clk side's second take) and their logic. Its flow's own figures (its ``flow`` mode):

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
       route after them clean; antenna rounds for 63 and 11 violations, the second still routing at 21:36

.. image:: cluster_route_z7.png
   :width: 720

Top run Z7 after detailed route, before the ECO, drawn from ``5_droute.odb``.

The top's electrical stage, closing ECO (``flow/chdec_cluster/close.tcl``), final stage and GDS have not
run, nor has its sign-off. The make targets pick up from the last finished stage while the build folder is
kept.

Own checks
==========

Only two own checks ran, since the others need the top's final netlist and sign-off files:

- the reset query of the flat timing check, through ``make test-reset-regions`` with partition run T10's
  final netlist (from its sign-off run) and top run Z7's netlist written from ``5_droute.odb``: it passed,
  every one of 4,138 ``clk`` clear pins on its region's synchroniser (central 2, local 14, north 77, south
  1,728, west 124, each core 524), and the ``tck`` side's 97 on ``trst_n``; the four faulty copies failed,
  each naming its pin;
- the MBIST command order and the release edges run on RTL (README, Own checks).

What stays open
===============

- Top run Z7 from its ECO on, its whole sign-off in every mode, and the own checks on its final netlists:
  flat timing with the reset query, scan shift, MBIST, the four-state reset, current density and the maps.
- The release figures in the README stay release 1.0's until that run.
