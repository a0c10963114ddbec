import vla_model as model
from vla_model import (SRC_ALU, SRC_IMM, SRC_MAC, SRC_MAG, SRC_ANG, SRC_RA, SRC_RB,
                       SRC_SHARED, SRC_SHUFFLE, SM_LOAD, SM_STORE_SEND, SM_WAIT, SM_RELEASE)

# BENCH CONTROL BITS
CTRL_SYNC = 1 << 0         # drain outputs and run this sync point's ring flits first
CTRL_TAIL = 1 << 1         # a reset falls somewhere in the bundles from here on
CTRL_KIND_CORE = 1 << 2
CTRL_KIND_RING = 1 << 3
CTRL_PHASE = 1 << 4        # first bundle after a core reset
CTRL_FLAG_WAIT = 1 << 5    # hold the link until this bundle's flag arrives
CTRL_WINDOW_START = 1 << 6
CTRL_WINDOW_END = 1 << 7
CTRL_LAT_TRIGGER = 1 << 8
CTRL_LAT_MOVE = 1 << 9
CTRL_CHECK_START = 1 << 10
CTRL_NO_STALL = 1 << 11    # the bench adds no random gap before this bundle


class Slot:
    def __init__(self):
        self.fields = {}
        self.reads = []
        self.control = 0
        self.gap = 0

    def set(self, name, value):
        if name in self.fields and self.fields[name] != value:
            raise ValueError(f"slot conflict on {name}: {self.fields[name]} and {value}")
        self.fields[name] = value

    def read(self, register):
        """Returns the source code of a read port that carries the register."""
        if register in self.reads:
            return (SRC_RA, SRC_RB)[self.reads.index(register)]
        if len(self.reads) == 2:
            raise ValueError("more than two reads in one bundle")
        self.reads.append(register)
        return (SRC_RA, SRC_RB)[len(self.reads) - 1]

    def bundle(self):
        fields = dict.fromkeys(model.FIELD_NAMES, 0)
        fields.update(self.fields)
        if self.reads:
            fields["ra"] = self.reads[0]
        if len(self.reads) == 2:
            fields["rb"] = self.reads[1]
        return fields


class Program:
    """Bundles addressed by index, with conflict checks on every field."""

    def __init__(self):
        self.slots = {}

    def __getitem__(self, index):
        if index < 0:
            raise IndexError(index)
        return self.slots.setdefault(index, Slot())

    def __len__(self):
        return max(self.slots) + 1 if self.slots else 0

    def pad(self, length):
        """Extends the program with empty bundles up to length."""
        if length > len(self):
            self.slots.setdefault(length - 1, Slot())

    def move(self, index, field, source_register_or_code):
        """A move from a bank register (int tuple ('r', n)) or a source code."""
        slot = self[index]
        if isinstance(source_register_or_code, tuple):
            code = slot.read(source_register_or_code[1])
        else:
            code = source_register_or_code
        slot.set(field, code)

    def write(self, index, destination, source):
        self.move(index, "ws", source)
        self[index].set("wd", destination)

    def imm(self, index, value):
        self[index].set("imm", value & 0xFFFF)

    def entries(self):
        result = []
        for index in range(len(self)):
            slot = self.slots.get(index, Slot())
            result.append((slot.bundle(), slot.control, slot.gap))
        return result


def reg(number):
    return ("r", number)


# SOBEL GRADIENT
SOBEL_P = (1, 2, 3)        # last three input rows, by row index mod 3
SOBEL_U = 4                # p[j] + p[j+1] of the previous group
SOBEL_T = 5                # vertical difference
SOBEL_S = 6                # vertical smoothing


def sobel(program, start, rows, row_of, tile_rows, magnitude_row, angle_row):
    """Schedules a Sobel gradient over image rows 0..rows-1.

    Group g (base G = start + 4g) loads row g+2 and produces output row g+1. Every
    group uses one shuffle, one ALU, one MAC op and one write per bundle, and one
    CORDIC trigger, so sixteen lanes give four results per bundle.
    Returns (first bundle of each tile's wait, number of groups).
    """
    groups = rows - 2
    waits = {}
    for g in range(-2, groups):
        base = start + 4 * (g + 2)
        p_new = SOBEL_P[(g + 2) % 3]
        p_mid = SOBEL_P[(g + 1) % 3]
        p_old = SOBEL_P[g % 3]
        loaded = g + 2

        # load the next row, waiting for its tile first
        if loaded % tile_rows == 0:
            program[base - 1].set("sm_op", SM_WAIT)
            waits[loaded // tile_rows] = base - 1
        program[base].set("sm_op", SM_LOAD)
        program[base].set("sm_row", row_of(loaded))
        program.write(base + 4, p_new, SRC_SHARED)
        if loaded % tile_rows == tile_rows - 1:
            program[base + 7].set("sm_op", SM_RELEASE)

        # horizontal pair sum u
        if g >= -1:
            program.move(base + 3, "alu_a", reg(p_mid))
            program.move(base + 3, "alu_b", SRC_SHARED)
            program[base + 3].set("alu_op", model.ALU["add"])
            program.write(base + 5, SOBEL_U, SRC_ALU)
        if g < 0:
            continue

        # vertical difference t and its neighbours
        program.move(base + 4, "alu_a", SRC_SHARED)
        program.move(base + 4, "alu_b", reg(p_old))
        program[base + 4].set("alu_op", model.ALU["sub"])
        program.write(base + 6, SOBEL_T, SRC_ALU)
        program.move(base + 6, "sh", SRC_ALU)
        program[base + 6].set("sh_pat", 15)
        program.move(base + 9, "sh", reg(SOBEL_T))
        program[base + 9].set("sh_pat", 1)

        # vertical smoothing s and s(c) - s(c-2)
        program.move(base + 5, "alu_a", SRC_ALU)
        program.move(base + 5, "alu_b", reg(SOBEL_U))
        program[base + 5].set("alu_op", model.ALU["add"])
        program.write(base + 7, SOBEL_S, SRC_ALU)
        program.move(base + 7, "sh", SRC_ALU)
        program[base + 7].set("sh_pat", 14)
        program.move(base + 10, "alu_a", reg(SOBEL_S))
        program.move(base + 10, "alu_b", SRC_SHUFFLE)
        program[base + 10].set("alu_op", model.ALU["sub"])

        # Gx arrives by shuffling the difference one lane down
        program.move(base + 12, "sh", SRC_ALU)
        program[base + 12].set("sh_pat", 1)
        program.move(base + 15, "cor_x", SRC_SHUFFLE)

        # Gy = t(c-1) + 2 t(c) + t(c+1) on the MAC
        program.move(base + 9, "mac_a", SRC_SHUFFLE)
        program.move(base + 9, "mac_b", SRC_IMM)
        program.imm(base + 9, 1)
        program[base + 9].set("mac_op", 1)
        program.move(base + 10, "mac_a", reg(SOBEL_T))
        program.move(base + 10, "mac_b", SRC_IMM)
        program.imm(base + 10, 2)
        program[base + 10].set("mac_op", 2)
        program.move(base + 12, "mac_a", SRC_SHUFFLE)
        program.move(base + 12, "mac_b", SRC_IMM)
        program.imm(base + 12, 1)
        program[base + 12].set("mac_op", 2)

        # CORDIC, then magnitude and angle rows out
        program.move(base + 16, "cor_y", SRC_MAC)
        program[base + 16].set("cor_go", 1)
        program.move(base + 24, "st", SRC_MAG)
        program[base + 25].set("sm_op", SM_STORE_SEND)
        program[base + 25].set("sm_row", magnitude_row(g))
        program.move(base + 25, "st", SRC_ANG)
        program[base + 26].set("sm_op", SM_STORE_SEND)
        program[base + 26].set("sm_row", angle_row(g))
        if g == groups - 1:
            program[base + 26].set("so_last", 1)
    return waits, groups


def sobel_reference(image):
    """Gradient magnitude and angle of every interior row, columns wrapping at 16."""
    rows = len(image)
    out = []
    for r in range(1, rows - 1):
        up, mid, down = image[r - 1], image[r], image[r + 1]
        s = [up[c] + 2 * mid[c] + down[c] for c in range(16)]
        t = [down[c] - up[c] for c in range(16)]
        gx = [(s[(c + 1) % 16] - s[(c - 1) % 16]) & 0xFFFF for c in range(16)]
        gy = [(t[(c - 1) % 16] + 2 * t[c] + t[(c + 1) % 16]) & 0xFFFF for c in range(16)]
        pairs = [model.cordic(gx[c], gy[c]) for c in range(16)]
        out.append(([m for m, _ in pairs], [a for _, a in pairs]))
    return out
