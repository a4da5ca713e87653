import argparse
import os
import sys

import numpy as np

import channel
import chdec_model
import hexfile
import qpp
from stream import VITERBI_TAIL_BITING, VITERBI_TERMINATED, Config

FORMAT = """\
Partition trace of the cluster model: what each core receives and must produce, per block.

One record a line, space-separated, keyword first. h is the half-iteration (1, 2, ...), c the core,
t the radix-4 step (local steps 2t and 2t+1), w the window. Metrics are printed as the 63-bit port
value in hex (seven 9-bit differences, state 1 in bits 8:0) followed by the seven signed
differences m(s) - m(0) for s = 1 to 7.

  index N config HEX last B     configuration beat of input block N
  block turbo K .. S .. T .. window .. windows .. f1 .. f2 .. iterations .. early_stop .. crc_b ..
        filler .. tag ..
  term ORDER METRIC             termination metric of core 3 (natural: encoder 1, interleaved: 2)
  llr c w HEX                   LLR memory word w of core c as loaded (filler forced; slots past
                                the segment end printed as 0, their content is free)
  qpp t ADDR_EVEN ADDR_ODD M0 M1 M2 M3 N0 N1 N2 N3
                                interleaved step t: broadcast even and odd addresses, memory of
                                core 0..3's even request (M) and odd request (N)
  hi h ORDER valid V            start of a half-iteration, V = the order's valid flag
  core h c                      start of core c's records in half-iteration h
  alpha_start h c METRIC        forward start at local step 0
  beta_start h c w METRIC       backward start of window w, at its end
  rd h c t EXT_E SYS_E EXT_O SYS_O
                                a priori read stream, step order (zeros in the first HI)
  wr h c n t EXT_E SYS_E HD_E EXT_O SYS_O HD_O
                                n-th write, window-reversed order; SYS is the Ls the step used,
                                HD is L < 0; the memory takes EXT and SYS in natural HIs and EXT
                                and HD in interleaved HIs
  fm h c t METRIC               with --metrics: forward metric at local step 2t
  bm h c t METRIC               with --metrics: backward metric at local step 2t
  app h c t L_E L_O             with --metrics: a posteriori LLRs of the step
  saved h c w METRIC            backward metric at the start of window w >= 1, saved
  east h c METRIC               forward metric at local step S, sent east
  west h c METRIC               backward metric at local step 0, sent west
  crc h REMAINDER PASS          early-stopping check in natural HI h (hex remainder, 1 = pass)
  conflict h step t             first radix-4 step with two requests for one memory (code 7)
  block viterbi MODE L .. core c crc_b .. tag ..
  surv c PASS k HEX             survivor word of step k (bit n = decision of state n); tail-biting
                                blocks print pass 1 and pass 2, the kept one
  traceback c STATE BEST        start state of the writing traceback at step L, and the state with
                                the best final metric (tail-biting: the first trace starts there
                                and finds STATE at step 0; terminated: both 0)
  dec c k EVEN|ODD ADDR BIT     decision of step k, written to that memory and address
  end N error E [half_iterations H stopped S crc_ok C]
  out TUSER TLAST HEX           output words of the block
"""


def synthetic_block(args, rng):
    if args.viterbi:
        mode = VITERBI_TAIL_BITING if args.viterbi == "tail_biting" else VITERBI_TERMINATED
        config = Config(mode=mode, length=args.length, crc_b=int(args.crc_b), tag=args.tag)
        return channel.viterbi_block(config, args.ebn0, rng)
    f1, f2 = qpp.TABLE.get(args.k, (None, None))
    f1 = args.f1 if args.f1 is not None else f1
    f2 = args.f2 if args.f2 is not None else f2
    if f1 is None or f2 is None:
        raise SystemExit(f"K={args.k} is not in the model's QPP table; give --f1 and --f2")
    config = channel.turbo_config(args.k, f1, f2, iterations=args.iterations,
                                  early_stop=int(args.early_stop), crc_b=int(args.crc_b),
                                  filler=args.filler, tag=args.tag)
    if args.noise:
        return channel.turbo_noise_block(config, rng)
    return channel.turbo_block(config, args.ebn0, rng)


def main():
    parser = argparse.ArgumentParser(description=FORMAT,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--input", help="trace the blocks of this input beat file (NAME_in.hex)")
    parser.add_argument("--block", type=int, action="append",
                        help="with --input, trace only this block index (repeatable)")
    parser.add_argument("--k", type=int, default=1024, help="turbo block size")
    parser.add_argument("--f1", type=int)
    parser.add_argument("--f2", type=int)
    parser.add_argument("--iterations", type=int, default=3)
    parser.add_argument("--early-stop", action="store_true")
    parser.add_argument("--crc-b", action="store_true")
    parser.add_argument("--filler", type=int, default=0)
    parser.add_argument("--tag", type=int, default=0)
    parser.add_argument("--viterbi", choices=("tail_biting", "terminated"))
    parser.add_argument("--length", type=int, default=40, help="Viterbi steps, tail included")
    parser.add_argument("--ebn0", type=float, default=1.5, help="Eb/N0 in dB of the codeword")
    parser.add_argument("--noise", action="store_true", help="random LLRs instead of a codeword")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=int, help="override WINDOW of rtl/chdec_pkg.sv")
    parser.add_argument("--metrics", action="store_true", help="add fm, bm and app records")
    parser.add_argument("-o", "--output", default=os.path.join(chdec_model.REPOSITORY, "build",
                                                                "model", "trace.txt"))
    args = parser.parse_args()

    if args.input:
        beats = hexfile.read_beats(args.input)
    else:
        beats = synthetic_block(args, np.random.default_rng(args.seed)).beats

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as f:
        cluster = chdec_model.Cluster(args.window, trace=lambda text: f.write(text + "\n"),
                                      metrics=args.metrics,
                                      traced_blocks=set(args.block) if args.block else None)
        cluster.run(beats)
    print(f"{args.output}: {len(cluster.blocks)} blocks, WINDOW {cluster.window}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
