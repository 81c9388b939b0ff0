#!/usr/bin/env python3
"""Power at the sign-off command's analysis, split by instance kind.

Reads the sign-off command's power/instances.tsv (each instance's power) and the kinds file that
flow/report_clock.tcl writes beside its report (instance, kind), and prints the sum of each kind:
SRAMs, clock tree buffers, clock gates, registers (their clock pins' internal power is in the
register's own figure), hold buffers and the other combinational cells.

    power_split.py INSTANCES_TSV KINDS_TSV [REPORT_JSON]

With the sign-off command's report.json, the SRAM power that its configuration adds to the macros (the
limits file's estimate, not in instances.tsv) is shown as a line of its own, and the sum is checked
against its power_mw figure.

Every instance of either file must be in the other, and every value must parse, or the script fails.
"""
import csv
import sys


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"power_split: {path} is empty")
    return rows[0], rows[1:]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    header, rows = read_table(sys.argv[1])
    lowered = [name.strip().lower() for name in header]
    name_column = next((i for i, name in enumerate(lowered) if name in ("instance", "name", "inst")), None)
    if name_column is None:
        sys.exit(f"power_split: no instance column in {sys.argv[1]}: {header}")
    value_columns = [i for i, name in enumerate(lowered) if i != name_column and name not in ("cell", "master", "type", "kind")]
    total_column = next((i for i in value_columns if "total" in lowered[i]), None)
    if total_column is None:
        sys.exit(f"power_split: no total column in {sys.argv[1]}: {header}")
    kinds_header, kind_rows = read_table(sys.argv[2])
    # names compared without the escapes that one side may write before brackets
    kinds = {row[0].replace("\\", ""): row[1] for row in kind_rows}
    sums = {}
    seen = set()
    for row in rows:
        if len(row) != len(header):
            sys.exit(f"power_split: unparsed line in {sys.argv[1]}: {row}")
        name = row[name_column].replace("\\", "")
        if name not in kinds:
            sys.exit(f"power_split: instance {name} has no kind")
        seen.add(name)
        kind = kinds[name]
        values = sums.setdefault(kind, [0.0] * len(header) + [0])
        for i in value_columns:
            try:
                values[i] += float(row[i])
            except ValueError:
                sys.exit(f"power_split: unparsed value '{row[i]}' in column {header[i]} for {name}")
        values[-1] += 1
    missing = [name for name, kind in kinds.items() if name not in seen and kind != "physical"]
    if missing:
        sys.exit(f"power_split: {len(missing)} instances without power, such as {missing[:3]}")
    grand = sum(values[total_column] for values in sums.values())
    print("kind\tinstances\t" + "\t".join(header[i] for i in value_columns) + "\tshare")
    for kind in sorted(sums, key=lambda k: -sums[k][total_column]):
        values = sums[kind]
        print(f"{kind}\t{values[-1]}\t" + "\t".join(f"{values[i]:.4g}" for i in value_columns)
              + f"\t{100.0 * values[total_column] / grand:.1f}%")
    if len(sys.argv) == 4:
        import json
        figures = json.load(open(sys.argv[3]))["figures"]
        macro = figures["macro_power_mw"] / 1000.0
        added = macro - sums.get("sram", [0.0] * (len(header) + 1))[total_column]
        print(f"sram_estimate_added\t-\t" + "\t".join("-" for i in value_columns[:-1]) + f"\t{added:.4g}\t-")
        grand += added
        if abs(grand * 1000.0 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
            sys.exit(f"power_split: the kinds add up to {grand * 1000.0:.2f} mW, the report gives {figures['power_mw']:.2f}")
        print(f"# sign-off power_mw {figures['power_mw']:.2f}, macro_power_mw {figures['macro_power_mw']:.2f}")
    print(f"all\t{sum(v[-1] for v in sums.values())}\t" + "\t".join(
        f"{sum(v[i] for v in sums.values()):.4g}" for i in value_columns) + "\t100.0%")


if __name__ == "__main__":
    main()
