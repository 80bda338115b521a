# ---------------------------------------------------------------
# hru_arith.py    Bit-exact pixel and window arithmetic
# ---------------------------------------------------------------

MAX14 = (1 << 14) - 1


# input stage

def luma(r, g, b, weight_r, weight_g, weight_b):
    return min(4095, (weight_r * r + weight_g * g + weight_b * b + 512) >> 10)


def record(r, g, b, w, cfg):
    lum = luma(r, g, b, cfg["weight_r"], cfg["weight_g"], cfg["weight_b"])
    return {
        "r": r,
        "g": g,
        "b": b,
        "w": w,
        "l": lum,
        "ll": lum * lum,
        "lw": lum * w,
        "cr": int(r >= cfg["thr_r"]),
        "cg": int(g >= cfg["thr_g"]),
        "cb": int(b >= cfg["thr_b"]),
        "cw": int(w >= cfg["thr_w"]),
    }


def is_clean(rec):
    return not (rec["cr"] or rec["cg"] or rec["cb"] or rec["cw"])


def pack_record(rec):
    word = rec["r"]
    word |= rec["g"] << 12
    word |= rec["b"] << 24
    word |= rec["w"] << 36
    word |= rec["l"] << 48
    word |= rec["ll"] << 60
    word |= rec["lw"] << 84
    word |= rec["cr"] << 108
    word |= rec["cg"] << 109
    word |= rec["cb"] << 110
    word |= rec["cw"] << 111
    return word


# window sums over clean, unmasked records

def window_sums(records):
    sums = {"n": 0, "sl": 0, "sw": 0, "sr": 0, "sg": 0, "sb": 0, "sll": 0, "slw": 0}
    for rec in records:
        if rec is None or not is_clean(rec):
            continue
        sums["n"] += 1
        sums["sl"] += rec["l"]
        sums["sw"] += rec["w"]
        sums["sr"] += rec["r"]
        sums["sg"] += rec["g"]
        sums["sb"] += rec["b"]
        sums["sll"] += rec["ll"]
        sums["slw"] += rec["lw"]
    return sums


# normalized mantissas

def norm(x):
    assert x > 0
    k = x.bit_length() - 18
    m = x >> k if k >= 0 else x << -k
    return m, k


def mul(m1, e1, m2, e2):
    p = m1 * m2
    if p >= 1 << 35:
        return p >> 18, e1 + e2 + 18
    return p >> 17, e1 + e2 + 17


# shared reciprocal

SEED = [((1 << 36) // ((1 << 17) + 1024 * i + 512) + 1) // 2 for i in range(128)]


def recip(m):
    y0 = SEED[(m >> 10) & 127]
    t = m * y0
    y1 = (y0 * ((1 << 36) - t)) >> 35
    return min(y1, (1 << 18) - 1)


def quot(num, m_cof, e_cof, y, e_p, frac, bits, signed):
    if num == 0:
        return 0
    m_num, e_num = norm(abs(num))
    m_x, e_x = mul(m_num, e_num, m_cof, e_cof)
    u = m_x * y
    s = e_x - e_p - 35 + frac
    v = u << s if s >= 0 else u >> -s
    limit = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    v = min(v, limit)
    return -v if num < 0 else v


# fit and ratios

def solve(sums, center_l):
    n = sums["n"]
    d = n * sums["sll"] - sums["sl"] * sums["sl"]
    na = n * sums["slw"] - sums["sl"] * sums["sw"]
    nb = sums["sll"] * sums["sw"] - sums["sl"] * sums["slw"]
    nw = nb + na * center_l
    assert 0 <= d < 1 << 32
    assert abs(nw) < 1 << 47
    dp = d if d > 0 else 1
    sp = sums["sw"] if sums["sw"] > 0 else 1
    m_d, e_d = norm(dp)
    m_s, e_s = norm(sp)
    m_p, e_p = mul(m_d, e_d, m_s, e_s)
    y = recip(m_p)
    return {
        "d": d,
        "na": na,
        "nb": nb,
        "nw": nw,
        "fit_ok": int(d > 0),
        "ratio_ok": int(sums["sw"] > 0),
        "w_fit": min(MAX14, max(0, (quot(nw, m_s, e_s, y, e_p, 2, 20, True) + 2) >> 2)),
        "kr": quot(sums["sr"], m_d, e_d, y, e_p, 14, 18, False),
        "kg": quot(sums["sg"], m_d, e_d, y, e_p, 14, 18, False),
        "kb": quot(sums["sb"], m_d, e_d, y, e_p, 14, 18, False),
    }


# mode select and reconstruction

def mode_select(r, g, b, w, cfg):
    start = cfg["knee_start"]
    return int(bool(cfg["recover"]) and (r >= start or g >= start or b >= start or w >= start))


def knee(v, cfg):
    return min(256, (max(0, v - cfg["knee_start"]) << 8) >> cfg["knee_shift"])


def blend(raw, rec, t):
    return raw + ((t * (rec - raw) + 128) >> 8)


def reconstruct(center, fit, cfg):
    r, g, b, w = center["r"], center["g"], center["b"], center["w"]
    if not mode_select(r, g, b, w, cfg):
        return r, g, b, w
    w_fit = fit["w_fit"] if fit["fit_ok"] else w
    w_out = blend(w, w_fit, knee(w, cfg))
    out = []
    for raw, k in ((r, fit["kr"]), (g, fit["kg"]), (b, fit["kb"])):
        rebuilt = min(MAX14, (w_out * k + 8192) >> 14) if fit["ratio_ok"] else raw
        out.append(blend(raw, rebuilt, knee(raw, cfg)))
    return out[0], out[1], out[2], w_out
