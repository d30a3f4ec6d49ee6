# ----------------------------------------------------------------------
# make_cases.py: writes the testbench cases from the model
# ----------------------------------------------------------------------

import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rx_model as model


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

SEED           = 77
MODULATOR_RATE = 480e6
TONES          = (0.75e6, 1.9e6, 3.1e6, 4.6e6)
OFFSETS        = (0.02, -0.015, 0.01, -0.025)
AMPLITUDE      = 0.5
STRONG         = 0.7
FIRST_SLOT     = 369
FRAME_GAP      = 4352
READ_EDGES     = 5120
CASES_FOLDER   = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Case:
    name: str
    skip: int
    frame_last: int
    strobes: list
    expected: list
    snapshots: list = field(default_factory=list)
    fft_scale: int = model.FFT_SCALE
    amplitude: float = AMPLITUDE


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------

def modulator(count, amplitude, frequency, offset, phase):
    first_integrator = 0.0
    second_integrator = 0.0
    output = -1.0
    step = 2.0 * math.pi * frequency / MODULATOR_RATE
    bits = bytearray(count)
    for n in range(count):
        value = amplitude * math.sin(step * n + phase) + offset
        first_integrator += 0.5 * (value - output)
        second_integrator += 0.5 * (first_integrator - output)
        output = 1.0 if second_integrator >= 0.0 else -1.0
        bits[n] = output > 0.0
    return np.frombuffer(bytes(bits), dtype=np.uint8).astype(np.int64)


def modulator_words(count, amplitude, generator):
    words = np.zeros(count, dtype=np.int64)
    for channel in range(model.CHANNELS):
        phase = generator.uniform(0.0, 2.0 * math.pi)
        bits = modulator(4 * count, amplitude, TONES[channel], OFFSETS[channel], phase)
        words |= (bits.reshape(count, 4) << (4 * channel + np.arange(4))).sum(axis=1)
    return words


def hann_window():
    index = np.arange(model.FFT_POINTS)
    values = 65535.0 * 0.5 * (1.0 - np.cos(2.0 * np.pi * index / model.FFT_POINTS))
    return np.floor(values + 0.5).astype(np.int64)


# ----------------------------------------------------------------------
# Strobe placement
# ----------------------------------------------------------------------

# The strobe is decided phase edges into the slot before base_slot
def strobe_edge(base_slot, phase):
    return model.slot_start(base_slot - 1) + phase - model.DECISION_EDGES


def items_of(strobes, skip, frame_last):
    items, _ = model.run_gate(strobes, skip, frame_last)
    return items


def workload():
    chirp_edges = model.PASS_SLOTS * model.SLOT_EDGES
    strobes = [strobe_edge(FIRST_SLOT, 1) + chirp_edges * k for k in range(16)]
    items = items_of(strobes, 0, 15)
    passes = [item for item in items if item.valid]
    second_first = passes[-1].last + 1 + FRAME_GAP // model.SLOT_EDGES
    strobes += [strobe_edge(second_first, 6) + chirp_edges * k for k in range(16)]
    return Case("workload", 0, 15, strobes, [True] * 32, snapshots=[16, 32])


def gate_timing():
    skip = 100
    first_pass = FIRST_SLOT + skip
    first_last = first_pass + model.PASS_SLOTS - 1
    second_last = first_last + model.PASS_SLOTS
    third_first = second_last + 1 + skip
    third_last = third_first + model.PASS_SLOTS - 1
    flush_last = third_last + model.PASS_SLOTS
    fourth_last = flush_last + model.PASS_SLOTS
    fifth_last = fourth_last + model.PASS_SLOTS
    strobes = [
        strobe_edge(FIRST_SLOT, 0),
        strobe_edge(FIRST_SLOT + 31, 1),
        strobe_edge(first_pass + 131, 2),
        strobe_edge(first_last - skip, 3),
        strobe_edge(first_last + 1 - skip, 4),
        strobe_edge(second_last + 1, 5),
        strobe_edge(third_last - 36, 6),
        strobe_edge(flush_last + 1 - skip, 7),
        strobe_edge(fourth_last + 1 - skip, 2),
        strobe_edge(fourth_last + 22, 1),
        strobe_edge(fifth_last + 1 - skip, 3),
        strobe_edge(fifth_last + 46, 5),
    ]
    expected = [True, False, False, False, True, True,
                False, True, True, False, True, False]
    return Case("gate_timing", skip, 5, strobes, expected)


def skip_max():
    strobes = [strobe_edge(FIRST_SLOT, 5), strobe_edge(2000, 2)]
    return Case("skip_max", 4095, 1, strobes, [True, False])


def flush_gap():
    strobes = [strobe_edge(FIRST_SLOT, 4)]
    expected = [True]
    for phase in range(8):
        flush = items_of(strobes, 0, 0)[-1]
        if flush.valid:
            raise RuntimeError("flush_gap: frame without its own flush")
        if phase == 3:
            strobes.append(strobe_edge(flush.last, phase))
            expected.append(False)
        strobes.append(strobe_edge(flush.last + 1, phase))
        expected.append(True)
    return Case("flush_gap", 0, 0, strobes, expected)


def saturate():
    chirp_edges = model.PASS_SLOTS * model.SLOT_EDGES
    strobes = [strobe_edge(FIRST_SLOT, 7), strobe_edge(FIRST_SLOT, 7) + chirp_edges]
    return Case("saturate", 0, 1, strobes, [True, True], fft_scale=0x00, amplitude=STRONG)


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

def write_lines(path, values, digits):
    path.write_text("".join(f"{int(value):0{digits}x}\n" for value in values))


def make_case(case, generator, window):
    items = items_of(case.strobes, case.skip, case.frame_last)
    if items[-1].valid:
        raise RuntimeError(f"{case.name}: the last pass is not pushed out by a flush")
    end_edge = model.slot_start(items[-1].last + 1) + READ_EDGES
    count = (end_edge + 7) // 8 * 8
    words = modulator_words(count, case.amplitude, generator)

    result = model.simulate(words, case.strobes, case.skip, case.frame_last, window,
                            fft_scale=case.fft_scale)
    decisions = [decision.accepted for decision in result.decisions]
    if decisions != case.expected:
        raise RuntimeError(f"{case.name}: decisions {decisions} differ from the scenario")

    # Snapshots
    done_counts = case.snapshots or [len(result.writes)]
    starts = []
    cubes = []
    written = []
    for done_count in done_counts:
        if not 0 < done_count <= len(result.writes):
            raise RuntimeError(f"{case.name}: snapshot after {done_count} writes")
        starts.append(model.slot_start(result.pushers[done_count - 1].first))
        cube, flags = model.cube_after(result.writes, done_count)
        cubes.append(cube)
        written.append(flags)

    # Files
    params = [case.skip, case.frame_last, len(case.strobes), count, model.DC_SHIFT,
              case.fft_scale, result.accepted, result.refused, len(result.writes), 0,
              len(done_counts), int(result.saturated)] + starts + done_counts
    folder = CASES_FOLDER / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "params.hex", params, 8)
    write_lines(folder / "mod_bits.hex", words, 4)
    write_lines(folder / "window.hex", window, 4)
    write_lines(folder / "strobes.hex", case.strobes, 8)
    write_lines(folder / "done.hex", result.done or [0], 2)
    write_lines(folder / "written.hex", np.concatenate(written).astype(int), 1)
    write_lines(folder / "cube.hex", np.concatenate(cubes), 16)
    return result, count, cubes[-1], written[-1]


def bin_peak(cube, written):
    words = cube.reshape(model.CUBE_CHIRPS, -1)[written]
    halves = np.concatenate((words & np.uint64(0xFFFFFFFF), words >> np.uint64(32)))
    real = (halves & np.uint64(0xFFFF)).astype(np.int64)
    imag = (halves >> np.uint64(16)).astype(np.int64)
    real = np.where(real >= 32768, real - 65536, real)
    imag = np.where(imag >= 32768, imag - 65536, imag)
    return int(np.max(np.hypot(real, imag)))


def main():
    generator = random.Random(SEED)
    window = hann_window()
    total = 0
    print(f"{'case':<12} {'words':>7} {'strobes':>7} {'accepted':>8} {'refused':>7} "
          f"{'done':>5} {'status':>6} {'peak bin':>8}")
    for build in (workload, gate_timing, skip_max, flush_gap, saturate):
        case = build()
        result, count, cube, written = make_case(case, generator, window)
        total += count
        print(f"{case.name:<12} {count:>7} {len(case.strobes):>7} {result.accepted:>8} "
              f"{result.refused:>7} {len(result.writes):>5} {int(result.saturated):>6} "
              f"{bin_peak(cube, written):>8}")
    print(f"{'total':<12} {total:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
