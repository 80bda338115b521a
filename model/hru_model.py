#!/usr/bin/env python3
# ---------------------------------------------------------------
# hru_model.py    Frame and stream reference model
# ---------------------------------------------------------------

import sys

import hru_arith as arith

# register file reset values
DEFAULT_CONFIG = {
    "recover": 0,
    "width": 1024,
    "weight_r": 306,
    "weight_g": 601,
    "weight_b": 117,
    "thr_r": 4032,
    "thr_g": 4032,
    "thr_b": 4032,
    "thr_w": 4032,
    "knee_start": 3328,
    "knee_shift": 8,
}

ERROR_NAMES = ("sof_inside", "eol_early", "eol_missing", "eof_early", "sof_missing")


def make_config(**changes):
    cfg = dict(DEFAULT_CONFIG)
    for key, value in changes.items():
        if key not in cfg:
            raise KeyError(key)
        cfg[key] = value
    return cfg


# one center

def window_records(records, height, width, y, x):
    window = []
    for row in range(y - 2, y + 3):
        for col in range(x - 2, x + 3):
            if 0 <= row < height and 0 <= col < width:
                window.append(records[row][col])
            else:
                window.append(None)
    return window


def center_result(records, height, width, y, x, cfg):
    center = records[y][x]
    if not arith.mode_select(center["r"], center["g"], center["b"], center["w"], cfg):
        return center["r"], center["g"], center["b"], center["w"]
    sums = arith.window_sums(window_records(records, height, width, y, x))
    fit = arith.solve(sums, center["l"])
    return tuple(arith.reconstruct(center, fit, cfg))


# one frame

def process_frame(cfg, width, rows):
    """Output pairs of one frame as (sof, eol, eof, lane0, lane1), lanes as (r, g, b, w)."""
    if width < 2 or width % 2 or width > 1024:
        raise ValueError("stripe width %d" % width)
    height = len(rows)
    records = []
    for row in rows:
        if len(row) != width:
            raise ValueError("row of %d pixels, width %d" % (len(row), width))
        records.append([arith.record(r, g, b, w, cfg) for (r, g, b, w) in row])

    pairs = []
    last_pair = width // 2 - 1
    for y in range(height):
        for p in range(width // 2):
            lane0 = center_result(records, height, width, y, 2 * p, cfg)
            lane1 = center_result(records, height, width, y, 2 * p + 1, cfg)
            sof = int(y == 0 and p == 0)
            eol = int(p == last_pair)
            eof = int(eol and y == height - 1)
            pairs.append((sof, eol, eof, lane0, lane1))
    return pairs


# stripe controller over a stream of input beats

def process_stream(cfgs, width, beats):
    """Accepted input beats to (output pairs, error flags, frames).

    A beat is (sof, eol, eof, lane0, lane1). cfgs is one setting dict or a
    list of them, one for each frame in order. A frame that has not ended
    when the beats run out gives the output pairs that its received rows
    complete, without the masking of the frame end.
    """
    errors = set()
    outputs = []
    frames = []
    waiting = True
    rows = []
    line = []
    eof_seen = False
    last_pair = width // 2 - 1
    pair = 0

    def frame_config(index):
        if isinstance(cfgs, dict):
            return cfgs
        return cfgs[index]

    for sof, eol, eof, lane0, lane1 in beats:
        if waiting:
            if not sof:
                errors.add("sof_missing")
                continue
            waiting = False
            rows = []
            line = []
            pair = 0
            eof_seen = False
        elif sof:
            errors.add("sof_inside")

        at_end = pair == last_pair
        if eol and not at_end:
            errors.add("eol_early")
        if at_end and not eol:
            errors.add("eol_missing")
        if eof and not at_end:
            errors.add("eof_early")
        if eof:
            eof_seen = True

        line.append(lane0)
        line.append(lane1)
        pair += 1
        if at_end:
            rows.append(line)
            line = []
            pair = 0
            if eof_seen:
                cfg = frame_config(len(frames))
                frame = process_frame(cfg, width, rows)
                frames.append(frame)
                outputs.extend(frame)
                waiting = True

    if not waiting:
        outputs.extend(partial_frame(frame_config(len(frames)), width, rows, line))
    return outputs, errors, frames


def partial_frame(cfg, width, rows, line):
    """Pairs that the received rows of an unfinished frame complete."""
    received = len(rows)
    if len(line) >= 2:
        known = rows + [line + [(0, 0, 0, 0)] * (width - len(line))]
    else:
        known = list(rows)
    if len(known) < 3:
        return []
    full = process_frame(cfg, width, known + [[(0, 0, 0, 0)] * width] * 2)
    pairs_per_row = width // 2
    count = max(0, received - 2) * pairs_per_row
    if len(line) >= 2 and received >= 2:
        count += len(line) // 2 - 1
    return full[:count]


# self-check

def self_check():
    cfg = make_config(recover=1)
    clean = (3600, 1000, 500, 2400)
    rows = [[clean] * 5 for _ in range(5)]
    rows[2][2] = (4095, 1000, 500, 3500)
    records = [[arith.record(*px, cfg) for px in row] for row in rows]
    out = center_result(records, 5, 5, 2, 2, cfg)
    print("equal luma window: %s" % (out,))
    failures = 0
    if out != (5250, 1000, 500, 3500):
        print("FAIL equal luma window, expected (5250, 1000, 500, 3500)")
        failures += 1

    # window with no clean pixel leaves raw
    dark = [[(4095, 4095, 4095, 4095)] * 5 for _ in range(5)]
    records = [[arith.record(*px, cfg) for px in row] for row in dark]
    out = center_result(records, 5, 5, 2, 2, cfg)
    print("no clean pixel: %s" % (out,))
    if out != (4095, 4095, 4095, 4095):
        print("FAIL no clean pixel, expected raw values")
        failures += 1

    # linear white fit rebuilds a clipped white
    ramp = []
    for y in range(5):
        row = []
        for x in range(5):
            level = 1000 + 100 * (5 * y + x)
            row.append((level, level, level, (level * 3) // 2))
        ramp.append(row)
    ramp[2][2] = (3400, 3400, 3400, 4095)
    records = [[arith.record(*px, cfg) for px in row] for row in ramp]
    out = center_result(records, 5, 5, 2, 2, cfg)
    print("clipped white on a ramp: %s" % (out,))
    if out != (3400, 3400, 3400, 5100):
        print("FAIL white fit, expected (3400, 3400, 3400, 5100)")
        failures += 1

    # partial knee on white and red, full knee on a clipped green
    ramp[2][2] = (3400, 4095, 3400, 3500)
    records = [[arith.record(*px, cfg) for px in row] for row in ramp]
    out = center_result(records, 5, 5, 2, 2, cfg)
    print("knee blend: %s" % (out,))
    if out != (3379, 3324, 3379, 4986):
        print("FAIL knee blend, expected (3379, 3324, 3379, 4986)")
        failures += 1

    # pass mode and markers of a small frame
    frame = [[(100 + x, 200, 300, 400 + y) for x in range(4)] for y in range(3)]
    pairs = process_frame(make_config(), 4, frame)
    markers = [(sof, eol, eof) for sof, eol, eof, _, _ in pairs]
    print("4x3 frame markers: %s" % (markers,))
    if len(pairs) != 6 or markers[0] != (1, 0, 0) or markers[1] != (0, 1, 0) or markers[5] != (0, 1, 1):
        print("FAIL frame markers")
        failures += 1
    if pairs[2][3] != (100, 200, 300, 401):
        print("FAIL pass mode")
        failures += 1

    # stream errors and discard before sof
    px = (1, 2, 3, 4)
    beats = [(0, 0, 0, px, px), (1, 0, 0, px, px), (0, 0, 0, px, px), (1, 1, 1, px, px), (0, 1, 0, px, px)]
    out, errors, _ = process_stream(make_config(), 4, beats)
    print("stream errors: %s, %d pairs" % (sorted(errors), len(out)))
    if errors != {"sof_missing", "sof_inside", "eol_missing", "eol_early", "eof_early"} or len(out) != 4:
        print("FAIL stream errors")
        failures += 1

    print("model self-check %s" % ("FAIL" if failures else "PASS"))
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_check() else 0)
