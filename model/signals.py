# Antenna samples with paths and noise

from dataclasses import dataclass

import numpy as np

from model.scrambling import FRAME_CHIPS, frame_chips

SAMPLE_MIN = -8
SAMPLE_MAX = 7


def unpack_chips(words):
    """Signed fields of chip words, shape (antenna, phase, I/Q, chip).

    Phase 0 is the half-chip-late sample and phase 1 the on-time sample,
    the same order as the phase bit of a bin.
    """
    words = np.asarray(words, dtype=np.uint32)
    fields = np.zeros((2, 2, 2, words.size), dtype=np.int64)
    for antenna in range(2):
        for phase in range(2):
            for part in range(2):
                shift = 16 * antenna + 8 * (1 - phase) + 4 * part
                nibble = ((words >> shift) & 0xF).astype(np.int64)
                fields[antenna, phase, part] = nibble - 16 * (nibble >> 3)
    return fields


def pack_chips(fields):
    fields = np.asarray(fields, dtype=np.int64)
    words = np.zeros(fields.shape[-1], dtype=np.uint32)
    for antenna in range(2):
        for phase in range(2):
            for part in range(2):
                shift = 16 * antenna + 8 * (1 - phase) + 4 * part
                nibble = (fields[antenna, phase, part] & 0xF).astype(np.uint32)
                words |= nibble << np.uint32(shift)
    return words


def chip_signs(code):
    """Complex chips of one frame of a code, +1 for bit 0 and -1 for bit 1."""
    cr, ci = frame_chips(code)
    return (1 - 2 * cr.astype(np.int64)) + 1j * (1 - 2 * ci.astype(np.int64))


@dataclass
class Path:
    """One propagation path.

    `lead` is twice the code index (so in half chips) that the on-time
    sample of the first chip of the stream segment carries. A partition
    seeded at code index I sees the path in bin lead - 2 x I + 1.
    """
    code: int
    lead: int
    amplitude: complex
    amplitude1: complex | None = None


def path_at(seed, bin_number, amplitude, amplitude1=None):
    """Path that a partition with this seed sees in the given bin."""
    return Path(seed.code, 2 * seed.index + bin_number - 1, amplitude, amplitude1)


def waveform(code, lead, length):
    """Code waveform at half-chip steps, triangular pulse, 2 x length values.

    Value 2 x j + h is the sample h half chips after chip j of the segment.
    """
    signs = chip_signs(code)
    half = lead + np.arange(2 * length)
    index = half // 2
    whole = signs[index % FRAME_CHIPS]
    between = (whole + signs[(index + 1) % FRAME_CHIPS]) / 2
    return np.where(half % 2 == 0, whole, between)


def make_chips(length, paths, noise, rng):
    """Quantized chip words for a stream segment that carries the paths."""
    field = np.zeros((2, 2 * length), dtype=complex)
    for path in paths:
        wave = waveform(path.code, path.lead, length)
        second = path.amplitude if path.amplitude1 is None else path.amplitude1
        field[0] += path.amplitude * wave
        field[1] += second * wave
    field += noise * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))

    # Sample h of chip j sits at half step 2 x j + h
    fields = np.zeros((2, 2, 2, length), dtype=np.int64)
    for antenna in range(2):
        on_time = field[antenna, 0::2]
        late = field[antenna, 1::2]
        for phase, values in ((1, on_time), (0, late)):
            fields[antenna, phase, 0] = quantize(values.real)
            fields[antenna, phase, 1] = quantize(values.imag)
    return pack_chips(fields)


def quantize(values):
    return np.clip(np.rint(values), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
