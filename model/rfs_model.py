#!/usr/bin/env python3
import argparse
import os
import random
import sys

MASK64 = (1 << 64) - 1
HASH_MULTIPLIER = 0x9E3779B97F4A7C15

LUMA, CB, CR = 0, 1, 2
CTU_LOG2 = {0: 5, 1: 6, 2: 7, 3: 7}

GENERATOR = "model/rfs_model.py --cases tests/cases"


# MEMORY IMAGE

def memory_word(address, salt):
    """16-bit sample stored at an even byte address of picture content `salt`.

    The testbench's memory model uses the same function. A salt is twice the
    picture number of the slot, plus one while the row is not final.
    """
    key = ((address >> 1) | (salt << 40)) & MASK64
    return ((key * HASH_MULTIPLIER) & MASK64) >> 48


# DESCRIPTOR

DESCRIPTOR_FIELDS = [
    ("x", 0, 13), ("y", 13, 13), ("width_m1", 26, 7), ("height_m1", 33, 7),
    ("mv_x", 40, 18), ("mv_y", 58, 18), ("slot", 76, 4), ("gen", 80, 1),
    ("scale_x", 81, 16), ("scale_y", 97, 16), ("planes", 113, 2), ("tag", 115, 8),
]


def pack_descriptor(unit):
    word = 0
    for name, low, width in DESCRIPTOR_FIELDS:
        signed = name in ("mv_x", "mv_y")
        low_limit = -(1 << (width - 1)) if signed else 0
        high_limit = (1 << (width - 1)) if signed else (1 << width)
        if not low_limit <= unit[name] < high_limit:
            raise ValueError("%s = %d does not fit the descriptor" % (name, unit[name]))
        word |= (unit[name] & ((1 << width) - 1)) << low
    return word


def unpack_descriptor(word):
    unit = {}
    for name, low, width in DESCRIPTOR_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if name in ("mv_x", "mv_y") and value >> (width - 1):
            value -= 1 << width
        unit[name] = value
    return unit


# SLOTS

class Slot:
    def __init__(self, y_base, cb_base, cr_base, luma_pitch, chroma_pitch, width_m1, height_m1):
        self.base = [y_base, cb_base, cr_base]
        self.luma_pitch = luma_pitch
        self.chroma_pitch = chroma_pitch
        self.width_m1 = width_m1
        self.height_m1 = height_m1

    def pitch(self, plane):
        return self.luma_pitch if plane == LUMA else self.chroma_pitch

    def registers(self):
        """Values of SLOT_Y_BASE, SLOT_CB_BASE, SLOT_CR_BASE, SLOT_PITCH and SLOT_SIZE."""
        return [self.base[0], self.base[1], self.base[2],
                self.luma_pitch | (self.chroma_pitch << 16),
                self.width_m1 | (self.height_m1 << 16)]


def standard_slot(number, width, height):
    """Slot layout used by the testbench: each slot owns address bits 39:32 = slot + 1."""
    region = (number + 1) << 20
    luma_pitch = (width + 7) // 8
    chroma_pitch = (width // 2 + 7) // 8
    return Slot(region, region + (1 << 18), region + (2 << 18), luma_pitch, chroma_pitch,
                width - 1, height - 1)


def line_address(slot, plane, row, col):
    return (slot.base[plane] << 12) + (row * slot.pitch(plane) + col) * 64


# FOOTPRINT

def clamp(value, low, high):
    return max(low, min(value, high))


def footprint(unit, slot):
    """Tile ranges and phase of each plane: {plane: (col_first, col_last, row_first, row_last, phase)}."""
    left = 16 * unit["x"] + unit["mv_x"]
    right = 16 * (unit["x"] + unit["width_m1"]) + unit["mv_x"]
    top = 16 * unit["y"] + unit["mv_y"]
    bottom = 16 * (unit["y"] + unit["height_m1"]) + unit["mv_y"]
    scaled_left = (left * unit["scale_x"]) >> 14
    scaled_right = (right * unit["scale_x"]) >> 14
    scaled_top = (top * unit["scale_y"]) >> 14
    scaled_bottom = (bottom * unit["scale_y"]) >> 14

    ranges = {}
    luma_cols = ((scaled_left >> 4) - 3, (scaled_right >> 4) + 4)
    luma_rows = ((scaled_top >> 4) - 3, (scaled_bottom >> 4) + 4)
    chroma_cols = ((scaled_left >> 5) - 1, (scaled_right >> 5) + 2)
    chroma_rows = ((scaled_top >> 5) - 1, (scaled_bottom >> 5) + 2)
    limits = {
        LUMA: (luma_cols, luma_rows, slot.width_m1, slot.height_m1),
        CB: (chroma_cols, chroma_rows, slot.width_m1 >> 1, slot.height_m1 >> 1),
    }
    limits[CR] = limits[CB]
    for plane, (cols, rows, col_max, row_max) in limits.items():
        first_col = clamp(cols[0], 0, col_max)
        last_col = clamp(cols[1], 0, col_max)
        first_row = clamp(rows[0], 0, row_max)
        last_row = clamp(rows[1], 0, row_max)
        ranges[plane] = (first_col >> 3, last_col >> 3, first_row >> 2, last_row >> 2, first_col & 7)
    return ranges


def unit_planes(unit):
    planes = []
    if unit["planes"] & 1:
        planes.append(LUMA)
    if unit["planes"] & 2:
        planes += [CB, CR]
    return planes


# PIECES

def need_rows(plane, lowest_tile_row, height_m1, margin, ctu_log2):
    """Completed CTU rows that make a piece (or a line) with this lowest tile row final."""
    if plane == LUMA:
        bottom = 4 * lowest_tile_row + 3
    else:
        bottom = 2 * (4 * lowest_tile_row + 3) + 1
    return (min(bottom + margin, height_m1) >> ctu_log2) + 1


def pieces(unit, slot, ctu_log2, margin):
    """Pieces in the order in which they are made, as dicts."""
    ranges = footprint(unit, slot)
    made = []
    for plane in unit_planes(unit):
        col_first, col_last, row_first, row_last, phase = ranges[plane]
        step = 4 if phase == 0 else 3
        group_first = col_first
        while True:
            group_last = min(group_first + 3, col_last)
            row = row_first
            while row <= row_last:
                rows = 1 if not made else min(4, row_last - row + 1)
                made.append({
                    "plane": plane, "row0": row, "rows": rows, "col0": group_first,
                    "cols": group_last - group_first + 1, "phase": phase,
                    "need_rows": need_rows(plane, row + rows - 1, slot.height_m1, margin, ctu_log2),
                })
                row += rows
            if group_last == col_last:
                break
            group_first += step
    return made


# BEATS

def tile_samples(slot, plane, row, col, salt, error_halves=None):
    """Four rows of eight samples of one tile. error_halves maps a line address to a mask of
    AXI beats that returned an error; such a beat's data is the inverse of the stored data."""
    address = line_address(slot, plane, row, col)
    mask = (error_halves or {}).get(address, 0)
    samples = []
    for r in range(4):
        flip = 0xFFFF if (mask >> (r // 2)) & 1 else 0
        samples.append([memory_word(address + (r * 8 + s) * 2, salt) ^ flip for s in range(8)])
    return samples, mask != 0


def piece_beats(unit, slot, piece, salt, error_halves=None, stale=False):
    """Expected (ip_info, ip_data) of every beat of a piece, in issue order."""
    beats = []
    phase = piece["phase"]
    last_col = piece["col0"] + piece["cols"] - 1
    for row in range(piece["row0"], piece["row0"] + piece["rows"]):
        for col in range(piece["col0"], last_col + 1):
            own, own_error = tile_samples(slot, piece["plane"], row, col, salt, error_halves)
            has_next = col < last_col
            error = own_error or stale
            if has_next and phase != 0:
                following, next_error = tile_samples(slot, piece["plane"], row, col + 1, salt, error_halves)
                error = error or next_error
            data = 0
            for r in range(4):
                for s in range(8):
                    if s + phase < 8:
                        value = own[r][s + phase]
                    elif has_next:
                        value = following[r][s + phase - 8]
                    else:
                        value = 0
                    data |= value << ((r * 8 + s) * 16)
            first = row == piece["row0"] and col == piece["col0"]
            last = row == piece["row0"] + piece["rows"] - 1 and col == last_col
            partial = phase != 0 and not has_next
            info = (unit["tag"] | piece["plane"] << 8 | row << 10 | col << 22 | phase << 33
                    | int(partial) << 36 | int(error) << 37 | int(last) << 38 | int(first) << 39)
            beats.append((info, data))
    return beats


# VECTOR CASES

CASE_SLOTS = {
    0: (7680, 4320),
    1: (1920, 1080),
    2: (1000, 600),
    3: (512, 256),
    4: (3840, 2160),
    5: (240, 136),
}
CASE_CONFIG = 1 | (6 << 4)                     # CTU 64, filter margin 6
SCALES = {"2:1": 32768, "1:1": 16384, "1:2": 8192, "1:8": 2048}


def current_size(slot_size, scale):
    return (slot_size * 16384) // scale


def case_units():
    rng = random.Random(20240611)
    units = []

    # x and y are 13-bit fields, so a current picture is at most 8192 samples wide
    def add(slot, x, y, width, height, mv_x, mv_y, scale_x, scale_y, planes):
        units.append({"x": x, "y": y, "width_m1": width - 1, "height_m1": height - 1,
                      "mv_x": mv_x, "mv_y": mv_y, "slot": slot, "gen": 0,
                      "scale_x": scale_x, "scale_y": scale_y, "planes": planes,
                      "tag": len(units) & 0xFF})

    # every luma and chroma phase at 1:1
    for phase in range(8):
        add(1, 64 + 8 * phase + 3 + phase, 40, 8, 8, 0, 0, SCALES["1:1"], SCALES["1:1"], 1)
        add(1, 200 + 16 * phase + 2 + 2 * phase, 80, 8, 4, 0, 0, SCALES["1:1"], SCALES["1:1"], 2)

    # each scale, both signs of motion, sizes from 4 to 32
    for name, scale in SCALES.items():
        for slot in (0, 1, 4):
            width = current_size(CASE_SLOTS[slot][0], scale)
            height = current_size(CASE_SLOTS[slot][1], scale)
            for _ in range(3):
                size_x = rng.choice([4, 8, 16] if name == "2:1" else [4, 8, 16, 32])
                size_y = rng.choice([4, 8, 16] if name == "2:1" else [4, 8, 16, 32])
                x = rng.randrange(16, max(17, min(width, 8192) - 48))
                y = rng.randrange(16, max(17, min(height, 8192) - 48))
                mv_x = rng.randrange(-2048, 2048)
                mv_y = rng.randrange(-2048, 2048)
                add(slot, x, y, size_x, size_y, mv_x, mv_y, scale, scale, rng.choice([1, 2, 3]))

    # anisotropic scales
    add(4, 300, 200, 16, 8, -37, 91, SCALES["2:1"], SCALES["1:1"], 3)
    add(4, 500, 100, 8, 16, 133, -250, SCALES["1:2"], SCALES["2:1"], 3)
    add(1, 700, 500, 16, 16, 5, 7, 20480, 12288, 3)
    add(5, 900, 500, 32, 16, -100, 60, SCALES["1:8"], 2100, 3)

    # 2:1 units with phase 7 and with every phase
    for phase in range(8):
        add(0, 100 + 4 * phase, 64, 16, 16, 8 * (phase + 3) + phase, 0, SCALES["2:1"], SCALES["2:1"], 1)
    add(0, 320, 96, 16, 16, 8 * 10 + 5, -3, SCALES["2:1"], SCALES["2:1"], 3)

    # picture edges, negative motion pointing outside, clamping on every side
    add(2, 0, 0, 16, 16, -400, -300, SCALES["1:1"], SCALES["1:1"], 3)
    add(2, 3, 5, 8, 8, -17, -33, SCALES["1:1"], SCALES["1:1"], 3)
    add(2, 990, 590, 8, 8, 300, 200, SCALES["1:1"], SCALES["1:1"], 3)
    add(2, 992, 100, 8, 8, 2000, 0, SCALES["1:1"], SCALES["1:1"], 3)
    add(2, 10, 596, 4, 4, 0, 9000, SCALES["1:1"], SCALES["1:1"], 3)
    add(2, 1200, 700, 16, 16, -64, -64, SCALES["1:1"], SCALES["1:1"], 3)
    add(2, 490, 290, 16, 16, 0, 0, SCALES["2:1"], SCALES["2:1"], 3)
    add(5, 1900, 1070, 16, 8, 100, 100, SCALES["1:8"], SCALES["1:8"], 3)
    add(5, 0, 0, 32, 32, -160, -160, SCALES["1:8"], SCALES["1:8"], 3)

    # height a multiple of the CTU size, units along the bottom
    for x in (0, 100, 250, 496):
        add(3, x, 240, 16, 16, 0, 16 * 8, SCALES["1:1"], SCALES["1:1"], 3)
    add(3, 200, 120, 8, 8, 0, 0, SCALES["2:1"], SCALES["2:1"], 3)

    # one large unit
    add(1, 960, 540, 64, 64, -12345, 4321, SCALES["1:1"], SCALES["1:1"], 1)
    return units


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    slots = {number: standard_slot(number, *size) for number, size in CASE_SLOTS.items()}
    ctu_log2 = CTU_LOG2[CASE_CONFIG & 3]
    margin = (CASE_CONFIG >> 4) & 15
    header = "// Generated by %s. Do not edit.\n" % GENERATOR

    units = case_units()
    piece_lines = []
    beat_lines = []
    for index, unit in enumerate(units):
        slot = slots[unit["slot"]]
        for piece in pieces(unit, slot, ctu_log2, margin):
            beats = piece_beats(unit, slot, piece, 0)
            fields = [index, piece["plane"], piece["row0"], piece["col0"], piece["rows"],
                      piece["cols"], piece["phase"], piece["need_rows"], len(beat_lines), len(beats)]
            piece_lines.append("".join("%04x" % value for value in reversed(fields)))
            for info, data in beats:
                beat_lines.append("%010x%0128x" % (info, data))

    setup = [CASE_CONFIG, len(units), len(piece_lines), len(beat_lines)]
    for number in range(16):
        if number in slots:
            setup += [1] + slots[number].registers()
        else:
            setup += [0, 0, 0, 0, 0, 0]

    with open(os.path.join(folder, "setup.hex"), "w") as handle:
        handle.write(header)
        handle.write("// CONFIG, units, pieces, beats, then per slot: used, Y, Cb, Cr base, pitch, size\n")
        handle.writelines("%08x\n" % value for value in setup)
    with open(os.path.join(folder, "units.hex"), "w") as handle:
        handle.write(header)
        handle.writelines("%032x\n" % pack_descriptor(unit) for unit in units)
    with open(os.path.join(folder, "pieces.hex"), "w") as handle:
        handle.write(header)
        handle.write("// beat count, first beat, need_rows, phase, cols, rows, col0, row0, plane, unit\n")
        handle.writelines(line + "\n" for line in piece_lines)
    with open(os.path.join(folder, "beats.hex"), "w") as handle:
        handle.write(header)
        handle.write("// ip_info[39:0], ip_data[511:0]\n")
        handle.writelines(line + "\n" for line in beat_lines)
    return len(units), len(piece_lines), len(beat_lines)


def main():
    parser = argparse.ArgumentParser(description="Reference model of the fetch scheduler at its ports.")
    parser.add_argument("--cases", metavar="DIR", help="write the vector files into DIR")
    parser.add_argument("--descriptor", metavar="HEX", help="print the pieces of one descriptor")
    arguments = parser.parse_args()
    if arguments.cases:
        counts = write_cases(arguments.cases)
        print("%d units, %d pieces, %d beats" % counts)
    elif arguments.descriptor:
        unit = unpack_descriptor(int(arguments.descriptor, 16))
        slot = standard_slot(unit["slot"], *CASE_SLOTS.get(unit["slot"], (7680, 4320)))
        print(unit)
        for plane, value in footprint(unit, slot).items():
            print("plane", plane, "tiles and phase", value)
        for piece in pieces(unit, slot, CTU_LOG2[CASE_CONFIG & 3], (CASE_CONFIG >> 4) & 15):
            print(piece)
    else:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
