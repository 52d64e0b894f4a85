"""Self-checks of the reference model: python3 -m unittest discover -s model"""

import unittest
from unittest import mock

import vbs_model as m

FULL = 0xF


def quad(draw, coverage=FULL, triangle=0):
    return m.quad_record([draw] * 4, [triangle + p for p in range(4)], coverage)


def tile_events(records, gap=0):
    records = records + [0] * (m.QUADS - len(records))
    return [("beat", gap, 0, int(k == m.BEATS - 1), m.quad_beat(records[4 * k:4 * k + 4]))
            for k in range(m.BEATS)]


def slots_of(data):
    return [m.field(data, 96 * i, 96) for i in range(m.SLOTS) if m.field(data, 96 * i, 1)]


def example_warps():
    records = [0] * m.QUADS
    for q in range(12):
        records[q] = quad(5, triangle=100 * q)
    records[20] = quad(6, triangle=900)
    records[200] = quad(6, triangle=2000)
    events = [("beat", 0, 1, 0, m.mode_packet(4)),
              ("beat", 0, 1, 0, m.state_packet(1, [0, 1, 0, 0]))]
    _, warps, _ = m.run(events + tile_events(records))
    return warps


def example_problems(warps):
    """Differences from the example of the interface's 'Order of slots and warps'."""
    problems = []
    if len(warps) != 2:
        return [f"{len(warps)} warps"]
    first, second = warps
    if (first[4], first[3]) != (5, 0):
        problems.append("first warp header")
    blocks = [(m.field(s, 1, 1), m.field(s, 2, 8), m.field(s, 10, 4)) for s in slots_of(first[6])]
    if blocks != [(1, 0, FULL), (1, 1, FULL), (1, 2, FULL)]:
        problems.append(f"coarse slots {blocks}")
    quads = [(m.field(s, 1, 1), m.field(s, 2, 8)) for s in slots_of(second[6])]
    if (second[4], second[3], quads) != (6, 1, [(0, 20), (0, 200)]):
        problems.append(f"second warp {second[4]} {quads}")
    return problems


class Example(unittest.TestCase):
    def test_interface_example(self):
        self.assertEqual(example_problems(example_warps()), [])

    def test_wrong_setting_is_caught(self):
        # one slot a warp splits both warps, so the check must object
        with mock.patch.object(m, "SLOTS", 1):
            self.assertNotEqual(example_problems(example_warps()), [])


class Tiles(unittest.TestCase):
    def test_empty_tile(self):
        _, warps, _ = m.run(tile_events([]))
        self.assertEqual(warps, [[0, 0, 0, 1, 0, 0, 0]])

    def test_lowest_covered_pixel_and_window(self):
        mixed = m.quad_record([7, 3, 9, 9], [1, 2, 3, 4], 0b1010)
        dropped = quad(1023)
        _, warps, _ = m.run(tile_events([mixed, dropped]))
        self.assertEqual(len(warps), 1)
        self.assertEqual(warps[0][4], 3)
        self.assertEqual(slots_of(warps[0][6]), [m.fine_slot(0, mixed)])

    def test_warp_cut_and_order(self):
        records = [quad(2)] * 9 + [quad(1)] * 3
        _, warps, _ = m.run([("beat", 0, 1, 0, m.mode_packet(1))] + tile_events(records))
        self.assertEqual([(w[4], len(slots_of(w[6])), w[3]) for w in warps],
                         [(1, 3, 0), (2, 8, 0), (2, 1, 1)])

    def test_partly_covered_quads_of_coarse_draw(self):
        records = [quad(0, 0b0111), quad(0), quad(0, 0), quad(0)]
        events = [("beat", 0, 1, 0, m.state_packet(0, [1, 0, 0, 0]))] + tile_events(records)
        _, warps, _ = m.run(events)
        slots = slots_of(warps[0][6])
        self.assertEqual([m.field(s, 1, 1) for s in slots], [0, 1])
        self.assertEqual(m.field(slots[1], 10, 4), 0b1010)
        self.assertEqual(m.field(slots[1], 14, 20), 0)
        self.assertEqual(m.field(slots[1], 34, 20), records[1] & 0xFFFFF)


# E1: coarse draw 5, quad 13 covered by triangle A of draw 5 (pixels 0, 1) and B of draw 7
TRIANGLE_A, TRIANGLE_B = 0x1A1A1, 0xB0B0B
E1 = m.quad_record([5, 5, 7, 7], [TRIANGLE_A, TRIANGLE_A, TRIANGLE_B, TRIANGLE_B], FULL)
E1_SLOT = m.fine_slot(13, E1)


def e1_slots(records):
    events = [("beat", 0, 1, 0, m.state_packet(1, [0, 1, 0, 0]))]
    _, warps, _ = m.run(events + tile_events(records))
    return [(w[4], slots_of(w[6])) for w in warps]


def e1_problems():
    """Differences from the expected slots of E1 alone, beside plain quads, and twice in a block."""
    plain = [quad(5, triangle=100 * j) for j in range(4)]
    alone = [0] * 13 + [E1]
    beside = [0] * 12 + [plain[0], E1, plain[2], plain[3]]
    twice = [0] * 12 + [plain[0], E1, plain[2], E1]
    expected = {
        "alone": [E1_SLOT],
        "beside": [m.coarse_slot(3, {0: plain[0], 2: plain[2], 3: plain[3]}), E1_SLOT],
        "twice": [m.coarse_slot(3, {0: plain[0], 2: plain[2]}), E1_SLOT, m.fine_slot(15, E1)],
    }
    problems = []
    for name, records in (("alone", alone), ("beside", beside), ("twice", twice)):
        seen = e1_slots(records)
        if seen != [(5, expected[name])]:
            problems.append(f"{name}: {seen}")
    return problems


class Mixed(unittest.TestCase):
    def test_e1_slot_fields(self):
        self.assertEqual(m.field(E1_SLOT, 1, 1), 0)
        self.assertEqual(m.field(E1_SLOT, 2, 8), 13)
        self.assertEqual(m.field(E1_SLOT, 10, 4), FULL)
        self.assertEqual([m.field(E1_SLOT, 14 + 20 * p, 20) for p in range(4)],
                         [TRIANGLE_A, TRIANGLE_A, TRIANGLE_B, TRIANGLE_B])
        self.assertEqual((m.field(E1_SLOT, 94, 1), m.field(E1_SLOT, 95, 1)), (1, 0))

    def test_e1_in_coarse_blocks(self):
        self.assertEqual(e1_problems(), [])

    def test_merging_mixed_quad_is_caught(self):
        with mock.patch.object(m, "quad_mixed", lambda record: False):
            self.assertEqual(len(e1_problems()), 3)

    def test_mixed_in_fine_draw(self):
        record = m.quad_record([9, 4, 9, 9], [1, 2, 3, 4], FULL)
        _, warps, _ = m.run(tile_events([0, record]))
        self.assertEqual(slots_of(warps[0][6]), [m.fine_slot(1, record)])
        self.assertEqual(m.field(slots_of(warps[0][6])[0], 94, 1), 1)

    def test_pairs_of_covered_pixels(self):
        for first in range(4):
            for second in range(first + 1, 4):
                draws = [3] * 4
                draws[second] = 3 ^ 0x200
                coverage = 1 << first | 1 << second
                self.assertTrue(m.quad_mixed(m.quad_record(draws, [0] * 4, coverage)))
                self.assertFalse(m.quad_mixed(m.quad_record([3] * 4, [0] * 4, coverage)))

    def test_uncovered_pixels_and_single_pixel(self):
        self.assertFalse(m.quad_mixed(m.quad_record([5, 8, 5, 9], [0] * 4, 0b0101)))
        for pixel in range(4):
            self.assertFalse(m.quad_mixed(m.quad_record([1, 2, 3, 4], [0] * 4, 1 << pixel)))
        self.assertFalse(m.quad_mixed(m.quad_record([1, 2, 3, 4], [0] * 4, 0)))

    def test_reserved_bits_neither_flag_nor_split(self):
        records = [m.quad_record([5] * 4, [p] * 4, FULL, reserved=0xF) for p in range(4)]
        self.assertEqual(e1_slots(records), [(5, [m.coarse_slot(0, dict(enumerate(records)))])])
        record = m.quad_record([9] * 4, [1, 2, 3, 4], 0b0011, reserved=1)
        self.assertEqual(m.field(m.fine_slot(0, record), 94, 2), 0)


class Stream(unittest.TestCase):
    def test_burst_of_65_beats(self):
        events = tile_events([quad(1)] * 8)
        events[-1] = events[-1][:3] + (0,) + events[-1][4:]
        events.append(("beat", 0, 0, 1, m.quad_beat([quad(2)] * 4)))
        _, warps, tiles = m.run(events)
        self.assertEqual(tiles, [0, 1])
        self.assertEqual([w[4] for w in warps], [1, 2])

    def test_packet_inside_tile_and_reset(self):
        beat = m.quad_beat([quad(4)] * 4)
        events = [("beat", 0, 0, 0, beat),
                  ("beat", 0, 1, 0, m.state_packet(1, [7, 0, 0, 0])),
                  ("beat", 0, 0, 1, beat),
                  ("beat", 0, 0, 0, beat),
                  ("reset", 0, 4, 0),
                  ("beat", 0, 0, 1, beat)]
        _, warps, tiles = m.run(events)
        self.assertEqual(tiles, [0, 1, 3])
        self.assertEqual([(w[0], w[5]) for w in warps], [(0, 0), (0, 7), (1, 0)])


class Conflicts(unittest.TestCase):
    def test_aligned_groups_have_none(self):
        keys = [(q // 8) % 5 * 40 for q in range(m.QUADS)]
        self.assertEqual(m.tile_conflicts(keys), (0, 0, 0))

    def test_one_bank_gather(self):
        keys = [q % 8 for q in range(m.QUADS)]
        self.assertEqual(m.tile_conflicts(keys)[2], 32 * 7)


if __name__ == "__main__":
    unittest.main()
