=============================
Top: first whole sign-off run
=============================

We ran ``signoff run signoff/chdec_cluster.toml -j 6`` on run H of the top (``cluster_route_second.rst``),
built from the flow of commit f569f5e with the final stage of dc9c7b6 and with the views, netlist and GDS of
partition run I. The first attempt stopped in Yosys on the final netlist (``Failed to detect width for
identifier \tie_split_66``), since the split ties and the feedthrough buffers gave a net and an instance one
name; the final stage now renames such nets. The own checks below ran on what this run left under
``build/signoff`` with the partition's sign-off files of run I.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - result
     - figure
   * - lock, design, size, equiv, structure, crossings, rtl
     - pass
     - equivalence of the final netlist with scan_en = 0; no crossing unlisted
   * - bench, coverage, mutants
     - pass
     - 14 of 14 bench runs; mutants passed in 2,306 s
   * - placement, grid, macros, parasitics, corners, power, sdc, constrained, exceptions
     - pass
     - 271.7 mW at the workload (typical), 242.6 mW of it in the partitions
   * - slack
     - fail
     - setup met in func and mbist at every corner; hold -0.04 ns at 2 loader inputs from s_axis_tvalid;
       shift setup -0.43 ns from scan_in[20] to the TAP's tdo flop
   * - clocks
     - fail
     - tck has no tree (96 registers on one net, slew 1,093 ps); the clk groups pass port skew
   * - electrical
     - fail
     - capacitance up to 814 fF on 99 pins, slew up to 3.2 ns on 13 pins, fanout 97 on tck
   * - antenna
     - fail
     - 62 nets, up to a ratio of 430 against 200
   * - routing, lvs
     - fail
     - one VDD-VSS short on TopMetal1 at (5519.44, 151.2) um, where a strip strap overlaps a tap strap of
       the other net; LVS cannot look inside the partition until it is signed off
   * - ir
     - fail
     - 1.50% on VDD and 1.18% on VSS against 0.6%
   * - gatesim
     - fail
     - the synthesised netlist fails 9 tests from seed2; the final netlist passes all
   * - drc
     - error
     - no figure: the kernel killed one deck and two more KLayout processes for want of memory (up to 19 GB
       each) while other runs shared the 47 GB; GDS wires and cells pass
   * - levels, record
     - fail
     - the partition's run fails; no ``--record`` row for the top

Own checks on the same files:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - result
     - figure
   * - flat timing
     - fail
     - setup -1.12 ns (core 0's LLR unit into the odd crossbar), recovery -0.14 ns (reset synchroniser into
       core 3), hold -0.53 ns (scan_end_q to scan_out); tdo 2.75 ns after tck's falling edge; test_mode and
       scan_en free at the shift period meet by 5.09 ns
   * - scan shift
     - pass
     - 26,482 scan flops, all on the 21 chains
   * - MBIST
     - pass
     - clean and with both planted faults (faulty status 0081006)
   * - four-state reset
     - pass
     - 
   * - current density
     - fail
     - top Metal5 stubs to the partition pins 343% of 0.7 times the limit, VDD tap strap 120%; the script
       also stops on 40 VSS segments it cannot place on a shape

The flat-timing script first reported tdo 37 ns before the falling edge: it read the capture edge, since
OpenSTA names a launch on the falling edge ``tck'``. It also counted 46 drivers of nets without loads as
unannotated. Both are fixed; with ``TDO_LIMIT=1.0`` the script fails as it should (tdo 2.75 ns, over 1.0 ns).

A run of the DRC group alone (``--only drc -j 2``) was started after the whole run, and stopped at once with
SIGNOFF ERROR: the pending list still held a placeholder for the drc row. It has not been run again.

The top's slack at sign-off is close to what the flow predicted at global route (-0.74 ns): the feedthrough
detours through the ends were repaired on their strip parts. Flat timing is worse than the top's own run
because the partition's views came from the flow's extraction, which reads about 10% less capacitance than
sign-off's (``core_route_second.rst``).
