# Partition datapath, decoder checks and path selection

import numpy as np
import pytest

from model import searcher
from model.scrambling import FRAME_CHIPS, state_at
from model.searcher import (ERROR_CODE_INDEX, ERROR_INCOMPLETE, ERROR_PARAMETER, ERROR_TYPE,
                            ERROR_WINDOW, START_WORD, Job, Outcome, Searcher, Seed,
                            assign_fingers, bank_address, candidate_list, despread,
                            merge_lists, package_lanes, partition_energies, window_ready)
from model.signals import make_chips, pack_chips, path_at

LANES = 32


def make_seed(code, index, base):
    x, y = state_at(code, index)
    return Seed(x, y, code, base, index)


def make_job(seeds, length=64, rounds=2, passes=1, threshold=0, separation=1, fingers=8,
             start=0, slot=0, profile=False):
    return Job(start, length, rounds, passes, threshold, separation, fingers, slot, profile,
               tuple(seeds))


def test_lanes_from_package():
    print("read LANES from the shared package")
    assert package_lanes() in (24, 32, 40, 48)


def test_despread_sign_convention():
    print("despread a + jb against every chip")
    for cr in (0, 1):
        for ci in (0, 1):
            chip = complex(1 - 2 * cr, 1 - 2 * ci)
            for a, b in ((3, -2), (-8, 7), (1, 0)):
                real, imaginary = despread(a, b, cr, ci)
                assert complex(real, imaginary) == complex(a, b) * chip.conjugate()

    # The sample equal to its chip gives 2 on the real axis
    assert despread(-1, 1, 1, 0) == (2, 0)


def single_path_energies(bin_number, lanes=LANES, passes=2, amplitude=2.0):
    seed = make_seed(0x1357, 4000, 0)
    job = make_job([seed] * 4, passes=passes)
    chips = make_chips(job.chips, [path_at(seed, bin_number, amplitude)], 0.0,
                       np.random.default_rng(0))
    return partition_energies(chips, seed, job, lanes)


@pytest.mark.parametrize("bin_number", [20, 21, 22, 23, 63, 64])
def test_single_path_lights_monotonic_bins(bin_number):
    print(f"place one path at bin {bin_number}")
    energies = single_path_energies(bin_number)
    assert int(np.argmax(energies)) == bin_number
    for step in range(1, 4):
        assert energies[bin_number - step] <= energies[bin_number - step + 1]
        assert energies[bin_number + step] <= energies[bin_number + step - 1]

    # Half a chip away gives a quarter of the energy, a chip away almost none
    peak = energies[bin_number]
    assert energies[bin_number - 1] == pytest.approx(peak / 4, rel=0.2)
    assert energies[bin_number + 1] == pytest.approx(peak / 4, rel=0.2)
    assert energies[bin_number + 2] < peak / 20


def test_paths_one_and_a_half_chips_apart():
    print("place two paths 1.5 chips apart, inside and across partitions")
    seed = make_seed(0x2468, 6000, 0)
    job = make_job([seed] * 4)
    chips = make_chips(job.chips, [path_at(seed, 20, 2.0), path_at(seed, 23, 2.0)], 0.0,
                       np.random.default_rng(0))
    energies = partition_energies(chips, seed, job, LANES)
    strongest = sorted(np.argsort(energies)[-2:])
    assert strongest == [20, 23]

    # Across the boundary of two contiguous partitions
    span = 2 * LANES
    seeds = [make_seed(0x2468, 6000 + partition * LANES, partition * LANES)
             for partition in range(2)]
    chips = make_chips(job.chips, [path_at(seeds[0], span - 2, 2.0), path_at(seeds[1], 1, 2.0)],
                       0.0, np.random.default_rng(0))
    offsets = []
    for seed in seeds:
        energies = partition_energies(chips, seed, job, LANES)
        offsets.append(2 * seed.base + int(np.argmax(energies)))
    assert offsets[1] - offsets[0] == 3


@pytest.mark.parametrize("lanes", [24, 32, 40, 48])
def test_bank_map(lanes):
    print(f"map every bin to a bank address at LANES = {lanes}")
    assert bank_map_faults(lanes) == []


def test_bank_map_fault_at_odd_lanes():
    print("find the shared bank address at LANES = 33")
    assert bank_map_faults(33)


def bank_map_faults(lanes, length=64):
    """Bins of a job that share a bank address, or reach a bank on neighbouring cycles."""
    faults = []
    passes = searcher.BINS // (2 * lanes)
    owners = {}
    for bin_number in range(2 * passes * lanes):
        place = bank_address(bin_number, lanes)
        if place in owners:
            faults.append((owners[place], bin_number))
        owners[place] = bin_number

    # Lanes dump one cycle apart at the end of each round, two bins each
    last_use = {}
    for pass_number in range(passes):
        for lane in range(lanes):
            cycle = pass_number * length + lane
            for phase in range(2):
                bin_number = 2 * (pass_number * lanes + lane) + phase
                bank, _ = bank_address(bin_number, lanes)
                if bank in last_use and cycle - last_use[bank] < 2:
                    faults.append((bank, cycle))
                last_use[bank] = cycle
    return faults


def test_energy_arithmetic():
    print("scale, square and add the sums of one lane")
    seed = make_seed(0x0C0C, 1000, 0)
    cr, ci = searcher.code_chips(seed.x, seed.y, seed.code, seed.index, 1024)
    chip = (1 - 2 * cr.astype(int)) + 1j * (1 - 2 * ci.astype(int))

    # Antenna 0 on-time carries the code at lane 0, so every sum is 2 x 7 x N
    fields = np.zeros((2, 2, 2, 1024), dtype=int)
    fields[0, 1, 0] = 7 * chip.real
    fields[0, 1, 1] = 7 * chip.imag
    chips = pack_chips(fields)
    for length, rounds in ((64, 1), (128, 2), (512, 1)):
        job = make_job([seed] * 4, length=length, rounds=rounds)
        window = chips[:length * rounds]
        energies = partition_energies(window, seed, job, LANES)
        assert energies[1] == rounds * (14 * 64) ** 2
        assert energies[0] < energies[1]

    # Noncoherent sums saturate at 2^24 - 1
    fields[1, 1] = fields[0, 1]
    chips = pack_chips(fields)
    job = make_job([seed] * 4, length=64, rounds=16)
    energies = partition_energies(chips, seed, job, LANES)
    assert 16 * 2 * (14 * 64) ** 2 > 2**24
    assert energies[1] == 2**24 - 1


def test_accumulator_width():
    print("wrap sums to 15-bit two's complement")
    assert list(searcher.wrap_signed(np.array([16383, 16384, -16384, -16385]), 15)) == [
        16383, -16384, -16384, 16383]
    assert 512 * 16 < 2**14


def test_lane_entry_tie():
    print("prefer the on-time bin of a lane at equal energy")
    assert candidate_list(np.array([5, 5]))[0] == (5, 1)
    assert candidate_list(np.array([6, 5]))[0] == (6, 0)
    assert candidate_list(np.array([5, 6]))[0] == (6, 1)


def test_list_keeps_eight_largest_in_insertion_order():
    print("insert equal energies below the earlier ones")
    energies = np.zeros(2 * 12, dtype=int)
    for lane, energy in enumerate([3, 9, 3, 9, 1, 7, 7, 3, 2, 9, 3, 3]):
        energies[2 * lane + 1] = energy
    entries = candidate_list(energies)
    assert entries == [(9, 3), (9, 7), (9, 19), (7, 11), (7, 13), (3, 1), (3, 5), (3, 15)]


def test_merge_ties_by_partition_then_position():
    print("merge four lists with equal energies")
    lists = [
        [(10, 4), (8, 6)],
        [(10, 2), (10, 8), (9, 0)],
        [(12, 1)],
        [(10, 0), (8, 2), (8, 3), (1, 5), (1, 7)],
    ]
    assert merge_lists(lists) == [(12, 2, 1), (10, 0, 4), (10, 1, 2), (10, 1, 8), (10, 3, 0),
                                  (9, 1, 0), (8, 0, 6), (8, 3, 2)]


def test_finger_assignment():
    print("keep paths by threshold, separation and finger count")
    seeds = [Seed(0, 0, 0, base, 0) for base in (0, 100, 200, 300)]
    paths = [(900, 0, 10), (800, 0, 12), (700, 1, 5), (600, 0, 14), (500, 2, 1), (400, 3, 9)]
    kept = assign_fingers(paths, make_job(seeds, threshold=0, separation=4, fingers=8))
    assert kept == [(0, 10, 900), (1, 205, 700), (0, 14, 600), (2, 401, 500), (3, 609, 400)]
    kept = assign_fingers(paths, make_job(seeds, threshold=600, separation=2, fingers=8))
    assert kept == [(0, 10, 900), (0, 12, 800), (1, 205, 700), (0, 14, 600)]
    kept = assign_fingers(paths, make_job(seeds, threshold=0, separation=0, fingers=2))
    assert kept == [(0, 10, 900), (0, 12, 800)]


# Decoder checks
def staged(searcher_model, start=0, length=64, rounds=1, passes=1, fingers=4, indexes=(0,) * 4,
           skip=()):
    words = []
    for partition in range(4):
        words.append(searcher.seed_state_word(partition, 1, 1))
        words.append(searcher.seed_position_word(partition, 0, 0, indexes[partition]))
    words.append((3 << 60) | (passes << 33) | (rounds << 26)
                 | ((length.bit_length() - 7) << 24) | start)
    words.append(searcher.job_paths_word(0, 1, fingers, 0))
    for number, word in enumerate(words):
        if number not in skip:
            assert searcher_model.word(word) is None


def start_code(searcher_model, count):
    verdict = searcher_model.word(START_WORD, count)
    return 0 if isinstance(verdict, Outcome) else verdict


@pytest.fixture
def model():
    return Searcher(np.zeros(8192, dtype=np.uint32), lanes=LANES)


def test_unknown_word_types(model):
    print("refuse word types 0 and 6 to 15")
    for word_type in (0, *range(6, 16)):
        assert model.word(word_type << 60) == ERROR_TYPE
        assert model.errors[-1] == (3 << 60) | (ERROR_TYPE << 56) | (word_type << 52)


def test_incomplete_sets(model):
    print("refuse starts without a complete set")
    assert start_code(model, 4096) == ERROR_INCOMPLETE
    for missing in range(10):
        staged(model, skip=(missing,))
        assert start_code(model, 4096) == ERROR_INCOMPLETE
    staged(model)
    assert start_code(model, 4096) == 0
    assert start_code(model, 4096) == ERROR_INCOMPLETE


@pytest.mark.parametrize("change", [
    dict(start=2), dict(rounds=0), dict(rounds=65), dict(length=512, rounds=9), dict(passes=0),
    dict(passes=17), dict(fingers=0), dict(fingers=9)])
def test_bad_parameters(model, change):
    print(f"refuse {change}")
    staged(model, **change)
    assert start_code(model, 4096) == ERROR_PARAMETER
    assert model.errors[-1] == (3 << 60) | (ERROR_PARAMETER << 56) | (5 << 52)


def test_largest_parameters(model):
    print("accept the largest job")
    staged(model, length=64, rounds=64, passes=16, fingers=8)
    assert start_code(model, 4096) == 0


@pytest.mark.parametrize("index", [1, 38399, FRAME_CHIPS, 0xFFFE])
def test_bad_code_index(model, index):
    print(f"refuse code index {index}")
    staged(model, indexes=(0, 0, index, 0))
    assert start_code(model, 4096) == ERROR_CODE_INDEX


def test_check_order(model):
    print("report the first failing check")
    staged(model, fingers=0, indexes=(1, 0, 0, 0), start=4096, skip=(9,))
    assert start_code(model, 0) == ERROR_INCOMPLETE
    staged(model, fingers=0, indexes=(1, 0, 0, 0), start=4096)
    assert start_code(model, 0) == ERROR_PARAMETER
    staged(model, indexes=(1, 0, 0, 0), start=4096)
    assert start_code(model, 0) == ERROR_CODE_INDEX
    staged(model, start=4096)
    assert start_code(model, 0) == ERROR_WINDOW


@pytest.mark.parametrize("start, chips, count, ready", [
    (0, 64, 63, False), (0, 64, 64, True), (0, 64, 67, True), (4, 64, 67, False),
    (0, 64, 4096, True), (0, 64, 4099, True), (0, 64, 4100, False),
    (2**24 - 32, 64, 32, True), (2**24 - 32, 64, 31, False), (8192, 64, 100, False)])
def test_window_bounds(start, chips, count, ready):
    print(f"check window {start} + {chips} at sample count {count}")
    assert window_ready(start, chips, count) == ready


def test_window_protection():
    print("stop the input before it overwrites a protected chip")
    assert not searcher.window_blocks(0, 64, 4095)
    assert searcher.window_blocks(0, 64, 4096)
    assert searcher.window_blocks(0, 64, 4096 + 63)
    assert not searcher.window_blocks(0, 64, 4096 + 64)
    assert searcher.window_blocks(2**24 - 4, 64, 4092)


def test_transactions_after_reset():
    print("keep only what follows the last reset")
    seed = make_seed(0x99, 800, 0)
    chips = make_chips(256, [path_at(seed, 9, 2.5)], 0.5, np.random.default_rng(3))
    stream = np.concatenate([chips, chips])
    words = []
    for partition in range(4):
        words.append(searcher.seed_state_word(partition, seed.x, seed.y))
        words.append(searcher.seed_position_word(partition, seed.code, 100 * partition, seed.index))
    words.append(searcher.job_window_word(0, 64, 2, 1))
    words.append(searcher.job_paths_word(100_000, 2, 4, 5))
    job = [("word", word, 0) for word in words] + [("word", START_WORD, 200)]

    entries = [("word", 0x7 << 60, 0)] + job + [("reset", 256)] + job
    reports, errors = searcher.run(stream, entries, LANES)
    assert errors == []
    assert reports[:-1] == [searcher.path_report(5, partition, partition, 200 * partition + 9,
                                                 reports[partition] & 0xFFFFFF)
                            for partition in range(4)]
    assert reports[-1] == searcher.job_end_report(5, 4, 127, 0)


def test_window_before_reset_refused():
    # A start just below 2^24 looks held by the modular distance alone
    start = 2**24 - 256
    assert window_ready(start, 64, 1024)
    assert not window_ready(start, 64, 1024, filled=False)
    assert window_ready(0, 64, 1024, filled=False)
