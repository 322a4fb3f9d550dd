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


def reference_detector(y_i, y_q):
    """Phase detector output of one polarization, from the specification's rule."""
    if math.isqrt(y_i * y_i + y_q * y_q) >= 92:
        level_i = math.copysign(12, y_i + 0.5)
        level_q = math.copysign(12, y_q + 0.5)
    else:
        level_i = model.slice_level(y_i) / 10
        level_q = model.slice_level(y_q) / 10
    return int(y_q * level_i - y_i * level_q)


def test_detector_bound():
    values = range(-128, 128)
    assert max(abs(reference_detector(y_i, y_q)) for y_i in values for y_q in values) == 1536


def mean_detector(carrier, error, level):
    """Mean phase detector output over the 64 points, noiseless, for a carrier phase, an error and a level in dB."""
    gain = 10 ** (level / 20)
    theta = round((carrier - error) / 360 * 65536) & 0xFFFF
    cos_value, sin_value = sincos(theta)
    total = 0
    for real, imag in [(real, imag) for real in model.LEVELS for imag in model.LEVELS]:
        angle = math.radians(carrier)
        x_i = quantize(gain * (real * math.cos(angle) - imag * math.sin(angle)))
        x_q = quantize(gain * (real * math.sin(angle) + imag * math.cos(angle)))
        y_i, y_q = model.rotate(x_i, x_q, cos_value, sin_value)
        total += model.phase_detector(y_i, y_q, model.slice_level(y_i), model.slice_level(y_q))
    return total / 64


@pytest.mark.parametrize("level", [-0.5, 0.0, 1.5])
def test_detector_restores_to_the_nearest_quarter_turn(level):
    # errors of 2 to 44 degrees, both signs, at carrier phases of 0 to 42 degrees against the 8-bit grid
    for carrier in range(0, 45, 3):
        for error in range(2, 45):
            assert mean_detector(carrier, error, level) > 0, (carrier, error)
            assert mean_detector(carrier, -error, level) < 0, (carrier, -error)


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
        outputs["pd"] = (reference_detector(y[0], y[1]), reference_detector(y[2], y[3]))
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


def run_block(rows, symbols, syncs=(), packets=(), resets=()):
    block = model.Block()
    cfg = {}
    for start, data in packets:
        for offset, byte in enumerate(data):
            cfg[start + offset] = byte
    trace = []
    for row in range(1, rows + 1):
        tiles_before = [(tile.pd, tile.dist) for tile in block.tiles]
        rst_n = int(row > 4 and row not in resets)
        block.edge(rst_n, int(row >= 5), symbols(row), row in cfg, cfg.get(row, 0), row in syncs, 0)
        trace.append({
            "pd": [tile.pd for tile in block.tiles], "dist": [tile.dist for tile in block.tiles],
            "phase": block.phase, "frequency": model.signed(block.frequency, 32), "theta": list(block.theta),
            "selected": block.selected, "choice": block.choice, "active": block.active,
            "hold": block.hold, "shadow_hold": block.shadow_hold, "shadow_restart": block.shadow_restart,
            "err_valid": block.err_valid, "dm_valid": block.dm_valid, "before": tiles_before,
            "err": [tile.err for tile in block.tiles], "dm": [tile.dm for tile in block.tiles],
            "gate": block.gate_q1, "drain": block.drain, "requested": block.requested,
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


def ctrl(data):
    return [0, model.ADDRESS_CTRL, data >> 8, data & 0xFF]


def test_frequency_hold_field():
    shadow = model.RESET_CONFIG
    assert model.write_register(shadow, 0, ctrl(0x0003), 0) == (shadow, 1)
    assert model.write_register(shadow, 0, ctrl(0xFFFE), 0) == ((0,) + shadow[1:], 1)
    assert model.write_register(shadow, 1, ctrl(0x0001), 0) == (shadow, 0)
    assert model.write_register(shadow, 1, [0, model.ADDRESS_LOOP_GAIN, 0, 3], 0)[1] == 1
    assert model.write_register(shadow, 0, [2, model.ADDRESS_CTRL, 0, 3], 0) == (shadow, 0)
    assert model.write_register(shadow, 0, [0x82, model.ADDRESS_CTRL, 0, 3], 0) == (shadow, 1)


def test_frequency_hold_timing():
    rows = 500
    gains = [0, model.ADDRESS_LOOP_GAIN, 0x03, 0x01]
    packets = [(100, ctrl(0x0003)), (110, gains), (200, ctrl(0x0001)), (240, ctrl(0x0002)), (300, ctrl(0x0003)),
               (400, ctrl(0x0001))]
    syncs = {120, 220, 260, 320, 420}
    trace = run_block(rows, channel_symbols(6, 0.3), syncs=syncs, packets=packets)

    def at(row):
        return trace[row - 1]

    # committed two edges after the sync, like the other registers
    for sync, hold in ((120, 1), (220, 0), (260, 1), (320, 1), (420, 0)):
        assert at(sync + 2)["hold"] == hold, sync
        assert at(sync + 2)["active"][0] == int(sync != 260), sync
    assert at(121)["hold"] == 0 and at(221)["hold"] == 1

    # the integrator holds from the edge after the commit, and the enable's clear wins
    enable_commit = 322
    assert at(enable_commit)["frequency"] == 0 and at(enable_commit)["phase"] == 0
    for n in range(30, rows - 8):
        if n + 8 == enable_commit:
            continue
        loop_sum = sum(sum(values) for values in at(n + 4)["pd"])
        kp = model.KP_BASE + at(n + 7)["active"][1]
        ki = model.KI_BASE + at(n + 7)["active"][2]
        phase = (at(n + 7)["phase"] + 16 * at(n + 7)["frequency"] + loop_sum * 2 ** (16 - kp)) & model.LOOP_MASK
        assert at(n + 8)["phase"] == phase, n
        integral = 0 if at(n + 7)["hold"] else model.rnd(loop_sum << 16, ki)
        assert at(n + 8)["frequency"] == at(n + 7)["frequency"] + integral, n
    assert at(123)["frequency"] == at(200)["frequency"] != at(121)["frequency"]
    assert at(122)["frequency"] != at(121)["frequency"]
    assert all(at(row)["frequency"] == 0 for row in range(enable_commit, 423))
    assert at(424)["frequency"] != 0


def test_reset_clears_the_frequency_hold():
    block = model.Block()
    idle = [(0, 0, 0, 0)] * model.SLOTS
    stream = {10 + offset: byte for offset, byte in enumerate(ctrl(0x0003))}
    for row in range(1, 60):
        rst_n = int(row > 4 and not 30 <= row < 34)
        block.edge(rst_n, 0, idle, row in stream, stream.get(row, 0), row in (20, 40), 0)
        if row == 25:
            assert (block.shadow_hold, block.hold) == (1, 1)
    assert (block.shadow_hold, block.hold) == (0, 0)


def restart(data=1, header=0):
    return [header, model.ADDRESS_RESTART, data >> 8, data & 0xFF]


def run_restart(rows, packets, syncs, resets=(), seed=7):
    trace = run_block(rows, channel_symbols(seed, 0.3), syncs=set(syncs), packets=packets, resets=set(resets))
    return lambda row: trace[row - 1]


def cleared(at, row):
    return at(row)["phase"] == 0 and at(row)["frequency"] == 0


def same(at, twin, first, last):
    """Every recorded value but the restart shadow equal from row first to last."""
    for row in range(first, last + 1):
        for name, value in at(row).items():
            if name != "shadow_restart" and value != twin(row)[name]:
                return False
    return True


def test_restart_field():
    assert model.write_restart(0, restart(), 0) == 1
    assert model.write_restart(0, restart(0xFFFF), 0) == 1
    assert model.write_restart(1, restart(0xFFFE), 0) == 0
    assert model.write_restart(0, restart(1, header=2), 0) == 0
    assert model.write_restart(1, restart(0, header=2), 0) == 1
    assert model.write_restart(0, restart(1, header=0x82), 0) == 1
    assert model.write_restart(0, restart(1, header=0x7C), 0) == 1
    for address in (0x00, 0x01, 0x02, 0x13, 0x43, 0x83):
        assert model.write_restart(0, [0, address, 0, 1], 0) == 0, address
    assert model.write_register(model.RESET_CONFIG, 1, restart(0xFFFF), 0) == (model.RESET_CONFIG, 1)


def test_restart_clears_the_loop_at_the_commit():
    rows = 260
    packets = [(100, restart())]
    syncs = (120, 121, 200)
    at = run_restart(rows, packets, syncs)
    twin = run_restart(rows, [], syncs)

    # written at the idle cycle's edge, consumed by the first commit
    assert at(104)["shadow_restart"] == 0 and at(105)["shadow_restart"] == 1
    assert at(121)["shadow_restart"] == 1 and at(122)["shadow_restart"] == 0
    assert not cleared(at, 121) and cleared(at, 122)
    assert all(not cleared(at, row) for row in range(123, rows + 1))
    assert at(123)["theta"] == [0] * model.SLOTS != twin(123)["theta"]

    # nothing else moves
    names = ("active", "hold", "shadow_hold", "requested", "drain", "gate", "err_valid", "dm_valid")
    for row in range(1, rows + 1):
        assert [at(row)[name] for name in names] == [twin(row)[name] for name in names], row
        if row < 122:
            assert (at(row)["phase"], at(row)["frequency"]) == (twin(row)["phase"], twin(row)["frequency"])

    # the update of every other edge is the usual one, so the next sync does not restart again
    for n in range(115, rows - 8):
        if n + 8 == 122:
            continue
        loop_sum = sum(sum(values) for values in at(n + 4)["pd"])
        kp = model.KP_BASE + at(n + 7)["active"][1]
        ki = model.KI_BASE + at(n + 7)["active"][2]
        phase = (at(n + 7)["phase"] + 16 * at(n + 7)["frequency"] + loop_sum * 2 ** (16 - kp)) & model.LOOP_MASK
        assert at(n + 8)["phase"] == phase, n
        assert at(n + 8)["frequency"] == at(n + 7)["frequency"] + model.rnd(loop_sum << 16, ki), n


def test_first_symbol_after_a_restart():
    rows = 200
    commit = 122
    first = commit + 3
    at = run_restart(rows, [(100, restart())], (120,))
    twin = run_restart(rows, [], (120,))
    for row in range(1, rows + 1):
        if row < first + 5:
            assert at(row)["err"] == twin(row)["err"], row
        if row < first - 1 + 16:
            assert at(row)["dm"] == twin(row)["dm"], row
    for symbol in range(first, first + 20):
        assert at(symbol + 5)["err"] != twin(symbol + 5)["err"], symbol
        assert at(symbol + 16)["dm"] != twin(symbol + 16)["dm"], symbol


def test_restart_write_that_meets_a_commit():
    fourth = 103
    for offset, commit in ((0, 142), (1, fourth + 3), (2, fourth + 4)):
        at = run_restart(180, [(fourth - 3, restart())], (fourth + offset, 140))
        clears = [row for row in range(100, 181) if cleared(at, row)]
        assert clears == [commit], offset


def test_later_restart_write_stands():
    syncs = (130, 190)
    twin = run_restart(220, [], syncs)
    at = run_restart(220, [(100, restart(1)), (110, restart(0))], syncs)
    assert same(at, twin, 1, 220)
    at = run_restart(220, [(100, restart(0)), (110, restart(1))], syncs)
    assert [row for row in range(100, 221) if cleared(at, row)] == [132]


def test_reset_clears_the_restart():
    # written before a reset, and committed by a sync the reset meets
    for resets, syncs in ((range(120, 124), (160,)), (range(130, 134), (130, 170))):
        at = run_restart(200, [(100, restart())], syncs, resets)
        twin = run_restart(200, [], syncs, resets)
        assert at(resets[0] + 1)["shadow_restart"] == 1 and at(resets[0] + 2)["shadow_restart"] == 0
        assert same(at, twin, resets[0] + 2, 200)

    # a packet cut by the end of a reset
    at = run_restart(200, [(121, restart())], (160,), range(118, 123))
    twin = run_restart(200, [], (160,), range(118, 123))
    assert same(at, twin, 1, 200)


def test_restart_clear_wins_over_the_hold():
    packets = [(100, ctrl(0x0003)), (130, restart()), (170, ctrl(0x0001)), (200, ctrl(0x0003)), (205, restart()),
               (240, ctrl(0x0001))]
    at = run_restart(300, packets, (110, 140, 180, 215, 250))
    assert at(141)["hold"] == 1 and at(141)["frequency"] != 0
    assert all(at(row)["frequency"] == 0 for row in range(142, 183))
    assert at(183)["frequency"] != 0
    assert at(216)["hold"] == 0 and at(217)["hold"] == 1
    assert at(216)["frequency"] != 0
    assert all(at(row)["frequency"] == 0 for row in range(217, 253))
    assert at(253)["frequency"] != 0


def test_restart_while_the_datapath_clock_is_stopped():
    disable = [(40, ctrl(0x0000))]
    enable = [(150, ctrl(0x0001))]
    syncs = (50, 140, 160)
    twin = run_restart(220, disable + enable, syncs)
    at = run_restart(220, disable + [(100, restart())] + enable, syncs)
    assert twin(142)["gate"] is False and twin(142)["frequency"] != 0
    assert same(at, twin, 1, 220)

    # in the drain the gate is open and the restart clears
    at = run_restart(220, disable + [(56, restart())] + enable, (50, 60, 160))
    assert at(61)["gate"] and at(61)["frequency"] != 0 and cleared(at, 62)

    # with an enable in the same sync the loop clears once
    at = run_restart(220, disable + [(145, restart())] + enable, syncs)
    assert same(at, twin, 1, 220)


def test_restart_stands_across_a_held_enable():
    # disable committed at edge 52, enable at 62 held until 77, restart written at 70
    packets = [(40, ctrl(0x0000)), (55, ctrl(0x0001)), (65, restart())]
    at = run_restart(160, packets, (50, 60, 120))
    assert at(76)["active"][0] == 0 and at(77)["active"][0] == 1 and cleared(at, 77)
    assert at(77)["shadow_restart"] == 1 and at(121)["shadow_restart"] == 1
    assert [row for row in range(100, 161) if cleared(at, row)] == [122]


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
