import random

import pytest

from . import records
from .cycle import PROFILES, RUNS, STANDARD_RUNS, Config, Frame, Model, line_rate_frames, main, simulate

CHECKS = ("order_ok", "in_flight_ok", "words_ok", "drained")


def minimum_frame(lane, ts, queue, first_rx):
    _, tuple_beat, hash_cycles = PROFILES["ipv4"]
    return Frame(lane, ts, 4, queue, tuple_beat, hash_cycles, first_rx)


def test_single_record_timing():
    lanes = [[minimum_frame(0, 100, 5, 110)], [], [], []]
    model = Model(Config(), lanes)
    result = model.run()
    assert all(result[key] for key in CHECKS)
    assert model.in_flight == [6]
    assert result["flushes"] == 1
    frame = model.releases[0]
    assert frame.last_write - frame.release == 6


def test_single_record_timing_dual_issue():
    lanes = [[minimum_frame(0, 100, 5, 110)], [], [], []]
    model = Model(Config(dual_issue=True), lanes)
    result = model.run()
    assert all(result[key] for key in CHECKS)
    assert model.in_flight == [4]


# words past the four slot beats come from the read port, one per cycle
def test_long_record_dual_issue_timing():
    _, tuple_beat, hash_cycles = PROFILES["long"]
    lanes = [[Frame(0, 100, 95, 5, tuple_beat, hash_cycles, 110)], [], [], []]
    model = Model(Config(dual_issue=True), lanes)
    result = model.run()
    assert all(result[key] for key in CHECKS)
    assert model.in_flight == [94]


# each lane keeps a second frame behind its head, so no lane waits on its watermark
def test_preloaded_lanes_release_on_consecutive_cycles():
    lanes = [
        [minimum_frame(lane, 100 + lane, lane, 120), minimum_frame(lane, 110 + lane, 8 + lane, 126)]
        for lane in range(4)
    ]
    model = Model(Config(), lanes)
    result = model.run()
    assert all(result[key] for key in CHECKS)
    first = model.releases[:4]
    assert [frame.lane for frame in first] == [0, 1, 2, 3]
    assert [frame.release - first[0].release for frame in first] == [0, 1, 2, 3]


def test_ipv6_with_posted_write_keeps_up():
    result = simulate("ipv6", 1000, 1, posted_write=True)
    assert all(result[key] for key in CHECKS)
    assert result["refused"] + result["truncated"] == 0


def test_ipv4_with_dual_issue_and_posted_write_keeps_up():
    result = simulate("ipv4", 1000, 1, dual_issue=True, posted_write=True)
    assert all(result[key] for key in CHECKS)
    assert result["refused"] + result["truncated"] == 0
    assert result["in_flight_mean"] < 5


def test_late_first_write_loses_frames():
    result = simulate("ipv4-late", 1000, 1)
    assert all(result[key] for key in CHECKS)
    assert result["in_flight_mean"] >= 10
    assert result["refused"] > 0


def test_late_first_write_with_dual_issue_keeps_ten_cycles():
    result = simulate("ipv4-late", 1000, 1, dual_issue=True)
    assert all(result[key] for key in CHECKS)
    assert result["in_flight_mean"] >= 10


def test_records_longer_than_both_segments_are_sent_whole():
    result = simulate("mixed", 300, 2)
    assert all(result[key] for key in CHECKS)
    assert result["in_flight_max"] > 96


def test_host_back_pressure_drains():
    result = simulate("ipv4", 300, 3, host_ready=0.6)
    assert all(result[key] for key in CHECKS)


def sparse_lanes():
    generator = random.Random(5)
    busy = line_rate_frames(generator, 0, "ipv4", 300 * 6720, 0, 4)
    sparse = [minimum_frame(1, ts, 3, ts + 16) for ts in range(40, 1500, 97)]
    return [busy, sparse, [], []]


def test_watermark_lag_keeps_order():
    result = Model(Config(), sparse_lanes()).run()
    assert all(result[key] for key in CHECKS)


def test_order_check_catches_a_watermark_without_lag():
    with pytest.raises(AssertionError, match="release of lane 1"):
        Model(Config(watermark_lag=0), sparse_lanes()).run()


def test_release_order_matches_reference_model():
    model = Model(Config(posted_write=True, records_per_queue=2), sparse_lanes())
    model.run()
    reference_lanes = [
        [records.Frame(bytes(60), frame.ts) for frame in lane.admitted] for lane in model.rx
    ]
    expected = records.release_order(reference_lanes)
    assert [(frame.lane, frame.sequence) for frame in model.releases] == expected


def test_queue_limit_check_sees_a_second_record_in_flight():
    model = Model(Config(posted_write=True, records_per_queue=2), sparse_lanes())
    result = model.run()
    assert result["in_flight_ok"]
    per_queue = {}
    for frame in model.releases:
        per_queue.setdefault(frame.queue, []).append(frame)
    model.config.records_per_queue = 1
    assert not all(model.queue_limit_kept(frames) for frames in per_queue.values())


# a lane with a pattern sends its sizes in turn, each one wire time after the one before
def test_pattern_lane_follows_its_pattern_at_line_rate():
    pattern = ("long",) + ("ipv4",) * 4
    frames = line_rate_frames(random.Random(3), 0, pattern, 200 * 6720, 0, 4)
    beats = [frame.beats for frame in frames]
    start = beats.index(95)
    assert beats[start:start + 10] == [95, 4, 4, 4, 4, 95, 4, 4, 4, 4]
    for before, after in zip(frames[start:start + 5], frames[start + 1:start + 6]):
        wire_ps = (1514 if before.beats == 95 else 60) + 24
        assert (after.ts - before.ts) * 1241 == pytest.approx(wire_ps * 80, abs=1241)


# a lane of one size draws its start phase and then one queue a frame, as before patterns, so the
# standard runs keep their figures
def test_single_profile_lanes_draw_as_before():
    expected = random.Random(4)
    wire = expected.randrange(6720)
    frames = line_rate_frames(random.Random(4), 1, "ipv4", 100 * 6720, 0, 4)
    assert frames[0].ts == -(-wire // 1241)
    assert [frame.queue for frame in frames] == [expected.randrange(32) for _ in frames]
    pattern = line_rate_frames(random.Random(4), 1, ("ipv4",), 100 * 6720, 0, 4)
    assert [(frame.ts, frame.queue) for frame in frames] == [(frame.ts, frame.queue) for frame in pattern]


def test_mix_runs_keep_the_checks():
    for run in ("lane-1:4", "lanes-3:1"):
        result = simulate(run, 400, 1, dual_issue=True)
        assert all(result[key] for key in CHECKS)
        assert set(result["by_size"]) == {4, 95}


def test_mix_runs_are_named_only():
    assert set(STANDARD_RUNS) < set(RUNS)
    with pytest.raises(SystemExit):
        main(["lane-2:1"])
