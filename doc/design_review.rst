=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and got only the
requirements and the plan. Each finding below came with a failing case. The plan was then fixed, and the
last column names the bench run, flow run or check that shows the fix holding. Rows 18 to 22 come from a
second reading of the plan and were settled in the specification in the same way. Rows 23 to 30 come from
the review of the change to a local reset synchroniser in each region, made before its RTL was written.
Rows 31 to 40 come from the review of release 1.1's partition and cluster outlines, made on the requirements
and the changed plan alone, and rows 41 to 44 from the review of the forward metric memories' move onto the
a priori memories, made in the same way. Their fixes lie in the release 1.1 outline plan
(``runs/release_1_1_plan.rst``) and in the flow of commit 1ae1a9c, not in the main line's flow, which builds
release 1.0. Rows 31, 32 and 34 hold for release 1.0 as well and are open on it. Rows 38 and 43 found
faults in text that release 1.0's plan shares, and their fixes are in the plan.
Where their fix lies in the flow or the constraints and is not made yet, the fix column says so. Bench runs
are named by their plusargs (``signoff run signoff/chdec_cluster.toml --only bench``).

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
     - bench ``test=sizes`` and ``test=mbist``, whose scenario ``first_block`` decodes the first block after
       reset, bit-exact against the model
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
       RTL so far and on the final netlist once it exists. It also counts each SRAM's BIST operations and
       checks the port order at the SRAM pins
   * - 11
     - MBIST entered in mid-traffic freezes the decoder and resumes on cleared memories; ``rst_n`` cannot
       leave MBIST.
     - serious
     - MBIST starts only when idle, else busy; stream ports held; BIST_EN toggles with MEN low; decoder
       cleared on exit; ``rst_n`` aborts.
     - bench ``test=mbist`` (start during a load and during an output, ``rst_n`` during MBIST), and MEN
       around each BIST_EN change at the SRAM pins in the MBIST simulation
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
   * - 23
     - With a local reset synchroniser in each region, every region leaves reset on one edge only if the
       central output reaches the seven local synchronisers within a cycle. A recovery miss (``u_core3``
       lies about 4 mm from the central flop) releases a region one edge late, a removal miss one edge
       early, and the crossings check does not judge reset domains. Flat timing of run L already reads
       -0.48 ns of hold from ``u_rst_sync/stage2`` to ``u_loader/s_axis_tready``.
     - serious
     - The seven arcs are timed as ``clk`` paths with recovery and removal, and each local synchroniser
       stands at its region's mean clock arrival, the south one in the middle of the strip. The interface
       note states that a region released one edge early or late loses nothing, and why. The top's
       placement puts the north and south synchronisers at the middle of their strips, and sign-off times the
       arcs in ``func`` and ``mbist``.
     - flat timing of the seven arcs, recovery and removal in ``func`` and ``mbist`` at both corners;
       ``make release-edge`` (``tests/release_edge``), each local release forced one edge early and one
       edge late on RTL with a configuration beat from the first cycle and an MBIST start in flight, 15 of
       15 cases passing. The forced release is not run on the final netlists, so a netlist's behaviour under
       a release one edge off is not covered: the bench forces and reads RTL signals by hierarchical names
       that the flat netlists do not keep. Flat timing shows on those netlists that no release arc misses
   * - 24
     - The gate-level run of the top draws every register at random at time 0 and simulates the partition
       as its RTL, which resets on a falling edge. A partition synchroniser whose second stage is drawn at 0
       never gives its reset a falling edge, so the flops behind closed clock gates (``u_vit``, the collars)
       keep random values. With one such synchroniser in each core nearly every seed would fail. Silicon
       clears by level.
     - serious
     - Hold the partition's four clock gates (``u_vit_gate``, ``u_back_gate``, ``u_decoder_gate``,
       ``u_collar_gate``) open while its local reset is low, so that every gated flop also gets a clocked
       clear. Not in the RTL yet.
     - ``signoff`` gatesim of the top, 22 of 22 runs; ``make reset4``
   * - 25
     - In ``shift`` the bypasses put the ``rst_n`` pin on every flop again, the path that missed its 10 ns
       bound by 1.68 ns flat. The top's constraints bound ``rst_n`` at 10 ns in every mode, the locked limits
       make it a shift-clocked input with 20 ns outside, and the sign-off configuration says the tester holds
       it high. The flow's free ``test_mode`` keeps building a 10 ns tree to every flop, and the partition's
       views keep the bypass arcs in ``func``.
     - serious
     - One statement everywhere: in ``shift``, ``rst_n`` is a ``clk`` input with the locked 20 ns budget, in the
       constraints and in both crossing entries. The flow bounds the bypass at 19 ns, what ``shift`` leaves,
       keeps its removal check, and its 6.5 ns bound to ``u_core*/rst_n`` is gone. The partition's views are
       written with ``test_mode`` at 0, so that the top times ``u_core*/rst_n`` against the synchroniser.
     - flat timing in ``shift`` (``rst_n`` to every flop within 20 ns) and ``func``; ``signoff`` sdc,
       exceptions, crossings and slack at both levels
   * - 26
     - Inside the partition the local synchroniser's clear pin takes the removal check that ``ld_we_q``
       misses by 0.13 ns on run R, and its output must then meet removal at late port registers. In ``shift``
       the bypass puts the pin on ``ld_we_q`` again. A removal miss at ``s_axis_tready`` can make the port and
       the loader disagree about a beat.
     - minor
     - The partition's synchroniser stands beside its ``rst_n`` pin on a clock branch no later than the mean,
       and the north strip's on the branch of ``s_axis_tready``, with delay added where removal still fails.
       ``shift`` as in row 25. Not in the floorplan or placement scripts yet.
     - ``signoff`` slack (removal) at both levels, fast corner, every mode; flat timing hold
   * - 27
     - A region list that splits the test logic between two synchronisers adds a reset boundary on the MBIST
       start, clear and status for no timing gain, and leaves ``u_qpp`` and the chain-end flops in no region.
     - minor
     - One local synchroniser for all of the test logic's ``clk`` side, ``u_qpp`` in the south strip and the
       chain-end flops at the west end. The plan lists every instance by region.
     - the flat timing check's reset query (``tests/flat/reset_regions.tcl``), which traces every clear pin
       of the linked netlists to exactly its region's synchroniser, and ``make test-reset-regions``, which
       runs it on four copies with one clear pin moved, each of which must fail. On the final netlists of
       partition run T10 and top run Z7 (release 1.0.1 run): every one of 4,138 clear pins on its region's
       synchroniser, and each faulty copy fails
   * - 28
     - ``rst_n`` clears the ``clk`` side's acknowledge and status snapshot at once, while the TAP side may
       still see the acknowledge for two ``tck`` edges. The status can be taken while it is cleared, and a
       reset shorter than the TAP side's reaction lets the ``clk`` side echo a cut-off request after the
       release, which the TAP side takes as the answer to its next round.
     - minor
     - The snapshot has no reset and reloads only with the acknowledge low. ``rst_n`` lasts at least
       10 ``clk`` cycles, from the handshake's reaction time, and the interface note gives the rule for
       other ``tck`` periods and what a cut-off round may read.
     - bench ``test=reset_cross`` at the new minimum, with ``rst_n`` swept over every ``clk`` cycle of a status
       round and MBIST_STATUS checked after each trial
   * - 29
     - The Resets section gave four cycles to ``s_axis_tready`` after the release, had the ports low from the
       assertion, kept ``s_axis_tready`` low until the end of an MBIST run that a reset cut off, and had no
       rule for power-up or for leaving test mode.
     - minor
     - Six cycles; the ports low from the second ``clk`` edge after ``rst_n`` falls; a cut-off start lets
       ``s_axis_tready`` rise and fall again when it arrives; ``rst_n`` after power-up and around every change
       of ``test_mode``; the new minimum length.
     - bench ``test=resets`` and ``test=reset_cross`` with ``s_axis_tready`` within six cycles and ``rst_n`` at
       10 cycles, from a random start
   * - 30
     - Scan shifts the new synchronisers but never observes the release path in capture, and leaves them in
       any state. If ``test_mode`` falls with ``rst_n`` high, regions leave reset two edges apart, or one
       runs alone while the others are in reset.
     - minor
     - ``test_mode`` changes only while ``rst_n`` is low, with ``rst_n`` then held for its minimum (interface
       and integration notes). The plan records the release path as not covered by scan. The chain-end flops
       are in the test logic's region.
     - scan shift through all 21 chains on the final netlist; a bench power-on that leaves test mode and then
       checks the reset values
   * - 31
     - With 30 um channels and 45 um ends the partitions stood at 93.75, 3,854.25, 7,614.75 and 11,375.25
       sites, two phases half a site apart, so the pins of at most two of the four copies met the top's
       Metal2 and Metal4 tracks. 62-site channels would be 29.76 um; 63 sites break the 30 um limit.
     - minor
     - In the release 1.1 outline plan: channels of 62 sites (29.76 um), ends of 95 sites (45.6 um), a
       cluster of 15,168 sites; its tap table follows. The failing case holds for release 1.0 as well
       (``u_core1`` and ``u_core3`` at 4,400.5 and 11,503.5 sites) and is open there.
     - not covered on release 1.0, whose placement check tests the channels' width only; on release 1.1 the
       top's placement check at commit 1ae1a9c (every partition on the site grid and every channel at most
       30 um), which fails on that commit's ``tests/cases/cluster_channel_bad.tcl``
   * - 32
     - All ten taps stood at one height. The chip's TopMetal2 trunks run east to west, so a VDD trunk and a
       VSS trunk cannot both cross the tap straps there, and one rail's five taps would not lie under its
       trunk.
     - serious
     - In the release 1.1 outline plan: VDD taps 20 um above mid height and VSS taps 20 um below, for
       trunks of 20 um with 20 um between them; each rail's bridges centre on its own taps, and no stub
       stands within 25 um of its rail's tap height. Sign-off's power sources follow. The failing case
       holds for release 1.0 as well, whose ten taps stand at y = 844.83 um, and is open there.
     - not covered: open on release 1.0, and the release 1.1 top has not reached sign-off
   * - 33
     - The strips are 4.3% shorter with the same cells and fed from taps 5.9% further apart, so a drop
       midway between taps grows by about 17% and the trunk current beside a channel tap by about 11%. The
       plan gave no figure to show that the top's 0.6% and the density bar still hold.
     - minor
     - None in the release 1.1 outline plan; the figures would be measured on a routed release 1.1 top and
       given beside release 1.0's.
     - not covered; the release 1.1 top has not been routed
   * - 34
     - Peak load is taken from the workload run at three iterations, while the requirements put it at the
       iteration cap, which the configuration allows up to 8. Decoding fills 75.9% of a block at three
       iterations and 89.4% at eight, so the decoder's mean power could be up to 18% higher.
     - minor
     - None: the architecture sets the workload at three iterations with early stopping off, and the bench
       that runs it is locked. The estimate stands as an open weakness. It holds for release 1.0 as well
       and is open there.
     - not covered; listed in the verification notes
   * - 35
     - The neighbour pins were said to be centred on FM1, while the flow centres them on the joint between
       FM0 and FM1, 32 um lower.
     - minor
     - The release 1.1 outline plan's table says where they are.
     - ``make test-floorplan`` at commit 1ae1a9c (neighbour pins face each other)
   * - 36
     - The plan gave 200 and 204 um "of rows" between the SRAMs, which are the gaps between the macros
       before the 5 um keep-outs and the row grid.
     - minor
     - The release 1.1 outline plan's table gives the gaps as gaps.
     - ``make test-floorplan`` at commit 1ae1a9c (channels between the SRAMs)
   * - 37
     - The partition's area was given as 2,126,956 um2; 1,775.04 x 1,198.26 is 2,126,959 um2.
     - minor
     - Corrected in the release 1.1 outline plan.
     - not covered; the release 1.1 partition has not reached sign-off, whose ``goals`` check the die area
       (within 2,127,100 um2)
   * - 38
     - The plan said the partition's own IR run sees VDD at one edge and VSS at the other, while all four
       TopMetal1 edge straps are pins, so each rail enters at both edges.
     - minor
     - The plan's Power grid and IR drop section says what the run feeds. Release 1.0's flow feeds the same
       pins, so the fix holds for both releases.
     - the partition's sign-off ``ir`` on release 1.0; ``make maps`` lists each rail's two tap currents
   * - 39
     - The clock tree was said to reach 150 um further to each end; core 3's clock pin is 100 um further from
       the middle and core 0's 200 um, and the west end's test logic 160 um nearer.
     - minor
     - Corrected in the release 1.1 outline plan.
     - not covered; the release 1.1 top has not reached sign-off, whose ``clocks`` check (port skew and
       clock slew) would show it
   * - 40
     - The reset section still gave the cluster's length as 7.6 mm.
     - minor
     - The release 1.1 outline plan gives 7.3 mm. Release 1.0's cluster is 7.6 mm long, as the plan gives
       it.
     - none needed
   * - 41
     - The move was taken on a first global route of the tree's database that still left 840 overflows; the
       plan gave no converged route for the new floorplan.
     - minor
     - None in the release 1.1 outline plan; the partition's global-route stage and detailed route show
       whether it converges.
     - not covered; run 1.1 I's global-route stage ended at 19 overflows and its detailed route at 117
       violations (``runs/core_route_1_1.rst``)
   * - 42
     - Each unit that uses both forward metric memories is now up to about 900 um from one of them (about
       400 um before), and the plan budgeted neither the path from their output registers to the LLR unit
       nor the one from the forward unit into their unregistered inputs. It also named the wrong units.
     - minor
     - The release 1.1 outline plan names the units and the paths; sign-off times them, and a register
       stage follows only from a miss (two cycles a half-iteration would still give 6,436 cycles a block at
       W = 24).
     - not covered; the release 1.1 partition has not reached sign-off, whose ``slack`` at the slow corner
       would show it
   * - 43
     - The SRAM read budget of 2.0 ns left out the 5% late derate: with 7.77 ns of clock-to-output the
       1024x32's wire has 1.63 ns, the 512x64's 2.68 ns and the 64x64's 3.94 ns.
     - minor
     - Corrected in the plan's Memories section, which holds for both releases; the design was already
       timed with the derate.
     - the partition's sign-off ``slack`` on release 1.0 (derates in the SDC)
   * - 44
     - The cost list gave the pin window as 384 um wide, while its way north is the 205.8 um between FM0 and
       FM1, 98 um narrower than release 1.0's opening, and about 51 of its 110 pins stand under a memory's
       overhang.
     - minor
     - The release 1.1 outline plan gives 205.3 um as the window's narrowest width and its track count.
       The first detailed route then ended at 46 shorts from nine nets whose buffers stand under the
       overhangs; emptying those pockets made the global route worse, and the fault is open.
     - not covered; run 1.1 I's detailed route ended at 117 violations at the pin window's south-east mouth
       (``runs/core_route_1_1.rst``)
