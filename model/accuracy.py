#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# accuracy.py  Fixed-point filter and estimate against floating point
# -----------------------------------------------------------------------------

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import meq_model as mm  # noqa: E402

RHOS = ((1024, "1/64"), (4096, "1/16"), (16384, "1/4"))


def quantize(values):
    return [(mm.sat(round(x.real * 2048), 12), mm.sat(round(x.imag * 2048), 12))
            for x in values]


def rayleigh(rng, antennas):
    h = (rng.standard_normal((antennas, mm.LAYERS))
         + 1j * rng.standard_normal((antennas, mm.LAYERS))) / math.sqrt(2 * 64)
    return [quantize(row) for row in h]


def as_complex(pairs, scale):
    return np.array([[complex(*x) for x in row] for row in pairs]) / scale


def measure(rho, channels, seed):
    rng = np.random.default_rng(seed)
    stats = {"w_error": 0.0, "w_power": 0.0, "w_worst": 0.0, "w_saturated": 0,
             "s_relative": [], "z_error": 0.0, "z_power": 0.0}

    for _ in range(channels):
        h64 = rayleigh(rng, mm.ANTENNAS)
        symbols = (rng.choice((-1.0, 1.0), mm.LAYERS)
                   + 1j * rng.choice((-1.0, 1.0), mm.LAYERS)) / math.sqrt(2)
        y64 = quantize(as_complex(h64, 2048.0) @ symbols)

        local_float = []
        sigma_float = []
        for c in range(mm.CLUSTERS):
            antennas = slice(mm.CLUSTER_ANTENNAS * c, mm.CLUSTER_ANTENNAS * (c + 1))
            w_fixed, s_fixed = mm.solve(h64[antennas], rho)
            w_float, s_float = mm.float_lmmse(h64[antennas], rho)

            error = as_complex(w_fixed, 1.0) - 128 * w_float
            stats["w_error"] += np.sum(np.abs(error) ** 2)
            stats["w_power"] += np.sum(np.abs(128 * w_float) ** 2)
            stats["w_worst"] = max(stats["w_worst"], math.sqrt(np.mean(np.abs(error) ** 2)))
            stats["w_saturated"] += sum(abs(part) >= 511 for row in w_fixed for x in row
                                        for part in x)
            stats["s_relative"].extend((np.array(s_fixed) / 4096.0 - s_float) / s_float)

            y = np.array([complex(*x) for x in y64[antennas]]) / 2048.0
            local_float.append(w_float @ y)
            sigma_float.append(s_float)

        inverse = 1.0 / np.array(sigma_float)
        fused_float = np.sum(inverse * np.array(local_float), axis=0) / np.sum(inverse, axis=0)
        fused_fixed = np.array([complex(*mm.unpack_output(word)[:2]) / 4096.0
                                for word in mm.equalize(h64, rho, y64)])
        stats["z_error"] += np.sum(np.abs(fused_fixed - fused_float) ** 2)
        stats["z_power"] += np.sum(np.abs(fused_float) ** 2)

    filters = channels * mm.CLUSTERS
    relative = np.array(stats["s_relative"])
    return {
        "filters": filters,
        "w_rms": math.sqrt(stats["w_error"] / (filters * mm.LAYERS * mm.CLUSTER_ANTENNAS)),
        "w_worst": stats["w_worst"],
        "w_snr": 10 * math.log10(stats["w_power"] / stats["w_error"]),
        "w_saturated": stats["w_saturated"],
        "s_rms": 100 * math.sqrt(np.mean(relative ** 2)),
        "s_max": 100 * np.max(np.abs(relative)),
        "z_snr": 10 * math.log10(stats["z_power"] / stats["z_error"]),
    }


def main():
    parser = argparse.ArgumentParser(
        description="Fixed-point filter and fused estimate against floating point")
    parser.add_argument("--channels", type=int, default=250,
                        help="64-antenna channels for each rho")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    header = ("rho", "W rms (LSB)", "W worst (LSB)", "W SNR (dB)", "Saturated",
              "sigma2 rms (%)", "sigma2 max (%)", "Estimate SNR (dB)")
    rows = []
    for rho, label in RHOS:
        r = measure(rho, args.channels, args.seed)
        rows.append((label, f"{r['w_rms']:.3f}", f"{r['w_worst']:.3f}", f"{r['w_snr']:.1f}",
                     str(r["w_saturated"]), f"{r['s_rms']:.3f}", f"{r['s_max']:.3f}",
                     f"{r['z_snr']:.1f}"))

    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, header, rule, *rows, rule]
    for line in lines:
        print(line if line is rule else "  ".join(v.ljust(w) for v, w in zip(line, widths)).rstrip())


if __name__ == "__main__":
    main()
