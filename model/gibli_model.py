"""Bit-exact, register-level model of the tile cpr_tile and the block gibli_cpr."""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from sine_table import sincos  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT / "rtl" / "cpr_pkg.sv"


def read_package(path=PACKAGE_PATH):
    text = pathlib.Path(path).read_text()
    values = {}
    declaration = r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);"
    for name, expression in re.findall(declaration, text):
        literal = re.fullmatch(r"\s*(?:\d+'[dD])?(\d+)\s*", expression)
        if literal:
            values[name] = int(literal.group(1))
    required = [
        "TEST_ANGLES", "SLOTS", "SYMBOL_BITS", "PHASE_BITS", "TRIG_BITS", "PD_BITS",
        "DIST_BITS", "LOOP_BITS", "KP_BASE", "KI_BASE", "KP_SEL_BITS", "KI_SEL_BITS", "KP_SEL_RESET", "KI_SEL_RESET",
        "SPACING_RESET", "DRAIN_CYCLES", "CORNER_RING", "CORNER_LEVEL",
    ]
    missing = [name for name in required if name not in values]
    if missing:
        raise RuntimeError(f"{path}: cannot read {', '.join(missing)}")
    if not 3 <= values["TEST_ANGLES"] <= 6:
        raise RuntimeError(f"{path}: TEST_ANGLES {values['TEST_ANGLES']} outside 3 to 6")
    return values


PACKAGE = read_package()
TEST_ANGLES = PACKAGE["TEST_ANGLES"]
ZERO_INDEX = TEST_ANGLES // 2
OFFSET_MAGNITUDES = max(ZERO_INDEX, TEST_ANGLES - 1 - ZERO_INDEX)
SLOTS = PACKAGE["SLOTS"]
TRIG_BITS = PACKAGE["TRIG_BITS"]
PD_BITS = PACKAGE["PD_BITS"]
DIST_BITS = PACKAGE["DIST_BITS"]
KP_BASE = PACKAGE["KP_BASE"]
KI_BASE = PACKAGE["KI_BASE"]
KP_SEL_RESET = PACKAGE["KP_SEL_RESET"]
KP_SEL_MASK = (1 << PACKAGE["KP_SEL_BITS"]) - 1
KI_SEL_MASK = (1 << PACKAGE["KI_SEL_BITS"]) - 1
KI_SEL_RESET = PACKAGE["KI_SEL_RESET"]
SPACING_RESET = PACKAGE["SPACING_RESET"]
DRAIN_CYCLES = PACKAGE["DRAIN_CYCLES"]
CORNER_RING = PACKAGE["CORNER_RING"]
CORNER_LEVEL = PACKAGE["CORNER_LEVEL"]
LOOP_MASK = (1 << PACKAGE["LOOP_BITS"]) - 1
PHASE_MASK = (1 << PACKAGE["PHASE_BITS"]) - 1

OFFSET_INDEX = [k - ZERO_INDEX for k in range(TEST_ANGLES)]
SEARCH_ORDER = sorted(range(TEST_ANGLES), key=lambda k: (abs(OFFSET_INDEX[k]), k))

LEVELS = (-70, -50, -30, -10, 10, 30, 50, 70)

ADDRESS_CTRL = 0x00
ADDRESS_LOOP_GAIN = 0x01
ADDRESS_SEARCH_SPACING = 0x02
ADDRESS_RESTART = 0x03
RESET_CONFIG = (1, KP_SEL_RESET, KI_SEL_RESET, SPACING_RESET)


def rnd(value, shift):
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift


def sat8(value):
    if value > 127:
        return 127
    if value < -128:
        return -128
    return value


def round_sat8(value):
    return sat8((value + 256 - (value < 0)) >> 9)


def rotate(a_i, a_q, cos_value, sin_value):
    return (round_sat8(a_i * cos_value + a_q * sin_value),
            round_sat8(a_q * cos_value - a_i * sin_value))


def slice_level(value):
    if value >= 60:
        return 70
    if value < -60:
        return -70
    return (value + 80) // 20 * 20 - 70


def detector_levels(y_i, y_q, d_i, d_q):
    """Levels of the phase detector: a symbol outside the corner ring takes the corner of its quadrant."""
    if y_i * y_i + y_q * y_q >= CORNER_RING:
        return (-CORNER_LEVEL if y_i < 0 else CORNER_LEVEL, -CORNER_LEVEL if y_q < 0 else CORNER_LEVEL)
    return d_i // 10, d_q // 10


def phase_detector(y_i, y_q, d_i, d_q):
    level_i, level_q = detector_levels(y_i, y_q, d_i, d_q)
    return y_q * level_i - y_i * level_q


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


SLICE = {value: slice_level(value) for value in range(-128, 128)}
DIST_TERM = {value: max(-31, min(31, value - slice_level(value))) ** 2 for value in range(-128, 128)}


def choice_of(index, spacing):
    offset = OFFSET_INDEX[index]
    if offset == 0:
        return 511, 0
    cos_value, sin_value = sincos(abs(offset) * spacing & PHASE_MASK)
    return (cos_value, -sin_value) if offset < 0 else (cos_value, sin_value)


class Tile:
    """One cpr_tile, stepped one rising edge at a time at its own ports."""

    def __init__(self):
        # ungated root branch, unknown (None) until first clocked
        self.gate_enable = None
        self.reset = None
        self.defined = False

        # input registers
        self.theta = 0
        self.symbol = (0, 0, 0, 0)
        self.trig = (0, 0)
        self.offsets = ((0,) * OFFSET_MAGNITUDES, (0,) * OFFSET_MAGNITUDES)
        self.choice = (0, 0)

        # pipeline stages, None while the valid of the stage is low
        self.products = None
        self.derotated = None
        self.decision = None
        self.rotator = None
        self.terms = None
        self.hold = [None] * 15
        self.final = None

        # output registers
        self.pd = (0, 0)
        self.dist = (0,) * TEST_ANGLES
        self.err = (0, 0, 0, 0)
        self.dm = (0, 0, 0, 0)

    def edge(self, rst_n, clk_en, in_valid, symbol, theta, off_cos, off_sin, choice_cos, choice_sin):
        gate_open = self.gate_enable is not False or self.reset is True
        in_reset = self.reset is True
        self.gate_enable = bool(clk_en)
        self.reset = not rst_n
        if not gate_open:
            return
        if in_reset:
            self.reset_edge(theta, symbol, off_cos, off_sin, choice_cos, choice_sin)
            return

        # corrected symbol, edge 16
        p = self.final
        if p is None:
            self.dm = (0, 0, 0, 0)
        else:
            self.dm = (round_sat8(p[0] + p[1]), round_sat8(p[2] - p[3]),
                       round_sat8(p[4] + p[5]), round_sat8(p[6] - p[7]))

        # final rotation products, edge 15
        y = self.hold[14]
        if y is None:
            self.final = None
        else:
            cos_value, sin_value = self.choice
            self.final = (y[0] * cos_value, y[1] * sin_value, y[1] * cos_value, y[0] * sin_value,
                          y[2] * cos_value, y[3] * sin_value, y[3] * cos_value, y[2] * sin_value)

        # hold line, edges 3 to 14
        self.hold.pop()
        self.hold.insert(3, None if self.derotated is None else self.derotated[0])

        # distances, edge 6
        terms = self.terms
        self.dist = (0,) * TEST_ANGLES if terms is None else tuple(sum(group) for group in terms)

        # sliced candidates and error output, edge 5
        stage = self.rotator
        if stage is None:
            self.terms = None
            self.err = (0, 0, 0, 0)
        else:
            p, candidates = stage
            self.terms = [(DIST_TERM[a], DIST_TERM[b], DIST_TERM[c], DIST_TERM[d]) for a, b, c, d in candidates]
            self.err = (round_sat8(p[0] - p[1]), round_sat8(p[2] + p[3]),
                        round_sat8(p[4] - p[5]), round_sat8(p[6] + p[7]))

        # phase detector, error products and candidates, edge 4
        stage = self.decision
        if stage is None:
            self.rotator = None
            self.pd = (0, 0)
        else:
            y, d, e, (c, s), products = stage
            self.pd = (phase_detector(y[0], y[1], d[0], d[1]),
                       phase_detector(y[2], y[3], d[2], d[3]))
            error_products = (e[0] * c, e[1] * s, e[1] * c, e[0] * s,
                              e[2] * c, e[3] * s, e[3] * c, e[2] * s)
            candidates = []
            for offset in OFFSET_INDEX:
                if offset == 0:
                    candidates.append(y)
                    continue
                p = products[abs(offset) - 1]
                if offset > 0:
                    candidates.append((round_sat8(p[0] + p[1]), round_sat8(p[2] - p[3]),
                                       round_sat8(p[4] + p[5]), round_sat8(p[6] - p[7])))
                else:
                    candidates.append((round_sat8(p[0] - p[1]), round_sat8(p[2] + p[3]),
                                       round_sat8(p[4] - p[5]), round_sat8(p[6] + p[7])))
            self.rotator = (error_products, candidates)

        # slicer and candidate products, edge 3
        stage = self.derotated
        if stage is None:
            self.decision = None
        else:
            y, trig = stage
            d = (SLICE[y[0]], SLICE[y[1]], SLICE[y[2]], SLICE[y[3]])
            e = (y[0] - d[0], y[1] - d[1], y[2] - d[2], y[3] - d[3])
            products = []
            for c, s in zip(*self.offsets):
                products.append((y[0] * c, y[1] * s, y[1] * c, y[0] * s,
                                 y[2] * c, y[3] * s, y[3] * c, y[2] * s))
            self.decision = (y, d, e, trig, products)

        # derotation, edge 2
        stage = self.products
        if stage is None:
            self.derotated = None
        else:
            p, trig = stage
            self.derotated = ((round_sat8(p[0] + p[1]), round_sat8(p[2] - p[3]),
                               round_sat8(p[4] + p[5]), round_sat8(p[6] - p[7])), trig)

        # derotator products and valid, edge 1
        if in_valid:
            x = self.symbol
            c, s = self.trig
            self.products = ((x[0] * c, x[1] * s, x[1] * c, x[0] * s,
                              x[2] * c, x[3] * s, x[3] * c, x[2] * s), self.trig)
        else:
            self.products = None

        self.capture(theta, symbol, off_cos, off_sin, choice_cos, choice_sin)

    def capture(self, theta, symbol, off_cos, off_sin, choice_cos, choice_sin):
        # input registers have no reset, sine and cosine follow theta
        self.trig = sincos(self.theta)
        self.theta = theta
        self.symbol = tuple(symbol)
        self.offsets = (tuple(off_cos), tuple(off_sin))
        self.choice = (choice_cos, choice_sin)

    def reset_edge(self, theta, symbol, off_cos, off_sin, choice_cos, choice_sin):
        self.defined = True
        self.products = None
        self.derotated = None
        self.decision = None
        self.rotator = None
        self.terms = None
        self.hold = [None] * 15
        self.final = None
        self.pd = (0, 0)
        self.dist = (0,) * TEST_ANGLES
        self.err = (0, 0, 0, 0)
        self.dm = (0, 0, 0, 0)
        self.capture(theta, symbol, off_cos, off_sin, choice_cos, choice_sin)


class Block:
    """The block gibli_cpr: 16 tiles and the top's control, configuration, loop, offsets and search."""

    def __init__(self):
        self.tiles = [Tile() for _ in range(SLOTS)]
        self.ports = [None] * SLOTS

        # control, unknown (None) until first clocked
        self.rst_q1 = None
        self.rst_q2 = None
        self.defined = False
        self.valid_q1 = 0
        self.valid_line = [0] * 17
        self.en_d1 = 1
        self.en_d2 = 1
        self.drain = DRAIN_CYCLES
        self.gate_q1 = None

        # configuration
        self.south = (0, 0, 0)
        self.north = (0, 0, 0)
        self.count = 0
        self.packet = (0, 0, 0, 0)
        self.shadow = RESET_CONFIG
        self.active = RESET_CONFIG
        self.shadow_hold = 0
        self.hold = 0
        self.shadow_restart = 0
        self.sync_commit = 0
        self.requested = 1

        # loop
        self.pd_regs = [0] * (2 * SLOTS)
        self.pd_partial = [0] * 4
        self.loop_sum = 0
        self.phase = 0
        self.frequency = 0
        self.theta = [0] * SLOTS

        # offsets
        self.offsets = ((0,) * OFFSET_MAGNITUDES, (0,) * OFFSET_MAGNITUDES)

        # search
        self.dist_regs = [(0,) * TEST_ANGLES] * SLOTS
        self.dist_partial = [(0,) * TEST_ANGLES] * 4
        self.block_sum = (0,) * TEST_ANGLES
        self.block_delayed = [(0,) * TEST_ANGLES] * 2
        self.window = (0,) * TEST_ANGLES
        self.selected = ZERO_INDEX
        self.spacing_line = [SPACING_RESET] * 12
        self.choice = (511, 0)

    @property
    def err_valid(self):
        return self.valid_line[5]

    @property
    def dm_valid(self):
        return self.valid_line[16]

    @property
    def sync_out(self):
        return self.north[2]

    @property
    def cfg_out(self):
        return self.north[:2]

    def edge(self, rst_n, eq_valid, symbols, cfg_in_valid, cfg_in_data, sync_in, cfg_id):
        in_reset = self.rst_q2 is True
        enable, kp_sel, ki_sel, spacing = self.active
        hold = self.hold
        shadow = self.shadow
        shadow_hold = self.shadow_hold
        restart_commit = bool(self.sync_commit and self.shadow_restart)
        south_valid, south_data, south_sync = self.south
        valid_q1 = self.valid_q1

        # tiles, driven from the top's registers before this edge
        tile_rst_n = self.rst_q1 is not True
        clk_en = self.gate_q1 is not False
        off_cos, off_sin = self.offsets
        choice_cos, choice_sin = self.choice
        pd_values = []
        dist_values = []
        for slot, tile in enumerate(self.tiles):
            pd_values.extend(tile.pd)
            dist_values.append(tile.dist)
            ports = (tile_rst_n, clk_en, valid_q1, symbols[slot], self.theta[slot],
                     off_cos, off_sin, choice_cos, choice_sin)
            self.ports[slot] = ports
            tile.edge(*ports)

        # ungated registers
        # an enable requested during a drain waits for its end
        request = shadow[0] if self.sync_commit else self.requested
        enable_commit = bool(request and not enable and self.drain == 0 and not in_reset)
        gate_open = self.rst_q1 is not False or bool(enable) or self.drain != 0 or enable_commit
        self.gate_q1 = gate_open
        self.valid_q1 = int(bool(eq_valid) and bool(self.en_d2))
        self.offsets = tuple(zip(*(sincos(m * spacing & PHASE_MASK) for m in range(1, OFFSET_MAGNITUDES + 1))))
        self.rst_q2 = self.rst_q1
        self.rst_q1 = not rst_n
        north = (south_valid, south_data if south_valid else 0, south_sync)
        self.south = (int(bool(cfg_in_valid)), cfg_in_data & 0xFF, int(bool(sync_in)))
        if in_reset:
            self.reset_edge(south_valid)
            return

        # control
        self.valid_line = [0, valid_q1] + self.valid_line[1:16]
        self.en_d2 = self.en_d1
        self.en_d1 = enable
        self.drain = DRAIN_CYCLES if enable else max(self.drain - 1, 0)

        # configuration
        self.north = north
        if self.sync_commit:
            self.requested = shadow[0]
            self.active = (int(bool(shadow[0]) and (bool(enable) or enable_commit)),) + shadow[1:]
            self.hold = shadow_hold
            self.shadow_restart = 0
        elif enable_commit:
            self.active = (1,) + self.active[1:]
        self.sync_commit = south_sync
        if south_valid:
            if self.count < 4:
                packet = list(self.packet)
                packet[self.count] = south_data
                self.packet = tuple(packet)
            self.count = min(self.count + 1, 5)
        else:
            if self.count == 4:
                self.shadow, self.shadow_hold = write_register(shadow, shadow_hold, self.packet, cfg_id)
                self.shadow_restart = write_restart(self.shadow_restart, self.packet, cfg_id)
            self.count = 0

        # loop
        phase = self.phase
        frequency = signed(self.frequency, 32)
        self.theta = [((phase + slot * frequency + 0x8000) & LOOP_MASK) >> 16 for slot in range(SLOTS)]
        loop_sum = self.loop_sum

        # a restart committed while the datapath clock is stopped leaves φ and f,
        # which an enable or a reset clears before they are used again
        if enable_commit or restart_commit and gate_open:
            self.phase = 0
            self.frequency = 0
        else:
            proportional = loop_sum << (16 - KP_BASE - kp_sel)
            integral = rnd(loop_sum << 16, KI_BASE + ki_sel)
            self.phase = (phase + 16 * frequency + proportional) & LOOP_MASK
            # a hold committed at this edge acts from the next one, as the gains do
            if not hold:
                self.frequency = (frequency + integral) & LOOP_MASK
        self.loop_sum = sum(self.pd_partial)
        pd_regs = self.pd_regs
        self.pd_partial = [sum(pd_regs[8 * group:8 * group + 8]) for group in range(4)]
        self.pd_regs = pd_values

        # search
        window = self.window
        self.choice = choice_of(self.selected, self.spacing_line[-1])
        self.selected = min(SEARCH_ORDER, key=lambda k: window[k])
        self.spacing_line = [spacing] + self.spacing_line[:-1]
        self.window = tuple(map(sum, zip(self.block_sum, *self.block_delayed)))
        self.block_delayed = [self.block_sum, self.block_delayed[0]]
        self.block_sum = tuple(map(sum, zip(*self.dist_partial)))
        dist_regs = self.dist_regs
        self.dist_partial = [tuple(map(sum, zip(*dist_regs[4 * group:4 * group + 4]))) for group in range(4)]
        self.dist_regs = dist_values

    def reset_edge(self, south_valid):
        self.defined = True
        self.valid_line = [0] * 17
        self.en_d1 = 1
        self.en_d2 = 1
        self.drain = DRAIN_CYCLES
        self.north = (0, 0, 0)
        self.count = 5 if south_valid else 0
        self.packet = (0, 0, 0, 0)
        self.shadow = RESET_CONFIG
        self.active = RESET_CONFIG
        self.shadow_hold = 0
        self.hold = 0
        self.shadow_restart = 0
        self.sync_commit = 0
        self.requested = 1
        self.pd_regs = [0] * (2 * SLOTS)
        self.pd_partial = [0] * 4
        self.loop_sum = 0
        self.phase = 0
        self.frequency = 0
        self.theta = [0] * SLOTS
        self.dist_regs = [(0,) * TEST_ANGLES] * SLOTS
        self.dist_partial = [(0,) * TEST_ANGLES] * 4
        self.block_sum = (0,) * TEST_ANGLES
        self.block_delayed = [(0,) * TEST_ANGLES] * 2
        self.window = (0,) * TEST_ANGLES
        self.selected = ZERO_INDEX
        self.spacing_line = [SPACING_RESET] * 12
        self.choice = (511, 0)


def addressed(packet, cfg_id):
    header = packet[0]
    return bool(header >> 7 or (header & 3) == cfg_id)


def write_register(shadow, hold, packet, cfg_id):
    header, address, data_high, data_low = packet
    if not addressed(packet, cfg_id):
        return shadow, hold
    data = data_high << 8 | data_low
    enable, kp_sel, ki_sel, spacing = shadow
    if address == ADDRESS_CTRL:
        return (data & 1, kp_sel, ki_sel, spacing), data >> 1 & 1
    if address == ADDRESS_LOOP_GAIN:
        return (enable, data & KP_SEL_MASK, data >> 8 & KI_SEL_MASK, spacing), hold
    if address == ADDRESS_SEARCH_SPACING:
        return (enable, kp_sel, ki_sel, data & 0xFFF), hold
    return shadow, hold


def write_restart(restart, packet, cfg_id):
    if addressed(packet, cfg_id) and packet[1] == ADDRESS_RESTART:
        return packet[3] & 1
    return restart
