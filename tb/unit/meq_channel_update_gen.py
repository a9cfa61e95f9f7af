#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# meq_channel_update_gen.py  Channel cases and expected images for the bench
# -----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import meq_model as mm  # noqa: E402

ANTENNAS = mm.CLUSTER_ANTENNAS
LAYERS = mm.LAYERS


def clip(x):
    return max(-2048, min(2047, int(round(x))))


def rayleigh(rng, scale=1.0):
    sigma = 2048 * scale / math.sqrt(2 * 64)
    return [[(clip(rng.gauss(0, sigma)), clip(rng.gauss(0, sigma))) for _ in range(LAYERS)]
            for _ in range(ANTENNAS)]


def ill_conditioned(rng):
    h = rayleigh(rng)
    for a in range(ANTENNAS):
        base = h[a][0]
        h[a][1] = (clip(base[0] + rng.randint(-1, 1)), clip(base[1] + rng.randint(-1, 1)))
        h[a][5] = (base[0], base[1])
    return h


def saturating(rng):
    return [[(rng.choice([-2048, 2047, rng.randint(-2048, 2047)]),
              rng.choice([-2048, 2047, rng.randint(-2048, 2047)])) for _ in range(LAYERS)]
            for _ in range(ANTENNAS)]


def extreme(value):
    return [[(value, value) for _ in range(LAYERS)] for _ in range(ANTENNAS)]


def cases(rng, count):
    fixed = [
        (rayleigh(rng), 256),
        (rayleigh(rng), 1024),
        (rayleigh(rng), 4096),
        (rayleigh(rng), 16384),
        (rayleigh(rng), 65535),
        (ill_conditioned(rng), 0),
        (ill_conditioned(rng), 1),
        (ill_conditioned(rng), 64),
        (saturating(rng), 256),
        (saturating(rng), 0),
        (extreme(-2048), 1024),
        (extreme(2047), 0),
        ([[(0, 0)] * LAYERS for _ in range(ANTENNAS)], 0),
        ([[(0, 0)] * LAYERS for _ in range(ANTENNAS)], 65535),
        (rayleigh(rng, 4.0), 256),
        (rayleigh(rng, 0.05), 4096),
    ]
    out = list(fixed)
    while len(out) < count:
        kind = rng.randrange(4)
        rho = rng.choice([0, 1, 256, 1024, 4096, 16384, 65535, rng.randrange(65536)])
        if kind == 0:
            h = rayleigh(rng, rng.choice([0.25, 1.0, 2.0, 8.0]))
        elif kind == 1:
            h = ill_conditioned(rng)
        elif kind == 2:
            h = saturating(rng)
        else:
            h = rayleigh(rng)
        out.append((h, rho))
    return out[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--count", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    case_lines = []
    beat_lines = []
    image_lines = []
    for number, (h, rho) in enumerate(cases(rng, args.count)):
        discard = 1 if (number % 11 == 10) else 0
        subband = rng.randrange(138)
        case_lines.append(f"{(discard << 24) | (subband << 16) | rho:07x}")
        for b in range(mm.SUBBAND_BEATS // mm.CLUSTERS):
            entries = [h[(4 * b + i) // LAYERS][(4 * b + i) % LAYERS] for i in range(mm.BEAT_ENTRIES)]
            beat_lines.append(f"{mm.pack_beat(entries):024x}")
        if not discard:
            w_mat, sigma2 = mm.solve(h, rho)
            words = mm.filter_image(w_mat, sigma2)
            image = 0
            for w, word in enumerate(words):
                image |= word << (128 * w)
            image_lines.append(f"{image:0672x}")

    with open(os.path.join(args.out, "cases.hex"), "w") as f:
        f.write("\n".join(case_lines) + "\n")
    with open(os.path.join(args.out, "beats.hex"), "w") as f:
        f.write("\n".join(beat_lines) + "\n")
    with open(os.path.join(args.out, "images.hex"), "w") as f:
        f.write("\n".join(image_lines) + "\n")
    with open(os.path.join(args.out, "count.hex"), "w") as f:
        f.write(f"{args.count:x}\n{len(image_lines):x}\n")


if __name__ == "__main__":
    main()
