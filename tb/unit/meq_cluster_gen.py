#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# meq_cluster_gen.py  Channels and solved filter images for the partition bench
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import meq_model as mm  # noqa: E402
from meq_channel_update_gen import rayleigh  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Channels and solved filter images for meq_cluster_tb")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--count", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    rho_lines = []
    beat_lines = []
    image_lines = []
    for _ in range(args.count):
        h = rayleigh(rng, rng.choice([0.5, 1.0, 2.0]))
        rho = rng.choice([256, 1024, 4096])
        rho_lines.append(f"{rho:04x}")
        for b in range(mm.SUBBAND_BEATS // mm.CLUSTERS):
            entries = [h[(4 * b + i) // mm.LAYERS][(4 * b + i) % mm.LAYERS] for i in range(mm.BEAT_ENTRIES)]
            beat_lines.append(f"{mm.pack_beat(entries):024x}")
        w_mat, sigma2 = mm.solve(h, rho)
        image = 0
        for w, word in enumerate(mm.filter_image(w_mat, sigma2)):
            image |= word << (mm.FILTER_WORD_BITS * w)
        image_lines.append(f"{image:0672x}")

    for name, lines in (("cluster_rho.hex", rho_lines), ("cluster_beats.hex", beat_lines),
                        ("cluster_images.hex", image_lines)):
        with open(os.path.join(args.out, name), "w") as f:
            f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
