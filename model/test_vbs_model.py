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
