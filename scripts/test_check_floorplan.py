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
arguments = parser.parse_args()

checker = Path(__file__).with_name("check_floorplan.py")
original = Path(arguments.def_path).read_text()


def run(text):
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
        handle.write(text)
        path = handle.name
    result = subprocess.run([sys.executable, str(checker), "--config", arguments.config, "--def", path,
                             "--lef", *arguments.lef], capture_output=True, text=True)
    Path(path).unlink()
    failed = [line.split(":")[0][6:] for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return result.returncode, failed


# bad inputs, each with the item that must fail
def flip_bank(text):
    return re.sub(r"(banks\.g_bank\\\[0\\\]\.port\.ram\.macro fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FN", r"\1 N", text, count=1)


def move_lane_pin(text):
    return re.sub(r"(- mac0_data\[0\] .*?\+ PLACED \( \d+ )(\d+)( \))", r"\g<1>0\3", text, count=1, flags=re.S)


def cut_chain(text):
    return re.sub(r"\( (\S+) SI \)", r"( \1 D )", text, count=1)


def raise_slvt(text):
    return re.sub(r"(\S+)_ASAP7_75t_R \+ PLACED", r"\1_ASAP7_75t_SL + PLACED", text, count=40000)


cases = [
    ("original", lambda text: text, None),
    ("bank mirrored the wrong way", flip_bank, "bank pair 0 orientation"),
    ("lane pin on the south edge", move_lane_pin, "pins north"),
    ("chain cut at one flop", cut_chain, "scan chain"),
    ("SLVT over a quarter", raise_slvt, "SLVT share"),
]

passed = failed = 0
for name, mutate, item in cases:
    text = mutate(original)
    if item is not None and text == original:
        print(f"FAIL  {name}: the mutation changed nothing")
        failed += 1
        continue
    status, failures = run(text)
    if item is None:
        good = status == 0 and not failures
    else:
        good = status != 0 and any(failure.startswith(item) for failure in failures)
    print(f"{'PASS' if good else 'FAIL'}  {name}: exit {status}, failed items {failures[:3]}")
    passed += good
    failed += not good

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
