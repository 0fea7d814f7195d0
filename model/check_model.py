#!/usr/bin/env python3

import sys

import numpy as np

import rukbat_model as model
from rukbat_model import Beat, StreamModel, Tables, WIDTH


# PER-PIXEL REFERENCE

def reference_stripe(ambient, flash, tables):
    height = len(ambient)

    def cy(y):
        return min(max(y, 0), height - 1)

    def cx(x):
        return min(max(x, 0), WIDTH - 1)

    bands = (height + 7) // 8
    vectors = {}
    for by in range(bands):
        for bx in range(WIDTH // 8):
            best = None
            for dy in range(-2, 3):
                for dx in range(-2, 3):
                    sad = 0
                    for i in range(8):
                        for j in range(8):
                            a = ambient[cy(8 * by + i)][8 * bx + j]
                            f = flash[cy(cy(8 * by + i) + dy)][cx(8 * bx + j + dx)]
                            sad += abs(a - f)
                    key = (sad, abs(dx) + abs(dy), dy, dx)
                    if best is None or key < best[0]:
                        best = (key, dx, dy)
            vectors[(bx, by)] = (best[1], best[2])

    output = np.zeros((height, WIDTH), dtype=np.int64)
    for y in range(height):
        for x in range(WIDTH):
            dx, dy = vectors[(x // 8, y // 8)]
            taps_a = []
            taps_f = []
            for i in range(-2, 3):
                for j in range(-2, 3):
                    taps_a.append(ambient[cy(y + i)][cx(x + j)])
                    taps_f.append(flash[cy(cy(y + dy) + i)][cx(cx(x + dx) + j)])
            fc = taps_f[12]
            ac = taps_a[12]
            sum_w = sum_a = sum_f = 0
            for t in range(25):
                d = abs(taps_f[t] - fc)
                r = min(d >> tables.range_shift, 63)
                w = (tables.spatial[t] * tables.range_table[r]) >> 9
                assert 0 <= w <= 127
                sum_w += w
                sum_a += w * taps_a[t]
                sum_f += w * taps_f[t]
            assert sum_w < 2 ** 12 and sum_a < 2 ** 22 and sum_f < 2 ** 22
            shadow = (fc - ac) < tables.shadow_thr
            specular = fc > tables.specular_thr
            if sum_w == 0:
                out = ac
            elif shadow or specular or sum_f == 0:
                out = sum_a // sum_w
            else:
                assert fc * sum_a < 2 ** 32
                out = min(1023, fc * sum_a // sum_f)
            output[y][x] = out
    return output


def random_tables(rng, height):
    return Tables(height, int(rng.integers(0, 16)), int(rng.integers(0, 1024)),
                  int(rng.integers(0, 1024)), [int(v) for v in rng.integers(0, 256, 25)],
                  [int(v) for v in rng.integers(0, 256, 64)])


def check_function():
    rng = np.random.default_rng(7)
    cases = []
    for height in (1, 3, 9):
        ambient = rng.integers(0, 1024, (height, WIDTH))
        flash = np.clip(np.roll(ambient, (1, -2), axis=(0, 1)) + rng.integers(-20, 21, (height, WIDTH)),
                        0, 1023)
        tables = random_tables(rng, height)
        tables.range_shift = int(rng.integers(0, 4))
        cases.append((ambient, flash, tables))
    # Flat frames: every SAD ties, so the tie-break alone picks (0, 0)
    flat = np.full((2, WIDTH), 500)
    cases.append((flat, flat.copy(), Tables(2, 0, 0, 1023, [255] * 25, [255] * 64)))
    # Maximal tables and pixels reach the widest sums
    full = np.full((4, WIDTH), 1023)
    cases.append((full, full.copy(), Tables(4, 0, 0, 1023, [255] * 25, [255] * 64)))
    # Ties between offsets of equal distance: a vertical ramp ties dx, a horizontal one dy
    ramp = np.tile(np.arange(WIDTH) % 1024, (5, 1))
    cases.append((ramp, ramp.copy(), Tables(5, 1, 100, 900, [200] * 25, list(range(255, 63, -3)))))

    for index, (ambient, flash, tables) in enumerate(cases):
        expected = reference_stripe(ambient.tolist(), flash.tolist(), tables)
        got = model.filter_stripe(ambient, flash, tables)
        if not np.array_equal(expected, got):
            y, x = np.argwhere(expected != got)[0]
            print(f"function case {index}: ({x}, {y}) reference {expected[y][x]} model {got[y][x]}")
            return False
    print(f"function: {len(cases)} stripes agree with the per-pixel reference")
    return True


# STREAM LEVEL

def stripe_input(rng, height):
    ambient = rng.integers(0, 1024, (height, WIDTH))
    flash = rng.integers(0, 1024, (height, WIDTH))
    return model.frame_beats(ambient), model.frame_beats(flash)


def check_stream():
    rng = np.random.default_rng(11)
    ok = True

    def expect(name, stream, kinds, frame_errors):
        nonlocal ok
        got = [stripe.kind for stripe in stream.stripes]
        if got != kinds or stream.frame_errors != frame_errors:
            print(f"stream {name}: stripes {got} errors {stream.frame_errors}, "
                  f"expected {kinds} errors {frame_errors}")
            ok = False

    tables = Tables(4, 2, 0, 1023, [100] * 25, [200] * 64)

    # A flash beat lost in line 1 shows as a tlast disagreement at beat 126 of that line
    stream = StreamModel()
    stream.program(tables, True)
    ambient, flash = stripe_input(rng, 4)
    del flash[128 + 77]
    stream.segment(ambient, flash)
    stream.rearm(False)
    ambient, flash = stripe_input(rng, 4)
    stream.segment(ambient, flash)
    expect("lost beat", stream, ["broken", "complete"], 1)
    if stream.stripes[0].lines.shape[0] != 0:
        print("stream lost beat: a stripe broken in line 1 of 4 gives no line")
        ok = False

    # The ambient input starts its next stripe early: the rest is discarded until the re-arm
    stream = StreamModel()
    stream.program(tables, True)
    first_ambient, first_flash = stripe_input(rng, 4)
    second_ambient, second_flash = stripe_input(rng, 4)
    stream.segment(first_ambient[:300] + second_ambient, first_flash + second_flash)
    expect("early tuser", stream, ["broken"], 1)
    stream.rearm(False)
    stream.segment(second_ambient, second_flash)
    expected = model.filter_stripe(
        np.array([model.unpack_pixels(b.data) for b in second_ambient]).reshape(4, WIDTH),
        np.array([model.unpack_pixels(b.data) for b in second_flash]).reshape(4, WIDTH), tables)
    if not np.array_equal(stream.stripes[1].lines, expected):
        print("stream early tuser: the stripe after the re-arm differs from its own output")
        ok = False

    # The ambient tuser beat of the next stripe is lost: no stripe pairs frames of two stripes
    stream = StreamModel()
    stream.program(tables, True)
    stripes = [stripe_input(rng, 4) for _ in range(3)]
    stream.segment(stripes[0][0] + stripes[1][0][1:] + stripes[2][0], stripes[0][1] + stripes[1][1] + stripes[2][1])
    expect("lost tuser", stream, ["complete"], 1)
    if not stream.disarmed:
        print("stream lost tuser: the input is not disarmed")
        ok = False

    # After a core reset the next stripe waits for COMMIT
    stream = StreamModel()
    stream.program(tables, True)
    stream.segment(*stripe_input(rng, 4))
    stream.core_reset(False)
    stream.rearm(False)
    stream.segment(*stripe_input(rng, 4))
    expect("core reset", stream, ["complete"], 0)
    stream.program(tables, True)
    expect("core reset", stream, ["complete", "complete"], 0)

    # tuser missing at a stripe start loses that stripe alone
    stream = StreamModel()
    stream.program(tables, True)
    ambient, flash = stripe_input(rng, 4)
    ambient[0] = Beat(ambient[0].data, 0, 0)
    flash[0] = Beat(flash[0].data, 0, 0)
    stream.segment(ambient, flash)
    stream.rearm(False)
    stream.segment(*stripe_input(rng, 4))
    expect("missing tuser", stream, ["complete"], 1)

    # A tall stripe broken in row 14 may give lines 3 to 8
    stream = StreamModel()
    stream.program(Tables(16, 2, 0, 1023, [100] * 25, [200] * 64), True)
    ambient, flash = stripe_input(rng, 16)
    position = 14 * 128 + 64
    ambient[position] = Beat(ambient[position].data, 1, 0)
    flash[position] = Beat(flash[position].data, 1, 0)
    stream.segment(ambient, flash)
    broken = stream.stripes[0]
    if (broken.kind, broken.least_lines, broken.lines.shape[0]) != ("broken", 3, 8):
        print(f"stream tall: {broken.kind} lines {broken.least_lines} to {broken.lines.shape[0]}")
        ok = False

    # STRIPE_LINES = 0 is refused at the copy and the other registers are taken
    stream = StreamModel()
    stream.program(Tables(2, 0, 0, 1023, [1] * 25, [2] * 64), True)
    stream.segment(*stripe_input(rng, 2))
    stream.program(Tables(0, 3, 0, 1023, [5] * 25, [6] * 64), True)
    stream.segment(*stripe_input(rng, 2))
    second = stream.stripes[1]
    if second.height != 2 or second.tables.range_shift != 3:
        print("stream refused height: the working copy is wrong")
        ok = False

    if ok:
        print("stream: framing and copy cases behave as specified")
    return ok


if __name__ == "__main__":
    results = [check_function(), check_stream()]
    sys.exit(0 if all(results) else 1)
