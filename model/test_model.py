import math
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gibli_model as model  # noqa: E402
from sine_table import TABLE, sincos  # noqa: E402


def exact_round(numerator, denominator):
    quotient = abs(numerator) * 2 + denominator
    magnitude = quotient // (2 * denominator)
    return magnitude if numerator >= 0 else -magnitude


def quantize(value):
    return max(-128, min(127, int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)))


def test_rnd_ties_away_from_zero():
    assert [model.rnd(value, 1) for value in (-3, -2, -1, 0, 1, 2, 3)] == [-2, -1, -1, 0, 1, 1, 2]
    assert model.rnd(256, 9) == 1
    assert model.rnd(-256, 9) == -1
    assert model.rnd(255, 9) == 0
    assert model.rnd(-255, 9) == 0
    for value in range(-5000, 5000):
        assert model.rnd(value, 9) == exact_round(value, 512)


def test_sat8_and_rounded_products():
    assert [model.sat8(value) for value in (-1000, -129, -128, 0, 127, 128, 1000)] == [-128, -128, -128, 0, 127, 127, 127]
    rng = random.Random(1)
    for _ in range(20000):
        value = rng.randint(-(1 << 18), 1 << 18)
        assert model.round_sat8(value) == model.sat8(model.rnd(value, 9))


def test_sincos_table_and_quadrants():
    assert TABLE[0] == 0
    assert TABLE[256] == 511
    assert sincos(0) == (511, 0)
    for phase in range(0, 1 << 16, 5):
        cos_value, sin_value = sincos(phase)
        assert sincos(phase + 16384 & 0xFFFF) == (-sin_value, cos_value)
        assert sincos(phase + 32768 & 0xFFFF) == (-cos_value, -sin_value)
        assert sincos(-phase & 0xFFFF) == (cos_value, -sin_value) or (phase + 32) % 64 == 0
        angle = 2 * math.pi * phase / 65536
        assert abs(cos_value - 511 * math.cos(angle)) < 2.6
        assert abs(sin_value - 511 * math.sin(angle)) < 2.6


def test_slicer_thresholds():
    boundaries = {127: 70, 60: 70, 59: 50, 40: 50, 39: 30, 20: 30, 19: 10, 0: 10, -1: -10, -20: -10,
                  -21: -30, -40: -30, -41: -50, -60: -50, -61: -70, -128: -70}
    for value, level in boundaries.items():
        assert model.slice_level(value) == level
    errors = [value - model.slice_level(value) for value in range(-128, 128)]
    assert (min(errors), max(errors)) == (-58, 57)


def feed(block, stream, cfg_id=1, syncs=()):
    idle = [(0, 0, 0, 0)] * model.SLOTS
    for row in range(1, 9):
        block.edge(int(row > 4), 0, idle, 0, 0, 0, cfg_id)
    for index, byte in enumerate(stream):
        valid = byte is not None
        block.edge(1, 0, idle, valid, byte or 0, index in syncs, cfg_id)
    for _ in range(3):
        block.edge(1, 0, idle, 0, 0, 0, cfg_id)


def test_packet_framing():
    spacing = model.ADDRESS_SEARCH_SPACING

    def after(stream, syncs=()):
        block = model.Block()
        feed(block, stream, syncs=syncs)
        return block.shadow[3], block.active[3]

    taken = [1, spacing, 0x01, 0x2C, None]
    assert after(taken) == (300, model.SPACING_RESET)
    assert after(taken + [None, None] + [None], syncs={6}) == (300, 300)
    assert after([0x80 | 2, spacing, 0x00, 0x40, None]) == (64, model.SPACING_RESET)
    assert after([2, spacing, 0x00, 0x40, None]) == (model.SPACING_RESET, model.SPACING_RESET)
    assert after([1, spacing, 0x01, None]) == (model.SPACING_RESET, model.SPACING_RESET)
    assert after(taken[:4] + [0x00, None]) == (model.SPACING_RESET, model.SPACING_RESET)
    assert after([1, 0x03, 0x01, 0x2C, None]) == (model.SPACING_RESET, model.SPACING_RESET)

    # a sync in the idle cycle that completes a packet takes it, one beside its fourth byte does not
    assert after(taken, syncs={4}) == (300, 300)
    assert after(taken, syncs={3}) == (300, model.SPACING_RESET)


def test_run_cut_by_reset_is_not_taken():
    idle = [(0, 0, 0, 0)] * model.SLOTS
    packet = [1, model.ADDRESS_SEARCH_SPACING, 0x01, 0x2C]
    for first in range(-3, 3):
        for length in (4, 5):
            run = ([0x81] + packet)[-length:]
            block = model.Block()
            for row in range(-8, 12):
                index = row - first
                valid = 0 <= index < length
                block.edge(int(row >= 0), 0, idle, valid, run[index] if valid else 0, 0, 1)
            taken = block.shadow[3] == 300
            assert taken == (first >= 1 and length == 4), (first, length)


def test_noiseless_phase_sweep_has_no_decision_error():
    points = [(i, q) for i in model.LEVELS for q in model.LEVELS]
    for step in range(0, 720):
        turn = step / 720 + 1 / 1440
        phase = round(turn * 65536) & 0xFFFF
        cos_value, sin_value = sincos(phase)
        angle = 2 * math.pi * turn
        for real, imag in points:
            x_i = quantize(real * math.cos(angle) - imag * math.sin(angle))
            x_q = quantize(real * math.sin(angle) + imag * math.cos(angle))
            y_i, y_q = model.rotate(x_i, x_q, cos_value, sin_value)
            assert (model.slice_level(y_i), model.slice_level(y_q)) == (real, imag), (step, real, imag)


def reference_tile_outputs(ports, row):
    """Outputs after edge row, from the ports of rows 1 on (ports[k] of row k) and the specified latencies."""
    outputs = {"pd": (0, 0), "dist": (0,) * model.TEST_ANGLES, "err": (0, 0, 0, 0), "dm": (0, 0, 0, 0)}

    def derotated(edge):
        if edge < 2 or not ports[edge + 1][2] or not ports[edge][0]:
            return None
        cos_value, sin_value = sincos(ports[edge - 1][4])
        x = ports[edge][3]
        y = model.rotate(x[0], x[1], cos_value, sin_value) + model.rotate(x[2], x[3], cos_value, sin_value)
        return y, cos_value, sin_value

    found = derotated(row - 4)
    if found:
        y = found[0]
        d = [model.slice_level(value) for value in y]
        outputs["pd"] = (y[1] * (d[0] // 10) - y[0] * (d[1] // 10), y[3] * (d[2] // 10) - y[2] * (d[3] // 10))
    found = derotated(row - 5)
    if found:
        y, c, s = found
        e = [value - model.slice_level(value) for value in y]
        outputs["err"] = model.rotate(e[0], e[1], c, -s) + model.rotate(e[2], e[3], c, -s)
    found = derotated(row - 6)
    if found:
        y = found[0]
        off_cos, off_sin = ports[row - 6 + 2][5], ports[row - 6 + 2][6]
        distances = []
        for k in range(model.TEST_ANGLES):
            j = k - model.ZERO_INDEX
            if j == 0:
                candidate = y
            else:
                cos_value = off_cos[abs(j) - 1]
                sin_value = off_sin[abs(j) - 1] * (1 if j > 0 else -1)
                candidate = (model.rotate(y[0], y[1], cos_value, sin_value)
                             + model.rotate(y[2], y[3], cos_value, sin_value))
            distances.append(sum(max(-31, min(31, value - model.slice_level(value))) ** 2 for value in candidate))
        outputs["dist"] = tuple(distances)
    found = derotated(row - 16)
    if found:
        y = found[0]
        choice_cos, choice_sin = ports[row - 16 + 14][7], ports[row - 16 + 14][8]
        outputs["dm"] = (model.rotate(y[0], y[1], choice_cos, choice_sin)
                         + model.rotate(y[2], y[3], choice_cos, choice_sin))
    return outputs


def test_tile_latencies_match_the_specification():
    rng = random.Random(5)
    ports = []
    for row in range(1, 400):
        symbol = tuple(rng.randint(-128, 127) for _ in range(4))
        off_cos = tuple(rng.randint(-511, 511) for _ in range(model.OFFSET_MAGNITUDES))
        off_sin = tuple(rng.randint(-511, 511) for _ in range(model.OFFSET_MAGNITUDES))
        ports.append((int(row > 4), 1, int(rng.random() < 0.7), symbol, rng.randint(0, 0xFFFF), off_cos, off_sin,
                      rng.randint(-511, 511), rng.randint(-511, 511)))
    tile = model.Tile()
    for row, row_ports in enumerate(ports, start=1):
        tile.edge(*row_ports)
        if row < 24:
            continue

        expected = reference_tile_outputs([None] + ports, row)
        assert (tile.pd, tile.dist, tile.err, tile.dm) == (expected["pd"], expected["dist"], expected["err"],
                                                           expected["dm"]), row


def run_block(rows, symbols, syncs=(), packets=()):
    block = model.Block()
    cfg = {}
    for start, data in packets:
        for offset, byte in enumerate(data):
            cfg[start + offset] = byte
    trace = []
    for row in range(1, rows + 1):
        tiles_before = [(tile.pd, tile.dist) for tile in block.tiles]
        block.edge(int(row > 4), int(row >= 5), symbols(row), row in cfg, cfg.get(row, 0), row in syncs, 0)
        trace.append({
            "pd": [tile.pd for tile in block.tiles], "dist": [tile.dist for tile in block.tiles],
            "phase": block.phase, "frequency": model.signed(block.frequency, 32), "theta": list(block.theta),
            "selected": block.selected, "choice": block.choice, "active": block.active,
            "err_valid": block.err_valid, "dm_valid": block.dm_valid, "before": tiles_before,
        })
    return trace


def channel_symbols(seed, degrees_per_cycle):
    rng = random.Random(seed)
    cache = {}

    def symbols(row):
        if row not in cache:
            angle = math.radians(degrees_per_cycle * row + 3.0)
            values = []
            for _ in range(model.SLOTS):
                point = [rng.choice(model.LEVELS) for _ in range(4)]
                values.append((quantize(point[0] * math.cos(angle) - point[1] * math.sin(angle) + rng.gauss(0, 3)),
                               quantize(point[0] * math.sin(angle) + point[1] * math.cos(angle) + rng.gauss(0, 3)),
                               quantize(point[2] * math.cos(angle) - point[3] * math.sin(angle) + rng.gauss(0, 3)),
                               quantize(point[2] * math.sin(angle) + point[3] * math.cos(angle) + rng.gauss(0, 3))))
            cache[row] = values
        return cache[row]
    return symbols


def test_loop_and_search_timing_of_the_top():
    rows = 400
    packets = [(100, [0, model.ADDRESS_SEARCH_SPACING, 0x01, 0x00])]
    trace = run_block(rows, channel_symbols(3, 0.2), syncs={120, 200}, packets=packets)

    def at(row):
        return trace[row - 1]

    for n in range(30, rows - 14):
        loop_sum = sum(sum(values) for values in at(n + 4)["pd"])
        kp = model.KP_BASE + at(n + 7)["active"][1]
        ki = model.KI_BASE + at(n + 7)["active"][2]
        phase = (at(n + 7)["phase"] + 16 * at(n + 7)["frequency"] + loop_sum * 2 ** (16 - kp)) & model.LOOP_MASK
        assert at(n + 8)["phase"] == phase, n
        assert at(n + 8)["frequency"] == at(n + 7)["frequency"] + model.rnd(loop_sum << 16, ki), n
        for slot in range(model.SLOTS):
            value = (at(n)["phase"] + slot * at(n)["frequency"] + 0x8000) & model.LOOP_MASK
            assert at(n + 1)["theta"][slot] == value >> 16

        blocks = [tuple(map(sum, zip(*at(m + 6)["dist"]))) for m in (n - 1, n, n + 1)]
        window = [sum(values) for values in zip(*blocks)]
        order = sorted(range(model.TEST_ANGLES), key=lambda k: (window[k], abs(k - model.ZERO_INDEX), k))
        assert at(n + 12)["selected"] == order[0], n
        assert at(n + 13)["choice"] == model.choice_of(order[0], at(n)["active"][3]), n


def test_port_latencies():
    rows = 120
    trace = run_block(rows, channel_symbols(4, 0.0))
    for row in range(5, rows):
        accepted = row >= 6
        if row + 5 <= rows:
            assert trace[row + 5 - 1]["err_valid"] == accepted
        if row + 16 <= rows:
            assert trace[row + 16 - 1]["dm_valid"] == accepted


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
