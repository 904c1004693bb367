#!/usr/bin/env python3
"""Reference model self-checks."""

import os
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dpd_model as dpd

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print(f"  pass  {name}")
    else:
        failed += 1
        print(f"  FAIL  {name} {detail}")


def shown(value):
    return f"{value} (0x{value:x})" if isinstance(value, int) and value > 0xFFFF else repr(value)


def equal(name, got, want):
    check(name, got == want, f"got {shown(got)}, expected {shown(want)}")


def section(title):
    print(title)


def config(**fields):
    base = dict(enable=True, copy_id=1, gain=4, shift=2, texture_floor=0)
    base.update(fields)
    return dpd.Config(**base)


def random_frame(rng, height, width):
    left = rng.integers(0, 256, (height, width), dtype=np.uint8)
    right = rng.integers(0, 256, (height, width), dtype=np.uint8)
    return left, right


def shifted_pair(rng, height, width, d, symmetric=False):
    """Left and right images with right(x) = left(x - d) on every column."""
    margin = 24
    source = rng.integers(0, 256, (height, width + 2 * margin), dtype=np.uint8)
    if symmetric:
        # repeat columns 15 to 6 (mod 16) of the left image so that
        # S(s0 - 1) and S(s0 + 1) have the same boundary terms
        tile = rng.integers(0, 256, (height, 16), dtype=np.uint8)
        for column in range(source.shape[1]):
            phase = (column - margin) % 16
            if phase >= 15 or phase <= 6:
                source[:, column] = tile[:, phase]
    left = source[:, margin:margin + width].copy()
    right = source[:, margin - d:margin - d + width].copy()
    return left, right


def subpixel_pair(rng, height, width, d, fraction):
    """Smooth left image and a right image interpolated at d + fraction pixels."""
    margin = 24
    noise = rng.normal(size=(height, width + 2 * margin))
    smooth = sum(np.roll(noise, k, axis=1) for k in range(-2, 3))
    smooth = (smooth - smooth.min()) / (smooth.max() - smooth.min()) * 255
    left = smooth[:, margin:margin + width]
    right = ((1 - fraction) * smooth[:, margin - d:margin - d + width]
             + fraction * smooth[:, margin - d - 1:margin - d - 1 + width])
    return np.round(left).astype(np.uint8), np.round(right).astype(np.uint8)


def frame_cycles(left, right, blank=dpd.HBMIN):
    """Cycle tuples (valid, left, right, sof, sol, eol, eof) of one frame."""
    height, width = left.shape
    cycles = []
    for row in range(height):
        if row:
            cycles += [(0, 0, 0, 0, 0, 0, 0)] * blank
        for column in range(width):
            last = column == width - 1
            cycles.append((1, int(left[row, column]), int(right[row, column]),
                           int(row == 0 and column == 0), int(column == 0), int(last),
                           int(last and row == height - 1)))
    return cycles


def line_start(width, row, blank=dpd.HBMIN):
    """Index of the first cycle of a row in frame_cycles."""
    return row * (width + blank)


def run_cycles(engine, cycles):
    for cycle in cycles:
        engine.step(*cycle)


def hand_sums(left, right, shifts, row, col):
    """S and T of one cell from the plain per-pixel census."""
    half = shifts // 2
    sums = [0] * shifts
    texture = 0
    for y in range(16 * row, 16 * row + 16):
        for x in range(19 + 16 * col, 35 + 16 * col):
            descriptor = dpd.census_at(left, x, y)
            for s in range(shifts):
                other = dpd.census_at(right, x + s - half, y)
                sums[s] += bin(descriptor ^ other).count("1")
            texture += abs(int(left[y][x + 1]) - int(left[y][x - 1]))
    return sums, texture


def test_census(rng):
    section("census bit order and row masking")
    image = np.full((9, 12), 200, dtype=np.uint8)
    image[4, 5] = 100
    equal("no neighbour below the centre gives 0", dpd.census_at(image, 5, 4), 0)
    for (dy, dx), bit in (((-3, -3), 0), ((-3, 3), 6), ((-2, -3), 7), ((-1, 3), 20),
                          ((0, -1), 23), ((0, 1), 24), ((1, -3), 27), ((3, 3), 47)):
        probe = image.copy()
        probe[4 + dy, 5 + dx] = 50
        equal(f"neighbour ({dy:+d}, {dx:+d}) is bit {bit}", dpd.census_at(probe, 5, 4), 1 << bit)
        equal(f"array census agrees for bit {bit}", int(dpd.census(probe)[4, 5]), 1 << bit)
    probe = image.copy()
    probe[3, 5] = 100
    equal("an equal neighbour gives 0", dpd.census_at(probe, 5, 4), 0)

    flat = np.full((8, 12), 10, dtype=np.uint8)
    for y, want in ((0, 0xFFFFFFE00000), (1, 0xFFFFFFFFC000), (7, 0x7FFFFFF), (6, 0x3FFFFFFFF)):
        probe = flat.copy()
        probe[y, 5] = 20
        equal(f"row {y} of 8 masks the rows outside the frame", dpd.census_at(probe, 5, y), want)
        equal(f"array census masks row {y} the same", int(dpd.census(probe)[y, 5]), want)

    image = rng.integers(0, 256, (21, 40), dtype=np.uint8)
    image[:, 10:14] = 77
    array = dpd.census(image)
    strip = dpd.census(image, 5, 13)
    mismatches = sum(int(array[y, x]) != dpd.census_at(image, x, y)
                     for y in range(21) for x in range(3, 37))
    equal("array census equals the per-pixel census on a random image", mismatches, 0)
    check("a strip of rows equals the same rows of the whole frame",
          np.array_equal(strip[:, 3:37], array[5:13, 3:37]))


def test_cell_sums(rng):
    section("cost and cell sums")
    left, right = random_frame(rng, 32, 70)
    left[20:, 40:60] = 90
    for shifts in (32, 24):
        sums, texture = dpd.cell_sums(left, right, shifts)
        equal(f"grid of 32 x 70 with {shifts} shifts", sums.shape, (2, 2, shifts))
        for row, col in ((0, 0), (1, 1)):
            want_sums, want_texture = hand_sums(left, right, shifts, row, col)
            equal(f"S of cell ({row}, {col}) with {shifts} shifts", sums[row, col].tolist(), want_sums)
            equal(f"T of cell ({row}, {col}) with {shifts} shifts", int(texture[row, col]), want_texture)
    equal("cost_at at the cell corner", dpd.cost_at(left, right, 19, 0, 3),
          bin(dpd.census_at(left, 19, 0) ^ dpd.census_at(right, 6, 0)).count("1"))
    equal("grid of a 3,878-column stripe", dpd.cell_grid(40, 3878), (2, 240))
    equal("grid of the largest frame", dpd.cell_grid(8191, 4096), (511, 253))
    equal("grid of the narrowest frame", dpd.cell_grid(15, 54), (0, 1))


def test_flat():
    section("flat image")
    flat = np.full((40, 86), 128, dtype=np.uint8)
    sums, texture = dpd.cell_sums(flat, flat)
    check("every cost is 0", int(sums.max()) == 0 and int(texture.max()) == 0)
    cells = dpd.finalize(sums, texture, config(gain=255, shift=0))
    check("s0 is 0 and edge is 1 in every cell", np.all(cells.s0 == 0) and np.all(cells.edge == 1))
    check("confidence 0, curvature 0, disparity -256",
          np.all(cells.confidence == 0) and np.all(cells.curvature == 0)
          and np.all(cells.disparity == -256))
    windows = [dpd.Window(0, 255, 0, 511, True)] + [dpd.Window()] * 7
    flits = dpd.frame_flits(flat, flat, config(copy_id=2, windows=windows), count=5)
    equal("2 x 3 cells, one window, one frame end", len(flits), 8)
    equal("first cell flit", flits[0], 0x2000060001)
    equal("last cell flit", flits[5], 0x2008160001)
    equal("window flit of zero weight", flits[6], 0x6000000000)
    equal("frame-end flit", flits[7], 0xA000500000)


def test_shifted(rng):
    section("right image shifted by d")
    for d in (-7, -1, 0, 1, 4, 14):
        left, right = shifted_pair(rng, 48, 102, d, symmetric=True)
        sums, texture = dpd.cell_sums(left, right)
        cells = dpd.finalize(sums, texture, config(gain=1, shift=0))
        check(f"d = {d:+d}: S(s0) is 0 at s0 = {16 + d}",
              np.all(cells.s0 == 16 + d) and int(sums[..., 16 + d].max()) == 0)
        check(f"d = {d:+d}: symmetric fit gives offset 0 and disparity {16 * d}",
              np.all(cells.offset == 0) and np.all(cells.disparity == 16 * d),
              f"offsets {np.unique(cells.offset)}")
        check(f"d = {d:+d}: confidence is the curvature at gain 1",
              np.all(cells.confidence == np.minimum(255, cells.curvature))
              and np.all(cells.curvature == 2 * sums[..., 15 + d]))

    for d, disparity in ((15, 240), (-16, -256)):
        left, right = shifted_pair(rng, 32, 86, d)
        cells = dpd.finalize(*dpd.cell_sums(left, right), config(gain=255, shift=0))
        check(f"d = {d:+d} lies at the range end: edge, disparity {disparity}, confidence 0",
              np.all(cells.edge == 1) and np.all(cells.disparity == disparity)
              and np.all(cells.confidence == 0))

    left, right = shifted_pair(rng, 32, 86, 5)
    sums, texture = dpd.cell_sums(left, right, shifts=24)
    cells = dpd.finalize(sums, texture, config(), shifts=24)
    check("24 shifts, d = +5: s0 = 17", np.all(cells.s0 == 17))

    left, right = shifted_pair(rng, 32, 86, 3)
    sums, texture = dpd.cell_sums(left, right)
    cells = dpd.finalize(sums, texture, config())
    minus = sums[..., 18]
    plus = sums[..., 20]
    want = [[16 * 3 + int(8 * (m - p) / (m + p)) for m, p in zip(rm, rp)]
            for rm, rp in zip(minus.tolist(), plus.tolist())]
    check("random texture, d = +3: disparity 48 + trunc(8 (cm - cp) / (cm + cp))",
          cells.disparity.tolist() == want, f"{cells.disparity.tolist()} against {want}")
    check("random texture, d = +3: some cells have cm < cp, so floor would differ",
          bool(np.any(minus < plus)))

    for fraction, low, high in ((0.25, 49, 56), (0.5, 49, 63), (0.75, 56, 63)):
        left, right = subpixel_pair(rng, 48, 102, 3, fraction)
        sums, texture = dpd.cell_sums(left, right)
        cells = dpd.finalize(sums, texture, config())
        want = []
        for cell_sums, s0 in zip(sums.reshape(-1, 32).tolist(), cells.s0.ravel().tolist()):
            minus, centre, plus = cell_sums[s0 - 1:s0 + 2]
            want.append(16 * (s0 - 16) + int(8 * (minus - plus) / (minus + plus - 2 * centre)))
        got = cells.disparity.ravel().tolist()
        check(f"shift of {3 + fraction} px: disparity from the hand fit of the sums", got == want,
              f"{got} against {want}")
        check(f"shift of {3 + fraction} px: disparity within {low} to {high}",
              min(got) >= low and max(got) <= high, f"{got}")
        if fraction == 0.5:
            check("shift of 3.5 px: offsets of both signs",
                  bool(np.any(cells.offset > 0) and np.any(cells.offset < 0)), f"{got}")


def fit(values, texture=1000, shifts=32, **fields):
    sums = np.full((1, 1, shifts), 500, dtype=np.int64)
    for s, value in values.items():
        sums[0, 0, s] = value
    cells = dpd.finalize(sums, np.array([[texture]]), config(**fields), shifts)
    return {name: int(getattr(cells, name)[0, 0])
            for name in ("s0", "edge", "curvature", "offset", "disparity", "confidence")}


def test_parabola():
    section("parabola fit")
    plain = dict(gain=1, shift=0)
    equal("cm 30, c0 10, cp 20 gives offset +2", fit({4: 30, 5: 10, 6: 20}, **plain),
          dict(s0=5, edge=0, curvature=30, offset=2, disparity=-174, confidence=30))
    equal("cm 20, c0 10, cp 30 truncates -2.67 to -2", fit({4: 20, 5: 10, 6: 30}, **plain),
          dict(s0=5, edge=0, curvature=30, offset=-2, disparity=-178, confidence=30))
    equal("cm 20, c0 10, cp 22 truncates -0.73 to 0", fit({4: 20, 5: 10, 6: 22}, **plain)["offset"], 0)
    equal("cm 40, c0 = cp 10 gives +8 and takes the lower s0",
          fit({4: 40, 5: 10, 6: 10}, **plain),
          dict(s0=5, edge=0, curvature=30, offset=8, disparity=-168, confidence=30))
    equal("cm 11, c0 10, cp 110 gives -7 (least reachable offset)",
          fit({4: 11, 5: 10, 6: 110}, **plain)["offset"], -7)
    equal("equal minima at 3 and 9 pick s0 = 3", fit({3: 5, 9: 5})["s0"], 3)
    equal("parabola_offset(10, 10, 20) is -8", dpd.parabola_offset(10, 10, 20), -8)
    equal("parabola_offset(20, 10, 10) is +8", dpd.parabola_offset(20, 10, 10), 8)
    equal("parabola_offset with curvature 0 is 0", dpd.parabola_offset(10, 10, 10), 0)
    equal("minimum at s0 = 0 is an edge with curvature 0",
          fit({0: 1, 1: 400}, gain=255, shift=0),
          dict(s0=0, edge=1, curvature=0, offset=0, disparity=-256, confidence=0))
    equal("minimum at s0 = 31 is an edge with curvature 0",
          fit({31: 1, 30: 2}, gain=255, shift=0),
          dict(s0=31, edge=1, curvature=0, offset=0, disparity=240, confidence=0))
    equal("minimum at s0 = 23 of 24 shifts is an edge", fit({23: 1}, shifts=24)["edge"], 1)
    equal("minimum at s0 = 1 is not an edge", fit({0: 30, 1: 10, 2: 30}, **plain),
          dict(s0=1, edge=0, curvature=40, offset=0, disparity=-240, confidence=40))
    equal("minimum at s0 = 30 is not an edge", fit({29: 20, 30: 10, 31: 14}, **plain)["disparity"], 227)


def test_confidence():
    section("confidence and texture floor")
    values = {4: 30, 5: 10, 6: 20}
    equal("curvature 30 x gain 255 saturates at 255", fit(values, gain=255, shift=0)["confidence"], 255)
    equal("curvature 30 x gain 10 >> 3 is 37", fit(values, gain=10, shift=3)["confidence"], 37)
    equal("gain 0 gives 0", fit(values, gain=0, shift=0)["confidence"], 0)
    equal("curvature 24,576 x 255 >> 15 is 191",
          fit({4: 12288, 5: 0, 6: 12288}, gain=255, shift=15)["confidence"], 191)
    equal("T of 999 below a floor of 1,000 gives 0",
          fit(values, texture=999, gain=10, shift=3, texture_floor=1000)["confidence"], 0)
    equal("T equal to the floor keeps the confidence",
          fit(values, texture=1000, gain=10, shift=3, texture_floor=1000)["confidence"], 37)
    equal("the floor leaves the disparity alone",
          fit(values, texture=0, texture_floor=65535)["disparity"], -174)


def test_windows():
    section("windows")
    cells = 511 * 253
    equal("largest frame holds 129,283 cells", cells, 129283)
    weight_sum = cells * 255
    equal("hand sums at saturation: disparity 16, weight 16,777,215",
          dpd.window_result(weight_sum, weight_sum * 16), (16, 16777215))

    full = dpd.Cells(s0=None, edge=None, curvature=None, offset=None,
                     disparity=np.full((511, 253), 16, dtype=np.int64),
                     confidence=np.full((511, 253), 255, dtype=np.int64))
    sums = dpd.window_sums(full, dpd.Window(0, 252, 0, 510, True))
    equal("every cell of the largest frame at 255 sums to 32,967,165 and 527,474,640",
          sums, (32967165, 527474640))
    windows = [dpd.Window()] * 7 + [dpd.Window(0, 255, 0, 511, True)]
    flit = dpd.window_flits(full, config(copy_id=3, windows=windows))
    equal("window flit at saturation", [dpd.decode_flit(f) for f in flit],
          [dict(copy_id=3, type="window", index=7, disparity=16, weight=16777215)])
    equal("65,793 cells of 255 fit the weight exactly", dpd.window_result(65793 * 255, 0), (0, 16777215))
    equal("65,794 cells of 255 saturate", dpd.window_result(65794 * 255, 0), (0, 16777215))
    equal("65,792 cells of 255 do not saturate", dpd.window_result(65792 * 255, 0), (0, 16776960))
    equal("Dsum -7 over Wsum 2 truncates to -3", dpd.window_result(2, -7), (-3, 2))
    equal("Dsum -1,280 over Wsum 5 is -256", dpd.window_result(5, -1280), (-256, 5))
    equal("Wsum 0 gives disparity 0", dpd.window_result(0, 0), (0, 0))

    small = dpd.Cells(s0=None, edge=None, curvature=None, offset=None,
                      disparity=np.array([[-10, 20, 30], [40, -50, 60]]),
                      confidence=np.array([[1, 2, 3], [4, 5, 6]]))
    equal("window of columns 1 to 2, row 1 to 4", dpd.window_sums(small, dpd.Window(1, 2, 1, 4, True)),
          (11, -250 + 360))
    equal("COL0 above COL1 is empty", dpd.window_sums(small, dpd.Window(2, 1, 0, 1, True)), (0, 0))
    equal("a window past the frame is empty", dpd.window_sums(small, dpd.Window(5, 9, 0, 1, True)), (0, 0))


def test_flits():
    section("flit fields")
    equal("cell flit bit positions", dpd.cell_flit(3, 510, 252, -256, 255, 1), 0x3FF7E601FF)
    equal("window flit bit positions", dpd.window_flit(1, 7, -1, 16777215), 0x5FFFFFFFFF)
    equal("frame-end flit bit positions", dpd.frame_end_flit(2, 0xABCD, 0x41), 0xAABCD00041)
    equal("frame count wraps at 65,536", dpd.frame_end_flit(0, 65536 + 3, 0), 0x8000300000)
    equal("decode cell", dpd.decode_flit(dpd.cell_flit(2, 17, 99, -37, 128, 0)),
          dict(copy_id=2, type="cell", row=17, col=99, disparity=-37, confidence=128, edge=0))
    equal("decode window", dpd.decode_flit(dpd.window_flit(0, 3, -256, 12345)),
          dict(copy_id=0, type="window", index=3, disparity=-256, weight=12345))
    equal("decode frame end", dpd.decode_flit(0xAABCD00041),
          dict(copy_id=2, type="frame_end", count=0xABCD, reserved=0, flags=0x41))
    equal("type 3 is invalid", dpd.decode_flit(0xC000000000)["type"], "invalid")
    equal("frame-end description names the flags", dpd.describe_flit(0x8000100041),
          "frame_end copy_id 0 count 1 reserved 0 flags short_line+early_sof (0x8000100041)")
    equal("registers decode into a configuration",
          dpd.Config.from_registers(0x21, 0x03E8_0A07, [0x8000_0502] + [0] * 7,
                                    [0x0012_0003] + [0] * 7),
          dpd.Config(enable=True, copy_id=2, gain=7, shift=10, texture_floor=1000,
                     windows=[dpd.Window(2, 5, 3, 18, True)] + [dpd.Window()] * 7))


def one_frame(engine_config, left, right, cycles):
    engine = dpd.Engine(config=engine_config)
    run_cycles(engine, cycles)
    engine.idle(dpd.vbmin(left.shape[1]) + 1)
    return engine


def test_stream(rng):
    section("stream framing")
    windows = [dpd.Window(0, 1, 0, 1, True), dpd.Window(), dpd.Window(1, 1, 1, 1, True)] + [dpd.Window()] * 5
    setup = config(copy_id=2, gain=9, shift=3, windows=windows)
    left, right = shifted_pair(rng, 40, 86, 2)
    want = dpd.frame_flits(left, right, setup, count=1)

    engine = dpd.Engine(config=setup)
    engine.feed_frame(left, right)
    frames = engine.take_frames()
    check("a frame fed line by line ends at VBMIN", len(frames) == 1 and not frames[0].aborted)
    equal("its flits equal the frame-level flits", frames[0].flits, want)
    equal("2 x 3 cells, two windows, one frame end", len(want), 9)
    equal("window 2 holds cell (1, 1) alone", dpd.decode_flit(want[7])["disparity"],
          dpd.decode_flit(want[4])["disparity"])

    engine = one_frame(setup, left, right, frame_cycles(left, right))
    equal("fed cycle by cycle it gives the same flits", engine.frames[0].flits, want)

    engine = dpd.Engine(config=setup)
    engine.feed_frame(left, right)
    engine.feed_frame(left, right, config=config(enable=False))
    engine.feed_frame(left, right, config=setup)
    counts = [frame.count for frame in engine.frames]
    equal("frame count runs 1, 2, 3 through a disabled frame", counts, [1, 2, 3])
    equal("ENABLE 0 sends no flit at all", engine.frames[1].flits, [])
    equal("the third frame's end flit carries count 3", engine.frames[2].flits[-1],
          dpd.frame_end_flit(2, 3, 0))
    equal("STATUS holds the frame count", engine.status(), 3)

    engine = dpd.Engine(config=setup)
    engine.frame_count = 65535
    engine.feed_frame(left, right)
    equal("frame count wraps to 0", dpd.decode_flit(engine.frames[0].flits[-1])["count"], 0)

    short = np.full((10, 60), 7, dtype=np.uint8)
    engine = dpd.Engine(config=setup)
    engine.feed_frame(short, short)
    equal("10 lines give two zero windows and the frame end", engine.frames[0].flits,
          [dpd.window_flit(2, 0, 0, 0), dpd.window_flit(2, 2, 0, 0), dpd.frame_end_flit(2, 1, 0)])

    engine = dpd.Engine(config=setup)
    one_line = np.full((1, 54), 7, dtype=np.uint8)
    engine.feed_frame(one_line, one_line)
    equal("a frame of one line of 54 columns ends normally",
          (len(engine.frames), engine.frames[0].flags), (1, 0))

    engine = dpd.Engine(config=setup)
    engine.feed_line(left[0], right[0], sof=True)
    engine.feed_line(left[1], right[1], blank=31)
    engine.feed_line(left[2], right[2], blank=32)
    check("31 idle cycles between lines are noted as outside the stream rules",
          len(engine.violations) == 1 and "31 idle cycles" in engine.violations[0],
          str(engine.violations))


def expect_abort(name, setup, cycles, flag, left):
    engine = one_frame(setup, left, None, cycles)
    frames = engine.frames
    check(f"{name}: one aborted frame", len(frames) == 1 and frames[0].aborted,
          f"{[(f.aborted, f.flags) for f in frames]}")
    if frames:
        equal(f"{name}: flag {dpd.flag_names(flag)}", frames[0].flags, flag)
        equal(f"{name}: only the frame-end flit is certain", frames[0].flits,
              [dpd.frame_end_flit(setup.copy_id, 1, flag)])
    equal(f"{name}: ERRORS holds the flag and one frame", engine.errors(), flag | 1 << 16)
    return engine


def test_errors(rng):
    section("protocol errors")
    setup = config(windows=[dpd.Window(0, 9, 0, 9, True)] + [dpd.Window()] * 7)
    left, right = random_frame(rng, 24, 70)
    width = 70
    base = frame_cycles(left, right)

    cycles = list(base)
    start = line_start(width, 1)
    cycles[start + width - 2] = cycles[start + width - 2][:5] + (1, 0)
    del cycles[start + width - 1]
    expect_abort("short line", setup, cycles, dpd.SHORT_LINE, left)

    cycles = list(base)
    start = line_start(width, 2)
    cycles[start + width - 1] = cycles[start + width - 1][:5] + (0, 0)
    cycles.insert(start + width, (1, 1, 1, 0, 0, 1, 0))
    expect_abort("long line", setup, cycles, dpd.LONG_LINE, left)

    wide = np.zeros((2, 4097), dtype=np.uint8)
    expect_abort("first line of 4,097 columns", setup, frame_cycles(wide, wide), dpd.LONG_LINE, wide)
    wide = np.zeros((2, 4096), dtype=np.uint8)
    engine = one_frame(setup, wide, wide, frame_cycles(wide, wide))
    equal("first line of 4,096 columns is taken", (engine.frames[0].aborted, engine.frames[0].flags),
          (False, 0))

    cycles = list(base)
    cycles[line_start(width, 3) + 30] = (0, 0, 0, 0, 0, 0, 0)
    expect_abort("valid gap", setup, cycles, dpd.VALID_GAP, left)

    cycles = list(base)
    start = line_start(width, 2)
    cycles[start] = cycles[start][:4] + (0,) + cycles[start][5:]
    expect_abort("missing sol", setup, cycles, dpd.MISSING_SOL, left)

    cycles = list(base)
    start = line_start(width, 1)
    cycles = cycles[:start + 40] + cycles[line_start(width, 2):]
    expect_abort("missing eol", setup, cycles, dpd.MISSING_EOL, left)

    cycles = list(base)
    start = line_start(width, 1)
    cycles[start + width - 1] = cycles[start + width - 1][:5] + (0, 0)
    cycles = cycles[:start + width] + cycles[line_start(width, 2):]
    expect_abort("pix_sol in column W also is a long line", setup, cycles,
                 dpd.MISSING_EOL | dpd.LONG_LINE, left)

    narrow = np.zeros((3, 53), dtype=np.uint8)
    expect_abort("first line of 53 columns", setup, frame_cycles(narrow, narrow), dpd.BAD_FRAME, narrow)

    cycles = list(base)
    start = line_start(width, 5)
    cycles[start] = cycles[start][:3] + (1,) + cycles[start][4:]
    engine = expect_abort("pix_sof inside a frame", setup, cycles, dpd.BAD_FRAME, left)
    equal("pix_sof inside a frame starts no frame", len(engine.frames), 1)

    cycles = list(base)
    cycles[line_start(width, 4) + 10] = cycles[line_start(width, 4) + 10][:6] + (1,)
    expect_abort("pix_eof without pix_eol", setup, cycles, dpd.BAD_FRAME, left)

    tall = np.zeros((8191, 54), dtype=np.uint8)
    engine = dpd.Engine(config=config(enable=False))
    engine.feed_frame(tall, tall)
    equal("a frame of 8,191 lines is taken", (engine.frames[0].aborted, engine.frames[0].height),
          (False, 8191))
    engine = dpd.Engine(config=setup)
    for row in range(8192):
        engine.feed_line(tall[0], tall[0], sof=row == 0, blank=0 if row == 0 else dpd.HBMIN)
    frames = engine.frames
    equal("the 8,192nd line raises bad_frame", [(f.aborted, f.flags) for f in frames],
          [(True, dpd.BAD_FRAME)])
    equal("its cell flits could all have been sent", len(frames[0].cell_flits), 511)

    section("after an abort")
    cycles = list(base)
    cut = line_start(width, 3) + 30
    cycles[cut] = (0, 0, 0, 0, 0, 0, 0)
    cycles = cycles[:cut + 1] + base
    engine = one_frame(setup, left, right, cycles)
    equal("pix_sof in the cycle after an abort starts a frame",
          [(f.count, f.aborted, f.flags) for f in engine.frames], [(1, True, 4), (2, False, 0)])
    equal("the new frame is complete", engine.frames[1].flits, dpd.frame_flits(left, right, setup, count=2))

    cycles = list(base)
    cut = line_start(width, 3) + 30
    cycles[cut] = (0, 0, 0, 0, 0, 0, 0)
    stray = [(1, 5, 5, 0, 1, 0, 0), (1, 5, 5, 1, 0, 0, 0)] + [(1, 5, 5, 0, 0, 0, 0)] * 20
    engine = one_frame(setup, left, right, cycles + stray)
    equal("pixels after an abort without pix_sof and pix_sol are ignored", len(engine.frames), 1)


def test_early_sof(rng):
    section("early pix_sof")
    setup = config()
    left, right = random_frame(rng, 24, 70)
    width = 70
    blank = dpd.vbmin(width)
    equal("VBMIN of a 70-column frame", blank, 3 * (70 + 32) + 32)
    equal("VBMIN of the 8K stripe", dpd.vbmin(3878), 11762)
    clean = dpd.frame_flits(left, right, setup, count=1)

    for idle, early in ((0, True), (1, True), (blank - 1, True), (blank, False)):
        engine = dpd.Engine(config=setup)
        engine.feed_frame(left, right, vblank=idle)
        engine.feed_frame(left, right)
        outcome = [(f.count, f.aborted, f.flags) for f in engine.frames]
        if early:
            equal(f"pix_sof after {idle} idle cycles is early", outcome, [(1, False, dpd.EARLY_SOF)])
            equal(f"after {idle} cycles the flushed frame keeps its cells and windows",
                  engine.frames[0].flits[:-1], clean[:-1])
            equal(f"after {idle} cycles ERRORS shows early_sof and one frame",
                  engine.errors(), dpd.EARLY_SOF | 1 << 16)
        else:
            equal(f"pix_sof after exactly VBMIN = {idle} idle cycles starts a frame",
                  outcome, [(1, False, 0), (2, False, 0)])

    engine = dpd.Engine(config=setup)
    engine.feed_frame(left, right, vblank=10)
    engine.feed_line(left[0], right[0], sof=True, blank=0)
    engine.drop_local_flit()
    engine.idle(blank)
    engine.feed_frame(left, right)
    outcome = [(f.count, f.flags) for f in engine.frames]
    equal("flags accumulate to the next frame-end flit and then clear",
          outcome, [(1, dpd.EARLY_SOF | dpd.FIFO_OVERFLOW), (2, 0)])
    equal("STATUS has the overflow bit", engine.status(tag=0x5A, loaded=True),
          2 | 0x5A << 16 | 1 << 24 | 1 << 25)
    equal("OVERFLOW counts the dropped flit", engine.overflow(), 1)

    engine.reset()
    equal("a core reset clears the counters", (engine.status(), engine.errors(), engine.overflow()),
          (0, 0, 0))


def test_aborted_prefix(rng):
    section("aborted frame cell prefix")
    setup = config(copy_id=3, gain=20, shift=1)
    left, right = random_frame(rng, 60, 86)
    width = 86
    full = dpd.frame_flits(left, right, setup, count=1)[:9]
    base = frame_cycles(left, right)
    for line, column, count in ((34, 69, 5), (34, 68, 4), (34, 52, 3), (34, 53, 4), (18, 53, 1),
                                (18, 52, 0), (33, 85, 3), (50, 10, 6)):
        cycles = list(base)
        cycles[line_start(width, line) + column] = (0, 0, 0, 0, 0, 0, 0)
        engine = one_frame(setup, left, right, cycles)
        record = engine.frames[0]
        equal(f"gap at line {line} column {column}: {count} cells could be finished",
              record.cell_flits, full[:count])

    cycles = list(base)
    cycles[line_start(width, 34) + 69] = (0, 0, 0, 0, 0, 0, 0)
    record = one_frame(setup, left, right, cycles).frames[0]
    end = dpd.frame_end_flit(3, 1, dpd.VALID_GAP)
    equal("check accepts a prefix of the cells", record.check(full[:3] + [end]), [])
    equal("check accepts no cell at all", record.check([end]), [])
    check("check rejects a cell out of order", record.check([full[1], end]) != [])
    check("check rejects more cells than possible", record.check(full[:6] + [end]) != [])
    check("check rejects a missing frame-end flit", record.check(full[:3]) != [])
    check("check rejects wrong flags", record.check([dpd.frame_end_flit(3, 1, 0)]) != [])
    engine = dpd.Engine(config=setup)
    engine.feed_frame(left, right)
    check("check of a complete frame rejects a missing frame-end flit", engine.frames[0].check(full) != [])


def test_speed(rng):
    section("speed")
    left, right = random_frame(rng, 40, 3878)
    setup = config(windows=[dpd.Window(0, 239, 0, 1, True)] * 8)
    start = time.perf_counter()
    flits = dpd.frame_flits(left, right, setup)
    seconds = time.perf_counter() - start
    equal("3,878 x 40 frame gives 480 cells, 8 windows, 1 frame end", len(flits), 489)
    check(f"3,878 x 40 frame in {seconds:.2f} s (limit 5 s)", seconds < 5.0)
    start = time.perf_counter()
    engine = dpd.Engine(config=setup)
    engine.feed_frame(left, right)
    same = engine.frames[0].flits == flits
    seconds = time.perf_counter() - start
    check(f"the same frame through the Engine in {seconds:.2f} s", same and seconds < 5.0)


def main():
    rng = np.random.default_rng(20)
    test_census(rng)
    test_cell_sums(rng)
    test_flat()
    test_shifted(rng)
    test_parabola()
    test_confidence()
    test_windows()
    test_flits()
    test_stream(rng)
    test_errors(rng)
    test_early_sof(rng)
    test_aborted_prefix(rng)
    test_speed(rng)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
