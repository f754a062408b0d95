import re
from pathlib import Path

from .packets import tcp4, udp6
from .parse import STATUS_IPV4, STATUS_IPV6, STATUS_L4
from .records import (
    MAX_FRAME_BYTES,
    STATUS_MAC_ERROR,
    STATUS_TRUNCATED_FULL,
    STATUS_TRUNCATED_LONG,
    TIMEOUT,
    Frame,
    header_word,
    host_words,
    make_record,
    queue_segments,
    release_order,
    release_records,
    reset_table,
    segment_beats,
    split_records,
    stream_beats,
    unpack_header,
)

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "surigao_pkg.sv"


def test_header_matches_package():
    text = PACKAGE.read_text()
    body = re.search(r"struct packed \{([^}]*)\}\s*header_t;", text).group(1)
    fields = re.findall(r"logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+);", body)
    position = 128
    layout = {}
    for high, low, name in fields:
        width = int(high) - int(low) + 1 if high else 1
        position -= width
        layout[name] = (position, width)
    assert position == 0
    for name, (low, width) in layout.items():
        value = header_word(0, 0, 0, 0, 0, 0) | ((1 << width) - 1) << low
        fields_seen = unpack_header(value)
        assert fields_seen[name] == (1 << width) - 1


def test_status_bits_match_package():
    text = PACKAGE.read_text()
    numbers = dict(re.findall(r"localparam int STATUS_(\w+) = (\d+);", text))
    expected = {
        "MAC_ERROR": STATUS_MAC_ERROR,
        "TRUNCATED_LONG": STATUS_TRUNCATED_LONG,
        "TRUNCATED_FULL": STATUS_TRUNCATED_FULL,
        "IPV4": STATUS_IPV4,
        "IPV6": STATUS_IPV6,
        "L4": STATUS_L4,
    }
    for name, mask in expected.items():
        assert 1 << int(numbers[name]) == mask


def test_header_fields():
    word = header_word(0x0123456789ABCDEF, 0xDEADBEEF, 1536, 31, 2, 0x29)
    assert word & (1 << 64) - 1 == 0x0123456789ABCDEF
    assert word >> 64 & 0xFFFFFFFF == 0xDEADBEEF
    assert word >> 96 & 0xFFFF == 1536
    assert word >> 112 & 0x1F == 31
    assert word >> 117 & 1 == 0
    assert word >> 118 & 3 == 2
    assert word >> 120 == 0x29


def test_record_words():
    frame = Frame(tcp4("10.0.0.1", 1, "10.0.0.2", 2) + bytes(10), timestamp=99)
    record = make_record(frame, lane=3)
    assert record.length == 70
    words = record.words()
    assert len(words) == 1 + 5
    assert unpack_header(words[0])["lane"] == 3
    assert words[1] & 0xFF == frame.data[0]
    assert words[1] >> 120 == frame.data[15]
    assert words[5] & 0xFF == frame.data[64]
    assert record.queue == reset_table()[record.hash & 1023] == record.hash % 32


def test_truncation_and_errors():
    data = udp6("::1", 1, "::2", 2, payload_bytes=1600)
    record = make_record(Frame(data, 0), 0)
    assert record.length == MAX_FRAME_BYTES
    assert record.status == STATUS_IPV6 | STATUS_L4 | STATUS_TRUNCATED_LONG
    record = make_record(Frame(data, 0, stored_beats=7), 0)
    assert record.length == 112
    assert record.status & STATUS_TRUNCATED_FULL
    record = make_record(Frame(data[:100], 0, stored_beats=7), 0)
    assert record.length == 100
    assert not record.status & STATUS_TRUNCATED_FULL
    assert make_record(Frame(data[:64], 0, errors=0x10), 0).status & STATUS_MAC_ERROR
    assert make_record(Frame(data[:64], 0, cut=True), 0).status & STATUS_MAC_ERROR


def test_custom_table():
    table = [7] * 1024
    record = make_record(Frame(tcp4("1.2.3.4", 5, "6.7.8.9", 10), 0), 0, table=table)
    assert record.queue == 7


def test_no_tuple_goes_to_entry_zero():
    table = [5] + [9] * 1023
    record = make_record(Frame(bytes(60), 0), 0, table=table)
    assert (record.hash, record.queue, record.status) == (0, 5, 0)


def frames(*timestamps):
    return [Frame(bytes(60), stamp) for stamp in timestamps]


def test_release_order_by_timestamp_ties_to_lower_lane():
    lanes = [frames(10, 20, 30), frames(5, 20), frames(), frames(20, 25)]
    order = release_order(lanes)
    assert order == [(1, 0), (0, 0), (0, 1), (1, 1), (3, 0), (3, 1), (0, 2)]


def test_release_order_wraps_at_48_bits():
    top = (1 << 48) - 3
    lanes = [frames(top, top + 4), frames(top + 2, 1 << 48)]
    assert release_order(lanes) == [(0, 0), (1, 0), (1, 1), (0, 1)]


def test_release_records_keep_full_timestamp():
    lanes = [[Frame(bytes(60), 1 << 50)], []]
    record = release_records(lanes)[0]
    assert unpack_header(record.header)["timestamp"] == 1 << 50


def record_of(length, queue, stamp=0):
    data = (bytes(range(256)) * 7)[:length]
    return make_record(Frame(data, stamp), 0, table=[queue] * 1024)


def test_records_run_across_segments():
    records = [record_of(60, 4, stamp) for stamp in range(7)]
    closed, open_segment = queue_segments(4, records)
    assert [segment.index for segment in closed] == [8]
    assert all(len(segment.words) == 32 for segment in closed)
    assert open_segment.index == 9 and len(open_segment.words) == 3
    assert closed[0].words[30:32] == records[6].words()[0:2]


def test_timeout_restarts_at_other_segment():
    records = [record_of(60, 1, 0), record_of(60, 1, 1)]
    closed, open_segment = queue_segments(1, [records[0], TIMEOUT, TIMEOUT, records[1]])
    assert [(segment.index, len(segment.words), segment.timeout) for segment in closed] == [(2, 5, True)]
    assert open_segment.index == 3 and open_segment.words == records[1].words()


def test_record_longer_than_both_segments():
    record = record_of(1514, 0)
    closed, open_segment = queue_segments(0, [record])
    assert [segment.index for segment in closed] == [0, 1, 0]
    assert open_segment.index == 1 and open_segment.words == []


def test_full_segment_beats():
    records = [record_of(60, 2, stamp) for stamp in range(7)]
    segment = queue_segments(2, records)[0][0]
    beats = segment_beats(segment)
    assert len(beats) == 8
    assert [beat.tlast for beat in beats] == [False] * 7 + [True]
    assert all(beat.tkeep == (1 << 64) - 1 and beat.tdest == 2 for beat in beats)
    assert beats[1].tdata >> 128 * 2 & (1 << 128) - 1 == segment.words[6]


def test_timeout_segment_keeps_written_words_only():
    records = [record_of(100, 6)]
    segment = queue_segments(6, records + [TIMEOUT])[0][0]
    beats = segment_beats(segment)
    assert len(segment.words) == 8
    assert len(beats) == 2 and beats[1].tkeep == (1 << 64) - 1
    segment = queue_segments(6, [record_of(60, 6), TIMEOUT])[0][0]
    beats = segment_beats(segment)
    assert len(beats) == 2
    assert beats[1].tkeep == 0xFFFF and beats[1].tlast


def test_host_rebuilds_records_in_close_order():
    queue_a = [record_of(1514, 3, 0), record_of(60, 3, 2), TIMEOUT]
    queue_b = [record_of(200, 9, 1), record_of(61, 9, 3), TIMEOUT]
    segments = {3: queue_segments(3, queue_a)[0], 9: queue_segments(9, queue_b)[0]}
    assert [len(segment.words) for segment in segments[3]] == [32, 32, 32, 5]
    beats = stream_beats(segments, [3, 9, 3, 3, 3])
    rebuilt = host_words(beats)
    for queue, items in ((3, queue_a), (9, queue_b)):
        found = split_records(rebuilt[queue])
        sent = [item for item in items if item != TIMEOUT]
        assert [fields["timestamp"] for fields, _ in found] == [record.timestamp for record in sent]
        assert [data for _, data in found] == [record.data for record in sent]
