"""Reference model of Busselton-VBS: the warp stream for any input stream, from the interface specification.

Run it on a case file to recompute the expected warps and compare them with the file's own:

    python3 model/vbs_model.py tests/cases/workload.txt [--print]
"""

import argparse
import sys

QUADS = 256
BEATS = 64
SLOTS = 8
DRAWS = 1024
EMPTY_RANK = 1023
LANES = 8

OP_STATE = 0x01
OP_MODE = 0x02


# field access

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def quad_record(draws, triangles, coverage, reserved=0):
    record = (coverage & 0xF) << 120 | (reserved & 0xF) << 124
    for pixel in range(4):
        record |= (triangles[pixel] & 0xFFFFF) << (30 * pixel)
        record |= (draws[pixel] & 0x3FF) << (30 * pixel + 20)
    return record


def quad_beat(records):
    data = 0
    for j, record in enumerate(records):
        data |= record << (128 * j)
    return data


def state_packet(word, entries):
    data = OP_STATE | (word & 0xFF) << 8
    for i, entry in enumerate(entries):
        data |= (entry & 0xFFFF) << (16 * i + 16)
    return data


def mode_packet(draw_base):
    return OP_MODE | (draw_base & 0x3FF) << 16


def quad_draw(record):
    """Draw of the lowest covered pixel, or None for an empty quad."""
    coverage = field(record, 120, 4)
    for pixel in range(4):
        if coverage >> pixel & 1:
            return field(record, 30 * pixel + 20, 10)
    return None


def quad_mixed(record):
    """Covered pixels of more than one draw. Uncovered pixels and the reserved bits play no part."""
    coverage = field(record, 120, 4)
    draws = {field(record, 30 * pixel + 20, 10) for pixel in range(4) if coverage >> pixel & 1}
    return len(draws) > 1


def rank(draw, draw_base):
    if draw is None:
        return EMPTY_RANK
    return (draw - draw_base) % DRAWS


# slots and warps

def fine_slot(quad, record):
    slot = 1 | quad << 2 | field(record, 120, 4) << 10 | int(quad_mixed(record)) << 94
    for pixel in range(4):
        slot |= field(record, 30 * pixel, 20) << (20 * pixel + 14)
    return slot


def coarse_slot(block, merged):
    """merged maps quad j of the block to its record."""
    slot = 1 | 1 << 1 | block << 2
    for j, record in merged.items():
        slot |= 1 << (10 + j)
        slot |= field(record, 0, 20) << (20 * j + 14)
    return slot


def tile_warps(records, table, draw_base):
    """Warps of one tile of 256 quad records: (draw, state, last, [slots])."""
    by_draw = {}
    for quad, record in enumerate(records):
        draw = quad_draw(record)
        if rank(draw, draw_base) == EMPTY_RANK:
            continue
        by_draw.setdefault(draw, []).append(quad)

    # slots keyed by (rank, lowest quad index)
    keyed = []
    for draw, quads in by_draw.items():
        key = rank(draw, draw_base)
        coarse = table[draw] & 1
        blocks = {}
        for quad in quads:
            record = records[quad]
            if coarse and field(record, 120, 4) == 0xF and not quad_mixed(record):
                blocks.setdefault(quad >> 2, {})[quad & 3] = record
            else:
                keyed.append(((key, quad), draw, fine_slot(quad, record)))
        for block, merged in blocks.items():
            first = 4 * block + min(merged)
            keyed.append(((key, first), draw, coarse_slot(block, merged)))
    keyed.sort(key=lambda item: item[0])

    warps = []
    for _, draw, slot in keyed:
        if warps and warps[-1][0] == draw and len(warps[-1][3]) < SLOTS:
            warps[-1][3].append(slot)
        else:
            warps.append([draw, table[draw], 0, [slot]])
    if not warps:
        warps.append([0, 0, 0, []])
    warps[-1][2] = 1
    return [tuple(warp) for warp in warps]


def warp_data(slots):
    data = 0
    for i, slot in enumerate(slots):
        data |= slot << (96 * i)
    return data


# the block as seen at its ports

class Block:
    def __init__(self):
        self.tiles = 0
        self.reset()

    def reset(self):
        # a tile lost in mid-input keeps its number, so beats name their tile uniquely
        if getattr(self, "records", None) is not None:
            self.tiles += 1
        self.table = [0] * DRAWS
        self.draw_base = 0
        self.records = None

    def _close(self):
        records = self.records + [0] * (QUADS - len(self.records))
        self.records = None
        tile = self.tiles
        self.tiles += 1
        return tile, tile_warps(records, self.table, self.draw_base)

    def beat(self, cfg, last, data):
        """Take one accepted beat. Returns (tile of the beat or None, finished tiles)."""
        finished = []
        if cfg:
            if self.records is not None:
                finished.append(self._close())
            opcode = field(data, 0, 8)
            if opcode == OP_STATE:
                word = field(data, 8, 8)
                for i in range(4):
                    self.table[4 * word + i] = field(data, 16 * i + 16, 16)
            elif opcode == OP_MODE:
                self.draw_base = field(data, 16, 10)
            return None, finished

        if self.records is None:
            self.records = []
        tile = self.tiles
        self.records += [field(data, 128 * j, 128) for j in range(4)]
        if last or len(self.records) == QUADS:
            finished.append(self._close())
        return tile, finished


# case files

HEADER = "// generated by model/gen_cases.py, do not edit"


def run(events):
    """Annotate an event stream for the bench and give the expected warps.

    Events are tuples: ('beat', gap, cfg, last, data), ('reset', delay, length, offer),
    ('quiesce',), ('idle', cycles), ('ready', mode, a, b).
    Returns (input lines, warp lines, per-tile records of the tiles that finished).
    """
    block = Block()
    inputs, warps, tiles = [], [], []
    segment = 0
    segment_warps = 0
    settled = 0
    last_quad_line = None

    for event in events:
        kind = event[0]
        if kind == "beat":
            _, gap, cfg, last, data = event
            tile, finished = block.beat(cfg, last, data)
            line = ["B", gap, cfg, last, -1 if tile is None else tile, 0, data]
            if not cfg:
                last_quad_line = line
            for number, tile_warp_list in finished:
                # the beat that ended the tile, or the quad beat before a packet
                last_quad_line[5] = 1
                tiles.append(number)
                for index, (draw, state, end, slots) in enumerate(tile_warp_list):
                    warps.append([segment, number, index, end, draw, state, warp_data(slots)])
                    segment_warps += 1
            inputs.append(line)
        elif kind == "reset":
            _, delay, length, offer = event
            inputs.append(["R", delay, length, offer, settled])
            block.reset()
            segment += 1
            segment_warps = 0
            settled = 0
        elif kind == "quiesce":
            inputs.append(["Q", segment_warps])
            settled = segment_warps
        elif kind == "idle":
            inputs.append(["D", event[1]])
        elif kind == "ready":
            inputs.append(["Y"] + list(event[1:]))
        else:
            raise ValueError(f"unknown event {kind}")
    if block.records is not None:
        raise ValueError("stream ends inside a tile")
    return inputs, warps, tiles


def format_line(line):
    tag = line[0]
    if tag == "B":
        return "B {} {} {} {} {} {:0128x}".format(*line[1:])
    if tag == "W":
        return "W {} {} {} {} {} {} {:0192x}".format(*line[1:])
    return " ".join(str(item) for item in line)


def case_text(events, title):
    inputs, warps, _ = run(events)
    lines = [HEADER, f"// {title}"]
    lines += [format_line(line) for line in inputs]
    lines += [format_line(["W"] + warp) for warp in warps]
    return "\n".join(lines) + "\n"


def read_case(path):
    """Give back the event stream and the warp lines of a case file."""
    events, warps = [], []
    with open(path) as case:
        for text in case:
            words = text.split()
            if not words or words[0].startswith("//"):
                continue
            tag, values = words[0], words[1:]
            if tag == "B":
                gap, cfg, last = (int(v) for v in values[:3])
                events.append(("beat", gap, cfg, last, int(values[5], 16)))
            elif tag == "R":
                events.append(("reset",) + tuple(int(v) for v in values[:3]))
            elif tag == "Q":
                events.append(("quiesce",))
            elif tag == "D":
                events.append(("idle", int(values[0])))
            elif tag == "Y":
                events.append(("ready",) + tuple(int(v) for v in values))
            elif tag == "W":
                warps.append([int(v) for v in values[:6]] + [int(values[6], 16)])
            else:
                raise ValueError(f"{path}: unknown line {text.strip()}")
    return events, warps


# bank conflicts in the three read phases

def phase_conflicts(banks_by_group):
    return sum(max(banks.count(b) for b in set(banks)) - 1 for banks in banks_by_group if banks)


def radix_pass(order, keys, shift, lanes):
    """One LSD pass: new order and the destination banks of each read group."""
    digits = [(keys[item] >> shift) & 31 for item in order]
    offsets, total = [], 0
    for digit in range(32):
        offsets.append(total)
        total += digits.count(digit)
    result = [None] * len(order)
    groups = []
    for start in range(0, len(order), lanes):
        banks = []
        for position in range(start, min(start + lanes, len(order))):
            digit = digits[position]
            result[offsets[digit]] = order[position]
            banks.append(offsets[digit] % LANES)
            offsets[digit] += 1
        groups.append(banks)
    return result, groups


def tile_conflicts(keys, lanes=LANES):
    """Extra cycles from bank conflicts in pass 1, pass 2 and the gather of one tile."""
    order = list(range(len(keys)))
    order, pass1 = radix_pass(order, keys, 0, lanes)
    order, pass2 = radix_pass(order, keys, 5, lanes)
    live = sum(1 for key in keys if key != EMPTY_RANK)
    gather = [[quad % LANES for quad in order[start:min(start + lanes, live)]]
              for start in range(0, live, lanes)]
    return phase_conflicts(pass1), phase_conflicts(pass2), phase_conflicts(gather)


def tile_keys(records, draw_base):
    return [rank(quad_draw(record), draw_base) for record in records]


def stream_conflicts(events):
    """Conflict cycles of every tile in a stream, as (pass 1, pass 2, gather) tuples."""
    block = Block()
    result = []
    for event in events:
        if event[0] == "reset":
            block.reset()
        elif event[0] == "beat":
            _, _, cfg, last, data = event
            base = block.draw_base
            records = None
            if not cfg:
                records = (block.records or []) + [field(data, 128 * j, 128) for j in range(4)]
            elif block.records is not None:
                records = block.records
            _, finished = block.beat(cfg, last, data)
            if finished:
                records = records + [0] * (QUADS - len(records))
                result.append(tile_conflicts(tile_keys(records, base)))
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", help="case file under tests/cases")
    parser.add_argument("--print", action="store_true", help="print the expected warps")
    parser.add_argument("--conflicts", action="store_true", help="print bank conflicts per tile")
    args = parser.parse_args(argv)

    events, stored = read_case(args.case)
    _, warps, tiles = run(events)
    if args.print:
        for warp in warps:
            print(format_line(["W"] + warp))
    if args.conflicts:
        for number, counts in enumerate(stream_conflicts(events)):
            print(f"tile {number}: pass1 {counts[0]} pass2 {counts[1]} gather {counts[2]}")
    if warps != stored:
        bad = next((i for i, pair in enumerate(zip(warps, stored)) if pair[0] != pair[1]),
                   min(len(warps), len(stored)))
        print(f"{args.case}: MISMATCH at warp {bad} ({len(warps)} computed, {len(stored)} stored)")
        return 1
    print(f"{args.case}: {len(tiles)} tiles, {len(warps)} warps, match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
