# ============================================================================
# liberty_summary.py : tables of the block's timing models for the
#                      integration notes (section 12, figures from the
#                      final run)
# ============================================================================
# Usage: python3 scripts/liberty_summary.py SLOW.lib FAST.lib
#
# Reads the two Liberty models that `make handoff` writes and prints, in
# reStructuredText, the clock insertion delays (arcs min_clock_tree_path and
# max_clock_tree_path, rising edge), the setup and hold requirements of each
# input port group and the clock-to-output delay of each output port group.
# Each figure is the largest value over the group's bits and over every
# entry of the arc's tables (rise and fall). The tables of the integration
# notes are copied from its output.
#
# The script stops with an error, and prints no table, when a model cannot
# be read, a line inside a timing arc is not understood, or a clock or port
# group of the tables has no arc of the kind asked for.
import re
import sys

CLOCKS = ["core_clk", "audio_clk"]
INPUT_GROUPS = [("cfg_req_valid", "core_clk"), ("cfg_req_first", "core_clk"),
                ("cfg_req_data", "core_clk"), ("cfg_rsp_ready", "core_clk"),
                ("scan_in", "core_clk"), ("pcm_in_valid", "audio_clk"),
                ("pcm_in_data", "audio_clk")]
OUTPUT_GROUPS = [("cfg_req_ready", "core_clk"), ("cfg_rsp_valid", "core_clk"),
                 ("cfg_rsp_first", "core_clk"), ("cfg_rsp_data", "core_clk"),
                 ("scan_out", "core_clk"), ("pcm_out_valid", "audio_clk"),
                 ("pcm_out_data", "audio_clk")]

# Tables inside an arc whose values count; transitions are read and skipped.
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
SKIPPED_TABLES = {"rise_transition", "fall_transition"}


def fail(message):
    sys.exit(f"liberty_summary: {message}")


def read_arcs(path):
    """Return a list of (group, related_pin, timing_type, table, values)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    arcs = []
    pin = None
    arc = None
    table = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        match = re.match(r'pin\("([A-Za-z_]\w*)(?:\[\d+\])?"\)\s*\{$', line)
        if match:
            pin = match.group(1)
            continue
        if line == "timing() {":
            if pin is None:
                fail(f"{path}:{number}: timing arc outside a pin")
            arc = {"related": None, "type": None}
            continue
        if arc is None:
            continue
        match = re.match(r'related_pin\s*:\s*"(\w+)"\s*;$', line)
        if match:
            arc["related"] = match.group(1)
            continue
        match = re.match(r'timing_type\s*:\s*(\w+)\s*;$', line)
        if match:
            arc["type"] = match.group(1)
            continue
        if re.match(r'timing_sense\s*:\s*\w+\s*;$', line) or line.startswith("index_1("):
            continue
        match = re.match(r'(\w+)\((\w+)\)\s*\{$', line)
        if match:
            table = match.group(1)
            if table not in DELAY_TABLES | SKIPPED_TABLES:
                fail(f"{path}:{number}: unknown table {table}")
            continue
        match = re.match(r'values\("([^"]*)"\);$', line)
        if match:
            if table is None or arc["type"] is None:
                fail(f"{path}:{number}: values outside a table of a typed arc")
            if table in DELAY_TABLES:
                try:
                    values = [float(v) for v in match.group(1).split(",")]
                except ValueError:
                    fail(f"{path}:{number}: values not understood: {line}")
                arcs.append((pin, arc["related"], arc["type"], table, values))
            continue
        if line == "}":
            if table is not None:
                table = None
            else:
                arc = None
            continue
        fail(f"{path}:{number}: line inside a timing arc not understood: {line}")
    if not arcs:
        fail(f"{path}: no timing arc found")
    return arcs


def largest(arcs, group, related, types, tables):
    found = [max(values) for pin, rel, kind, table, values in arcs
             if pin == group and rel == related and kind in types and table in tables]
    if not found:
        fail(f"no {'/'.join(sorted(types))} arc of {group} to {related}")
    return max(found)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) + 2 for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    if len(sys.argv) != 3:
        fail("usage: liberty_summary.py SLOW.lib FAST.lib")
    slow, fast = read_arcs(sys.argv[1]), read_arcs(sys.argv[2])

    tables = []
    rows = []
    for clock in CLOCKS:
        row = [clock]
        for arcs in (slow, fast):
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                found = [values for pin, rel, k, table, values in arcs
                         if pin == clock and k == kind and table == "cell_rise"]
                if not found:
                    fail(f"no {kind} arc of {clock}")
                row.append(f"{max(max(v) for v in found):.3f}")
        rows.append(row)
    tables.append(rst_table(["Clock", "Slow, min", "Slow, max", "Fast, min", "Fast, max"], rows))

    constraint = {"rise_constraint", "fall_constraint"}
    rows = []
    for group, clock in INPUT_GROUPS:
        row = [group, clock]
        for arcs in (slow, fast):
            row.append(f"{largest(arcs, group, clock, {'setup_rising'}, constraint):.3f}")
            row.append(f"{largest(arcs, group, clock, {'hold_rising'}, constraint):.3f}")
        rows.append(row)
    tables.append(rst_table(["Port group", "Clock", "Setup, slow", "Hold, slow", "Setup, fast", "Hold, fast"], rows))

    delay = {"cell_rise", "cell_fall"}
    rows = []
    for group, clock in OUTPUT_GROUPS:
        rows.append([group, clock,
                     f"{largest(slow, group, clock, {'rising_edge'}, delay):.3f}",
                     f"{largest(fast, group, clock, {'rising_edge'}, delay):.3f}"])
    tables.append(rst_table(["Output group", "Clock", "Clock to Q, slow", "Clock to Q, fast"], rows))
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()
