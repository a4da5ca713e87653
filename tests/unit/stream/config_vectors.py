import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import chdec_model
import qpp
from stream import Config


def lengths():
    sizes = [k for k in range(8192) if qpp.is_lte_size(k)]
    near = [k + d for k in (40, 512, 1024, 2048, 6144) for d in (-64, -32, -16, -8, 0, 8, 16, 32, 64)]
    return sizes, [k for k in near if 0 <= k < 8192] + [0, 15, 16, 17, 127, 128, 129, 8191]


def random_config(rng, sizes, edges):
    mode = rng.choice([0, 0, 0, 1, 2, 3])
    pick = rng.random()
    if pick < 0.5:
        length = rng.choice(sizes)
    elif pick < 0.8:
        length = rng.choice(edges)
    else:
        length = rng.randrange(8192)
    if mode != 0 and rng.random() < 0.6:
        length = rng.randrange(0, 140)

    def coefficient():
        if rng.random() < 0.5 and length > 2:
            return max(0, min(8191, length + rng.randrange(-3, 3)))
        return rng.randrange(0, max(1, min(8192, 2 * length + 1)))

    return Config(mode=mode, length=length, f1=coefficient(), f2=coefficient(),
                  iterations=rng.randrange(16) if rng.random() < 0.3 else rng.randrange(1, 9),
                  early_stop=rng.randrange(2), crc_b=rng.randrange(2),
                  filler=rng.randrange(64) if rng.random() < 0.3 else rng.randrange(8),
                  tag=rng.randrange(256), spare=rng.randrange(8))


def main():
    parser = argparse.ArgumentParser(description="Write random configuration words with the model's check code.")
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    sizes, edges = lengths()
    with open(args.output, "w") as f:
        for _ in range(args.count):
            config = random_config(rng, sizes, edges)
            code = chdec_model.check_config(config)
            f.write(f"{config.pack():016x} {code}\n")


if __name__ == "__main__":
    main()
