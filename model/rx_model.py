# ----------------------------------------------------------------------
# rx_model.py: bit-exact reference model of rx_dfe
# ----------------------------------------------------------------------

import sys
from dataclasses import dataclass

import numpy as np


# ----------------------------------------------------------------------
# Geometry and timing
# ----------------------------------------------------------------------

CHANNELS        = 4
SLOT_EDGES      = 8
SLOT_FIRST_EDGE = 63
DECISION_EDGES  = 2
PASS_SLOTS      = 256
FFT_POINTS      = 256
CUBE_CHIRPS     = 16
CUBE_BINS       = 64
CUBE_WORDS      = CUBE_CHIRPS * CHANNELS * CUBE_BINS
DC_SHIFT        = 10
FFT_SCALE       = 0xFF


# ----------------------------------------------------------------------
# Coefficients
# ----------------------------------------------------------------------

def mirror(half):
    return np.array(half + half[-2::-1], dtype=np.int64)


def cic_taps():
    taps = np.ones(1, dtype=np.int64)
    for _ in range(4):
        taps = np.convolve(taps, np.ones(8, dtype=np.int64))
    return taps


CIC_TAPS   = cic_taps()
CIC_GAIN   = 8 ** 4
HALFBAND_A = mirror([543, 0, -3613, 0, 19454, 32768])
HALFBAND_B = mirror([-20, 0, 95, 0, -288, 0, 697, 0, -1475, 0, 2939, 0,
                     -6140, 0, 20576, 32768])


# ----------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------

def sat16(values):
    return np.clip(values, -32768, 32767)


def round_shift(values, bits):
    return (values + (1 << (bits - 1))) >> bits


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# ----------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------

def channel_bits(words, channel):
    shifts = 4 * channel + np.arange(4)
    bits = (np.asarray(words, dtype=np.int64)[:, None] >> shifts) & 1
    return bits.reshape(-1)


def cic(bits):
    count = len(bits) // 8
    products = np.convolve(bits, CIC_TAPS)[7::8][:count]
    return 2 * products - CIC_GAIN


def dc_remover(cic_out, shift=DC_SHIFT, bypass=False):
    estimate = 0
    out = []
    for value in (4 * cic_out).tolist():
        if bypass:
            out.append(value)
        else:
            out.append(min(max(value - (estimate >> 16), -32768), 32767))
        estimate += (value * 65536 - estimate) >> shift
    return np.array(out, dtype=np.int64)


def halfband(samples, taps):
    count = len(samples) // 2
    sums = np.convolve(samples, taps)[1::2][:count]
    return sat16(round_shift(sums, 16))


def slot_samples(words, dc_shift=DC_SHIFT, dc_bypass=False):
    rows = []
    for channel in range(CHANNELS):
        bits = channel_bits(words, channel)
        removed = dc_remover(cic(bits), dc_shift, dc_bypass)
        rows.append(halfband(halfband(removed, HALFBAND_A), HALFBAND_B))
    return np.array(rows, dtype=np.int64)


# ----------------------------------------------------------------------
# Chirp gate
# ----------------------------------------------------------------------

@dataclass
class Item:
    kind: str
    first: int
    chirp: int

    @property
    def last(self):
        return self.first + PASS_SLOTS - 1

    @property
    def valid(self):
        return self.kind == "pass"


@dataclass
class Decision:
    strobe: int
    chirp: int
    first: int
    accepted: bool
    flush: Item | None


def slot_start(slot):
    return SLOT_EDGES * slot + SLOT_FIRST_EDGE


def first_slot_after(edge):
    return max(0, (edge - SLOT_FIRST_EDGE) // SLOT_EDGES + 1)


def started(item, edge):
    return slot_start(item.first) <= edge


def ended(item, edge):
    return slot_start(item.last + 1) <= edge


def request_flush(items, edge):
    flush_waiting = any(item.kind == "flush" and not started(item, edge)
                        for item in items)
    flush_running = any(item.kind == "flush" and started(item, edge)
                        and not ended(item, edge) for item in items)
    pass_waiting = any(item.kind == "pass" and not started(item, edge)
                       for item in items)

    # A request during a running flush is kept when a pass waits behind it,
    # because that flush cannot push the pass out
    if flush_waiting or (flush_running and not pass_waiting):
        return None

    latest = items[-1].last if items else -1
    flush = Item("flush", max(first_slot_after(edge), latest + 1), 0)
    items.append(flush)
    return flush


def run_gate(strobes, skip, frame_last):
    items = []
    decisions = []
    chirp = 0
    previous = None
    for strobe in strobes:
        if previous is not None and strobe < previous + 2:
            raise ValueError(f"strobe at edge {strobe} follows {previous} too closely")
        previous = strobe

        edge = strobe + DECISION_EDGES
        first = first_slot_after(edge) + skip
        waiting = any(not started(item, edge) for item in items)
        latest = items[-1].last if items else -1
        accepted = not waiting and first > latest
        if accepted:
            items.append(Item("pass", first, chirp))

        flush = None
        this_chirp = chirp
        if chirp == frame_last:
            flush = request_flush(items, edge)
            chirp = 0
        else:
            chirp += 1
        decisions.append(Decision(strobe, this_chirp, first, accepted, flush))
    return items, decisions


# ----------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------

def window_frame(samples, window):
    return round_shift(np.asarray(samples, dtype=np.int64)
                       * np.asarray(window, dtype=np.int64), 16)


# ----------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------

def twiddle(exponent):
    angle = 2.0 * np.pi * np.asarray(exponent) / FFT_POINTS
    real = np.floor(16384.0 * np.cos(angle) + 0.5).astype(np.int64)
    imag = np.floor(-16384.0 * np.sin(angle) + 0.5).astype(np.int64)
    return real, imag


def twiddle_exponents(stage):
    length = 1 << (10 - stage)
    index = np.arange(FFT_POINTS) % length
    first_bit = index // (length // 2)
    second_bit = (index // (length // 4)) % 2
    position = index % (length // 4)
    return (FFT_POINTS // length) * position * (first_bit + 2 * second_bit)


BIT_REVERSED = np.array([bit_reverse(i, 8) for i in range(FFT_POINTS)])


def saturate(values, flags):
    clipped = sat16(values)
    flags |= (clipped != values).reshape(len(flags), -1).any(axis=1)
    return clipped


def fft_frames(real, imag, scale=FFT_SCALE):
    real = np.array(real, dtype=np.int64).reshape(-1, FFT_POINTS)
    imag = np.array(imag, dtype=np.int64).reshape(-1, FFT_POINTS)
    count = real.shape[0]
    flags = np.zeros(count, dtype=bool)
    if count == 0:
        return real, imag, flags

    for stage in range(1, 9):
        half = 1 << (8 - stage)
        shape = (count, -1, 2, half)
        top_real = real.reshape(shape)[:, :, 0, :]
        top_imag = imag.reshape(shape)[:, :, 0, :]
        other_real = real.reshape(shape)[:, :, 1, :].copy()
        other_imag = imag.reshape(shape)[:, :, 1, :].copy()

        # Minus j rotation in odd blocks
        if stage % 2 == 0:
            rotated_real = other_imag[:, 1::2, :].copy()
            other_imag[:, 1::2, :] = -other_real[:, 1::2, :]
            other_real[:, 1::2, :] = rotated_real

        # Butterfly
        real = np.stack((top_real + other_real, top_real - other_real), axis=2)
        imag = np.stack((top_imag + other_imag, top_imag - other_imag), axis=2)
        real = real.reshape(count, -1)
        imag = imag.reshape(count, -1)
        if (scale >> (stage - 1)) & 1:
            real = round_shift(real, 1)
            imag = round_shift(imag, 1)
        real = saturate(real, flags)
        imag = saturate(imag, flags)

        # Twiddle multiply
        if stage in (2, 4, 6):
            factor_real, factor_imag = twiddle(twiddle_exponents(stage))
            product_real = real * factor_real - imag * factor_imag
            product_imag = real * factor_imag + imag * factor_real
            real = saturate(round_shift(product_real, 14), flags)
            imag = saturate(round_shift(product_imag, 14), flags)

    # Bins in natural order
    bins_real = np.empty_like(real)
    bins_imag = np.empty_like(imag)
    bins_real[:, BIT_REVERSED] = real
    bins_imag[:, BIT_REVERSED] = imag
    return bins_real, bins_imag, flags


# ----------------------------------------------------------------------
# Cube
# ----------------------------------------------------------------------

def cube_address(chirp, channel, bin_index):
    return ((chirp % CUBE_CHIRPS) << 8) | (channel << 6) | bin_index


def cube_words(bins_real, bins_imag):
    packed = ((bins_imag & 0xFFFF) << 16) | (bins_real & 0xFFFF)
    packed = packed.astype(np.uint64)
    return (packed[..., CUBE_BINS:2 * CUBE_BINS] << np.uint64(32)) | packed[..., :CUBE_BINS]


def cube_after(writes, done_count):
    cube = np.zeros(CUBE_WORDS, dtype=np.uint64)
    written = np.zeros(CUBE_CHIRPS, dtype=bool)
    for chirp, words in writes[:done_count]:
        start = cube_address(chirp, 0, 0)
        cube[start:start + CHANNELS * CUBE_BINS] = words.reshape(-1)
        written[chirp % CUBE_CHIRPS] = True
    return cube, written


# ----------------------------------------------------------------------
# Whole data path
# ----------------------------------------------------------------------

@dataclass
class Result:
    items: list
    decisions: list
    writes: list
    pushers: list
    saturated: bool

    @property
    def accepted(self):
        return sum(decision.accepted for decision in self.decisions)

    @property
    def refused(self):
        return sum(not decision.accepted for decision in self.decisions)

    @property
    def done(self):
        return [chirp for chirp, _ in self.writes]


def simulate(words, strobes, skip, frame_last, window, fft_scale=FFT_SCALE,
             dc_shift=DC_SHIFT, dc_bypass=False):
    items, decisions = run_gate(strobes, skip, frame_last)
    samples = slot_samples(words, dc_shift, dc_bypass)

    # Pass frames
    passes = [item for item in items if item.valid]
    for item in passes:
        if item.last >= samples.shape[1]:
            raise ValueError(f"pass of chirp {item.chirp} ends at slot {item.last}, "
                             f"beyond the {samples.shape[1]} slots of the input")
    frames = np.array([samples[:, item.first:item.first + PASS_SLOTS] for item in passes],
                      dtype=np.int64).reshape(-1, CHANNELS, PASS_SLOTS)
    windowed = window_frame(frames, window).reshape(-1, FFT_POINTS)
    bins_real, bins_imag, flags = fft_frames(windowed, np.zeros_like(windowed), fft_scale)
    bins_real = bins_real.reshape(-1, CHANNELS, FFT_POINTS)
    bins_imag = bins_imag.reshape(-1, CHANNELS, FFT_POINTS)

    # Frames pushed out by their successors
    writes = []
    pushers = []
    pass_number = 0
    for number, item in enumerate(items):
        if not item.valid:
            continue
        if number + 1 < len(items):
            words_out = cube_words(bins_real[pass_number], bins_imag[pass_number])
            writes.append((item.chirp, words_out))
            pushers.append(items[number + 1])
        pass_number += 1
    return Result(items, decisions, writes, pushers, bool(flags.any()))


# ----------------------------------------------------------------------
# Filter figures
# ----------------------------------------------------------------------

def response_db(taps, rate, low, high, points=20001):
    frequency = np.linspace(low, high, points)
    phase = np.exp(-2j * np.pi * np.outer(frequency / rate, np.arange(len(taps))))
    magnitude = np.abs((phase * taps).sum(axis=1)) / 65536.0
    return 20.0 * np.log10(magnitude)


def filter_figures():
    rows = []
    for name, taps, rate in (("a", HALFBAND_A, 60e6), ("b", HALFBAND_B, 30e6)):
        passband = response_db(taps, rate, 0.0, 5.25e6)
        alias_low = rate / 2 - 5.25e6
        alias = response_db(taps, rate, alias_low, rate / 2)
        rows.append((name, len(taps), rate, int(taps.sum()), passband.max() - passband.min(),
                     alias_low, -alias.max()))
    return rows


def print_filters():
    print("filter  taps  fs in      coefficient sum  ripple 0-5.25 MHz  "
          "alias band       rejection")
    for name, taps, rate, total, ripple, alias_low, rejection in filter_figures():
        band = f"{alias_low / 1e6:g}-{rate / 2e6:g} MHz"
        print(f"{name:<6}  {taps:>4}  {rate / 1e6:>2.0f} MS/s  {total:>15}  "
              f"{ripple:>13.4f} dB  {band:<15}  {rejection:>6.1f} dB")
    print(f"CIC gain {CIC_GAIN} ({20.0 * np.log10(CIC_GAIN):.1f} dB), "
          f"{len(CIC_TAPS)} taps, DC remover input 4 * y")


def main(arguments):
    if arguments == ["filters"]:
        print_filters()
        return 0
    print("usage: python3 model/rx_model.py filters", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
