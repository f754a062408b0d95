#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--pins", required=True)
arguments = parser.parse_args()

checker = Path(__file__).with_name("check_floorplan.py")
original = Path(arguments.def_path).read_text()
plan = Path(arguments.pins).read_text()


def run(text, plan_text):
    with tempfile.TemporaryDirectory() as folder:
        def_path, plan_path = Path(folder) / "layout.def", Path(folder) / "pin_plan.txt"
        def_path.write_text(text)
        plan_path.write_text(plan_text)
        result = subprocess.run([sys.executable, str(checker), "--config", arguments.config, "--def", str(def_path),
                                 "--lef", *arguments.lef, "--pins", str(plan_path)], capture_output=True, text=True)
    failed = [line.split(":")[0][6:] for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result.returncode, failed


# bad inputs, each with the item that must fail
def flip_bank(text):
    return re.sub(r"(banks\.g_bank\\\[0\\\]\.port\.ram\.macro fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FN", r"\1 N", text, count=1)


def move_lane_pin(text):
    return re.sub(r"(- mac0_data\[0\] .*?\+ PLACED \( \d+ )(\d+)( \))", r"\g<1>0\3", text, count=1, flags=re.S)


def pin_place(text, name):
    match = re.search(r"- " + re.escape(name) + r" .*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, flags=re.S)
    return match, int(match.group(1)), int(match.group(2))


def swap_lane_pins(text):
    first, x0, y0 = pin_place(text, "mac0_data[0]")
    second, x1, y1 = pin_place(text, "mac0_data[1]")
    text = text[:first.start(1)] + f"{x1} {y1}" + text[first.end(2):]
    second, *_ = pin_place(text, "mac0_data[1]")
    return text[:second.start(1)] + f"{x0} {y0}" + text[second.end(2):]


def move_stream_pin(text):
    match, x, y = pin_place(text, "m_axis_tdata[0]")
    return text[:match.start(1)] + str(x - 30000) + text[match.end(1):]


def cut_chain(text):
    return re.sub(r"\( (\S+) SI \)", r"( \1 D )", text, count=1)


def raise_slvt(text):
    return re.sub(r"(\S+)_ASAP7_75t_R \+ PLACED", r"\1_ASAP7_75t_SL + PLACED", text, count=40000)


def drop_clock_pin(text):
    return text.replace("rx_clk core_clk", "core_clk", 1)


def unknown_anchor(text):
    return text.replace("channel3-20", "channel4-20", 1)


def unchanged(text):
    return text


cases = [
    ("original", unchanged, unchanged, None),
    ("bank mirrored the wrong way", flip_bank, unchanged, "bank pair 0 orientation"),
    ("lane pin on the south edge", move_lane_pin, unchanged, "pins north"),
    ("two lane pins swapped", swap_lane_pins, unchanged, "pin order north"),
    ("stream pin 30 um west of its span", move_stream_pin, unchanged, "pin spans south"),
    ("a clock pin left out of the plan", unchanged, drop_clock_pin, "pin plan"),
    ("plan with an unknown anchor", unchanged, unknown_anchor, "pin plan"),
    ("chain cut at one flop", cut_chain, unchanged, "scan chain"),
    ("SLVT over a quarter", raise_slvt, unchanged, "SLVT share"),
]

passed = failed = 0
for name, mutate, mutate_plan, item in cases:
    text, plan_text = mutate(original), mutate_plan(plan)
    if item is not None and text == original and plan_text == plan:
        print(f"FAIL  {name}: the mutation changed nothing")
        failed += 1
        continue
    status, failures = run(text, plan_text)
    if item is None:
        good = status == 0 and not failures
    else:
        good = status != 0 and any(failure.startswith(item) for failure in failures)
    print(f"{'PASS' if good else 'FAIL'}  {name}: exit {status}, failed items {failures[:3]}")
    passed += good
    failed += not good

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
