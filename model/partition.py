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
SEND_PER_WORD = 8                  # result words leave at one per cycle, shared by eight partitions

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


@dataclass
class Rep:
    occasion: int
    rep: int
    antenna: int
    long: bool
    samples: list = None
    words: int = 0
    write_cycles: list = field(default_factory=list)   # (early, late) per word
    done: tuple = (0, 0)
    dropped: bool = False
    release: tuple = (math.inf, math.inf)


@dataclass
class PartitionSettings:
    format: int = 0
    cp_len: int = 0
    nco: tuple = (0, 0, 0, 0)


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


def run_partition(part_id, stream, word_cycle, occasions, jobs, config, lanes=2):
    """Result blocks of one partition, in the order it sends them.

    stream is frontend.parse_stream() of the partition's words, word_cycle(w)
    the cycle of stream word w. occasions are the sequencer's OCC_START
    commands as (decision word, cycle, apply, long prefix), jobs its
    DFT_START commands as (cycle, antenna, long), config the core-side
    configuration writes as (earliest cycle, latest cycle, cfg_addr, data),
    in order.
    """
    pending = PartitionSettings()
    current = PartitionSettings()
    flag_events = [(word_cycle(w), FLAG_PARITY) for w in stream.parity_errors]
    flag_events += [(word_cycle(w), FLAG_SEQUENCE) for w in stream.sequence_errors]

    # occasions and their captures
    reps = [[] for _ in range(4)]
    for number, (decision_word, cycle, apply, long_prefix) in enumerate(occasions):
        arrival = cycle + COMMAND_LATENCY
        for early, late, address, data in config:
            if decide(early, late, arrival, arrival, f"configuration write against OCC_START {number}"):
                pending = apply_config(pending, part_id, address, data)
        if apply:
            current = pending
        settings = current
        fmt = FORMATS.get(settings.format)
        if fmt is None:
            continue
        start = frontend.symbol_start_after(stream, decision_word)
        if start is None:
            continue
        _, indices = start
        for antenna in range(4):
            if antenna not in indices:
                continue
            first = indices[antenna] + settings.cp_len + (32 if long_prefix else 0) - fmt.priming
            samples = stream.samples[antenna][first:first + frontend.window_length(fmt)]
            word_of = stream.word_of[antenna][first:first + frontend.window_length(fmt)]
            complete = sum(1 for r in range(fmt.reps)
                           if fmt.priming + (r + 1) * fmt.rep_len + fmt.tail <= len(samples))
            if complete == 0:
                continue
            outputs = frontend.antenna_chain(samples, fmt, settings.nco[antenna], complete)
            for rep, values in enumerate(outputs):
                entry = Rep(number, rep, antenna, fmt.long, values, fmt.words)
                for x in range(fmt.words):
                    k = min(4 * x + 3, fmt.n_points - 1)
                    cycle_in = word_cycle(word_of[last_input(fmt, rep, k)])
                    entry.write_cycles.append((cycle_in + FRONT_LATENCY[0], cycle_in + FRONT_LATENCY[1]))
                entry.done = entry.write_cycles[-1]
                reps[antenna].append(entry)

    # transforms, in command order
    queues = [list(r) for r in reps]
    owners = [[None] * frontend.RING_WORDS for _ in range(4)]
    pointers = [0] * 4
    captured = [[] for _ in range(4)]
    blocks = []
    for cycle, antenna, long in sorted(jobs):
        arrival = cycle + COMMAND_LATENCY
        capture_until(queues[antenna], owners[antenna], pointers, antenna, captured[antenna],
                      arrival, flag_events)
        if not captured[antenna]:
            flag_events.append((arrival, FLAG_OVERRUN))
            continue
        entry = captured[antenna].pop(0)
        if entry.dropped:
            continue
        if entry.long != long:
            raise NotImplementedError("transform size differs from the captured repetition")
        n_points = 839 if entry.long else 139
        handoff = arrival + czt.schedule_figures(n_points, lanes)["T"]
        bins, exponent = czt.transform(entry.samples, n_points, lanes)
        flags = 0
        for event_cycle, bit in flag_events:
            if decide(event_cycle + FLAG_LATENCY[0], event_cycle + FLAG_LATENCY[1], handoff, handoff,
                      f"flag {bit} at the start of a block"):
                flags |= 1 << bit
        block = Block(part_id, antenna, entry.occasion, entry.rep, exponent, n_points, flags, bins)
        length = len(block.words())
        entry.release = (handoff + length, handoff + SEND_PER_WORD * length + 200)
        blocks.append(block)
    return blocks


def capture_until(queue, owners, pointers, antenna, captured, cycle, flag_events):
    """Captures every repetition of the antenna finished before cycle, with the drop rule."""
    while queue and decide(queue[0].done[0], queue[0].done[1], cycle, cycle,
                           f"capture of antenna {antenna} against DFT_START"):
        entry = queue.pop(0)
        start = pointers[antenna]
        for x, (early, late) in enumerate(entry.write_cycles):
            word = (start + x) % frontend.RING_WORDS
            owner = owners[word]
            if owner is not None and owner is not entry and not owner.dropped:
                if decide(early, late, owner.release[0], owner.release[1],
                          f"capture word {word} of antenna {antenna} against a block send"):
                    entry.dropped = True
                    flag_events.append((early, FLAG_DROP))
                    break
            owners[word] = entry
        if not entry.dropped:
            pointers[antenna] = (start + entry.words) % frontend.RING_WORDS
        captured.append(entry)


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
