=====================================
Partition: the odd memory's channel
=====================================

Partition run K ended detailed routing with about 40 violations that 40 router passes never cleared, all
shorts between signal wires and the supply straps over the south-west corner of the odd a priori memory
(x 1,030 to 1,190 um, y 80 to 172 um). We traced them on run K's routed database and judged fixes at global
route, with scripts run outside the repository and not kept. Partition run L, with another placement, routed
clean; these probes show why that was luck.

Cause
=====

- Global route planned vertical Metal4 runs over the memory, where Metal4 has no capacity (141 of its 271
  overflow units). The detailed router then drew wrong-way Metal5 across the 4 um straps.
- Five of the eight nets had a cell in the band under the memory that the clock-tree stage had pushed
  above its edge: that stage put 95 hold and 23 clock buffers there, and the band from x 900 to 1,400 um
  was 98 to 100% full.
- The other three had every pin in the channel, but the channel's cut at x = 985 um was full: 246 routed
  nets on Metal3 and Metal5 against about 227 tracks after the layer adjustments. About 217 of them are the
  odd memory's own nets, which cross only because its logic sits west of that line.
- The window's top edge (y = 79.4 um) is half used, so the window is not the bottleneck.

Probes
======

Place, clock tree and global route with 50 iterations, from run K's floorplan; rerunning run K's settings
gave its figures exactly. Each probe is one placement.

.. list-table::
   :header-rows: 1

   * - probe
     - overflow, total
     - overflow at x 950 to 1,100 um, y 0 to 200 um
     - guide nets across x = 986.4 um
   * - run K
     - 206
     - 138
     - 232
   * - band under the memories 22.7 um (4 rows)
     - 9
     - 0
     - 210
   * - band 26.5 um
     - 100
     - 47
     - 231
   * - band 30.2 um
     - 0
     - 0
     - 200
   * - ``apm_odd_*`` pins spread along the memory
     - clock-tree stage stopped (DPL-0036)
     -
     -
   * - ``apm_odd_*`` pins at x 905 to 972 um, the window's free bottom edge
     - 0
     - 0
     - 161

The band results do not follow the band's width, so they depend on the placement. Moving the 71
``apm_odd_*`` pins about 104 um west removes about 70 crossings for good and gave +0.29 ns of setup at the
clock-tree stage. It changes the partition's pins, so the top must be built again, and it departs from the
plan's rule that a memory's requests stand under it.

Not checked: detailed routing and antenna repair of any probe, timing past the clock-tree stage, the
even memory's side, and the top.
