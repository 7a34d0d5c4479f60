#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : frame vectors and expected tile lists for the testbench
# ============================================================================
import math
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import erodium_model as model  # noqa: E402

CASES_DIRECTORY = Path(__file__).resolve().parent / "cases"
PIXEL = 16
TILE = model.TILE_SIZE
FULL_VIEWPORT = model.viewport_word(30, 12)


# ----------------------------------------------------------------------------
# Frame builder
# ----------------------------------------------------------------------------
class Frame:
    def __init__(self, tolerance=4, viewport=FULL_VIEWPORT):
        self.tolerance = tolerance
        self.viewport = viewport
        self.beats = []

    def segment(self, points, reserved=0, filler=None):
        points = [(int(x), int(y)) for x, y in points]
        for x, y in points:
            assert -32768 <= x <= 32767 and -32768 <= y <= 32767, (x, y)
        self.beats.append(model.segment_beat(points, reserved, filler))

    def line(self, p0, p1, **options):
        self.segment([p0, p1], **options)

    def quad(self, p0, p1, p2, **options):
        self.segment([p0, p1, p2], **options)

    def cubic(self, p0, p1, p2, p3, **options):
        self.segment([p0, p1, p2, p3], **options)

    def polygon(self, vertices):
        for i, vertex in enumerate(vertices):
            self.line(vertex, vertices[(i + 1) % len(vertices)])

    def ellipse(self, cx, cy, rx, ry, clockwise=True):
        # Four cubic arcs, start at the right-most point
        k = 0.5522847498
        sign = 1 if clockwise else -1
        points = [(cx + rx, cy), (cx, cy + sign * ry), (cx - rx, cy), (cx, cy - sign * ry)]
        for i in range(4):
            p0 = points[i]
            p3 = points[(i + 1) % 4]
            t0 = (p0[0] - cx, p0[1] - cy)
            t3 = (p3[0] - cx, p3[1] - cy)
            p1 = (p0[0] + k * t3[0], p0[1] + k * t3[1])
            p2 = (p3[0] + k * t0[0], p3[1] + k * t0[1])
            self.cubic(p0, (round(p1[0]), round(p1[1])), (round(p2[0]), round(p2[1])), p3)

    def transform(self, a, b, c, d, tx, ty, **options):
        self.beats.append(model.transform_beat(a, b, c, d, tx, ty, **options))

    def raw(self, opcode, reserved=0, payload=0):
        self.beats.append(model.raw_beat(opcode, reserved, payload))

    def end(self):
        self.beats.append(model.end_frame_beat())


def px(value):
    return int(round(value * PIXEL))


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------
def write_case(name, frame, checks=None):
    result = model.run_frame(frame.tolerance, frame.viewport, frame.beats)
    assert not result.order_dependent, f"{name}: saturation outcome depends on order"
    if not result.saturation:
        mismatches = model.check_backdrops(result)
        assert not mismatches, f"{name}: backdrop against corner winding {mismatches[:5]}"
    if checks:
        checks(result)

    base = CASES_DIRECTORY / name
    base.with_suffix(".seg").write_text("".join(f"{beat:036x}\n" for beat in frame.beats))
    base.with_suffix(".cfg").write_text(f"{frame.tolerance:08x}\n{frame.viewport:08x}\n")
    base.with_suffix(".hdr").write_text(
        "".join(f"{model.header_word(result, t):016x}\n" for t in range(model.TILE_COUNT)))
    entries = [entry for tile in result.entries for entry in tile]
    base.with_suffix(".ent").write_text("".join(f"{e:016x}\n" for e in entries or [0]))
    base.with_suffix(".sum").write_text(
        "".join(f"{figure} {value}\n" for figure, value in model.summary_figures(result)))

    figures = dict(model.summary_figures(result))
    print(f"{name:<20} beats {len(frame.beats):5d}  curves {figures['curves']:5d}  "
          f"steps {figures['steps']:6d}  lines {figures['lines']:6d}  entries {figures['entries']:5d}  "
          f"blocks {figures['blocks_even']:3d}/{figures['blocks_odd']:3d}  "
          f"depth {figures['max_depth']:2d}  overflow {figures['overflow']}")
    return result


def inside_tile(rng, column, row, margin=16):
    return (column * TILE + rng.randint(margin, TILE - margin),
            row * TILE + rng.randint(margin, TILE - margin))


def short_line_in_tile(rng, column, row):
    while True:
        p0 = inside_tile(rng, column, row)
        p1 = inside_tile(rng, column, row)
        if p0[1] != p1[1]:
            return p0, p1


# ----------------------------------------------------------------------------
# single_line
# ----------------------------------------------------------------------------
def case_single_line():
    frame = Frame()
    frame.line((px(70), px(40)), (px(110), px(90)))
    frame.end()

    def checks(result):
        assert [t for t in range(360) if result.entries[t]] == [1, 31]
        assert result.delta_sum[31] == 1
    write_case("single_line", frame, checks)


# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------
def random_curve(rng, x_range, y_range, size_range=(250, 1100), kinds=(1, 2, 3), weights=(15, 25, 60)):
    kind = rng.choices(kinds, weights=weights)[0]
    size = rng.randint(*size_range)
    x = rng.randint(*x_range)
    y = rng.randint(*y_range)
    points = [(x, y)]
    for _ in range(kind):
        x = max(-32768, min(32767, x + rng.randint(-size, size)))
        y = max(-32768, min(32767, y + rng.randint(-size, size)))
        points.append((x, y))
    return points


def corner_line(rng, cx, cy):
    # Both end points lie within 450 units of the corner on opposite sides,
    # so the line touches all four tiles around it.
    left = cx - rng.randint(50, 450)
    right = cx + rng.randint(50, 450)
    top = cy - rng.randint(50, 450)
    bottom = cy + rng.randint(50, 450)
    p0, p1 = ((left, top), (right, bottom)) if rng.random() < 0.5 else ((left, bottom), (right, top))
    return (p1, p0) if rng.random() < 0.5 else (p0, p1)


WORKLOAD_CURVES = 26
WORKLOAD_CORNERS = [(column, row) for row in (1, 6) for column in (1, 7, 13, 19)]
WORKLOAD_CORNER_LINES = 128


def case_workload():
    # Deep curves below the viewport keep the four contexts of the lane busy
    # without using a block. Lines through eight tile corners follow, in
    # random order, each with two appends for every parity. They keep both
    # append queues busy and fill all 256 blocks of each parity exactly,
    # because one frame holds no more entries without an overflow.
    rng = random.Random(20240611)
    frame = Frame(tolerance=4)
    transforms = [
        (0x1000, 0, 0, 0x1000, 0, 0),
        (0x0DDB, -0x0800, 0x0800, 0x0DDB, px(300), px(-40)),
        (0x0C00, 0, 0, 0x0C00, px(120), px(60)),
        (0x1000, 0x0200, 0, -0x1000, 0, px(720)),
        (0x1000, 0, 0, 0x1000, 0, 0),
    ]
    segments = 0
    for index, transform in enumerate(transforms):
        if index:
            frame.transform(*transform, upper=rng.getrandbits(32))
        placed = 0
        while placed < WORKLOAD_CURVES:
            points = random_curve(rng, (0, px(1920) - 1), (px(800), px(1900)), (800, 3000), (2, 3), (30, 70))
            trial = Frame(tolerance=4)
            trial.transform(*transform)
            trial.segment(points)
            trial.end()
            result = model.run_frame(4, FULL_VIEWPORT, trial.beats)
            if result.appends or result.row_deltas:
                continue
            reserved = rng.getrandbits(12) if rng.random() < 0.1 else 0
            filler = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(3)]
            frame.segment(points, reserved=reserved, filler=filler if rng.random() < 0.2 else None)
            placed += 1
            segments += 1
            if segments % 37 == 0:
                frame.raw(rng.choice((0, 6, 7, 15)), rng.getrandbits(12), rng.getrandbits(128))

    lines = []
    for column, row in WORKLOAD_CORNERS:
        lines += [corner_line(rng, (column + 1) * TILE, (row + 1) * TILE) for _ in range(WORKLOAD_CORNER_LINES)]
    rng.shuffle(lines)
    for p0, p1 in lines:
        frame.line(p0, p1)
    frame.end()

    def checks(result):
        assert not result.overflow
        assert result.transforms == 4
        assert result.blocks_used == [256, 256]
        for column, row in WORKLOAD_CORNERS:
            for tile_column in (column, column + 1):
                for tile_row in (row, row + 1):
                    assert len(result.entries[30 * tile_row + tile_column]) == WORKLOAD_CORNER_LINES
    write_case("workload", frame, checks)


# ----------------------------------------------------------------------------
# curve_load
# ----------------------------------------------------------------------------
def case_curve_load():
    rng = random.Random(20240611)
    frame = Frame(tolerance=4)
    transforms = [
        (0x1000, 0, 0, 0x1000, 0, 0),
        (0x0DDB, -0x0800, 0x0800, 0x0DDB, px(300), px(-40)),
        (0x0C00, 0, 0, 0x0C00, px(120), px(60)),
        (0x1000, 0x0200, 0, -0x1000, 0, px(720)),
        (0x1000, 0, 0, 0x1000, 0, 0),
    ]
    budget = {0: 0, 1: 0}
    segments = 0
    for index, transform in enumerate(transforms):
        if index:
            frame.transform(*transform, upper=rng.getrandbits(32))
        for _ in range(150):
            points = random_curve(rng, (0, px(1920) - 1), (0, px(720) - 1))
            trial = Frame(tolerance=4)
            trial.transform(*transform)
            trial.segment(points)
            trial.end()
            result = model.run_frame(4, FULL_VIEWPORT, trial.beats)
            needed = [sum(len(result.entries[t]) for t in range(360) if (t % 30) % 2 == p) for p in (0, 1)]
            if budget[0] + needed[0] > 1250 or budget[1] + needed[1] > 1250:
                continue
            budget[0] += needed[0]
            budget[1] += needed[1]
            reserved = rng.getrandbits(12) if rng.random() < 0.1 else 0
            filler = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(3)]
            frame.segment(points, reserved=reserved, filler=filler if rng.random() < 0.2 else None)
            segments += 1
            if segments % 97 == 0:
                frame.raw(rng.choice((0, 6, 7, 15)), rng.getrandbits(12), rng.getrandbits(128))
    frame.end()

    def checks(result):
        assert not result.overflow
        assert result.transforms == 4
    write_case("curve_load", frame, checks)


# ----------------------------------------------------------------------------
# shapes_edges
# ----------------------------------------------------------------------------
def case_shapes_edges():
    frame = Frame(tolerance=4)

    # Bar from x = -100 to 100 px over tile rows 2 to 4
    frame.polygon([(px(-100), 2 * TILE), (px(100), 2 * TILE), (px(100), 5 * TILE), (px(-100), 5 * TILE)])

    # Thin triangle whose left edge crosses row boundary 1 left of the viewport
    frame.polygon([(px(-10), px(60)), (px(20), px(80)), (px(-10), px(80))])

    # Circle through the top edge
    frame.ellipse(px(600), px(10), px(60), px(60))

    # Triangle through the bottom edge
    frame.polygon([(px(950), px(640)), (px(1100), px(800)), (px(880), px(760))])

    # Ellipse through the left edge, opposite orientation
    frame.ellipse(px(-20), px(400), px(150), px(80), clockwise=False)

    # Quadratic lobe through the left edge across rows 8 to 10
    frame.quad((px(-60), px(520)), (px(200), px(600)), (px(-60), px(690)))
    frame.line((px(-60), px(690)), (px(-60), px(520)))

    # Circle through the right edge
    frame.ellipse(px(1900), px(300), px(80), px(80))

    # Nested rectangles, winding 2 inside the inner one
    frame.polygon([(px(300), px(440)), (px(900), px(440)), (px(900), px(650)), (px(300), px(650))])
    frame.polygon([(px(400), px(470)), (px(700), px(470)), (px(700), px(600)), (px(400), px(600))])

    # Pentagram, self-intersecting
    center = (px(1400), px(360))
    radius = px(200)
    star = []
    for i in range(5):
        angle = -math.pi / 2 + i * 4 * math.pi / 5
        star.append((center[0] + round(radius * math.cos(angle)), center[1] + round(radius * math.sin(angle))))
    frame.polygon(star)

    # Diamond with edges through tile corners, and a rectangle on column boundaries
    corner = (8 * TILE, 6 * TILE)
    frame.polygon([(corner[0] - 300, corner[1] - 300), (corner[0] + 300, corner[1] + 300),
                   (corner[0] - 300, corner[1] + 900), (corner[0] - 900, corner[1] + 300)])
    frame.polygon([(5 * TILE, 9 * TILE + 100), (6 * TILE, 9 * TILE + 100),
                   (6 * TILE, 11 * TILE), (5 * TILE, 11 * TILE)])
    frame.end()

    def checks(result):
        for row in (2, 3, 4):
            assert result.row_counter[row] != 0
            assert result.backdrop[30 * row] == result.backdrop[30 * row + 1] != 0
            assert result.backdrop[30 * row + 2] == 0
        assert result.entries[30], "line does not enter tile 30"
    write_case("shapes_edges", frame, checks)


# ----------------------------------------------------------------------------
# multi_block
# ----------------------------------------------------------------------------
def case_multi_block():
    rng = random.Random(7311)
    frame = Frame(tolerance=4)
    counts = {95: 30, 40: 8, 41: 16, 100: 17, 200: 24, 201: 9, 7: 1, 359: 12}
    lines = []
    for tile, count in counts.items():
        column, row = tile % 30, tile // 30
        lines += [short_line_in_tile(rng, column, row) for _ in range(count)]
    rng.shuffle(lines)
    for p0, p1 in lines:
        frame.line(p0, p1)

    # Crossings into the long list, one each way plus one net
    column, row = 95 % 30, 95 // 30
    frame.line((column * TILE + 200, row * TILE - 300), (column * TILE + 260, row * TILE + 300))
    frame.line((column * TILE + 700, row * TILE + 300), (column * TILE + 640, row * TILE - 300))
    frame.line((column * TILE + 500, row * TILE - 100), (column * TILE + 520, row * TILE + 100))
    frame.end()

    def checks(result):
        assert len(result.entries[95]) >= 17
        assert len(result.entries[40]) == 8 and len(result.entries[41]) == 16
    write_case("multi_block", frame, checks)


# ----------------------------------------------------------------------------
# exhaust
# ----------------------------------------------------------------------------
def case_exhaust():
    rng = random.Random(4242)
    frame = Frame(tolerance=4)

    # Fill even columns: 60 tiles, lists of varied length, no row crossing
    even_tiles = [(column, row) for column in range(0, 30, 2) for row in range(0, 12, 3)]
    for _ in range(2150):
        column, row = rng.choice(even_tiles)
        frame.line(*short_line_in_tile(rng, column, row))

    # After exhaustion: crossings in even columns, their deltas must still land
    for column in range(0, 30, 4):
        top = 4 * TILE + 200
        bottom = 7 * TILE + 300
        x = column * TILE + 400
        frame.polygon([(x, top), (x + 300, top), (x + 300, bottom), (x, bottom)])

    # Odd columns, within their limit
    for _ in range(500):
        column = rng.randrange(1, 30, 2)
        row = rng.randrange(12)
        frame.line(*short_line_in_tile(rng, column, row))
    frame.end()

    def checks(result):
        assert result.parity_overflow == [True, False]
        assert result.blocks_used == [256, result.blocks_needed[1]]
        assert not result.saturation
    write_case("exhaust", frame, checks)


# ----------------------------------------------------------------------------
# deep_pops
# ----------------------------------------------------------------------------
def case_deep_pops():
    frame = Frame(tolerance=0)

    # S-shaped cubics with inflections, several sizes and places
    frame.cubic((px(100), px(100)), (px(103), px(102)), (px(100), px(102)), (px(103), px(104)))
    frame.cubic((px(300), px(60)), (px(305), px(62)), (px(300), px(64)), (px(304), px(66)))
    frame.cubic((2 * TILE - 20, 3 * TILE - 30), (2 * TILE + 30, 3 * TILE + 10),
                (2 * TILE - 30, 3 * TILE - 10), (2 * TILE + 20, 3 * TILE + 30))
    frame.cubic((px(800), px(400)), (px(806), px(398)), (px(799), px(407)), (px(805), px(405)))

    # Cusp
    frame.cubic((px(1200), px(500)), (px(1204), px(504)), (px(1200), px(504)), (px(1204), px(500)))

    # Quadratics whose second difference rounds to a fixed point, one branch to depth 16
    frame.quad((px(1500), px(200)), (px(1500) + 100, px(200) + 1), (px(1500) + 200, px(200)))
    frame.quad((11, 25 + px(600)), (4, 33 + px(600)), (5, 18 + px(600)))
    frame.quad((px(1700) + 33, px(650) + 15), (px(1700) + 35, px(650) - 16), (px(1700) + 23, px(650) - 27))
    frame.end()

    def checks(result):
        assert result.max_depth == 16 and result.depth16_emits > 0
        assert result.pop_then_split > 100
        assert not result.overflow
    write_case("deep_pops", frame, checks)


# ----------------------------------------------------------------------------
# small_viewport
# ----------------------------------------------------------------------------
def case_small_viewport():
    rng = random.Random(1707)
    frame = Frame(tolerance=16, viewport=model.viewport_word(17, 7))
    right = 17 * TILE
    bottom = 7 * TILE

    # Shapes across the right edge, the bottom edge and the corner
    frame.ellipse(right, 3 * TILE + 200, 700, 900)
    frame.polygon([(6 * TILE, bottom - 800), (6 * TILE + 900, bottom + 700), (5 * TILE, bottom + 400)])
    frame.polygon([(right - 500, bottom - 300), (right + 600, bottom - 300),
                   (right + 600, bottom + 500), (right - 500, bottom + 500)])

    # Left edge, inside and below the viewport rows
    frame.polygon([(-700, 2 * TILE + 100), (400, 2 * TILE + 100), (400, 4 * TILE), (-700, 4 * TILE)])
    frame.polygon([(-700, 8 * TILE + 100), (400, 8 * TILE + 100), (400, 10 * TILE), (-700, 10 * TILE)])

    # Lines wholly outside, and a few inside
    for _ in range(20):
        column = rng.randrange(17, 30)
        row = rng.randrange(12)
        frame.line(*short_line_in_tile(rng, column, row))
    for _ in range(20):
        column = rng.randrange(0, 17)
        row = rng.randrange(7, 12)
        frame.line(*short_line_in_tile(rng, column, row))
    for _ in range(20):
        column = rng.randrange(0, 17)
        row = rng.randrange(0, 7)
        frame.line(*short_line_in_tile(rng, column, row))
    frame.cubic((right - 300, 2 * TILE), (right + 200, 2 * TILE + 300), (right - 200, 2 * TILE + 700),
                (right + 300, 2 * TILE + 1000))
    frame.end()

    def checks(result):
        assert (result.columns, result.rows) == (17, 7)
        assert all(not result.entries[t] for t in range(360) if t % 30 >= 17 or t // 30 >= 7)
    write_case("small_viewport", frame, checks)


# ----------------------------------------------------------------------------
# saturate_transform
# ----------------------------------------------------------------------------
def case_saturate_transform():
    # Viewport word above the limits, stored as 30 x 12
    frame = Frame(tolerance=4, viewport=0x0F1F)

    # Scale by 8: far points clamp at 32767
    frame.transform(0x7FFF, 0, 0, 0x7FFF, 0, 0)
    frame.line((px(20), px(30)), (px(500), px(40)))
    frame.cubic((px(10), px(10)), (5000, px(20)), (px(40), 3000), (px(60), px(70)))
    frame.line((5000, 5000), (6000, 7000))

    # Mirror by -8: positive x clamps at -32768, crossings move to the row counters
    frame.transform(-0x8000, 0, 0, 0x1000, 0, 0)
    frame.line((px(10), px(100)), (px(12), px(300)))
    frame.quad((-px(4), px(320)), (px(30), px(400)), (-px(2), px(500)))
    frame.line((-300, px(500)), (-300, px(320)))

    # Sum beyond 32 bits: a = b = -8, x = y = -32768, full offsets
    frame.transform(-0x8000, -0x8000, -0x8000, -0x8000, 0x7FFF, -0x8000)
    frame.line((-32768, -32768), (-32768, 32767))
    frame.line((32767, -32768), (-32768, -32768))

    # Large offsets: a segment clamped to one point is a zero-length line
    frame.transform(0x1000, 0, 0, 0x1000, 0x7FFF, 0x7FFF)
    frame.cubic((100, 200), (300, 400), (500, 600), (700, 800))

    # Rounding at half values and negative floors
    frame.transform(0x0800, 0x0001, -0x0001, 0x0800, px(100), px(100))
    frame.line((1, 3), (-3, 2047))
    frame.line((-1, -2047), (4095, 4097))
    frame.quad((-4095, 5), (2047, -2049), (4097, 4099))

    # From a clamped point into the viewport: a long line split to fit
    frame.transform(0x4000, 0, 0, 0x1000, 0, 0)
    frame.line((-20000, px(200)), (px(100), px(260)))
    frame.line((px(400), px(700)), (20000, px(250)))
    frame.end()

    def checks(result):
        assert (result.columns, result.rows) == (30, 12)
        assert result.row_deltas > 0
    write_case("saturate_transform", frame, checks)


# ----------------------------------------------------------------------------
# bypass_distance
# ----------------------------------------------------------------------------
def case_bypass_distance():
    # Appends to one tile at issue distances 1 to 4 in both pipelines, with
    # deltas on most of them, so a stale tile word loses an entry or a delta.
    rng = random.Random(3301)
    frame = Frame(tolerance=4)
    column = 4
    left = column * TILE

    # Vertical lines over row pairs (0,1), (1,2), (2,3) in patterns of 1 to 3
    for repeat in range(12):
        for span in (1, 2, 3):
            for row in [0, 1, 2][:span] * 3:
                x = left + rng.randint(100, 900)
                top = row * TILE + rng.randint(500, 900)
                frame.line((x, top), (x + rng.randint(-60, 60), top + TILE - rng.randint(0, 300)))

    # Lines through the corner of four tiles, two appends per pipeline each
    corner_x = (column + 1) * TILE
    for repeat in range(40):
        row = 1 + repeat % 3
        corner_y = row * TILE
        dx = rng.randint(100, 400)
        frame.line((corner_x - dx, corner_y - rng.randint(100, 400)),
                   (corner_x + dx, corner_y + rng.randint(100, 400)))

    # Zigzag cubics across the same corners, two lanes emitting together
    for repeat in range(40):
        corner_y = (1 + repeat % 3) * TILE
        frame.cubic((corner_x - 400, corner_y - 400), (corner_x + 500, corner_y - 100),
                    (corner_x - 500, corner_y + 100), (corner_x + 400, corner_y + 400))
    frame.end()

    def checks(result):
        assert not result.overflow
        assert result.delta_appends > 200
    write_case("bypass_distance", frame, checks)


# ----------------------------------------------------------------------------
# link_stall
# ----------------------------------------------------------------------------
def case_link_stall():
    # Sixty groups of 2 x 2 tiles filled to exactly one full block each, then
    # one line through the middle corner of every group in a burst: four
    # appends per line that each need a new block, so both pipelines write a
    # link in the same cycles.
    rng = random.Random(5150)
    frame = Frame(tolerance=4)
    groups = [(2 * i, 2 * j) for j in range(4) for i in range(15)]
    fill_lines = []
    for column, row in groups:
        for tile_column in (column, column + 1):
            for tile_row in (row, row + 1):
                fill_lines += [short_line_in_tile(rng, tile_column, tile_row) for _ in range(8)]
    rng.shuffle(fill_lines)
    for p0, p1 in fill_lines:
        frame.line(p0, p1)
    for column, row in groups:
        cx = (column + 1) * TILE
        cy = (row + 1) * TILE
        frame.line((cx - 300, cy - 250), (cx + 300, cy + 350))
    frame.end()

    def checks(result):
        assert not result.overflow
        assert result.blocks_used == [240, 240]
        for column, row in groups:
            for tile_column in (column, column + 1):
                for tile_row in (row, row + 1):
                    assert len(result.entries[30 * tile_row + tile_column]) == 9
    write_case("link_stall", frame, checks)


# ----------------------------------------------------------------------------
# stale_link_a, stale_link_b
# ----------------------------------------------------------------------------
def case_stale_link():
    # Two frames run back to back without a reset. The first links even block 0
    # to 1 and odd blocks 0 to 1 to 2. In the second, tile 2 ends exactly at
    # the end of even block 0 and tile 3 at the end of odd block 1, whose links
    # are stale. A reader that follows them returns entries of the first frame.
    rng = random.Random(6161)
    first = Frame(tolerance=4)
    for _ in range(9):
        first.line(*short_line_in_tile(rng, 0, 0))
    for _ in range(17):
        first.line(*short_line_in_tile(rng, 1, 0))
    first.end()

    def checks_first(result):
        assert len(result.entries[0]) == 9 and len(result.entries[1]) == 17
    write_case("stale_link_a", first, checks_first)

    second = Frame(tolerance=4)
    for _ in range(8):
        second.line(*short_line_in_tile(rng, 2, 0))
    for _ in range(16):
        second.line(*short_line_in_tile(rng, 3, 0))
    second.end()

    def checks_second(result):
        assert len(result.entries[2]) == 8 and len(result.entries[3]) == 16
        assert result.blocks_used == [1, 2]
    write_case("stale_link_b", second, checks_second)


# ----------------------------------------------------------------------------
# binner_stall
# ----------------------------------------------------------------------------
def near_boundary_line(rng, cx, cy):
    # Solves for x0 so that the cross product D of the crossing at Y = cy
    # against Xb = cx lies in [-512, -1], which puts the crossing within a
    # fraction of a unit of the column boundary.
    while True:
        up = rng.random() < 0.5
        dy = rng.randint(200, 1000) * (1 if up else -1)
        dx = rng.randint(200, 1000) * rng.choice((1, -1))
        y0 = cy - rng.randint(1, abs(dy) - 1) if up else cy + rng.randint(1, abs(dy) - 1)
        estimate = -((cy - y0) * dx) // dy
        for offset in (estimate - 1, estimate, estimate + 1):
            x0 = cx + offset
            x1 = x0 + dx
            if min(x0, x1) >> 10 != (cx >> 10) - 1 or max(x0, x1) >> 10 != cx >> 10:
                continue
            d = (x0 - cx) * dy + (cy - y0) * dx
            if -512 <= d <= -1:
                return (x0, y0), (x1, y0 + dy)


def case_binner_stall():
    # Forty groups of six tiles are filled to exactly one block each. A burst
    # then alternates two lines per group: one through the group corner that
    # crosses in the right column, and one from right to left and upward
    # across the row boundary inside a single column. Every append of the
    # burst needs a new block and a link while these two kinds of line follow
    # one another through the binner. Last come lines that cross a row
    # boundary within a fraction of a unit of a column boundary.
    rng = random.Random(9091)
    frame = Frame(tolerance=4)
    groups = [(column, row) for row in (0, 3, 6, 9) for column in range(0, 30, 3)]

    fill_lines = []
    for column, row in groups:
        cx = (column + 1) * TILE
        cy = (row + 1) * TILE
        xb = (column + 2) * TILE
        for _ in range(8):
            fill_lines.append(((cx - rng.randint(100, 400), cy - rng.randint(100, 400)),
                               (cx + rng.randint(100, 400), cy + rng.randint(100, 400))))
            x = xb + rng.randint(100, 900)
            fill_lines.append(((x, cy - rng.randint(100, 400)), (x + rng.randint(-60, 60), cy + rng.randint(100, 400))))
    rng.shuffle(fill_lines)
    for p0, p1 in fill_lines:
        frame.line(p0, p1)

    for column, row in groups:
        cx = (column + 1) * TILE
        cy = (row + 1) * TILE
        xb = (column + 2) * TILE + rng.randint(200, 700)
        while True:
            a, b, c, d = (rng.randint(50, 450) for _ in range(4))
            if b * c > a * d:
                break
        frame.line((cx - a, cy - b), (cx + c, cy + d))
        frame.line((xb + rng.randint(20, 200), cy + rng.randint(100, 400)), (xb, cy - rng.randint(100, 400)))

    for column, row in groups:
        p0, p1 = near_boundary_line(rng, (column + 2) * TILE, (row + 1) * TILE)
        frame.line(p0, p1)
    frame.end()

    def checks(result):
        assert not result.overflow
        assert result.blocks_used == [240, 240]
        for column, row in groups:
            for tile_column in (column, column + 1, column + 2):
                for tile_row in (row, row + 1):
                    assert 9 <= len(result.entries[30 * tile_row + tile_column]) <= 16
    write_case("binner_stall", frame, checks)


# ----------------------------------------------------------------------------
# transform_rate
# ----------------------------------------------------------------------------
def case_transform_rate():
    # Each LINE inside tile (3, 3) is emitted in one step, and the identity
    # TRANSFORM after it must take one cycle at the port.
    frame = Frame(tolerance=4095)
    for _ in range(300):
        frame.line((3172, 3172), (3572, 3772))
        frame.transform(0x1000, 0, 0, 0x1000, 0, 0)
    frame.end()

    def checks(result):
        assert [t for t in range(360) if result.entries[t]] == [93]
        assert len(result.entries[93]) == 300
    write_case("transform_rate", frame, checks)


# ----------------------------------------------------------------------------
# binner_backpressure
# ----------------------------------------------------------------------------
def x_on_line(top, bottom, y):
    return round(top[0] + (y - top[1]) * (bottom[0] - top[0]) / (bottom[1] - top[1]))


def corner_pair_line(rng, cx, cy, step):
    # Crosses row cy just right of corner (cx, cy) and row cy + TILE just
    # right of corner (cx + step, cy + TILE), so each half crosses in its
    # right column.
    top = (cx + rng.randint(20, 90), cy)
    bottom = (cx + step + rng.randint(20, 90), cy + TILE)
    y0 = cy - rng.randint(100, 350)
    y1 = cy + TILE + rng.randint(100, 350)
    p0, p1 = (x_on_line(top, bottom, y0), y0), (x_on_line(top, bottom, y1), y1)
    return (p1, p0) if rng.random() < 0.5 else (p0, p1)


def column_pair_line(rng, cx, cy):
    x0 = cx + rng.randint(300, 900)
    x1 = x0 - rng.randint(20, 250)
    top = cy - rng.randint(100, 400)
    bottom = cy + TILE + rng.randint(100, 400)
    return ((x0, top), (x1, bottom)) if rng.random() < 0.5 else ((x0, bottom), (x1, top))


def case_binner_backpressure():
    # Every LINE is split once, so the four contexts of the lane can emit two
    # lines in three cycles. Three in four LINEs pass two diagonal tile
    # corners, and each of their halves brings two appends to each parity,
    # while a queue issues one append per cycle. The binner then waits for
    # push space in almost half of its cycles. The other LINEs cross two row
    # boundaries inside one column, so one-column and corner lines sit in
    # decode and input during the stalls. They run from right to left, for
    # which the cross product of a one-column line points at the column to
    # its right, so a line that lost its column count drops its delta.
    rng = random.Random(7777)
    frame = Frame(tolerance=4)
    corners = [(column, row) for row in (1, 4, 7) for column in (2, 9, 16, 23)]
    for _ in range(200):
        column, row = rng.choice(corners)
        if rng.random() < 0.75:
            p0, p1 = corner_pair_line(rng, column * TILE, row * TILE, rng.choice((TILE, -TILE)))
        else:
            p0, p1 = column_pair_line(rng, column * TILE, row * TILE)
        frame.line(p0, p1)
    frame.end()

    def checks(result):
        assert not result.overflow
        assert result.steps == 3 * result.curves and result.lines == 2 * result.curves
        corner_lines = 0
        for line in result.emitted:
            x0, y0, x1, y1 = line
            first, second = min(x0, x1) // TILE, max(x0, x1) // TILE
            cross = model.crossing(line)
            assert cross is not None and 0 <= cross[0] < 12
            if first == second:
                assert x0 > x1
            else:
                assert cross[1] == second and len(model.bin_line(line, 30, 12)[0]) == 4
                corner_lines += 1
        assert 250 <= corner_lines <= 350
    write_case("binner_backpressure", frame, checks)


CASES = {
    "single_line":         case_single_line,
    "workload":            case_workload,
    "curve_load":          case_curve_load,
    "shapes_edges":        case_shapes_edges,
    "multi_block":         case_multi_block,
    "exhaust":             case_exhaust,
    "deep_pops":           case_deep_pops,
    "small_viewport":      case_small_viewport,
    "saturate_transform":  case_saturate_transform,
    "bypass_distance":     case_bypass_distance,
    "link_stall":          case_link_stall,
    "stale_link":          case_stale_link,
    "binner_stall":        case_binner_stall,
    "transform_rate":      case_transform_rate,
    "binner_backpressure": case_binner_backpressure,
}


def main(argv):
    names = argv[1:] or list(CASES)
    CASES_DIRECTORY.mkdir(parents=True, exist_ok=True)
    for name in names:
        CASES[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
