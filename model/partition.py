import math
from dataclasses import dataclass, field

import czt
import frontend
from frontend import FORMATS

# Cycle estimates, used only to order events. Every decision that falls
# within the spread of two estimates raises Ambiguous, so the cases are built
# with a margin instead of depending on exact latencies.
FRONT_LATENCY = (20, 400)          # last input word of a capture word to its bank write
COMMAND_LATENCY = 6                # sequencer decision to the partition's input register
FLAG_LATENCY = (2, 12)
RETURN_LATENCY = (2, 150)          # a dropped or discarded repetition's pages back in the pool
FLUSH_RETURN = (2, 1200)           # every page of the repetitions a flush drops or discards
FLUSH_SPREAD = 100                 # a window start or capture event this near a flush is not decided
JOB_QUEUE = 4                      # finished blocks that wait behind the one being sent
ARM_SPREAD = 200                   # an OCC_START this near a symbol start is not decided
CUT_SPREAD = 16                    # samples: a repetition's first or last input this near a newer window's u[0]

# RESULT PATH
# The partition sends four words per five cycles, the time its credits take
# to come back, so a block of W words leaves in ceil(5W/4) cycles, and the
# top starts its next block two cycles later. With blocks sent whole in round
# robin, at most one block of each of the seven other partitions goes first.
# They follow the same commands, so their blocks are taken as the same size.
OTHER_PARTITIONS = 7
BLOCK_GAP = 2
SEND_LATENCY = 12                  # job hand-off to the first word, plus the top's slices

# With one lane the next transform's premultiply reads each ring word for
# four cycles, and a result read that meets its bank follows it at one ring
# word (two result words) per four cycles. The first block of a round is read
# at that rate, which delays the whole round by the difference.
SLOW_CYCLES_PER_WORD = 2

FLAG_PARITY = 0
FLAG_SEQUENCE = 1
FLAG_DROP = 2
FLAG_OVERRUN = 3


class Ambiguous(Exception):
    pass


@dataclass
class Block:
    partition: int
    antenna: int
    occasion: int
    rep: int
    exponent: int
    n_points: int
    flags: int
    bins: list

    def header(self):
        return ((0xA << 60) | ((self.partition & 7) << 56) | ((self.antenna & 3) << 54)
                | ((self.occasion & 255) << 46) | ((self.rep & 15) << 42) | ((self.exponent & 63) << 36)
                | ((self.n_points & 0xFFF) << 24) | ((self.flags & 255) << 16))

    def words(self):
        """(res_last, res_data) for the header and ceil(N/2) data words."""
        bins = list(self.bins) + [(0, 0)] * (len(self.bins) % 2)
        words = [(0, self.header())]
        for j in range(0, len(bins), 2):
            low = (bins[j][0] & 0xFFFF) | ((bins[j][1] & 0xFFFF) << 16)
            high = (bins[j + 1][0] & 0xFFFF) | ((bins[j + 1][1] & 0xFFFF) << 16)
            words.append((0, low | (high << 32)))
        words[-1] = (1, words[-1][1])
        return words


@dataclass(eq=False)
class Rep:
    occasion: int
    rep: int
    antenna: int
    long: bool
    samples: list = None
    words: int = 0
    pages: int = 0
    start: tuple = (0, 0)                               # first sample into capture
    write_cycles: list = field(default_factory=list)   # (early, late) per word
    done: tuple = (0, 0)
    dropped: bool = False
    held: int = 0                                       # pages taken so far
    flush_at: tuple = None                              # flush that ends the repetition's window
    cut_at: tuple = None                                # first sample of the newer window that ends it


@dataclass(eq=False)
class Entry:
    """A captured repetition in its antenna's queue."""
    rep: Rep
    pushed: tuple
    dropped: bool
    popped: int = None


@dataclass
class Pool:
    """Page allocations and returns, each an (early, late) window, and the page events still to decide."""
    taken: list = field(default_factory=list)
    returned: list = field(default_factory=list)
    waiting: dict = field(default_factory=dict)        # event number: (early, late, rep), pages undecided

    def decide(self, early, late, rep, what):
        """True if a page is surely free for a request in (early, late), False if surely none is."""
        others = [w for w in self.waiting.values() if w[2] is not rep and not w[2].dropped and w[0] <= late]
        held_most = sum(1 for t in self.taken if t[0] <= late) + len(others) \
            - sum(1 for r in self.returned if r[1] < early)
        held_least = sum(1 for t in self.taken if t[1] < early) \
            - sum(1 for r in self.returned if r[0] <= late) \
            - sum(w[2].held for w in others if w[0] + RETURN_LATENCY[0] <= late)
        if held_most < frontend.POOL_PAGES:
            return True
        if held_least >= frontend.POOL_PAGES:
            return False
        raise Ambiguous(what)


@dataclass
class PartitionSettings:
    format: int = 0
    cp_len: int = 0
    nco: tuple = (0, 0, 0, 0)


@dataclass(eq=False)
class Arm:
    """An OCC_START as the partition takes it, with the occasion count it takes."""
    count: int
    fmt: frontend.Format
    settings: PartitionSettings
    long_prefix: bool
    arrival: int
    decision_word: int


def decide(early, late, limit_early, limit_late, what):
    """True when the event (early..late) is surely before the limit, False when surely after."""
    if late < limit_early:
        return True
    if early > limit_late:
        return False
    raise Ambiguous(what)


def last_input(fmt, rep, k):
    """Window index of the last u sample that output k of a repetition depends on."""
    i = 8 + rep * fmt.block + (k * fmt.block) // fmt.n_points + 2
    return 32 * i + 71 if fmt.two_stage else 8 * i + 15


def is_stale(rep, last):
    """Whether a repetition's command has passed: it is not newer than the antenna's last command."""
    if last is None:
        return False
    behind = (last[0] - rep.occasion) % 256
    return 1 <= behind <= 127 or (behind == 0 and rep.rep <= last[1])


class Cursor:
    """Identity of each antenna's next DFT_START, walked over the arms in order.

    The sequencer issues R commands per antenna for every OCC_START it sends,
    so each antenna's pointer moves one repetition a command and to the next
    arm after R. A flush empties the arms and clears the last commands.
    """

    def __init__(self, arms):
        self.arms = arms
        self.pointer = [(0, 0)] * 4
        self.last = [None] * 4
        self.deepest = 0

    def flush(self, window):
        following = len(self.arms)
        for number, arm in enumerate(self.arms):
            if not decide(arm.arrival, arm.arrival, window[0], window[1], f"OCC_START {number} against a flush"):
                following = number
                break
        self.pointer = [(following, 0)] * 4
        self.last = [None] * 4

    def take(self, antenna, cycle):
        oldest = min(number for number, _ in self.pointer)
        waiting = [arm for arm in self.arms[oldest:]
                   if decide(arm.arrival, arm.arrival, cycle, cycle, "OCC_START against DFT_START")]
        self.deepest = max(self.deepest, len(waiting))
        number, rep = self.pointer[antenna]
        if number >= len(self.arms) or self.arms[number] not in waiting:
            return None
        arm = self.arms[number]
        self.pointer[antenna] = (number + 1, 0) if rep + 1 == arm.fmt.reps else (number, rep + 1)
        self.last[antenna] = (arm.count, rep)
        return arm.count, rep


def block_send(handoff, previous_end, words, stall_until=0, lanes=2):
    """Windows of a block in the result path: leaving the job queue, its last word, its first word.

    previous_end is the window of the partition's block before, or None.
    Nothing leaves the top before stall_until, while the framer holds
    res_ready low.
    """
    duration = -(-5 * words // 4)
    slow = SLOW_CYCLES_PER_WORD * words - duration if lanes == 1 else 0
    pop = (max(handoff + 1, previous_end[0] + 1 if previous_end else 0),
           max(handoff + 1, previous_end[1] + 1 if previous_end else 0))
    first = (max(pop[0], stall_until), max(pop[1], stall_until) + OTHER_PARTITIONS * (duration + BLOCK_GAP)
             + slow + SEND_LATENCY)
    return pop, (first[0] + words, first[1] + duration), first


def page_returns(first, pop, words, stall_until=0):
    """Window of each page's return: after the read of its last word, a few words ahead of the sends."""
    returns = []
    for page in range(-(-words // frontend.PAGE_WORDS)):
        last = min(frontend.PAGE_WORDS * page + frontend.PAGE_WORDS - 1, words - 1)
        early = max(pop[0] + 2 + last, stall_until + 2 * last - 24 if stall_until else 0)
        late = first[1] + -(-5 * (2 * last + 2) // 4) + 2
        returns.append((early, late))
    return returns


def take_arms(part_id, occasions, config):
    """The partition's arms: each OCC_START of a known format with its settings copy and count."""
    pending = PartitionSettings()
    current = PartitionSettings()
    arms = []
    count = 0
    for decision_word, cycle, apply, long_prefix in occasions:
        arrival = cycle + COMMAND_LATENCY
        for early, late, address, data in config:
            if decide(early, late, arrival, arrival, f"configuration write against OCC_START {len(arms)}"):
                pending = apply_config(pending, part_id, address, data)
        if apply:
            current = pending
        fmt = FORMATS.get(current.format)
        if fmt is None:
            continue
        arms.append(Arm(count, fmt, current, long_prefix, arrival, decision_word))
        count = (count + 1) & 255
    return arms


def open_windows(stream, word_cycle, arms, flushes):
    """Windows that open, each (arm, first sample index per antenna, flush that ends it or None).

    An arm opens its window at the next symbol start of the partition's own
    stream, unless the next arm reaches the partition first and replaces it,
    or a flush cancels it.
    """
    windows = []
    for number, arm in enumerate(arms):
        start = frontend.symbol_start_after(stream, arm.decision_word)
        if start is None:
            continue
        opens = word_cycle(start[0])
        if not decide(arm.arrival, arm.arrival, opens - ARM_SPREAD, opens + ARM_SPREAD,
                      f"OCC_START {number} against its symbol start"):
            raise Ambiguous(f"OCC_START {number} reaches the partition after its symbol start")
        if number + 1 < len(arms) and decide(arms[number + 1].arrival, arms[number + 1].arrival,
                                             opens - ARM_SPREAD, opens + ARM_SPREAD,
                                             f"OCC_START {number + 1} against the window of OCC_START {number}"):
            continue
        flush_at = next((flush for flush in flushes if flush[0] > arm.arrival), None)
        if flush_at is not None and not decide(opens - FLUSH_SPREAD, opens + FLUSH_SPREAD, flush_at[0], flush_at[1],
                                               f"window of OCC_START {number} against a flush"):
            continue
        prefix = arm.settings.cp_len + (32 if arm.long_prefix else 0)
        firsts = {antenna: index + prefix - arm.fmt.priming for antenna, index in start[1].items()}
        windows.append((arm, firsts, opens, flush_at))
    return windows


def window_cut(stream, word_cycle, windows, position, antenna):
    """Where the next window takes the antenna's chain from this one, as (window index, cycle) or None.

    The cycle is the window of the newer repetition's first sample at capture.
    """
    arm, firsts, _, flush_at = windows[position]
    if position + 1 == len(windows):
        return None
    newer, newer_firsts, newer_opens, _ = windows[position + 1]
    if antenna not in newer_firsts:
        return None
    if flush_at is not None and decide(flush_at[0], flush_at[1], newer_opens, newer_opens, "flush against a window"):
        return None
    cut = newer_firsts[antenna] - firsts[antenna]
    if cut >= frontend.window_length(arm.fmt):
        return None
    first_sample = newer_firsts[antenna] + last_input(newer.fmt, 0, 0)
    if first_sample >= len(stream.word_of[antenna]):
        return cut, None
    cycle = word_cycle(stream.word_of[antenna][first_sample])
    return cut, (cycle + FRONT_LATENCY[0], cycle + FRONT_LATENCY[1])


def capture_reps(stream, word_cycle, windows):
    """The repetitions of every window that start, with their capture timing."""
    reps = []
    for position, (arm, firsts, _, flush_at) in enumerate(windows):
        fmt = arm.fmt
        for antenna, first in sorted(firsts.items()):
            samples = stream.samples[antenna][first:first + frontend.window_length(fmt)]
            word_of = stream.word_of[antenna][first:first + frontend.window_length(fmt)]
            complete = sum(1 for r in range(fmt.reps)
                           if fmt.priming + (r + 1) * fmt.rep_len + fmt.tail <= len(samples))
            if complete == 0:
                continue
            cut = window_cut(stream, word_cycle, windows, position, antenna)
            outputs = frontend.antenna_chain(samples, fmt, arm.settings.nco[antenna], complete)
            for rep, values in enumerate(outputs):
                entry = Rep(arm.count, rep, antenna, fmt.long, values, fmt.words, fmt.pages)
                cycle_in = word_cycle(word_of[last_input(fmt, rep, 0)])
                entry.start = (cycle_in + FRONT_LATENCY[0], cycle_in + FRONT_LATENCY[1])
                for x in range(fmt.words):
                    k = min(4 * x + 3, fmt.n_points - 1)
                    cycle_in = word_cycle(word_of[last_input(fmt, rep, k)])
                    entry.write_cycles.append((cycle_in + FRONT_LATENCY[0], cycle_in + FRONT_LATENCY[1]))
                entry.done = entry.write_cycles[-1]

                # the newer window's u[0] ends this one: a repetition complete by then keeps its
                # block, one that has started is cut, and the later ones never start
                if cut is not None:
                    position_cut, cut_cycle = cut
                    first_in = last_input(fmt, rep, 0)
                    last_in = last_input(fmt, rep, fmt.n_points - 1)
                    if min(abs(first_in - position_cut), abs(last_in - position_cut)) < CUT_SPREAD:
                        raise Ambiguous(f"repetition {rep} of antenna {antenna} against the next window")
                    if first_in > position_cut:
                        break
                    if last_in > position_cut:
                        written = sum(1 for x in range(fmt.words)
                                      if last_input(fmt, rep, min(4 * x + 3, fmt.n_points - 1)) < position_cut)
                        entry.write_cycles = entry.write_cycles[:written]
                        entry.pages = -(-written // frontend.PAGE_WORDS)
                        entry.cut_at = cut_cycle if cut_cycle is not None else (math.inf, math.inf)

                if flush_at is not None and entry.start[0] > flush_at[1] + FLUSH_SPREAD:
                    continue
                entry.flush_at = flush_at
                reps.append(entry)
    return reps


def run_partition(part_id, stream, word_cycle, occasions, jobs, config, lanes=2, stall_until=0, record=None,
                  flushes=()):
    """Result blocks of one partition, in the order it sends them.

    stream is frontend.parse_stream() of the partition's words, word_cycle(w)
    the cycle of stream word w. occasions are the sequencer's OCC_START
    commands as (decision word, cycle, apply, long prefix), jobs its
    DFT_START commands as (cycle, antenna, long), config the core-side
    configuration writes as (earliest cycle, latest cycle, cfg_addr, data),
    in order. stall_until is the first cycle in which the framer takes a
    word. flushes are the (earliest, latest) cycles in which FLUSH is in the
    partition's input register. If record is a dict, it receives the arms,
    the repetitions, the drops, cuts, discards, stale repetitions and refused
    commands, the deepest arm queue and the status flags that stand at the end.
    """
    flag_events = [(word_cycle(w), word_cycle(w), FLAG_PARITY) for w in stream.parity_errors]
    flag_events += [(word_cycle(w), word_cycle(w), FLAG_SEQUENCE) for w in stream.sequence_errors]

    arms = take_arms(part_id, occasions, config)
    windows = open_windows(stream, word_cycle, arms, flushes)
    reps = capture_reps(stream, word_cycle, windows)

    # capture events, in time order: a cut, the queue check, each page's first word, the last word
    # A cut comes first when it falls on the newer repetition's first sample, so
    # that the queue check of that repetition counts the cut descriptor.
    events = []
    for entry in reps:
        events.append((entry.start, 1, entry.antenna, "start", entry, 0))
        for page in range(entry.pages):
            events.append((entry.write_cycles[frontend.PAGE_WORDS * page], 2, entry.antenna, "page", entry, page))
        if entry.cut_at is None:
            events.append((entry.done, 3, entry.antenna, "done", entry, 0))
        elif entry.cut_at[0] < math.inf:
            events.append((entry.cut_at, 0, entry.antenna, "cut", entry, 0))
    for flush in flushes:
        events.append((flush, 4, 0, "flush", None, 0))
    events.sort(key=lambda e: (e[0][0], e[1], e[2]))
    pool = Pool(waiting={n: (e[0][0], e[0][1], e[4]) for n, e in enumerate(events) if e[3] == "page"})
    queues = [[] for _ in range(4)]
    cursor = Cursor(arms)
    drops = []
    cuts = []
    discards = []
    stale = []
    flushed = []
    refused = []
    blocks = []
    sends = []                         # (hand-off, pop window) of every block taken by the job queue
    previous_end = None
    done_events = set()

    def discard(entry, cycle, latency=RETURN_LATENCY):
        discards.append(entry.rep)
        if not entry.dropped:
            pool.returned += [(cycle + latency[0], cycle + latency[1])] * entry.rep.held

    def drop(entry, window):
        entry.dropped = True
        flag_events.append((window[0], window[1], FLAG_DROP))
        drops.append(entry)
        pool.returned += [(window[0] + RETURN_LATENCY[0], window[1] + RETURN_LATENCY[1])] * entry.held

    def capture_until(limit):
        for number, (window, _, antenna, kind, entry, page) in enumerate(events):
            if number in done_events or window[1] >= limit:
                continue
            done_events.add(number)
            if kind == "page":
                del pool.waiting[number]
            if kind == "flush":
                for queue in queues:
                    for waiting in queue:
                        if waiting.popped is None:
                            waiting.popped = window[0]
                            discard(waiting, window[0], (FLUSH_RETURN[0], FLUSH_RETURN[1] + window[1] - window[0]))
                for rep in reps:
                    if rep.flush_at == window and not rep.dropped and rep.start[1] < window[0] <= rep.done[1]:
                        rep.dropped = True
                        flushed.append(rep)
                        pool.returned += [(window[0] + FLUSH_RETURN[0], window[1] + FLUSH_RETURN[1])] * rep.held
                cursor.flush(window)
                continue
            if entry.flush_at is not None and not decide(window[0] - FLUSH_SPREAD, window[1] + FLUSH_SPREAD,
                                                         entry.flush_at[0], entry.flush_at[1],
                                                         f"capture of antenna {antenna} against a flush"):
                continue
            if entry.dropped:
                continue
            if kind == "cut":
                drop(entry, window)
                cuts.append(entry)
                arrive(Entry(entry, window, True), window)
            elif kind == "start":
                # a repetition that finds its queue full leaves no descriptor
                if queue_full(queues[antenna], window, f"queue of antenna {antenna} at a repetition start"):
                    entry.dropped = True
                    flag_events.append((window[0], window[1], FLAG_DROP))
                    drops.append(entry)
            elif kind == "page":
                if pool.decide(window[0], window[1], entry, f"page {page} of antenna {antenna}"):
                    pool.taken.append(window)
                    entry.held += 1
                else:
                    drop(entry, window)
                    arrive(Entry(entry, window, True), window)
            else:
                arrive(Entry(entry, window, False), window)

    # A repetition whose command has passed is discarded as it arrives.
    def arrive(entry, window):
        antenna = entry.rep.antenna
        if is_stale(entry.rep, cursor.last[antenna]):
            entry.popped = window[1]
            stale.append(entry.rep)
            discard(entry, window[1])
        else:
            queues[antenna].append(entry)

    # Stale repetitions at the head of a queue are popped in the background.
    def pop_stale(antenna, cycle):
        for waiting in queues[antenna]:
            if waiting.popped is not None:
                continue
            if not is_stale(waiting.rep, cursor.last[antenna]):
                break
            waiting.popped = cycle + 2
            stale.append(waiting.rep)
            discard(waiting, cycle + 2)

    for cycle, antenna, long in sorted(jobs):
        arrival = cycle + COMMAND_LATENCY
        capture_until(arrival)
        identity = cursor.take(antenna, arrival)
        waiting = [e for e in queues[antenna] if e.popped is None]

        # a command takes the oldest repetition only if it is the one the command was issued for
        if not waiting or identity != (waiting[0].rep.occasion, waiting[0].rep.rep):
            unsure = [e for number, e in enumerate(events) if number not in done_events and e[2] == antenna
                      and e[3] in ("page", "done", "cut") and e[0][0] <= arrival]
            if unsure:
                raise Ambiguous(f"capture of antenna {antenna} against DFT_START")
            flag_events.append((arrival, arrival, FLAG_OVERRUN))
            refused.append((arrival, antenna, identity))
            pop_stale(antenna, arrival)
            continue
        head = waiting[0]
        head.popped = arrival + 1
        n_points = 839 if head.rep.long else 139

        # four finished blocks waiting, or a repetition of the other size: the
        # repetition is taken and discarded
        queued = 0
        for handoff, pop in sends:
            if handoff <= arrival and not decide(pop[0], pop[1], arrival, arrival,
                                                 f"result queue against DFT_START of antenna {antenna}"):
                queued += 1
        if queued >= JOB_QUEUE or head.rep.long != long:
            flag_events.append((arrival, arrival, FLAG_OVERRUN))
            discard(head, arrival + 1)
            continue
        if head.dropped:
            continue
        handoff = arrival + czt.schedule_figures(n_points, lanes)["T"]
        bins, exponent = czt.transform(head.rep.samples, n_points, lanes)
        block = Block(part_id, antenna, head.rep.occasion, head.rep.rep, exponent, n_points, 0, bins)
        words = len(block.words())
        pop, end, first = block_send(handoff, previous_end, words, stall_until, lanes)
        previous_end = end
        sends.append((handoff, pop))
        pool.returned += page_returns(first, pop, head.rep.words, stall_until)
        blocks.append(block)
    capture_until(math.inf)

    # a header carries the flags as they stand when its block leaves the job queue
    for block, (_, pop) in zip(blocks, sends):
        for early, late, bit in flag_events:
            if decide(early + FLAG_LATENCY[0], late + FLAG_LATENCY[1], pop[0], pop[1],
                      f"flag {bit} at the start of a block"):
                block.flags |= 1 << bit

    if record is not None:
        flags = 0
        for _, _, bit in flag_events:
            flags |= 1 << bit
        record.update(arms=arms, reps=reps, drops=drops, cuts=cuts, discards=discards, stale=stale,
                      flushed=flushed, refused=refused, arm_depth=cursor.deepest, pool=pool, flags=flags)
    return blocks


def queue_full(queue, window, what):
    """Whether the antenna's queue holds four repetitions at some time in the window.

    A descriptor pushed in the same event, a cut, counts.
    """
    surely = sum(1 for e in queue if (e.pushed[1] < window[0] or e.pushed == window)
                 and (e.popped is None or e.popped > window[1]))
    maybe = sum(1 for e in queue if e.pushed[0] <= window[1] and (e.popped is None or e.popped >= window[0]))
    if maybe < 4:
        return False
    if surely >= 4:
        return True
    raise Ambiguous(what)


def apply_config(settings, part_id, address, data):
    if address < 0x20:
        if address >> 2 == part_id:
            nco = list(settings.nco)
            nco[address & 3] = data & 0xFFFFFF
            return PartitionSettings(settings.format, settings.cp_len, tuple(nco))
        return settings
    if address == 0x20:
        return PartitionSettings(data & 15, settings.cp_len, settings.nco)
    if address == 0x21:
        return PartitionSettings(settings.format, data & 0x3FFF, settings.nco)
    return settings
