#!/usr/bin/env python3
"""Lock, tracking and stability of the carrier phase loop at its real delay."""

import argparse
import math
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gibli_model as model  # noqa: E402
from sine_table import TABLE  # noqa: E402

SYMBOL_RATE = 15.0e9
CYCLE_RATE = SYMBOL_RATE / model.SLOTS
SYMBOL_ENERGY = 4200
FIRST_VALID = 6
LOOP_DELAY = 11

# conditions of the study and of the workload case
OFFSET_HZ = 150e3
LINEWIDTH_HZ = 5e3
SNR_DB = 26.0
WORKLOAD_SEED = 11
TRAFFIC_ROW = 5
STABILITY_OFFSET_HZ = 5e3
LOCK_RANGE_HZ = 575e3
RESTART_EDGE = 1400
WORKLOAD_LOCK_DEGREES = 15.0


def transmit(cycles, seed, offset_hz=0.0, linewidth_hz=0.0, snr_db=None, phase=0.0, points=None):
    """Received symbols, transmitted points and carrier phases (turns) for each cycle and slot.

    The carrier phase advances with time and is shared by both polarizations.
    Received values are rounded half away from zero and clamped to 8 bits.
    points(cycle, slot) may fix the transmitted points, which are otherwise
    drawn at random.
    """
    rng = random.Random(seed)
    step = offset_hz / SYMBOL_RATE
    walk = math.sqrt(linewidth_hz / SYMBOL_RATE / (2 * math.pi))
    noise = 0.0 if snr_db is None else math.sqrt(SYMBOL_ENERGY / 2 / 10 ** (snr_db / 10))
    received = []
    transmitted = []
    phases = []
    carrier = phase
    for cycle in range(cycles):
        cycle_received = []
        cycle_points = []
        cycle_phases = []
        for slot in range(model.SLOTS):
            if walk:
                carrier += rng.gauss(0.0, walk)
            if points is None:
                point = tuple(rng.choice(model.LEVELS) for _ in range(4))
            else:
                point = points(cycle, slot)
            angle = 2 * math.pi * carrier
            cos_value = math.cos(angle)
            sin_value = math.sin(angle)
            values = []
            for real, imag in ((point[0], point[1]), (point[2], point[3])):
                rx_i = real * cos_value - imag * sin_value
                rx_q = real * sin_value + imag * cos_value
                if noise:
                    rx_i += rng.gauss(0.0, noise)
                    rx_q += rng.gauss(0.0, noise)
                values += [quantize(rx_i), quantize(rx_q)]
            cycle_received.append(tuple(values))
            cycle_points.append(point)
            cycle_phases.append(carrier)
            carrier += step
        received.append(cycle_received)
        transmitted.append(cycle_points)
        phases.append(cycle_phases)
    return received, transmitted, phases


def workload(rows):
    """Channel of the workload case. Row TRAFFIC_ROW onwards carries traffic."""
    return transmit(rows - TRAFFIC_ROW + 1, WORKLOAD_SEED, OFFSET_HZ, LINEWIDTH_HZ, SNR_DB)


def quantize(value):
    rounded = math.floor(abs(value) + 0.5) * (1 if value >= 0 else -1)
    return max(-128, min(127, rounded))


# vectorized loop
TABLE_ARRAY = np.array(TABLE, dtype=np.int64)
SLICE_ARRAY = np.array([model.slice_level(value) for value in range(-128, 128)], dtype=np.int64)
SLOT_INDEX = np.arange(model.SLOTS, dtype=np.int64)


def sincos_array(phase):
    address = ((phase + 32) >> 6) & 1023
    quadrant = address >> 8
    rising = TABLE_ARRAY[address & 255]
    falling = TABLE_ARRAY[256 - (address & 255)]
    sin_value = np.choose(quadrant, [rising, falling, -rising, -falling])
    cos_value = np.choose(quadrant, [falling, -rising, -falling, rising])
    return cos_value, sin_value


def round_sat8_array(value):
    return np.clip((value + 256 - (value < 0)) >> 9, -128, 127)


def run_loop(source, cycles, kp_sel, ki_sel, batch, restart_edge=None):
    """Loop-only model of Φ and F, with the loop's registers folded into delays.

    source(edge) gives the symbols sampled at that edge, shaped (batch, 16, 4)
    or (16, 4). As after the reset at the start of every case, Φ and F are zero
    up to edge FIRST_VALID and the symbols from that edge on are valid. A
    restart committed at restart_edge clears Φ and F there, and the updates
    after it still take the phase errors in flight. Returns the slot thetas
    that each edge's symbols use, and Φ and F after each edge.
    """
    kp = np.broadcast_to(model.KP_BASE + np.asarray(kp_sel, dtype=np.int64), (batch,))
    ki = np.broadcast_to(model.KI_BASE + np.asarray(ki_sel, dtype=np.int64), (batch,))
    half = np.int64(1) << (ki - 1)
    phase = np.zeros((cycles + 1, batch), dtype=np.int64)
    frequency = np.zeros((cycles + 1, batch), dtype=np.int64)
    sums = np.zeros((cycles + 1, batch), dtype=np.int64)
    thetas = np.zeros((cycles + 1, batch, model.SLOTS), dtype=np.int64)
    mask = (1 << 32) - 1
    for edge in range(FIRST_VALID, cycles + 1):

        # update at edge 8 of the symbols of edge - 8
        if edge > FIRST_VALID:
            loop_sum = sums[max(edge - 8, 0)]
            shifted = loop_sum << 16
            integral = (shifted + half - (shifted < 0)) >> ki
            phase[edge] = (phase[edge - 1] + 16 * frequency[edge - 1] + (loop_sum << (16 - kp))) & mask
            frequency[edge] = ((frequency[edge - 1] + integral + (1 << 31)) & mask) - (1 << 31)
        if edge == restart_edge:
            phase[edge] = 0
            frequency[edge] = 0

        # symbols of this edge use Φ and F of edge - 3
        theta = ((phase[edge - 3][:, None] + SLOT_INDEX * frequency[edge - 3][:, None] + 0x8000) & mask) >> 16
        thetas[edge] = theta
        cos_value, sin_value = sincos_array(theta)
        cos_value = cos_value[:, :, None]
        sin_value = sin_value[:, :, None]
        symbols = np.broadcast_to(np.asarray(source(edge), dtype=np.int64), (batch, model.SLOTS, 4))
        x_i = symbols[:, :, 0::2]
        x_q = symbols[:, :, 1::2]
        y_i = round_sat8_array(x_i * cos_value + x_q * sin_value)
        y_q = round_sat8_array(x_q * cos_value - x_i * sin_value)
        corner = y_i * y_i + y_q * y_q >= model.CORNER_RING
        level_i = np.where(corner, np.where(y_i < 0, -model.CORNER_LEVEL, model.CORNER_LEVEL),
                           SLICE_ARRAY[y_i + 128] // 10)
        level_q = np.where(corner, np.where(y_q < 0, -model.CORNER_LEVEL, model.CORNER_LEVEL),
                           SLICE_ARRAY[y_q + 128] // 10)
        detector = y_q * level_i - y_i * level_q
        sums[edge] = detector.sum(axis=(1, 2))
    return thetas, phase, frequency


def phase_error(thetas, carrier):
    """Unwrapped phase error in turns of slot 0, edges from FIRST_VALID on."""
    error = thetas[FIRST_VALID:, :, 0] / 65536.0 - carrier
    error = (error + 0.5) % 1.0 - 0.5
    return np.unwrap(error * 2 * math.pi, axis=0) / (2 * math.pi)


def numpy_channel(cycles, batch, seed, offset_hz, linewidth_hz=0.0, snr_db=None, phase=0.0):
    """Received symbols (cycles + 1, batch, 16, 4) and slot-0 carrier phase in turns per edge.

    phase is the carrier phase in turns of slot 0 of the first cycle, one for
    every run or one for all. Every run has its own symbols.
    """
    rng = np.random.default_rng(seed)
    offset = np.broadcast_to(np.asarray(offset_hz, dtype=float), (batch,)) / SYMBOL_RATE
    steps = np.broadcast_to(offset[None, :, None], (cycles, batch, model.SLOTS)).copy()
    if linewidth_hz:
        steps += rng.normal(0.0, math.sqrt(linewidth_hz / SYMBOL_RATE / (2 * math.pi)), steps.shape)
    carrier = np.cumsum(steps.reshape(cycles, batch, model.SLOTS).transpose(1, 0, 2).reshape(batch, -1), axis=1)
    carrier = carrier.reshape(batch, cycles, model.SLOTS).transpose(1, 0, 2) - offset[None, :, None]
    carrier += np.broadcast_to(np.asarray(phase, dtype=float), (batch,))[None, :, None]
    levels = np.array(model.LEVELS)
    points = levels[rng.integers(0, 8, (cycles, batch, model.SLOTS, 4))]
    angle = 2 * math.pi * carrier
    cos_value = np.cos(angle)
    sin_value = np.sin(angle)
    received = np.empty(points.shape)
    for real, imag in ((0, 1), (2, 3)):
        received[..., real] = points[..., real] * cos_value - points[..., imag] * sin_value
        received[..., imag] = points[..., real] * sin_value + points[..., imag] * cos_value
    if snr_db is not None:
        received += rng.normal(0.0, math.sqrt(SYMBOL_ENERGY / 2 / 10 ** (snr_db / 10)), received.shape)
    received = np.clip(np.sign(received) * np.floor(np.abs(received) + 0.5), -128, 127).astype(np.int64)
    padded = np.zeros((cycles + 1 + FIRST_VALID,) + received.shape[1:], dtype=np.int64)
    padded[FIRST_VALID:FIRST_VALID + cycles] = received
    phase = np.zeros((cycles + 1 + FIRST_VALID, batch))
    phase[FIRST_VALID:FIRST_VALID + cycles] = carrier[:, :, 0]
    return padded, phase


def settle_cycle(error, limit):
    """First cycle from which every |error| stays within limit, or None."""
    outside = np.nonzero(np.abs(error) > limit)[0]
    if len(outside) == 0:
        return 0
    if outside[-1] == len(error) - 1:
        return None
    return int(outside[-1]) + 1


def check_agreement(rows):
    received, _, _ = workload(rows)
    idle = [(0, 0, 0, 0)] * model.SLOTS
    block = model.Block()
    block_phase = [0]
    block_frequency = [0]
    for row in range(1, rows + 1):
        traffic = row >= TRAFFIC_ROW
        block.edge(row > 4, traffic, received[row - TRAFFIC_ROW] if traffic else idle, 0, 0, 0, 0)
        block_phase.append(block.phase)
        block_frequency.append(model.signed(block.frequency, 32))
    _, phase, frequency = run_loop(lambda edge: received[edge - TRAFFIC_ROW], rows,
                                   model.KP_SEL_RESET, model.KI_SEL_RESET, 1)
    for row in range(rows + 1):
        if (block_phase[row], block_frequency[row]) != (phase[row, 0], frequency[row, 0]):
            raise SystemExit(f"loop-only model differs from the block model after edge {row}")


def check_restart_agreement(rows, sync_row):
    """The loop-only model's restart against the block model's, with a restart packet in the workload."""
    received, _, _ = workload(rows)
    idle = [(0, 0, 0, 0)] * model.SLOTS
    stream = dict(enumerate([0x80, model.ADDRESS_RESTART, 0x00, 0x01], start=sync_row - 8))
    block = model.Block()
    block_phase = [0]
    block_frequency = [0]
    for row in range(1, rows + 1):
        traffic = row >= TRAFFIC_ROW
        byte = stream.get(row)
        block.edge(row > 4, traffic, received[row - TRAFFIC_ROW] if traffic else idle,
                   int(byte is not None), byte or 0, int(row == sync_row), 0)
        block_phase.append(block.phase)
        block_frequency.append(model.signed(block.frequency, 32))
    cleared = [row for row in range(sync_row, sync_row + 8) if block_phase[row] == block_frequency[row] == 0]
    if not cleared:
        raise SystemExit("the restart packet did not clear the block model's loop")
    restart_edge = cleared[0]
    _, phase, frequency = run_loop(lambda edge: received[edge - TRAFFIC_ROW], rows,
                                   model.KP_SEL_RESET, model.KI_SEL_RESET, 1, restart_edge)
    for row in range(rows + 1):
        if (block_phase[row], block_frequency[row]) != (phase[row, 0], frequency[row, 0]):
            raise SystemExit(f"loop-only model differs from the block model after edge {row} with a restart")
    return restart_edge


def quarter_error(error):
    """Phase error in degrees taken modulo a quarter turn, which decisions do not see."""
    return (error + 45.0) % 90.0 - 45.0


def lock_from_any_phase(cycles, offsets_hz, runs, seed, restart_edge=None, linewidth_hz=0.0, snr_db=None,
                        limit=0.5):
    """Cycles to lock at a quarter turn from carrier phases of 0 to 89 degrees, each run with its own symbols.

    Without a restart the phase is that of the first symbol, and with one it is
    the carrier's phase at the restart. Returns the lock cycles per run, None
    where a run does not stay within limit of a quarter turn to its end, and
    the errors from a quarter turn in degrees from the first valid symbol or
    the restart on.
    """
    starts = np.arange(90.0)
    offsets = np.repeat(np.asarray(offsets_hz, dtype=float), len(starts) * runs)
    start = np.tile(np.repeat(starts, runs), len(offsets_hz)) / 360
    first = FIRST_VALID
    if restart_edge is not None:
        start -= offsets / SYMBOL_RATE * model.SLOTS * (restart_edge - FIRST_VALID)
        first = restart_edge
    received, carrier = numpy_channel(cycles, len(offsets), seed, offsets, linewidth_hz, snr_db, start)
    thetas, _, _ = run_loop(lambda edge: received[edge], cycles, model.KP_SEL_RESET, model.KI_SEL_RESET,
                            len(offsets), restart_edge)
    error = quarter_error(phase_error(thetas, carrier[FIRST_VALID:cycles + 1]) * 360)[first - FIRST_VALID:]
    settle = [settle_cycle(error[:, run], limit) for run in range(len(offsets))]
    return offsets, settle, error


def lock_report(label, offsets, settle):
    missed = sum(cycle is None for cycle in settle)
    worst = max((cycle for cycle in settle if cycle is not None), default=0)
    print(f"  {label}: {len(settle) - missed} of {len(settle)} runs locked, "
          f"worst {worst} cycles ({worst * model.SLOTS / SYMBOL_RATE * 1e6:.2f} us)")
    return missed, worst


def stability(cycles):
    kp_sel, ki_sel = np.meshgrid(np.arange(8), np.arange(16), indexing="ij")
    kp_sel = kp_sel.ravel()
    ki_sel = ki_sel.ravel()
    received, carrier = numpy_channel(cycles, 1, 7, STABILITY_OFFSET_HZ)
    thetas, _, _ = run_loop(lambda edge: received[edge, 0], cycles, kp_sel, ki_sel, len(kp_sel))
    error = phase_error(thetas, np.repeat(carrier[FIRST_VALID:cycles + 1], len(kp_sel), axis=1)) * 360
    slip = np.abs(error).max(axis=0) >= 45
    late = np.abs(error[-cycles // 4:]).max(axis=0)
    simulated = (~slip & (late < 5)).reshape(8, 16)

    # linear loop with the mean detector gain of random 64QAM, 32 symbols a cycle
    gain = 2 * model.SLOTS * SYMBOL_ENERGY / 10 * 2 * math.pi / 2 ** 32
    linear = np.zeros((8, 16), dtype=bool)
    for kp_index in range(8):
        for ki_index in range(16):
            proportional = gain * 2.0 ** (16 - model.KP_BASE - kp_index)
            integral = gain * 2.0 ** (16 - model.KI_BASE - ki_index) * 16
            polynomial = np.zeros(LOOP_DELAY + 3)
            polynomial[:3] = (1, -2, 1)
            polynomial[LOOP_DELAY] += proportional
            polynomial[LOOP_DELAY + 1] += integral - proportional
            linear[kp_index, ki_index] = np.abs(np.roots(polynomial)).max() < 1
    return simulated, linear, slip.reshape(8, 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quick", action="store_true", help="shorter runs, for a first look")
    args = parser.parse_args()
    scale = 4 if args.quick else 1
    kp = model.KP_BASE + model.KP_SEL_RESET
    ki = model.KI_BASE + model.KI_SEL_RESET

    print(f"symbol rate {SYMBOL_RATE / 1e9:.1f} GBd, {model.SLOTS} slots at {CYCLE_RATE / 1e6:.1f} MHz, "
          f"loop delay {LOOP_DELAY} cycles, default kp {kp} and ki {ki}")

    rows = 1500
    check_agreement(rows)
    print(f"loop-only model equals the block model in Φ and F after all {rows} edges of the workload channel")

    restart_edge = check_restart_agreement(rows, 1000)
    print(f"and with a restart packet that clears the loop at edge {restart_edge}")

    cycles = 2500 // scale
    runs = 16 // scale
    print(f"lock from every carrier phase of 0 to 89 degrees in 1 degree steps and zero frequency, noiseless, "
          f"{runs} runs at each phase, every run with its own symbols, {cycles} cycles:")
    missed = 0
    for offsets in ((OFFSET_HZ,), (LOCK_RANGE_HZ, -LOCK_RANGE_HZ)):
        found, settle, error = lock_from_any_phase(cycles, offsets, runs, 21)
        label = " and ".join(f"{offset / 1e3:+.0f} kHz" for offset in offsets)
        missed += lock_report(label, found, settle)[0]
        tail = error[-500 // scale:]
        print(f"    last {500 // scale} cycles: static error at most {np.abs(tail.mean(axis=0)).max():.3f} deg, "
              f"jitter at most {tail.std(axis=0).max():.3f} deg rms")
    cycles = 4000 // scale
    offsets = [sign * offset for offset in np.arange(600e3, 1500e3 + 1, 100e3) for sign in (1, -1)]
    found, settle, _ = lock_from_any_phase(cycles, offsets, 1, 22)
    missed += lock_report(f"beyond the lock range, ±600 to ±1500 kHz in 100 kHz steps, one run at each phase, "
                          f"{cycles} cycles", found, settle)[0]

    cycles = (RESTART_EDGE + 2500) // scale
    restart = RESTART_EDGE // scale
    print(f"lock again after a restart at edge {restart}, from every carrier phase at the restart of 0 to "
          f"89 degrees in 1 degree steps, {runs} runs at each phase, {cycles} cycles:")
    for offsets in ((OFFSET_HZ,), (LOCK_RANGE_HZ, -LOCK_RANGE_HZ)):
        found, settle, _ = lock_from_any_phase(cycles, offsets, runs, 23, restart)
        label = " and ".join(f"{offset / 1e3:+.0f} kHz" for offset in offsets)
        missed += lock_report(f"{label}, noiseless, within 0.5 deg", found, settle)[0]
    found, settle, _ = lock_from_any_phase(cycles, (OFFSET_HZ,), runs, 24, restart, LINEWIDTH_HZ, SNR_DB,
                                           WORKLOAD_LOCK_DEGREES)
    missed += lock_report(f"workload channel, within {WORKLOAD_LOCK_DEGREES:.0f} deg", found, settle)[0]
    if missed:
        print(f"{missed} runs did not lock at a quarter turn")

    cycles = 4000 // scale
    offsets = np.array([OFFSET_HZ, 300e3, 500e3])
    received, carrier = numpy_channel(cycles, len(offsets), 2, offsets)
    thetas, _, _ = run_loop(lambda edge: received[edge], cycles, model.KP_SEL_RESET, model.KI_SEL_RESET,
                            len(offsets))
    error = phase_error(thetas, carrier[FIRST_VALID:cycles + 1]) * 360
    for index, offset in enumerate(offsets):
        settle = settle_cycle(error[:, index], 0.5)
        tail = error[-1000 // scale:, index]
        print(f"  {offset / 1e3:.0f} kHz: peak error {np.abs(error[:, index]).max():.2f} deg, "
              f"within 0.5 deg after {settle} cycles ({settle * model.SLOTS / SYMBOL_RATE * 1e6:.2f} us), "
              f"static error {tail.mean():+.3f} deg, jitter {tail.std():.3f} deg rms")

    cycles = 6000 // scale
    dropped = 2000 // scale
    seeds = 16
    starts = np.arange(seeds) * 90 / seeds
    print(f"phase error with laser phase noise, {OFFSET_HZ / 1e3:.0f} kHz, SNR {SNR_DB:.0f} dB, {seeds} runs of "
          f"{cycles} cycles from carrier phases of 0 to {starts[-1]:.1f} degrees, first {dropped} dropped:")
    for linewidth in (1e3, 2e3, LINEWIDTH_HZ, 10e3, 20e3):
        received, carrier = numpy_channel(cycles, seeds, 3, OFFSET_HZ, linewidth, SNR_DB, starts / 360)
        thetas, _, _ = run_loop(lambda edge: received[edge], cycles, model.KP_SEL_RESET, model.KI_SEL_RESET,
                                seeds)
        error = phase_error(thetas, carrier[FIRST_VALID:cycles + 1])[dropped:] * 360
        error -= np.round(error[0] / 90) * 90
        slips = int((np.abs(error).max(axis=0) >= 45).sum())
        print(f"  combined linewidth {linewidth / 1e3:4.0f} kHz: {np.sqrt((error ** 2).mean()):6.2f} deg rms, "
              f"peak {np.abs(error).max():6.2f} deg, {slips} of {seeds} runs slipped")

    cycles = 8000 // scale
    starts = np.arange(0.0, 90.0, 6.0)
    print(f"every selectable gain pair from carrier phases of 0 to {starts[-1]:.0f} degrees, two runs at each, "
          f"noiseless, {cycles} cycles, mean error over the last {500 // scale} from a quarter turn:")
    for offset in (0.0, OFFSET_HZ):
        worst = 0.0
        for kp_sel in range(model.KP_SEL_MASK + 1):
            for ki_sel in range(model.KI_SEL_MASK + 1):
                runs = 2 * len(starts)
                received, carrier = numpy_channel(cycles, runs, 41, offset, phase=np.tile(starts, 2) / 360)
                thetas, _, _ = run_loop(lambda edge: received[edge], cycles, kp_sel, ki_sel, runs)
                error = quarter_error(phase_error(thetas, carrier[FIRST_VALID:cycles + 1]) * 360)
                worst = max(worst, float(np.abs(error[-500 // scale:].mean(axis=0)).max()))
        print(f"  {offset / 1e3:.0f} kHz: at most {worst:.2f} deg over {4 * 8 * 2 * len(starts)} runs")

    cycles = 30000 // scale
    simulated, linear, slip = stability(cycles)
    print(f"stability at {LOOP_DELAY} cycles of delay, noiseless, {STABILITY_OFFSET_HZ / 1e3:.0f} kHz, "
          f"{cycles} cycles (s stable, S slip, G error above 5 deg in the last quarter, "
          f"* unstable in the linear loop):")
    print("  kp\\ki " + "".join(f"{model.KI_BASE + index:4d}" for index in range(16)))
    unstable = []
    for kp_index in range(8):
        row = []
        for ki_index in range(16):
            mark = "s" if simulated[kp_index, ki_index] else ("S" if slip[kp_index, ki_index] else "G")
            mark += " " if linear[kp_index, ki_index] else "*"
            row.append(f"  {mark}")
            if not (simulated[kp_index, ki_index] and linear[kp_index, ki_index]):
                unstable.append((model.KP_BASE + kp_index, model.KI_BASE + ki_index))
        print(f"  {model.KP_BASE + kp_index:5d} " + "".join(row))
    disagree = int((simulated != linear).sum())
    print(f"{128 - len(unstable)} of 128 gain pairs stable, {len(unstable)} unstable, "
          f"simulation and linear loop disagree on {disagree}")
    for kp_value in sorted({pair[0] for pair in unstable}):
        worst = max(ki_value for kp_pair, ki_value in unstable if kp_pair == kp_value)
        print(f"  kp {kp_value}: unstable for ki up to {worst}")


if __name__ == "__main__":
    main()
