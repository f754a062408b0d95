from dataclasses import dataclass, field

from .parse import frame_hash
from .toeplitz import RSS_KEY

LANES = 4
QUEUES = 32
TABLE_ENTRIES = 1024
SEGMENT_WORDS = 32
WORD_BYTES = 16
BEAT_WORDS = 4
MAX_FRAME_BYTES = 1536
TIMESTAMP_COMPARE_BITS = 48

STATUS_MAC_ERROR = 1 << 0
STATUS_TRUNCATED_LONG = 1 << 1
STATUS_TRUNCATED_FULL = 1 << 2


def reset_table():
    return [entry % QUEUES for entry in range(TABLE_ENTRIES)]


@dataclass
class Frame:
    data: bytes
    timestamp: int
    errors: int = 0
    cut: bool = False
    stored_beats: int | None = None


@dataclass
class Record:
    lane: int
    timestamp: int
    hash: int
    queue: int
    length: int
    status: int
    data: bytes = field(repr=False)

    @property
    def header(self):
        return header_word(self.timestamp, self.hash, self.length, self.queue, self.lane, self.status)

    def words(self):
        padded = self.data.ljust(-(-self.length // WORD_BYTES) * WORD_BYTES, b"\x00")
        data_words = [
            int.from_bytes(padded[start : start + WORD_BYTES], "little")
            for start in range(0, len(padded), WORD_BYTES)
        ]
        return [self.header] + data_words


def header_word(timestamp, hash_value, length, queue, lane, status):
    word = timestamp & (1 << 64) - 1
    word |= (hash_value & 0xFFFFFFFF) << 64
    word |= (length & 0xFFFF) << 96
    word |= (queue & 0x1F) << 112
    word |= (lane & 0x3) << 118
    word |= (status & 0xFF) << 120
    return word


def unpack_header(word):
    return {
        "timestamp": word & (1 << 64) - 1,
        "hash": word >> 64 & 0xFFFFFFFF,
        "length": word >> 96 & 0xFFFF,
        "queue": word >> 112 & 0x1F,
        "reserved": word >> 117 & 0x1,
        "lane": word >> 118 & 0x3,
        "status": word >> 120 & 0xFF,
    }


def make_record(frame, lane, key=RSS_KEY, table=None):
    table = reset_table() if table is None else table
    hash_value, status = frame_hash(frame.data, key)
    length = len(frame.data)
    if frame.errors or frame.cut:
        status |= STATUS_MAC_ERROR
    if length > MAX_FRAME_BYTES:
        length = MAX_FRAME_BYTES
        status |= STATUS_TRUNCATED_LONG
    if frame.stored_beats is not None and frame.stored_beats * WORD_BYTES < length:
        length = frame.stored_beats * WORD_BYTES
        status |= STATUS_TRUNCATED_FULL
    queue = table[hash_value & TABLE_ENTRIES - 1]
    return Record(lane, frame.timestamp, hash_value, queue, length, status, frame.data[:length])


def timestamp_before(first, second):
    distance = (second - first) % (1 << TIMESTAMP_COMPARE_BITS)
    return 0 < distance < 1 << TIMESTAMP_COMPARE_BITS - 1


def release_order(lanes):
    heads = [0] * len(lanes)
    order = []
    while True:
        best = None
        for lane, frames in enumerate(lanes):
            if heads[lane] == len(frames):
                continue
            if best is None or timestamp_before(
                frames[heads[lane]].timestamp, lanes[best][heads[best]].timestamp
            ):
                best = lane
        if best is None:
            return order
        order.append((best, heads[best]))
        heads[best] += 1


def release_records(lanes, key=RSS_KEY, table=None):
    return [make_record(lanes[lane][index], lane, key, table) for lane, index in release_order(lanes)]


TIMEOUT = "timeout"


@dataclass
class Segment:
    queue: int
    index: int
    words: list
    timeout: bool


def queue_segments(queue, items):
    closed = []
    words = []
    half = 0
    for item in items:
        if item == TIMEOUT:
            if words:
                closed.append(Segment(queue, 2 * queue + half, words, True))
                words = []
                half ^= 1
            continue
        for word in item.words():
            words.append(word)
            if len(words) == SEGMENT_WORDS:
                closed.append(Segment(queue, 2 * queue + half, words, False))
                words = []
                half ^= 1
    return closed, Segment(queue, 2 * queue + half, words, False)


@dataclass
class Beat:
    tdata: int
    tkeep: int
    tlast: bool
    tdest: int


def segment_beats(segment):
    beats = []
    count = -(-len(segment.words) // BEAT_WORDS)
    for number in range(count):
        tdata = 0
        tkeep = 0
        for slot, word in enumerate(segment.words[BEAT_WORDS * number : BEAT_WORDS * (number + 1)]):
            tdata |= word << 128 * slot
            tkeep |= 0xFFFF << 16 * slot
        if not segment.timeout:
            tkeep = (1 << 64) - 1
        beats.append(Beat(tdata, tkeep, number == count - 1, segment.queue))
    return beats


def stream_beats(segments_by_queue, close_order):
    taken = {queue: 0 for queue in segments_by_queue}
    beats = []
    for queue in close_order:
        beats += segment_beats(segments_by_queue[queue][taken[queue]])
        taken[queue] += 1
    return beats


def host_words(beats):
    words = {}
    for beat in beats:
        for slot in range(BEAT_WORDS):
            if beat.tkeep >> 16 * slot & 0xFFFF:
                words.setdefault(beat.tdest, []).append(beat.tdata >> 128 * slot & (1 << 128) - 1)
    return words


def split_records(words):
    records = []
    position = 0
    while position < len(words):
        fields = unpack_header(words[position])
        count = -(-fields["length"] // WORD_BYTES)
        data = b"".join(word.to_bytes(WORD_BYTES, "little") for word in words[position + 1 : position + 1 + count])
        records.append((fields, data[: fields["length"]]))
        position += 1 + count
    return records
