# Cycle envelope of the testbench and the block

from dataclasses import dataclass, field

import numpy as np

from model.searcher import (BUFFER_CHIPS, COUNT_MASK, DIRECTIVE, JOB_WINDOW, START, Outcome,
                            Searcher, bits, window_blocks, window_distance)

RESET_LOW_CYCLES = 6
RESET_READY_CYCLES = RESET_LOW_CYCLES + 3

# Directive kinds
RESET = 1
HOLD_REPORTS = 2
PAUSE_ENTRIES = 3
HOLD_SAMPLES = 4


@dataclass(frozen=True)
class Latency:
    """Latencies of a plausible block, in cycles."""
    decode: int
    start: int
    report: int
    error: int
    ready_share: float = 1.0
    ready_seed: int = 0


@dataclass
class Check:
    entry: int
    cycle: int
    count: int
    start: int
    chips: int
    verdict: object
    stream_done: bool

    @property
    def margin(self):
        distance = window_distance(self.start, self.count)
        low, high = self.chips, BUFFER_CHIPS
        if low <= distance <= high:
            return min(distance - low, high - distance)
        return min((low - distance) & COUNT_MASK, (distance - high) & COUNT_MASK)


@dataclass
class Running:
    outcome: Outcome
    checked: int
    first: int = -1
    last: int = -1
    sent: int = 0

    @property
    def total(self):
        return len(self.outcome.reports)

    @property
    def profile_done(self):
        job = self.outcome.job
        if not job.profile:
            return True
        return self.sent >= len(self.outcome.reports) - 1


@dataclass
class Trace:
    reports: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    checks: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    reset_approach: list = field(default_factory=list)
    cycles: int = 0
    stall_cycles: int = 0


def entry_type(word):
    return word >> 60


def directive(word):
    return (word >> 56) & 0xF, word & 0xFFFFFFFF


class Envelope:
    def __init__(self, chips, entries, lanes, latency, cache=None, check_counts=None):
        self.chips = np.asarray(chips, dtype=np.uint32)
        self.entries = entries
        self.check_counts = {} if check_counts is None else check_counts
        self.latency = latency
        self.searcher = Searcher(self.chips, lanes, cache)
        self.ready_pattern = np.random.default_rng(latency.ready_seed)

        # Sample limit set by the next reset directive
        self.reset_limits = []
        limit = None
        for wait, word in reversed(entries):
            if entry_type(word) == DIRECTIVE and directive(word)[0] == RESET:
                limit = wait
            self.reset_limits.append(limit)
        self.reset_limits.reverse()

    def clear_block(self):
        self.fifo = []
        self.start_in_flight = 0
        self.waiting_start = None
        self.error_queue = []
        self.pending = None
        self.jobs = []
        self.count = 0

    def run(self, cycle_limit=400_000):
        latency = self.latency
        trace = Trace()
        self.clear_block()
        entries = self.entries
        current = 0
        entry_time = 0
        accepted = 0
        position = 0
        ports_ready = RESET_READY_CYCLES
        sample_hold = 0
        report_hold = 0
        last_report = 0

        t = 0
        while True:
            if t > cycle_limit:
                raise RuntimeError("envelope did not finish")

            # Run directives that are due
            while current < len(entries):
                wait, word = entries[current]
                if t < entry_time or accepted < wait or entry_type(word) != DIRECTIVE:
                    break
                kind, value = directive(word)
                if kind == RESET:
                    trace.resets.append((current, accepted, wait))
                    self.clear_block()
                    self.searcher.reset(accepted)
                    ports_ready = t + RESET_READY_CYCLES
                    trace.starts = []
                    trace.checks = []
                elif kind == HOLD_REPORTS:
                    report_hold = t + value
                elif kind == PAUSE_ENTRIES:
                    entry_time = t + value
                elif kind == HOLD_SAMPLES:
                    sample_hold = t + value
                else:
                    raise ValueError(f"unknown directive {kind}")
                current += 1
                self.note_reset_approach(current, accepted, trace)
            in_reset = t < ports_ready

            # Offer a sample
            limit = self.reset_limits[current] if current < len(entries) else None
            valid = position < len(self.chips) and t >= sample_hold
            if limit is not None and accepted >= limit:
                valid = False
            if valid and not in_reset:
                if self.protected_block(t):
                    trace.stall_cycles += 1
                else:
                    position += 1
                    accepted += 1
                    self.count = (self.count + 1) & COUNT_MASK

            # Offer a configuration word
            if current < len(entries):
                wait, word = entries[current]
                offered = t >= entry_time and accepted >= wait and entry_type(word) != DIRECTIVE
                ready = not in_reset and not self.start_in_flight and self.waiting_start is None
                ready = ready and not self.error_queue
                if offered and ready:
                    stream_done = position == len(self.chips)
                    self.fifo.append((t + latency.decode, current, word, stream_done))
                    if entry_type(word) == START:
                        self.start_in_flight += 1
                    current += 1
                    self.note_reset_approach(current, accepted, trace)

            # Decode
            while self.fifo and self.fifo[0][0] <= t and self.waiting_start is None:
                _, index, word, stream_done = self.fifo.pop(0)
                if entry_type(word) == START:
                    self.start_in_flight -= 1
                    if self.pending is not None:
                        self.waiting_start = (index, word, stream_done)
                        break
                    self.check(t, index, word, stream_done, trace)
                elif self.searcher.word(word) is not None:
                    self.error_queue.append(t + latency.error)

            # Start the pending job
            pending = self.pending
            if pending is not None and self.may_start(pending):
                running = self.jobs[-1] if self.jobs else None
                first = None
                if running is None or running.last < t:
                    first = t + latency.start
                elif running.last == t:
                    first = t + 1
                if first is not None:
                    pending.first = first
                    pending.last = first + pending.outcome.job.cycles - 1
                    self.jobs.append(pending)
                    trace.starts.append((pending.first, pending.last))
                    self.pending = None
                    if self.waiting_start is not None:
                        index, word, stream_done = self.waiting_start
                        self.waiting_start = None
                        self.check(t, index, word, stream_done, trace)

            # Send a report
            ready = not in_reset and t >= report_hold
            if latency.ready_share < 1.0:
                ready = ready and self.ready_pattern.random() < latency.ready_share
            if ready:
                if self.error_queue and self.error_queue[0] <= t:
                    self.error_queue.pop(0)
                    last_report = t
                else:
                    for job in self.jobs:
                        if job.sent < job.total:
                            if job.last + latency.report <= t:
                                job.sent += 1
                                last_report = t
                            break

            # Finish once every entry, job and report is done
            busy = current < len(entries) or self.fifo or self.waiting_start or self.pending
            busy = busy or self.error_queue or any(job.sent < job.total for job in self.jobs)
            if not busy and position == len(self.chips):
                break
            t += 1

        trace.reports = self.searcher.reports
        trace.errors = self.searcher.errors
        trace.cycles = max(t, last_report)
        return trace

    def note_reset_approach(self, current, accepted, trace):
        if current < len(self.entries):
            wait, word = self.entries[current]
            if entry_type(word) == DIRECTIVE and directive(word)[0] == RESET:
                trace.reset_approach.append((current, accepted, wait))

    def protected_block(self, t):
        windows = [job for job in self.jobs if job.last >= t]
        if self.pending is not None:
            windows.append(self.pending)
        for job in windows:
            if job.checked < t and window_blocks(job.outcome.job.start, job.outcome.job.chips,
                                                 self.count):
                return True
        return False

    def may_start(self, pending):
        if self.jobs and not self.jobs[-1].profile_done:
            return False
        slot = pending.outcome.job.slot
        return not any(job.outcome.job.slot == slot and job.sent < job.total for job in self.jobs)

    def check(self, t, index, word, stream_done, trace):
        window = self.searcher.staging.get((JOB_WINDOW, 0), 0)
        start = bits(window, 23, 0)
        chips = (64 << bits(window, 25, 24)) * bits(window, 32, 26)

        # Take the count that the bench sets up for a start checked at the buffer's edge
        count = self.check_counts.get(index, self.count)
        verdict = self.searcher.word(word, count)
        trace.checks.append(Check(index, t, count, start, chips, verdict, stream_done))
        if isinstance(verdict, Outcome):
            self.pending = Running(verdict, t)
        else:
            self.error_queue.append(t + self.latency.error)
