#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
REGISTERS = 8
DELAY_BUFFERS = 1

PLACE_TCL = """\
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SMALL_NETLIST)
link_design small
initialize_floorplan -die_area {0 0 40 20} -core_area {1.08 1.08 38.92 18.92} -site asap7sc7p5t

# rows of registers at fixed places, the clock buffers in the middle
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(core|rx)_reg(\\d+)$} $name -> domain index]} {
    set x [expr {2.16 + 4.32 * $index}]
    set y [expr {$domain eq "core" ? 4.32 : 12.96}]
  } elseif {[regexp {^(core|rx)_root$} $name -> domain]} {
    set x 18.36
    set y [expr {$domain eq "core" ? 6.48 : 15.12}]
  } elseif {[regexp {^delay(\\d+)$} $name -> index]} {
    set x [expr {2.16 + 1.08 * $index}]
    set y 8.64
  } else {
    set x 1.08
    set y 1.08
  }
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}
write_db $::env(SMALL_DB)
write_def $::env(SMALL_DEF)
"""

SDC = """\
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name rx_clk -period 1241 [get_ports rx_clk]
"""


def small_netlist(delayed):
    lines = ["module small (core_clk, rx_clk, d, q_core, q_rx);",
             "  input core_clk, rx_clk, d;",
             "  output q_core, q_rx;",
             "  wire core_tree, rx_tree;",
             f"  wire [{DELAY_BUFFERS - 1}:0] delay_net;"]
    for domain in ("core", "rx"):
        lines.append(f"  wire [{REGISTERS - 1}:0] {domain}_q;")
        lines.append(f"  BUFx4_ASAP7_75t_R {domain}_root (.A({domain}_clk), .Y({domain}_tree));")
        for index in range(REGISTERS):
            data = "d" if index == 0 else f"{domain}_q[{index - 1}]"
            clock = f"{domain}_tree"
            if delayed and domain == "core" and index == REGISTERS - 1:
                clock = f"delay_net[{DELAY_BUFFERS - 1}]"
            lines.append(f"  DFFHQNx1_ASAP7_75t_R {domain}_reg{index} (.CLK({clock}), .D({data}), .QN({domain}_q[{index}]));")
        lines.append(f"  assign q_{domain} = {domain}_q[{REGISTERS - 1}];")
    if delayed:
        for index in range(DELAY_BUFFERS):
            source = "core_tree" if index == 0 else f"delay_net[{index - 1}]"
            lines.append(f"  HB4xp67_ASAP7_75t_R delay{index} (.A({source}), .Y(delay_net[{index}]));")
    lines.append("  TAPCELL_ASAP7_75t_R tap0 ();")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class Runner:
    def __init__(self, work, router, config):
        self.work = work
        self.router = shlex.split(router)
        self.config = config
        self.results = []

    def layout(self, script, log, **settings):
        environment = dict(os.environ, **settings)
        with open(self.work / log, "w") as output:
            status = subprocess.run(self.router + [str(script)], env=environment, stdout=output,
                                    stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise RuntimeError(f"the router failed on {script}; see {self.work / log}")

    def layout_fails(self, name, script, log, **settings):
        try:
            self.layout(script, log, **settings)
            right = False
        except RuntimeError:
            right = True
        print(f"{'ok' if right else 'MISS':4} {name}: wanted the router to stop")
        self.results.append(right)

    def judge(self, command):
        result = subprocess.run([sys.executable] + [str(word) for word in command], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def expect(self, name, command, passes, message=None):
        status, output = self.judge(command)
        right = (status == 0) == passes
        if right and message and not re.search(message, output):
            right = False
        verdict = "ok" if right else "MISS"
        wanted = "pass" if passes else "fail"
        print(f"{verdict:4} {name}: wanted {wanted}, exit {status}")
        if not right:
            print("     " + "\n     ".join(output.strip().splitlines()[-6:]))
        self.results.append(right)


def cut(source, target, keep):
    lines = Path(source).read_text().splitlines(keepends=True)
    Path(target).write_text("".join(lines[:keep(len(lines))]))


def main():
    parser = argparse.ArgumentParser(description="Feed the layout measurements damaged inputs and expect each to fail.")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--router", required=True, help="command line that runs a Tcl script in the router")
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    runner = Runner(work, args.router, args.config)
    area_judge = [SCRIPTS / "measure_area.py", "--config", args.config, "--corrected-cells", "135000"]
    clocks_judge = [SCRIPTS / "measure_clocks.py"]
    func_only = ["--modes", "func"]

    # a small placed design, and its twin with a delay buffer before one register's clock pin
    (work / "place.tcl").write_text(PLACE_TCL)
    (work / "func.sdc").write_text(SDC)
    try:
        for variant, delayed in (("base", False), ("delayed", True)):
            (work / f"{variant}.v").write_text(small_netlist(delayed))
            runner.layout(work / "place.tcl", f"place_{variant}.log", SMALL_NETLIST=str(work / f"{variant}.v"),
                          SMALL_DB=str(work / f"{variant}.odb"), SMALL_DEF=str(work / f"{variant}.def"))

        # the same layout in DEF with every RVT cell swapped for its SLVT twin
        base_def = (work / "base.def").read_text()
        (work / "slvt.def").write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", base_def))

        for name, design in (("base", "base.odb"), ("slvt", "slvt.def")):
            runner.layout(SCRIPTS / "measure_area.tcl", f"area_{name}.log", MEASURE_DESIGN=str(work / design),
                          MEASURE_REPORT=str(work / f"area_{name}.txt"))
        for name in ("base", "delayed"):
            runner.layout(SCRIPTS / "measure_clocks.tcl", f"clocks_{name}.log", MEASURE_DESIGN=str(work / f"{name}.odb"),
                          MEASURE_MODE="func", MEASURE_SDC=str(work / "func.sdc"), MEASURE_SPEF="",
                          MEASURE_REPORT=str(work / f"clocks_{name}.txt"))
    except RuntimeError as error:
        print(f"MISS setup: {error}")
        return 1

    # area
    runner.expect("area of the small layout", area_judge + [work / "area_base.txt"], True, "PASS")
    runner.expect("area with SLVT cells substituted", area_judge + [work / "area_slvt.txt"], False,
                  r"FAIL: SLVT share 100\.00%")
    cut(work / "area_base.txt", work / "area_truncated.txt", lambda count: count // 2)
    runner.expect("area from a truncated report", area_judge + [work / "area_truncated.txt"], False, "incomplete")
    cut(work / "area_base.txt", work / "area_no_end.txt", lambda count: count - 1)
    runner.expect("area from a report without its end", area_judge + [work / "area_no_end.txt"], False, "incomplete")
    runner.expect("area from a missing report", area_judge + [work / "missing.txt"], False, "cannot read")
    runner.expect("area over a cell count it cannot reach", area_judge[:-1] + ["1", work / "area_base.txt"], False,
                  "cells over")

    (work / "truncated.def").write_text(base_def[:len(base_def) * 2 // 3])
    runner.layout_fails("area of a truncated DEF", SCRIPTS / "measure_area.tcl", "area_truncated_def.log",
                        MEASURE_DESIGN=str(work / "truncated.def"), MEASURE_REPORT=str(work / "area_truncated_def.txt"))
    runner.layout_fails("area of a missing database", SCRIPTS / "measure_area.tcl", "area_missing_db.log",
                        MEASURE_DESIGN=str(work / "missing.odb"), MEASURE_REPORT=str(work / "area_missing_db.txt"))

    # clocks
    runner.expect("clocks of the small layout", clocks_judge + [work / "clocks_base.txt"] + func_only, True, "PASS")
    runner.expect("clocks with a delay buffer before one register", clocks_judge + [work / "clocks_delayed.txt"] + func_only, False,
                  r"FAIL: func: core_clk domain on core_clk: skew")
    cut(work / "clocks_base.txt", work / "clocks_truncated.txt", lambda count: count // 2)
    runner.expect("clocks from a truncated report", clocks_judge + [work / "clocks_truncated.txt"] + func_only, False, "incomplete")
    text = (work / "clocks_base.txt").read_text()
    (work / "clocks_no_skew.txt").write_text(re.sub(r"skew_report\n.*skew_report_end\n", "", text, flags=re.S))
    runner.expect("clocks without the skew report", clocks_judge + [work / "clocks_no_skew.txt"] + func_only, False, "incomplete")
    runner.expect("clocks with a mode missing", [SCRIPTS / "measure_clocks.py", work / "clocks_base.txt"], False,
                  "no report of mode shift")
    (work / "clocks_garbled.txt").write_text(text.replace(" register ", " register x ", 1))
    runner.expect("clocks with an unreadable sink line", clocks_judge + [work / "clocks_garbled.txt"] + func_only, False,
                  "unreadable line")
    runner.layout_fails("clocks of a truncated DEF", SCRIPTS / "measure_clocks.tcl", "clocks_truncated_def.log",
                        MEASURE_DESIGN=str(work / "truncated.def"), MEASURE_MODE="func", MEASURE_SDC=str(work / "func.sdc"),
                        MEASURE_SPEF="", MEASURE_REPORT=str(work / "clocks_truncated_def.txt"))

    missed = runner.results.count(False)
    print(f"{len(runner.results) - missed} of {len(runner.results)} as expected")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
