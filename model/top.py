from dataclasses import replace

import frontend
import partition
import sequencer

# REGISTER MAP
ID = 0x000
CTRL = 0x004
COMMIT = 0x008
STATUS = 0x00C
FORMAT = 0x010
CP_LEN = 0x014
OCC = 0x018
TBL_SEL = 0x020
TBL_I = 0x024
TBL_Q = 0x028
NCO_BASE = 0x100

WRITE_CYCLES = 120                 # upper estimate of one AHB write through the crossing, in clk cycles


def nco_address(part, antenna):
    return NCO_BASE + 16 * part + 4 * antenna


def core_writes(regs):
    """Core configuration writes (cfg_addr, data) of a list of AHB writes (address, data)."""
    writes = []
    for address, data in regs:
        if NCO_BASE <= address < NCO_BASE + 0x80:
            writes.append((((address - NCO_BASE) >> 2) & 0x1F, data & 0xFFFFFF))
        elif address == FORMAT:
            writes.append((0x20, data & 15))
        elif address == CP_LEN:
            writes.append((0x21, data & 0x3FFF))
        elif address == OCC:
            writes.append((0x22, data & 0xFFFF))
        elif address == CTRL:
            writes.append((0x23, data & 1))
        elif address == COMMIT:
            writes.append((0x80, 0))
    return writes


def timed_writes(regs, first_cycle):
    """Core writes with (earliest, latest) arrival, for writes that begin at first_cycle."""
    timed = []
    for number, (address, data) in enumerate(core_writes(regs)):
        timed.append((first_cycle + number, first_cycle + (number + 1) * WRITE_CYCLES, address, data))
    return timed


def sequencer_settings(writes):
    """Applies core writes to the sequencer's pending copy."""
    def apply(settings, address, data):
        if address < 0x20:
            nco = list(settings.nco)
            nco[address] = data
            return replace(settings, nco=tuple(nco))
        if address == 0x20:
            return replace(settings, format=data)
        if address == 0x21:
            return replace(settings, cp_len=data)
        if address == 0x22:
            return replace(settings, occ=data)
        return settings
    return apply


def enable_spans(config):
    """Times with CTRL[0] set, as (enable cycle, (earliest, latest) cycle of the clear or None)."""
    spans = []
    for early, late, address, data in config:
        if address != 0x23:
            continue
        if data & 1 and (not spans or spans[-1][1] is not None):
            spans.append((late, None))
        elif not data & 1 and spans and spans[-1][1] is None:
            spans[-1] = (spans[-1][0], (early, late))
    return spans


def run_top(streams, regs, t0=0, lanes=2, update=None, update_word=None, follow=None, follow_word=None,
            stall_until=0, records=None):
    """Result blocks of all partitions from the eight streams and the AHB writes.

    regs are written before the stream starts (cycle t0 is after them); update
    and follow, if given, are written from the cycles of stream words
    update_word and follow_word on. The framer holds res_ready low until
    cycle stall_until. If records is a list, it receives each partition's
    record (see partition.run_partition).
    Returns (blocks per partition, sequencer result).
    """
    def word_cycle(word):
        return t0 + (9 * word) // 2

    config = timed_writes(regs, t0 - WRITE_CYCLES * (len(regs) + 1))
    if update:
        config += timed_writes(update, word_cycle(update_word))
    if follow:
        config += timed_writes(follow, word_cycle(follow_word))

    parsed = {}
    for words in streams:
        key = id(words)
        if key not in parsed:
            parsed[key] = frontend.parse_stream(words)
    stream0 = parsed[id(streams[0])]

    # sequencer view of the settings
    apply = sequencer_settings(config)
    taken = []
    spans = enable_spans(config)

    def settings_at(cycle):
        pending = sequencer.Settings()
        commit = False
        for early, late, address, data in config:
            if not partition.decide(early, late, cycle, cycle, "configuration write against a decision"):
                continue
            pending = apply(pending, address, data)
            if address == 0x80:
                commit = (early, late)
        commit_pending = commit is not False and (not taken or taken[-1] < commit)
        return pending, commit_pending, lambda: taken.append(commit)

    def sample_cycle(n):
        return word_cycle(stream0.word_of[0][min(n, len(stream0.word_of[0]) - 1)])

    if not spans:
        return [[] for _ in streams], sequencer.SequencerResult()
    seq = sequencer.run_sequencer(stream0, sample_cycle, settings_at, lanes, spans=spans)

    # commands as the partitions see them
    # FLUSH leaves the sequencer in the cycle after the clear reaches it.
    occasions = [(stream0.word_of[0][o.decide_sample], sample_cycle(o.decide_sample), o.apply, o.long_prefix)
                 for o in seq.occasions]
    jobs = [(job.start_cycle, job.antenna, job.long) for job in seq.jobs if not job.lost]
    flushes = [(early + partition.COMMAND_LATENCY + 1, late + partition.COMMAND_LATENCY + 1)
               for early, late in seq.flushes]
    partition_config = [c for c in config if c[2] < 0x20 or c[2] in (0x20, 0x21)]
    blocks = []
    for part, words in enumerate(streams):
        options = {"stall_until": stall_until, "flushes": flushes}
        if records is not None:
            records.append({})
            options["record"] = records[-1]
        blocks.append(partition.run_partition(part, parsed[id(words)], word_cycle, occasions, jobs,
                                              partition_config, lanes, **options))
    return blocks, seq
