#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

DEADLOCK = {"messages": "stuck", "pipeline": "stuttering"}

NO_EVENTS = {"RX_RESETS": 0, "CORE_RESETS": 0, "DISABLES": 0}
THREE_FRAMES = {"FRAME_LIMIT": 3, "LANE_FRAMES": 3, "BANK_STALLS": "false"}
TWO_FRAMES = {"FRAME_LIMIT": 2, "LANE_FRAMES": 2, "BANK_STALLS": "true"}

# one queue and arrivals in the first two ticks, for the runs with a flush
# and two frames or more than one event
SMALL = {"QUEUE_COUNT": 1, "ARRIVAL_LIMIT": 1, "TIME_LIMIT": 4}

# the two assumptions of the runs that go past the open items
ASSUMED = {"QUIET_RELEASE": "true", "REQUEST_FIRST": "true"}

# name, model, constants, liveness; the first four model the RTL as it stands
PASSES = [
    ("messages_order", "messages", {"FRAME_LIMIT": 3, **NO_EVENTS, "START_GENERATIONS": 1}, False),
    ("messages_rx_reset", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "RX_RESETS": 1, "START_GENERATIONS": 1}, False),
    ("messages_core_reset", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "CORE_RESETS": 1, "START_GENERATIONS": 1, **SMALL}, False),
    ("messages_core_reset_progress", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "CORE_RESETS": 1, "START_GENERATIONS": 1, **SMALL}, True),
    ("messages_generation_one", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "CORE_RESETS": 1, "START_GENERATIONS": 2, **SMALL,
      "REQUEST_FIRST": "true"}, False),
    ("messages_disable", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "DISABLES": 1, "START_GENERATIONS": 1, **SMALL, **ASSUMED}, False),
    ("messages_disable_progress", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "DISABLES": 1, "START_GENERATIONS": 1, **SMALL, **ASSUMED}, True),
    ("messages_disable_core_reset", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "CORE_RESETS": 1, "DISABLES": 1, "START_GENERATIONS": 1,
      **SMALL, "MAC_DELAY": 0, **ASSUMED}, False),
    ("messages_resets", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "RX_RESETS": 1, "CORE_RESETS": 1, "START_GENERATIONS": 1,
      **SMALL, "ARRIVAL_LIMIT": 0, "TIME_LIMIT": 3, **ASSUMED}, False),
    ("pipeline_order", "pipeline", THREE_FRAMES, False),
    ("pipeline_progress", "pipeline", TWO_FRAMES, True),
]

# The RTL's order as it stands fails in these runs, each with the message of
# its open item. They are listed misses: make model fails if one of them
# passes or fails in another way.
# name, model, constants, message, trace
OPEN = [
    ("open_core_reset_generation", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "CORE_RESETS": 1, "START_GENERATIONS": 2},
     "unexpected generation", "core_reset_generation"),
    ("open_core_reset_generation_pointer", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "CORE_RESETS": 1, "START_GENERATIONS": 2, **SMALL,
      "ACCEPT_ALL": "true"},
     "read pointer ahead of the write pointer", "core_reset_generation_pointer"),
    ("open_core_reset_during_release", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "CORE_RESETS": 1, "DISABLES": 1, "START_GENERATIONS": 1, **SMALL},
     "unexpected generation", "core_reset_during_release"),
    ("open_stale_request", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "DISABLES": 1, "START_GENERATIONS": 1},
     "unexpected request", "stale_request_fall"),
    ("open_stale_request_loss", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "DISABLES": 1, "START_GENERATIONS": 1, **SMALL,
      "ACCEPT_ALL": "true"},
     "buffer cleared with frames not accounted", "stale_request_loss"),
]

# Every run below must fail with the given message. The open items come
# first. Next, each step of the RTL's handshake is taken out in turn, within
# the assumptions above. The traces of both go to tests/cases. The last runs
# break the model's own checks on purpose.
# name, model, constants, changes as (old text, new text), liveness, message,
# trace. Liveness "only" turns the deadlock check off, so that the liveness
# check is seen to fail on its own.
ONE_DISABLE = {"FRAME_LIMIT": 1, **NO_EVENTS, "DISABLES": 1, "START_GENERATIONS": 1, **SMALL, **ASSUMED}
FAULTS = [(name, model, constants, [], False, message, trace)
          for name, model, constants, message, trace in OPEN] + [
    # steps of the handshake
    ("settle_hold", "messages", {**ONE_DISABLE, "SETTLE_HOLD": "false"},
     [], False, "dropped frames miscounted", "settle_hold_missing"),
    ("join_hold", "messages", {**ONE_DISABLE, "JOIN_HOLD": "false"},
     [], False, "unexpected rx generation", "join_hold_missing"),
    ("clear_dwell", "messages", {**ONE_DISABLE, "CLEAR_DWELL": "false"},
     [], False, "unexpected generation", "clear_dwell_missing"),
    ("dwell_without_read_pointer", "messages", ONE_DISABLE,
     [("       | (!isundefined(rx[l].read_seen) & rx[l].read_seen = core[l].read_pointer\n"
       "          & rx[l].generation_seen",
       "       | (rx[l].generation_seen")],
     False, "the rx side admits only with its read pointer settled", None),
    ("clear_settle", "messages", {**ONE_DISABLE, "CLEAR_SETTLE": "false"},
     [], False, "a running lane's copies are settled", "clear_settle_missing"),
    ("rx_current", "messages", {**ONE_DISABLE, "CORE_RESETS": 1, "RX_CURRENT": "false"},
     [], False, "read of undefined value in frames", "clear_before_rx_current"),
    ("drain_first", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "RX_RESETS": 1, "START_GENERATIONS": 1, "DRAIN_FIRST": "false"},
     [], False, "buffer cleared under a record", "clear_under_record"),
    ("rejoin_filter", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "DISABLES": 1, "START_GENERATIONS": 1, **SMALL, **ASSUMED,
      "REJOIN_FILTER": "false"},
     [], False, "release out of timestamp order", "rejoin_without_filter"),
    ("watermark_lag", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "START_GENERATIONS": 1, "WATERMARK_LAG": 1},
     [], False, "older frame buffered on another lane", "watermark_lag_short"),
    ("backlog_blocks_all", "pipeline", {**THREE_FRAMES, "HEAD_BLOCK_ONLY": "false"},
     [], False, "deadlock", "backlog_blocks_all"),
    ("next_slot_beats", "pipeline", {**THREE_FRAMES, "NEXT_SLOT_BEATS": "false"},
     [], False, "writer of a backlogged lane waits for read data", "writer_read_starved"),
    ("timeout_meets_release", "pipeline", {**TWO_FRAMES, "RELEASE_BEFORE_TIMEOUT": "false"},
     [], False, "word written out of place", "timeout_meets_release"),
    ("one_head_watermark", "pipeline", THREE_FRAMES,
     [("  elsif waiting(j) = 0 then\n", "  elsif !lane[j].slot[0].used then\n")],
     False, "older frame visible on another lane", "watermark_with_frame_visible"),

    # the model broken on purpose
    ("progress_without_enable", "messages", ONE_DISABLE,
     [("    !enable[l]\n  ==>", "    false\n  ==>")], "only", "liveness", None),
    ("busy_ignored", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS, "START_GENERATIONS": 1},
     [("    & !queue[frames[head_frame(l)].queue].busy\n", "\n")],
     False, "one record in flight per queue", None),
    ("clear_before_drop", "messages", ONE_DISABLE,
     [("    if (frames[f].status = PARTIAL | frames[f].status = COMPLETE) & frames[f].lane = l then\n"
       "      if core[l].count_valid then\n",
       "    if false then\n      if core[l].count_valid then\n")],
     False, "buffer cleared with frames not accounted", None),
    ("writer_ignores_segment", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS, "START_GENERATIONS": 1},
     [("    & queue[frames[writer[l].frame].queue].segment[writer[l].position / SEGMENT_WORDS] = OPEN\n",
       "\n")],
     False, "word written into a closed segment", None),
    ("writer_start", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS, "START_GENERATIONS": 1},
     [("    writer[l].position := queue[q].pointer;\n",
       "    writer[l].position := (queue[q].pointer + 1) % (2 * SEGMENT_WORDS);\n")],
     False, "word written out of place", None),
    ("timeout_ignores_busy", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS, "START_GENERATIONS": 1},
     [("    !core_reset & !queue[q].busy & queue[q].pointer % SEGMENT_WORDS != 0\n",
       "    !core_reset & queue[q].pointer % SEGMENT_WORDS != 0\n")],
     False, "timeout closed a segment with words still to come", None),
    ("queue_order", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "DISABLES": 1, "START_GENERATIONS": 1, **SMALL, **ASSUMED,
      "REJOIN_FILTER": "false"},
     [("    frames[f].queue := q;\n", "    frames[f].queue := 0;\n"),
      ("      assert later(last_released, last_lane, s, l) | (s = last_released & l = last_lane)\n",
       "      assert true\n")],
     False, "queue out of timestamp order", None),
    ("watermark_tie", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS, "START_GENERATIONS": 1},
     [("  return later(s, other, theirs, j);\n", "  return theirs >= s;\n")],
     False, "older frame can still arrive on another lane", None),
    ("release_incomplete", "messages", {"FRAME_LIMIT": 1, **NO_EVENTS, "START_GENERATIONS": 1},
     [("    & core[l].read_pointer < core[l].frames_seen\n    & !queue[",
       "    & core[l].read_pointer < visible(l)\n    & !queue[")],
     False, "released a frame that is not a complete frame", None),
    ("pipeline_watermark_tie", "pipeline", TWO_FRAMES,
     [("    theirs := lane[j].watermark;\n", "    return lane[j].watermark >= s;\n")],
     False, "older frame can still arrive on another lane", None),
    ("pipeline_busy_ignored", "pipeline", TWO_FRAMES,
     [("  if queue[lane[l].queue[f]].busy & !freed[lane[l].queue[f]] then\n    return false;\n  end;\n", "")],
     False, "one record in flight per queue", None),
    ("pipeline_bypass_early", "pipeline", TWO_FRAMES,
     [("      if writes[l] & writer[l].word = RECORD_WORDS - 1 then\n",
       "      if writes[l] & writer[l].word = RECORD_WORDS - 2 then\n")],
     False, "one record in flight per queue", None),
    ("pipeline_bypass_unwritten", "pipeline", TWO_FRAMES,
     [("      if writes[l] & writer[l].word = RECORD_WORDS - 1 then\n",
       "      if writer[l].busy & !writer[l].setup & writer[l].word = RECORD_WORDS - 1 then\n")],
     False, "one record in flight per queue", None),
    ("pipeline_timeout_ignores_busy", "pipeline", TWO_FRAMES,
     [("      closes[q2] := queue[q2].expired & !queue[q2].busy;\n",
       "      closes[q2] := queue[q2].expired;\n")],
     False, "timeout closed a segment with words still to come", None),
    ("descriptor_early", "pipeline", TWO_FRAMES,
     [("      if !r.used & f < lane[l].complete\n", "      if !r.used\n")],
     False, "released a frame that is not complete", None),
    ("pipeline_queue_order", "pipeline", THREE_FRAMES,
     [("    lane[l].queue[lane[l].visible] := q;\n", "    lane[l].queue[lane[l].visible] := 0;\n"),
      ("  elsif waiting(j) = 0 then\n", "  elsif !lane[j].slot[0].used then\n"),
      ("        assert later(last_stamp, last_lane, lane[chosen].stamp[f], chosen)\n"
       "               | (lane[chosen].stamp[f] = last_stamp & chosen = last_lane)\n",
       "        assert true\n"),
      ("              assert later(lane[chosen].stamp[f], chosen, lane[j].stamp[g], j)\n",
       "              assert true\n")],
     False, "queue out of timestamp order", None),
    ("pipeline_progress_check", "pipeline", TWO_FRAMES,
     [("        lane[lookup.lane].slot[s].queue_valid := true;\n",
       "        lane[lookup.lane].slot[s].queue_valid := false;\n")],
     "only", "liveness", None),
]

TIME_LIMIT = 300


def variant(model, constants, changes, liveness):
    text = (HERE / f"{model}.m").read_text()
    for name, value in constants.items():
        text, count = re.subn(rf"^(  {name}: *)[^;]*;", rf"\g<1>{value};", text,
                              flags=re.M)
        if count != 1:
            sys.exit(f"{model}.m has no constant {name}")
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"{model}.m: text to change not found once: {old!r}")
        text = text.replace(old, new)
    if not liveness:
        text = re.sub(r'\nliveness "[^"]*"\n[^;]*;\n', "\n", text)
    if liveness == "only":
        text = re.sub(r'\ncover "[^"]*"\n[^;]*;\n', "\n", text)
    return text


def check(build, name, model, constants, changes, liveness, threads):
    build.mkdir(parents=True, exist_ok=True)
    source = build / f"{name}.m"
    source.write_text(variant(model, constants, changes, liveness))
    program = build / name
    deadlock = "off" if liveness == "only" else DEADLOCK[model]
    subprocess.run(["rumur", "--threads", str(threads), "--pack-state", "off",
                    "--colour", "off", "--deadlock-detection", deadlock,
                    str(source), "-o", f"{program}.c"],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["cc", "-std=gnu11", "-O2", "-mcx16", "-o", str(program),
                    f"{program}.c", "-lpthread"], check=True)

    start = time.monotonic()
    try:
        run = subprocess.run([str(program)], capture_output=True, text=True,
                             timeout=TIME_LIMIT)
        output, code = run.stdout, run.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(), None
    seconds = time.monotonic() - start
    (build / f"{name}.log").write_text(output)

    found = re.search(r"^\s+(\d+) states, (\d+) rules fired", output, re.M)
    states = int(found.group(1)) if found else None
    message = None
    found = (re.search(r"error trace for the error:\n\n\s*(.*)", output)
             or re.search(r"^\s*(liveness property .* violated)", output, re.M))
    if found:
        message = re.sub(r"\S+\.m:[\d.-]+: ", "", found.group(1).strip())
    elif code not in (0, None):
        lines = [line.strip() for line in output.splitlines() if "not hit" in line]
        message = "; ".join(lines) or f"exit {code}"
    return code, states, seconds, message, output


def write_trace(path, output, model, constants, changes, message):
    lines = [f"Generated by model/murphi/run_models.py --faults from model/murphi/{model}.m.",
             "Constants: " + ", ".join(f"{k}={v}" for k, v in constants.items()) + "."]
    for old, new in changes:
        lines.append(f"Model text {old.strip()!r} replaced by {new.strip()!r}.")
    lines += [f"Fault: {message}",
              "The trace starts from the model's start state and lists each rule"
              " fired with the variables it changed.", ""]
    body = re.split(r"error trace for the error:|liveness property .* violated:",
                    output, maxsplit=1)[1]
    body = body.split("End of the error trace.", 1)[0]
    keep = False
    for line in body.splitlines():
        if line.startswith("Startstate "):
            lines.append(line.rstrip())
        if line.startswith("Rule "):
            keep = True
        if keep and line.strip() and line.strip() != "----------":
            lines.append(line.rstrip())
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "murphi"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--faults", action="store_true",
                        help="run the faults and mutants instead of the models")
    parser.add_argument("--traces", default=str(ROOT / "tests" / "cases"),
                        help="folder for the traces of the faults")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    if not shutil.which("rumur"):
        sys.exit("rumur not found, install the Debian package rumur")

    # a run is (name, model, constants, changes, liveness, message, trace),
    # and a message means that the run must fail with it
    if args.faults:
        runs = FAULTS
    else:
        runs = [(n, m, c, [], live, None, None) for n, m, c, live in PASSES]
        runs += [(n, m, c, [], False, message, None) for n, m, c, message, _ in OPEN]
    if args.names:
        runs = [run for run in runs if run[0] in args.names]

    failures = 0
    misses = 0
    print(f"{'run':32} {'states':>11} {'seconds':>8}  result")
    for name, model, constants, changes, liveness, expected, trace in runs:
        # faults and open items run on one thread, so the shortest trace comes
        # out, and the same message, every time
        threads = 1 if args.faults or expected else args.threads
        code, states, seconds, message, output = check(
            build, name, model, constants, changes, liveness, threads)
        if expected:
            good = code not in (0, None) and message is not None and expected in message
            if args.faults:
                result = f"fails as expected: {message}" if good else f"MISS: {message or 'passed'}"
            else:
                misses += good
                result = f"open item, fails: {message}" if good else f"FAIL: {message or 'passed'}"
            if good and trace:
                pathlib.Path(args.traces).mkdir(parents=True, exist_ok=True)
                write_trace(pathlib.Path(args.traces) / f"murphi_{trace}.txt",
                            output, model, constants, changes, message)
        else:
            good = code == 0
            result = "pass" if good else f"FAIL: {message or 'timeout'}"
        failures += not good
        shown = f"{states:,}" if states is not None else "-"
        print(f"{name:32} {shown:>11} {seconds:8.1f}  {result}", flush=True)
    if misses:
        print(f"{misses} runs of the RTL's open items failed as listed (doc/model_checking.rst, Open items)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
