=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and got only the
requirements and the plan. Each finding below came with a failing case. The plan was then fixed, and the
last column names the bench run, flow run or check that shows the fix holding. Rows 18 to 22 come from a
second reading of the plan and were settled in the specification in the same way. Bench runs are named by
their plusargs (``signoff run signoff/chdec_cluster.toml --only bench``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The first block after reset reads never-written saved metrics, and a K = 1024 block after a
       K = 6144 block starts from the other block's boundaries.
     - serious
     - A valid flag for each order, cleared by the configuration; until set, saved and received metrics
       read as equal metrics.
     - bench ``test=first_block``, bit-exact against the model
   * - 2
     - Neighbour metrics would be used in this half-iteration or the next depending on K.
     - minor
     - The receiver commits them at the end of the half-iteration.
     - bench ``test=sizes`` (K = 40, 512, 1024, 6144) bit-exact against the model
   * - 3
     - An early stop races the tail of its own half-iteration, so output reads and loader writes meet its
       last writes.
     - serious
     - A pass takes effect only after the half-iteration's last write has landed.
     - bench ``test=early_stop``, a block passing at half-iteration 3 followed at once by another
   * - 4
     - The check in half-iteration 1 reads the previous block's decisions (all zeros after MBIST), so a
       block could stop after one half-iteration with wrong bits.
     - serious
     - The check is armed only in natural half-iterations from the third on.
     - bench ``test=early_stop`` (passing block, then a noise block) and ``test=mbist`` (MBIST, then a noise
       block)
   * - 5
     - The decisions of the last iteration are never CRC-checked.
     - minor
     - The output packer computes CRC-24 on the bits it sends, for every status word.
     - bench ``test=early_stop``, block passing only in its last iteration
   * - 6
     - The output's reads meet the next block's first-half-iteration writes on port B.
     - serious
     - A block's first half-iteration starts only after the previous output has issued its last read.
     - bench ``test=mixed``, K = 6144 then K = 40 with a 2,000-cycle stall on ``m_axis_tready``
   * - 7
     - A Viterbi traceback overwrites turbo decisions that have not been sent.
     - serious
     - A per-core flag: the traceback waits until the output has read that core's decisions.
     - bench ``test=mixed``, turbo then four Viterbi blocks, with and without a stall; ``test=viterbi_queue``,
       four tail-biting blocks behind a turbo block, which must then leave at the output's pace
   * - 8
     - Beats straddle two cores when K/4 is not a multiple of 4.
     - minor
     - The loader realigns beats so that each segment starts at word 0.
     - bench ``test=sizes`` (K = 40 and 56)
   * - 9
     - Configuration and framing are trusted: an odd f2, an oversized K or a short beat count breaks the
       decoder or swallows the next block.
     - serious
     - K, f1, f2, cap, filler, Viterbi length and mode are checked; framing by ``tuser`` and ``tlast`` with
       resynchronisation; the crossbar flags two requests for one memory; one status word a block.
     - bench ``test=malformed``, each bad case followed by a good block
   * - 10
     - MBIST drives both ports of a two-port memory at one address in one cycle, and FM memories alias
       addresses 64 and up.
     - serious
     - Port A, then port B; collars skip addresses beyond their depth.
     - MBIST simulation with a port-B-only fault and a top-address FM fault (``make mbist-netlist``), on the
       RTL so far and on the final netlist once it exists
   * - 11
     - MBIST entered in mid-traffic freezes the decoder and resumes on cleared memories; ``rst_n`` cannot
       leave MBIST.
     - serious
     - MBIST starts only when idle, else busy; stream ports held; BIST_EN toggles with MEN low; decoder
       cleared on exit; ``rst_n`` aborts.
     - bench ``test=mbist`` (start during a load and during an output, ``rst_n`` during MBIST)
   * - 12
     - TDO launches on the falling edge, and a 20 ns budget against the next rising edge leaves the inside
       no time.
     - minor
     - None to the budget. TDO stays on the falling edge as IEEE 1149.1 requires, and its budget counts from
       that edge; the SDC and the integration notes say why.
     - sign-off timing of ``tdo`` in every mode
   * - 13
     - A priori memories facing north would send about 182 nets up a 60 um window.
     - serious
     - Both a priori memories in R0 with pins facing south over a 30 um channel.
     - partition global route with no overflow; floorplan check of orientations and pin sides
   * - 14
     - A 105 um south strip cannot carry the crossbar's worst cut.
     - serious
     - Addresses are broadcast and the crossbar carries data only; the south strip is about 175 um.
     - top-level global route with no overflow in the south strip
   * - 15
     - An even IR split does not close at the top.
     - serious
     - Wide TopMetal1 edge straps in the partition; limits of 1.0% for the partition and 0.6% for the
       cluster.
     - ``signoff`` ir at both levels with the five taps as sources; own current-density check
   * - 16
     - SRAM inputs fed straight from partition ports need hold padding, and early SRAM clocks break the
       port-register skew rule.
     - serious
     - Every partition input is registered; SRAMs are off port paths.
     - ``signoff`` clocks and hold of ``chdec_core``; flat timing
   * - 17
     - ``scan_out`` of the east core crosses 4.5 mm and misses the 5.0 ns budget flat.
     - minor
     - Each partition chain ends in a top-level flop beside the west pins.
     - flat timing in ``func`` and ``shift``
   * - 18
     - A tail-biting Viterbi traceback from the best final state leaves the last bits almost unchecked. The
       all-zero rate 1/3 codeword with every LLR at +8 and the last step's three at -1 decodes with its last
       bit 1.
     - serious
     - The survivors of pass 2 are traced twice: the first trace finds the state at step 0, and the second
       starts from it at step L and writes the decisions.
     - model tests of that block and against a scalar reference; bench ``test=viterbi``, the same block at
       L = 40 with the other Viterbi blocks
   * - 19
     - An iteration cap of 0, if accepted, runs no half-iteration, so a K = 6144 CRC-24B block after another
       of the same K and polynomial would send the earlier block's bits with a passing CRC. With caps above
       3 the CRC check must also be armed in the later natural half-iterations.
     - serious
     - Caps of 0 and above 8 are rejected with code 3. Early stopping checks every natural half-iteration
       from the third up to 2 x cap - 1.
     - model tests of every cap value and of the checked half-iterations; bench ``test=early_stop``, a
       K = 6144 CRC-24B block, the same with caps 0 and 9, then blocks passing first at half-iteration 11
       (cap 8) and 7 (cap 4)
   * - 20
     - An MBIST start that passes its idle test in the cycle a configuration beat is accepted runs with the
       beat in the loader, and the decoder's clear on exit loses the block.
     - serious
     - A start holds ``s_axis_tready`` low before it tests for idle, and a block is held from the cycle its
       configuration beat is accepted, so that start is busy and the block is decoded.
     - bench ``test=mbist``, a start against a configuration beat offered one ``clk`` cycle later in each trial,
       until the start runs with the beat waiting
   * - 21
     - The rise, fall and block of ``ctl_done`` and ``ctl_error`` were not defined, so two failing blocks
       could show as one event.
     - minor
     - ``ctl_done`` is high exactly in the cycle after each status word, ``ctl_error`` only with it.
       Consecutive status words give consecutive high cycles, which the controller counts.
     - bench, every run: cycle-by-cycle flag check and a count of flag cycles against status words;
       ``test=early_stop``, four failing blocks back to back
   * - 22
     - With the 20 ns output budget counted from the falling edge, ``tdo`` may arrive at the rising edge that
       samples it, leaving the IEEE 1149.1 receiver nothing.
     - minor
     - The 20 ns entry stays, and ``tdo`` must follow the falling edge of ``tck`` at its port within 10 ns.
     - our own timing script, ``tck`` falling edge to ``tdo`` in every mode
