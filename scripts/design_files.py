#!/usr/bin/env python3
import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
kind = sys.argv[1]

if kind == "rtl":
    files = [name for name in design["files"] if name.startswith("rtl/")]
elif kind == "models":
    files = [name for name in design["files"] if name.startswith("models/")]
elif kind == "bench":
    files = design["bench"]["files"]
else:
    sys.exit(f"unknown list {kind}")

print(" ".join(files))
