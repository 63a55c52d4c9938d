"""Hand-worked examples for the reference model."""

from itertools import groupby

import pytest

import gen_cases
from sge_model import (
    DELTA, ROW_LIMIT, RUN, WORD_MASK, Control, ModelError, Record, Segment, Word,
    decode_segment, run_model,
)

ALL_LANES = Control(0xFF)
TOP_ROW = 2**32 - 2  # last row a batch can hold


def beat(*items):
    return list(items) + [0] * (8 - len(items))


def delta(column, row_start, count, beats, base=0, last=True):
    return Segment(column, base, row_start, count, DELTA, last, beats)


def runs(column, row_start, count, beats, base=0, last=True):
    return Segment(column, base, row_start, count, RUN, last, beats)


def output_of(result, column):
    return [(item.index, item.entries) for item in result.outputs[column]]


# DELTA segment

def test_delta_segment_two_ranges():
    # values 101 103 106 110 115 121 128 136 | 146 166 on rows 0 to 9
    segment = delta(2, 0, 10, [beat(1, 2, 3, 4, 5, 6, 7, 8), beat(10, 20, 99, 99)], base=100)
    words = [Word(2, 3), Word(1, 3, last=True)]  # rows [2, 5) and [6, 9)
    result = run_model([segment], words, ALL_LANES)
    assert output_of(result, 2) == [(0, [106, 110, 115, 128, 136, 146])]

    # [2,4] in beat 0, [6,8] split over beat 0 and beat 1
    counters = result.counters
    assert counters.intersections[2] == 3
    assert counters.segments == [0, 0, 1, 0, 0, 0, 0, 0]
    assert counters.errors == [0] * 8
    assert counters.batches == [1] * 8
    assert (counters.drops, counters.sel_errors) == (0, 0)


def test_delta_values_wrap():
    segment = delta(0, 0, 2, [beat(0xFFFF_FFFF, 3)], base=1)
    result = run_model([segment], [Word(0, 2, last=True)], ALL_LANES)
    assert output_of(result, 0) == [(0, [0, 3])]


# RUN segment in both forms

RUN_SEGMENT = runs(5, 10, 3, [beat(5, 2, 0xFFFF_FFFF, 77), beat(4, 0, 6, 77)])
RUN_WORDS = [Word(12, 5, last=True)]  # rows [12, 16]


def test_run_segment_run_form():
    # runs [10,13]=5, empty, [14,19]=6
    result = run_model([RUN_SEGMENT], RUN_WORDS, Control(0xFF, runform=1))
    assert output_of(result, 5) == [(0, [Record(5, 2), Record(6, 3)])]
    assert result.counters.intersections[5] == 2


def test_run_segment_dense_form():
    result = run_model([RUN_SEGMENT], RUN_WORDS, Control(0xFF, runform=0))
    assert output_of(result, 5) == [(0, [5, 5, 6, 6, 6])]
    assert result.counters.intersections[5] == 2


def test_run_form_leaves_delta_dense():
    segment = delta(0, 0, 3, [beat(1, 1, 1)])
    result = run_model([segment], [Word(0, 3, last=True)], Control(0xFF, runform=1))
    assert output_of(result, 0) == [(0, [1, 2, 3])]


def test_run_split_by_two_ranges():
    segment = runs(1, 0, 1, [beat(9), beat(20)])
    words = [Word(2, 3), Word(5, 4, last=True)]  # [2,4] and [10,13]
    result = run_model([segment], words, Control(0xFF, runform=1))
    assert output_of(result, 1) == [(0, [Record(9, 3), Record(9, 4)])]
    assert result.counters.intersections[1] == 2


# Batches

def test_empty_batch():
    first = delta(0, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    second = delta(0, 0, 8, [beat(2, 2, 2, 2, 2, 2, 2, 2)])
    words = [Word(0, 0, last=True), Word(1, 2, last=True)]
    result = run_model([first, second], words, Control(0x01))
    assert output_of(result, 0) == [(1, [4, 6])]
    assert result.counters.batches[0] == 2
    assert result.counters.intersections[0] == 1


def test_batch_ending_in_skip():
    first = delta(0, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    second = delta(0, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    words = [Word(0, 2), Word(5, 0, last=True), Word(7, 1, last=True)]
    result = run_model([first, second], words, Control(0x01))
    assert output_of(result, 0) == [(0, [1, 2]), (1, [8])]


def test_range_touching_last_row():
    segment = delta(3, TOP_ROW - 7, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    words = [Word(TOP_ROW - 2, 3, last=True)]  # rows 2^32-4 to 2^32-2
    result = run_model([segment], words, Control(0x08))
    assert output_of(result, 3) == [(0, [6, 7, 8])]
    assert result.counters.sel_errors == 0
    assert result.counters.errors[3] == 0


def test_overrun_is_cut_and_counted():
    segment = delta(3, TOP_ROW - 7, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    first = delta(3, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    words = [Word(TOP_ROW - 2, 10), Word(0, 0, last=True), Word(1, 1, last=True)]
    result = run_model([segment, first], words, Control(0x08))
    assert output_of(result, 3) == [(0, [6, 7, 8]), (1, [2])]
    assert result.counters.sel_errors == 1


def test_words_past_the_limit_select_nothing():
    # runs [L-200, L-51] = 7 and [L-50, L+29] = 8, with L = 2^32 - 1
    segment = runs(0, ROW_LIMIT - 200, 2, [beat(7, 1), beat(150, 80)])
    words = [Word(ROW_LIMIT - 180, 20), Word(100, 30), Word(40, 4), Word(3, 4),
             Word(0, 2, last=True)]
    result = run_model([segment], words, Control(0x01, runform=1))
    assert output_of(result, 0) == [(0, [Record(7, 20), Record(7, 10), Record(8, 20)])]
    assert result.counters.sel_errors == 3
    assert result.counters.errors[0] == 1
    assert result.counters.intersections[0] == 3


def test_segments_without_last_keep_the_range():
    first = delta(0, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)], last=False)
    second = delta(0, 8, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)], base=8)
    result = run_model([first, second], [Word(5, 5, last=True)], Control(0x01))
    assert output_of(result, 0) == [(0, [6, 7, 8]), (1, [9, 10])]


def test_passed_rows_meet_only_queued_ranges():
    first = delta(0, 8, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)], last=False)
    again = delta(0, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    words = [Word(0, 4), Word(6, 3), Word(7, 6, last=True)]  # [0,3] [10,12] [20,25]
    result = run_model([first, again], words, Control(0x01))
    assert output_of(result, 0) == [(0, [3, 4, 5])]


# Segment faults

def test_invalid_encoding_still_closes_batch():
    bad = Segment(0, 0, 0, 8, 2, True, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    good = delta(0, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    words = [Word(0, 8, last=True), Word(0, 1, last=True)]
    result = run_model([bad, good], words, Control(0x01))
    assert output_of(result, 0) == [(1, [1])]
    assert result.counters.errors[0] == 1
    assert result.counters.segments[0] == 2


def test_zero_count_is_one_error():
    bad = delta(0, 0, 0, [beat(1), beat(1)])
    good = delta(0, 0, 1, [beat(4)])
    words = [Word(0, 8, last=True), Word(0, 1, last=True)]
    result = run_model([bad, good], words, Control(0x01))
    assert output_of(result, 0) == [(1, [4])]
    assert result.counters.errors[0] == 1


def test_missing_runs_are_empty():
    # 10 runs need 4 beats; the value beat of the second pair is unpaired
    values = beat(1, 1, 1, 1, 1, 1, 1, 1)
    lengths = beat(1, 1, 1, 1, 1, 1, 1, 1)
    short = runs(0, 0, 10, [values, lengths, beat(1, 1)])
    result = run_model([short], [Word(0, 100, last=True)], Control(0x01, runform=1))
    assert output_of(result, 0) == [(0, [Record(v, 1) for v in range(1, 9)])]
    assert result.counters.errors[0] == 1
    assert result.counters.intersections[0] == 8


def test_extra_beats_are_dropped():
    long = delta(0, 0, 3, [beat(1, 1, 1, 5), beat(7, 7, 7, 7, 7, 7, 7, 7)])
    result = run_model([long], [Word(0, 100, last=True)], Control(0x01))
    assert output_of(result, 0) == [(0, [1, 2, 3])]
    assert result.counters.errors[0] == 1


def test_rows_past_the_limit():
    segment = delta(0, TOP_ROW - 1, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    result = run_model([segment], [Word(TOP_ROW - 1, 2, last=True)], Control(0x01))
    assert output_of(result, 0) == [(0, [1, 2])]
    assert result.counters.errors[0] == 1


def test_several_faults_count_once():
    bad = Segment(0, 0, 0, 0, 3, True, [beat(), beat(), beat()])
    result = run_model([bad], [Word(0, 1, last=True)], Control(0x01))
    assert result.outputs[0] == []
    assert result.counters.errors[0] == 1


# Steering

def test_drop_for_disabled_lane():
    dropped = delta(2, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    kept = delta(3, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    result = run_model([dropped, kept], [Word(0, 1, last=True)], Control(0x0B))
    assert output_of(result, 2) == []
    assert output_of(result, 3) == [(1, [1])]
    counters = result.counters
    assert counters.drops == 1
    assert counters.segments == [0, 0, 0, 1, 0, 0, 0, 0]
    assert counters.batches == [1, 1, 0, 1, 0, 0, 0, 0]


def test_drop_for_column_beyond_lanes():
    dropped = delta(6, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)])
    result = run_model([dropped], [Word(0, 1, last=True)], Control(0x3F), lanes=6)
    assert result.counters.drops == 1
    assert result.counters.segments == [0] * 6


def test_mask_change_at_batch_boundary():
    # column 1 joins from batch 1, its batch-0 segment is dropped
    segments = [
        delta(1, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)]),
        delta(0, 0, 8, [beat(1, 1, 1, 1, 1, 1, 1, 1)]),
        delta(0, 0, 8, [beat(2, 2, 2, 2, 2, 2, 2, 2)]),
        delta(1, 0, 8, [beat(3, 3, 3, 3, 3, 3, 3, 3)]),
    ]
    words = [Word(0, 1, last=True), Word(1, 1, last=True)]
    result = run_model(segments, words, Control(0x01), change=(1, Control(0x03)))
    assert output_of(result, 0) == [(1, [1]), (2, [4])]
    assert output_of(result, 1) == [(3, [6])]
    assert result.counters.drops == 1
    assert result.counters.batches[:2] == [2, 1]


def test_unpaired_batches_are_refused():
    segments = [delta(1, 0, 8, [beat(1)])]
    with pytest.raises(ModelError):
        run_model(segments, [Word(0, 1, last=False)], Control(0x03))


# Generated cases against row sets

def row_set_outcome(phase, lanes, change):
    """Outputs of a stream in row order, by overlap of runs and ranges."""
    def control_of(batch):
        return change[1] if change and batch >= change[0] else phase.control

    selected = [[]]
    cursor = 0
    for word in phase.words:
        lo = min(cursor + word.skip, ROW_LIMIT)
        cursor = min(lo + word.take, ROW_LIMIT)
        if cursor > lo:
            selected[-1].append((lo, cursor - 1))
        if word.last:
            selected.append([])
            cursor = 0

    outputs = [[] for _ in range(lanes)]
    intersections = [0] * lanes
    batch_of = {}
    for index, segment in enumerate(phase.segments):
        batch = batch_of.get(segment.column, 0)
        batch_of[segment.column] = batch + segment.last
        control = control_of(batch)
        if segment.column >= lanes or not control.mask >> segment.column & 1:
            continue
        entries = []
        for run in decode_segment(segment)[0]:
            for lo, hi in selected[batch]:
                first, last = max(lo, run.start), min(hi, run.end)
                if first > last:
                    continue
                intersections[segment.column] += 1
                if segment.encoding == RUN and control.runform:
                    entries.append(Record(run.value, last - first + 1))
                else:
                    entries += [run.value_at(row) for row in range(first, last + 1)]
        if entries:
            outputs[segment.column].append((index, entries))
    return outputs, intersections


@pytest.mark.parametrize("name", sorted(gen_cases.RUNS))
def test_generated_cases_match_row_sets(name):
    lanes = gen_cases.LANES
    for phase in gen_cases.RUNS[name]():
        change = (gen_cases.change_batch(phase), phase.change) if phase.change else None
        result = run_model(phase.segments, phase.words, phase.control, lanes, change)
        outputs, intersections = row_set_outcome(phase, lanes, change)
        assert [[(o.index, o.entries) for o in lane] for lane in result.outputs] == outputs
        assert result.counters.intersections == intersections


# Coalescing

def run_values(values, lengths):
    """Value and length beats of a RUN segment whose runs take the given values."""
    deltas = [(b - a) & WORD_MASK for a, b in zip([0] + values, values)]
    beats = []
    for first in range(0, len(values), 8):
        beats += [beat(*deltas[first:first + 8]), beat(*lengths[first:first + 8])]
    return beats


def coalesced(segments, words, mask=0x01, runform=1, change=None):
    return run_model(segments, words, Control(mask, runform), coalesce=True, change=change)


def test_first_record_exception():
    # one run of value 5 over rows 0 to 9, ranges [0, 2) and [4, 6)
    segment = runs(0, 0, 1, run_values([5], [10]))
    result = coalesced([segment], [Word(0, 2), Word(2, 2, last=True)])
    assert output_of(result, 0) == [(0, [Record(5, 2), Record(5, 2)])]
    assert result.counters.merges[0] == 0
    assert result.counters.intersections[0] == 2


def test_pieces_of_one_run_merge_after_the_first_record():
    segment = runs(0, 0, 1, run_values([5], [10]))
    result = coalesced([segment], [Word(0, 2), Word(2, 2), Word(1, 2, last=True)])
    assert output_of(result, 0) == [(0, [Record(5, 2), Record(5, 4)])]
    assert result.counters.merges[0] == 1


def test_first_beat_of_two_values_ends_alone():
    # runs (5, 4 rows) and (6, 4 rows) under [0, 4): one record, whatever the batch end's timing
    segment = runs(0, 0, 2, run_values([5, 6], [4, 4]))
    result = coalesced([segment], [Word(0, 4), Word(0, 0, last=True)])
    assert output_of(result, 0) == [(0, [Record(5, 4)])]
    assert result.counters.merges[0] == 0


def test_equal_values_across_an_unselected_run():
    segment = runs(0, 0, 4, run_values([1, 5, 7, 5], [2, 3, 3, 3]))
    result = coalesced([segment], [Word(0, 5), Word(3, 3, last=True)])
    assert output_of(result, 0) == [(0, [Record(1, 2), Record(5, 6)])]
    assert result.counters.merges[0] == 1


def test_equal_values_across_a_zero_length_run():
    segment = runs(0, 0, 4, run_values([1, 5, 9, 5], [2, 3, 0, 3]))
    result = coalesced([segment], [Word(0, 8, last=True)])
    assert output_of(result, 0) == [(0, [Record(1, 2), Record(5, 6)])]
    assert result.counters.merges[0] == 1


def test_merge_into_the_last_record_of_a_full_beat():
    values = [100, 1, 2, 3, 4, 5, 6, 7, 8, 8, 9]
    segment = runs(0, 0, len(values), run_values(values, [2] * len(values)))
    result = coalesced([segment], [Word(0, 22, last=True)])
    expected = [Record(100, 2)] + [Record(v, 2) for v in range(1, 8)]
    expected += [Record(8, 4), Record(9, 2)]
    assert output_of(result, 0) == [(0, expected)]
    assert result.counters.merges[0] == 1


def test_no_merge_across_segments():
    first = runs(0, 0, 2, run_values([3, 5], [2, 2]), last=False)
    second = runs(0, 4, 2, run_values([5, 5], [2, 2]))
    result = coalesced([first, second], [Word(0, 8, last=True)])
    assert output_of(result, 0) == [(0, [Record(3, 2), Record(5, 2)]),
                                    (1, [Record(5, 2), Record(5, 2)])]
    assert result.counters.merges[0] == 0


def test_dense_output_never_merges():
    segment = runs(0, 0, 3, run_values([1, 4, 4], [1, 2, 1]))
    result = coalesced([segment], [Word(0, 4, last=True)], runform=0)
    assert output_of(result, 0) == [(0, [1, 4, 4, 4])]
    assert result.counters.merges[0] == 0

    rows = delta(0, 0, 4, [beat(7, 0, 0, 0)])
    result = coalesced([rows], [Word(0, 4, last=True)], runform=1)
    assert output_of(result, 0) == [(0, [7, 7, 7, 7])]
    assert result.counters.merges[0] == 0


def test_form_change_at_a_batch_boundary():
    values = [2, 6, 6, 6]
    first = runs(0, 0, 4, run_values(values, [1] * 4))
    second = runs(0, 0, 4, run_values(values, [1] * 4))
    words = [Word(0, 4, last=True), Word(0, 4, last=True)]
    result = coalesced([first, second], words, runform=0, change=(1, Control(0x01, 1)))
    assert output_of(result, 0) == [(0, [2, 6, 6, 6]), (1, [Record(2, 1), Record(6, 3)])]
    assert result.counters.merges[0] == 2


def test_base_revision_is_unchanged():
    segment = runs(0, 0, 1, run_values([5], [10]))
    words = [Word(0, 2), Word(2, 2), Word(1, 2, last=True)]
    result = run_model([segment], words, Control(0x01, 1))
    assert output_of(result, 0) == [(0, [Record(5, 2), Record(5, 2), Record(5, 2)])]
    assert result.counters.merges[0] == 0


def regroup(entries):
    """Coalescing as a grouping: the first record alone, then equal neighbours joined."""
    if not entries or not isinstance(entries[0], Record):
        return entries
    rest = [Record(value, sum(r.count for r in group))
            for value, group in groupby(entries[1:], key=lambda r: r.value)]
    return entries[:1] + rest


ALL_RUNS = {**gen_cases.RUNS, **gen_cases.COALESCE_RUNS}


@pytest.mark.parametrize("name", sorted(ALL_RUNS))
def test_coalesced_cases_match_row_sets(name):
    lanes = gen_cases.LANES
    for phase in ALL_RUNS[name]():
        change = (gen_cases.change_batch(phase), phase.change) if phase.change else None
        result = run_model(phase.segments, phase.words, phase.control, lanes, change,
                           coalesce=True)
        outputs, intersections = row_set_outcome(phase, lanes, change)
        merged = [[(index, regroup(entries)) for index, entries in lane] for lane in outputs]
        assert [[(o.index, o.entries) for o in lane] for lane in result.outputs] == merged
        assert result.counters.intersections == intersections
        records = [sum(len(e) for _, e in lane if e and isinstance(e[0], Record))
                   for lane in outputs]
        kept = [sum(len(e) for _, e in lane if e and isinstance(e[0], Record)) for lane in merged]
        assert result.counters.merges == [a - b for a, b in zip(records, kept)]
