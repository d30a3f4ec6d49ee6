# ----------------------------------------------------------------------
# test_model.py: self-tests of the reference model
# ----------------------------------------------------------------------

import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rx_model as model


def strobe_edge(base_slot, phase):
    return model.slot_start(base_slot - 1) + phase - model.DECISION_EDGES


# ----------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------

def test_fft_scaled_matches_numpy():
    generator = np.random.default_rng(5)
    shape = (64, model.FFT_POINTS)
    inputs = (
        (generator.integers(-32768, 32768, size=shape), np.zeros(shape, dtype=np.int64)),
        (generator.integers(-20000, 20000, size=shape),
         generator.integers(-20000, 20000, size=shape)),
    )
    for real, imag in inputs:
        bins_real, bins_imag, flags = model.fft_frames(real, imag, 0xFF)
        reference = np.fft.fft(real + 1j * imag, axis=1) / model.FFT_POINTS
        error = np.maximum(np.abs(bins_real - reference.real),
                           np.abs(bins_imag - reference.imag))
        assert error.max() <= 4.0, error.max()
        assert not flags.any()


def test_fft_unscaled_matches_numpy():
    generator = np.random.default_rng(6)
    real = generator.integers(-100, 100, size=(64, model.FFT_POINTS))
    bins_real, bins_imag, flags = model.fft_frames(real, np.zeros_like(real), 0x00)
    reference = np.fft.fft(real, axis=1)
    error = np.maximum(np.abs(bins_real - reference.real), np.abs(bins_imag - reference.imag))
    assert error.max() <= 24.0, error.max()
    assert not flags.any()


def test_fft_unscaled_saturates():
    full = np.full((1, model.FFT_POINTS), 20000)
    _, _, flags = model.fft_frames(full, np.zeros_like(full), 0x00)
    assert flags.all()
    _, _, flags = model.fft_frames(full, np.zeros_like(full), 0xFF)
    assert not flags.any()


def scalar_fft(values, scale):
    real = list(values)
    imag = [0] * model.FFT_POINTS
    saturated = False

    def limit(value):
        nonlocal saturated
        clipped = min(max(value, -32768), 32767)
        saturated |= clipped != value
        return clipped

    for stage in range(1, 9):
        half = 1 << (8 - stage)
        for start in range(0, model.FFT_POINTS, 2 * half):
            rotate = stage % 2 == 0 and (start // (2 * half)) % 2 == 1
            for i in range(start, start + half):
                other_real, other_imag = real[i + half], imag[i + half]
                if rotate:
                    other_real, other_imag = other_imag, -other_real
                results = []
                for value in (real[i] + other_real, imag[i] + other_imag,
                              real[i] - other_real, imag[i] - other_imag):
                    if (scale >> (stage - 1)) & 1:
                        value = (value + 1) >> 1
                    results.append(limit(value))
                real[i], imag[i], real[i + half], imag[i + half] = results
        if stage in (2, 4, 6):
            length = 1 << (10 - stage)
            for i in range(model.FFT_POINTS):
                r = i % length
                exponent = (256 // length) * (r % (length // 4)) * (
                    r // (length // 2) + 2 * ((r // (length // 4)) % 2))
                factor_real, factor_imag = (int(v) for v in model.twiddle(exponent))
                product_real = real[i] * factor_real - imag[i] * factor_imag
                product_imag = real[i] * factor_imag + imag[i] * factor_real
                real[i] = limit((product_real + 8192) >> 14)
                imag[i] = limit((product_imag + 8192) >> 14)

    bins_real = [0] * model.FFT_POINTS
    bins_imag = [0] * model.FFT_POINTS
    for i in range(model.FFT_POINTS):
        bins_real[model.bit_reverse(i, 8)] = real[i]
        bins_imag[model.bit_reverse(i, 8)] = imag[i]
    return bins_real, bins_imag, saturated


def test_fft_matches_scalar_definition():
    generator = np.random.default_rng(8)
    saturated = []
    for scale, size in ((0xFF, 32768), (0x5A, 4000), (0x00, 300), (0x0F, 32768)):
        real = generator.integers(-size, size, size=(2, model.FFT_POINTS))
        bins_real, bins_imag, flags = model.fft_frames(real, np.zeros_like(real), scale)
        for frame in range(2):
            expected = scalar_fft(real[frame].tolist(), scale)
            assert bins_real[frame].tolist() == expected[0]
            assert bins_imag[frame].tolist() == expected[1]
            assert bool(flags[frame]) == expected[2]
            saturated.append(expected[2])
    assert any(saturated) and not all(saturated)


def test_halfband_matches_sums():
    generator = np.random.default_rng(9)
    samples = generator.integers(-32768, 32768, size=300)
    for taps in (model.HALFBAND_A, model.HALFBAND_B):
        expected = []
        for p in range(len(samples) // 2):
            total = sum(int(taps[k]) * int(samples[2 * p + 1 - k])
                        for k in range(len(taps)) if 2 * p + 1 - k >= 0)
            expected.append(min(max((total + 32768) >> 16, -32768), 32767))
        assert model.halfband(samples, taps).tolist() == expected


def test_twiddle_values():
    real, imag = model.twiddle(np.array([0, 32, 64, 128]))
    assert real.tolist() == [16384, 11585, 0, -16384]
    assert imag.tolist() == [0, -11585, -16384, 0]


# ----------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------

def test_cic_matches_integrator_comb():
    generator = np.random.default_rng(7)
    bits = generator.integers(0, 2, size=4096)
    integrators = [0, 0, 0, 0]
    combs = [0, 0, 0, 0]
    expected = []
    for n, bit in enumerate(bits.tolist()):
        integrators[0] += bit
        for stage in range(1, 4):
            integrators[stage] += integrators[stage - 1]
        if n % 8 == 7:
            value = integrators[3]
            for stage in range(4):
                value, combs[stage] = value - combs[stage], value
            expected.append(2 * value - model.CIC_GAIN)
    assert model.cic(bits).tolist() == expected


def test_cic_idle_input():
    assert set(model.cic(np.zeros(800, dtype=np.int64)).tolist()) == {-4096}
    assert set(model.cic(np.ones(800, dtype=np.int64))[3:].tolist()) == {4096}


def test_dc_remover():
    constant = np.full(20000, 1000, dtype=np.int64)
    removed = model.dc_remover(constant, 10)
    assert removed[0] == 4000
    assert abs(removed[-1]) <= 1
    assert model.dc_remover(constant, 10, bypass=True).tolist() == [4000] * 20000


def test_halfband_unity_gain():
    for taps in (model.HALFBAND_A, model.HALFBAND_B):
        assert taps.sum() == 65536
        assert (taps == taps[::-1]).all()
        settled = model.halfband(np.full(200, 12345, dtype=np.int64), taps)
        assert settled[-1] == 12345


def test_filter_figures():
    figures = {row[0]: row for row in model.filter_figures()}
    assert round(figures["a"][4], 3) == 0.004
    assert round(figures["a"][6], 1) == 66.8
    assert round(figures["b"][4], 3) == 0.003
    assert round(figures["b"][6], 1) == 71.0


# ----------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------

def test_first_slot_timing():
    assert model.first_slot_after(62) == 0
    assert model.first_slot_after(63) == 1
    assert model.first_slot_after(70) == 1
    assert model.first_slot_after(71) == 2
    for phase in range(8):
        items, _ = model.run_gate([strobe_edge(400, phase)], 0, 15)
        assert items[0].first == 400


def test_back_to_back_workload():
    strobes = [strobe_edge(400, 3) + 2048 * k for k in range(16)]
    items, decisions = model.run_gate(strobes, 0, 15)
    assert all(decision.accepted for decision in decisions)
    firsts = [item.first for item in items]
    assert firsts == [400 + 256 * k for k in range(17)]
    assert not items[-1].valid


def test_strobe_at_minimum_gap_every_phase():
    for phase in range(8):
        strobes = [strobe_edge(400, 0)]
        flush = model.run_gate(strobes, 0, 0)[0][-1]
        early = strobes + [strobe_edge(flush.last, phase)]
        on_time = strobes + [strobe_edge(flush.last + 1, phase)]
        assert [d.accepted for d in model.run_gate(early, 0, 0)[1]] == [True, False]
        assert [d.accepted for d in model.run_gate(on_time, 0, 0)[1]] == [True, True]


def test_refusals_advance_chirp_index():
    strobes = [strobe_edge(400, 0), strobe_edge(450, 1), strobe_edge(500, 2)]
    items, decisions = model.run_gate(strobes, 0, 2)
    assert [d.chirp for d in decisions] == [0, 1, 2]
    assert [d.accepted for d in decisions] == [True, False, False]
    assert decisions[2].flush is not None
    assert decisions[2].flush.first == 656


def test_strobe_during_skip_refused():
    strobes = [strobe_edge(400, 0), strobe_edge(600, 0)]
    _, decisions = model.run_gate(strobes, 4095, 15)
    assert [d.accepted for d in decisions] == [True, False]


def test_strobe_while_flush_waits_refused():
    strobes = [strobe_edge(400, 0), strobe_edge(500, 0)]
    _, decisions = model.run_gate(strobes, 200, 0)
    assert [d.accepted for d in decisions] == [True, False]
    assert decisions[1].flush is None


def test_flush_frames_not_written():
    window = np.full(model.FFT_POINTS, 65535, dtype=np.int64)
    words = np.full(8000, 0x5A5A, dtype=np.int64)
    strobes = [strobe_edge(100, 0), strobe_edge(612, 0)]
    result = model.simulate(words, strobes, 0, 0, window)
    assert [item.kind for item in result.items] == ["pass", "flush", "pass", "flush"]
    assert result.done == [0, 0]


# ----------------------------------------------------------------------
# Cube
# ----------------------------------------------------------------------

def test_cube_word_layout():
    real = np.arange(model.FFT_POINTS).reshape(1, -1)
    imag = -real - 1
    words = model.cube_words(real, imag)
    assert words.shape == (1, model.CUBE_BINS)
    assert int(words[0, 5]) == (((0xFFFF & -70) << 16 | 69) << 32) | ((0xFFFF & -6) << 16 | 5)
    assert model.cube_address(17, 3, 63) == 0x1FF


# ----------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------

def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
