========================================
Verification notes and known weaknesses
========================================

These notes list what the benches and checks cannot see, and each weakness that a run, a probe or a reading
of the RTL found. The figures name their run; the README's target table gives the release figures.

Mutants that survive
====================

The top's sign-off run of release 1.0 caught 29 of 30 mutants of its whole draw (2 more proved equivalent,
1 set aside) and 17 of 20 in control logic (2 set aside), against bars of 85% and 70%. The top's sign-off
run of release 1.0.1 (commit 49d02ca) caught the same 29 and 17, with the same four survivors. The survivors:

- ``u_test.u_mbist.bist_addr`` never reset (2) and ``u_qpp.pending`` stuck at 1 (106) were proved equivalent
  at the outputs by SymbiYosys on earlier runs of the same RTL.
- ``u_output.rd_even_a_en`` stuck at 1 (100) adds only SRAM reads whose data nothing uses.
- ``u_core0.bist_port_b_q`` stuck at 1 (94) changes which port of core 0's memories MBIST drives. The bench's
  SRAM models have no faults, so March C- passes through either port. We have not read this survivor
  further.

Ten mutants survive the partition's benches (26 of 30 caught, bar 85%; 14 of 20 in control logic, bar 70%,
on partition runs T9 and T10). None of the ten changes what the cluster's ports show while the SRAM models
have no faults, so no run of the cluster's bench can catch them:

- ``u_llr.valid_q`` never reset (10). Its input is held low in reset, and the synchronisers keep the core in
  reset for at least four ``clk`` edges, which empties its three stages.
- The clear value of ``u_vit.u_fetch_step.second_pass`` inverted (90). The mutant inverts the register's
  next value in every cycle, so it toggles, but it is read only in the last cycle of a step, every fourth
  cycle, where it always holds the right value.
- ``phase == 2'd0`` stuck at 1 in ``u_vit.llr_addr`` (109). Address, slot and zero flag are loaded again in
  the other three cycles of a step from a step count that changes only at the step's end, so they keep
  their values.
- ``second_pass`` stuck at 1 in ``u_vit.fm_we`` (104). A tail-biting block also writes its first pass's
  survivors, and the second pass writes each of those words again before the traceback reads any.
- ``write_bank`` stuck at 1 in the window buffer's row write (91, bank 1, row 21). The row also takes bank
  0's writes to row 21, but each comes after the backward recursion has read the row. A simulation of the
  window control alone, for every segment length from 1 to 768 steps with half-iterations back to back,
  found that bank 0's writes can overtake a read of bank 1 only in rows 0 to 11.
- ``nbe_beta_valid || east_end`` stuck at 1 in ``u_boundary.east_hold`` (29). In the cluster each core's
  ``nbw_beta`` register changes only in the cycle before its strobe, so a load in every cycle takes the
  same value. The core's unit bench (``tests/unit/core``) puts noise on the neighbour metrics outside their
  strobe cycles, as the partition contract allows, and it fails on this mutant.
- ``!bist_port_b`` stuck at 1 in ``u_fm1_collar.access_a`` (0), ``bist_men_q`` stuck at 1 (25) and
  ``men_a`` stuck at 1 in ``u_ap_even_collar`` (105) add SRAM operations during MBIST that leave every word
  and every fail flag as it was. FM1 runs March C- a second time, every memory reads address 0 while MBIST
  sets up and drains, and AP_EVEN's port A repeats port B's operations.
- ``bist_men_q`` stuck at 0 (102) stops every SRAM operation of MBIST, which shows only with a faulty
  memory.

These verdicts rest on an argument from the RTL and on the passing bench runs, without a proof. The
sign-off's own proof, on the partition alone with free inputs and the SRAMs cut out, stops undecided on
10, 29, 90 and 109, and finds a difference at the partition's pins or SRAM pins for the other six.

MBIST simulation
================

``tests/mbist`` runs March C- from the TAP on all 20 memories, clean and with two planted faults, and
checks at each SRAM's pins the port order, the operation count and MEN around each BIST_EN change. It
fails on each of mutants 0, 25, 102 and 105 of the partition, applied by hand to a copy of the RTL, and on
``tests/cases/mbist_men_high.sv``, which holds core 2's functional LLR MEN high across the MBIST entry.

The bench starts every register at a random value. A reset synchroniser that starts low gives its flops no
reset edge in simulation, and the Viterbi unit's registers sit behind a clock gate that is closed in reset,
so they kept their start values; their LLR read and decision write flags then held a core's functional MEN
high through the MBIST entry (top run Z5's final netlists, core 1), and on the RTL the forward unit's
operand assertion stopped 60 of 80 runs (seeds 1 to 40). The cells' clear acts on the level, so a chip
cannot start that way. The bench now holds ``test_mode`` high until 2 ns, with ``rst_n`` low and before the
first clock edge, so that ``rst_n`` reaches every flop through the synchronisers' bypass, and the pin checks
start at the release of ``rst_n``. The 80 runs then pass, and so do the final netlists.

Weaknesses found by probes and reading
======================================

- ``decoder_idle`` in the sequencer, which gates an MBIST start, does not include the cores' functional MEN,
  although the plan has MBIST start only with every functional MEN low. After a reset every such MEN is low,
  so a start after the documented reset cannot meet a busy memory; the RTL does not check it.
- The flat timing check counts port budgets from the top's own reference register, read from the top's
  sign-off run of the same mode and corner. Flat, the SDC's mean clock arrival would take in every partition
  flop, whose mean lies 0.9 ns before the top's registers' (top run Z5).
- The top's hold margin is thin: +0.029 ns at the fast corner from ``u_test/u_mbist/bist_fail_q[2]`` into
  ``memory_fail[2]`` (top run Z6). The flow's own timer read +0.03 ns there.
- The kit's scan flop checks setup at its scan input whatever its enable, so the partition's views time
  ``scan_in`` into the partition in every mode; the top's constraints take a setup false path to those pins
  in func and mbist, proved by ``tests/scan_in``.
- The sequencer's ``blk_ready`` is combinational and reads 1 while the south strip is held in reset. The
  release-edge bench (``tests/release_edge``) passes with every region released one edge early or late, and
  with the south strip up to four edges late. Five edges late, the loader's offer is taken as accepted by a
  sequencer that cannot record it, the block is lost and a later MBIST start runs while the loader holds a
  block. The interface note promises one edge, so this is a margin and not a failure.
- The release-edge bench's MBIST start, cut off by ``rst_n``, reaches the controller no sooner than 39
  ``clk`` edges after the release, so a one-edge skew never sets the start and a first-cycle beat against
  each other there. The outcome in which the start runs and the beat waits is not exercised.
- The reset regions rest on the top's hierarchical synthesis. A flat synthesis of the top merges
  ``u_north_rst_sync`` and ``u_south_rst_sync`` into ``u_west_rst_sync``, whose flops are alike, and the
  flat timing check's reset query fails such a netlist (1,918 clear pins on the wrong synchroniser, on a
  netlist made for the query's own test). The RTL carries no keep attribute on the synchronisers.
- A priori memory conflicts (status code 7) cannot occur for a configuration that passes the loader's checks,
  so the crossbar's conflict flag is tested only by its unit bench.
- The SRAMs' fast view is characterised at -55 C, while the cells are at -40 C.
- The supply taps at the two ends of each rail carry unequal currents (``doc/integration.rst``); we have not
  traced why.
- Peak load for IR drop and current density is the workload run at three iterations with early stopping
  off, as the architecture sets it, while the requirements speak of the iteration cap, which the
  configuration allows up to 8. Decoding fills 75.9% of a block at three iterations and 89.4% at eight, so
  the decoder's mean power at a cap of 8 could be up to 18% higher than the figure that sets the IR runs
  (row 34 of the review table). The bench is locked, and no run at a cap of 8 has measured it.
- The VDD and VSS taps of each strap stand at one height, where the chip's two TopMetal2 trunks cannot
  both cross them (row 32 of the review table). This is open. The release 1.1 plan
  (``runs/release_1_1_plan.rst``) gives each rail a height of its own.
- Sign-off's top DRC and antenna check do not look inside the macros. Release 1.0.1's top GDS broke
  TopVia1 width and space where the top's grid met the partitions' edge pins, and the antenna rule on 53
  nets across the partitions' edges, while both checks passed (``runs/layout_faults_1_0_1.rst``). The own
  checks ``make kit-drc`` (windows across the partitions' west and east edges only) and
  ``make antenna-strict`` stand in; a top shape over a partition elsewhere is still judged by neither level.
  Both pass the first layouts of the mended flow, partition run T13 and top run Z8, which do not yet pass
  sign-off.
