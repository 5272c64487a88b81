#!/usr/bin/env python3
# ============================================================================
# lockstep_open.py : RTL copy with every unit clock gate held open
# ============================================================================
import argparse
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trace_design  # noqa: E402


def blank_comments(text):
    """The text with comments and strings turned to spaces, offsets kept."""
    def spaces(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"", spaces, text, flags=re.S)


def closing(text, start):
    """Offset of the parenthesis closing the one at start."""
    depth = 0
    for offset in range(start, len(text)):
        if text[offset] == "(":
            depth += 1
        elif text[offset] == ")":
            depth -= 1
            if depth == 0:
                return offset
    raise ValueError("unbalanced parentheses")


def modules(code):
    """(name, start, end) of every module in comment-free text."""
    found = []
    for match in re.finditer(r"\bmodule\s+(\w+)", code):
        end = code.find("endmodule", match.end())
        found.append((match.group(1), match.start(), len(code) if end < 0 else end))
    return found


def unit_gates(code, start, end):
    """Spans of the enable connection of each unit_gate between start and end."""
    spans = []
    for match in re.finditer(r"\bclock_gate\s+(?:#\s*\([^;]*?\)\s*)?unit_gate\s*\(", code[start:end]):
        first = start + match.end() - 1
        last = closing(code, first)
        enables = list(re.finditer(r"\.enable\s*\(", code[first:last]))
        spans.append([(first + enable.end() - 1, closing(code, first + enable.end() - 1)) for enable in enables])
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="folder with design.json and the RTL")
    parser.add_argument("output", help="folder of the copy")
    parser.add_argument("--units", default=",".join(trace_design.UNITS), help="gated unit modules")
    parser.add_argument("--open", help="units whose gate is held open, all of them by default")
    arguments = parser.parse_args()
    units = [unit for unit in arguments.units.split(",") if unit]
    opened = [unit for unit in (arguments.open or arguments.units).split(",") if unit]

    def fail(message):
        sys.exit(f"LOCKSTEP FAIL: {message}")

    try:
        with open(os.path.join(arguments.source, "design.json")) as handle:
            files = json.load(handle)["files"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"design.json not read: {error}")

    shutil.rmtree(arguments.output, ignore_errors=True)
    os.makedirs(arguments.output)
    shutil.copy(os.path.join(arguments.source, "design.json"), arguments.output)

    edited = {}
    for name in files:
        path = os.path.join(arguments.source, name)
        if not os.path.isfile(path):
            fail(f"no {path}")
        with open(path) as handle:
            text = handle.read()
        code = blank_comments(text)
        spans = []
        for module, start, end in modules(code):
            gates = unit_gates(code, start, end)
            if module not in units:
                if gates:
                    fail(f"{name}: module {module} has a unit_gate but is not a gated unit")
                continue
            if len(gates) != 1:
                fail(f"{name}: module {module} has {len(gates)} unit_gate instances, not one")
            if len(gates[0]) != 1:
                fail(f"{name}: unit_gate of {module} has {len(gates[0])} enable connections, not one")
            if module in opened:
                spans.append(gates[0][0])
            edited[module] = " ".join(text[gates[0][0][0] + 1:gates[0][0][1]].split())

        # Edits from the end, so the earlier offsets still hold
        for first, last in sorted(spans, reverse=True):
            text = text[:first + 1] + "1'b1" + text[last:]
        target = os.path.join(arguments.output, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)

    for unit in units:
        if unit not in edited:
            fail(f"no module {unit} in the RTL of {arguments.source}")
    for unit in opened:
        if unit not in units:
            fail(f"{unit} is not a gated unit")
        print(f"{unit}: unit_gate enable ({edited[unit]}) set to 1'b1")


if __name__ == "__main__":
    main()
