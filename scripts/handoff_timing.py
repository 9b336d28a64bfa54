#!/usr/bin/env python3
"""Judge the read check of a hand-off set against the final layout's own figures."""
import argparse
import pathlib
import re
import sys

LEVELS = ("dedup_engine", "dedup_top")
MODES = ("func", "shift")
PHASES = ("liberty", "netlist", "spef", "sdc", "timing")
# Warnings are refused from the parasitics on, where an unmatched name
# would otherwise only be reported.
STRICT = ("spef", "sdc")
WARNING = re.compile(r"\b(warning|error)\b", re.IGNORECASE)


def slack(text, side):
    match = re.search(rf"worst slack {side} (-?[\d.]+)", text)
    return float(match.group(1)) if match else None


def read_figures(path):
    if not path.is_file():
        raise ValueError(f"missing {path}")
    text = path.read_text()
    figures = {"setup": slack(text, "max"), "hold": slack(text, "min")}
    if None in figures.values():
        raise ValueError(f"no slack in {path}")
    return text, figures


def log_warnings(path):
    """Warning lines of the strict phases, and the phases the session reached."""
    if not path.is_file():
        raise ValueError(f"missing log {path}")
    phase = None
    reached = []
    found = []
    for line in path.read_text(errors="replace").splitlines():
        marker = re.match(r"handoff_read: (\w+)$", line.strip())
        if marker:
            phase = marker.group(1)
            reached.append(phase)
        elif phase in STRICT and WARNING.search(line):
            found.append(f"{phase}: {line.strip()}")
    return reached, found


def field(text, word):
    match = re.search(rf"\b{word} (\d+)", text)
    if not match:
        raise ValueError(f"no '{word}' figure")
    return int(match.group(1))


def judge(work, level, mode, flow, tolerance):
    faults = []
    _, layout = read_figures(work / f"{level}.{mode}.figures")
    text, handed = read_figures(work / f"{level}.{mode}.read")
    if not text.rstrip().endswith("complete"):
        faults.append("the read session did not finish")
    reached, warnings = log_warnings(work / f"{level}.{mode}.read.log")
    if tuple(reached) != PHASES:
        faults.append(f"the read session reached only {' '.join(reached) or 'nothing'}")
    faults += warnings[:10]
    for word in ("missing", "unmodelled", "loaded"):
        if field(text, word):
            faults.append(next(line for line in text.splitlines() if re.search(rf"\b{word} [1-9]", line)))
    row = {"layout": layout, "handoff": handed, "flow": None,
           "references": [line for line in text.splitlines() if line.startswith("reference ")]}
    if not row["references"]:
        faults.append("no port delay counts from a reference register")
    for side in ("setup", "hold"):
        gap = abs(handed[side] - layout[side])
        if gap > tolerance:
            faults.append(f"{side} {handed[side]:+.2f} ps against {layout[side]:+.2f} ps from the layout's constraints")
    if flow is not None and mode == "func":
        figures = {"setup": slack((flow / "wns.rpt").read_text(), "max"),
                   "hold": slack((flow / "hold.rpt").read_text(), "min")}
        if None in figures.values():
            raise ValueError(f"no slack in {flow}")
        row["flow"] = figures
        for side in ("setup", "hold"):
            gap = abs(handed[side] - figures[side])
            if gap > tolerance:
                faults.append(f"{side} {handed[side]:+.2f} ps against {figures[side]:+.1f} ps in the flow's report")
    return row, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--flow", action="append", default=[], help="LEVEL=REPORTS, the flow's final reports")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--report", type=pathlib.Path)
    args = parser.parse_args()

    flows = dict(item.split("=", 1) for item in args.flow)
    lines = [f"{'level':<13} {'mode':<6} {'setup':>8} {'layout':>8} {'flow':>8} {'hold':>8} {'layout':>8} {'flow':>8}"]
    failed = []
    references = []
    for level in LEVELS:
        for mode in MODES:
            flow = pathlib.Path(flows[level]) if level in flows else None
            try:
                row, faults = judge(args.work, level, mode, flow, args.tolerance)
            except (ValueError, OSError) as error:
                failed.append(f"{level} {mode}: {error}")
                continue
            cells = []
            for side in ("setup", "hold"):
                cells += [f"{row['handoff'][side]:+8.2f}", f"{row['layout'][side]:+8.2f}",
                          f"{row['flow'][side]:+8.1f}" if row["flow"] else f"{'-':>8}"]
            lines.append(f"{level:<13} {mode:<6} " + " ".join(cells))
            if mode == "func":
                references += [f"{level:<13} {line.split(' ', 1)[1]}" for line in row["references"]]
            failed += [f"{level} {mode}: {fault}" for fault in faults]
    lines.append(f"tolerance {args.tolerance:.1f} ps")
    lines.append("")
    lines.append("clock latency of the reference registers of the port delays (ps)")
    lines += references
    summary = "\n".join(lines + failed) + "\n"
    if args.report:
        args.report.write_text(summary)
    print(summary, end="")
    if failed:
        print(f"HANDOFF READ CHECK FAILED: {len(failed)} faults")
        return 1
    print("handoff read check: every constraint file reads alone and matches the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
