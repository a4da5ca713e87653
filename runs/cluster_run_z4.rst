=====================================================================
Top runs Z4 and Z5: the reset tree held north, channel diodes, mouths
=====================================================================

Top run Z3 (``core_run_t10.rst``) placed and routed on partition run T10's views, but missed setup by 2.0 ns
at ``u_core0/rst_n`` and stalled in its first antenna round. We read both causes before this run, and top
run Z4 is the top's flow of commit c3e7a30 on the same views, built by ``make flow-cluster-gds`` from the
saved synthesis, floorplan and grid of run Z3 (their inputs did not change), at four threads a stage.

Causes read on run Z3
=====================

- Reset tree. ``report_checks -to u_core0/rst_n`` on run Z3's global route gave an arrival of 14.61 ns
  against 12.64 ns. The central synchroniser ``u_rst_sync`` stood in the south strip at x = 874 um, since the
  place stage held it with the south units, and its output wound north through feedthrough ``feed_88`` in
  the channel between ``u_core0`` and ``u_core1``, east to x = 3,647 um, back west along the north strip and
  twice more between the strips: 21 buffers and 8.6 ns. The path is a ``clk`` path in every sign-off mode
  (into the partition's own reset synchroniser), not the flow mode's alone, as the record of run Z3 said.
  Five of its seven loads (the four partitions' ``rst_n`` pins and ``u_north_rst_sync``) and the ``rst_n``
  port are in the north strip.
- Antenna round. ``check_antennas -verbose`` on the database after run Z3's first detailed route gave 91
  pins over the ratio on 72 nets: 65 on Metal3, 20 on Metal4 and 6 on Metal2, ratios 203 to 1,459 against
  200. Twelve were channel wires (``feed_*_channel``, about 1.3 mm each) into the far buffer's gate, at
  ratios of 341 to 384. The global route's check had given those wires no miss, since there the whole wire
  lay on one layer with the near buffer's diffusion on it; the detailed route took each up or down a layer on
  the way. The routed round put their diodes beside the far buffers, at the channel mouths, and the route
  after it stalled there.

Changes (commit c3e7a30)
========================

- ``u_rst_sync`` is held with the north units and placed beside the ``rst_n`` pin, at the middle of the
  north strip.
- Each far buffer of a channel wire gets a diode (``sg13g2_antennanp``, 2.0 um2 of diffusion, which lifts the
  ratio limit far above any channel wire) when the feedthrough is made.
- The top's detailed route and its antenna rounds are two stages (``5_droute.odb``, ``5_route.odb``), so that
  a round that does not converge restarts from the routed database.

Figures
=======

The flow's own figures (its ``flow`` mode, with ``test_mode`` and ``scan_en`` free):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - run Z3
     - run Z4
   * - placement
     - setup -2.02 ns, hold -1.12 ns
     - setup +1.41 ns, hold -1.14 ns; 35 feedthroughs
   * - tree
     - setup -1.29 ns (``u_core0/rst_n``), hold +0.11 ns
     - setup +0.02 ns (``u_loader/s_axis_tready``), hold +0.10 ns; 219 feedthroughs in all
   * - global route
     - no overflow; setup -2.00 ns, hold -0.47 ns; 258 antenna misses on the estimate, 0 after 241
       jumpers and 102 diodes
     - no overflow (Metal3 22.5%, Metal5 15.8% used); setup +0.16 ns (``u_core0/rst_n``), hold -0.30 ns;
       223 antenna misses on the estimate, 0 after 222 jumpers and 99 diodes
   * - detailed route
     - 0 violations after 29.6 minutes; 72 antenna nets
     - 0 violations after 56.6 minutes; 86 antenna nets
   * - antenna rounds
     - first round 117 diodes; its route stalled at 96 violations and was stopped
     - 161, 4 and 9 diodes for 86, 4 and 2 nets, each route clean; 2 nets left for the ECO; 14 minutes

The detailed route was slower than run Z3's. A second run of the same stage with a report at each
iteration (``-drc_report_iter_step 1``, stopped after iteration 9) repeated the counts, and placed all 96
violations of iteration 9 within 3,750 to 3,850 um in x and 250 to 300 um in y: the south mouth of the
middle channel, where ``u_xbar_odd``'s cells, the channel's feedthrough buffers and their new diodes meet.
Nets ``u_xbar_odd/net13484`` (33 markers) and ``u_xbar_odd/net13619`` (14) and six channel wires carry
most of them. The router's tile iterations then spent 18, 6 and about 20 minutes in one worker each before
reaching 0.

Run Z4's ECO
============

The ECO read run Z4's extracted wires at -0.48 ns setup (``u_core0/rst_n``) and -0.23 ns hold. Its repair
resized two cells on that path (+0.53 ns after, short of the ECO's 0.6 ns margin), put in 103 buffers for
22 slew, 8 fanout and 85 capacitance misses, and 73 hold buffers (+0.10 ns after). Its detailed route ended
clean after a tile iteration of 9 minutes in one worker. The first antenna round then put 43 diodes on 24
nets, and the route after it spent 46 minutes in one worker of its third iteration (69 violations) and was
in its fourth after an hour. We stopped it: at that pace the ECO's later rounds and the electrical stage
would not have left time for a sign-off run, and the cause was plain.

Top run Z5: channel mouths kept free
====================================

Run Z5 is run Z4's flow with soft placement blockages, 120 um wide and 80 um deep, at both mouths of each
of the three channels between the partitions (commit 8f497d8). The global placer keeps logic out of
them; the legaliser, which ignores soft blockages, still puts the feedthrough buffers and their diodes there.
We ran its placement, tree, global route and detailed route in a scratch copy of the checkout from run
Z4's grid database, and, the result being better at every stage, took those databases into the build
(their stage keys written by ``make`` on the same scripts) and went on there with ``make``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - run Z4
     - run Z5
   * - placement
     - setup +1.41 ns; 35 feedthroughs
     - setup +1.40 ns, hold -1.11 ns; 24 feedthroughs
   * - tree
     - setup +0.02 ns, hold +0.10 ns; 219 feedthroughs
     - setup +1.36 ns, hold +0.10 ns; 189 feedthroughs
   * - global route
     - no overflow, 14.17% used; setup +0.16 ns, hold -0.30 ns; 223 antenna misses on the estimate
     - no overflow, 13.59% used; setup +0.70 ns, hold -0.24 ns; 192 antenna misses on the estimate, 0
       after 204 jumpers and 75 diodes
   * - detailed route
     - 0 violations after 56.6 minutes (tile iterations of 18, 6 and about 20 minutes); 86 antenna nets
     - 0 violations after 18.0 minutes, no tile iteration over 3 minutes; 78 antenna nets
   * - antenna rounds
     - 161, 4 and 9 diodes for 86, 4 and 2 nets; 2 nets left; 14 minutes
     - 160, 19 and 10 diodes for 78, 6 and 2 nets, each route clean within four iterations; 2 nets left;
       22 minutes
   * - ECO
     - stopped in its first antenna round's route (see above)
     - extracted: setup +0.80 ns, hold -0.20 ns before; 118 buffers and 11 resized cells for 22 slew, 8
       fanout and 85 capacitance misses, 99 hold buffers (+0.10 ns); route clean; four antenna rounds with
       54, 8, 19 and 3 diodes for 38, 5, 3 and 2 nets, each route clean; 0 antenna nets; extracted again:
       setup -0.29 ns at ``u_load_stage1/ld_wdata[63]``, hold +0.10 ns; 47 minutes
   * - electrical stage
     - not reached
     - 5 nets with a pin over its limit: 1 tie cell, 2 driver buffers; setup -0.29 ns, hold +0.06 ns; 8 minutes

Run Z5's GDS was written at 12:23, 3 hours 35 minutes after the session's first step. The routed layout
(``cluster_route_z5.png``, drawn from the GDS by ``flow/snapshot.py`` with the cell outlines hidden) shows
the partitions' own routing inside the top.

Sign-off checks of run Z5
=========================

A whole sign-off run of the top takes longer than the time that was left, so we ran its checks in two parts
at once, each with its own output folder: the DRC alone (``--only drc -j 5``, ``build/signoff_z5/drc``) and
every check of the logic, layout, timing and project groups but the bench, coverage and mutants, which do
not read the layout (``--only gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,
antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals
-j 9``, ``build/signoff_z5/chdec_cluster``), with partition run T10's whole sign-off output beside it, on
commit 8f497d8. These are not a sign-off run; the figures stand as run Z5's until a whole run repeats them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - run Z5
   * - slack
     - FAIL: setup -0.290 ns at one endpoint in func and mbist, ``u_loader/ld_wdata[63]`` to
       ``u_load_stage1/ld_wdata[63]``; hold met everywhere (worst +0.060 ns, fast corner); shift setup
       +6.99 ns
   * - clocks
     - port skew 0.593 ns against 0.5 (``scan_end_q[1]`` at 4.602 ns, mean 5.196 ns, 19 of 163 port
       registers over); clock slew met
   * - electrical
     - slew 3.063 ns against 2.507 at ``ANTENNA_22/A`` and ``ANTENNA_23/A``; 306.3 fF against 300 at
       ``u_term/beta[31]``; every port buffered
   * - routing, antenna, grid, placement, macros
     - pass
   * - IR drop
     - pass: 0.55% on each rail against 0.6%, from the five taps of each rail
   * - power, corners, parasitics, sdc, constrained, exceptions
     - pass
   * - size, equiv, rtl, structure, crossings
     - pass
   * - LVS
     - pass, the partition a black box judged by its own run; the pending row of runs I and L is gone
   * - gatesim
     - pass: 22 of 22, on the synthesised and the final netlist, from three random starts and from all ones,
       with the partition simulated by its final netlist; the ``tool:`` row of runs H to J is gone
   * - levels
     - pass on the partition's item (its whole run on run T10, on this GDS and RTL); the run failed the check
       only on the pending row that said it had not been judged, which is gone
   * - goals
     - outline goal met; ``bench_block_cycles`` not measured, since the bench did not run in this part
   * - DRC
     - pass: 3 of 3 items in 1,532 s, the partition a black box judged by its own run; the kit's extra rules
       not run (``decks.extra_rules = false``); nothing fails under the ``tool:`` row of the SRAMs' off-grid
       pins, which is gone

The setup miss is the ECO's own. The path's first cell after the loader's register is ``fanout17140``, a
``sg13g2_dlygate4sd3_1`` that drives 8 loads and 242 fF with a slew of 1.52 ns and takes 1.84 ns. It is not
in the routed database (``5_route.odb``); it first appears in ``5_eco.odb``, where the ECO's design repair,
fixing 8 fanout misses, used the delay cell as a buffer. The electrical stage then split that net's load
(``electrical_2``) but left the cell. The diodes ``ANTENNA_22`` and ``ANTENNA_23`` came from the ECO's
antenna rounds. Both want a last scripted ECO on the final database: the delay cell swapped for a buffer,
with hold kept by delay cells at the load pins that need them, and the diodes' driver sized up.

Own checks on run Z5
====================

From the sign-off output above, with partition run T10's beside it:

- ``make density SIGNOFF_OUT=build/signoff_z5``: passes at both levels; the top's worst is VDD Metal5 at
  69% of the bar (0.965 mA/um at 2,097.3, 798.2 um, beside a tap), VSS Metal1 45%, VSS TopVia1 43%.
- ``make scan-shift SIGNOFF_OUT=build/signoff_z5``: passes; 26,797 scan flops, all on chains; partition
  chains of 1,501 or 1,502 flops, top chains of 658, 674, 674, 674 and 97 (tck, 96 cycles).
- ``make reset4`` on run Z5's final netlist with partition run T10's: passes.
- ``make maps CLUSTER_SIGNOFF=build/signoff_z5/chdec_cluster``: the maps of both rails of the top are in
  ``maps_z5/chdec_cluster``, with the worst point of each rail and layer of both levels in
  ``maps_z5/worst.csv``. The top's worst static drop is 6.55 mV (0.546%) on each rail, VDD in the south
  strip below the middle channel and VSS in the north strip; its worst current density is VDD Metal5 at 69%
  of the bar beside the tap at x = 2,090 um.
- ``make flat-timing SIGNOFF_OUT=build/signoff_z5``: fails. In func at the slow corner setup misses by
  0.725 ns from ``scan_in[12]`` into ``u_core3``'s scan inputs (and 0.473, 0.436 ns from ``scan_in[15]``
  and ``scan_in[14]``): the top's false path to the partitions' ``scan_in`` pins, which ``tests/scan_in``
  proves, names a pin that is no endpoint once the partition is flat, so this check times what the SDC
  excepts. The ECO's delay cell gives -0.290 ns as at the top alone. Hold misses by 0.274 ns (slow) and
  0.088 ns (fast) from ``s_axis_tlast`` and ``s_axis_tdata`` into ``u_loader``'s input registers, where the
  top alone meets hold by +0.060 ns; we have not read why. tdo comes 1.45 ns after tck's fall (10 ns
  allowed), and ``test_mode`` and ``scan_en`` free at the shift period meet by 4.68 ns.
- ``make mbist-netlist`` on both final netlists: March C- passes on all 20 SRAMs, clean (status 0000002)
  and with the two planted faults (0081006, both found), but the SRAM-pin checks report ``BIST_EN``
  changing in the same step as ``MEN`` at ``u_core1``'s ``u_llr_ram`` and ``u_ap_odd_ram``, so both runs
  count as failed; the RTL run fails the same way at its default seed. A probe that built the bench with
  Verilator's ``--x-initial-edge``, so that a reset asserted from the start would clear the flops, stopped
  at time 0 on an RTL assertion and was not kept.

Hand-off trial
==============

``make handoff HANDOFF_SIGNOFF=build/signoff_z5`` wrote 38 files from run Z5's and partition run T10's final
databases and the sign-off output above: for each level the GDS, both netlists, the pin list, the abstract
LEF, Liberty and SPEF at three corners and the SDC of three modes, and the maps of both levels with their
table. None of them is committed. The sign-off verdict that it names for the top is that of a partial run.
