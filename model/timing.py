"""Timing model of the beam buffer halves, used to decide which sections are dropped."""

import itertools
from dataclasses import dataclass

from model.partition import ModelError, section_beats

FREE, WRITING, FULL, READING = range(4)


@dataclass(frozen=True)
class Latencies:
    """Internal delays that the specification leaves to the implementation."""
    # Cycles from a pair's last input beat to its buffer write, and from a
    # reader start to its first output beat. A half is freed when lead beats of
    # its section are still to leave, gap idles the port between sections and
    # drop markers, marker is the reader's time for a marker, and abandon_keeps
    # counts an abandoned section as the last kept one.
    write: int = 14
    read: int = 11
    lead: int = 0
    gap: int = 0
    abandon_keeps: bool = False
    marker: int = 1


@dataclass
class SectionTiming:
    """What one latency set predicts for one section."""
    dropped: bool = False
    decided: int = None
    first_beat: int = None
    last_beat: int = None


@dataclass
class MarkerTiming:
    """One drop marker: the section whose key it carries and the kept section that it follows."""
    key: int
    after: int = None
    epoch: int = 0
    beat: int = None


def simulate(sections, resets, ready, beams, latencies, markers=None):
    """Return a SectionTiming for each section record under one set of latencies, ready[t] being out_ready.

    Every drop marker is appended to markers, a list of MarkerTiming, when its run starts.
    """
    timings = [SectionTiming() for _ in sections]
    markers = [] if markers is None else markers
    events = {}
    for index, record in enumerate(sections):
        if record.first_pair_cycle is not None:
            events.setdefault(record.first_pair_cycle + latencies.write, []).append(("decide", index))
        if record.abort_cycle is not None:
            events.setdefault(record.abort_cycle + latencies.write, []).append(("abort", index))
        if record.end_cycle is not None:
            events.setdefault(record.end_cycle + latencies.write, []).append(("full", index))
    in_reset = set()
    for start, end in resets:
        in_reset.update(range(start, end + 1))

    halves = [FREE, FREE]
    owner = [None, None]
    written = {}
    last_kept = None
    kept_before = {}
    handed = None
    read_queue = []
    reading = None
    reader_free = 0
    output = []
    last_emit = -10**9
    epoch = 0

    for cycle in range(len(ready)):
        if cycle in in_reset:
            if cycle - 1 not in in_reset:
                epoch += 1
            halves = [FREE, FREE]
            owner = [None, None]
            written = {}
            last_kept = None
            handed = None
            read_queue = []
            reading = None
            output = []
            continue

        for kind, index in events.get(cycle, []):
            record = sections[index]
            if record.epoch != epoch:
                continue
            if kind == "decide":
                target = 0 if last_kept is None else 1 - last_kept
                timings[index].decided = cycle
                if halves[target] in (FULL, READING):
                    timings[index].dropped = True

                    # one marker for a run of drops, after the last section handed to the reader
                    if read_queue and isinstance(read_queue[-1], MarkerTiming):
                        read_queue[-1].key = index
                    else:
                        read_queue.append(MarkerTiming(index, handed, epoch))
                        markers.append(read_queue[-1])
                    continue
                if halves[target] == WRITING:
                    raise ModelError("two sections written into one half")
                halves[target] = WRITING
                owner[target] = index
                written[index] = target
                kept_before[index] = last_kept
                last_kept = target
            elif kind == "abort":
                if index in written and halves[written[index]] == WRITING and owner[written[index]] == index:
                    halves[written[index]] = FREE
                    owner[written[index]] = None
                    if not latencies.abandon_keeps:
                        last_kept = kept_before[index]
            elif kind == "full":
                if index in written:
                    halves[written[index]] = FULL
                    read_queue.append(index)
                    handed = index

        # reader takes a full half or a marker
        if reading is None and read_queue and cycle >= reader_free:
            item = read_queue.pop(0)
            if isinstance(item, MarkerTiming):
                output.append([item, 1, 0, cycle + latencies.read])
                reader_free = cycle + latencies.marker
            else:
                index = item
                halves[written[index]] = READING
                total = beams * section_beats(sections[index].section, beams)
                reading = index
                output.append([index, total, 0, cycle + latencies.read])
                if total - latencies.lead <= 0:
                    halves[written[index]] = FREE
                    reading = None

        # output port
        if output and ready[cycle]:
            entry = output[0]
            index, total, sent, available = entry
            start_ok = sent > 0 or cycle >= last_emit + 1 + latencies.gap
            if cycle >= available and start_ok:
                entry[2] = sent = sent + 1
                last_emit = cycle
                if isinstance(index, MarkerTiming):
                    index.beat = cycle
                    output.pop(0)
                    continue
                if sent == 1:
                    timings[index].first_beat = cycle
                if sent == total - latencies.lead and reading == index:
                    halves[written[index]] = FREE
                    reading = None
                if sent == total:
                    timings[index].last_beat = cycle
                    output.pop(0)
    return timings


LATENCY_GRID = [
    Latencies(write, read, lead, gap, marker=marker)
    for write, read, lead, gap, marker in itertools.product((6, 24), (4, 12), (0, 32), (0, 3), (1, 4))
    if write + read <= 34
]


def decide(sections, resets, ready, beams, abandon_readings=(False, True), grid=None, open_drops=False):
    """Return (latencies, section timings, markers) under every latency set.

    Raises ModelError when the drop outcomes or the drop markers differ between latency sets. With open_drops,
    drops may differ, and markers need only carry the same keys.
    """
    grid = grid or LATENCY_GRID
    results = []
    for latencies in grid:
        for keeps in abandon_readings:
            variant = Latencies(latencies.write, latencies.read, latencies.lead, latencies.gap, keeps,
                                latencies.marker)
            markers = []
            results.append((variant, simulate(sections, resets, ready, beams, variant, markers), markers))
    reference = [t.dropped for t in results[0][1]]
    reference_markers = [(m.key, m.after, m.epoch) for m in results[0][2]]
    if open_drops:
        reference_markers = [(m.key, m.epoch) for m in results[0][2]]
        for variant, _, markers in results[1:]:
            if [(m.key, m.epoch) for m in markers] != reference_markers:
                raise ModelError(f"drop marker keys depend on {variant}")
        return results
    for variant, timing, markers in results[1:]:
        outcome = [t.dropped for t in timing]
        if outcome != reference:
            index = next(i for i, (a, b) in enumerate(zip(reference, outcome)) if a != b)
            record = sections[index]
            raise ModelError(f"drop of symbol {record.symbol} section {record.section} depends on {variant}")
        if [(m.key, m.after, m.epoch) for m in markers] != reference_markers:
            raise ModelError(f"drop markers depend on {variant}")
    return results


def drops_before(results, cycle, since=0, window=20):
    """Return the drops decided from cycle since up to a check cycle, raising ModelError when unsettled."""
    counts = set()
    for variant, timing, _ in results:
        count = 0
        for entry in timing:
            if entry.dropped and entry.decided is not None and entry.decided >= since:
                if cycle - window <= entry.decided < cycle:
                    raise ModelError(f"a drop decision lies within {window} cycles of a check at {cycle}")
                if entry.decided < cycle:
                    count += 1
        counts.add(count)
    if len(counts) != 1:
        raise ModelError(f"drop count at cycle {cycle} is not settled")
    return counts.pop()
