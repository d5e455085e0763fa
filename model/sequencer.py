import bisect
from dataclasses import dataclass, field

import czt
from frontend import FORMATS
from partition import Ambiguous

SYMBOL0_LEN = 2224
SYMBOL_LEN = 2192
DECIDE_AT = 32                     # antenna-0 samples into the symbol before an occasion
QUEUE_MARGIN = 32
JOB_QUEUE = 16



@dataclass(frozen=True)
class Settings:
    format: int = 0
    cp_len: int = 0
    occ: int = 0
    nco: tuple = (0,) * 32         # index 4 * partition + antenna

    @property
    def first_symbol(self):
        return self.occ & 15

    @property
    def count(self):
        return (self.occ >> 4) & 15

    @property
    def period(self):
        return ((self.occ >> 8) & 15) + 1

    @property
    def offset(self):
        return (self.occ >> 12) & 15


@dataclass
class Occasion:
    number: int                    # order of OCC_START since reset
    slot: int
    symbol: int
    decide_sample: int             # antenna-0 sample of stream 0 at which OCC_START is issued
    start_sample: int              # predicted first sample of the occasion
    apply: bool
    long_prefix: bool
    settings: Settings

    @property
    def format(self):
        return FORMATS[self.settings.format]

    @property
    def prefix(self):
        return self.settings.cp_len + (32 if self.long_prefix else 0)


@dataclass
class Job:
    occasion: int
    rep: int
    antenna: int
    long: bool
    queue_sample: int
    queue_cycle: int = 0
    start_cycle: int = 0
    lost: bool = False
    clear: tuple = None            # the clear of CTRL[0] that ends the job's span


@dataclass
class SequencerResult:
    occasions: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    slips: list = field(default_factory=list)
    lock_sample: int = None
    dropped: list = field(default_factory=list)       # jobs that a clear of CTRL[0] took from the queue
    flushes: list = field(default_factory=list)       # (earliest, latest) cycle of each FLUSH sent


def occasion_symbols(settings):
    fmt = FORMATS.get(settings.format)
    if fmt is None:
        return set()
    if fmt.long:
        return {0}
    return {settings.first_symbol + j * fmt.symbols for j in range(settings.count)}


def run_sequencer(stream0, sample_cycle, settings_at, lanes, enable_cycle=0, spans=None):
    """Symbol lock, occasion placement and transform jobs from stream 0.

    stream0 is frontend.parse_stream() of stream 0 and sample_cycle(n) the
    cycle of its antenna-0 sample n. settings_at(cycle) returns the pending
    settings as the core holds them at that cycle, whether a commit is
    pending, and a function that marks that commit as taken. spans are the
    times with CTRL[0] set, each (enable cycle, (earliest, latest) cycle of
    the clear or None); without them the sequencer is enabled from
    enable_cycle on.
    """
    result = SequencerResult()
    samples = len(stream0.samples[0])
    if spans is None:
        spans = [(enable_cycle, None)]
    state = {"current": None}
    for enable, clear in spans:
        place_occasions(stream0, sample_cycle, settings_at, enable, clear, samples, state, result)

    # transform issue
    # The spacing count runs on through a clear, since the last transform
    # issued may still be running.
    result.jobs = [job for job in result.jobs if job.queue_sample < samples]
    result.jobs.sort(key=lambda job: (job.queue_sample, job.antenna))
    issued = []
    busy_until = 0
    for job in result.jobs:
        job.queue_cycle = sample_cycle(job.queue_sample)
        clear = job.clear
        waiting = [j for j in issued if not j.lost and j.start_cycle > job.queue_cycle]
        if len(waiting) >= JOB_QUEUE:
            job.lost = True
            issued.append(job)
            continue
        start = max(job.queue_cycle, busy_until)
        if clear is not None and decide_clear(start, clear, "DFT_START against a clear of CTRL[0]"):
            result.dropped.append(job)
            continue
        job.start_cycle = start
        busy_until = job.start_cycle + transform_length(job.long, lanes)
        issued.append(job)
    result.jobs = issued
    return result


def decide_clear(cycle, clear, what):
    """True when the clear of CTRL[0] in the window clear surely reaches the sequencer before cycle."""
    if cycle > clear[1]:
        return True
    if cycle < clear[0]:
        return False
    raise Ambiguous(what)


def place_occasions(stream0, sample_cycle, settings_at, enable, clear, samples, state, result):
    """Lock and occasions of one span with CTRL[0] set; the clear drops the lock and stops placing."""
    starts = [n for n in stream0.own_starts if sample_cycle(n) >= enable
              and (clear is None or not decide_clear(sample_cycle(n), clear, "symbol start against a clear"))]

    # lock
    lock = None
    for earlier, later in zip(starts, starts[1:]):
        if later - earlier == SYMBOL0_LEN:
            lock = later
            break
    if lock is None:
        return
    if result.lock_sample is None:
        result.lock_sample = lock
    stream_starts = set(starts)
    end = samples
    if clear is not None:
        end = next((n for n in range(lock, samples) if sample_cycle(n) > clear[1]), samples)

    # symbol timeline
    slot, symbol, start = 0, 1, lock
    decided = False
    window_end = None              # end of the last repetition; the tail may overlap the next prefix
    tail_end = None
    slip = None
    while start < end:
        length = SYMBOL0_LEN if symbol == 0 else SYMBOL_LEN

        # decision for the next symbol
        decide = start + DECIDE_AT
        if not decided and decide < end:
            decided = True
            next_symbol = 0 if symbol == 13 else symbol + 1
            next_slot = slot + 1 if symbol == 13 else slot
            next_start = start + length
            if clear is not None and decide_clear(sample_cycle(decide), clear, "OCC_START against a clear"):
                break
            pending, commit_pending, take = settings_at(sample_cycle(decide))
            chosen = pending if commit_pending else state["current"]
            if chosen is not None and next_symbol in occasion_symbols(chosen) \
                    and next_slot % chosen.period == chosen.offset \
                    and (window_end is None or next_start >= window_end) \
                    and (tail_end is None
                         or next_start + chosen.cp_len - FORMATS[chosen.format].priming >= tail_end):
                fmt = FORMATS[chosen.format]
                long_prefix = not fmt.long and next_symbol == 0
                occasion = Occasion(len(result.occasions), next_slot, next_symbol, decide, next_start,
                                    commit_pending, long_prefix, chosen)
                if commit_pending:
                    state["current"] = pending
                    take()
                result.occasions.append(occasion)
                window_end = next_start + occasion.prefix + fmt.reps * fmt.rep_len
                tail_end = window_end + fmt.tail
                for rep in range(fmt.reps):
                    queue = next_start + occasion.prefix + (rep + 1) * fmt.rep_len + fmt.tail + QUEUE_MARGIN
                    # a clear drops the occasion, so its later repetitions are never queued
                    if clear is not None and queue < samples \
                            and decide_clear(sample_cycle(queue), clear, "queue point against a clear"):
                        break
                    for antenna in range(4):
                        result.jobs.append(Job(occasion.number, rep, antenna, fmt.long, queue, clear=clear))

        # a stream start off the prediction is a slip; two alike move the timeline
        moved = False
        for n in starts[bisect.bisect_right(starts, start):bisect.bisect_left(starts, start + length)]:
            offset = n - start if n - start < length // 2 else n - start - length
            result.slips.append(n)
            if slip == offset:
                slip = None
                moved = True
                if offset < 0:
                    symbol = 0 if symbol == 13 else symbol + 1
                    slot += symbol == 0
                    decided = False
                start = n
                break
            slip = offset
        if moved:
            continue
        if start + length in stream_starts:
            slip = None

        start += length
        symbol = 0 if symbol == 13 else symbol + 1
        slot += symbol == 0
        decided = False
    if clear is not None:
        result.flushes.append(clear)


def transform_length(long, lanes):
    return czt.schedule_figures(839 if long else 139, lanes)["T"]

