#!/usr/bin/env python3
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

root = Path(__file__).resolve().parent.parent
cases = root / "tests" / "cases"
views = [sys.executable, str(root / "scripts" / "handoff_views.py")]
pin_order = [sys.executable, str(root / "scripts" / "pin_order.py")]
work = Path(tempfile.mkdtemp())


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def view(kind, name):
    out = work / f"{name}.out"
    status, text = run(views + [kind, str(cases / name), "--out", str(out), "--stamp", "# stamp"])
    return status, text, out.read_text() if out.exists() else ""


def m9_blocked(lef):
    body = lef.split("  OBS\n")[1].split("    LAYER M9 ;\n")[1].split("  END")[0]
    return [[float(value) for value in line.split()[1:5]] for line in body.splitlines()]


def straps_clear(lef):
    # no blockage on a strap, and every other point of the outline blocked
    blocked = m9_blocked(lef)
    straps = [[1, 0.5, 2, 4.5], [6, 0.5, 7, 4.5], [3.5, 0.5, 4.5, 4.5]]
    overlap = any(a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3] for a in blocked for b in straps)
    points = [(0.05 + 0.1 * i, 0.05 + 0.1 * j) for i in range(100) for j in range(50)]
    within = lambda point, rect: rect[0] < point[0] < rect[2] and rect[1] < point[1] < rect[3]
    covered = all(any(within(point, rect) for rect in blocked + straps) for point in points)
    return not overlap and covered


def gds(name, cells):
    import klayout.db

    layout = klayout.db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("small")
    for cell_name, drawn in cells:
        cell = layout.create_cell(cell_name)
        if drawn:
            cell.shapes(layout.layer(1, 0)).insert(klayout.db.Box(0, 0, 100, 100))
        top.insert(klayout.db.CellInstArray(cell.cell_index(), klayout.db.Trans()))
    if name == "two_tops":
        layout.create_cell("stray").shapes(layout.layer(1, 0)).insert(klayout.db.Box(0, 0, 10, 10))
    path = work / f"{name}.gds"
    layout.write(str(path))
    return run(views + ["gds", str(path), "--top", "small"])


def csv_rows(name):
    out_csv, out_rst = work / f"{name}.csv", work / f"{name}.rst"
    status, text = run(pin_order + ["--def", str(cases / name), "--csv", str(out_csv), "--rst", str(out_rst)])
    rows = [line.split(",")[:3] for line in out_csv.read_text().splitlines()[2:]] if status == 0 else []
    return status, text, rows


results = []


def expect(name, good, detail):
    results.append(good)
    print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")


status, text, lef = view("lef", "handoff_abstract.lef")
expect("abstract", status == 0 and lef.startswith("# stamp\n") and straps_clear(lef), text.strip())
status, text, _ = view("lef", "handoff_supply_on_m8.lef")
expect("supply strap on M8", status != 0 and "not on M9 alone" in text, text.strip())
status, text, _ = view("lef", "handoff_open_m8.lef")
expect("M8 left open", status != 0 and "M8 is not blocked" in text, text.strip())

status, text, lib = view("liberty", "handoff_model.lib")
expect("model", status == 0 and lib.startswith("# stamp\n") and "generated-by" not in lib, text.strip())
status, text, _ = view("liberty", "handoff_no_checks.lib")
expect("model without checks", status != 0 and "no setup checks" in text, text.strip())

status, text, sdc = view("sdc", "handoff_driver.sdc")
expect("driving cell named with its library", status == 0 and "-library" not in sdc and "set_driving_cell -lib_cell" in sdc, text.strip())
status, text, _ = view("sdc", "handoff_sourced.sdc")
expect("constraints that source a file", status != 0 and "source" in text, text.strip())

status, text = gds("merged", [("INVx1_ASAP7_75t_R", True), ("fakeram_256x128", False)])
expect("merged GDS", status == 0, text.strip())
status, text = gds("unmerged", [("INVx1_ASAP7_75t_R", False), ("fakeram_256x128", False)])
expect("GDS with an empty cell", status != 0 and "INVx1_ASAP7_75t_R" in text, text.strip())
status, text = gds("two_tops", [("INVx1_ASAP7_75t_R", True)])
expect("GDS with two top cells", status != 0 and "top cells" in text, text.strip())

status, text, rows = csv_rows("handoff_pins.def")
wanted = [["north", "1", "clock"], ["north", "2", "bus[0]"], ["north", "3", "bus[1]"], ["south", "1", "data"], ["west", "1", "reset"]]
expect("pin order", status == 0 and rows == wanted, f"{text.strip()}; rows {rows}")
status, text, _ = csv_rows("handoff_pin_inside.def")
expect("pin off the edges", status != 0 and re.search(r"data is not .* on an edge", text) is not None, text.strip())

shutil.rmtree(work)
print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
