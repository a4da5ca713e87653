=================
Integration notes
=================

These notes are for the chip team that places ``chdec_cluster`` between the HARQ buffer and the MAC. The
ports and their behaviour are in the interface note, and the implementation in the plan.

Placement and pins
==================

- The cluster is a 4.5:1 rectangle. The LLR stream enters on the north edge, the decoded stream and its
  flags leave on the south edge, and ``clk`` and ``rst_n`` enter at the middle channel of the north edge.
- ``ctl_done``, ``ctl_error``, the TAP pins and the scan pins are on the west edge.
- Signals use Metal1 to Metal5. TopMetal2 is free for the chip's supply trunks, and the cluster puts nothing
  on it.

The outline is 7,603.68 x 1,689.66 um. The pin positions below are those of the release's database (top
run Z7, release 1.0.1), as ``flow/handoff/pins.tcl`` lists them (``make handoff`` writes the full list, one row a pin, as
``chdec_cluster_pins.csv``). Positions are pin centres from the outline's lower left corner.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - layer
     - span (um)
   * - ``s_axis_*``
     - 68
     - north
     - Metal2
     - x 3,676.8 to 3,741.1
   * - ``clk``, ``rst_n``
     - 2
     - north
     - Metal2
     - x 3,801.6 to 3,816.0
   * - ``m_axis_*``
     - 36
     - south
     - Metal2
     - x 3,785.3 to 3,818.9
   * - ``ctl_done``, ``ctl_error``
     - 2
     - west
     - Metal3
     - y 250.3 to 257.9
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
     - west
     - Metal3
     - y 258.7 to 288.1
   * - ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - 44
     - west
     - Metal3
     - y 246.1 to 287.3
   * - ``VDD`` taps
     - 5
     - face
     - TopMetal1
     - x 385.52, 2,090.24, 3,794.96, 5,499.68, 7,204.40 at y 844.83
   * - ``VSS`` taps
     - 5
     - face
     - TopMetal1
     - x 399.52, 2,104.24, 3,808.96, 5,513.68, 7,218.40 at y 844.83

Taps at one height
------------------

The VDD and VSS taps of each tap strap pair stand at one height (y = 844.83 um), so a VDD trunk and a VSS
trunk on TopMetal2 cannot both cross them. This fault is open. The release 1.1 outline plan
(``runs/release_1_1_plan.rst``) gives each rail a tap height of its own, on smaller outlines that have not
routed clean.

Supply
======

- VDD and VSS each enter at five TopMetal1 taps at mid height, where the chip's TopMetal2 trunks cross the
  cluster's five TopMetal1 straps (both ends and the three channels). All ten taps must be joined.
- The cluster's static drop is held to 0.6% of the supply at its peak-load power, and the partition's to
  1.0%, so the block as a whole stays within 2% at 1.25 times that power. The chip's own drop to the taps
  comes on top.

The tap currents below are sign-off's static solution at the workload's power (281.3 mW at the typical
corner, release 1.0.1 run), with every tap held at the supply, as ``make maps`` reads them (the ``tap current``
rows of ``worst.csv``). Each rail carries 234.2 mA, and the VDD and VSS taps of a strap stand 14 um apart
at y = 844.8 um.

.. list-table::
   :header-rows: 1

   * - tap centre (um)
     - VDD (mA)
     - VSS (mA)
   * - x 385 to 404 (west end)
     - 10.02
     - 48.94
   * - x 2,086 to 2,108
     - 58.31
     - 57.52
   * - x 3,791 to 3,813 (middle)
     - 59.32
     - 59.48
   * - x 5,496 to 5,518
     - 57.95
     - 59.01
   * - x 7,200 to 7,218 (east end)
     - 48.80
     - 9.47

The three inner taps of each rail carry about a quarter of its current each, the east VDD tap and the west
VSS tap about a fifth, and the west VDD tap and the east VSS tap about a twentieth. We have not traced why
the two end taps differ. The chip's trunks should be sized for the inner taps' share.

Timing
======

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the cluster
     - modes
   * - ``s_axis_*``
     - 4.0 ns
     - ``func``, ``mbist``
   * - ``m_axis_*``
     - 4.5 ns
     - ``func``, ``mbist``
   * - ``ctl_done``, ``ctl_error``
     - 5.5 ns output
     - ``func``, ``mbist``
   * - ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 20 ns
     - all
   * - ``scan_in``, ``scan_out``
     - 20 ns in ``shift``, 5.0 ns otherwise
     - all
   * - functional pins in ``shift``
     - 20 ns
     - ``shift``

Budgets count from the mean clock arrival at the cluster's port registers. Drivers are sg13g2_buf_2 and loads
20 fF. ``tdo`` changes on the falling edge of ``tck``, as IEEE 1149.1 requires, and its 20 ns output budget
counts from that falling edge. The tester or the chip's TAP controller samples it on the next rising edge.

``clk`` and ``tck`` are asynchronous. ``rst_n`` is synchronised inside the cluster, and ``trst_n`` acts only on
the TAP and the ``tck`` side of the MBIST handshake. Their minimum lengths are in the interface note.

Test
====

- Scan: 21 chains of muxed-D flops, chains 0 to 15 through the four cores, 16 to 19 in the top's ``clk``
  domain and 20 in its ``tck`` domain. Shift runs at 25 MHz with ``test_mode`` and ``scan_en`` high. The
  lengths below are those that ``make scan-shift`` shifted through top run Z7's final netlist with partition
  run T10's (26,804 scan flops, all on chains; release 1.0.1 run).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
     - shift cycles
   * - 0 to 15 (``scan_in[0]`` to ``scan_in[15]``, four a core)
     - ``clk``
     - 1,501 or 1,502 (0, 4, 8 and 12: 1,502)
     - as the length
   * - 16 to 19
     - ``clk``
     - 658, 676, 676, 673
     - as the length
   * - 20
     - ``tck``
     - 101
     - 100

- ``rst_n`` and ``trst_n`` must both be asserted after power-up. ``test_mode`` may change only while
  ``rst_n`` is low, and ``rst_n`` must then stay low for at least its minimum length, because scan leaves
  the reset synchronisers in any state. Scan does not cover the release path of ``rst_n`` between the
  synchronisers.
- Memory BIST: through the TAP, instruction MBIST_CTRL, then poll MBIST_STATUS. A run holds
  ``s_axis_tready`` low for 20,545 ``clk`` cycles, or 205.45 us at 100 MHz. It starts only when the decoder
  is idle.

The TAP's instructions (4-bit register, IDCODE after Test-Logic-Reset; the interface note, TAP and memory
BIST, gives the fields):

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1D3C0001
   * - MBIST_CTRL
     - 1000
     - 2 bits: bit 0 start, bit 1 clear
   * - MBIST_STATUS
     - 1001
     - 25 bits: running, done, fail, aborted, busy, then one flag a memory
   * - BYPASS
     - 1111 and every other code
     - 1 bit

The MBIST procedure, as ``tests/mbist`` runs it on both final netlists (release 1.0.1 run):

1. Hold ``rst_n`` low for at least 10 ``clk`` cycles with ``clk`` running, release it, and hold ``trst_n``
   low for at least 2 ``tck`` cycles. Five TMS highs can take the place of ``trst_n`` only once ``trst_n``
   has been asserted since power-up.
2. Load MBIST_CTRL and shift 01 (start); Update-DR starts March C- on all 20 memories at once, port A of
   every memory, then port B of the eight two-port ones.
3. Load MBIST_STATUS and read it until running is 0 and done is 1. On fault-free memories it reads
   0x0000002 (done); the bench's two planted faults (core 1's AP_ODD port B, core 2's FM1 port A) read
   0x0081006 (done, fail, and the flags of those two memories). Both runs read done 208.0 us after the start.
4. Shift 10 (clear) into MBIST_CTRL before the next run.

Reset minimum lengths: ``rst_n`` 10 ``clk`` cycles, ``trst_n`` 2 ``tck`` cycles (the interface note, Resets,
gives the reasons and the rule for a slower ``tck``).

Hand-off
========

``make handoff`` writes the views for chip integration into ``build/handoff``, from the final databases of
both levels and the sign-off runs on them. ``MANIFEST.csv`` lists every file with its level, kind, corner,
mode or rail, size and SHA-256. The target builds no database: it fails on a missing input, and when a
sign-off report records another database or GDS than the one handed off. ``HANDOFF_BUILD`` names another
build folder, and ``HANDOFF_LEVELS`` one level alone.

.. list-table::
   :header-rows: 1

   * - files (``LEVEL`` is ``chdec_core`` or ``chdec_cluster``)
     - content
   * - ``LEVEL.gds``
     - the flow's final GDS; the cluster's holds the partition's
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - netlists without and with supply pins; cells without a signal pin (fill) are left out, as in sign-off's
       own netlists
   * - ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - abstract with every layer up to TopMetal1 blocked, and timing models written with ``test_mode`` at 0
       and the clocks alone
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - sign-off's extraction (the views sessions' own where sign-off made none), with its capacitance scale
       (1.12 slow, 0.88 fast) in the unit line
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - the constraints of each mode as OpenSTA resolves them on the final netlist
   * - ``maps/LEVEL/RAIL.drop.png``, ``maps/LEVEL/RAIL.density.png``, ``maps/worst.csv``
     - static drop and current density of each rail, and the worst point of each rail and layer

Port budgets in the SDC count from one register of the level, the one whose clock arrival is nearest the
mean of all its registers at all three corners. Loads are in the Liberty's unit (pF).

The maps are drawn by ``make maps`` from sign-off's solver files at the workload's power, the peak load. The
1.25 margin is already in the levels' limits of 1.0% and 0.6%. The drop scale runs from 0 to the level's
worst drop, with the limit marked. The density scale runs to 70% of the technology LEF's DC limit, and a
segment above it is white. Each map shows sign-off's feed points: the partition's TopMetal1 edge strap, and
the cluster's five taps of each rail.

What stays open
===============

Both levels passed sign-off at release 1.0.1, but the cluster's GDS breaks the kit's TopVia1 width and space
rules at the partitions' west and east edges and the antenna rule on 53 nets across the partitions' edges
(``runs/layout_faults_1_0_1.rst``). Release 1.0.1's GDS is not for integration; the mended flow has not yet
been built to GDS. What the chip team should know besides:

- Margins are thin in places: hold +0.047 ns at the fast corner inside the cluster's test logic,
  setup +0.017 ns inside the partition, and the partition's SRAM pins within 2% of their slew and load
  limits.
- The cluster's DRC leaves out the kit's extra rules, as a release run of a design this size does, and takes
  the partition as a black box judged by its own run; ``make kit-drc`` runs the full deck only on windows
  across the partitions' west and east edges, and the chip's full-deck DRC over the cluster has not been
  run.
- The views' antenna areas leave out the wires inside the partition and the SRAMs. A chip route into the
  cluster's ports meets port buffers, not partition pins, but the chip's own antenna check should count the
  cluster's GDS, as ``make antenna-strict`` does.
- The end taps of each rail carry unequal currents (the table above); we have not traced why.
- The VDD and VSS taps stand at one height, where the chip's two trunks cannot both cross them (Placement
  and pins, Taps at one height).
- The SRAMs' fast timing view is characterised at -55 C, while the cells are at -40 C.
- Scan does not cover the release path of ``rst_n`` between the synchronisers, and ``test_mode`` may change
  only while ``rst_n`` is low.
- An MBIST start waits for the sequencer's idle flag, which does not include the cores' functional memory
  enables; after the reset in the procedure above every such enable is low (``doc/verification.rst``).
