"""Write every bench case into tests/cases/: python3 model/gen_cases.py [OUTDIR]"""

import collections
import os
import random
import sys

import vbs_model as m

FULL = 0xF
COARSE = 1
BLEND = 2

# warps of a tile of two new draws in every sorted group
MOST_WARPS = 63


# pixel geometry: blocks and quads in Morton order, pixels in raster order

def pixel_xy(quad, pixel):
    block, j = quad >> 2, quad & 3
    bx = (block & 1) | (block >> 1 & 2) | (block >> 2 & 4)
    by = (block >> 1 & 1) | (block >> 2 & 2) | (block >> 3 & 4)
    return 4 * bx + 2 * (j & 1) + (pixel & 1), 4 * by + 2 * (j >> 1) + (pixel >> 1)


def inside(triangle, x, y):
    (ax, ay), (bx, by), (cx, cy) = triangle
    px, py = x + 0.5, y + 0.5
    d1 = (bx - ax) * (py - ay) - (by - ay) * (px - ax)
    d2 = (cx - bx) * (py - by) - (cy - by) * (px - bx)
    d3 = (ax - cx) * (py - cy) - (ay - cy) * (px - cx)
    return (d1 >= 0 and d2 >= 0 and d3 >= 0) or (d1 <= 0 and d2 <= 0 and d3 <= 0)


class Source:
    """Builds an event stream and mirrors the draw-state table, so packets keep neighbours."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.events = []
        self.table = [0] * m.DRAWS
        self.draw_base = 0
        self.triangle = 1

    # configuration

    def set_states(self, states):
        words = sorted({draw >> 2 for draw in states})
        for draw, value in states.items():
            self.table[draw] = value
        for word in words:
            self.packet(m.state_packet(word, self.table[4 * word:4 * word + 4]))

    def set_base(self, draw_base):
        self.draw_base = draw_base % m.DRAWS
        self.packet(m.mode_packet(self.draw_base))

    def packet(self, data, gap=0, last=0):
        self.events.append(("beat", gap, 1, last, data))

    def random_state(self, coarse=None, blend=None):
        rng = self.rng
        coarse = rng.random() < 0.3 if coarse is None else coarse
        blend = rng.random() < 0.3 if blend is None else blend
        return rng.getrandbits(14) << 2 | BLEND * blend | COARSE * coarse

    # control

    def reset(self, delay=0, length=4, offer=1):
        self.events.append(("reset", delay, length, offer))
        self.table = [0] * m.DRAWS
        self.draw_base = 0

    def ready(self, mode, a=0, b=0, clock=None):
        """out_ready mode, and with clock 1 or 0 a switch to or from test-mode capture."""
        if clock is None:
            self.events.append(("ready", mode, a, b))
        else:
            self.events.append(("ready", mode, a, b, clock))

    def idle(self, cycles):
        self.events.append(("idle", cycles))

    def quiesce(self):
        self.events.append(("quiesce",))

    # quads and tiles

    def tile(self, records, beats=None, last_at=None, gaps=None, first=0):
        """Send beats first..beats-1 of a tile. in_last goes on beat last_at (default: the last sent)."""
        beats = m.BEATS if beats is None else beats
        last_at = beats - 1 if last_at is None else last_at
        for k in range(first, beats):
            gap = gaps(k) if callable(gaps) else (gaps or 0)
            self.events.append(("beat", gap, 0, int(k == last_at),
                                m.quad_beat(records[4 * k:4 * k + 4])))

    def quad(self, draw, coverage=FULL, same_triangle=False, triangle=None):
        rng = self.rng
        if triangle is None:
            triangle = self.triangle
            self.triangle += 1
        triangles = [triangle if same_triangle else rng.getrandbits(20) for _ in range(4)]
        triangles[0] = triangle
        draws = [draw if coverage >> p & 1 else rng.getrandbits(10) for p in range(4)]
        return m.quad_record(draws, triangles, coverage, rng.getrandbits(4))

    def rank_draw(self, rank):
        return (self.draw_base + rank) % m.DRAWS

    def painted(self, draws, triangles_per_draw=(1, 4), size=(6, 40), background=0.15, mixed=False):
        """A tile rasterized from random triangles, later draws on top.

        With mixed set, a quad keeps every covered pixel, so quads on the edge between two draws
        carry both.
        """
        rng = self.rng
        owner = {}
        for draw in draws:
            for _ in range(rng.randint(*triangles_per_draw)):
                cx, cy = rng.uniform(-4, 36), rng.uniform(-4, 36)
                span = rng.uniform(*size)
                corners = [(cx + rng.uniform(-span, span), cy + rng.uniform(-span, span))
                           for _ in range(3)]
                triangle = self.triangle
                self.triangle += 1
                for y in range(32):
                    for x in range(32):
                        if inside(corners, x, y):
                            owner[(x, y)] = (draw, triangle)
        # a background draw under everything leaves only a few pixels uncovered
        if background < 1 and draws:
            fill = (draws[0], self.triangle)
            self.triangle += 1
            for y in range(32):
                for x in range(32):
                    if (x, y) not in owner and rng.random() > background:
                        owner[(x, y)] = fill
        records = []
        for quad in range(m.QUADS):
            pixels = [owner.get(pixel_xy(quad, p)) for p in range(4)]
            covered = [p for p in range(4) if pixels[p] is not None]
            if not covered:
                records.append(m.quad_record([rng.getrandbits(10) for _ in range(4)],
                                             [rng.getrandbits(20) for _ in range(4)], 0,
                                             rng.getrandbits(4)))
                continue
            draw = pixels[covered[0]][0]
            coverage = sum(1 << p for p in covered if mixed or pixels[p][0] == draw)
            records.append(m.quad_record(
                [pixels[p][0] if pixels[p] else rng.getrandbits(10) for p in range(4)],
                [pixels[p][1] if pixels[p] else rng.getrandbits(20) for p in range(4)],
                coverage, rng.getrandbits(4)))
        return records

    def aligned(self, spans, partial=0.0):
        """A tile of whole aligned groups of eight quads: spans is a list of (draw, groups)."""
        rng = self.rng
        records = []
        for draw, groups in spans:
            for _ in range(8 * groups):
                if draw is None:
                    records.append(0)
                else:
                    records.append(self.quad(draw, partial_coverage(rng, partial)))
        assert len(records) <= m.QUADS
        return records + [0] * (m.QUADS - len(records))

    def mix(self, records, share, draws):
        """Give one covered pixel after the lowest a draw of draws other than the quad's own.

        Each quad with two or more covered pixels is picked with probability share. The lowest
        covered pixel keeps its draw, so sort keys and bank conflicts stay as they were.
        """
        rng = self.rng
        result = []
        for record in records:
            coverage = m.field(record, 120, 4)
            covered = [p for p in range(4) if coverage >> p & 1]
            if len(covered) > 1 and rng.random() < share:
                own = m.quad_draw(record)
                pixel = rng.choice(covered[1:])
                record = with_draw(record, pixel, rng.choice([d for d in draws if d != own]))
            result.append(record)
        return result


def with_draw(record, pixel, draw):
    low = 30 * pixel + 20
    return record & ~(0x3FF << low) | (draw & 0x3FF) << low


def shifted(source, rank, offset):
    """A fine draw on quads 0 to 255-offset, behind offset quads of the rank below.

    The lower rank sorts first, so every gather group starts offset quads into a block of the
    fine draw and ends inside one.
    """
    return ([source.quad(source.rank_draw(rank)) for _ in range(m.QUADS - offset)] +
            [source.quad(source.rank_draw(rank - 1)) for _ in range(offset)])


def every_eighth_group():
    """Eight draws start in groups 0, 8, 16 and 24, one a quad, and the last goes on."""
    return [64 * j + lane for j in range(4) for lane in range(8)]


def every_fourth_group():
    """Four draws start in every fourth group, in lanes 0 to 3."""
    return [32 * j + lane for j in range(8) for lane in range(4)]


def some_groups(rng, count, period):
    """Quad 0, and count draws starting in random lanes of two random groups out of every period.

    The two groups are picked among the residues 2 and up, so a tile has at most 31 draws and
    finds a rank for each among the 32 with the low digit 0.
    """
    residues = rng.sample(range(2, period), 2)
    starts = [0]
    for group in range(m.QUADS // 8):
        if group % period in residues:
            starts += [8 * group + lane for lane in sorted(rng.sample(range(8), count))]
    return starts


def start_states(source, coarse):
    """A state word for the draw of every rank 32k, coarse with probability coarse."""
    rng = source.rng
    source.set_states({source.rank_draw(32 * k): source.random_state(coarse=rng.random() < coarse)
                       for k in range(32)})


def start_tiles(source, starts, tiles):
    """Full tiles whose draws begin at the quads that starts() gives.

    The ranks are multiples of 32 and rise with the quad index, so every rank has the low digit
    0, the sorted order is the quad order and no phase has a bank conflict.
    """
    rng = source.rng
    for _ in range(tiles):
        begins = starts()
        ranks = sorted(rng.sample(range(32), len(begins)))
        records = []
        for rank, begin, end in zip(ranks, begins, begins[1:] + [m.QUADS]):
            records += [source.quad(source.rank_draw(32 * rank)) for _ in range(end - begin)]
        source.tile(records)


def assert_warps(events, tiles):
    """At most MOST_WARPS warps in each of the last tiles of a stream."""
    _, warps, numbers = m.run(events)
    counts = collections.Counter(warp[1] for warp in warps)
    most = max(counts[number] for number in numbers[-tiles:])
    assert most <= MOST_WARPS, most


def split_groups(rng, parts, total=32):
    """Split total groups into parts positive sizes."""
    cuts = sorted(rng.sample(range(1, total), parts - 1))
    return [b - a for a, b in zip([0] + cuts, cuts + [total])]


# the runs

def workload():
    source = Source(1)
    rng = source.rng
    source.ready(1)
    newest = 0
    kinds = ["full"] * 14 + ["empty", "nearly_empty", "dense"] * 2 + ["full_partial"] * 4
    rng.shuffle(kinds)
    kinds = ["full", "full"] + kinds
    for kind in kinds:
        # new draws come in, old ones retire
        fresh = {newest + i: source.random_state() for i in range(rng.randint(1, 4))}
        newest += len(fresh)
        source.set_states(fresh)
        if newest - source.draw_base > 12 and rng.random() < 0.5:
            source.set_base(newest - 8)
        live = list(range(source.draw_base, newest))
        if kind == "empty":
            records = [0] * m.QUADS
        elif kind == "nearly_empty":
            records = source.aligned([(None, rng.randint(0, 31)), (rng.choice(live), 1)])
        elif kind == "dense":
            records = source.aligned([(rng.choice(live), 32)])
        else:
            draws = rng.sample(live, min(len(live), rng.randint(2, 6)))
            sizes = split_groups(rng, len(draws) + 1)
            spans = [(draw, size) for draw, size in zip(draws, sizes)] + [(None, sizes[-1])]
            rng.shuffle(spans)
            records = source.aligned(spans, partial=0.2 if kind == "full_partial" else 0.0)
        source.tile(records)

    # 32 draws a tile, one aligned group of eight quads each
    # The state words ahead of each set overflow the four-word fence queue, so every set starts
    # with the block drained and its second tile right behind the first.
    for coarse, count in ((False, 8), (True, 8)):
        draws = list(range(newest, newest + 32))
        newest += len(draws)
        source.set_states({draw: source.random_state(coarse=coarse) for draw in draws})
        for _ in range(count):
            rng.shuffle(draws)
            source.tile(source.aligned([(draw, 1) for draw in draws]))
    assert newest - source.draw_base < m.EMPTY_RANK

    # Sorted groups of two and three draws, fine and then coarse, the three-draw tiles with a
    # fifth of their quads partly covered
    two, three = two_draw_ranks(), three_draw_ranks()
    for coarse in (False, True):
        source.set_states({source.rank_draw(r): source.random_state(coarse=coarse)
                           for r in sorted(set(two))})
        for _ in range(8):
            source.tile([source.quad(source.rank_draw(r)) for r in two])
        source.set_states({source.rank_draw(r): source.random_state(coarse=coarse)
                           for r in sorted(set(three))})
        for _ in range(8):
            source.tile([source.quad(source.rank_draw(r), partial_coverage(rng, 0.2)) for r in three])

    # Sorted groups that start three to eight new draws: eight in every eighth group, four in
    # every fourth, three in two groups of six and five in two of ten. One set of state words,
    # half of them coarse, serves them all, so the block drains once ahead of them.
    kinds = ((every_eighth_group, 6), (every_fourth_group, 6),
             (lambda: some_groups(rng, 3, 6), 4), (lambda: some_groups(rng, 5, 10), 4))
    start_states(source, 0.5)
    for starts, tiles in kinds:
        start_tiles(source, starts, tiles)
    assert_warps(source.events, sum(tiles for _, tiles in kinds))

    conflicts = m.stream_conflicts(source.events)
    assert all(c == (0, 0, 0) for c in conflicts), conflicts
    assert len(conflicts) >= 94
    return source.events, ("sustained workload without bank conflicts, then 8 fine and 8 coarse tiles "
                           "of 32 draws, one aligned group of eight quads each, then fine and coarse "
                           "tiles whose sorted groups hold two or three draws, then tiles whose sorted "
                           "groups start three to eight new draws")


def two_draw_ranks():
    """Draw ranks of a tile whose aligned groups each hold two new draws, four quads each.

    Group g holds ranks 33g and 33g+32, whose low digit is g, so every phase reads eight
    consecutive positions and no bank conflict arises; the last group is rank 1022.
    """
    ranks = []
    for g in range(31):
        ranks += [33 * g] * 4 + [33 * g + 32] * 4
    return ranks + [1022] * 8


def three_draw_ranks():
    """Draw ranks of a tile whose even groups hold three draws, the first going on from before.

    Every rank has low digit 0 and the ranks rise with the quad index, so the sorted order is
    the quad order and no phase has a bank conflict. Group 2k holds 2 quads of the draw before,
    3 of a new draw and 3 of the next, which fills group 2k+1 too. Groups 30 and 31 close the tile
    with two quads of the draw before and 14 of rank 992.
    """
    ranks = []
    for k in range(15):
        ranks += [64 * k] * 2 + [64 * k + 32] * 3 + [64 * k + 64] * 11
    return ranks + [960] * 2 + [992] * 14


def partial_coverage(rng, share):
    """Full coverage, or with probability share a random partial one."""
    return rng.randint(1, 14) if rng.random() < share else FULL


def conflicts():
    source = Source(2)
    rng = source.rng
    source.ready(1)
    for number in range(12):
        source.set_base(rng.randrange(m.DRAWS))
        draws = rng.sample(range(1, 300), rng.randint(3, 8))
        source.set_states({source.rank_draw(d): source.random_state() for d in draws})
        source.tile(source.painted([source.rank_draw(d) for d in draws], size=(4, 24)))
    counts = m.stream_conflicts(source.events)
    assert sum(map(sum, counts)) > 100, counts
    return source.events, "realistic tiles of three to eight draws, with bank conflicts"


def back_to_back():
    source = Source(3)
    rng = source.rng
    source.ready(1)

    def distinct_tile(rest):
        ranks = rng.sample(range(0, 1000), 32)
        records = [source.quad(source.rank_draw(r)) for r in ranks]
        return records + [source.quad(source.rank_draw(rng.choice(rest))) for _ in range(224)]

    for _ in range(3):
        source.tile(distinct_tile(rng.sample(range(1000), 6)))

    # a tile where pass 1 puts three lanes of a group into one bank, found by search
    best = None
    for _ in range(400):
        ranks = [rng.randrange(0, 1000) for _ in range(6)]
        keys = [rng.choice(ranks) for _ in range(m.QUADS)]
        order, groups = m.radix_pass(list(range(m.QUADS)), keys, 0, m.LANES)
        worst = sum(1 for banks in groups if max(banks.count(b) for b in banks) >= 3)
        if best is None or worst > best[0]:
            best = (worst, keys)
    assert best[0] >= 8, best[0]
    source.tile([source.quad(source.rank_draw(key)) for key in best[1]])
    source.tile(distinct_tile(rng.sample(range(1000), 3)))
    source.tile(distinct_tile([0]))

    # long fine draws whose blocks are cut by every group boundary
    for offset in (2, 5, 6):
        source.tile(shifted(source, 20 + offset, offset))

    # last sort groups of 1 to 7 lanes
    source.tile([source.quad(source.rank_draw(0)) for _ in range(m.QUADS)])
    for used in range(1, 8):
        # The counts grow, so the unused lanes of the last group find rank-0 descriptors in
        # half A. One taken by mistake would sort ahead of ranks 32 and up and show at once.
        ranks = rng.sample(range(32, 1000), 3)
        quads = set(rng.sample(range(m.QUADS), 17 * used))
        source.tile([source.quad(source.rank_draw(rng.choice(ranks))) if q in quads else 0
                     for q in range(m.QUADS)])
    return source.events, ("back-to-back tiles after reset, three-way pass-1 conflicts, shifted fine draws "
                           "and partly filled last sort groups")


def one_bank():
    source = Source(4)
    rng = source.rng

    def one_bank_tile():
        return [source.quad(source.rank_draw(q % 8)) for q in range(m.QUADS)]

    def plain_tile():
        draws = rng.sample(range(0, 40), 4)
        return source.painted([source.rank_draw(d) for d in draws])

    source.ready(1)
    source.set_base(0)
    source.tile(one_bank_tile())
    for _ in range(2):
        source.tile(plain_tile())

    source.ready(3, 30, 400)
    source.set_base(200)
    source.set_states({200 + i: COARSE * (i % 2) for i in range(8)})
    source.tile(one_bank_tile())
    for _ in range(2):
        source.tile(plain_tile())
    source.tile(one_bank_tile())
    counts = m.stream_conflicts(source.events)
    assert counts[0][2] == 7 * 32, counts
    return source.events, "every gather group in one record bank, with long stretches of out_ready low"


def table():
    source = Source(5)
    rng = source.rng
    source.ready(1)

    # draws 8 to 11: load one word with draw 8 live and unchanged
    source.set_states({8: 0x0101 << 2 | COARSE})
    source.tile(source.aligned([(8, 4), (None, 28)]))
    source.packet(m.state_packet(2, [0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF]))
    source.set_states({9: 0x22 << 2 | COARSE, 10: 0x33 << 2 | BLEND, 11: 0x44 << 2 | COARSE | BLEND})
    records = []
    for quad in range(m.QUADS):
        draw = 8 + quad // 4 % 4 if quad < 128 else 8 + rng.randrange(4)
        coverage = FULL if rng.random() < 0.7 else rng.randint(1, 14)
        records.append(source.quad(draw, coverage))
    source.tile(records)

    # tile N sees the old entry of draw 5, tile N+1 the new one, while the output is blocked
    source.set_states({4: 0x10 << 2, 5: 0x55 << 2, 6: 0x66 << 2, 7: 0x77 << 2 | BLEND})
    tile_n = []
    for quad in range(m.QUADS):
        draw = 1 + quad * 5 // m.QUADS
        tile_n.append(source.quad(draw, FULL if draw == 5 or rng.random() < 0.8 else 3))
    source.tile(tile_n)
    source.idle(4)
    source.ready(4, 900)
    source.set_states({5: 0x55 << 2 | COARSE})
    source.set_base(2)
    source.tile([source.quad(rng.choice([1, 2, 5, 5, 7])) for _ in range(m.QUADS)])
    source.idle(20)
    source.set_states({5: 0x56 << 2})
    source.tile([source.quad(5) if q % 3 else 0 for q in range(m.QUADS)])
    return source.events, "whole-word draw-state writes and their order against tiles in flight"


def ready_random():
    source = Source(6)
    rng = source.rng
    modes = [(2, 50, 0), (2, 15, 0), (2, 85, 0), (3, 1, 1), (3, 1, 6), (3, 6, 1), (2, 50, 0), (2, 30, 0)]
    for mode in modes:
        source.ready(*mode)
        source.set_base(rng.randrange(m.DRAWS))
        draws = rng.sample(range(0, 64), rng.randint(2, 6))
        source.set_states({source.rank_draw(d): source.random_state() for d in draws})
        source.tile(source.painted([source.rank_draw(d) for d in draws]),
                    gaps=lambda k: rng.choice([0, 0, 0, 1, 2]))

    # back-to-back tiles whose edge quads carry two draws, mostly coarse
    for mode in [(2, 50, 0), (2, 50, 0), (3, 1, 1), (2, 20, 0)]:
        source.ready(*mode)
        draws = [source.rank_draw(d) for d in rng.sample(range(0, 64), rng.randint(3, 6))]
        source.set_states({d: source.random_state(coarse=rng.random() < 0.7) for d in draws})
        records = source.painted(draws, size=(6, 24), mixed=True)
        source.tile(source.mix(records, 0.1, draws))
    return source.events, ("out_ready random in every cycle, one-cycle pulses included, also behind "
                           "back-to-back tiles of mixed quads")


def coarse():
    source = Source(7)
    rng = source.rng
    source.ready(2, 70)
    source.set_states({20: 0x123 << 2 | COARSE, 21: 0x124 << 2 | COARSE | BLEND, 22: 0x125 << 2})

    # hand-made blocks: partial quad first, single merged quad, two coarse draws in a block
    records = [0] * m.QUADS
    patterns = [
        [(20, 0b0111), (20, FULL), (20, FULL), (20, FULL)],
        [(20, FULL), (20, 0b1000), (20, FULL), (20, 0b0001)],
        [None, None, None, (20, FULL)],
        [(20, FULL), (21, FULL), (21, FULL), (20, FULL)],
        [(21, 0b0011), (21, 0b1100), (21, 0b0101), (21, 0b1010)],
        [(22, FULL), (22, FULL), (20, FULL), (22, FULL)],
        [(21, FULL), None, (21, FULL), None],
    ]
    for block, pattern in enumerate(patterns * 4):
        for j, cell in enumerate(pattern):
            if cell:
                records[4 * block + j] = source.quad(cell[0], cell[1])
    # a covered quad with other draw IDs under its uncovered and covered pixels
    records[250] = m.quad_record([21, 20, 22, 5], [11, 12, 13, 14], FULL)
    records[251] = m.quad_record([3, 20, 21, 20], [15, 16, 17, 18], 0b1110)
    source.tile(records)

    # rasterized coarse draws with edge quads
    for _ in range(3):
        draws = [30 + i for i in range(4)]
        source.set_states({d: source.random_state(coarse=rng.random() < 0.7) for d in draws})
        source.tile(source.painted(draws, triangles_per_draw=(1, 2), size=(8, 30)))

    paired_blocks(source)
    mixed_quads(source)
    mixed_share(source)
    return source.events, ("coarse draws with partly covered edge quads and mixed triangles, "
                           "quads of several draws, and back-to-back tiles with a share of them")


def paired_blocks(source):
    """A head segment that fills its warp, paired with a coarse draw that shares its last block.

    Draw 24 takes as many lanes of group 0 as draw 25 has at the head of group 1, so those quads
    of draw 25 fill its warp exactly and go on together with coarse draw 26 behind them.
    The last one or two head quads (83, or 82 and 83) lie in block 20, where draw 26 ends group 1
    with quad 80 and goes on in group 2. Only draw 26's own quads of block 20 may decide whether
    its coarse slot is left open, and where.
    """
    triangle = 0x40000
    for head, shared, head_coarse, open_full in ((3, 1, False, True), (3, 1, False, False),
                                                  (3, 1, True, True), (1, 1, False, True),
                                                  (3, 2, True, False), (5, 2, False, True),
                                                  (7, 2, True, True)):
        quads = {24: list(range(100, 100 + head)),
                 25: list(range(8, 16 - shared)) + list(range(84 - shared, 84)),
                 26: list(range(40, 47 - head)) + list(range(80, 84 - shared)),
                 27: list(range(200, 206))}
        source.set_states({24: 0x124 << 2, 25: 0x125 << 2 | COARSE * head_coarse,
                           26: 0x126 << 2 | COARSE, 27: 0x127 << 2})
        records = [0] * m.QUADS
        for draw, indices in quads.items():
            for quad in indices:
                coverage = 0b0111 if quad == 80 and not open_full else FULL
                records[quad] = m.quad_record([draw] * 4, [triangle + p for p in range(4)], coverage)
                triangle += 4
        source.tile(records)


def mixed_quads(source):
    """Quads whose covered pixels carry more than one draw, with coarse draw 5 and fine draw 22."""
    rng = source.rng
    source.set_states({5: 0x105 << 2 | COARSE, 7: 0x107 << 2, 2: 0x102 << 2})

    def e1():
        triangle = source.triangle
        source.triangle += 2
        return m.quad_record([5, 5, 7, 7], [triangle, triangle, triangle + 1, triangle + 1], FULL)

    # E1 alone in block 9, beside three plain quads in block 20, twice in block 33
    records = [0] * m.QUADS
    records[37] = e1()
    source.tile(records)
    records = [0] * m.QUADS
    records[80:84] = [source.quad(5), e1(), source.quad(5), source.quad(5)]
    source.tile(records)
    records = [0] * m.QUADS
    records[132:136] = [source.quad(5), e1(), source.quad(5), e1()]
    records[160:164] = [e1(), e1(), source.quad(5), source.quad(5)]
    source.tile(records)

    # Block 10 of draw 5 behind six or seven quads of draw 2, so the group boundary cuts it
    # after its second or first quad and the block's coarse slot may be left open.
    for lead, pattern in ((6, "PPMP"), (6, "PMPP"), (6, "PMMM"), (6, "MMMM"), (7, "MPPP"), (7, "PMPM")):
        records = [source.quad(2) for _ in range(lead)] + [0] * (m.QUADS - lead)
        records[40:44] = [e1() if kind == "M" else source.quad(5) for kind in pattern]
        records[44:48] = [source.quad(5), e1(), source.quad(5), source.quad(5)]
        source.tile(records)

    # every pair of covered pixels, alike and apart in draw ID, and one differing bit at a time
    for draw in (22, 5):
        records = []
        for first in range(4):
            for second in range(first + 1, 4):
                for other in (draw, draw ^ 1, draw ^ 0x200):
                    draws = [rng.getrandbits(10) for _ in range(4)]
                    draws[first], draws[second] = draw, other
                    triangles = [rng.getrandbits(20) for _ in range(4)]
                    records.append(m.quad_record(draws, triangles, 1 << first | 1 << second))
        for bit in range(10):
            draws = [draw] * 4
            draws[1 + bit % 3] = draw ^ (1 << bit)
            records.append(m.quad_record(draws, [rng.getrandbits(20) for _ in range(4)], FULL))
            records.append(source.quad(draw))
        # one covered pixel, and uncovered pixels of other draws
        for pixel in range(4):
            draws = [rng.getrandbits(10) for _ in range(4)]
            draws[pixel] = draw
            records.append(m.quad_record(draws, [rng.getrandbits(20) for _ in range(4)], 1 << pixel))
        for coverage in (0b0011, 0b0101, 0b1001, 0b0110, 0b1110, 0b0111):
            records.append(source.quad(draw, coverage))
        records += [0] * (m.QUADS // 2 - len(records))
        rng.shuffle(records)
        source.tile(records + [0] * (m.QUADS - len(records)))

    # reserved bit 124 set in every quad, empty ones included, which must neither flag nor split
    records = source.aligned([(5, 10), (22, 6), (20, 8), (None, 8)], partial=0.2)
    source.tile([record | 1 << 124 for record in records])

    # mixed quads in a short tile, and in a tile that a packet ends
    records = source.mix(source.aligned([(5, 3), (22, 2), (7, 3)]), 0.5, [5, 7, 22])
    source.tile(records, beats=21)
    source.tile(records, beats=9, last_at=-1)
    source.set_states({7: 0x107 << 2 | COARSE})
    source.tile(records, first=9)

    # a mixed quad whose own draw is dropped gives no slot
    source.set_base(4)
    records = [source.quad(5) for _ in range(m.QUADS)]
    records[100] = m.quad_record([3, 5, 5, 5], [1, 2, 3, 4], FULL)
    records[101] = m.quad_record([5, 3, 5, 5], [5, 6, 7, 8], FULL)
    source.tile(records)
    source.set_base(0)


def mixed_share(source, tiles=16, share=0.25):
    """Back-to-back tiles of coarse draws where a share of the quads carry a second draw.

    Each draw covers whole aligned groups of eight, as in the workload, so no bank conflict adds
    to the tile rate.
    """
    rng = source.rng
    source.ready(1)
    first = 40
    for _ in range(tiles):
        draws = list(range(first, first + rng.randint(2, 5)))
        first += len(draws)
        source.set_states({d: source.random_state(coarse=rng.random() < 0.8) for d in draws})
        sizes = split_groups(rng, len(draws) + 1)
        spans = [(draw, size) for draw, size in zip(draws, sizes)] + [(None, sizes[-1])]
        rng.shuffle(spans)
        records = source.aligned(spans, partial=0.1)
        source.tile(source.mix(records, share, draws))
    counts = m.stream_conflicts(source.events)[-tiles:]
    assert all(c == (0, 0, 0) for c in counts), counts


def reset():
    source = Source(8)
    rng = source.rng
    source.ready(1)

    def tile():
        draws = rng.sample(range(0, 20), 4)
        return source.painted([source.rank_draw(d) for d in draws])

    # draw 49 is outside the window before the first reset and live after it, when draw_base is 0 again
    source.set_base(50)
    source.set_states({50 + i: COARSE * (i % 2) | i << 4 for i in range(8)})
    source.tile(source.painted([49, 20] + list(range(50, 58))))
    source.quiesce()

    # in mid-tile, with the next beat on offer, then offered in the first cycle after reset
    records = source.painted([49, 20] + list(range(50, 58)))
    source.tile(records, beats=20, last_at=-1)
    source.reset(delay=0, length=4, offer=1)
    source.tile(records, first=20)

    # in mid-sort, then a beat offered in the cycle in_ready rises
    source.tile(tile())
    source.reset(delay=40, length=4, offer=0)
    records = tile()
    source.tile(records, beats=1, last_at=-1, gaps=-1)
    source.tile(records, first=1)

    # in mid-gather, with the output stalled
    source.tile(tile())
    source.ready(0)
    source.idle(70)
    source.reset(delay=0, length=4, offer=1)
    source.ready(1)

    # again while the table is being cleared, then packets first after reset
    source.tile(tile())
    source.reset(delay=0, length=4, offer=1)
    source.reset(delay=100, length=4, offer=1)
    source.set_states({3: COARSE | 0x33 << 2})
    source.tile(source.painted([source.rank_draw(d) for d in (1, 3, 4)]))
    source.tile(tile())

    # test-mode capture from scan_clk with gpu_clk still running, and a reset through the bypass
    source.quiesce()
    source.ready(1, clock=1)
    source.set_states({5: COARSE | 0x55 << 2, 6: 0x66 << 2})
    source.tile(source.painted([source.rank_draw(d) for d in (5, 6, 7)]))
    records = tile()
    source.tile(records, beats=30, last_at=-1)
    source.reset(delay=0, length=4, offer=1)
    source.tile(records, first=30)
    source.tile(shifted(source, 9, 3))
    source.quiesce()
    source.ready(1, clock=0)
    source.tile(tile())

    # Mixed quads in flight at a reset in mid-tile, then with their warps held at the output.
    # Both times the next beat is held through the reset and taken in the first cycle that
    # in_ready is high again.
    def mixed_tile():
        draws = [source.rank_draw(d) for d in rng.sample(range(0, 20), 4)]
        source.set_states({d: COARSE * (rng.random() < 0.7) | d << 2 for d in draws})
        return source.mix(source.painted(draws, mixed=True), 0.2, draws)

    source.quiesce()
    source.tile(mixed_tile())
    records = mixed_tile()
    source.tile(records, beats=40, last_at=-1)
    source.reset(delay=0, length=4, offer=1)
    source.tile(records, first=40)
    source.tile(mixed_tile())
    source.ready(4, 200)
    source.idle(90)
    source.reset(delay=0, length=4, offer=1)
    source.tile(mixed_tile())
    return source.events, ("minimum-length resets in mid-tile, mid-sort and mid-gather, also in test mode "
                           "and with mixed quads in flight")


def tile_length():
    source = Source(9)
    rng = source.rng
    source.ready(1)

    def tile():
        draws = rng.sample(range(0, 12), 3)
        return source.aligned([(source.rank_draw(d), n) for d, n in zip(draws, (5, 9, 11))] + [(None, 7)],
                              partial=0.3)

    source.tile(tile(), beats=63)
    source.tile(tile(), beats=1)
    source.tile(tile(), beats=17)
    source.tile(tile(), last_at=-1)
    source.tile(tile(), beats=1)
    source.tile(tile(), last_at=-1)
    source.tile(tile())
    records = tile()
    source.tile(records, beats=30, last_at=-1)
    source.packet(m.state_packet(0, [COARSE] * 4), last=1)
    source.tile(records, first=30)

    # a reset at every beat position of a tile, with the source going on
    for position in range(m.BEATS):
        source.quiesce()
        records = tile()
        source.tile(records, beats=position, last_at=-1)
        source.reset(delay=0, length=4 + position % 3, offer=1)
        source.tile(records, first=position)
    return source.events, "tiles of the wrong length and a reset at every beat position"


def window():
    source = Source(10)
    rng = source.rng
    source.ready(2, 80)

    source.set_base(1020)
    source.set_states({1020: COARSE, 1023: BLEND | 7 << 2, 0: COARSE | 9 << 2, 1018: 5 << 2})
    records = []
    for quad in range(m.QUADS):
        draw = rng.choice([1020, 1021, 1022, 1023, 0, 1, 2, 3, 1019, 1018])
        records.append(source.quad(draw, rng.choice([FULL, FULL, rng.randint(1, 14)])))
    # several draws in one quad: the lowest covered pixel decides
    records[0] = m.quad_record([1019, 1021, 2, 3], [1, 2, 3, 4], 0b1110)
    records[1] = m.quad_record([1, 2, 3, 1021], [5, 6, 7, 8], 0b1000)
    records[2] = m.quad_record([0, 1019, 1020, 1021], [9, 10, 11, 12], FULL)
    records[3] = m.quad_record([1019, 0, 1, 2], [13, 14, 15, 16], FULL)
    records[4] = m.quad_record([1, 1, 1, 1], [17, 18, 19, 20], 0)
    source.tile(records)

    source.tile([0] * m.QUADS)
    source.tile([source.quad(1019) for _ in range(m.QUADS)])
    source.set_base(0)
    source.tile([source.quad(rng.choice([1023, 1022, 0, 511])) for _ in range(m.QUADS)])

    # packets that do nothing, one with in_last
    for opcode in (0x00, 0x03, 0x81, 0xFF):
        source.packet(rng.getrandbits(512) & ~0xFF | opcode)
    source.packet(m.state_packet(255, [0x1111, 0x2222, 0x3333, 0x4445]) | rng.getrandbits(400) << 80, last=1)
    source.packet(m.mode_packet(1021) | 0xAB << 8 | rng.getrandbits(400) << 26)
    source.table[1020:1024] = [0x1111, 0x2222, 0x3333, 0x4445]
    source.draw_base = 1021
    source.tile([source.quad(rng.choice([1020, 1021, 1022, 1023, 0, 5])) for _ in range(m.QUADS)])
    source.tile([0] * 8 + [source.quad(1023)] * 4 + [0] * 244)
    return source.events, "draw IDs near the window, dropped draws and all-empty tiles"


def mixed(seed):
    source = Source(100 + seed)
    rng = source.rng
    source.ready(1)
    resets = 0
    for number in range(22):
        choice = rng.random()
        if choice < 0.3:
            source.ready(*rng.choice([(1, 0, 0), (2, 50, 0), (2, 20, 0), (3, 2, 5), (3, 40, 150)]))
        if rng.random() < 0.5:
            source.set_base(rng.randrange(m.DRAWS))
        draws = [source.rank_draw(r) for r in rng.sample(range(0, 60), rng.randint(1, 6))]
        if rng.random() < 0.6:
            source.set_states({d: source.random_state() for d in draws})
        kind = rng.choice(["painted"] * 5 + ["aligned", "one_bank", "empty", "dropped"])
        if kind == "painted":
            records = source.painted(draws, size=(4, 30))
        elif kind == "aligned":
            records = source.aligned([(d, 4) for d in draws] + [(None, 32 - 4 * len(draws))], 0.2)
        elif kind == "one_bank":
            records = [source.quad(source.rank_draw(q % 8)) for q in range(m.QUADS)]
        elif kind == "empty":
            records = [0] * m.QUADS
        else:
            records = [source.quad(source.rank_draw(-1)) for _ in range(m.QUADS)]
        gaps = (lambda k: rng.choice([0] * 6 + [1, 3, 12])) if rng.random() < 0.5 else 0
        shape = rng.random()
        if shape < 0.1:
            beats = rng.randint(1, 63)
            source.tile(records, beats=beats, gaps=gaps)
        elif shape < 0.2:
            source.tile(records, last_at=-1, gaps=gaps)
            source.tile(records, beats=rng.randint(1, 3), gaps=gaps)
        elif shape < 0.3:
            cut = rng.randint(1, 63)
            source.tile(records, beats=cut, last_at=-1, gaps=gaps)
            source.set_states({d: source.random_state() for d in draws})
            source.tile(records, first=cut, gaps=gaps)
        elif shape < 0.4 and resets < 3:
            resets += 1
            cut = rng.randint(0, 63)
            source.tile(records, beats=cut, last_at=-1, gaps=gaps)
            source.reset(delay=rng.choice([0, 0, 20, 60, 150]), length=rng.randint(4, 9),
                         offer=rng.randint(0, 1))
            source.tile(records, first=cut, gaps=gaps)
        else:
            source.tile(records, gaps=gaps)
    return source.events, f"seeded random stream {seed}"


CASES = {
    "workload": workload,
    "conflicts": conflicts,
    "back_to_back": back_to_back,
    "one_bank": one_bank,
    "table": table,
    "ready_random": ready_random,
    "coarse": coarse,
    "reset": reset,
    "tile_length": tile_length,
    "window": window,
    "random_1": lambda: mixed(1),
    "random_2": lambda: mixed(2),
}


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(here, "..", "tests", "cases")
    os.makedirs(out, exist_ok=True)
    for name, build in CASES.items():
        events, title = build()
        with open(os.path.join(out, name + ".txt"), "w") as case:
            case.write(m.case_text(events, title))
        _, warps, tiles = m.run(events)
        print(f"{name}: {len(tiles)} tiles, {len(warps)} warps")


if __name__ == "__main__":
    main()
