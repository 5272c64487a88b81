#!/usr/bin/env python3
# ============================================================================
# trace_fault.py : bad inputs for the gating checks
# ============================================================================
import argparse
import gzip
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lockstep_open import blank_comments, closing, modules, unit_gates  # noqa: E402


def fail(message):
    sys.exit(f"TRACE FAULT FAIL: {message}")


def split_terms(code, first, last):
    """Spans of the terms of an OR at the top level of code[first:last]."""
    spans = []
    depth = 0
    start = first
    offset = first
    while offset < last:
        character = code[offset]
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == "|" and depth == 0:
            spans.append((start, offset))
            offset += 2 if code[offset:offset + 2] == "||" else 1
            start = offset
            continue
        offset += 1
    spans.append((start, last))
    return spans


def edit_enable(arguments):
    """Copy of the RTL with one term removed from or added to a unit gate's enable."""
    with open(os.path.join(arguments.source, "design.json")) as handle:
        files = json.load(handle)["files"]
    shutil.rmtree(arguments.output, ignore_errors=True)
    os.makedirs(arguments.output)
    shutil.copy(os.path.join(arguments.source, "design.json"), arguments.output)

    done = False
    for name in files:
        with open(os.path.join(arguments.source, name)) as handle:
            text = handle.read()
        code = blank_comments(text)
        for module, start, end in modules(code):
            if module != arguments.unit:
                continue
            gates = unit_gates(code, start, end)
            if len(gates) != 1 or len(gates[0]) != 1:
                fail(f"module {module} has no single unit_gate with one enable")
            first, last = gates[0][0]
            first += 1
            enable = code[first:last].strip()

            # A named enable is followed to its assignment
            if re.fullmatch(r"\w+", enable):
                assignment = re.search(r"\b(?:assign\s+)?" + enable + r"\s*=(?!=)([^;]*);", code[start:end])
                if not assignment:
                    fail(f"no assignment of {enable} in module {module}")
                first, last = start + assignment.start(1), start + assignment.end(1)

            terms = split_terms(code, first, last)
            names = [" ".join(code[a:b].split()) for a, b in terms]
            if arguments.command == "add-term":
                text = text[:last] + f" | ({arguments.term})" + text[last:]
                print(f"{module}: term {arguments.term} added, enable now {' | '.join(names)} | ({arguments.term})")
                done = True
                continue
            if arguments.term not in names:
                fail(f"no term {arguments.term} in the enable of {module}: {' | '.join(names)}")
            if len(terms) < 2:
                fail(f"the enable of {module} has one term only")
            index = names.index(arguments.term)
            if index == 0:
                cut = (terms[0][0], terms[1][0])
            else:
                cut = (terms[index - 1][1], terms[index][1])
            text = text[:cut[0]] + text[cut[1]:]
            remaining = [term for term in names if term != arguments.term]
            print(f"{module}: term {arguments.term} removed, enable now {' | '.join(remaining)}")
            done = True
        target = os.path.join(arguments.output, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
    if not done:
        fail(f"no module {arguments.unit}")


def flip(value):
    """Hex value with its lowest bit inverted, same digit count."""
    return format(int(value, 16) ^ 1, "0" + str(len(value)) + "x")


def glitch(arguments):
    """Copy of a trace with one signal changed in one cycle."""
    opener = gzip.open if arguments.trace.endswith(".gz") else open
    with opener(arguments.trace, "rt") as handle:
        lines = handle.read().splitlines()

    value = None
    output = []
    state = "before"
    for line in lines:
        fields = line.split()
        if state != "done" and fields and (fields[0].isdigit() or fields[0] == "end"):
            cycle = int(fields[-1]) if fields[0] == "end" else int(fields[0])
            if state == "before" and cycle >= arguments.cycle:
                if value is None:
                    fail(f"{arguments.signal} not in the trace before cycle {arguments.cycle}")
                if fields[0] == "end":
                    fail(f"the run ends at cycle {cycle}, before cycle {arguments.cycle}")
                if cycle == arguments.cycle:
                    changes = dict(field.split("=", 1) for field in fields[1:])
                    value = changes.get(arguments.signal, value)
                    changes[arguments.signal] = flip(value)
                    output.append(" ".join([fields[0]] + [f"{key}={item}" for key, item in changes.items()]))
                    state = "restore"
                    continue
                output.append(f"{arguments.cycle} {arguments.signal}={flip(value)}")
                state = "restore"
            if state == "restore":
                original = value
                print(f"{arguments.signal} from {original} to {flip(original)} in cycle {arguments.cycle}")
                if cycle == arguments.cycle + 1 and fields[0] != "end":
                    if not any(field.startswith(arguments.signal + "=") for field in fields[1:]):
                        line += f" {arguments.signal}={original}"
                else:
                    output.append(f"{arguments.cycle + 1} {arguments.signal}={original}")
                state = "done"
            for field in fields[1:]:
                if field.startswith(arguments.signal + "="):
                    value = field.split("=", 1)[1]
        output.append(line)
    if state != "done":
        fail(f"cycle {arguments.cycle} not reached")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command, description in (("drop-term", "remove one OR term of a unit gate's enable"),
                                 ("add-term", "add an OR term to a unit gate's enable")):
        term = commands.add_parser(command, help=description)
        term.add_argument("source", help="folder with design.json and the RTL")
        term.add_argument("output", help="folder of the copy")
        term.add_argument("--unit", required=True)
        term.add_argument("--term", required=True)
    change = commands.add_parser("glitch", help="change one signal of a trace in one cycle")
    change.add_argument("trace")
    change.add_argument("output")
    change.add_argument("--signal", required=True)
    change.add_argument("--cycle", type=int, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command in ("drop-term", "add-term"):
            edit_enable(arguments)
        else:
            glitch(arguments)
    except (OSError, KeyError, ValueError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
