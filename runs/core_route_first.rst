================================
Partition: first routed database
================================

Run I takes ``chdec_core`` from the RTL of commit 14f185f through ``make -f flow/flow.mk flow-core-gds``, four
threads, on the floorplan of ``core_congestion.rst`` (probe b19) with the rows one row short of the north and
south edges. Figures at placement, tree and global route are the flow's own, at the slow corner for setup and
both corners for hold, with 5% derates and 300 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - notes
   * - placement
     - -0.03
     - -0.08
     - -0.64
     - ideal clocks, before hold repair
   * - clock tree
     - +0.19
     - 0.00
     - +0.08
     - 1,690 hold buffers at a 0.1 ns margin, +1.8% area
   * - global route, before repair
     - -4.09
     - 
     - -1.21
     - 0 overflow, 4.35 m of wire
   * - global route, after repair
     - +0.03
     - 0.00
     - -0.59
     - setup repair only; hold waits for the routed database
   * - detailed route
     - -0.77
     - -38.72
     - -0.90
     - 0 violations after 10 rounds in 42 minutes, 3.42 m of wire, 353,818 vias; 15 nets break the antenna rule
   * - ECO
     - -0.35
     - -6.96
     - -0.20
     - 9 cells resized, 43 hold buffers, 5,301 nets routed again; antenna rounds of 107, 16 and 4 diodes,
       1 net left over the ratio
   * - sign-off, slowest and fastest corner of every mode
     - -0.97
     - -46.26
     - -0.13
     - recovery -0.91 ns on the rst_n tree; maximum RC at the slow corner and minimum at the fast one

The detailed-route and ECO rows are read in the ECO stage, on parasitics that OpenRCX extracted with the
flow's rules (one set for both corners). Sign-off extracts each corner with its own rules, which is why its
setup figure is worse than the ECO's.

Hold after routing. The worst hold paths are scan hops from one flop's Q to the next flop's SCD, where the two
flops hang on different leaves of the tree. The chains are stitched by location in vertical stripes, so
neighbours in a chain can stand 200 um apart across the stripe, and the tree's skew between such leaves is
0.6 to 0.9 ns on extracted wires. The ECO stage's hold repair inserted 43 buffers and stopped with RSZ-0064 at
-0.18 ns on ``u_fm0_ram/dout_q[23]`` (SCD). Ordering each stripe by nearest neighbour, or by clock leaf, is
the next fix.

Global-route hold repair was dropped from the flow: with global-route parasitics each pass legalised the
whole block again, and one run spent 25 minutes on nine passes before it was stopped.

Sign-off. The first whole run failed equivalence on 211 inputs of the a priori memories and the workload on
the final netlist. Synthesis had given one tie cell to ``scan_out[0]`` and to the memories' constant port-A
inputs, and the net kept the port's name after the chain stitching cut the port from it, so the Verilog
writer joined the last chain flop to those inputs. The final stage now renames such a net. The second run, on
commit f7be326, passes equivalence, the RTL match, crossings, the bench, power (60.7 mW) and IR drop (0.85% on
VSS against 1.0%). It also failed ``structure`` on two partition inputs that only assertions read; they are now listed under
``[[allow]]`` with their reason, and ``--only structure`` passes. What else it fails stands in
``signoff/pending``:

.. code-block:: text

   fail shorts: 1 shorts: VDD to VSS on Metal5 at 70.000 3.780 um
   fail slew/func/fast_1p32V_m40C: 4986 pins over; worst u_window_buffer/g_bank[0].g_row[12].stored[21]$_DFF_P_/RESET_B 61.45 ns (at most 2.507)
   fail setup/func/slow_1p08V_125C: -0.97137 ns (at least 0), u_window_ctrl/alpha_from_memory$_DFF_PN0_/Q to u_llr/pair_q[1][34]$_DFF_P_/D; 146 of 12754 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.90608 ns (at least 0), rst_n to u_fm0_collar/ram_a_addr[0]$_DFF_PN0_/RESET_B; 148 of 523 endpoints miss

- The short and the LVS short come from the rows moving up one row: the Metal5 straps kept their rail parity
  counted from the die edge, so a strap sits on a rail of the other net where pdngen put a via stack.
- The slew comes from one tie cell that drives the reset pins of 1,633 window-buffer flops, which have no
  reset in the RTL. ``repair_tie_fanout`` gave every load a tie of its own and raised placed utilization
  from 51.3% to 54.7%, so the fix waits for the outline.
- DRC finds 24 Metal3 minimum-area misses at the ``nbe_`` pins on the east edge, which the floorplan draws
  0.4 x 0.2 um (0.08 um2 against 0.144).
- The setup misses are the path from the window control below the FM pair to the LLR unit above it, as in
  run E, now at -0.97 ns instead of -7.56; the recovery misses are the rst_n tree from the top's 6 ns
  budget.

Not run on this database: flat timing and the top's checks. Our current-density check on the partition's
own current files fails on Metal5 at the supply pins (156% and 194% of 0.7 times the LEF limit).

The routed picture is ``core_route.png``.
