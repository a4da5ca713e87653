=====================================
Partition: second routed run (run J)
=====================================

Run J takes the partition from the floorplan to GDS again with the fixes that the sign-off run of run I
called for (``core_route_first.rst``). We ran ``make -f flow/flow.mk flow-core-gds`` on four threads. The
RTL and synthesis are those of run I.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - miss in run I
     - change in run J
   * - Metal5 VDD-VSS short at (70.0, 3.78) um and its LVS twin
     - The Metal5 straps count the rails' nets from the lowest row and its orientation (``flow/grid.tcl``).
   * - 24 Metal3 minimum-area misses at the nbe_ pins
     - The neighbour pins are 0.8 x 0.2 um (0.16 um2 against 0.144).
   * - slew of 61 ns on 4,986 RESET_B pins behind one tie cell
     - Each tie net is split by place into nets of at most eight loads, each with its own tie cell (768 added).
   * - 162 ports that meet logic with no buffer
     - ``buffer_ports`` puts a buffer on every port (364 inputs, 213 outputs).
   * - setup -0.97 ns where the flow read -0.23 ns
     - The ECO repairs slew and capacitance with 20% margin and setup with 0.3 ns, since sign-off's
       parasitics gave 10% more capacitance than the flow's on the slowest path (0.249 pF against 0.225 pF).
   * - hold -0.13 ns on scan hops between clock leaves
     - The ECO's hold margin is 0.1 ns (0.05 in run I).
   * - flow mode's multicycle on test_mode and scan_en
     - Removed. The flow gives both pins no budget outside, which is stricter than the shift mode.
   * - no antenna areas in the views
     - The partition's LEF view carries the gate and diffusion areas behind each pin.

Global route. The port buffers crowd the pin window between the a priori memories, and the first pass left
218 overflows there (run I: none). The incremental passes after repair then stripped the clock nets' wide
rules one at a time for over 50 minutes, and so did ``repair_antennas``, which has no way to go on with
congestion. Both incremental passes now go on with congestion, and diodes go in only in the ECO stage.

Results so far. Global route ended with 218 overflows and, after repair, slack +0.05 ns (setup) and
-1.20 ns (hold, repaired only in the ECO), at 76% utilization of the core area with the SRAMs. Detailed
routing ran its 40 rounds in 77 minutes and left 11 violations (run I: none after 18 rounds, 42 minutes).
The ECO read setup -0.20 ns and hold -0.82 ns on the flow's extraction. Its slew and capacitance repair with
20% margin changed 10,799 nets, and hold repair added only 4 buffers before it stopped (RSZ-0064), so the
hold misses stay. The ECO then stopped in its incremental global route (``GRT-0232 Routing congestion too
high``), which runs without leave to go on with congestion, so run J has no ECO database, final database,
GDS, views or sign-off run, and the top has not been built on it.

Open. The ECO's incremental route must go on with congestion as the global-route stage's does; then the
hold repair that stops early, the router's 11 violations, and the margins: 20% on slew and
capacitance touched far more nets than the misses of run I called for.

Second ECO of run J
===================

We ran the ECO stage again on run J's routed database with three changes (commits ace734c and 6750d5f).

- Legalisation moves only new and resized cells: every other placed cell is locked around
  ``detailed_placement``. Touched nets fell from 10,799 to 3,686.
- The incremental global route at the end of the repair goes on with congestion, as the global-route stage's
  passes do.
- ``repair_antennas`` is given ``-allow_congestion``. The first attempt of this ECO without it inserted 283
  diodes after its detailed route and then stopped in the router: ``[ERROR DRT-0352] Input route guides are
  congested.`` The repair's own incremental route had marked the guides congested. The global-route stage's
  comment said that ``repair_antennas`` had no way to go on with congestion, which is wrong for this
  OpenROAD. It is corrected after run J, which changes that stage's key by a comment alone; the stage
  still leaves diodes to the ECO.

The repair read setup -0.20 ns and hold -0.82 ns on the flow's extraction. Hold repair reported
``RSZ-0032 Inserted 4 hold buffers`` with hold at -0.023 ns in its last row, and stopped with RSZ-0064;
the resizer warned ``EST-0027 no estimated parasitics. Using wire load models``, so we do not know how much
of the routed parasitics the repair saw, and the sign-off run will tell. The first detailed route ran its 40
rounds in 24 minutes and left 12 violations. The first antenna round put in 283 diodes, and its reroute went
from 8,281 violations to 23 by round 25 and held there to round 40 (59 minutes). The second round found 17
antenna violations and stopped in legalisation:

::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  ANTENNA_284
   [INFO DPL-0035]  ANTENNA_288
   [ERROR DPL-0036] Detailed placement failed.

So run J still has no ECO database. The ECO as it stands costs about two hours for a few hundred diodes;
the next run should put the diodes in before the detailed route, where the global-route stage has the room,
and leave the ECO to timing.
