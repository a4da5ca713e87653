=================================================================
Partition run T10 and top run Z3: both levels from an empty build
=================================================================

Run T9 took run T6's routed database through the ECO and the electrical stage again, so its figures had not
yet come from one build of the flow from synthesis. We built both levels again from an empty build folder
with ``make`` on commit 554282f (the flow of commit b7546ec; the later commits change only tests and
documents), at four threads a stage as the flow pins them.

Partition run T10
=================

Every stage repeated run T6's and run T9's figures to the line, so the flow is deterministic at its pinned
thread count and run T9's GDS is what ``make`` builds:

- detailed route: 0 violations, 15 antenna nets before the ECO's repair;
- ECO: ``worst slack max -0.77`` before, and register paths +0.03 ns, hold +0.09 ns after, with the
  recovery path of the flow's own mode at -0.57 ns as on run T6;
- electrical stage: 5 clock repeaters, 8 tie cells, 7 driver buffers and 8 load buffers, as on run T9.

The whole sign-off run (``signoff run signoff/chdec_core.toml -j 8 --record``) gave::

    PASS  slack        63 of 63 items passed
    PASS  clocks       15 of 15 items passed
    PASS  electrical   28 of 28 items passed
    PASS  drc          3 of 3 items passed, 2518 s
    SIGNOFF PASS chdec_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run T9
     - run T10
   * - setup, hold (ns)
     - +0.017, +0.075
     - +0.017, +0.075
   * - port skew (ns), clock slew (ps)
     - 0.465, 130
     - 0.465, 130
   * - IR drop
     - 0.34%
     - 0.34%
   * - cells, placed cells, utilization
     - 37,312, 47,782, 76.6%
     - 37,312, 47,782, 76.6%
   * - mutants, control mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
   * - verdict
     - PASS
     - PASS

``make test-scan-in SCAN_IN_DB=build/flow/chdec_core/6_final.odb`` passes on run T10 and fails its faulty
case. The layout picture is run T9's (``core_route_t9.png``), since the database is the same.

Top run Z3
==========

Top run Z3 is the top's flow of commit b7546ec on run T10's views, built by ``make flow-cluster-gds`` from
an empty build folder. It is the first top with input port buffers and with the long-wire repair ahead of
the group balance in its tree stage to reach detailed routing. The flow's own figures (its ``flow`` mode, with
``test_mode`` and ``scan_en`` free):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - figure
   * - placement
     - worst setup -2.02 ns, hold -1.12 ns
   * - tree
     - worst setup -1.29 ns, hold +0.11 ns; the one setup miss is ``u_core0/rst_n`` in the flow mode
   * - global route
     - no overflow (Metal3 22.4% used); worst setup -2.00 ns at ``u_core0/rst_n``, hold -0.47 ns
   * - detailed route
     - 0 violations after 29.6 minutes; 72 antenna nets
   * - first antenna round
     - 117 diodes; the detailed route went from 5,178 violations to 96 in three iterations, and then spent
       over 30 minutes in one worker of its fourth iteration (guide tiles) at one thread

A stack read by ``gdb`` showed the worker in the maze search of a single net
(``FlexGridGraph::search`` under ``FlexDR::guideTilesFlow``). We stopped the run, since the session had no time
left for the ECO, the electrical stage and a sign-off run after it. Top run Z3 therefore has no sign-off
figures, and the top's figures in the README remain those of runs Y, X and L.

Partition maps
==============

We drew the partition's power-integrity maps from run T10's sign-off output with
``python3 tests/maps/maps.py --level chdec_core build/signoff/chdec_core/ir
build/signoff/chdec_core/layout/final.odb --out build/maps_core``. The pictures in ``maps_t10/chdec_core`` and
the table ``maps_t10/worst.csv`` are that script's output, copied unchanged. They are at the workload's
power, the peak load that sign-off's IR check uses, and not at the release run, which has not been made.
``tests/density/density.py`` on the same output passes.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - rail
     - worst static drop
     - worst current density (of 0.7 times the LEF limit)
     - at (um)
   * - VDD
     - 3.75 mV, 0.313%, Metal1
     - Metal1 36%
     - drop (771.6, 1050.5), density (1285.4, 846.7)
   * - VSS
     - 4.05 mV, 0.338%, Metal1
     - Metal5 52% (Metal1 45%)
     - drop (782.4, 948.8), density (30.2, 265.2)

.. image:: maps_t10/chdec_core/VSS.density.png
   :width: 480

Partition hand-off views
========================

``make handoff HANDOFF_LEVELS=chdec_core`` on run T10's databases and sign-off run wrote the partition's 19
files in under three minutes: GDS, the netlists with and without supply pins, the abstract LEF, Liberty and
SPEF at the slow, typical and fast corners, the SDC of each mode and the maps, listed in
``build/handoff/MANIFEST.csv``. None of them is committed. The cluster's views wait for a top database.

Top run Z3's stall
==================

We ran the top's route stage again on run Z3's global-route database, as a copy of ``route.tcl`` outside the
repository that only saves the database before each antenna round and writes the router's violations after
every iteration (``-drc_report_iter_step 1``). It repeated run Z3 iteration by iteration (14,477, 4,179 and so
on to 0; then 5,178, 486, 366 and 96) and entered the same fourth iteration, where we stopped it.

The 96 violations after the third iteration (72 shorts, 24 spacing) lie almost all in one spot:

- 87 of them within (3,750 to 3,800, 250 to 300) um on Metal2 to Metal5, on the nets of ``u_xbar_odd``, the
  south strip's odd crossbar, and the channel feeds (``feed_28_channel``, ``odd_a_rdata[21]``);
- that spot is the mouth of the 30 um channel between ``u_core1`` (which ends at x = 3,786 um) and ``u_core2``
  (which starts at x = 3,816 um), just below the partitions' south edge at y = 298 um;
- the antenna round put 16 of its diodes in the 150 x 80 um box there, against 1 to 7 in each of the four
  boxes of the same size beside it along the strip.

So the round's diodes crowd the channel mouth, where the partitions' south pins and the channel's wires
already meet, and the router's repair of that spot does not converge.

The global route stage already repairs antennas on the route estimate with a 30% margin, and left none
there (258 nets at first, 102 diodes). ``check_antennas -verbose`` on the saved database after the first
detailed route lists 72 nets. We read the pins of 50 of them: nearly all are long nets along the south strip
(``u_xbar_odd``, ``u_xbar_even``, ``u_term``, the partitions' south pins) or the north strip (``u_loader``),
spanning 400 to 1,000 um, such as ``u_xbar_odd/net14797`` from x = 3,063 to 4,090 um. We did not read
which layers carry them, so that the detailed route breaks the ratio where the estimate did not is not
yet explained. The fixes we see, not yet tried: a shorter maximum
wire length in the top's repair (now 1,500 um), so that repeaters cut these nets before the route, and
keeping the cells of the south strip off the channel mouths at placement.
