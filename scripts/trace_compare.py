#!/usr/bin/env python3
# ============================================================================
# trace_compare.py : cycle by cycle comparison of port traces
# ============================================================================
import argparse
import gzip
import os
import sys


class TraceError(Exception):
    pass


class Trace:
    """A trace file read one cycle at a time."""

    def __init__(self, path):
        self.path = path
        self.signals = {}
        self.end = None
        opener = gzip.open if path.endswith(".gz") else open
        self.handle = opener(path, "rt")
        self.number = 0
        self.pending = None
        self.last_cycle = 0

    def _lines(self):
        for line in self.handle:
            self.number += 1
            yield line.split()

    def cycles(self):
        """Yields (cycle, {signal: value}) for every cycle with a change."""
        cycle = None
        changes = {}
        for fields in self._lines():
            if not fields:
                continue
            if fields[0] == "#":
                if len(fields) == 5 and fields[1] == "signal":
                    self.signals[fields[2]] = (fields[3], int(fields[4]))
                continue
            if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                self.end = int(fields[1])
                break
            if not fields[0].isdigit() or any("=" not in field for field in fields[1:]):
                raise TraceError(f"{self.path}:{self.number}: unparsed line")
            number = int(fields[0])
            if number < self.last_cycle:
                raise TraceError(f"{self.path}:{self.number}: cycle {number} after cycle {self.last_cycle}")
            if cycle is not None and number != cycle:
                yield cycle, changes
                changes = {}
            cycle = number
            self.last_cycle = number
            for field in fields[1:]:
                name, value = field.split("=", 1)
                changes[name] = value
        if cycle is not None:
            yield cycle, changes
        if self.end is None:
            raise TraceError(f"{self.path}: no end line, so the run did not finish")
        for fields in self._lines():
            if fields:
                raise TraceError(f"{self.path}:{self.number}: line after the end line")


def compare(reference_path, current_path, labels, expected):
    """None when equal, else the text of the first difference."""
    reference = Trace(reference_path)
    current = Trace(current_path)
    state = ({}, {})
    streams = (reference.cycles(), current.cycles())
    heads = [next(stream, None) for stream in streams]
    cycles = 0

    while heads[0] is not None or heads[1] is not None:
        cycle = min(head[0] for head in heads if head is not None)
        changed = set()
        for side in (0, 1):
            if heads[side] is not None and heads[side][0] == cycle:
                state[side].update(heads[side][1])
                changed.update(heads[side][1])
                heads[side] = next(streams[side], None)
        if cycle == 1 or not cycles:
            missing = set(reference.signals) ^ set(current.signals)
            if missing:
                name = sorted(missing)[0]
                side = labels[0] if name in reference.signals else labels[1]
                return f"signal {name} only in the {side} trace"
            for name in expected:
                if name not in current.signals:
                    return f"signal {name} not traced"
        differences = [name for name in sorted(changed) if state[0].get(name) != state[1].get(name)]
        if differences:
            text = []
            for name in differences[:4]:
                direction = reference.signals.get(name, current.signals.get(name, ("?", 0)))[0]
                text.append(f"{name} ({direction}) {labels[0]} {state[0].get(name, 'none')} "
                            f"{labels[1]} {state[1].get(name, 'none')}")
            more = f", and {len(differences) - 4} more" if len(differences) > 4 else ""
            return f"cycle {cycle}: " + ", ".join(text) + more
        cycles = cycle

    if reference.end != current.end:
        return f"{labels[0]} ends at cycle {reference.end}, {labels[1]} at cycle {current.end}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="folder of the reference traces")
    parser.add_argument("current", help="folder of the traces to check")
    parser.add_argument("runs", nargs="+", help="run names, each a file NAME.trace or NAME.trace.gz")
    parser.add_argument("--name", default="TRACE COMPARE", help="word of the verdict line")
    parser.add_argument("--labels", default="reference,current", help="names of the two sides")
    parser.add_argument("--signals", help="file of the signals that the current traces must hold")
    arguments = parser.parse_args()
    labels = arguments.labels.split(",")

    expected = []
    if arguments.signals:
        try:
            with open(arguments.signals) as handle:
                expected = [line.split()[0] for line in handle if line.strip()]
        except OSError as error:
            sys.exit(f"{arguments.name} FAIL: {error}")

    failed = 0
    for run in arguments.runs:
        paths = []
        for folder in (arguments.reference, arguments.current):
            found = [os.path.join(folder, run + suffix) for suffix in (".trace", ".trace.gz")]
            found = [path for path in found if os.path.isfile(path)]
            paths.append(found[0] if found else None)
        try:
            if paths[0] is None:
                raise TraceError(f"no {labels[0]} trace in {arguments.reference}")
            if paths[1] is None:
                raise TraceError(f"no {labels[1]} trace in {arguments.current}")
            difference = compare(paths[0], paths[1], labels, expected)
        except (TraceError, OSError, ValueError, EOFError) as error:
            difference = str(error)
        if difference:
            failed += 1
            print(f"{run}: FAIL, {difference}")
        else:
            print(f"{run}: PASS")

    if failed:
        print(f"{arguments.name} FAIL: {failed} of {len(arguments.runs)} runs differ")
        sys.exit(1)
    print(f"{arguments.name} PASS: {len(arguments.runs)} runs equal in every cycle")


if __name__ == "__main__":
    main()
