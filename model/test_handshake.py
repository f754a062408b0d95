import pathlib

import pytest

from .handshake import Replay, TraceError, accepting, buffered, parse_trace, replay, rx_next

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
OPEN_TRACES = [
    "core_reset_generation", "core_reset_generation_pointer", "core_reset_during_release",
    "stale_request_fall", "stale_request_loss",
]


def trace(name):
    path = CASES / f"murphi_{name}.txt"
    if not path.exists():
        pytest.fail(f"{path} is missing, make model-faults writes it")
    return path.read_text()


def replay_before_last(text):
    generation, steps = parse_trace(text)
    state = Replay(generation)
    for step in steps[:-1]:
        state.apply(step)
    return state, steps[-1]


@pytest.mark.parametrize("name", OPEN_TRACES)
def test_open_item_traces_follow_the_rtl_state_machines(name):
    replay(trace(name))


# item A: a change of generation from a core reset reaches an rx side that admits
@pytest.mark.parametrize("name", ["core_reset_generation", "core_reset_during_release"])
def test_core_reset_generation_clears_an_admitting_rx_side(name):
    state, last = replay_before_last(trace(name))
    rx = state.rx[last.lane]
    assert last.rule == "rx sees generation"
    assert accepting(rx, state.flags["rx_reset"])
    assert state.core[last.lane]["generation"] != rx["generation_seen"]


# item A, every message accepted: the rx side admits against a read pointer from before its clear
def test_core_reset_generation_leaves_a_stale_read_pointer():
    state, last = replay_before_last(trace("core_reset_generation_pointer"))
    assert last.rule == "first beat"
    assert int(state.variables[f"rx[{last.lane}].read_seen"]) > int(
        state.variables.get(f"rx[{last.lane}].write_pointer", "0"))


# item B: a request fall reaches an rx side that has flushed again and holds in RX_SETTLE, and
# nothing in its state machine then waits for the request of its own flush
def test_stale_request_fall_ends_a_later_flush():
    state, last = replay_before_last(trace("stale_request_fall"))
    rx = state.rx[last.lane]
    assert last.rule == "rx sees request"
    assert rx["request_seen"] and not state.core[last.lane]["request"]
    assert rx["state"] == "RX_SETTLE"
    assert rx_next("RX_SETTLE", False, False, True, True) == "RX_ACKNOWLEDGE"
    assert rx_next("RX_ACKNOWLEDGE", False, False, True, True) == "RX_JOIN"


# item B, every message accepted: the rx side clears a frame that the core side did not count
def test_stale_request_loss_clears_an_uncounted_frame():
    state, last = replay_before_last(trace("stale_request_loss"))
    assert last.rule == "rx sees generation"
    assert buffered(state, last.lane)
    assert state.variables.get(f"core[{last.lane}].count_valid", "true") == "true"


def test_replay_rejects_a_step_the_rtl_does_not_take():
    text = trace("stale_request_fall")
    bad = text.replace("state:RX_SETTLE", "state:RX_ACKNOWLEDGE", 1)
    assert bad != text
    with pytest.raises(TraceError):
        replay(bad)


def test_replay_rejects_a_clear_without_clear_ready():
    text = trace("stale_request_fall")
    bad = text.replace("clearing:true", "clearing:false", 1)
    assert bad != text
    with pytest.raises(TraceError):
        replay(bad)
