"""Reference model of Rivanna-SGE at its ports."""

from collections import deque
from dataclasses import dataclass, field
from typing import NamedTuple

WORD_MASK = 0xFFFF_FFFF
ROW_LIMIT = 0xFFFF_FFFF  # first row that no batch holds
ITEMS_PER_BEAT = 8
MAX_PAYLOAD_BEATS = 64

RUN = 0
DELTA = 1


class ModelError(Exception):
    """The case has no outcome that is independent of timing."""


# Port-level inputs

@dataclass
class Segment:
    column: int
    base: int
    row_start: int
    count: int
    encoding: int
    last: bool
    beats: list  # payload beats, 8 items each, seg_tlast on the final one
    spare: int = 0  # header bits 255:83, ignored
    payload_dest: int = None  # seg_tdest on payload beats, ignored


class Word(NamedTuple):
    skip: int
    take: int
    last: bool = False


class Control(NamedTuple):
    mask: int
    runform: int = 0


# Port-level results

class Record(NamedTuple):
    value: int
    count: int


@dataclass
class SegmentOutput:
    index: int  # position of the segment in the segment stream
    entries: list  # dense values as int, run records as Record


@dataclass
class Counters:
    segments: list
    intersections: list
    errors: list
    batches: list
    drops: int = 0
    sel_errors: int = 0
    merges: list = field(default_factory=list)

    @classmethod
    def zero(cls, lanes):
        return cls([0] * lanes, [0] * lanes, [0] * lanes, [0] * lanes, merges=[0] * lanes)

    def plus(self, other):
        def add(a, b):
            return [(x + y) & WORD_MASK for x, y in zip(a, b)]

        return Counters(
            add(self.segments, other.segments),
            add(self.intersections, other.intersections),
            add(self.errors, other.errors),
            add(self.batches, other.batches),
            (self.drops + other.drops) & WORD_MASK,
            (self.sel_errors + other.sel_errors) & WORD_MASK,
            add(self.merges, other.merges),
        )


@dataclass
class Result:
    outputs: list  # per column, a list of SegmentOutput
    counters: Counters


# Internal forms

class Range(NamedTuple):
    lo: int
    hi: int  # inclusive
    batch: int
    batch_end: bool = False


@dataclass
class Run:
    start: int
    length: int
    value: int = 0
    values: list = None  # per row, DELTA only

    @property
    def end(self):
        return self.start + self.length - 1

    def value_at(self, row):
        if self.values is None:
            return self.value
        return self.values[row - self.start]


# Selection input

def decode_selection(words, control_of, lanes):
    """Turn selection words into each lane's range queue."""
    queues = [[] for _ in range(lanes)]
    sel_errors = 0
    batch = 0
    cursor = 0
    for word in words:
        mask = control_of(batch).mask
        lo = cursor + word.skip
        end = lo + word.take

        # Overrun: cut at the row limit and hold the cursor there
        if end > ROW_LIMIT:
            sel_errors += 1
            end = ROW_LIMIT
            lo = min(lo, ROW_LIMIT)
        cursor = end

        enabled = [lane for lane in range(lanes) if mask >> lane & 1]
        if end > lo:
            for lane in enabled:
                queues[lane].append(Range(lo, end - 1, batch))
        if word.last:
            for lane in enabled:
                queues[lane].append(Range(1, 0, batch, batch_end=True))
            batch += 1
            cursor = 0
    return queues, sel_errors


# Segment input

def decode_segment(segment):
    """Return the runs of a segment and whether it is in error."""
    if segment.encoding not in (RUN, DELTA):
        return [], True

    # A run count of 0 needs no beat, so every beat is an extra one
    beats = segment.beats
    count = segment.count
    beats_per_group = 2 if segment.encoding == RUN else 1
    needed = beats_per_group * -(-count // ITEMS_PER_BEAT)
    error = len(beats) != needed
    groups = min(len(beats), needed) // beats_per_group
    runs = []

    value = segment.base
    row = segment.row_start
    for group in range(groups):
        items = min(ITEMS_PER_BEAT, count - group * ITEMS_PER_BEAT)
        if segment.encoding == DELTA:
            deltas = beats[group][:items]
            values = []
            for delta in deltas:
                value = (value + delta) & WORD_MASK
                values.append(value)
            runs.append(Run(row, items, values=values))
            row += items
        else:
            deltas = beats[2 * group][:items]
            lengths = beats[2 * group + 1][:items]
            for delta, length in zip(deltas, lengths):
                value = (value + delta) & WORD_MASK
                runs.append(Run(row, length & WORD_MASK, value))
                row += length & WORD_MASK

    # Rows stay unbounded here, where the engine saturates them at 2^32 - 1.
    # Both select the same rows, since no range reaches that row.
    if any(run.length and run.end >= ROW_LIMIT for run in runs):
        error = True
    return runs, error


# Merge rule

def intersect(run, range_, runform, encoding):
    first = max(run.start, range_.lo)
    last = min(run.end, range_.hi)
    if encoding == RUN and runform:
        return [Record(run.value, last - first + 1)]
    return [run.value_at(row) for row in range(first, last + 1)]


def coalesce_records(records):
    """Merge each record into the previous one of equal value, except into the first.

    The first record leaves alone in the segment's first beat, so merging
    starts with the second. Returns the records and the number of merges.
    """
    merged = []
    merges = 0
    for record in records:
        if len(merged) >= 2 and merged[-1].value == record.value:
            merged[-1] = Record(record.value, merged[-1].count + record.count)
            merges += 1
        else:
            merged.append(record)
    return merged, merges


def merge_lane(lane, segments, ranges, control_of, coalesce=False):
    """Walk one lane's segments against its range queue."""
    queue = deque(ranges)
    outputs = []
    intersections = 0
    errors = 0
    merges = 0

    def head():
        if not queue:
            raise ModelError(f"lane {lane} waits for a range that never comes")
        return queue[0]

    for index, batch, segment in segments:
        runs, error = decode_segment(segment)
        errors += error
        runform = control_of(batch).runform
        entries = []

        for run in runs:
            if run.length == 0:
                continue
            while True:
                current = head()

                # batch end current: pass over every run left in the batch
                if current.batch_end:
                    break
                if current.hi < run.start:
                    queue.popleft()
                    continue
                if run.end < current.lo:
                    break

                # overlap survives
                entries += intersect(run, current, runform, segment.encoding)
                intersections += 1
                if run.end < current.hi:
                    break
                queue.popleft()
                if current.hi == run.end:
                    break

        # Last segment of the batch: drop what is left up to the batch end
        if segment.last:
            while True:
                current = head()
                queue.popleft()
                if current.batch_end:
                    break
            if current.batch != batch:
                raise ModelError(
                    f"lane {lane} pairs segment batch {batch} with range batch {current.batch}")

        if coalesce and segment.encoding == RUN and runform:
            entries, merged = coalesce_records(entries)
            merges += merged
        if entries:
            outputs.append(SegmentOutput(index, entries))
    return outputs, intersections, errors, merges


# Whole engine

def run_model(segments, words, control, lanes=8, change=None, coalesce=False):
    """Expected outputs and counters of one phase.

    change, when given, is (batch, Control): the control values that apply
    from that batch on, as a pending change does at a batch boundary.
    coalesce selects the coalesce revision, which merges run records.
    """
    def control_of(batch):
        if change is not None and batch >= change[0]:
            return change[1]
        return control

    queues, sel_errors = decode_selection(words, control_of, lanes)
    counters = Counters.zero(lanes)
    counters.sel_errors = sel_errors

    # Steering by column and by the mask of the segment's batch
    lane_segments = [[] for _ in range(lanes)]
    column_batch = {}
    for index, segment in enumerate(segments):
        if not 1 <= len(segment.beats) <= MAX_PAYLOAD_BEATS:
            raise ValueError(f"segment {index} has {len(segment.beats)} payload beats")
        batch = column_batch.get(segment.column, 0)
        if segment.last:
            column_batch[segment.column] = batch + 1
        enabled = segment.column < lanes and control_of(batch).mask >> segment.column & 1
        if enabled:
            lane_segments[segment.column].append((index, batch, segment))
            counters.segments[segment.column] += 1
        else:
            counters.drops += 1

    outputs = []
    for lane in range(lanes):
        lane_outputs, intersections, errors, merges = merge_lane(
            lane, lane_segments[lane], queues[lane], control_of, coalesce)
        outputs.append(lane_outputs)
        counters.intersections[lane] = intersections
        counters.errors[lane] = errors
        counters.merges[lane] = merges
        counters.batches[lane] = sum(entry.batch_end for entry in queues[lane])
    return Result(outputs, counters)
