LANES = 16
RF_DEPTH = 24
MASK16 = 0xFFFF

# SOURCE CODES
SRC_NONE = 0
SRC_RA = 1
SRC_RB = 2
SRC_IMM = 3
SRC_ALU = 4
SRC_MAC = 5
SRC_MAG = 6
SRC_ANG = 7
SRC_PIX0 = 8
SRC_PIX1 = 9
SRC_SHARED = 10
SRC_SHUFFLE = 11

# SHARED MEMORY OPERATIONS
SM_NONE = 0
SM_LOAD = 1
SM_STORE = 2
SM_STORE_SEND = 3
SM_SEND = 4
SM_WAIT = 5
SM_RELEASE = 6

# LOCAL MEMORY OPERATIONS
LM_NONE = 0
LM_LOAD = 1
LM_STORE16 = 2
LM_STORE32 = 3

# ALU OPCODES
ALU_NAMES = ["none", "add", "sub", "and", "or", "xor", "shl", "shr", "sra", "min", "max",
             "abs", "lt", "eq", "ltu", "absdiff"]
ALU = {name: code for code, name in enumerate(ALU_NAMES)}
COMPARES = (12, 13, 14)

# RESULT VISIBILITY IN BUNDLES
LATENCY = {"alu": 2, "mac": 4, "cordic": 8, "local": 3, "shared": 3, "shuffle": 3}

CORDIC_ATAN = [0x12E40, 0x09FB4, 0x05111, 0x028B1, 0x0145D, 0x00A2F, 0x00518, 0x0028C]
CORDIC_GAP = 4

# RING REGISTERS
RING_ID = 0x7A01
IDENTITY_PATTERNS = [0x3210, 0x7654, 0xBA98, 0xFEDC]


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(x, y):
    x = signed16(x)
    y = signed16(y)

    # fold
    xa = abs(x)
    ya = abs(y)
    q_xneg = x < 0
    q_yneg = y < 0
    q_swap = ya > xa
    if q_swap:
        xa, ya = ya, xa

    # iterate
    cx = xa * 16
    cy = ya * 16
    cz = 0
    for n in range(1, 9):
        dx = cx >> n
        dy = cy >> n
        if cy >= 0:
            cx, cy, cz = cx + dy, cy - dx, cz + CORDIC_ATAN[n - 1]
        else:
            cx, cy, cz = cx - dy, cy + dx, cz - CORDIC_ATAN[n - 1]
        cx = wrap(cx, 21)
        cy = wrap(cy, 21)
        cz = wrap(cz, 20)

    # gain
    r = cx % (1 << 20)
    ra = r - r // 8
    rb = ra - ra // 64
    rc = rb - rb // 512
    magnitude = rc // 16

    # angle restore
    a = (cz >> 4) % (1 << 16)
    a1 = 0 if (a >> 13) & 3 == 3 else a % (1 << 14)
    a2 = 0x4000 - a1 if q_swap else a1
    a3 = 0x8000 - a2 if q_xneg else a2
    a4 = (0x10000 - a3) % (1 << 16) if q_yneg else a3
    return magnitude, a4


def alu(op, a, b):
    """Returns (result, flag); flag is None for ops that set no flag."""
    a &= MASK16
    b &= MASK16
    sa = signed16(a)
    sb = signed16(b)
    amount = b & 15
    if op == 1:
        return (a + b) & MASK16, None
    if op == 2:
        return (a - b) & MASK16, None
    if op == 3:
        return a & b, None
    if op == 4:
        return a | b, None
    if op == 5:
        return a ^ b, None
    if op == 6:
        return (a << amount) & MASK16, None
    if op == 7:
        return a >> amount, None
    if op == 8:
        return (sa >> amount) & MASK16, None
    if op == 9:
        return min(sa, sb) & MASK16, None
    if op == 10:
        return max(sa, sb) & MASK16, None
    if op == 11:
        # abs saturates from release 1.1, so -32768 gives 0x7FFF and not 0x8000
        return min(abs(sa), 0x7FFF), None
    if op == 12:
        bit = int(sa < sb)
        return bit, bit
    if op == 13:
        bit = int(a == b)
        return bit, bit
    if op == 14:
        bit = int(a < b)
        return bit, bit
    if op == 15:
        # absdiff saturates from release 2.1, so a distance above 32767 gives 0x7FFF
        return min(abs(sa - sb), 0x7FFF), None
    raise ValueError("no ALU trigger")


def mac_readout(acc, shift, saturate):
    value = acc >> shift
    if saturate:
        return max(-32768, min(32767, value)) & MASK16
    return value & MASK16


def shuffle_source(pattern, lane, programmed):
    if pattern < 16:
        return (lane + pattern) % 16
    if pattern < 20:
        return lane ^ (1 << (pattern - 16))
    if pattern == 20:
        return 15 - lane
    if pattern == 21:
        return 0
    if pattern < 28:
        return lane
    register = programmed[4 * (pattern - 28) + lane // 4]
    return (register >> (4 * (lane % 4))) & 15


# BUNDLE FORMAT
FIELDS = [
    ("ra", 91, 5), ("rb", 86, 5), ("ws", 82, 4), ("wd", 77, 5), ("imm", 61, 16),
    ("alu_op", 57, 4), ("alu_a", 53, 4), ("alu_b", 49, 4), ("mac_op", 47, 2),
    ("mac_a", 43, 4), ("mac_b", 39, 4), ("cor_go", 38, 1), ("cor_x", 34, 4),
    ("cor_y", 30, 4), ("sh", 26, 4), ("st", 22, 4), ("lm_op", 20, 2), ("lm_pix", 19, 1),
    ("sm_op", 16, 3), ("sm_row", 7, 9), ("sh_pat", 2, 5), ("so_last", 1, 1),
]
FIELD_NAMES = [name for name, _, _ in FIELDS]


def encode(bundle):
    word = 0
    for name, low, width in FIELDS:
        value = bundle.get(name, 0)
        if value < 0 or value >> width:
            raise ValueError(f"field {name} out of range: {value}")
        word |= value << low
    return word


def decode(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}


class Config:
    def __init__(self):
        self.in_base = 0
        self.in_limit = 0xFF
        self.mac = 0
        self.patterns = list(IDENTITY_PATTERNS * 4)

    def copy(self):
        other = Config()
        other.in_base = self.in_base
        other.in_limit = self.in_limit
        other.mac = self.mac
        other.patterns = list(self.patterns)
        return other

    @property
    def mac_shift(self):
        return self.mac & 31

    @property
    def mac_saturate(self):
        return (self.mac >> 5) & 1


class Ring:
    """Ring node registers and flit rules."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.config = Config()

    def read(self, register):
        if register == 0x00:
            return RING_ID
        if register == 0x01:
            return self.config.in_base
        if register == 0x02:
            return self.config.in_limit
        if register == 0x03:
            return self.config.mac
        if 0x10 <= register <= 0x1F:
            return self.config.patterns[register - 0x10]
        return 0

    def write(self, register, data):
        if register == 0x01:
            self.config.in_base = data & 0x1FF
        elif register == 0x02:
            self.config.in_limit = data & 0x1FF
        elif register == 0x03:
            self.config.mac = data & 0x3F
        elif 0x10 <= register <= 0x1F:
            self.config.patterns[register - 0x10] = data & MASK16

    def flit(self, flit, core_in_reset=False):
        """Returns the flit that leaves one ring cycle later."""
        command = (flit >> 30) & 3
        hop = (flit >> 24) & 63
        register = (flit >> 16) & 0xFF
        data = flit & MASK16
        if hop:
            return (flit & ~(63 << 24)) | ((hop - 1) << 24)
        if command == 0:
            if core_in_reset and 0x01 <= register <= 0x1F:
                return (0 << 30) | (63 << 24) | (register << 16) | data
            self.write(register, data)
            return (2 << 30) | (63 << 24) | (register << 16) | data
        if command == 1:
            return (3 << 30) | (63 << 24) | (register << 16) | self.read(register)
        return (flit & ~(63 << 24)) | (63 << 24)


def make_flit(command, hop, register, data=0):
    return (command << 30) | (hop << 24) | (register << 16) | (data & MASK16)


class Lanes:
    """The core: sixteen lanes, local and shared memory, shuffle, streams and flags."""

    def __init__(self, config=None):
        self.bank = [[None] * RF_DEPTH for _ in range(LANES)]
        self.local = {}          # row -> [[pix0, pix1] per lane]
        self.shared = {}         # row -> [element per lane]
        self.beats = []          # (list of 16 elements, last)
        self.flags = []          # 16-bit words
        self.tiles = []          # list of tiles, each a list of (row data, last)
        self.config = (config or Config()).copy()
        self.bundle_index = 0
        self.next_tile = 0
        self.core_reset()

    # CORE RESET
    def core_reset(self, config=None):
        if config is not None:
            self.config = config.copy()
        self.results = {"alu": [0] * LANES, "mac": [0] * LANES, "mag": [0] * LANES,
                        "ang": [0] * LANES, "pix0": [0] * LANES, "pix1": [0] * LANES,
                        "shared": [0] * LANES, "shuffle": [0] * LANES}
        self.pending = []
        self.alu_a = [0] * LANES
        self.alu_b = [0] * LANES
        self.mac_a = [0] * LANES
        self.mac_b = [0] * LANES
        self.acc = [0] * LANES
        self.cor_x = [0] * LANES
        self.cor_y = [0] * LANES
        self.cordic_free_at = -CORDIC_GAP
        self.shuffle_source_reg = [0] * LANES
        self.store_reg = [0] * LANES
        self.step_count = 0

        # stream-in restarts at in_base with every row of the range free
        self.stream_pointer = self.config.in_base
        self.taken_tiles = []
        for row in self.stream_range():
            self.shared[row] = [None] * LANES

    def stream_range(self):
        return range(self.config.in_base, self.config.in_limit + 1)

    def add_tile(self, beats):
        self.tiles.append(list(beats))

    def invalidate_registers(self, indices):
        for lane in range(LANES):
            for index in indices:
                self.bank[lane][index] = None

    def invalidate_rows(self, local_rows=(), shared_rows=()):
        for row in local_rows:
            self.local.pop(row, None)
        for row in shared_rows:
            self.shared.pop(row, None)

    # SOURCES
    def read_bank(self, lane, index):
        return self.bank[lane][index] if index < RF_DEPTH else 0

    def source(self, code, lane, bundle, port_a, port_b):
        if code == SRC_RA:
            return port_a[lane]
        if code == SRC_RB:
            return port_b[lane]
        if code == SRC_IMM:
            return bundle["imm"]
        names = {SRC_ALU: "alu", SRC_MAC: "mac", SRC_MAG: "mag", SRC_ANG: "ang",
                 SRC_PIX0: "pix0", SRC_PIX1: "pix1", SRC_SHARED: "shared",
                 SRC_SHUFFLE: "shuffle"}
        if code in names:
            return self.results[names[code]][lane]
        return 0

    def land(self, after, names_values):
        self.pending.append((self.step_count + after, names_values))

    # ONE BUNDLE
    def step(self, bundle):
        if isinstance(bundle, int):
            bundle = decode(bundle)
        now = self.step_count

        # results that land before this bundle reads
        still = []
        for due, names_values in sorted(self.pending, key=lambda item: item[0]):
            if due <= now:
                for name, values in names_values:
                    self.results[name] = list(values)
            else:
                still.append((due, names_values))
        self.pending = still

        # reads
        port_a = [self.read_bank(lane, bundle["ra"]) for lane in range(LANES)]
        port_b = [self.read_bank(lane, bundle["rb"]) for lane in range(LANES)]

        def src(code, lane):
            return self.source(code, lane, bundle, port_a, port_b)

        write_values = None
        if bundle["ws"]:
            write_values = [src(bundle["ws"], lane) for lane in range(LANES)]
        old_store = list(self.store_reg)

        # operand moves
        for lane in range(LANES):
            if bundle["alu_a"]:
                self.alu_a[lane] = src(bundle["alu_a"], lane)
            if bundle["alu_b"]:
                self.alu_b[lane] = src(bundle["alu_b"], lane)
            if bundle["mac_a"]:
                self.mac_a[lane] = src(bundle["mac_a"], lane)
            if bundle["mac_b"]:
                self.mac_b[lane] = src(bundle["mac_b"], lane)
            if bundle["cor_x"]:
                self.cor_x[lane] = src(bundle["cor_x"], lane)
            if bundle["cor_y"]:
                self.cor_y[lane] = src(bundle["cor_y"], lane)
            if bundle["st"]:
                self.store_reg[lane] = src(bundle["st"], lane)
            if bundle["sh"]:
                self.shuffle_source_reg[lane] = src(bundle["sh"], lane)

        # ALU
        if bundle["alu_op"]:
            results = []
            flag_word = 0
            undefined = False
            for lane in range(LANES):
                a, b = self.alu_a[lane], self.alu_b[lane]
                if a is None or b is None:
                    results.append(None)
                    undefined = True
                    continue
                value, flag = alu(bundle["alu_op"], a, b)
                results.append(value)
                if flag:
                    flag_word |= 1 << lane
            self.land(LATENCY["alu"], [("alu", results)])
            if bundle["alu_op"] in COMPARES:
                self.flags.append(None if undefined else flag_word)

        # MAC
        if bundle["mac_op"]:
            readout = []
            for lane in range(LANES):
                a, b, acc = self.mac_a[lane], self.mac_b[lane], self.acc[lane]
                if a is None or b is None or (acc is None and bundle["mac_op"] != 1):
                    self.acc[lane] = None
                    readout.append(None)
                    continue
                product = signed16(a) * signed16(b)
                if bundle["mac_op"] == 1:
                    acc = product
                elif bundle["mac_op"] == 2:
                    acc = acc + product
                else:
                    acc = acc - product
                acc = wrap(acc, 40)
                self.acc[lane] = acc
                readout.append(mac_readout(acc, self.config.mac_shift, self.config.mac_saturate))
            self.land(LATENCY["mac"], [("mac", readout)])

        # CORDIC
        if bundle["cor_go"] and now >= self.cordic_free_at:
            self.cordic_free_at = now + CORDIC_GAP
            magnitudes = []
            angles = []
            for lane in range(LANES):
                x, y = self.cor_x[lane], self.cor_y[lane]
                if x is None or y is None:
                    magnitudes.append(None)
                    angles.append(None)
                    continue
                magnitude, angle = cordic(x, y)
                magnitudes.append(magnitude)
                angles.append(angle)
            self.land(LATENCY["cordic"], [("mag", magnitudes), ("ang", angles)])

        # shuffle
        if bundle["sh"]:
            moved = [self.shuffle_source_reg[shuffle_source(bundle["sh_pat"], lane,
                                                            self.config.patterns)]
                     for lane in range(LANES)]
            self.land(LATENCY["shuffle"], [("shuffle", moved)])

        # local memory
        row = bundle["imm"] & 0x1FF
        if bundle["lm_op"] == LM_LOAD:
            stored = self.local.get(row)
            pix0 = [stored[lane][0] if stored else None for lane in range(LANES)]
            pix1 = [stored[lane][1] if stored else None for lane in range(LANES)]
            self.land(LATENCY["local"], [("pix0", pix0), ("pix1", pix1)])
        elif bundle["lm_op"] in (LM_STORE16, LM_STORE32):
            stored = self.local.setdefault(row, [[None, None] for _ in range(LANES)])
            for lane in range(LANES):
                if bundle["lm_op"] == LM_STORE16:
                    stored[lane][bundle["lm_pix"]] = port_a[lane]
                else:
                    stored[lane][0] = port_a[lane]
                    stored[lane][1] = port_b[lane]

        # shared memory and streams
        self.shared_op(bundle, old_store)

        # write move
        if write_values is not None and bundle["wd"] < RF_DEPTH:
            for lane in range(LANES):
                self.bank[lane][bundle["wd"]] = write_values[lane]

        self.step_count += 1
        self.bundle_index += 1

    def shared_op(self, bundle, old_store):
        op = bundle["sm_op"]
        row = bundle["sm_row"]
        if op == SM_LOAD:
            data = self.shared.get(row, [None] * LANES)
            self.land(LATENCY["shared"], [("shared", list(data))])
        if op in (SM_STORE, SM_STORE_SEND):
            self.shared[row] = [None if value is None else value & MASK16 for value in old_store]
        if op in (SM_STORE_SEND, SM_SEND):
            data = self.shared.get(row, [None] * LANES)
            self.beats.append((list(data), bundle["so_last"]))
        if op == SM_WAIT:
            if self.next_tile >= len(self.tiles):
                raise RuntimeError("wait tile with no tile left in the stream")
            tile = self.tiles[self.next_tile]
            self.next_tile += 1
            rows = []
            for data, _ in tile:
                self.shared[self.stream_pointer] = list(data)
                rows.append(self.stream_pointer)
                self.stream_pointer = (self.config.in_base if self.stream_pointer >= self.config.in_limit
                                       else self.stream_pointer + 1)
            self.taken_tiles.append(rows)
        if op == SM_RELEASE and self.taken_tiles:
            for released in self.taken_tiles.pop(0):
                self.shared[released] = [None] * LANES


def pack_row(values):
    word = 0
    for lane, value in enumerate(values):
        if value is None:
            raise ValueError(f"undefined element in lane {lane}")
        word |= (value & MASK16) << (16 * lane)
    return word


def unpack_row(word):
    return [(word >> (16 * lane)) & MASK16 for lane in range(LANES)]
