=========================================
Partition run L and the tops on K and L
=========================================

Partition run L carries two fixes that the top's runs called for, and was built by ``make`` from the
partition's synthesis (the same netlist as run K) to its views. Four trials stopped on the way; each fix
went into the flow and the run went on from the stage that changed.

Changes
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - FM1 one row (3.78 um) above FM0
     - The top's DRC found 1,288 M2.b markers a partition where the two abutted (``cluster_drc_first.rst``).
   * - supply pins at every Metal5 strap end along both side edges (68 a rail), not only in a 200 um band
     - Top run J's IR drop: the south strip's current ran 560 um down the 12 um tap straps alone. This
       deviates from the architecture, as ``doc/plan.rst`` says.
   * - a strap of its own for an SRAM supply pin that no strap crosses
     - First trial: PSM-0069, FM1's VDDARRAY! pins no longer touched FM0's. The strap must stand on the
       5 nm grid: the first one, at 780.667 um, got no via from pdngen.
   * - legalisation after hold repair, at global route and in the ECO with a reach of 2,000 x 200 um
     - Second and third trials: DPL-0036 on two cells, then on nine tie cells, in the full band under the
       even a priori memory.
   * - on DPL-0036 inside repair_antennas: legalise with that reach, then route the moved cells' nets again
     - Fourth trial: the antenna repair's own legalisation failed on one tie cell. In the ECO, the wires of
       every net on a new or moved cell go as well. The fallback ran once at global route and in both ECO
       rounds (107 and 22 cells).

Results
=======

.. list-table::
   :header-rows: 1

   * - stage
     - run K
     - run L
   * - global route overflow, before repair
     - 218
     - 15
   * - detailed route
     - 71 min, 40 violations
     - 47 min, 0 violations
   * - extracted, before the ECO
     - setup -0.33 ns, hold -0.87 ns
     - setup -1.92 ns (u_ap_odd_collar/fail), hold -1.01 ns
   * - ECO
     - 377 hold buffers, 3,844 nets, 1 h 40 min, ends at 82 violations
     - 838 hold buffers, 1,943 nets, 40 min, every pass ends at 0
   * - extracted, after the ECO
     - setup -1.63 ns, hold -0.36 ns
     - setup -0.38 ns, hold -0.08 ns, 11 antenna nets

Whole sign-off run of run L (``signoff run signoff/chdec_core.toml -j 4 --record``, commit ef97535, with
the bench that judges reset values from the second edge):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing, DRC, LVS
     - clean: no router violation or short; run K's shorts at the odd a priori memory are gone. The
       partition's run takes the SRAMs as black boxes, so the M2.b line between them is judged only by a
       top's DRC, not yet run on run L; the floorplan check finds FM1 3.78 um above FM0
   * - IR drop
     - 0.38% (run K: 0.87%), within 1.0%
   * - gatesim
     - passes, 20 of 20 runs
   * - bench, coverage, mutants, equiv, crossings, structure, placement, grid, power, sdc, exceptions
     - pass
   * - antenna
     - 11 nets on Metal3, up to 504 against 200
   * - slack
     - setup -1.41 ns (160 endpoints, u_boundary/access_write to read_pending); hold -0.09 ns; removal
       -0.09 ns on rst_n to ld_we_q
   * - clocks
     - port skew 0.525 ns against 0.5; clock slew 575 ps against 150 at 18 pins
   * - electrical
     - slew up to 5.04 ns on 110 pins; capacitance up to 503 fF on 70 pins

The layout picture is ``core_route_l.png``.

Top run K
=========

The top was built by ``make`` on partition run K's views (flow of commit 0b8991a with the top's changes
of commit 8df3b6c: output port buffers, and the ECO's wire estimate at 0.28 fF/um).

- Placement read -7.26 ns, where run J had read -0.40 ns: repair_timing stopped after 1,700 passes at
  -2.65 ns with 1,108 endpoints left, the worst of them recovery checks of the reset tree from u_rst_sync to
  u_term across the south strip. After the ECO the flow's extraction read setup -0.59 ns, hold +0.10 ns.
- Global route 0 overflow, detailed route 0 violations.
- Sign-off of timing, antenna, routing and IR (``--only timing,antenna,routing,ir``):

  - setup -0.44 ns (24 endpoints, u_core0/apd_wr_valid to u_xbar_even/b_addr[1]), recovery -1.25 ns in
    shift mode (454 endpoints, rst_n to u_term), hold +0.11 ns;
  - electrical: the 60 port buffers are in and pass; capacitance misses fell from 69 to 4 (worst
    fanout17086/X, 443 fF against 300), slew misses are 18 diode pins;
  - 4 antenna nets on Metal3 (ratios up to 684); routing clean; port skew 0.524 ns against 0.5 at 20 of 163 port
    registers, the earliest u_test/u_link_clk/snapshot[18];
  - IR 1.55% on VDD and 1.18% on VSS, as in run J, since partition K still has its pins in the band.

Our own checks on top run K with partition run K: scan shift passes (26,482 flops on 21 chains), MBIST
passes (clean 0000002, faulty 0081006), the four-state reset check passes. Flat timing fails with setup
-3.52 ns (shift) and -3.05 ns (func), from u_rst_sync/stage2 into core 3's u_boundary/read_line[2], and
hold -0.40 ns from u_rst_sync/stage2 to u_loader/s_axis_tready. Current density fails: the top's Metal5
stubs at the taps carry up to 552% (VSS) and 334% (VDD) of 0.7 times the limit, its VDD tap strap 121%, and
the partition's Metal5 at its side pins 159% and 197%.

What these runs decided:

- The reset tree is now the top's and the flat timing's worst path. One synchronised reset crosses the
  whole south strip and all four partitions within a period; the placement's repair meets it in one run
  (J) and misses by 2.65 ns in the next (K). A reset tree built like a clock tree, or a synchroniser a
  region, is the next step; the second is an RTL change and needs this report as its reason.
- Pins along the full height halve the partition's own drop; whether they cure the top's drop and the
  stubs' current density needs a top on partition L's views.

Top run L
=========

The top was built by ``make`` on partition run L's views (flow of commit ef97535), with the partition's
stages held as they were (``make -o``), since that commit's bench files change the partition's synthesis
key but not its netlist.

- Placement read -4.58 ns and the tree stage TNS -4,351 ns, again on the reset tree; global route 0
  overflow, setup -1.44 ns after its repair; detailed route 0 violations; the flow's extraction read setup
  -0.52 ns and hold -0.28 ns before the ECO and 0.00 ns and +0.04 ns after it.
- Sign-off of timing, antenna, routing, IR and LVS (``--only timing,antenna,routing,ir,lvs``):

  - setup -0.63 ns on 2 endpoints (u_loader/ld_addr[3] into u_core0), output setup -0.19 ns at
    ctl_error; hold and recovery met in every mode;
  - antenna and routing clean; LVS 10 of 11 items, the partition inside not judged;
  - electrical: every port buffered; capacitance up to 424 fF on 10 pins, slew 2.674 ns on 12 pins;
  - port skew 0.674 ns against 0.5 at 19 of 162 port registers, at the TAP link;
  - IR drop 1.13% on VDD and 0.90% on VSS (run K: 1.55% and 1.18%), still over 0.6%.

Our own checks on top run L with partition run L: scan shift, MBIST and reset4 pass. Flat timing fails
with setup -1.68 ns (shift, rst_n into core 2's u_vit/last_step[2]) and -1.41 ns (func, from
u_rst_sync/stage2 to the same flop), and hold -0.48 ns from u_rst_sync/stage2 to u_loader/s_axis_tready.
Current density fails, lower than on the K pair: the top's Metal5 stubs 454% (VSS) and 237% (VDD), its VDD
tap strap 101%, and in the partition Metal1 132% at (1127.4, 64.3) um and Metal5 103%.

The full-height pins took a quarter off the top's drop and a sixth off the stubs' density, not enough for
either limit: the current still enters at the five taps at mid height and leaves the tap straps through
the stubs there. The layout picture is ``cluster_route_l.png``.

Whole sign-off run of top run L
===============================

The top run L database had its whole sign-off run (``signoff run signoff/chdec_cluster.toml -j 4
--record``, commit 25f58b9, 2 h 11 min), with the whole run of partition run L as the partition's run. The
verdict was FAIL for one reason: the pending row for M2.b found nothing to hold, since FM1 now stands a row
above FM0. That row is gone; with it gone, every miss of the run is a pending row.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, equiv, structure, crossings, bench, placement, power, grid, routing, coverage,
       mutants, parasitics, corners, constrained, exceptions, sdc, macros, rtl, goals
     - pass
   * - antenna
     - pass: run K's 4 nets are gone
   * - drc
     - 590 rules of the main deck (the kit's extra rules left out, as configured): only
       metal1_pin_Offgrid fails, 12,288 markers inside the kit's single-port SRAM cells (a ``tool:`` row);
       M2.b, 1,288 markers a partition on runs I and J, is gone
   * - slack
     - setup -0.63 ns on 2 of 6,325 endpoints (u_loader/ld_addr[3] into u_core0, func and mbist, slow),
       output setup -0.19 ns at ctl_error; hold +0.10 ns; shift and every recovery and removal check met
   * - clocks
     - port skew 0.674 ns against 0.5 at 19 of 162 port registers, the earliest
       u_test/u_link_clk/snapshot[15] at 2.855 ns against a mean of 3.528 ns
   * - electrical
     - capacitance up to 424 fF against 300 on 10 pins (fanout17193/X, u_term/beta[12]); slew up to
       2.674 ns against 2.507 on 12 pins, antenna diodes among them
   * - ir
     - 1.133% on VDD (13.6 mV at u_xbar_even/place12975, 4330.15, 279.44 um) and 0.898% on VSS against
       0.6%
   * - lvs
     - 10 of 11 items; the partition inside is not judged while its own run fails
   * - gatesim
     - 12 of 22 runs; the ten that fail start from seed 2 with the reset synchroniser drawn at 0 (the
       ``tool:`` row)
   * - levels
     - fails while the partition's run fails

The ctl_error miss came from the legaliser: the west pins lie in the TAP region, and the port buffers of
those pins, not in the TAP's group, were moved 1.3 mm into the north strip, so that the flag's path ran
north and back down the west end through a feedthrough pair. The IR drop and the stubs' current density are
taken up in ``cluster_ir_probe.rst``.
