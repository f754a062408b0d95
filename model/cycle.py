import argparse
import heapq
import random
import sys
import time
from collections import deque
from dataclasses import dataclass

CORE_PS = 941
RX_PS = 1241
LANES = 4
QUEUES = 32
BANKS = 8
SEGMENT_WORDS = 32
BEAT_WORDS = 4
LANE_ENTRIES = 128
MAX_FRAME_BEATS = 96
HEAD_BEATS = 2
DUAL_HEAD_BEATS = 4
READ_LATENCY = 2
LOOKUP_LATENCY = 2
WIRE_PS_PER_BYTE = 80
WIRE_OVERHEAD_BYTES = 24
DRAIN_LIMIT = 200_000
LATE_IN_FLIGHT = 10

# bytes without FCS, beat that completes the tuple, hash cycles
PROFILES = {
    "ipv4": (60, 2, 2),
    "ipv6": (62, 3, 4),
    "long": (1514, 2, 2),
}


@dataclass
class Config:
    first_write: int = 2
    posted_write: bool = False
    dual_issue: bool = False
    timeout: int = 0x400
    watermark_lag: int = 32
    rx_to_core: int = 3
    core_to_rx: int = 3
    writer_fifo: int = 4
    close_to_flush: int = 2
    host_ready: float = 1.0
    records_per_queue: int = 1


class Frame:
    __slots__ = (
        "lane", "ts", "beats", "queue", "tuple_beat", "hash_cycles", "first_rx",
        "admitted", "full", "stored", "base", "sequence", "hash_done",
        "complete_ps", "ts_requested", "desc_requested", "lookup_requested",
        "ts_ready", "desc_ready", "queue_ready", "release", "last_write",
        "slot_next", "slot_ready",
    )

    def __init__(self, lane, ts, beats, queue, tuple_beat, hash_cycles, first_rx):
        self.lane = lane
        self.ts = ts
        self.beats = beats
        self.queue = queue
        self.tuple_beat = tuple_beat
        self.hash_cycles = hash_cycles
        self.first_rx = first_rx
        self.admitted = False
        self.full = False
        self.stored = 0
        self.base = 0
        self.sequence = 0
        self.hash_done = 0
        self.complete_ps = None
        self.ts_requested = False
        self.desc_requested = False
        self.lookup_requested = False
        self.ts_ready = False
        self.desc_ready = False
        self.queue_ready = None
        self.release = None
        self.last_write = None
        self.slot_next = HEAD_BEATS
        self.slot_ready = 0

    def words(self):
        return 1 + self.stored


# A profile may be a sequence of profiles, which the lane sends in turn from a random place.
def line_rate_frames(generator, lane, profile, duration_ps, rx_phase, mac_latency):
    pattern = (profile,) if isinstance(profile, str) else tuple(profile)
    index = generator.randrange(len(pattern)) if len(pattern) > 1 else 0
    frame_bytes = PROFILES[pattern[index]][0]
    wire = generator.randrange((frame_bytes + WIRE_OVERHEAD_BYTES) * WIRE_PS_PER_BYTE)
    previous_end = -2
    frames = []
    while wire < duration_ps:
        frame_bytes, tuple_beat, hash_cycles = PROFILES[pattern[index]]
        beats = -(-frame_bytes // 16)
        ts = -(-(wire - rx_phase) // RX_PS)
        first = max(ts + mac_latency, previous_end + 2)
        queue = generator.randrange(QUEUES)
        frames.append(Frame(lane, ts, beats, queue, tuple_beat, hash_cycles, first))
        previous_end = first + beats - 1
        wire += (frame_bytes + WIRE_OVERHEAD_BYTES) * WIRE_PS_PER_BYTE
        index = (index + 1) % len(pattern)
    return frames


class RxLane:
    def __init__(self, frames):
        self.frames = frames
        self.next = 0
        self.frame = None
        self.write_pointer = 0
        self.read_pointer_seen = 0
        self.complete = 0
        self.admitted = []
        self.pending = deque()
        self.hash_free = 0
        self.to_core = deque()
        self.from_core = deque()
        self.peak = 0
        self.refused = 0
        self.truncated = 0


class CoreLane:
    def __init__(self):
        self.write_pointer_seen = 0
        self.complete_seen = 0
        self.watermark = -(1 << 60)
        self.slots = []
        self.fetch = 0
        self.reads = deque()
        self.read_pointer = 0
        self.consumed = set()


class WriterRecord:
    __slots__ = ("frame", "words", "next_word", "first_cycle", "start", "next_read", "ready_at")

    def __init__(self, frame, first_cycle, start, head_beats):
        self.frame = frame
        self.words = frame.words()
        self.next_word = 0
        self.first_cycle = first_cycle
        self.start = start
        self.next_read = head_beats
        self.ready_at = {}


class Model:
    def __init__(self, config, lane_frames, rx_phase=0):
        self.config = config
        self.head_beats = DUAL_HEAD_BEATS if config.dual_issue else HEAD_BEATS
        self.rx_phase = rx_phase
        self.rx = [RxLane(frames) for frames in lane_frames]
        self.core = [CoreLane() for _ in lane_frames]
        self.writers = [deque() for _ in lane_frames]
        self.arrival_end = rx_phase + max(
            (frames[-1].first_rx + frames[-1].beats) * RX_PS for frames in lane_frames if frames
        )

        self.queue_pointer = [0] * QUEUES
        self.queue_busy = [0] * QUEUES
        self.queue_deadline = [None] * QUEUES
        self.deadlines = []
        self.segment_sent = [[0, 0] for _ in range(QUEUES)]
        self.segment_words = {}

        self.closed = deque()
        self.flush = None
        self.beats = deque()
        self.frees = deque()
        self.posted = [None] * BANKS
        self.round_robin = [0] * BANKS

        self.cycle = 0
        self.releases = []
        self.in_flight = []
        self.flush_losses = []
        self.writer_conflicts = 0
        self.boundary_waits = 0
        self.posted_writes = 0
        self.flushed_words = 0
        self.peak_waiting = 0
        self.holds = {}
        self.long_holds = 0
        self.last_release = (-1, -1)
        self.ready_generator = random.Random(1)

    def run(self):
        rx_time = self.rx_phase
        core_time = 0
        rx_cycle = 0
        while True:
            if rx_time <= core_time:
                for lane in range(len(self.rx)):
                    self.rx_step(lane, rx_cycle, rx_time)
                rx_time += RX_PS
                rx_cycle += 1
                continue
            self.core_step(core_time)
            core_time += CORE_PS
            self.cycle += 1
            if core_time > self.arrival_end and self.idle():
                return self.report()
            if core_time > self.arrival_end + DRAIN_LIMIT * CORE_PS:
                return self.report(drained=False)

    def idle(self):
        if any(writer for writer in self.writers) or self.closed or self.flush or self.beats:
            return False
        if self.config.timeout and any(pointer % SEGMENT_WORDS for pointer in self.queue_pointer):
            return False
        for rx, core in zip(self.rx, self.core):
            if rx.next < len(rx.frames) or rx.frame is not None or rx.pending:
                return False
            if core.slots or core.fetch < len(rx.admitted):
                return False
        return True

    # rx side

    def rx_step(self, lane, cycle, now):
        state = self.rx[lane]
        horizon = now - self.config.core_to_rx * RX_PS
        while state.from_core and state.from_core[0][0] <= horizon:
            state.read_pointer_seen = state.from_core.popleft()[1]

        wrote = False
        frame = state.frame
        if frame is None and state.next < len(state.frames) and state.frames[state.next].first_rx == cycle:
            frame = state.frame = state.frames[state.next]
            state.next += 1
        if frame is not None:
            beat = cycle - frame.first_rx
            used = state.write_pointer - state.read_pointer_seen
            if beat == 0:
                if LANE_ENTRIES - used >= 2:
                    frame.admitted = True
                    frame.base = state.write_pointer
                    frame.sequence = len(state.admitted)
                    state.admitted.append(frame)
                    wrote = True
                else:
                    state.refused += 1
            elif frame.admitted and not frame.full and beat < MAX_FRAME_BEATS:
                if used < LANE_ENTRIES:
                    wrote = True
                else:
                    frame.full = True
                    state.truncated += 1
            if wrote:
                state.write_pointer += 1
                frame.stored += 1
            if beat == frame.tuple_beat:
                start = max(cycle + 1, state.hash_free)
                state.hash_free = start + frame.hash_cycles
                frame.hash_done = state.hash_free
            if beat == frame.beats - 1:
                if frame.admitted:
                    state.pending.append(frame)
                state.frame = None

        # the descriptor is a masked write into the frame's second entry, so it waits for a cycle
        # without a beat write
        if not wrote and state.pending and state.pending[0].hash_done <= cycle:
            state.pending.popleft().complete_ps = now
            state.complete += 1

        state.peak = max(state.peak, state.write_pointer - state.read_pointer_seen)
        state.to_core.append((now, state.write_pointer, state.complete, cycle - self.config.watermark_lag))

    # core side

    def core_step(self, now):
        cycle = self.cycle
        horizon = now - self.config.rx_to_core * CORE_PS
        for lane, core in enumerate(self.core):
            log = self.rx[lane].to_core
            while log and log[0][0] <= horizon:
                _, core.write_pointer_seen, core.complete_seen, core.watermark = log.popleft()
            while core.reads and core.reads[0][0] == cycle:
                _, kind, frame, beat = core.reads.popleft()
                if kind == "ts":
                    frame.ts_ready = True
                elif kind == "desc":
                    frame.desc_ready = True
                elif kind == "slot":
                    frame.slot_ready += 1
                else:
                    self.data_ready(lane, frame, beat, cycle)
                self.consume(lane, frame.base + beat, now)

        while self.frees and self.frees[0][0] == cycle:
            _, queue, half = self.frees.popleft()
            self.segment_sent[queue][half] += 1

        for lane in range(len(self.core)):
            self.read_port(lane, cycle)
        self.lookup(cycle)
        self.order(cycle)
        self.banks(cycle)
        self.timeouts(cycle)

        waiting = sum(
            len(rx.admitted) - core.fetch + len(core.slots) for rx, core in zip(self.rx, self.core)
        )
        self.peak_waiting = max(self.peak_waiting, waiting)

    def data_ready(self, lane, frame, beat, cycle):
        for record in self.writers[lane]:
            if record.frame is frame:
                record.ready_at[beat] = cycle

    # entries are freed in order as their data reaches the core registers
    def consume(self, lane, entry, now):
        core = self.core[lane]
        core.consumed.add(entry)
        moved = False
        while core.read_pointer in core.consumed:
            core.consumed.remove(core.read_pointer)
            core.read_pointer += 1
            moved = True
        if moved:
            self.rx[lane].from_core.append((now, core.read_pointer))

    def read_port(self, lane, cycle):
        core = self.core[lane]
        admitted = self.rx[lane].admitted
        request = None
        for frame in core.slots:
            if not frame.ts_requested:
                request = ("ts", frame, 0)
                break
            if not frame.desc_requested and core.complete_seen > frame.sequence:
                request = ("desc", frame, 1)
                break

            # beats past entry 1 are read only after the descriptor, because only the length
            # tells whether the next entry still belongs to this frame
            if frame.desc_requested and frame.slot_next < min(frame.stored, self.head_beats):
                request = ("slot", frame, frame.slot_next)
                break
        if request is None and len(core.slots) < 2 and (not core.slots or core.slots[-1].desc_ready):
            if core.fetch < len(admitted) and core.write_pointer_seen > admitted[core.fetch].base:
                frame = admitted[core.fetch]
                core.fetch += 1
                core.slots.append(frame)
                request = ("ts", frame, 0)
        if request is not None:
            kind, frame, entry = request
            if kind == "ts":
                frame.ts_requested = True
            elif kind == "desc":
                frame.desc_requested = True
            else:
                frame.slot_next += 1
            core.reads.append((cycle + READ_LATENCY, kind, frame, entry))
            return

        head = self.head_beats
        buffered = 0
        for record in self.writers[lane]:
            if cycle < record.frame.release + 1:
                break
            buffered += record.next_read - head - max(0, record.next_word - head - 1)
            if record.next_read < record.frame.stored:
                if buffered < self.config.writer_fifo:
                    core.reads.append((cycle + READ_LATENCY, "data", record.frame, record.next_read))
                    record.next_read += 1
                return

    def lookup(self, cycle):
        for position in (0, 1):
            for core in self.core:
                if len(core.slots) > position:
                    frame = core.slots[position]
                    if frame.desc_ready and not frame.lookup_requested:
                        frame.lookup_requested = True
                        frame.queue_ready = cycle + LOOKUP_LATENCY
                        return

    def order(self, cycle):
        reason = self.hold(cycle)
        if isinstance(reason, str):
            self.holds[reason] = self.holds.get(reason, 0) + 1
            return
        candidate = reason

        key = (candidate.ts, candidate.lane)
        if key < self.last_release:
            raise AssertionError(f"release of lane {candidate.lane} ts {candidate.ts} after {self.last_release}")
        self.last_release = key
        self.core[candidate.lane].slots.pop(0)
        candidate.release = cycle
        self.releases.append(candidate)

        queue = candidate.queue
        start = self.queue_pointer[queue]
        self.queue_pointer[queue] = start + candidate.words()
        self.queue_busy[queue] += 1
        end = self.queue_pointer[queue]
        if end % SEGMENT_WORDS == 0:
            self.queue_deadline[queue] = None
        elif start // SEGMENT_WORDS != end // SEGMENT_WORDS or start % SEGMENT_WORDS == 0:
            if self.config.timeout:
                self.queue_deadline[queue] = cycle + self.config.timeout
                heapq.heappush(self.deadlines, (cycle + self.config.timeout, queue))

        writer = self.writers[candidate.lane]
        first = cycle + self.config.first_write
        writer.append(WriterRecord(candidate, first, start, self.head_beats))

    def hold(self, cycle):
        candidate = None
        for lane, core in enumerate(self.core):
            if core.slots:
                head = core.slots[0]
                if not head.ts_ready:
                    return "head timestamp"
                if candidate is None or head.ts < candidate.ts:
                    candidate = head
            elif core.fetch < len(self.rx[lane].admitted) and (
                core.write_pointer_seen > self.rx[lane].admitted[core.fetch].base
            ):
                return "frame not in a slot"
        if candidate is None:
            return "empty"
        for lane, core in enumerate(self.core):
            if not core.slots and core.watermark <= candidate.ts:
                return "watermark"
        if not candidate.desc_ready:
            return "incomplete"
        if candidate.slot_ready < min(candidate.stored, self.head_beats) - HEAD_BEATS:
            return "head data"
        if candidate.queue_ready is None or candidate.queue_ready > cycle:
            return "lookup"
        if self.queue_busy[candidate.queue] >= self.config.records_per_queue:
            if any(
                record.frame.queue == candidate.queue and record.frame.beats > DUAL_HEAD_BEATS
                for records in self.writers for record in records
            ):
                self.long_holds += 1
            return "queue busy"
        if not self.writer_ready(candidate.lane):
            return "writer busy"
        return candidate

    # the writer takes a new record into its start register while it still writes the previous one
    def writer_ready(self, lane):
        return len(self.writers[lane]) < 2

    def writer_request(self, lane, cycle):
        records = self.writers[lane]
        if not records:
            return None
        record = records[0]
        if cycle < record.first_cycle:
            return None
        word = record.next_word
        if not self.word_ready(record, word, cycle):
            return None
        first = self.word_bank(record, word)
        if first is None:
            self.boundary_waits += 1
            return None
        if not self.config.dual_issue or word + 1 == record.words:
            return first, None

        # one regfile word per cycle, so a word past the slot beats pairs only with a slot word
        second = word + 1
        if word > self.head_beats or not self.word_ready(record, second, cycle):
            return first, None
        return first, self.word_bank(record, second)

    # header and slot beats are held in the writer, later words come through the read FIFO
    def word_ready(self, record, word, cycle):
        if word <= self.head_beats:
            return True
        return record.ready_at.get(word - 1, cycle + 1) <= cycle

    def word_bank(self, record, word):
        position = record.start + word
        instance = position // SEGMENT_WORDS
        if self.segment_sent[record.frame.queue][instance % 2] < instance // 2:
            return None
        return position % BANKS

    def accept_word(self, lane, cycle):
        record = self.writers[lane][0]
        frame = record.frame
        position = record.start + record.next_word
        record.next_word += 1
        instance = (frame.queue, position // SEGMENT_WORDS)
        written = self.segment_words.get(instance, 0) + 1
        if written == SEGMENT_WORDS:
            del self.segment_words[instance]
            self.close(frame.queue, instance[1], SEGMENT_WORDS, False, cycle)
        else:
            self.segment_words[instance] = written
        if record.next_word == record.words:
            self.writers[lane].popleft()
            frame.last_write = cycle
            self.in_flight.append(cycle - frame.release)
            self.queue_busy[frame.queue] -= 1

    def close(self, queue, instance, words, timeout, cycle):
        self.closed.append((queue, instance, words, timeout, cycle))

    def banks(self, cycle):
        firsts = [[] for _ in range(BANKS)]
        seconds = {}
        for lane in range(len(self.writers)):
            request = self.writer_request(lane, cycle)
            if request is not None:
                first, second = request
                firsts[first].append(lane)
                if second is not None:
                    seconds[lane] = second

        self.launch_beat(cycle)
        urgent = {}
        early = {}
        for beat in self.beats:
            target = urgent if beat["early"] < cycle else early
            for bank in beat["banks"]:
                target[bank] = beat

        # bank use ahead of the writers
        free = [True] * BANKS
        flushes = [None] * BANKS
        for bank in range(BANKS):
            if bank in urgent:
                beat = urgent[bank]
                beat["banks"].discard(bank)
                flushes[bank] = beat["flush"]
                free[bank] = False
            elif self.posted[bank] is not None:
                self.posted[bank] = None
                free[bank] = False

        # a second word is offered only after its first word is accepted, so a lane's words are
        # accepted in order and a segment still closes on the acceptance of its word 31
        accepted = self.grant(firsts, free, flushes, cycle)
        pairs = [[] for _ in range(BANKS)]
        for lane, bank in seconds.items():
            if lane in accepted:
                pairs[bank].append(lane)
        self.grant(pairs, free, flushes, cycle)

        for bank in range(BANKS):
            if free[bank] and bank in early:
                early[bank]["banks"].discard(bank)

        for beat in list(self.beats):
            if beat["early"] < cycle:
                if beat["banks"]:
                    raise AssertionError("flush beat not read within its window")
                self.beats.remove(beat)

    def grant(self, requests, free, flushes, cycle):
        accepted = set()
        for bank in range(BANKS):
            lanes = requests[bank]
            if not lanes:
                continue
            denied = lanes
            if free[bank]:
                granted = self.pick(bank, lanes)
                free[bank] = False
                self.accept_word(granted, cycle)
                accepted.add(granted)
                denied = [lane for lane in lanes if lane != granted]

            # a word posted here is written in the bank's next free cycle, and a flush read of it
            # must be taken from the register
            if denied and self.config.posted_write and self.posted[bank] is None:
                lane = self.pick(bank, denied)
                self.posted[bank] = lane
                self.posted_writes += 1
                self.accept_word(lane, cycle)
                accepted.add(lane)
                denied = [other for other in denied if other != lane]
            if flushes[bank] is not None:
                flushes[bank]["lost"] += len(denied)
            else:
                self.writer_conflicts += len(denied)
        return accepted

    def pick(self, bank, lanes):
        pointer = self.round_robin[bank]
        chosen = min(lanes, key=lambda lane: (lane - pointer) % LANES)
        self.round_robin[bank] = (chosen + 1) % LANES
        return chosen

    def launch_beat(self, cycle):
        if self.flush is None and self.closed and self.closed[0][4] + self.config.close_to_flush <= cycle:
            queue, instance, words, timeout, _ = self.closed.popleft()
            self.flush = {"queue": queue, "instance": instance, "words": words, "next": 0, "lost": 0}
        if self.flush is None:
            return
        if self.config.host_ready < 1.0 and self.ready_generator.random() >= self.config.host_ready:
            return
        flush = self.flush
        first = BEAT_WORDS * flush["next"]
        last = min(first + BEAT_WORDS, flush["words"])
        banks = {word % BANKS for word in range(first, last)}
        self.beats.append({"early": cycle, "banks": banks, "flush": flush})
        flush["next"] += 1
        self.flushed_words += last - first
        if first + BEAT_WORDS >= flush["words"]:
            self.frees.append((cycle + 2, flush["queue"], flush["instance"] % 2))
            self.flush_losses.append(flush)
            self.flush = None

    def timeouts(self, cycle):
        held = []
        while self.deadlines and self.deadlines[0][0] <= cycle:
            deadline, queue = heapq.heappop(self.deadlines)
            if self.queue_deadline[queue] != deadline:
                continue
            if self.queue_busy[queue]:
                held.append((deadline, queue))
                continue
            self.queue_deadline[queue] = None
            pointer = self.queue_pointer[queue]
            words = pointer % SEGMENT_WORDS
            self.segment_words.pop((queue, pointer // SEGMENT_WORDS), None)
            self.close(queue, pointer // SEGMENT_WORDS, words, True, cycle)
            self.queue_pointer[queue] = pointer + SEGMENT_WORDS - words
        for entry in held:
            heapq.heappush(self.deadlines, entry)

    # a record's queue place is free again in the cycle after its last write
    def queue_limit_kept(self, frames):
        events = [(frame.release, 1) for frame in frames]
        events += [(frame.last_write + 1, -1) for frame in frames]
        events.sort()
        count = 0
        for _, step in events:
            count += step
            if count > self.config.records_per_queue:
                return False
        return True

    def report(self, drained=True):
        releases = self.releases
        span = releases[-1].release - releases[0].release + 1 if releases else 1
        losses = [flush["lost"] for flush in self.flush_losses]
        waits = [
            frame.release - frame.complete_ps // CORE_PS for frame in releases
        ]
        order_ok = all(
            (a.ts, a.lane) <= (b.ts, b.lane) for a, b in zip(releases, releases[1:])
        )
        per_queue = {}
        for frame in releases:
            per_queue.setdefault(frame.queue, []).append(frame)
        in_flight_ok = all(self.queue_limit_kept(frames) for frames in per_queue.values())
        offered = sum(len(lane.frames) for lane in self.rx)
        by_size = {}
        for lane in self.rx:
            for frame in lane.frames:
                counts = by_size.setdefault(frame.beats, [0, 0, 0])
                counts[0] += 1
                counts[1] += not frame.admitted
                counts[2] += frame.admitted and frame.full
        return {
            "offered": offered,
            "released": len(releases),
            "refused": sum(lane.refused for lane in self.rx),
            "truncated": sum(lane.truncated for lane in self.rx),
            "drops_per_lane": [lane.refused + lane.truncated for lane in self.rx],
            "by_size": by_size,
            "releases_per_cycle": len(releases) / span,
            "in_flight_mean": sum(self.in_flight) / max(1, len(self.in_flight)),
            "in_flight_max": max(self.in_flight, default=0),
            "flushes": len(losses),
            "lost_per_flush_mean": sum(losses) / max(1, len(losses)),
            "lost_per_flush_max": max(losses, default=0),
            "writer_conflicts": self.writer_conflicts,
            "boundary_waits": self.boundary_waits,
            "posted_writes": self.posted_writes,
            "peak_occupancy": [lane.peak for lane in self.rx],
            "peak_waiting": self.peak_waiting,
            "wait_mean": sum(waits) / max(1, len(waits)),
            "wait_max": max(waits, default=0),
            "order_ok": order_ok,
            "in_flight_ok": in_flight_ok,
            "words_ok": self.flushed_words == sum(frame.words() for frame in releases),
            "drained": drained,
            "cycles": self.cycle,
            "holds": self.holds,
            "long_holds": self.long_holds,
        }


LONG_SHORT = ("long", "ipv4")
LONG_FOUR_SHORT = ("long",) + ("ipv4",) * 4
FOUR_LONG_SHORT = ("long",) * 4 + ("ipv4",)

RUNS = {
    "ipv4": (["ipv4"] * 4, {}),
    "ipv6": (["ipv6"] * 4, {}),
    "ipv4-late": (["ipv4"] * 4, {"late": True}),
    "mixed": (["long", "ipv4", "ipv4", "ipv4"], {}),
    "long": (["long"] * 4, {}),
    "lane-1:1": ([LONG_SHORT] * 4, {}),
    "lane-1:4": ([LONG_FOUR_SHORT] * 4, {}),
    "lane-4:1": ([FOUR_LONG_SHORT] * 4, {}),
    "lanes-2:2": (["long", "long", "ipv4", "ipv4"], {}),
    "lanes-3:1": (["long", "long", "long", "ipv4"], {}),
}

# the runs made when none is named
STANDARD_RUNS = ["ipv4", "ipv6", "ipv4-late", "mixed"]


# the late run keeps an unconflicted minimum record in flight for 10 cycles, so its first write
# moves out by the issue cycles that dual issue saves
def late_first_write(dual_issue):
    issue_cycles = 3 if dual_issue else 5
    return LATE_IN_FLIGHT - issue_cycles + 1


def build(run, frames_per_lane, seed, **overrides):
    profiles, settings = RUNS[run]
    settings = dict(settings)
    if settings.pop("late", False):
        settings["first_write"] = late_first_write(overrides.get("dual_issue", False))
    config = Config(**{**settings, **overrides})
    generator = random.Random(seed)
    rx_phase = generator.randrange(RX_PS)
    period = (PROFILES["ipv4"][0] + WIRE_OVERHEAD_BYTES) * WIRE_PS_PER_BYTE
    duration = frames_per_lane * period
    lane_frames = []
    for lane, profile in enumerate(profiles):
        latency = generator.randrange(4, 17)
        lane_frames.append(line_rate_frames(generator, lane, profile, duration, rx_phase, latency))
    return Model(config, lane_frames, rx_phase)


def simulate(run, frames_per_lane=20_000, seed=1, **overrides):
    return build(run, frames_per_lane, seed, **overrides).run()


def row(name, result):
    drops = result["refused"] + result["truncated"]
    checks = all(result[key] for key in ("order_ok", "in_flight_ok", "words_ok", "drained"))
    return [
        name,
        f"{result['offered']}",
        f"{drops}",
        f"{result['releases_per_cycle']:.3f}",
        f"{result['in_flight_mean']:.2f} / {result['in_flight_max']}",
        f"{result['lost_per_flush_mean']:.2f} / {result['lost_per_flush_max']}",
        " ".join(str(peak) for peak in result["peak_occupancy"]),
        f"{result['peak_waiting']} / {result['wait_max']}",
        "pass" if checks else "FAIL",
    ]


HEADINGS = [
    "run", "frames", "drops", "releases/cycle", "in flight mean/max",
    "lost per flush mean/max", "peak occupancy", "backlog frames/cycles", "checks",
]


def table(rows):
    widths = [max(len(line[column]) for line in [HEADINGS] + rows) for column in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(HEADINGS, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)) for line in rows]
    lines.append(rule)
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cycle")
    parser.add_argument("runs", nargs="*", help="any of " + ", ".join(RUNS))
    parser.add_argument("--frames", type=int, default=20_000, help="frames per lane at 64 bytes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--posted-write", action="store_true")
    parser.add_argument("--dual-issue", action="store_true")
    parser.add_argument("--records-per-queue", type=int, default=1)
    parser.add_argument("--host-ready", type=float, default=1.0)
    arguments = parser.parse_args(argv)
    for run in arguments.runs:
        if run not in RUNS:
            parser.error(f"unknown run {run}")

    rows = []
    failed = False
    for run in arguments.runs or STANDARD_RUNS:
        started = time.monotonic()
        result = simulate(
            run, arguments.frames, arguments.seed, posted_write=arguments.posted_write,
            dual_issue=arguments.dual_issue, records_per_queue=arguments.records_per_queue,
            host_ready=arguments.host_ready,
        )
        name = run
        if arguments.seed != 1:
            name += f" seed {arguments.seed}"
        if arguments.dual_issue:
            name += " dual"
        if arguments.posted_write:
            name += " posted"
        if arguments.records_per_queue != 1:
            name += f" {arguments.records_per_queue} per queue"
        if arguments.host_ready < 1.0:
            name += f" ready {arguments.host_ready}"
        rows.append(row(name, result))
        print(f"{name}: {result['cycles']} core cycles in {time.monotonic() - started:.1f} s, "
              f"refused {result['refused']}, truncated {result['truncated']}, "
              f"drops per lane {result['drops_per_lane']}, "
              f"writer conflicts {result['writer_conflicts']}, boundary waits {result['boundary_waits']}, "
              f"posted writes {result['posted_writes']}, mean wait {result['wait_mean']:.1f}",
              file=sys.stderr)
        if len(result["by_size"]) > 1:
            sizes = sorted(result["by_size"].items())
            print(f"{name}: offered, refused and truncated by beats per frame "
                  + ", ".join(f"{beats}: {counts[0]} {counts[1]} {counts[2]}" for beats, counts in sizes),
                  file=sys.stderr)
        holds = sorted(result["holds"].items(), key=lambda item: -item[1])[:3]
        print(f"{name}: release held by " + ", ".join(f"{reason} {count}" for reason, count in holds), file=sys.stderr)
        if result["long_holds"]:
            print(f"{name}: queue busy with a record over 4 beats {result['long_holds']}", file=sys.stderr)
        failed |= row(name, result)[-1] != "pass"
    print(table(rows))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
