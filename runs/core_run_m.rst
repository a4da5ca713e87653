=========================================
Partition runs M and R: corner parasitics
=========================================

Partition run L's whole sign-off found setup 1.0 ns worse than the flow's own extraction after the ECO
(-1.41 ns against -0.38 ns), and flat timing of the L pair found paths across the partition's edge up to
1.2 ns worse than the top had seen through the partition's views. We traced both and built run M with the
fixes, and run R when run M's placement did not route.

Causes found on run L
=====================

- Sign-off extracts with maximum RC at the slow corner and minimum RC at the fast one: its SPEF for the
  slow corner carries ``*C_UNIT 1.12 PF`` and for the fast one ``0.88 PF`` on the same nominal values as
  the flow's extraction (checked net by net on run L: equal values, different unit). The flow read its
  nominal SPEF into both corners.
- The partition's timing views had no wire parasitics at all: ``abstract.tcl`` ran ``extract_parasitics``
  but never read the result into the timer (``report_net`` after it gives 0.00 wire capacitance), so every
  arc of the views of runs K and L is a wireless one, and the top balanced its tree to a wireless
  insertion delay. Written again from run L's final database by the fixed script, the slow view's clock
  tree path reads 4.16 ns against 2.52 ns in run L's view, and ld_we's pin capacitance 27.3 fF against
  1.4 fF. The views written from a placed or routed database by the placement estimate read the same
  2.52 ns, so that estimate does not reach the model either.
- Against the extraction, the placement estimate read nets under 20 fF 1.10 times short and nets over
  50 fF 1.3 times short; the global-route estimate read short nets long (0.83) and long nets short
  (1.27 to 1.30). Long nets in run L detour round the forward metric pair, which the Steiner estimate
  cannot see.
- The tree builder hung 38 clock sinks straight on branch buffers more than 60 um away, up to 822 um;
  the worst, u_llr/history[0][31], had 0.4 pF of clock wire and 575 ps of slew at the typical corner.

Changes in run M
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - kept
   * - ECO and reports read the extraction per corner with sign-off's scale
     - yes
   * - the views read the extraction, scaled for their corner
     - yes
   * - slow-corner estimates at 1.45 times the platform's capacitance (1.3 x 1.12)
     - no, taken back for run R
   * - a clock buffer beside each sink more than 80 um from its branch buffer (29 on run M)
     - no, taken back for run R
   * - the partition's outer TopMetal1 edge straps as pins (``cluster_ir_probe.rst``)
     - yes
   * - ``apm_odd_`` pins in the window's east end
     - no: see below

Run M
=====

Two placements ran side by side to global route, one with the ``apm_odd_`` pins moved west (P) and one
with them under their memory as in run L (Q). Both had the 1.45 estimate and the far-sink buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - run L
     - P
     - Q (run M)
   * - placement, setup (estimate)
     - +0.03 ns
     - -0.29 ns
     - -0.03 ns
   * - tree stage, setup and hold
     - +0.06 ns, +0.08 ns
     - -0.08 ns, +0.09 ns
     - -0.45 ns, +0.08 ns
   * - global route, first pass: overflow
     - 15
     - 189
     - 164
   * - global route, first pass: use
     - 486,271
     - 518,074
     - 503,212

P was stopped; the pin move gave global route no relief, and its overflow moved to the window's west
corner and beside the forward metric pair. Q went on as run M:

- global route after its repair: setup -1.46 ns, TNS -238 ns on the 1.45 estimate;
- detailed route: 47 min, 4 violations, as run L;
- extracted with the corner scale before the ECO: setup -1.12 ns, hold -1.00 ns (ld_wdata_q[47], an input
  port register whose clock arrived 1 ns after the mean at the fast corner);
- ECO: setup repaired to +0.10 ns within its margin; hold to -0.53 ns, left at the removal check of
  ld_we_q from rst_n (RSZ-0064). The locked legalisation of 2,280 cells (run L: 985) left one new delay
  cell over a locked cell (DPL-0033); a second, free pass mended the overlap (the flow now does this).
  4,343 nets lost their wires (run L: 1,943), and the ECO's detailed route stood at 2,595 violations
  after 11 passes, 2,060 of them Metal4 shorts, falling by about 15 a pass at 7 min a pass. We stopped it.

Run M's changes moved two things at once from run L: the placement (estimate and clock buffers) and the
ECO's view of the corners. Run R takes the placement back to run L's, so that the ECO meets the corner
scale on a placement that routes.

Run R
=====

Run R is run L's placement, tree, global route and detailed route (the figures up to the tree repeat run
L's to the picosecond, and global route again leaves 15 overflows), with the partition's new grid pins,
the corner-scaled ECO and the corner-scaled views.

A top built on run R's placed views, as CI builds it, is no guide past placement: the placed view's clock
pin carries 19.1 ns of unbuffered clock (``max_clock_tree_path``), so the top's tree balanced its groups
to 24 ns, and global route overflowed 5,609 times round the delay chains in the middle channel. We
stopped it there.

.. list-table::
   :header-rows: 1

   * - stage
     - run L
     - run R
   * - global route, first pass: overflow
     - 15
     - 15
   * - detailed route
     - 47 min, 0 violations
     - 37 min, 0 violations
   * - extracted before the ECO (run R with the corner scale)
     - setup -1.92 ns, hold -1.01 ns
     - setup -2.89 ns, hold -1.07 ns, TNS -113 ns
   * - ECO repair
     - 838 hold buffers
     - 35 buffers for slew and capacitance, 176 cells resized for setup, 836 hold buffers; setup left at
       -0.17 ns inside its 0.3 ns margin (RSZ-0062), hold at +0.09 ns
   * - ECO route
     - 1,943 nets, every pass ends at 0
     - 2,265 nets, every pass ends at 0; two antenna rounds (131 and 15 cells new or moved)
   * - extracted after the ECO
     - setup -0.38 ns, hold -0.08 ns (nominal at both corners), 11 antenna nets
     - setup -0.57 ns, TNS -17.5 ns, hold -0.07 ns (corner-scaled), 4 antenna nets

With the corner scale, the ECO sees what sign-off sees: run L's -1.41 ns at sign-off against -0.38 ns in its
ECO was the scale, and run R's ECO starts a whole 1 ns further from closure and ends 0.2 ns short of it.
The layout picture is ``core_route_r.png``.

Whole sign-off run of run R (``signoff run signoff/chdec_core.toml -j 4 --record``, flow of commit
ad08054, sign-off on commit 45e8aa9): SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing, DRC, LVS, gatesim (22 of 22), bench, coverage, mutants, equiv, crossings, structure,
       placement, grid, power, sdc, exceptions
     - pass
   * - IR drop
     - 0.85% (10.2 mV), within 1.0%, with VDD fed at the east TopMetal1 edge pin alone and VSS at the west
       one; run L, fed at every Metal5 pin, 0.38%
   * - slack
     - setup -0.57 ns (89 endpoints, u_vit/busy to u_fwd/metric[58]), the flow's ECO having read -0.57 ns;
       hold -0.067 ns (33 endpoints, fast); removal -0.13 ns (rst_n to ld_we_q)
   * - antenna
     - 4 nets, up to 309 against 200
   * - clocks
     - port skew 0.527 ns against 0.5; clock slew 540 ps at 18 pins (typical)
   * - electrical
     - slew up to 4.79 ns on 146 pins; capacitance up to 549 fF on 56 pins, placement buffers on nets round
       the forward metric pair

Not checked: the 1.45 estimate and the far-sink buffers one at a time; which of them raised the overflow.
