#!/usr/bin/env python3
"""Clock buffers by domain, class and size, before and after a resize, as an RST table.

Usage: clock_levels_table.py BEFORE AFTER
BEFORE and AFTER are prefixes of the TSV files that flow/clock_levels.tcl writes at each corner
(PREFIX_slow.tsv, PREFIX_fast.tsv, PREFIX_typ.tsv). Loads are the slow corner's pins and wire;
the delay change is each buffer's input-to-output delay after less before, in ps; slews are the
worst at the buffer's loads.
"""
import collections
import csv
import sys

CORNERS = ("slow", "fast", "typ")


def read(prefix):
    tables = {}
    for corner in CORNERS:
        with open(f"{prefix}_{corner}.tsv") as handle:
            tables[corner] = {row["name"]: row for row in csv.DictReader(handle, delimiter="\t")}
    return tables


def domain(row):
    source = row["source_net"]
    if "u_sys_regs" in source:
        return "clk_sys, gated"
    if "u_adc_regs" in source:
        return "clk_adc, gated"
    for clock in ("clk_sys", "clk_adc", "clk_reg", "clk_scan"):
        if clock in source:
            return clock
    raise SystemExit(f"clock_levels_table: no domain for {row['name']} ({source})")


def delay(row):
    return float(row["output_arrival_ps"]) - float(row["input_arrival_ps"])


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    before, after = read(sys.argv[1]), read(sys.argv[2])
    for corner in CORNERS:
        if set(before[corner]) != set(after[corner]):
            raise SystemExit(f"clock_levels_table: the two {corner} tables list other buffers")
    groups = collections.defaultdict(list)
    for name, row in after["slow"].items():
        size = before["slow"][name]["master"].replace("sg13g2_", "")
        new = row["master"].replace("sg13g2_", "")
        groups[(domain(row), row["class"], size if size == new else f"{size} to {new}")].append(name)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Domain", "Class", "Size", "Levels", "Buffers", "Load, fF (mean / max)",
              "Delay change slow, ps (mean, range)", "Delay change fast, ps (mean, range)",
              "Worst slew at its loads, slow / typical, ps (before)"]
    print("   * - " + "\n     - ".join(header))
    for key in sorted(groups):
        names = groups[key]
        slow = after["slow"]
        levels = sorted({int(slow[name]["level"]) for name in names})
        loads = [float(slow[name]["pin_cap_ff"]) + float(slow[name]["wire_cap_ff"]) for name in names]
        cells = [key[0], key[1].replace("_", " "), key[2],
                 str(levels[0]) if len(levels) == 1 else f"{levels[0]} to {levels[-1]}",
                 str(len(names)), f"{sum(loads) / len(loads):.0f} / {max(loads):.0f}"]
        for corner in ("slow", "fast"):
            changes = [delay(after[corner][name]) - delay(before[corner][name]) for name in names]
            cells.append(f"{sum(changes) / len(changes):+.0f} ({min(changes):+.0f} to {max(changes):+.0f})")
        worst = {corner: max(float(after[corner][name]["output_slew_ps"]) for name in names)
                 for corner in ("slow", "typ")}
        was = {corner: max(float(before[corner][name]["output_slew_ps"]) for name in names)
               for corner in ("slow", "typ")}
        cells.append(f"{worst['slow']:.0f} / {worst['typ']:.0f} ({was['slow']:.0f} / {was['typ']:.0f})")
        print("   * - " + "\n     - ".join(cells))


if __name__ == "__main__":
    main()
