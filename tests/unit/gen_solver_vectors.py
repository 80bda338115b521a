#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_solver_vectors.py    Vectors for the solver unit testbench
# ---------------------------------------------------------------
"""Write the stimulus and expected results of tests/unit/solver_tb.sv.

Most windows are built from pixel values. A tenth are sums that no window
gives but that keep the bounds of section 3.4 of the specification. Expected
values come from the bit-exact reference model. The files are written at run
time and are not kept in the repository. The run fails when a listed corner
case gets no record.

    gen_solver_vectors.py OUT_DIR [--seed N] [--count N]

OUT_DIR/records.hex   word 0 is the record count, then one record a line
OUT_DIR/recip.hex     y for every mantissa 2^17 .. 2^18 - 1, in order
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import hru_arith  # noqa: E402

# ===============================================================
# Record layout, least significant field first
# ===============================================================

# solver_tb.sv slices the same fields at the same offsets.
FIELDS = [
    ("center", 60),
    ("slw", 29),
    ("sll", 29),
    ("sb", 17),
    ("sg", 17),
    ("sr", 17),
    ("sw", 17),
    ("sl", 17),
    ("n", 5),
    ("mode", 1),
    ("knee_shift", 4),
    ("knee_start", 12),
    ("wq", 20),
    ("kr", 18),
    ("kg", 18),
    ("kb", 18),
    ("fit_ok", 1),
    ("ratio_ok", 1),
    ("out_r", 14),
    ("out_g", 14),
    ("out_b", 14),
    ("out_w", 14),
]
RECORD_BITS = 384

MAX12 = 4095


def pack(values):
    word = 0
    offset = 0
    for name, width in FIELDS:
        value = values[name] & ((1 << width) - 1)
        word |= value << offset
        offset += width
    assert offset <= RECORD_BITS
    return word


# ===============================================================
# Windows
# ===============================================================

def pixel(lum, w, r, g, b):
    return {"l": lum, "w": w, "r": r, "g": g, "b": b}


def clip12(value):
    return max(0, min(MAX12, int(value)))


def window_uniform(rng, n):
    return [pixel(*(rng.randint(0, MAX12) for _ in range(5))) for _ in range(n)]


def window_linear(rng, n):
    slope = rng.uniform(-4.0, 4.0)
    offset = rng.uniform(-2000, 4000)
    noise = rng.choice([0, 1, 8, 64])
    pixels = []
    for _ in range(n):
        lum = rng.randint(0, MAX12)
        w = clip12(slope * lum + offset + rng.randint(-noise, noise))
        pixels.append(pixel(lum, w, rng.randint(0, MAX12), rng.randint(0, MAX12), rng.randint(0, MAX12)))
    return pixels


def window_equal_luma(rng, n):
    lum = rng.randint(0, MAX12)
    return [pixel(lum, *(rng.randint(0, MAX12) for _ in range(4))) for _ in range(n)]


def window_no_white(rng, n):
    return [pixel(rng.randint(0, MAX12), 0, rng.randint(0, MAX12), rng.randint(0, MAX12), rng.randint(0, MAX12))
            for _ in range(n)]


def window_steep(rng, n):
    # two luma values one apart with white at both ends saturate a and b
    base = rng.choice([0, rng.randint(0, MAX12 - 1), MAX12 - 1])
    pixels = []
    for i in range(n):
        lum = base + (i % 2)
        w = MAX12 if (i % 2) == rng.randint(0, 1) else rng.randint(0, 3)
        pixels.append(pixel(lum, w, rng.randint(0, MAX12), rng.randint(0, MAX12), rng.randint(0, MAX12)))
    return pixels


def window_faint_white(rng, n):
    # tiny SW against large colors saturates the ratios
    pixels = []
    for i in range(n):
        w = rng.randint(0, 2) if i == 0 else 0
        pixels.append(pixel(rng.randint(0, MAX12), w, rng.randint(0, MAX12), rng.randint(2000, MAX12),
                            rng.randint(0, 10)))
    return pixels


def window_bright(rng, n):
    return [pixel(*(rng.randint(MAX12 - 40, MAX12) for _ in range(5))) for _ in range(n)]


def window_narrow(rng, n):
    center = rng.randint(0, MAX12 - 3)
    wcenter = rng.randint(0, MAX12 - 3)
    return [pixel(center + rng.randint(0, 3), wcenter + rng.randint(0, 3), rng.randint(0, MAX12),
                  rng.randint(0, MAX12), rng.randint(0, MAX12)) for _ in range(n)]


def window_small(rng, n):
    return [pixel(*(rng.randint(0, 15) for _ in range(5))) for _ in range(n)]


def window_zero_colors(rng, n):
    return [pixel(rng.randint(0, MAX12), rng.randint(0, MAX12), 0, rng.randint(0, 1), 0) for _ in range(n)]


KINDS = [
    (window_uniform, 6),
    (window_linear, 6),
    (window_equal_luma, 2),
    (window_no_white, 2),
    (window_steep, 2),
    (window_faint_white, 2),
    (window_bright, 2),
    (window_narrow, 2),
    (window_small, 1),
    (window_zero_colors, 1),
]


def sums_of(pixels):
    return {
        "n": len(pixels),
        "sl": sum(p["l"] for p in pixels),
        "sw": sum(p["w"] for p in pixels),
        "sr": sum(p["r"] for p in pixels),
        "sg": sum(p["g"] for p in pixels),
        "sb": sum(p["b"] for p in pixels),
        "sll": sum(p["l"] * p["l"] for p in pixels),
        "slw": sum(p["l"] * p["w"] for p in pixels),
    }


def synthetic_sums(rng):
    """Sums that no window gives but that keep the bounds of D, Na and Nb.

    They reach the left shift and the extreme exponents of quot(), which
    real windows never do. Any sums keep |Nw| below 2^47.
    """
    while True:
        n = rng.randint(1, 31)
        sl = rng.choice([rng.randint(0, (1 << 17) - 1), rng.randint(0, 64)])
        low = -(-sl * sl // n)
        high = min((1 << 29) - 1, (sl * sl + (1 << 32) - 1) // n)
        if low > high:
            continue
        sll = rng.choice([low, low + 1, rng.randint(low, high)]) if low < high else low
        sums = {"n": n, "sl": sl, "sll": min(sll, high), "slw": rng.randint(0, (1 << 29) - 1)}
        for name in ("sw", "sr", "sg", "sb"):
            sums[name] = rng.choice([rng.randint(0, (1 << 17) - 1), rng.randint(0, 3)])
        d = n * sums["sll"] - sl * sl
        if 0 <= d < 1 << 32:
            return sums


def random_window(rng):
    if rng.random() < 0.1:
        return synthetic_sums(rng)
    n = rng.choice([0, 1, 2, 3, 25, 25, 24] + list(range(0, 26)))
    kind = rng.choices([k for k, _ in KINDS], weights=[w for _, w in KINDS])[0]
    return sums_of(kind(rng, n))


# ===============================================================
# Centers and settings
# ===============================================================

def random_center(rng, knee_start):
    near = [knee_start, max(0, knee_start - 1), min(MAX12, knee_start + 1), MAX12, 0]
    values = []
    for _ in range(5):
        if rng.random() < 0.3:
            values.append(rng.choice(near))
        else:
            values.append(rng.randint(0, MAX12))
    r, g, b, w, lum = values
    return {"r": r, "g": g, "b": b, "w": w, "l": lum}


SETTINGS = [(3328, 8), (0, 0), (4095, 15), (2048, 4), (1000, 12), (3900, 7)]


def fit_terms(sums, fit):
    """Reciprocal terms of solve(), for the quotient wq that it rounds."""
    dp = fit["d"] if fit["d"] > 0 else 1
    sp = sums["sw"] if sums["sw"] > 0 else 1
    m_d, e_d = hru_arith.norm(dp)
    m_s, e_s = hru_arith.norm(sp)
    m_p, e_p = hru_arith.mul(m_d, e_d, m_s, e_s)
    return m_s, e_s, hru_arith.recip(m_p), e_p


def quotient_w(sums, fit):
    m_s, e_s, y, e_p = fit_terms(sums, fit)
    return hru_arith.quot(fit["nw"], m_s, e_s, y, e_p, 2, 20, True)


def left_shift(sums, fit):
    """True when the final shift of wq in quot() goes to the left."""
    if fit["nw"] == 0:
        return False
    m_s, e_s, _, e_p = fit_terms(sums, fit)
    m_n, e_n = hru_arith.norm(abs(fit["nw"]))
    _, e_x = hru_arith.mul(m_n, e_n, m_s, e_s)
    return e_x - e_p - 35 + 2 >= 0


CORNERS = {
    "n = 0": lambda s, f: s["n"] == 0,
    "n = 1": lambda s, f: s["n"] == 1,
    "D = 0 with n > 1": lambda s, f: s["n"] > 1 and f["d"] == 0,
    "SW = 0 with n > 0": lambda s, f: s["n"] > 0 and s["sw"] == 0,
    "Nw < 0": lambda s, f: f["nw"] < 0,
    "Nw = 0, D > 0": lambda s, f: f["nw"] == 0 and f["d"] > 0,
    "wq at +limit": lambda s, f: quotient_w(s, f) == (1 << 19) - 1,
    "wq at -limit": lambda s, f: quotient_w(s, f) == -((1 << 19) - 1),
    "Wfit at 16383, wq < limit": lambda s, f: f["w_fit"] == 16383 and quotient_w(s, f) < (1 << 19) - 1,
    "Wfit = 0, D > 0": lambda s, f: f["w_fit"] == 0 and f["d"] > 0,
    "|Nw| >= 2^45": lambda s, f: abs(f["nw"]) >= 1 << 45,
    "k at limit": lambda s, f: (1 << 18) - 1 in (f["kr"], f["kg"], f["kb"]),
    "k = 0, SW > 0": lambda s, f: s["sw"] > 0 and 0 in (f["kr"], f["kg"], f["kb"]),
    "SLL*SW >= 2^44": lambda s, f: s["sll"] * s["sw"] >= 1 << 44,
    "D >= 2^31": lambda s, f: f["d"] >= 1 << 31,
    "left shift in quot": left_shift,
}
coverage = {name: 0 for name in CORNERS}


def make_record(rng, cfg, sums, center, mode):
    fit = hru_arith.solve(sums, center["l"])
    wq = quotient_w(sums, fit)
    assert fit["w_fit"] == min(hru_arith.MAX14, max(0, (wq + 2) >> 2))
    if mode:
        for name, hit in CORNERS.items():
            coverage[name] += int(hit(sums, fit))
    recon_cfg = dict(cfg, recover=mode)
    out_r, out_g, out_b, out_w = hru_arith.reconstruct(center, fit, recon_cfg)
    values = dict(sums)
    values.update({
        "center": center["r"] | center["g"] << 12 | center["b"] << 24 | center["w"] << 36 | center["l"] << 48,
        "mode": mode,
        "knee_shift": cfg["knee_shift"],
        "knee_start": cfg["knee_start"],
        "wq": wq,
        "kr": fit["kr"],
        "kg": fit["kg"],
        "kb": fit["kb"],
        "fit_ok": fit["fit_ok"],
        "ratio_ok": fit["ratio_ok"],
        "out_r": out_r,
        "out_g": out_g,
        "out_b": out_b,
        "out_w": out_w,
    })
    return values


def directed(cfg):
    """Corner windows that every run holds, whatever the seed."""
    full = pixel(MAX12, MAX12, MAX12, MAX12, MAX12)
    windows = [
        [],
        [full],
        [pixel(100, 200, 300, 400, 500)],
        [full] * 25,
        [pixel(4000, 4095, 10, 10, 10), pixel(4001, 0, 10, 10, 10)] * 12,
        [pixel(0, 4095, 4095, 4095, 4095), pixel(1, 0, 0, 0, 0)],
        [pixel(5, 0, 4095, 4095, 4095)] * 25,
        [pixel(5, 1, 4095, 4095, 4095)] + [pixel(6, 0, 4095, 4095, 4095)] * 24,
        [pixel(i * 100, 4095 - i * 100, 1, 2, 3) for i in range(25)],
        [pixel(i * 100, i * 100, 1, 2, 3) for i in range(25)],
        [pixel(4095 * (i % 2), 4095 * (i % 2), 4095, 0, 4095) for i in range(25)],
        [pixel(0, 0, 0, 0, 0)] * 25,
        [pixel(2000, 3000, 100, 100, 100)] * 12 + [pixel(2001, 3020, 100, 100, 100)] * 12,
    ]
    centers = [
        {"r": 4095, "g": 4095, "b": 4095, "w": 4095, "l": 4095},
        {"r": 0, "g": 0, "b": 0, "w": 0, "l": 0},
        {"r": cfg["knee_start"], "g": 4095, "b": 0, "w": 4095, "l": 2000},
        {"r": 4095, "g": 4095, "b": 4095, "w": 4095, "l": 2001},
    ]
    return [(sums_of(w), c) for w in windows for c in centers]


# ===============================================================
# Main
# ===============================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=40000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out_dir, exist_ok=True)

    records = []
    per_setting = max(1, args.count // len(SETTINGS))
    for knee_start, knee_shift in SETTINGS:
        cfg = {"recover": 1, "knee_start": knee_start, "knee_shift": knee_shift}
        for sums, center in directed(cfg):
            for mode in (1, 0):
                records.append(make_record(rng, cfg, sums, center, mode))
        for _ in range(per_setting):
            center = random_center(rng, knee_start)
            recover = int(rng.random() < 0.9)
            mode = hru_arith.mode_select(center["r"], center["g"], center["b"], center["w"],
                                         dict(cfg, recover=recover))
            if rng.random() < 0.05:
                mode = 1
            records.append(make_record(rng, cfg, random_window(rng), center, mode))

    digits = RECORD_BITS // 4
    with open(os.path.join(args.out_dir, "records.hex"), "w") as out:
        out.write(f"{len(records):0{digits}x}\n")
        for values in records:
            out.write(f"{pack(values):0{digits}x}\n")

    with open(os.path.join(args.out_dir, "recip.hex"), "w") as out:
        for mant in range(1 << 17, 1 << 18):
            out.write(f"{hru_arith.recip(mant):05x}\n")

    print(f"{len(records)} records, seed {args.seed}, in {args.out_dir}")
    for name, hits in coverage.items():
        print(f"  {name:20s} {hits}")
    missing = [name for name, hits in coverage.items() if hits == 0]
    if missing:
        sys.exit("corner cases without a record: " + ", ".join(missing))


if __name__ == "__main__":
    main()
