=====================
Decoder cluster plan
=====================

The cluster decodes LTE turbo code blocks of K = 40 to 6144 bits on four cores in parallel, and
constraint-length 7 Viterbi blocks with one block a core. It is built in IHP SG13G2 at 100 MHz as two levels:
the partition ``chdec_core``, hardened once and placed four times (``u_core0`` to ``u_core3``, west to east),
and the top ``chdec_cluster``. The top holds the loader, the sequencer, the QPP address generators, the even
and odd a priori crossbars, the CRC-24 early stopping, the termination metrics, the output packer, the MBIST
controller and the TAP. What is seen at the ports is in the interface note.

Decoding arithmetic
===================

The reference model (``model/``) and the RTL follow this section bit for bit.

Trellis and branch metrics
--------------------------

The constituent code is LTE's 8-state recursive code. The state is s = 4 s1 + 2 s2 + s3, s1 being the most
recent register. An input bit u gives the feedback a = u xor s2 xor s3, the parity p = a xor s1 xor s3 and
the next state 4 a + 2 s1 + s2. A tail step takes u = s2 xor s3, so that a = 0.

For trellis step k the decoder forms A = Ls + La and B = Lp, where Ls is the systematic LLR, La the a priori
value and Lp the parity LLR. The branch metric of a transition with input u and parity p is

    g = (u = 0 ? A : 0) + (p = 0 ? B : 0)

All LLRs are ln(P(0) / P(1)), so a larger metric is more likely.

Forward and backward metrics
----------------------------

Metrics are exact integers, kept as the seven differences m(s) - m(0) for s = 1 to 7. The forward metric
obeys alpha(k+1, s') = max over s of alpha(k, s) + g(k, s, s'), and the backward metric
beta(k, s) = max over s' of g(k, s, s') + beta(k+1, s'). The hardware takes two trellis steps a cycle
(radix 4) and normalises to state 0 after each pair. Because normalising subtracts one value from every
state, the differences are the same as in exact arithmetic.

With Ls, La and Lp at most 16, 31 and 16 in magnitude, every state is reached from every other within
three steps, so a difference is at most 3 (47 + 16) = 189 in magnitude. Nine bits hold it with no saturation. The model
checks this bound on every metric it forms.

Three start values are used:

- known state 0: 0 for state 0 and -128 for the others;
- equal: all 0;
- termination: beta(K, s) is the sum of the branch metrics of the three tail steps from s to state 0, with
  La = 0 and the tail LLRs of the order's encoder, minus the same for s = 0.

A posteriori value, extrinsic and decision
------------------------------------------

    L(k) = max over (s, s') with u = 0 of [alpha(k, s) + g(k, s, s') + beta(k+1, s')]
         - max over (s, s') with u = 1 of [alpha(k, s) + g(k, s, s') + beta(k+1, s')]

    Le(k) = L(k) - A(k)

The stored extrinsic is sat31(floor(3 Le / 4)), limited to -31 to +31. The hard decision is 1 when L(k) < 0
and 0 otherwise.

Segments, windows and boundary metrics
--------------------------------------

The block is split into four segments of S = K/4 steps. Core c holds positions cS to cS + S - 1 and works in
local steps k = 0 to S - 1 in both orders. Since K is a multiple of 8, S is even, and radix-4 step t covers
local steps 2t (even position) and 2t + 1 (odd position), t = 0 to T - 1 with T = S/2.

A window is ``WINDOW`` = W radix-4 steps. The segment has nw = ceil(T / W) windows, the last one possibly
shorter. The forward recursion runs through the whole segment. The backward recursion of window w starts at
the window's end, radix-4 step min((w + 1) W, T), and walks down to its start, wW.

- Forward start, at local step 0: core 0 takes known state 0. Another core takes the forward metric that its
  west neighbour sent in the previous half-iteration of the same order, if that order's valid flag is set,
  and equal metrics otherwise.
- Backward start of the last window: core 3 takes the termination metric of the order's encoder. Another core
  takes the backward metric that its east neighbour sent in the previous half-iteration of the same order if
  valid, and equal metrics otherwise.
- Backward start of window w < nw - 1: the backward metric saved at boundary w + 1 in the previous
  half-iteration of the same order if valid, and equal metrics otherwise.
- When the backward recursion of window w reaches its start, the metric there is saved as boundary w of this
  order (w >= 1), or sent to the west neighbour (w = 0).
- The forward metric at local step S is sent to the east neighbour.
- A received metric is held and committed at the end of the half-iteration, so it is used in the next
  half-iteration of that order whatever the block size. Saved metrics of an order are read before they are
  overwritten in the same half-iteration, so they too come from the previous one of that order.
- Each order has a valid flag, cleared by a turbo configuration and set at the end of the block's first
  half-iteration of that order.

Half-iterations
---------------

Half-iteration h = 1, 2, ... runs the natural order when h is odd and the interleaved order when h is even,
up to twice the iteration cap. The cap is 1 to 8. A cap of 0 would run no half-iteration and leave the
previous block's decisions in the a priori memories, so the configuration check rejects it with those
above 8.

- Natural: local step k of core c uses Ls and Lp (parity 1) of position p = cS + k and La = the extrinsic
  stored for p. The first half-iteration of a block uses La = 0. It stores the extrinsic and Ls for p.
- Interleaved: local step k of core c uses Lp = parity 2 of interleaved step cS + k, and Ls and La stored for
  position pi(cS + k), where pi(x) = (f1 x + f2 x^2) mod K. It stores the extrinsic and the hard decision for
  pi(cS + k).
- Early stopping, when enabled, checks at each natural half-iteration h >= 3 the stored hard decisions of all
  K positions in natural order, that is those of half-iteration h - 1. Every natural half-iteration up to
  the cap is checked, so a cap of 8 checks at h = 3, 5, ..., 15. The block passes when the CRC-24
  remainder of the K bits (first bit first, register starting at zero) is zero. It then ends after
  half-iteration h, with the decisions of h - 1.
- Otherwise the block ends after the last half-iteration, with its decisions.

The QPP keeps parity, so an even position maps to an even position. Because pi(x + cS) - pi(x) is a
multiple of S, the four cores at local step k use the same local position pi(k) mod S in four different
memories for a valid pair. The memory of core c's request is floor(pi(cS + k) / S).

Viterbi
-------

The state is the last six input bits, most recent first. Input u and state s form the 7-bit register
r = 64 u + s, and output i is the parity of r and Gi, with G0 = 133, G1 = 171 and G2 = 165 (octal). The
next state is floor(r / 2). The branch metric is the sum over the code's outputs of (c_i = 0 ? L_i : 0).

- Path metrics are exact: m(k+1, n) = max over the two predecessors. Next state n has predecessors
  (2n mod 64) and (2n mod 64) + 1. The decision bit is 1 when the second is strictly larger.
- Terminated rate 1/2: start in known state 0 (0 for state 0, -160 for the others), run L steps, and trace
  back from state 0. The first L - 6 decisions are the output.
- Tail-biting rate 1/3: pass 1 starts from all zero and pass 2 from pass 1's final metrics. The survivors
  of pass 2 are traced twice. The first trace starts from the state with the largest metric after pass 2
  (the lowest index on a tie), writes nothing and only finds the state at step 0. Because a tail-biting
  path starts and ends in the same state, the second trace starts at step L from that state and writes
  all L decisions, which are the output.
- The traceback's bit for step k is the most recent input bit of the state at step k + 1.

A single trace from the best final state leaves the last bits almost unprotected. In the all-zero rate 1/3
codeword with every LLR at +8 except the last step's three at -1, the state whose last bit is 1 shares its
predecessor with state 0 and differs only in that step's three code bits, so it ends 3 ahead and the last
bit comes out 1. The second trace starts in state 0 and returns all zeros.

Path metric differences stay below 512 in magnitude (six steps of at most 48, or the 160 of the start plus
six of 32), so the hardware keeps them in 11-bit modular arithmetic and compares by the sign of the
difference.

Partition contract
==================

The partition's ports are grouped by prefix. Every partition output comes from a register and every input
goes to a register. The four cores run turbo blocks in lockstep, so the top follows core 0's strobes.

A priori read stream
--------------------

In each half-iteration, after ``seq_hi_start``, the core raises ``apd_rd_req`` for T consecutive cycles, one
a radix-4 step in the order t = 0, 1, ..., T - 1. The top answers each request exactly ``AP_RD_LATENCY``
(8) cycles later with ``apd_rd_valid`` and the extrinsic and systematic values of the step's even and odd
positions. In the natural order they come from the core's own memories at address t. In the interleaved
order the top reads address floor((pi(2t) mod S) / 2) of the even memories and floor((pi(2t+1) mod S) / 2)
of the odd memories, and steers the four memories' data to the cores. In the first half-iteration of a block
the top reads nothing and answers with zeros.

A priori write stream
---------------------

The core raises ``apd_wr_valid`` T times in a half-iteration, carrying the extrinsic, the systematic value
and the hard decision of the step's even and odd positions, in window-reversed order: for w = 0 to nw - 1,
t from min((w + 1) W, T) - 1 down to wW. The top maps the n-th write to its address and memory as for reads
and writes port B with a bit mask: extrinsic and systematic value in the natural order, extrinsic and hard
decision in the interleaved order. ``seq_hi_done`` follows the last write by one cycle.

A priori memory word
--------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - extrinsic
   * - 10:6
     - systematic LLR copy
   * - 11
     - hard decision
   * - 31:12
     - unused, written 0 by MBIST only

Memory requests on ``apm_`` ports return their data ``APM_RD_LATENCY`` (3) cycles after the request is at the
core's input.

LLR memory map
--------------

Words 0 to 383 hold the channel LLRs, four positions a word as in the LLR beat. Words 384 to 447 hold the
saved backward metrics of the natural order and 448 to 511 those of the interleaved order, boundary w at
base + w. A Viterbi block uses words 0 to ceil(L/4) - 1.

Viterbi in a core
-----------------

``seq_vit_start`` starts the block loaded in the core's LLR memory. The core writes the L (or L - 6) decisions
into the hard-decision bits of its own a priori memories through port B, step k at address floor(k / 2) of
the even memory for even k and of the odd memory for odd k, only while ``seq_tb_allow`` is high, and pulses
``seq_vit_done`` after the last write.

Boundary metrics
----------------

``nbe_alpha`` of core c connects to ``nbw_alpha`` of core c + 1, and ``nbw_beta`` of core c + 1 to ``nbe_beta``
of core c, each with its valid strobe. Core 3's ``nbe_beta`` carries the termination metric of the running
order, held for the whole half-iteration. Metrics are seven 9-bit differences, state 1 in bits 8:0.

Blocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``chdec_loader``
     - takes the input stream, checks configurations and framing, realigns turbo beats to the four segments,
       forces filler LLRs and writes the cores' LLR memories
   * - ``chdec_seq``
     - keeps the blocks in arrival order, grants loads, runs half-iterations and Viterbi starts, decides
       early stops and hands blocks to the output
   * - ``chdec_qpp``
     - one read and one write address a cycle, and each core's memory index, computed incrementally
   * - ``chdec_xbar``
     - even and odd 4x4 a priori crossbars, data only, with a conflict flag
   * - ``chdec_stop``
     - CRC-24 of the hard decisions read in a natural half-iteration, four segments combined
   * - ``chdec_term``
     - termination metrics of both encoders from the tail beat
   * - ``chdec_output``
     - reads the decisions, packs 32-bit words, computes the output CRC-24 and the status word
   * - ``chdec_test``
     - TAP, MBIST controller and the handshakes between ``tck`` and ``clk``
   * - ``chdec_core``
     - branch metrics, forward and backward recursions, window buffer, LLR unit, window control, boundary
       metrics, the Viterbi unit, five SRAMs and their MBIST collars

Memories
========

Each core holds five SRAMs of the kit, each behind a wrapper that registers its output at the pin row.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - instance
     - macro
     - use
   * - LLR
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - channel LLRs, four positions a word, then the saved backward metrics
   * - AP_EVEN, AP_ODD
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - a priori word of each even or odd position; port A reads, port B writes or reads for the output
   * - FM0, FM1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - forward metrics of alternate windows, or Viterbi survivors of steps 0 to 63 and 64 to 127

Word budgets at K = 6144, so S = 1536 and T = 768:

- LLR memory: 384 channel words, and ceil(768 / W) - 1 saved boundaries an order in 64 words, which holds for
  every W from 13 up. At W = 24 that is 31 of 64 words an order.
- A priori memories: 768 of 1024 words.
- FM memories: W words a window, 24 of 64 at W = 24 and at most 48.
- Viterbi survivors: 128 steps of 64 bits in FM0 and FM1.

Slow-corner clock-to-output of the SRAMs is 7.4 ns (1024x32), 6.4 ns (512x64) and 5.2 ns (64x64), 7.77,
6.72 and 5.46 ns with the 5% late derate, which leaves 1.63 ns at most for the wire to the capture register
of a 1024x32 after 0.3 ns of uncertainty and about 0.3 ns of setup time. So no logic stands between an SRAM
output and its register. SRAM clocks may arrive early, which also eases the
slow-corner hold of their inputs (up to 1.38 ns on a two-port address, 1.22 ns on its data). A_DLY and B_DLY
are tied to 1.

Throughput
==========

Back to back at K = 6144 and three iterations:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - configuration beat, 1536 LLR beats, tail beat
     - 1538
   * - one half-iteration: T = 768 steps, W = 24 of backward lag, 16 of pipeline at the partition edges,
       the crossbar and the memories
     - 808
   * - six half-iterations
     - 4848
   * - output of the previous block, 4 bits a cycle a core on both ports of both memories
     - overlapped with the load (1536)
   * - total
     - 6386

At W = 48 a half-iteration takes 832 cycles and the block 6530, still below the 7,000 of the requirement.

We set W = 24. The first synthesis of the partition (the core's unit synthesis in Yosys) gave 27,758 cells at W = 32, of which the window buffer
took 3,853, and every W in the allowed range leaves the partition above the requirements' estimate of 18,000
cells. The smallest window comes nearest.

.. list-table:: Planned size from the flow's synthesis at W = 24 (release 1.0 build)
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - requirements' estimate
     - flow's synthesis
     - without buffers and ties
   * - ``chdec_core``
     - 18,000
     - 40,384
     - 37,312
   * - ``chdec_cluster`` own
     - 12,000
     - 16,239
     - 15,101

The unit synthesis gave about 26,800 cells a partition at W = 24. The flow's synthesis maps for area against
the slow corner, and its scan flops, clock gates and the collars' registers come in as separate cells. The
limits' ceilings (36,000 a partition without buffers, 24,000 at the top) stand above both.

The bench's workload run measures 6,424 cycles a block at W = 24 (``test=workload``, runs/runs.rst). The
difference from the count above is the write pipeline at the top and the loader's few cycles a block, one of
them for the register stage of the loader's writes above each core. The
LLR memory is loaded only between blocks, so load and decoding do not overlap. Early stopping costs no cycles
because the check reads the decisions with the a priori values.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - tck
     - case analysis
     - use
   * - ``func``
     - 10 ns
     - 40 ns
     - test_mode 0, scan_en 0
     - decoding
   * - ``shift``
     - 40 ns
     - 40 ns
     - test_mode 1, scan_en 1
     - scan shift from the tester
   * - ``mbist``
     - 10 ns
     - 40 ns
     - test_mode 0, scan_en 0, MBIST enable register 1
     - March C- through the SRAM BIST ports

``clk`` and ``tck`` are asynchronous. Start and clear cross from ``tck`` to ``clk`` and the status back through
two-flop synchronisers, and every path between them is bounded to one ``clk`` period. Uncertainty is 300 ps
for setup and 50 ps for hold on both clocks, with 5% derates early and late.

``tdo`` changes on the falling edge of ``tck``, as IEEE 1149.1 requires. Its 20 ns output budget counts
against that edge. In addition, ``tdo`` must follow the falling edge of ``tck`` at its port within 10 ns at
the slow corner, so that at least 10 ns remain for the receiver before the rising edge that samples it.
Our own timing script checks this limit in every mode.

``rst_n`` is asserted asynchronously and released on ``clk`` in two steps. The central synchroniser
``u_rst_sync`` releases it first, and its output clears a local synchroniser in each region of the top and
in each core, which releases that region two edges later. Every synchroniser has two flops, its first stage
samples 1, and ``test_mode`` bypasses it, so in scan the tester's ``rst_n`` reaches every flop. Only the seven
arcs from the central output to the local synchronisers cross the cluster within a cycle, instead of one
synchronised reset reaching some 60,000 flops across 7.6 mm. Each local synchroniser stands at its
region's mean clock arrival, the south one in the middle of the strip, and the seven arcs are timed as
``clk`` paths with recovery and removal.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - region
     - synchroniser
     - what it resets
   * - north strip
     - ``u_north_rst_sync``
     - the loader ``u_loader``, the load stages ``u_load_stage0`` to ``u_load_stage3`` and the block-end
       register ``end_valid``
   * - south strip
     - ``u_south_rst_sync``
     - ``u_seq``, ``u_qpp``, ``u_xbar_even``, ``u_xbar_odd``, ``u_stop``, ``u_term`` and ``u_output``
   * - west end
     - ``u_west_rst_sync``
     - the ``clk`` side of the test logic ``u_test`` (``u_link_clk`` and ``u_mbist``) and the chain-end flops
       ``scan_end_q``
   * - each core
     - ``u_rst_sync`` in ``chdec_core``
     - everything in the partition; the partition's ``rst_n`` pin clears this synchroniser alone

``trst_n`` resets only the TAP and the ``tck`` side of the MBIST handshake. Clock gates (sg13g2_slgcp_1,
test enable from ``test_mode``) stop the Viterbi unit in turbo mode, the backward and LLR units in Viterbi
mode, the MBIST collars outside MBIST and the decoder units during MBIST.

Scan is full and uses muxed-D flops: four chains in each core, four ``clk`` chains and one ``tck`` chain in the
top, 21 in all, stitched by location after placement. Each core's chain ends in a top-level flop beside the
west pins, so ``scan_out`` never carries a path across the cluster. Scan does not cover the release of
``rst_n``: in capture the synchronisers' second stages and the bypasses' functional inputs are never seen, so
a slow or open arc from the central to a local synchroniser escapes production test.

Floorplan
=========

The cluster is a 4.5:1 rectangle between the HARQ buffer to the north and the MAC to the south. The four
cores sit in a row with 30 um channels and ends of about 407 um, between a north strip for the loader and a
south strip for the sequencer, the QPP generators, the crossbars, the CRC, the output and, at the west end,
the TAP and MBIST controller. LLR input pins are on the north edge, output pins on the south edge and test
and flag pins on the west edge. The loader's writes reach each core through a register stage of its own,
placed in the north strip above that core, because top run L missed setup by 0.63 ns where one cycle spanned
the strip. The loader's block end is delayed by the same cycle, so no core starts a Viterbi block before its
last write has landed.

The south strip is sized by the crossbar's worst cut. All four data streams of both parities can cross the
middle channel in one cycle (K = 6144 maps core 0 to memory 3). Routed, the cut at the middle channel holds
about 850 wires with the broadcasts, against about 1,100 free Metal3 and Metal5 tracks in the 300 um strip.
The north strip is 121 um, sized by the wires that gather at the channels' north mouths.

Inside a core, the two a priori memories stand at the south edge in R0 with their pins facing south over a
register and routing channel of 79.4 um, since only the top's crossbar and output reach them. Cells stand only
in the 19 um band next to the pin rows, where the wrappers' and collars' registers sit. A placement blockage
keeps the rest of the channel for the wires between the collars, the ``apm_`` pins and the window, since logic
placed there would reach the units north of the memories over them, where only Metal5 is free. A pin
window of at least 60 um between them carries the ``apd_``, ``seq_``, ``cfg_`` and ``bist_`` ports north to the
decoder units. The LLR memory stands at the north edge beside the ``ld_`` pins. FM0 (R0) and FM1 (MX) sit
back to back in the middle with the recursion and LLR units on both pin sides. No macro is rotated, and
``nbw_`` and ``nbe_`` pins face each other across the channels.

Every SRAM has a 5 um keep-out for rows. The rows stop one row short of the north and south edges, so that
the edge rails and their via stacks stay inside the die, and with them the obstruction of the partition's
abstract.

The partition's outline follows from the first synthesis: standard cells fill 52% of the core area outside
the SRAM footprints (halos included). The cluster's outline then follows from the partitions, the strips and
the 4.5:1 ratio. Its height is the partition's and the strips' in whole rows of 3.78 um, and its width is
4.5 times that on the 0.48 um site grid. The ends take up the rest of the length. They carry the wires
between the strips (44 at the west end and 59 at the east end on top run Z6) and no cells.

.. list-table:: Outlines (x from the west edge, y from the south edge)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - partition
     - 1,674.72 x 1,270.08 um, 3,489 sites by 336 rows
   * - cluster
     - 7,603.68 x 1,689.66 um, 12.848 mm2
   * - north and south strips
     - 120.96 and 298.62 um
   * - channels
     - 30.0 um
   * - ends
     - 407.52 um west, 407.28 um east
   * - partitions' lower left corners
     - x 407.52, 2,112.24, 3,816.96 and 5,521.68 um at y 298.62 um, 1,704.72 um apart

Two faults of this outline are known and open on release 1.0 (rows 31 and 32 of the review table in
``doc/design_review.rst``):

- A 30 um channel is 62.5 sites, so ``u_core1`` and ``u_core3`` stand half a site off the top's site grid
  (at 4,400.5 and 11,503.5 sites), and their pins lie between the top's Metal2 and Metal4 tracks.
- The VDD and VSS taps of each tap strap pair stand at one height (Power grid and IR drop). The chip's
  TopMetal2 trunks run east to west, so a VDD trunk and a VSS trunk cannot both cross them there.

The release 1.1 outline plan (``runs/release_1_1_plan.rst``) removes both on smaller outlines, which have
not routed clean.

Power grid and IR drop
======================

Signals use Metal1 to Metal5 at both levels, the grids Metal5 and TopMetal1, and TopMetal2 belongs to the
chip. Each core has Metal1 followpins, Metal5 horizontal straps that also cross the SRAMs and join their
Metal4 supply pins, TopMetal1 vertical straps and 30 um TopMetal1 straps a rail along its east and west
edges, VSS outermost on the west edge and VDD outermost on the east edge. Its supply pins are the Metal5
straps' ends on both side edges, along the full height, and all four TopMetal1 edge straps, so that the
partition's own IR run feeds each rail at both edges, as the top does. Where an SRAM reaches a side edge,
the rail fed there has one more Metal5 strap between each two of its straps, out to the inner edge strap.

The top has a 12 um TopMetal1 tap strap a rail in each channel and 15 um outside each end partition, VDD
west of the centre line and VSS east of it. Each tap strap joins the partition edge strap of its net beside
it by 20 um TopMetal1 bridges every 40 um, and Metal5 stubs run from it to the partitions' Metal5 pins on
the other edge; no stub stands within 25 um of the taps' height. The north strip has its own Metal1, Metal5
and TopMetal1 grid. In the south strip two TopMetal1 trunks of seven rows, VDD above VSS, run along its
top edge, join their tap straps directly and cross the other rail's tap straps on Metal5 jumpers; they
replace the strip's Metal5 straps.

The architecture put the partition's supply pins in a band of about 200 um at the taps' height, on Metal5
alone, and the top's tap straps at the ends' centres. We deviate from it in three ways, each for the
top's IR drop and current density (run record "Top IR drop and stub current density: probes on run L"):

- pins along the full height: on top run J the south strip drew its current 560 um down the 12 um tap
  straps alone;
- the outer edge straps as TopMetal1 pins joined to the tap straps: a tap fed the one or two Metal5 stubs
  next to it, up to 454% of the density limit;
- the south strip's trunks: its crossbars drew their current over up to 850 um of Metal1 rails and 4 um
  Metal5 straps.

Sign-off feeds the partition's own IR run at its highest-layer pins, the four TopMetal1 edge straps, so
each rail enters at both side edges, as it does at the top, though without the Metal5 stubs. VDD and VSS
each enter the cluster at five taps where the chip's TopMetal2 trunks cross the top's tap straps at mid
height.

Static drops of the two levels add, and their sum must stay within 2% at 1.25 times the peak-load power. We
give 1.0% to the partition, whose grid spreads its own current from the edge pins, and 0.6% to the cluster,
which carries that current from the taps to the partition pins and feeds its strips, since
(1.0 + 0.6) x 1.25 = 2.0. Peak load is the bench's workload run. Current density in every strap and via is
held to 70% of the technology LEF's DC limits by our own check.
