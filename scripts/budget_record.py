#!/usr/bin/env python3
"""Port slack of each partition instance before and after a budget revision.

Reads the port_slack.tsv files that scripts/flat_timing.tcl writes for the sessions func_ss, func_ff,
shift_ss and shift_ff of two flat-timing runs, and prints one reStructuredText table for each mode:
setup at ss and hold at ff, before -> after, for u_slice0 to u_slice3. The budgets are read from the
partition's SDC of that mode. Used for the run record Partition budgets, second record.

usage: budget_record.py BEFORE_DIR AFTER_DIR SDC_DIR
"""
import re
import sys
from pathlib import Path

INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


def read_slack(folder, session):
    path = Path(folder) / session / "port_slack.tsv"
    if not path.is_file():
        sys.exit(f"budget_record: {path} is missing")
    slack = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"budget_record: unparsed line in {path}: {line!r}")
        mode, corner, instance, ports, direction, setup, hold = fields
        slack[(instance, ports)] = (direction, setup, hold)
    if not slack:
        sys.exit(f"budget_record: {path} has no rows")
    return slack


def read_budgets(sdc):
    budgets = {}
    text = Path(sdc).read_text()
    for kind, value, ports in re.findall(r"set_(input|output)_delay \{\*\}\$outside -max ([\d.]+) \[get_ports \{([^}]*)\}\]", text):
        for port in ports.split():
            budgets[port.split("[")[0]] = f"{kind} {value}"
    return budgets


def cell(value):
    if value in ("-", "", "none"):
        return "-"
    return f"{float(value):+.3f}"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before, after, sdc_dir = sys.argv[1:]
    for mode in ("func", "shift"):
        budgets = read_budgets(Path(sdc_dir) / f"pattern_finder.{mode}.sdc")
        data = {}
        for label, folder in (("before", before), ("after", after)):
            for corner in ("ss", "ff"):
                data[(label, corner)] = read_slack(folder, f"{mode}_{corner}")
        ports = sorted({ports for (instance, ports) in data[("after", "ss")]})
        print(f"``{mode}``: setup at ss and hold at ff in ns, before -> after; budgets as now.\n")
        header = ["ports", "budget"] + [f"setup {i[-1]}" for i in INSTANCES] + [f"hold {i[-1]}" for i in INSTANCES]
        rows = []
        for port in ports:
            row = [port, budgets.get(port, "-")]
            for column, corner in ((1, "ss"), (2, "ff")):
                for instance in INSTANCES:
                    old = data[("before", corner)].get((instance, port), ("", "-", "-"))[column]
                    new = data[("after", corner)].get((instance, port), ("", "-", "-"))[column]
                    row.append("-" if old == "-" and new == "-" else f"{cell(old)} -> {cell(new)}")
            rows.append(row)
        widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        print(rule)
        print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
        print(rule)
        for row in rows:
            print("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
        print(rule)
        print()


if __name__ == "__main__":
    main()
