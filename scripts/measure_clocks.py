#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path


class MeasureError(Exception):
    pass


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise MeasureError(f"cannot read {path}: {error.strerror}")
    report = {"clocks": {}, "sinks": [], "unclocked": [], "skew": {}}
    skew_lines = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if skew_lines is not None:
            if line.strip() == "skew_report_end":
                report["skew"] = read_skew(skew_lines, path)
                skew_lines = None
                report["skew_read"] = True
            else:
                skew_lines.append(line)
            continue
        try:
            if not words:
                continue
            if words[0] in ("mode", "design") and len(words) == 2:
                report[words[0]] = words[1]
            elif words[0] == "parasitics" and len(words) >= 2:
                report["parasitics"] = " ".join(words[1:])
            elif words[0] == "clock" and len(words) >= 5:
                report["clocks"][words[1]] = float(words[2])
            elif words[0] in ("left_out", "macros") and len(words) == 2:
                report[words[0]] = int(words[1])
            elif words[0] == "sink" and len(words) == 6:
                clock, kind, early, late, pin = words[1], words[2], float(words[3]), float(words[4]), words[5]
                if clock not in report["clocks"] or kind not in ("register", "macro"):
                    raise ValueError
                report["sinks"].append((clock, kind, early, late, pin))
            elif words[0] == "unclocked" and len(words) == 3:
                report["unclocked"].append((words[1], words[2]))
            elif words[0] == "skew_report" and len(words) == 1:
                skew_lines = []
            elif words[0] == "end" and len(words) == 1:
                report["end"] = True
            else:
                raise ValueError
        except ValueError:
            raise MeasureError(f"{path}:{number}: unreadable line: {line}")
    for key in ("mode", "design", "parasitics", "macros", "left_out", "skew_read", "end"):
        if key not in report:
            raise MeasureError(f"{path}: no '{key}' section; the report is incomplete")
    if not report["clocks"]:
        raise MeasureError(f"{path}: no clocks")
    return report


def read_skew(lines, path):
    figures = {}
    clock = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "Clock":
            clock = words[1]
        elif line.strip().endswith("setup skew"):
            match = re.match(r"\s*(-?[\d.]+) setup skew$", line)
            if not clock or not match:
                raise MeasureError(f"{path}: unreadable skew line: {line}")
            figures[clock] = float(match.group(1))
            clock = None
    return figures


def spread(sinks):
    late = [sink[3] for sink in sinks]
    return {
        "count": len(sinks),
        "macros": sum(1 for sink in sinks if sink[1] == "macro"),
        "min": min(late), "max": max(late), "mean": statistics.fmean(late),
        "skew": max(late) - min(late),
        "early": min(sink[2] for sink in sinks),
    }


def row(label, figures, skew_figure=""):
    return (f"  {label:<26} {figures['count']:6d} {figures['macros']:4d} {figures['early']:9.1f} {figures['min']:9.1f}"
            f" {figures['max']:9.1f} {figures['mean']:9.1f} {figures['skew']:9.1f} {skew_figure:>9}")


def main():
    parser = argparse.ArgumentParser(description="Judge clock insertion delay and skew, mode by mode.")
    parser.add_argument("reports", nargs="+", help="reports of measure_clocks.tcl, one a mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"], help="modes that must be present")
    parser.add_argument("--domain-mode", default="func", help="mode whose clocks name the domains")
    parser.add_argument("--fast", nargs="+", default=["core_clk", "rx_clk"], help="domains held to the targets")
    parser.add_argument("--skew-max", type=float, default=80.0, help="ps")
    parser.add_argument("--insertion-max", type=float, default=350.0, help="ps")
    args = parser.parse_args()

    try:
        reports = {}
        for path in args.reports:
            report = read_report(path)
            if report["mode"] in reports:
                raise MeasureError(f"mode {report['mode']} given twice")
            reports[report["mode"]] = report
        for mode in args.modes:
            if mode not in reports:
                raise MeasureError(f"no report of mode {mode}")
        if args.domain_mode not in reports:
            raise MeasureError(f"no report of the domain mode {args.domain_mode}")
    except MeasureError as error:
        print(f"measure-clocks: FAIL: {error}")
        return 1

    domains = {}
    for clock, _, _, _, pin in reports[args.domain_mode]["sinks"]:
        if clock in args.fast:
            domains.setdefault(pin, set()).add(clock)
    shared = [pin for pin, clocks in domains.items() if len(clocks) > 1]
    domains = {pin: next(iter(clocks)) for pin, clocks in domains.items() if len(clocks) == 1}

    failures = []
    if shared:
        failures.append(f"{len(shared)} sinks are in more than one fast domain in mode {args.domain_mode}, such as {shared[0]}")
    header = f"  {'':<26} {'sinks':>6} {'macr':>4} {'early':>9} {'min':>9} {'max':>9} {'mean':>9} {'skew':>9} {'path skew':>9}"
    for mode in args.modes:
        report = reports[mode]
        print(f"mode {mode}: {report['design']} with {report['macros']} macros, parasitics from {report['parasitics']},"
              " ps at the slow corner")
        print(header)
        by_clock = {}
        for sink in report["sinks"]:
            by_clock.setdefault(sink[0], []).append(sink)
        for clock in report["clocks"]:
            if clock not in by_clock:
                print(f"  {clock:<26} no sinks")
                continue
            skew_figure = report["skew"].get(clock)
            print(row(clock, spread(by_clock[clock]), "none" if skew_figure is None else f"{skew_figure:.1f}"))
            if clock in args.fast and skew_figure is None:
                failures.append(f"{mode}: report_clock_skew gives no figure for {clock}")
        if report["unclocked"]:
            print(f"  {len(report['unclocked'])} sinks reached by no clock, such as {report['unclocked'][0][1]}")

        for domain in args.fast:
            members = {pin for pin, owner in domains.items() if owner == domain}
            if not members:
                failures.append(f"{mode}: domain {domain} has no sinks in mode {args.domain_mode}")
                continue
            groups = {}
            for sink in report["sinks"]:
                if sink[4] in members:
                    groups.setdefault(sink[0], []).append(sink)
            reached = {sink[4] for group in groups.values() for sink in group}
            if len(reached) < len(members):
                failures.append(f"{mode}: {len(members) - len(reached)} sinks of domain {domain} are reached by no clock")
            for clock, sinks in sorted(groups.items()):
                figures = spread(sinks)
                print(row(f"{domain} domain on {clock}", figures))
                if figures["skew"] > args.skew_max:
                    failures.append(f"{mode}: {domain} domain on {clock}: skew {figures['skew']:.1f} ps over {args.skew_max:g}")
                if figures["max"] > args.insertion_max:
                    failures.append(f"{mode}: {domain} domain on {clock}: insertion {figures['max']:.1f} ps over {args.insertion_max:g}")
            if not groups:
                failures.append(f"{mode}: no clock reaches domain {domain}")

    for failure in failures:
        print(f"measure-clocks: FAIL: {failure}")
    if not failures:
        print("measure-clocks: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
