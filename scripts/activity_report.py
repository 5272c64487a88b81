#!/usr/bin/env python3
# ============================================================================
# activity_report.py : unit gate open cycles per hop against the table
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trace_design  # noqa: E402


def fail(message):
    print(f"ACTIVITY FAIL: {message}")
    sys.exit(1)


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                unit, cycles, tolerance = fields[0], float(fields[1]), float(fields[2])
                if len(fields) != 3 or cycles <= 0 or tolerance < 0:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line")
            if unit in table:
                fail(f"{path}:{number}: second entry for {unit}")
            table[unit] = (cycles, tolerance)
    if not table:
        fail(f"{path}: no entries")
    return table


def read_counts(path):
    hops = None
    gates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] == "hops":
                    hops = [int(field) for field in fields[2:]]
                    if len(hops) != int(fields[1]) + 1:
                        raise ValueError
                elif fields[0] == "gate" and len(fields) > 2:
                    gates[fields[1]] = [int(field) for field in fields[2:]]
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line")
    if hops is None:
        fail(f"{path}: no hop count")
    for gate, counts in gates.items():
        if len(counts) != len(hops):
            fail(f"{path}: {gate} has {len(counts)} hop counts, not {len(hops)}")
    return hops, gates


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("counts", help="activity file of the workload run")
    parser.add_argument("table", help="expected open cycles per hop and tolerance of each unit")
    parser.add_argument("--source", required=True, help="folder with design.json and the RTL")
    parser.add_argument("--work", required=True, help="folder for Verilator's tree")
    arguments = parser.parse_args()

    table = read_table(arguments.table)
    if not os.path.isfile(arguments.counts):
        fail(f"no activity file {arguments.counts}, so the run did not finish")
    hops, gates = read_counts(arguments.counts)
    try:
        top, design = trace_design.read(arguments.source, arguments.work)
    except (trace_design.DesignError, OSError, KeyError, ValueError) as error:
        fail(str(error))
    modules = dict(design.instances(top))

    # Segment 0 runs from time zero to the first hop_end and the last one
    # from the last hop_end to the end of the run, so neither is a full hop.
    full = list(range(1, len(hops) - 1))
    if not full:
        fail(f"{len(hops) - 1} hop_end strobes, so no full hop")
    print(f"{len(full)} full hops of {', '.join(str(hops[hop]) for hop in full)} core cycles")
    print(f"{'Gate':<36} {'Unit':<14} {'Open cycles per full hop':<26} {'Expected':>8} {'Range':>13}  Result")

    failures = []
    seen = set()
    for gate in sorted(gates, key=lambda name: (modules.get(name.rsplit(".", 1)[0], ""), natural(name))):
        owner = gate.rsplit(".", 1)[0] if "." in gate else ""
        unit = modules.get(owner, "?")
        counts = [gates[gate][hop] for hop in full]
        if unit not in table:
            failures.append(f"{gate} in module {unit} has no table entry")
            print(f"{gate:<36} {unit:<14} {' '.join(map(str, counts)):<26} {'none':>8} {'':>13}  FAIL")
            continue
        seen.add(unit)
        expected, tolerance = table[unit]
        low = expected * (1 - tolerance / 100)
        high = expected * (1 + tolerance / 100)
        outside = [count for count in counts if count < low or count > high]
        result = "FAIL" if outside else "pass"
        if outside:
            worst = max(outside, key=lambda count: abs(count - expected))
            failures.append(f"{gate} open {worst} cycles in a hop, {100 * (worst - expected) / expected:+.1f}% "
                            f"from {expected:.0f}, outside {tolerance:g}%")
        print(f"{gate:<36} {unit:<14} {' '.join(map(str, counts)):<26} {expected:>8.0f} "
              f"{f'{low:.0f} to {high:.0f}':>13}  {result}")

    for unit in sorted(set(table) - seen):
        failures.append(f"table entry {unit} matches no unit_gate instance")

    for failure in failures:
        print(f"ACTIVITY FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"ACTIVITY PASS: {len(gates)} unit gates of {len(seen)} units within their tolerance in {len(full)} full hops")


if __name__ == "__main__":
    main()
