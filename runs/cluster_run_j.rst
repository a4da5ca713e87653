==================================
Top run J: an ECO stage at the top
==================================

Run J of the top carries the fixes that the sign-off run of run I called for (``cluster_run_i.rst``). It was
built with ``make flow-cluster-gds`` from the placement stage on, with the views, netlist and GDS of
partition run I, as runs H and I were, since partition run K was still in its ECO when the top had to start.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - miss in run I
     - change in run J
   * - shift setup -0.70 ns from scan_in[20] to the tdo flop
     - The tck chain starts at its westmost rising-edge flop, then takes the falling-edge flops, then the
       other rising-edge flops (``scan_chains.tcl``). scan_in and scan_out have 20 ns budgets against tck's
       rising edge, so a falling-edge flop at either end of the chain has no time left; run I led with the
       tdo flop.
   * - tck tree root drives 16
     - After the tree builder, a tree buffer with more than eight loads drives one buffer of its own kind
       per eight loads (``cts.tcl``). The builder had left tck's upper levels unbuffered, since its 97
       sinks lie close together.
   * - setup -0.41 ns, hold -0.03 ns, 93 capacitance and 10 slew misses, none repaired after the detailed
       route
     - A top ECO stage (``flow/chdec_cluster/eco.tcl``) repairs on the routed wires: slew and capacitance
       with 20% margin, setup with 0.6 ns, hold with 0.1 ns, legalises only new and resized cells, routes
       the touched nets again and repairs antennas.

ECO trials on run I
===================

We tried the ECO stage on run I's routed database before run J, and each trial found a fault.

- The flow's timing of run I read +1.17 ns on u_core0/ld_wdata[59], where sign-off read -0.41 ns. The
  flow's ``read_spef`` had skipped every feedthrough far net, 1,001 warnings such as
  ``[WARNING STA-1652] ... pin feed_224_far:22 not found``, because each net bore its buffer's name, and it
  saw 8 fF where sign-off extracts 206 fF and 531 fF on that path. The feedthrough, tie and clock split nets
  now take a ``_net`` suffix. With the names fixed, the flow read +0.14 ns on the same path; sign-off's
  cells are a few per cent slower on its 2.5 pF of wire, which the 0.6 ns setup margin is for.
- ``repair_antennas`` stopped on a kept channel wire: ``[ERROR ODB-0373] Attempt to connect iterm to
  dont_touch net feed_255_channel``. The ECO clears the flags before its antenna rounds.
- With the extracted parasitics read, the resizer sizes a new net as if it had no wire
  (``EST-0027 no estimated parasitics. Using wire load models``). It put a sg13g2_buf_1 on 755 fF, and the
  path above went from +0.14 ns to -2.49 ns after the reroute. Repairing on global-route parasitics instead
  failed: global routing does nothing on the top's routed database, and the resizer then stops with
  ``[ERROR EST-0104] inconsistent parasitics state``. So the top's ECO keeps the extracted parasitics and
  new buffers start at sg13g2_buf_8. On run I's database it then put in 37 buffers and 12 hold buffers,
  touched 132 nets, routed them to 0 violations with 39 diodes, and ended at +0.08 ns setup and +0.10 ns
  hold on the flow's extraction, with 2 antenna nets left.

Flow figures
============

Run J was built on the top's flow files of commit f5ec64c, which are those of commit 6320c3a with the
clock fanout split moved into a procedure (its first try overwrote the clock groups and stopped the clock
tree stage with ``missing value to go with key``). The figures are the flow's own, at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - placement
     - 69% utilization of the strips' rows; chains of 350, 676, 676, 675 flops and a tck chain of 97; 69
       tie cells added; 171 feedthroughs
   * - clock tree
     - ``clock fanout split: clknet_0_tck from 16 loads to 2 buffers``; group arrivals 3.85 to 3.98 ns
       against the partitions' 3.98 ns; setup -4.16 ns before repair, hold +0.10 ns after repair
   * - global route
     - 0 overflow; after repair setup -0.71 ns (TNS -64.3 ns), hold -0.18 ns
   * - detailed route
     - 0 violations; antenna rounds put in 93, 5 and 10 diodes, each routed again to 0 violations; 3
       antenna nets left
   * - ECO
     - read setup -0.26 ns and hold -0.17 ns on the flow's extraction; 33 buffers for slew and capacitance
       (155 capacitance misses found with the 20% margin), 6 cells resized for setup, 46 hold buffers; 203
       nets touched and routed again to 0 violations; 56 and 2 diodes; no antenna net left; setup +0.78 ns
       and hold +0.10 ns after, on the flow's extraction
   * - GDS
     - streamed from the final database

.. image:: cluster_route_fourth.png
   :width: 720

Run J routed: Metal5 in blue, TopMetal1 in orange.

Sign-off
========

We ran ``signoff run signoff/chdec_cluster.toml --only timing,antenna,routing,ir -j 4`` on run J, with its
own output folder, so that the run is no sign-off (SIGNOFF PARTIAL at best) and writes no row of
``runs/signoff.csv``. The other checks were not run on run J: its whole run, with the DRC alone after it,
takes longer than was left.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - result
     - figure
   * - slack
     - pass
     - every mode at the slow and fast corners: setup +0.36 ns, hold +0.09 ns (run I: -0.41, -0.03 and shift
       -0.70 ns); run I's pending row is removed
   * - antenna
     - pass
     - no net over the ratio (run I: 1); the partition's inputs are not checked, since partition run I's
       LEF view has no antenna areas
   * - clocks, routing, parasitics, corners, constrained, exceptions, sdc
     - pass
     - tck's root buffer is within the fanout limit
   * - electrical
     - fail
     - capacitance up to 741.2 fF against 600 on 69 pins (slow) and 662.3 fF on 20 (typical), such as
       place13670/X; 60 output ports, such as m_axis_tdata[0], meet a register with no buffer between (new
       in run J: the top's placement adds no port buffers, and run I's repair had happened to put some
       there); slew and fanout pass
   * - ir
     - fail
     - 1.54% on VDD (18.5 mV at place13645, 3573.67, 280.00 um) and 1.17% on VSS against 0.6%, as in run I

Own reading of the capacitance misses. The flow's extraction put these drivers under 600 fF with the ECO's
20% margin, and sign-off's extraction is larger again on the long strip wires. A margin on capacitance
alone does not close it; the next top ECO should take its capacitance margin from this run's worst ratio.

The DRC of run I, run alone while this run was built (``signoff run ... --only drc -j 1``, 4.3 hours),
gave its first figures: the wells and front decks are clean; the back deck reports 12,288
metal1_pin_Offgrid and 5,159 M2.b, all inside the four partition instances, the M2.b on one line at
partition y = 782.5 um; the maximal deck was killed by the kernel at 43 GB resident while only 6 GB else
was in use, so it cannot run on the top's GDS on this 47 GB machine.

Our scan shift check (``make scan-shift``) on run J's final netlist, with partition run I's, passes: all
26,482 scan flops on 21 chains, the tck chain's 97 flops with a latency of 96 cycles.

Our four-state reset check (``make reset4``) on the same netlists passes as well.

Whole sign-off run
==================

``signoff run signoff/chdec_cluster.toml -j 4 --record`` ran on run J's database and GDS with partition run
I's views and GDS, on commit 8df3b6c, whose configuration leaves the kit's extra rules out of the DRC
(they ran out of memory on run I's GDS). It took 2.4 hours, most of it in the DRC. Its verdict is FAIL,
with every failure on the pending list but one: the row for the missing figures of ``runs/signoff.csv``,
which this run wrote and which is now removed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, clocks, constrained, exceptions, sdc, corners
     - pass in every mode; setup +0.36 ns, hold +0.09 ns
   * - routing, antenna, placement, grid, power
     - pass; 271.85 mW at the workload
   * - bench, coverage, mutants, equiv, crossings, structure
     - pass; mutants leave 9 survivors within the allowance (3 of 30 over all modules, 6 of 20 in control)
   * - electrical
     - open: 69 drivers over their capacitance limit, 60 output ports without a buffer
   * - ir
     - open: 1.54% on VDD, 1.17% on VSS
   * - drc
     - open: wells and front decks clean; 5,152 M2.b and 12,288 metal1_pin_Offgrid, located in
       ``cluster_drc_first.rst``
   * - lvs
     - open: 10 of 11 items pass; the partition inside is not judged until it is signed off
   * - gatesim
     - open ('tool:' row): 11 of 20 runs pass; the failures start from the second random seed
   * - levels
     - open: the partition's sign-off run fails
