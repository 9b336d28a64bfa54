#!/usr/bin/env python3
"""Clock latency table of doc/integration.rst, from the flat timing's interface_latency reports."""
import argparse
import pathlib
import re
import sys

CORNERS = ("SS", "FF")
PORTS = {
    ("ingress", "in"): "``s_axis_*`` inputs",
    ("ingress", "out"): "``s_axis_tready``",
    ("egress", "out"): "``m_axis_*`` outputs",
    ("egress", "in"): "``m_axis_tready``",
    ("ring", "in"): "``ring_in_*``",
    ("ring", "out"): "``ring_out_*``",
    ("reference", "-"): "reference register of flat timing",
}
BEGIN = ".. clock latency table begin"
END = ".. clock latency table end"


def read_report(path):
    if not path.is_file():
        sys.exit(f"latency_table: missing {path}")
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 8 and re.fullmatch(r"\d+", words[3]):
            interface, ports, clock, registers, engines = words[:5]
            rows[(interface, ports, clock)] = (int(registers), int(engines), tuple(float(value) for value in words[5:]))
    if not rows:
        sys.exit(f"latency_table: no rows in {path}")
    return rows


def read_set(folder):
    by_corner = {corner: read_report(folder / f"interface_latency_{corner}.rpt") for corner in CORNERS}
    keys = list(by_corner["SS"])
    if set(keys) != set(by_corner["FF"]):
        sys.exit(f"latency_table: the corners of {folder} list different rows")
    return keys, by_corner


def table(keys, by_corner):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Ports", "     - Clock", "     - Registers",
             "     - SS min, mean, max (ps)", "     - FF min, mean, max (ps)"]
    for key in keys:
        interface, ports, clock = key
        registers, engines, _ = by_corner["SS"][key]
        count = f"{registers}, in the last engine" if engines == registers and engines else str(registers)
        if 0 < engines < registers:
            count = f"{registers}, {engines} in engines"
        label = PORTS.get((interface, ports), f"{interface} {ports}")
        lines += [f"   * - {label}", f"     - ``{clock}``", f"     - {count}"]
        for corner in CORNERS:
            values = by_corner[corner][key][2]
            shown = values[1:2] if registers == 1 else values
            lines.append("     - " + ", ".join(f"{value:.1f}" for value in shown))
    return lines


def block(frozen, eco, run):
    keys, by_corner = frozen
    lines = [BEGIN, "   Written by scripts/latency_table.py from the flat timing reports.", ""]
    lines += [f"Measured by ``make flat-timing`` on {run}.", ""]
    lines += table(keys, by_corner)
    if eco is not None:
        eco_keys, eco_corner = eco
        changed = [key for key in eco_keys if any(eco_corner[c].get(key) != by_corner[c].get(key) for c in CORNERS)]
        lines.append("")
        if changed:
            lines += ["With the ECO engine (``make flat-timing-eco``) these rows differ, and the others are the same:", ""]
            lines += table(changed, eco_corner)
        else:
            lines.append("With the ECO engine (``make flat-timing-eco``) every figure is the same.")
    lines += ["", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=pathlib.Path, help="flat timing reports of the frozen design")
    parser.add_argument("--eco-reports", type=pathlib.Path)
    parser.add_argument("--run", required=True, help="the layout measured, as the document names it")
    parser.add_argument("--doc", type=pathlib.Path, help="document whose table is replaced in place")
    args = parser.parse_args()

    text = block(read_set(args.reports), read_set(args.eco_reports) if args.eco_reports else None, args.run)
    if args.doc is None:
        print(text, end="")
        return 0
    document = args.doc.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.DOTALL)
    if len(pattern.findall(document)) != 1:
        sys.exit(f"latency_table: {args.doc} needs exactly one table between '{BEGIN}' and '{END}'")
    args.doc.write_text(pattern.sub(lambda match: text, document))
    print(f"latency_table: table of {args.run} written into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
