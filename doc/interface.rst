=========================
Decoder cluster interface
=========================

The cluster ``chdec_cluster`` takes code blocks as LLRs from the HARQ buffer on a 64-bit AXI4-Stream and
returns the decoded bits and one status word per block on a 32-bit AXI4-Stream to the MAC. Two flags go to
the modem controller, and an IEEE 1149.1 TAP reaches the memory BIST. This note gives everything that can be
seen at the ports. The decoding arithmetic is in the plan (Decoding arithmetic), and the reference model
follows it bit for bit.

Ports
=====

All ports are synchronous to ``clk`` except the TAP pins, which belong to ``tck``, and ``rst_n`` and
``trst_n``, which are asserted asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - 100 MHz decoder clock
   * - ``rst_n``
     - in
     - async
     - decoder reset, active low, released on ``clk``
   * - ``s_axis_tdata[63:0]``
     - in
     - clk
     - configuration beat or LLR beat
   * - ``s_axis_tuser``
     - in
     - clk
     - marks the configuration beat that opens a block
   * - ``s_axis_tlast``
     - in
     - clk
     - marks the last beat of a block
   * - ``s_axis_tvalid``
     - in
     - clk
     - AXI4-Stream valid
   * - ``s_axis_tready``
     - out
     - clk
     - AXI4-Stream ready
   * - ``m_axis_tdata[31:0]``
     - out
     - clk
     - decoded bits or status word
   * - ``m_axis_tuser``
     - out
     - clk
     - marks the status word
   * - ``m_axis_tlast``
     - out
     - clk
     - marks the status word, the last beat of a block
   * - ``m_axis_tvalid``
     - out
     - clk
     - AXI4-Stream valid
   * - ``m_axis_tready``
     - in
     - clk
     - AXI4-Stream ready
   * - ``ctl_done``
     - out
     - clk
     - high for one cycle after each status word that leaves
   * - ``ctl_error``
     - out
     - clk
     - high with ``ctl_done`` when that status word reports an error
   * - ``tck``
     - in
     -
     - 25 MHz TAP clock, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - in
     - tck
     - TAP mode select and data in, sampled on the rising edge
   * - ``tdo``
     - out
     - tck
     - TAP data out, changes on the falling edge and within 10 ns of it at the ports, driven low outside
       Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low
   * - ``test_mode``
     - in
     - static
     - scan test mode: clock gates open, reset synchronisers bypassed
   * - ``scan_en``
     - in
     - clk, tck
     - scan shift enable
   * - ``scan_in[20:0]``
     - in
     - clk, tck
     - scan chain inputs (chains 0 to 15 in the cores, 16 to 19 top ``clk``, 20 top ``tck``)
   * - ``scan_out[20:0]``
     - out
     - clk, tck
     - scan chain outputs

Stream handshakes follow AXI4-Stream. A beat passes in a cycle with both valid and ready high. The cluster
never waits for ``m_axis_tready`` before raising ``m_axis_tvalid``, and it holds data and sideband signals
steady while ``m_axis_tvalid`` is high and ``m_axis_tready`` low.

Input blocks
============

A block is one configuration beat with ``s_axis_tuser`` high, followed by its LLR beats with
``s_axis_tuser`` low. The last beat of the block carries ``s_axis_tlast``.

Configuration beat
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - 1:0
     - mode
     - 0 turbo, 1 Viterbi rate 1/3 tail-biting, 2 Viterbi rate 1/2 terminated, 3 undefined
   * - 14:2
     - length
     - turbo: K, the code block size in bits; Viterbi: L, the trellis steps, tail steps included
   * - 27:15
     - f1
     - QPP coefficient f1 (turbo)
   * - 40:28
     - f2
     - QPP coefficient f2 (turbo)
   * - 44:41
     - iterations
     - iteration cap, 1 to 8 full iterations (turbo)
   * - 45
     - early_stop
     - 1 enables CRC-24 early stopping (turbo)
   * - 46
     - crc_b
     - 0 selects CRC-24A, 1 CRC-24B
   * - 52:47
     - filler
     - F, the number of filler bits at the start of the block (turbo), 0 to 63
   * - 60:53
     - tag
     - returned in the status word
   * - 63:61
     -
     - ignored

The cluster checks the beat and rejects the block, with the error code given, when:

- the mode is 3 (code 1);
- turbo K is not an LTE size, that is a multiple of 8 from 40 to 512, of 16 up to 1024, of 32 up to 2048 or
  of 64 up to 6144 (code 2);
- Viterbi L lies outside 16 to 128 (code 2);
- turbo f1 is even or not below K, f2 is odd or not below K, the iteration cap is 0 or above 8, or F is not
  below K (code 3).

A cap of 0 is rejected because it would run no half-iteration, and the decisions of the block before, with
their passing CRC, would go out under the new tag.

Where a beat breaks several rules, the lowest code is reported. Fields that a mode does not use are not
checked. The QPP pair itself is not checked against the standard's table.

- With f1 odd and f2 even, core c's request goes to memory (m + c f1) mod 4 for a common m, so a pair that
  passes the checks never sends two requests to one memory. The crossbar still flags such a case, which then
  ends the block with code 7 during its first interleaved half-iteration. No configuration that passes the
  checks reaches it.
- A pair that passes the checks but is not a permutation of 0 to K-1 (K = 40, f1 = 1, f2 = 2 is one) gives
  undefined decisions and a normal status word. Nothing collides on a port.

Turbo LLR beats
---------------

A turbo block has K/4 LLR beats and one tail beat, the last. Beat n carries positions 4n to 4n+3.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - 15j+4 : 15j
     - systematic LLR of position 4n+j, 5-bit two's complement
   * - 15j+9 : 15j+5
     - parity 1 LLR of position 4n+j
   * - 15j+14 : 15j+10
     - parity 2 LLR of step 4n+j of the second encoder (interleaved order)
   * - 63:60
     - ignored

An LLR is ln(P(bit = 0) / P(bit = 1)) in units of the HARQ buffer's quantisation, from -16 to +15. The
systematic and parity 1 LLRs of the F filler positions are replaced by +15 inside the cluster.

The tail beat carries the twelve tail LLRs of the standard's trellis termination (3GPP TS 36.212, section
5.1.3.2.2) in the order of the encoders' own outputs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - 4:0, 9:5
     - x(K), z(K): first tail step of encoder 1, systematic and parity
   * - 14:10, 19:15
     - x(K+1), z(K+1)
   * - 24:20, 29:25
     - x(K+2), z(K+2)
   * - 34:30, 39:35
     - x'(K), z'(K): first tail step of encoder 2
   * - 44:40, 49:45
     - x'(K+1), z'(K+1)
   * - 54:50, 59:55
     - x'(K+2), z'(K+2)
   * - 63:60
     - ignored

Viterbi LLR beats
-----------------

A Viterbi block has ceil(L/4) LLR beats. Beat n carries steps 4n to 4n+3 in the same 15-bit slots, with the
LLRs of the code's outputs 0, 1 and 2 in place of systematic, parity 1 and parity 2. A rate 1/2 block
ignores output 2. Slots beyond step L-1 in the last beat are ignored.

Framing
-------

- A configuration beat with ``s_axis_tlast`` high, or a block whose ``s_axis_tlast`` comes before its last
  beat, ends with code 5. The next beat is expected to be a configuration beat.
- A block whose last beat lacks ``s_axis_tlast`` ends with code 6. Its last beat is taken as the end, and
  beats are discarded until the next configuration beat.
- A configuration beat inside a block ends that block with code 4 and opens a new block.
- After a rejected configuration, beats are discarded until the next configuration beat.
- Beats with ``s_axis_tuser`` low outside a block are discarded and produce nothing.

Every block that opens with a configuration beat gives exactly one status word, in the order the blocks
arrived.

Output blocks
=============

A good block gives its decoded bits in 32-bit words, then its status word. A block that is rejected or ends
early gives its status word alone.

- Turbo: the K - F decisions of positions F to K-1, the CRC-24 parity bits included.
- Viterbi tail-biting: L decisions. Viterbi terminated: L - 6 decisions, the tail left out.

Bit i of the block's output is bit (i mod 32) of word floor(i / 32). Unused bits of the last word are 0.
Data words have ``m_axis_tuser`` and ``m_axis_tlast`` low.

Status word
-----------

The status word has ``m_axis_tuser`` and ``m_axis_tlast`` high.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - 7:0
     - tag
     - the configuration's tag
   * - 8
     - error
     - the block was rejected or ended early; no data words were sent
   * - 11:9
     - code
     - 0 none, 1 mode, 2 length, 3 coefficient, iteration cap or filler, 4 configuration beat inside the block,
       5 early ``tlast``, 6 missing ``tlast``, 7 a priori memory conflict
   * - 12
     - crc_ok
     - the CRC-24 (A or B as configured) of the sent bits, parity included, is zero; turbo and Viterbi alike
   * - 13
     - stopped
     - turbo decoding stopped early on a CRC-24 pass
   * - 18:14
     - half_iterations
     - turbo half-iterations run, 1 to 16, the one that found a CRC pass included; 0 for Viterbi
   * - 20:19
     - mode
     - the configuration's mode
   * - 22:21
     - core
     - the core that decoded a Viterbi block; 0 for turbo
   * - 31:23
     -
     - 0

For a block with the error bit set, only tag, error, code and mode are set, and the other bits are 0.

``ctl_done`` is high in the cycle after a status word passes and low in every other cycle. ``ctl_error`` is
high in that same cycle when bit 8 of the word is set, and never without ``ctl_done``. Each block's status
word gives its own cycle, so two failing blocks give two cycles with both flags high. Status words that
pass in consecutive cycles hold ``ctl_done`` high for as many cycles, so the controller counts the cycles in
which ``ctl_done`` is high, not its rising edges. The flags come from registers, because the controller's
5.5 ns budget and the MAC's 4.5 ns on ``m_axis_tready`` leave no time for a path between them.

Decoding
========

Turbo blocks run the LTE turbo code (3GPP TS 36.212, section 5.1.3.2) with the QPP interleaver of the given
f1 and f2. The decoder runs half-iterations in pairs, natural order then interleaved order, up to the cap.
With early stopping on, the decisions of the previous interleaved half-iteration are checked against the
CRC-24 during every natural half-iteration from the third up to the last one that the cap allows
(2 x cap - 1). A pass ends the block after that
half-iteration, and those decisions are sent. Without a pass the decisions of the last half-iteration are
sent. Early stopping costs no cycles.

Viterbi blocks run the constraint-length 7 code of 3GPP TS 36.212, section 5.1.3.1, with generators 133, 171
and 165 (octal). Rate 1/2 blocks use the first two generators, start in state 0 and end in state 0 after six
tail steps of zero input. Tail-biting blocks run two passes over the block, keep the second and trace it
back twice, the second time from the state in which the first trace ended (the plan, Viterbi).

Viterbi blocks go to the cores in turn and may decode side by side. The turn passes to the next core with
every Viterbi configuration that passes its checks and does not itself carry ``s_axis_tlast``, whether or
not its framing later fails, and goes back to core 0 after ``rst_n`` and after MBIST. A turbo block uses all
four cores and waits until every core is free. Output always follows the order of arrival.

Shared resources
================

The order of requests that meet on one resource is fixed as follows. Each rule is checked by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - resource
     - outcome
   * - LLR memory of a core
     - the loader writes a block only once the decoding that reads the memory has ended; ``s_axis_tready``
       stays low meanwhile
   * - a priori memories, port B
     - the next turbo block's first half-iteration starts only after the output has issued its last read of
       the previous block
   * - a priori memories, hard decisions
     - a Viterbi traceback in a core waits until the output has read that core's previous decisions
   * - early stop against the half-iteration's writes
     - a pass takes effect once that half-iteration's last write has landed; the output then reads
   * - a priori memory, two cores in one cycle
     - the block ends with code 7; nothing collides on a port
   * - MBIST against traffic
     - MBIST starts only when no block is held and the output has drained, else MBIST_STATUS shows busy and
       nothing starts; while it runs, ``s_axis_tready`` and ``m_axis_tvalid`` are low
   * - MBIST start against a configuration beat
     - a start first holds ``s_axis_tready`` low and only then tests for idle. A block is held from the cycle
       its configuration beat is accepted, so a beat accepted in the cycle the start arrives makes the start
       busy, the block is decoded as usual and ``s_axis_tready`` rises again. A beat offered once
       ``s_axis_tready`` is low waits until the run ends. No block is lost either way

Throughput
==========

Back-to-back 6144-bit blocks at three iterations with early stopping off leave one status word every 6,424
cycles at ``WINDOW`` = 24 (the plan, Throughput). The bench measures this as ``FIGURE block_cycles``.

TAP and memory BIST
===================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It holds no boundary-scan register, since the
cluster is a block inside the chip, so EXTEST and SAMPLE are not provided. Test-Logic-Reset loads IDCODE.
Capture-IR loads 0001.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 58

   * - instruction
     - code
     - length
     - data register
   * - IDCODE
     - 0001
     - 32
     - 0x1D3C0001 (version 1, part 0xD3C0, manufacturer field 0)
   * - MBIST_CTRL
     - 1000
     - 2
     - bit 0 start, bit 1 clear. Update-DR acts on a 1, and with both bits 1 the clear acts first.
   * - MBIST_STATUS
     - 1001
     - 25
     - read only, see below
   * - BYPASS
     - 1111 and every other code
     - 1
     - bypass

MBIST_STATUS, captured in Capture-DR:

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - 0
     - running
     - March C- is in progress
   * - 1
     - done
     - the last run finished
   * - 2
     - fail
     - the last run found a fault in some memory
   * - 3
     - aborted
     - ``rst_n`` ended the last run before it finished
   * - 4
     - busy
     - the last start found the decoder busy and did not run
   * - 24:5
     - memory_fail
     - one sticky flag a memory: core c occupies bits 5c+9 to 5c+5, in the order LLR, AP_EVEN, AP_ODD, FM0,
       FM1

A start runs March C- on all 20 memories at once: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0,
with solid backgrounds, first through port A of every memory, then through port B of the two-port ones.
Each collar skips the addresses beyond its own depth. March C- takes 20,480 ``clk`` cycles. A start that runs
lowers ``s_axis_tready`` within 20 ``tck`` cycles of its Update-DR and holds it low for 20,545 ``clk``
cycles. A start that runs clears done, fail, aborted, busy and the memory flags, and a start that finds the
decoder busy sets busy and keeps the other fields. A clear resets done, fail, aborted, busy and the memory
flags. A start or a clear while running is ignored. On exit the decoder's state is cleared, so the next block starts as after a reset.

A command crosses to ``clk`` on the ``tck`` cycles after its Update-DR, so it waits while ``tck`` is stopped.
MBIST_CTRL commands act in the order of their Update-DR, also when two DR scans follow each other straight
from Update-DR, and no spacing between two MBIST_CTRL updates is needed. A start and then a clear in the next
scan, for example, leave MBIST_STATUS at 0x0000000 while a block is held. A Capture-DR of MBIST_STATUS 20 or
more ``tck`` cycles after a command's Update-DR shows its effect. An earlier one may show any field as it was
before the command.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - reset
     - minimum length
     - why that long
     - what it clears
   * - ``rst_n``
     - 10 ``clk`` cycles
     - the handshake between ``tck`` and ``clk``, below
     - the whole ``clk`` domain: loader, sequencer, cores, output and the MBIST controller's ``clk`` side,
       which holds done, fail, busy and the memory flags. Blocks in flight are lost without status words.
       A running MBIST stops and MBIST_STATUS shows aborted. Memory contents are kept but never read before
       they are written again.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - the acknowledge of a request that ``trst_n`` cut off must have fallen before the TAP side sends again
     - the TAP controller, its instruction and data registers and the ``tck`` side of the MBIST handshake,
       with ``aborted``. A running MBIST goes on.

Both resets act asynchronously when asserted. ``rst_n`` is released on ``clk`` by a central two-stage
synchroniser, whose output clears a local two-stage synchroniser in each region of the top and in each
core (the plan, Clocks, modes and resets). Every region leaves reset on the same ``clk`` edge, two edges
after the central synchroniser releases. A region that leaves reset one edge before or after the others
loses nothing: a configuration beat taken in the first cycle reaches a core's ``ld_`` ports no sooner than
five edges later, the neighbour metric strobes follow only a half-iteration start that all four cores
receive in the same cycle, and the loader offers a block to the sequencer no sooner than two edges after
its beat.

From the second ``clk`` edge after ``rst_n`` falls until its release, ``s_axis_tready``, ``m_axis_tvalid``,
``ctl_done`` and ``ctl_error`` are low, so no beat passes. A beat may still pass at the first edge, while the
assertion crosses the reset tree, and is lost with its block. ``s_axis_tready`` rises on the fifth ``clk``
edge after ``rst_n`` rises, or on the sixth if ``rst_n`` rises too close to the first: two edges pass the
central synchroniser, two the loader's own, and one sets the ready register. So it is high at most six
``clk`` cycles after ``rst_n`` rises. A beat offered from the first cycle after the release is taken in the
cycle ``s_axis_tready`` rises. An MBIST start that ``rst_n`` cut off may still reach the MBIST controller in
the handshake's first round after the release, about 40 ``clk`` cycles later at a 25 MHz ``tck``. ``s_axis_tready`` then rises as after any reset and falls again when the start
arrives, and a configuration beat taken before that makes the start busy, as under Shared resources.

While ``trst_n`` is low, ``tdo`` is low and the TAP sits in Test-Logic-Reset. Either reset alone leaves the
start and status handshake between the two clocks consistent: a start that a reset cuts off either runs once
or not at all, and never runs twice. A status round that ``rst_n`` cuts off may give MBIST_STATUS a mix of
the status before and after the reset, and the next round gives the status after it.

The minimum length of ``rst_n`` comes from that handshake. ``rst_n`` clears the ``clk`` side's acknowledge,
and it must stay low until the TAP side has dropped any request that the cleared acknowledge answered.
Otherwise the ``clk`` side would echo the stale request after the release, and the TAP side would take the
echo as the answer to its next round and read a status from before its command. The request can stay high
at the ``clk`` side for 2 T\ :sub:`tck` + 30 ns after ``rst_n`` falls: 10 ns for the assertion to clear the
acknowledge, a crossing bound of 10 ns each way, and two ``tck`` edges for the TAP side's synchroniser and
the edge that drops the request. The ``clk`` side samples the request again on the fifth edge after the
release, no sooner than 4 T\ :sub:`clk` after it. So ``rst_n`` must last at least
2 T\ :sub:`tck` + 30 ns - 4 T\ :sub:`clk`, which is 70 ns at 25 MHz and 100 MHz. The 10 cycles leave 30 ns
for an assertion slower than one ``clk`` period or for a region released one edge early. Every flop clears
asynchronously, and the synchronisers hold every region in reset for at least four ``clk`` edges after any
pulse that clears the central one, so the pipelines and clock gates need no length of their own. With a slower
``tck`` the minimum is the rule above plus 30 ns, in whole ``clk`` cycles.

The minimum length of ``trst_n`` comes from the same handshake seen from the TAP side. ``trst_n`` drops the
request at once, and the ``clk`` side's acknowledge follows within about 90 ns: the crossing bound, two
synchroniser edges and the five-cycle echo on ``clk``, and the crossing bound back. The TAP side sends its
next request no sooner than its fourth ``tck`` edge after the release, on the acknowledge that it sampled at
the second, so 2 ``tck`` cycles leave about 30 ns.

``rst_n`` and ``trst_n`` must both be asserted after power-up. Test-Logic-Reset does not clear the ``tck``
side of the MBIST handshake, whose pending command, request and ``aborted`` only ``trst_n`` clears, and the
cluster has no power-up reset of its own.

``test_mode`` may change only while ``rst_n`` is low, and ``rst_n`` must then stay low for its minimum
length. Scan leaves any value in the synchronisers, and a region whose local synchroniser still held 1 would
otherwise run while the others are in reset, or leave reset two edges after them.
