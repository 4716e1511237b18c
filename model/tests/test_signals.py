# Antenna samples and where their paths come out

import numpy as np
import pytest

from model.scrambling import state_at
from model.searcher import Job, Seed, evaluate
from model.signals import make_chips, pack_chips, path_at, unpack_chips, waveform

LANES = 32

# Bit position of each sample in a chip word, from the interface table
POSITIONS = {
    (0, 1, 0): 0, (0, 1, 1): 4, (0, 0, 0): 8, (0, 0, 1): 12,
    (1, 1, 0): 16, (1, 1, 1): 20, (1, 0, 0): 24, (1, 0, 1): 28,
}


def test_chip_word_fields():
    print("place each 4-bit sample in its field")
    for (antenna, phase, part), low in POSITIONS.items():
        fields = np.zeros((2, 2, 2, 2), dtype=int)
        fields[antenna, phase, part] = [-8, 7]
        words = pack_chips(fields)
        assert list(words) == [0x8 << low, 0x7 << low]
        assert np.array_equal(unpack_chips(words), fields)

    # Every 32-bit word survives a round trip
    words = np.random.default_rng(0).integers(0, 2**32, 1000, dtype=np.uint64).astype(np.uint32)
    assert np.array_equal(pack_chips(unpack_chips(words)), words)


def test_late_sample_from_the_same_waveform():
    print("take the late sample half a chip after the on-time sample")
    wave = waveform(0x1234, 40, 100)
    on_time = wave[0::2]
    late = wave[1::2]
    assert np.allclose(late[:-1], (on_time[:-1] + on_time[1:]) / 2)

    # One half chip more moves the late sample onto the next on-time sample
    shifted = waveform(0x1234, 41, 100)
    assert np.allclose(shifted[0::2], late)


def test_quantized_range():
    print("clip samples to 4-bit two's complement")
    seed = Seed(0, 0, 0x77, 0, 0)
    chips = make_chips(500, [path_at(seed, 5, 6.0), path_at(seed, 9, 6.0j)], 3.0,
                       np.random.default_rng(1))
    fields = unpack_chips(chips)
    assert fields.min() == -8
    assert fields.max() == 7


@pytest.mark.parametrize("passes", [1, 3])
def test_paths_come_out_at_their_offsets(passes):
    print(f"find paths at offset 2 x B + b with W = {passes}")
    rng = np.random.default_rng(passes)
    seeds = []
    for partition, (code, index, base) in enumerate(((0x11, 100, 0), (0x22, 2000, 500),
                                                     (0x11, 38_398, 900), (0x33, 0, 65_535))):
        x, y = state_at(code, index)
        seeds.append(Seed(x, y, code, base, index))
    job = Job(0, 128, 2, passes, threshold=100_000, separation=2, fingers=8, slot=0,
              profile=False, seeds=tuple(seeds))

    planned = [(0, 7), (1, 2 * passes * LANES - 1), (2, 30), (3, 0)]
    paths = [path_at(seeds[partition], bin_number, 2.5 * np.exp(1j * partition))
             for partition, bin_number in planned]
    chips = make_chips(job.chips, paths, 1.0, rng)
    outcome = evaluate(chips, job, LANES)
    found = sorted((partition, offset) for partition, offset, _ in outcome.kept)
    assert found == sorted((partition, 2 * seeds[partition].base + bin_number)
                           for partition, bin_number in planned)
