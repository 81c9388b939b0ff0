#!/usr/bin/env python3
"""Power at the sign-off command's analysis, split by instance kind.

Reads the sign-off command's power/instances.tsv (each instance's power) and the kinds file that
flow/report_clock.tcl writes beside its report (instance, kind), and prints the sum of each kind:
SRAMs, clock tree buffers, clock gates, registers (their clock pins' internal power is in the
register's own figure), hold buffers and the other combinational cells.

    power_split.py INSTANCES_TSV KINDS_TSV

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
    if len(sys.argv) != 3:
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
    kinds = {row[0]: row[1] for row in kind_rows}
    sums = {}
    seen = set()
    for row in rows:
        if len(row) != len(header):
            sys.exit(f"power_split: unparsed line in {sys.argv[1]}: {row}")
        name = row[name_column]
        if name not in kinds:
            # the sign-off command may write names with escapes that the database does not hold
            unescaped = name.replace("\\", "")
            match = next((k for k in (unescaped,) if k in kinds), None)
            if match is None:
                sys.exit(f"power_split: instance {name} has no kind")
            name = match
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
    print(f"all\t{sum(v[-1] for v in sums.values())}\t\t\t\t{grand:.4g}")


if __name__ == "__main__":
    main()
