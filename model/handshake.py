import re
from dataclasses import dataclass

# state code sent to the core side: (flushing, acknowledge)
CODE = {
    "RX_FLUSH": (True, False),
    "RX_SETTLE": (True, False),
    "RX_ACKNOWLEDGE": (True, True),
    "RX_JOIN": (False, True),
    "RX_RUN": (False, False),
}

# start state of the messages model, both sides running
START = {"rx_reset": False, "core_reset": False}
RX_START = {
    "state": "RX_RUN", "flushing": False, "acknowledge": False, "settled": True,
    "request_seen": False, "enable_seen": True,
}
CORE_START = {
    "state": "CORE_RUN", "request": False, "acknowledge_used": False, "dwell_done": False,
    "flushing_seen": False, "acknowledge_seen": False, "enable_seen": True, "writer": False,
}


class TraceError(AssertionError):
    pass


def rx_next(state, reset, request_seen, enable_seen, settled):
    """rx_state after one step of flush_handshake.sv; the holds are taken as done."""
    if reset:
        return "RX_FLUSH"
    if state == "RX_FLUSH":
        return "RX_SETTLE" if request_seen else state
    if state == "RX_SETTLE":
        return "RX_ACKNOWLEDGE" if settled else state
    if state == "RX_ACKNOWLEDGE":
        return "RX_JOIN" if not request_seen and enable_seen and settled else state
    if state == "RX_JOIN":
        return "RX_RUN" if settled else state
    return "RX_FLUSH" if request_seen or not enable_seen else state


def core_next(state, drained, flushing_seen, acknowledge_seen, current, used, enable_seen, dwell_done):
    """core_state after one step, and whether the step clears."""
    stopped = flushing_seen and acknowledge_seen
    if state == "CORE_DRAIN":
        if drained and stopped and (current or used):
            return "CORE_CLEARED", current and not used
        return state, False
    if state == "CORE_CLEARED":
        if not acknowledge_seen:
            return "CORE_DRAIN", False
        return ("CORE_RELEASE" if dwell_done and enable_seen else state), False
    if state == "CORE_RELEASE":
        if not enable_seen or (flushing_seen and not acknowledge_seen):
            return "CORE_DRAIN", False
        return ("CORE_RUN" if not flushing_seen and not acknowledge_seen else state), False
    return ("CORE_DRAIN" if not enable_seen or flushing_seen else state), False


def accepting(rx, reset):
    return not reset and rx["enable_seen"] and not rx["request_seen"] and rx["state"] == "RX_RUN"


@dataclass
class Step:
    rule: str
    lane: int
    changes: dict


def parse_trace(text):
    """Start generation and steps of a trace written by run_models.py."""
    generation = None
    steps = []
    for line in text.splitlines():
        start = re.match(r"Startstate \d+, start: (\d+) fired\.", line)
        if start:
            generation = start.group(1) == "1"
            continue
        rule = re.match(r'Rule "([^"]+)"(?:, l: (\d+))?.* fired\.', line)
        if rule:
            steps.append(Step(rule.group(1), int(rule.group(2) or 0), {}))
            continue
        change = re.match(r"(\S+):(\S+)$", line.strip())
        if change and steps:
            steps[-1].changes[change.group(1)] = change.group(2)
    if generation is None:
        raise TraceError("trace has no start state")
    return generation, steps


def value(text):
    return {"true": True, "false": False}.get(text, text)


class Replay:
    """Replays the handshake variables of a messages model trace and checks every state
    change against the state machines of flush_handshake.sv."""

    def __init__(self, generation, lanes=2):
        self.variables = {}
        self.flags = dict(START)
        self.rx = [dict(RX_START, generation=generation, generation_seen=generation) for _ in range(lanes)]
        self.core = [dict(CORE_START, generation=generation, rx_generation_seen=generation)
                     for _ in range(lanes)]

    def side(self, name):
        found = re.match(r"(rx|core)\[(\d+)\]\.(\w+)$", name)
        if found:
            table = self.rx if found.group(1) == "rx" else self.core
            return table[int(found.group(2))], found.group(3)
        found = re.match(r"writer\[(\d+)\]\.frame$", name)
        if found:
            return self.core[int(found.group(1))], "writer"
        if name in self.flags:
            return self.flags, name
        return None, None

    def apply(self, step):
        before_rx = [dict(rx) for rx in self.rx]
        before_core = [dict(core) for core in self.core]
        self.variables.update(step.changes)
        for name, text in step.changes.items():
            table, key = self.side(name)
            if table is None:
                continue
            table[key] = text != "0" if key == "writer" else value(text)
        for lane in range(len(self.rx)):
            self.check_rx(step, lane, before_rx[lane])
            self.check_core(step, lane, before_core[lane])

    def check_rx(self, step, lane, old):
        new = self.rx[lane]
        if new["state"] != old["state"]:
            reset = step.rule == "rx reset"
            expected = rx_next(old["state"], reset, old["request_seen"], old["enable_seen"], old["settled"])
            if new["state"] != expected:
                raise TraceError(f"{step.rule}: rx[{lane}] {old['state']} to {new['state']}, "
                                 f"the RTL goes to {expected}")
        if (new["flushing"], new["acknowledge"]) != CODE[new["state"]]:
            raise TraceError(f"{step.rule}: rx[{lane}] sends a code that {new['state']} does not")

    def check_core(self, step, lane, old):
        new = self.core[lane]
        if step.rule == "core reset":
            if new["state"] != "CORE_DRAIN" or not new["request"] or new["generation"]:
                raise TraceError("core reset: state, request or generation not at reset values")
            return
        if new["state"] != old["state"]:
            current = old["rx_generation_seen"] == old["generation"]
            expected, clears = core_next(old["state"], not old["writer"], old["flushing_seen"],
                                         old["acknowledge_seen"], current, old["acknowledge_used"],
                                         old["enable_seen"], old["dwell_done"])
            if new["state"] != expected:
                raise TraceError(f"{step.rule}: core[{lane}] {old['state']} to {new['state']}, "
                                 f"the RTL goes to {expected}")
            if clears != bool(step.changes.get(f"core[{lane}].clearing") == "true"):
                raise TraceError(f"{step.rule}: core[{lane}] clear does not follow clear_ready")
        if new["state"] != old["state"] and new["request"] != (new["state"] in ("CORE_DRAIN", "CORE_CLEARED")):
            raise TraceError(f"{step.rule}: core[{lane}] request does not follow {new['state']}")


def buffered(state, lane):
    """Frames of the lane that the trace shows admitted and not yet released or dropped."""
    found = []
    for name, text in state.variables.items():
        frame = re.match(r"frames\[(\d+)\]\.status$", name)
        if frame and text in ("PARTIAL", "COMPLETE") \
                and state.variables.get(f"frames[{frame.group(1)}].lane") == str(lane):
            found.append(int(frame.group(1)))
    return found


def replay(text):
    generation, steps = parse_trace(text)
    state = Replay(generation)
    for step in steps:
        state.apply(step)
    return state, steps
