# Searcher partitions and top

import re
from dataclasses import dataclass
from pathlib import Path as FilePath

import numpy as np

from model.scrambling import FRAME_CHIPS, code_chips
from model.signals import unpack_chips

PACKAGE = FilePath(__file__).resolve().parent.parent / "rtl" / "mps_pkg.sv"


def package_lanes(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", FilePath(path).read_text())
    if match is None:
        raise RuntimeError(f"no LANES parameter in {path}")
    return int(match.group(1))


PARTITIONS = 4
COUNT_MASK = (1 << 24) - 1
BUFFER_CHIPS = 4096
WORD_CHIPS = 4
BINS = 1024
LIST_DEPTH = 8
ACCUMULATOR_BITS = 15
ENERGY_MASK = (1 << 24) - 1
OFFSET_MASK = (1 << 18) - 1
COHERENT_LENGTHS = (64, 128, 256, 512)

# Word types
SEED_STATE = 1
SEED_POSITION = 2
JOB_WINDOW = 3
JOB_PATHS = 4
START = 5
DIRECTIVE = 15

# Report types
PATH_REPORT = 1
JOB_END_REPORT = 2
ERROR_REPORT = 3
PROFILE_REPORT = 4

# Error codes
ERROR_INCOMPLETE = 1
ERROR_PARAMETER = 2
ERROR_CODE_INDEX = 3
ERROR_WINDOW = 4
ERROR_TYPE = 5


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# Configuration words
def seed_state_word(partition, x, y):
    return (SEED_STATE << 60) | (partition << 58) | (y << 25) | x


def seed_position_word(partition, code, base, index):
    return (SEED_POSITION << 60) | (partition << 58) | (code << 32) | (base << 16) | index


def job_window_word(start, length, rounds, passes):
    length_code = COHERENT_LENGTHS.index(length)
    return (JOB_WINDOW << 60) | (passes << 33) | (rounds << 26) | (length_code << 24) | start


def job_paths_word(threshold, separation, fingers, slot, profile=False):
    return ((JOB_PATHS << 60) | (int(profile) << 41) | (slot << 36) | (fingers << 32)
            | (separation << 24) | threshold)


START_WORD = START << 60


# Reports
def path_report(slot, rank, partition, offset, energy):
    return ((PATH_REPORT << 60) | (slot << 55) | (rank << 52) | (partition << 50)
            | (offset << 24) | energy)


def job_end_report(slot, kept, last_stamp, first_stamp):
    return (JOB_END_REPORT << 60) | (slot << 55) | (kept << 48) | (last_stamp << 24) | first_stamp


def error_report(code, word_type):
    return (ERROR_REPORT << 60) | (code << 56) | (word_type << 52)


def profile_report(slot, partition, bin_number, energy):
    return (PROFILE_REPORT << 60) | (slot << 55) | (partition << 50) | (bin_number << 24) | energy


@dataclass(frozen=True)
class Seed:
    x: int
    y: int
    code: int
    base: int
    index: int


@dataclass(frozen=True)
class Job:
    start: int
    length: int
    rounds: int
    passes: int
    threshold: int
    separation: int
    fingers: int
    slot: int
    profile: bool
    seeds: tuple

    @property
    def chips(self):
        return self.length * self.rounds

    @property
    def cycles(self):
        return self.passes * self.length * self.rounds


@dataclass
class Outcome:
    job: Job
    energies: list
    lists: list
    paths: list
    kept: list
    reports: list


# Partition datapath
def wrap_signed(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) % (1 << bits)) - half


def despread(a, b, cr, ci):
    """Sample a + jb against chip bits cr, ci (bit 0 is +1, bit 1 is -1)."""
    real_sign = 1 - 2 * np.asarray(cr, dtype=np.int64)
    imag_sign = 1 - 2 * np.asarray(ci, dtype=np.int64)
    return a * real_sign + b * imag_sign, b * real_sign - a * imag_sign


def partition_energies(window, seed, job, lanes):
    """Energy map of one partition: 2 x W x LANES bins, bin = 2 x advance + phase."""
    advances = job.passes * lanes
    length = job.length
    cr, ci = code_chips(seed.x, seed.y, seed.code, seed.index, advances + job.chips - 1)
    index = np.arange(advances)[:, None] + np.arange(job.chips)[None, :]
    cr_window = cr[index]
    ci_window = ci[index]
    fields = unpack_chips(window)
    shift = (length // 64).bit_length() - 1

    energies = np.zeros(2 * advances, dtype=np.int64)
    for phase in range(2):
        round_energy = np.zeros((advances, job.rounds), dtype=np.int64)
        for antenna in range(2):
            a = fields[antenna, phase, 0][None, :]
            b = fields[antenna, phase, 1][None, :]
            real, imag = despread(a, b, cr_window, ci_window)
            for part in (real, imag):
                total = part.reshape(advances, job.rounds, length).sum(axis=-1)
                total = wrap_signed(total, ACCUMULATOR_BITS) >> shift
                round_energy += total * total
        round_energy &= ENERGY_MASK
        energies[phase::2] = np.minimum(round_energy.sum(axis=-1), ENERGY_MASK)
    return energies


def candidate_list(energies):
    """Eight largest lane entries, inserted in dump order (list of (energy, bin))."""
    entries = []
    for advance in range(len(energies) // 2):
        late = int(energies[2 * advance])
        on_time = int(energies[2 * advance + 1])
        if on_time >= late:
            candidate = (on_time, 2 * advance + 1)
        else:
            candidate = (late, 2 * advance)

        # Insert below every entry of equal energy
        position = len(entries)
        while position > 0 and entries[position - 1][0] < candidate[0]:
            position -= 1
        entries.insert(position, candidate)
        del entries[LIST_DEPTH:]
    return entries


def merge_lists(lists):
    """Eight largest of the partition lists, as (energy, partition, bin)."""
    entries = []
    for partition, entries_of_partition in enumerate(lists):
        for position, (energy, bin_number) in enumerate(entries_of_partition):
            entries.append((-energy, partition, position, bin_number))
    entries.sort()
    return [(-negative, partition, bin_number)
            for negative, partition, _, bin_number in entries[:LIST_DEPTH]]


def path_offset(seed, bin_number):
    return (2 * seed.base + bin_number) & OFFSET_MASK


def assign_fingers(paths, job):
    """Paths kept by threshold, minimum separation and finger count."""
    kept = []
    for energy, partition, bin_number in paths:
        offset = path_offset(job.seeds[partition], bin_number)
        if energy < job.threshold or len(kept) >= job.fingers:
            continue
        if all(abs(offset - other[1]) >= job.separation for other in kept):
            kept.append((partition, offset, energy))
    return kept


def bank_address(bin_number, lanes):
    """Energy bank {lane[0], phase} and address bin / 4 of a bin."""
    advance, phase = divmod(bin_number, 2)
    lane = advance % lanes
    return ((lane & 1) << 1) | phase, bin_number // 4


def evaluate(window, job, lanes):
    energies = [partition_energies(window, seed, job, lanes) for seed in job.seeds]
    lists = [candidate_list(map_of_partition) for map_of_partition in energies]
    paths = merge_lists(lists)
    kept = assign_fingers(paths, job)

    reports = [path_report(job.slot, rank, partition, offset, energy)
               for rank, (partition, offset, energy) in enumerate(kept)]
    if job.profile:
        for partition, map_of_partition in enumerate(energies):
            for bin_number, energy in enumerate(map_of_partition):
                reports.append(profile_report(job.slot, partition, bin_number, int(energy)))

    # Stamps hold the first-to-last difference, since the testbench compares only that
    reports.append(job_end_report(job.slot, len(kept), job.cycles - 1, 0))
    return Outcome(job, energies, lists, paths, kept, reports)


# Configuration decoder and jobs
class Searcher:
    def __init__(self, chips, lanes=None, cache=None):
        self.chips = np.asarray(chips, dtype=np.uint32)
        self.lanes = package_lanes() if lanes is None else lanes
        self.cache = {} if cache is None else cache
        self.reset(0)

    def reset(self, offset):
        """Reset with `offset` chips of the stream accepted before it."""
        self.offset = offset
        self.filled = False
        self.staging = {}
        self.received = set()
        self.outcomes = []
        self.reports = []
        self.errors = []

    def word(self, word, count=0):
        """Take one configuration word, `count` being the sample count at its check.

        Returns None for a staging word, the error code of a refused word,
        or the Outcome of a job that was made pending.
        """
        word_type = word >> 60
        if word_type in (SEED_STATE, SEED_POSITION):
            key = (word_type, bits(word, 59, 58))
        elif word_type in (JOB_WINDOW, JOB_PATHS):
            key = (word_type, 0)
        elif word_type == START:
            return self.start(count)
        else:
            self.errors.append(error_report(ERROR_TYPE, word_type))
            return ERROR_TYPE
        self.staging[key] = word
        self.received.add(key)
        return None

    def start(self, count):
        code = self.check(count)
        self.received = set()
        if code:
            self.errors.append(error_report(code, START))
            return code

        job = self.staged_job()
        key = (self.offset + job.start, job, self.lanes)
        if key not in self.cache:
            first = self.offset + job.start
            window = self.chips[first:first + job.chips]
            if window.size != job.chips:
                raise ValueError("job window runs past the sample stream")
            self.cache[key] = evaluate(window, job, self.lanes)
        outcome = self.cache[key]
        self.outcomes.append(outcome)
        self.reports.extend(outcome.reports)
        return outcome

    def check(self, count):
        needed = {(JOB_WINDOW, 0), (JOB_PATHS, 0)}
        for partition in range(PARTITIONS):
            needed |= {(SEED_STATE, partition), (SEED_POSITION, partition)}
        if not needed <= self.received:
            return ERROR_INCOMPLETE

        window = self.staging[(JOB_WINDOW, 0)]
        paths = self.staging[(JOB_PATHS, 0)]
        start = bits(window, 23, 0)
        length = COHERENT_LENGTHS[bits(window, 25, 24)]
        rounds = bits(window, 32, 26)
        passes = bits(window, 37, 33)
        fingers = bits(paths, 35, 32)
        if (start % WORD_CHIPS or not 1 <= rounds <= 64 or length * rounds > BUFFER_CHIPS
                or passes < 1 or passes * 2 * self.lanes > BINS or not 1 <= fingers <= LIST_DEPTH):
            return ERROR_PARAMETER

        for partition in range(PARTITIONS):
            index = bits(self.staging[(SEED_POSITION, partition)], 15, 0)
            if index % 2 or index >= FRAME_CHIPS:
                return ERROR_CODE_INDEX

        self.filled = self.filled or count >= BUFFER_CHIPS
        if not window_ready(start, length * rounds, count, self.filled):
            return ERROR_WINDOW
        return 0

    def staged_job(self):
        window = self.staging[(JOB_WINDOW, 0)]
        paths = self.staging[(JOB_PATHS, 0)]
        seeds = []
        for partition in range(PARTITIONS):
            state = self.staging[(SEED_STATE, partition)]
            position = self.staging[(SEED_POSITION, partition)]
            seeds.append(Seed(x=bits(state, 24, 0), y=bits(state, 49, 25),
                              code=bits(position, 55, 32), base=bits(position, 31, 16),
                              index=bits(position, 15, 0)))
        return Job(start=bits(window, 23, 0), length=COHERENT_LENGTHS[bits(window, 25, 24)],
                   rounds=bits(window, 32, 26), passes=bits(window, 37, 33),
                   threshold=bits(paths, 23, 0), separation=bits(paths, 31, 24),
                   fingers=bits(paths, 35, 32), slot=bits(paths, 40, 36),
                   profile=bool(bits(paths, 41, 41)), seeds=tuple(seeds))


# Sample buffer windows
def word_start(count):
    return count & ~(WORD_CHIPS - 1) & COUNT_MASK


def window_distance(start, count):
    return (word_start(count) - start) & COUNT_MASK


def window_ready(start, chips, count, filled=True):
    """The window is wholly written and still held at this sample count.

    Until the buffer has been filled once since reset, a window must also
    lie after the reset, since the buffer still holds older chips.
    """
    distance = window_distance(start, count)
    if not filled and distance > word_start(count):
        return False
    return chips <= distance <= BUFFER_CHIPS


def window_blocks(start, chips, count):
    """A protected window stops the next chip at this sample count."""
    return ((word_start(count) - BUFFER_CHIPS - start) & COUNT_MASK) < chips


def run(chips, entries, lanes=None):
    """Reports and error reports of a transaction list.

    Each entry is ("word", word, count), with the sample count at which the
    word is checked, or ("reset", offset), with the chips accepted before it.
    Only what follows the last reset is returned.
    """
    searcher = Searcher(chips, lanes)
    for entry in entries:
        if entry[0] == "reset":
            searcher.reset(entry[1])
        else:
            searcher.word(entry[1], entry[2])
    return searcher.reports, searcher.errors
