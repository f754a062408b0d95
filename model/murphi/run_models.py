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

# name, model, constants, liveness
PASSES = [
    ("messages_order", "messages", {"FRAME_LIMIT": 3, **NO_EVENTS}, False),
    ("messages_disable", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS, "DISABLES": 1}, False),
    ("messages_rx_reset", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS, "RX_RESETS": 1}, False),
    ("messages_core_reset", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS, "CORE_RESETS": 1}, False),
    ("messages_mixed", "messages",
     {"FRAME_LIMIT": 1, "RX_RESETS": 1, "CORE_RESETS": 1, "DISABLES": 1}, False),
    ("messages_progress", "messages",
     {"FRAME_LIMIT": 1, "RX_RESETS": 0, "CORE_RESETS": 1, "DISABLES": 1}, True),
    ("pipeline_order", "pipeline", THREE_FRAMES, False),
    ("pipeline_progress", "pipeline", TWO_FRAMES, True),
]

# Every run below must fail with the given message. A run with a trace name
# is a fault of the design found by the model, and its trace is written to
# tests/cases. The others break the model on purpose to see a check fail.
# name, model, constants, changes as (old text, new text), liveness, message,
# trace. Liveness "only" turns the deadlock check off, so that the liveness
# check is seen to fail on its own.
FAULTS = [
    # faults of the design
    ("drop_count", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "DISABLES": 1, "SETTLE_BEFORE_COUNT": "false"},
     [], False, "dropped frames miscounted", "drop_count_stale_pointer"),
    ("read_pointer_settle", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "DISABLES": 1, "SETTLE_BEFORE_ACK": "false"},
     [], False, "read of undefined value in rx[l].read_seen", "read_pointer_unsettled"),
    ("write_pointer_settle", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "DISABLES": 1, "SETTLE_BEFORE_JOIN": "false"},
     [], False, "read of undefined value in core[l]", "write_pointer_unsettled"),
    ("restart", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "CORE_RESETS": 1, "DISABLES": 1,
      "RESTART_ON_CORE_RESET": "false"},
     [], False, "unexpected ack", "core_reset_mid_flush"),
    ("restart_request_state", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "CORE_RESETS": 1, "DISABLES": 1},
     [("  if rx[l].state = RX_RUN | !RESTART_ON_CORE_RESET then",
       "  if rx[l].state = RX_RUN | rx[l].state = RX_REQUEST | !RESTART_ON_CORE_RESET then")],
     False, "unexpected request", "core_reset_stale_ack"),
    ("short_core_reset", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "CORE_RESETS": 1, "RESET_SEEN_BEFORE_END": "false"},
     [], False, "deadlock", "short_core_reset"),
    ("reset_ends_before_ack_low", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "CORE_RESETS": 1, "DISABLES": 1},
     [("     | (core_reset_seen & forall l: lane_t do !rx[l].ack_seen end))",
       "     | core_reset_seen)")],
     False, "deadlock", "core_reset_ack_low_missed"),
    ("rejoin_filter", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "DISABLES": 1, "REJOIN_FILTER": "false"},
     [], False, "out of timestamp order", "rejoin_without_filter"),
    ("watermark_lag", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "WATERMARK_LAG": 1},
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
    ("short_core_reset_progress", "messages",
     {"FRAME_LIMIT": 1, **NO_EVENTS, "CORE_RESETS": 1, "RESET_SEEN_BEFORE_END": "false"},
     [], "only", "liveness", None),
    ("busy_ignored", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS},
     [("    & !queue[frames[head_frame(l)].queue].busy\n", "\n")],
     False, "one record in flight per queue", None),
    ("drain_ignores_writer", "messages", {"FRAME_LIMIT": 1, **NO_EVENTS, "RX_RESETS": 1},
     [("    core[l].state = CORE_DRAIN & writer[l].frame = 0\n", "    core[l].state = CORE_DRAIN\n"),
      ("  if counted then\n    assert", "  if false then\n    assert")],
     False, "buffer cleared under a record", None),
    ("clear_before_drop", "messages", {"FRAME_LIMIT": 1, **NO_EVENTS, "DISABLES": 1},
     [("    drop_frames(l, core[l].count_drops);\n", "")],
     False, "buffer cleared with frames not accounted", None),
    ("writer_ignores_segment", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS},
     [("    & queue[frames[writer[l].frame].queue].segment[writer[l].position / SEGMENT_WORDS] = OPEN\n",
       "\n")],
     False, "word written into a closed segment", None),
    ("writer_start", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS},
     [("    writer[l].position := queue[q].pointer;\n",
       "    writer[l].position := (queue[q].pointer + 1) % (2 * SEGMENT_WORDS);\n")],
     False, "word written out of place", None),
    ("timeout_ignores_busy", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS},
     [("    !queue[q].busy & queue[q].pointer % SEGMENT_WORDS != 0\n",
       "    queue[q].pointer % SEGMENT_WORDS != 0\n")],
     False, "timeout closed a segment with words still to come", None),
    ("queue_order", "messages",
     {"FRAME_LIMIT": 2, **NO_EVENTS, "DISABLES": 1, "REJOIN_FILTER": "false"},
     [("    frames[f].queue := q;\n", "    frames[f].queue := 0;\n"),
      ("      assert later(last_released, last_lane, s, l) | (s = last_released & l = last_lane)\n",
       "      assert true\n")],
     False, "queue out of timestamp order", None),
    ("watermark_tie", "messages", {"FRAME_LIMIT": 2, **NO_EVENTS},
     [("  return theirs > s | (theirs = s & l > other);\n", "  return theirs >= s;\n")],
     False, "older frame can still arrive on another lane", None),
    ("release_incomplete", "messages", {"FRAME_LIMIT": 1, **NO_EVENTS},
     [("    & core[l].read_pointer < core[l].frames_seen\n    & !(core[l].rejoin",
       "    & core[l].read_pointer < visible(l)\n    & !(core[l].rejoin")],
     False, "released a frame that is not complete", None),
    ("pipeline_watermark_tie", "pipeline", TWO_FRAMES,
     [("    theirs := lane[j].watermark;\n", "    return lane[j].watermark >= s;\n")],
     False, "older frame can still arrive on another lane", None),
    ("pipeline_busy_ignored", "pipeline", TWO_FRAMES,
     [("  if queue[lane[l].queue[f]].busy then\n    return false;\n  end;\n", "")],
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

TIME_LIMIT = 600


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

    runs = FAULTS if args.faults else [(n, m, c, [], live, None, None)
                                       for n, m, c, live in PASSES]
    if args.names:
        runs = [run for run in runs if run[0] in args.names]

    failures = 0
    print(f"{'run':32} {'states':>11} {'seconds':>8}  result")
    for name, model, constants, changes, liveness, expected, trace in runs:
        # faults run on one thread, so the shortest trace comes out every time
        threads = 1 if args.faults else args.threads
        code, states, seconds, message, output = check(
            build, name, model, constants, changes, liveness, threads)
        if args.faults:
            good = code not in (0, None) and message is not None and expected in message
            result = f"fails as expected: {message}" if good else f"MISS: {message or 'passed'}"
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
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
