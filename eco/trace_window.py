#!/usr/bin/env python3
# ============================================================================
# trace_window.py : release 1.3 port and SRAM traces against release 1.2
# ============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from trace_compare import Trace, TraceError  # noqa: E402

TAPS = 33
RAMP_PASSES = 16
IMPULSE = [65536] + [0] * (TAPS - 1)

# A pass's output reaches pcm_out under 300 core cycles after its result
# strobe, and the next sample comes 3,600 cycles later.
OUTPUT_CYCLES = 400

EXEMPT = "pcm_out_data"
EVENTS = ("u_coef_unit.target_valid", "u_coef_unit.target_index", "u_coef_unit.target_value",
          "u_nn_engine.engine_busy", "u_warp_fir.tap_load_done", "u_warp_fir.result_valid")

# Compared in every cycle with no window, as the ports are
SRAM_MACROS = ("weight0", "weight1", "weight2", "weight3", "weight4", "weight5", "state", "history")
SRAM_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")
SRAM_PREFIXES = tuple(f"{macro}.macro." for macro in SRAM_MACROS)
HOP_SLOT = "u_nn_engine.hop_slot"

# Unit signals that only release 1.3 has
ADDED = {"u_nn_engine.weights_busy"}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat20(value):
    return max(-(1 << 19), min((1 << 19) - 1, value))


def states(path):
    """Yields (cycle, changes, state) for every cycle with a change."""
    trace = Trace(path)
    state = {}
    for cycle, changes in trace.cycles():
        state.update(changes)
        yield cycle, changes, state
    yield trace.end, {}, state


def loads(path):
    """Tap loads of a run: first target cycle, engine_busy then, targets,
    whether the taps were the unit impulse when it was made, and the cycles
    of the passes that followed it."""
    found = []
    taps = list(IMPULSE)
    steps = [0] * TAPS
    counter = 0
    current = None
    for cycle, changes, state in states(path):
        missing = [name for name in EVENTS if name not in state]
        if changes and missing:
            raise TraceError(f"{path}: no {missing[0]} in the trace")
        if not changes:
            break

        if changes.get("core_rst_n") == "0":
            taps, steps, counter, current = list(IMPULSE), [0] * TAPS, 0, None
            found.append({"reset": cycle, "release": None})
        if changes.get("core_rst_n") == "1" and found and "reset" in found[-1]:
            found[-1]["release"] = cycle

        # Targets arrive one a cycle, h_0 first
        if state["u_coef_unit.target_valid"] == "1":
            if current is None:
                current = {"start": cycle, "busy": state["u_nn_engine.engine_busy"] == "1",
                           "targets": [None] * TAPS, "passes": []}
            index = int(state["u_coef_unit.target_index"], 16)
            if index >= TAPS:
                raise TraceError(f"{path}: target index {index} in cycle {cycle}")
            current["targets"][index] = signed(int(state["u_coef_unit.target_value"], 16), 20)

        if changes.get("u_warp_fir.result_valid") == "1":
            if counter:
                taps = [sat20(b + d) for b, d in zip(taps, steps)]
                counter -= 1
            if found and "passes" in found[-1]:
                found[-1]["passes"].append(cycle)

        if changes.get("u_warp_fir.tap_load_done") == "1":
            if current is None or None in current["targets"]:
                raise TraceError(f"{path}: load done in cycle {cycle} without 33 targets")
            current["impulse_start"] = taps == IMPULSE
            current["done"] = cycle
            steps = [(h - b) >> 4 for b, h in zip(taps, current["targets"])]
            counter = RAMP_PASSES
            found.append(current)
            current = None
    return found


def output_rises(path):
    return [cycle for cycle, changes, _ in states(path) if changes.get("pcm_out_valid") == "1"]


def windows(path):
    """Cycle spans in which pcm_out_data may differ from release 1.2. A span
    opens at the first disabled load whose start taps are not the unit
    impulse, and closes with the output of the last ramp pass of the next
    enabled load, or before the first output after a core reset."""
    events = loads(path)
    rises = output_rises(path)
    found = []
    start = None
    for position, event in enumerate(events):
        if "reset" in event:
            if start is not None:
                release = event["release"]
                following = [cycle for cycle in rises if release is not None and cycle > release]
                found.append((start, following[0] - 1 if following else None, "core reset"))
                start = None
            continue
        if start is None:
            if not event["busy"] and not event["impulse_start"]:
                start = event["start"]
            continue
        if event["busy"]:
            if len(event["passes"]) < RAMP_PASSES:
                continue
            last = event["passes"][RAMP_PASSES - 1]
            following = [cycle for cycle in rises if last < cycle <= last + OUTPUT_CYCLES]
            found.append((start, following[0] if following else last, "ramp"))
            start = None
    if start is not None:
        found.append((start, None, "end of run"))

    # A window that opens before the last one closes joins it
    merged = []
    for low, high, reason in found:
        if merged and (merged[-1][1] is None or low <= merged[-1][1]):
            last = merged[-1]
            end = None if high is None or last[1] is None else max(high, last[1])
            merged[-1] = (last[0], end, f"{last[2]}, {reason}")
        else:
            merged.append((low, high, reason))
    return merged, events


def first_loads(events):
    """Done cycles of the first enabled tap load after each core reset."""
    found = []
    waiting = True
    for event in events:
        if "reset" in event:
            waiting = True
        elif waiting and event["busy"]:
            found.append(event["done"])
            waiting = False
    return found


def late_steps(reference_events, current_events):
    """Cycles in which the hop slot may differ: c_place now resets to 32, so
    the first enabled hop after a core reset ends exactly one cycle later
    than in release 1.2, and its slot steps one cycle later."""
    reference = first_loads(reference_events)
    current = first_loads(current_events)
    if len(reference) != len(current):
        raise TraceError(f"{len(current)} first loads after a reset, release 1.2 has {len(reference)}")
    for before, after in zip(reference, current):
        if after != before + 1:
            raise TraceError(f"first load after a reset done in cycle {after}, release 1.2 in cycle {before}")
    return set(current)


def checked(name):
    return "." not in name or name == HOP_SLOT or name.startswith(SRAM_PREFIXES)


def compare(reference_path, current_path, spans, steps=frozenset()):
    """None when the top-level ports agree outside the spans, the SRAM pins
    in every cycle and the hop slot in every cycle but the late steps, else
    the text of the first difference, the count of exempt differing cycles
    and the count of SRAM pins compared."""
    reference = Trace(reference_path)
    current = Trace(current_path)
    state = ({}, {})
    streams = (reference.cycles(), current.cycles())
    heads = [next(stream, None) for stream in streams]
    exempt = 0
    kinds = {}

    while heads[0] is not None or heads[1] is not None:
        cycle = min(head[0] for head in heads if head is not None)
        changed = set()
        for side in (0, 1):
            if heads[side] is not None and heads[side][0] == cycle:
                state[side].update(heads[side][1])
                changed.update(heads[side][1])
                heads[side] = next(streams[side], None)
        for name in changed:
            if name not in kinds:
                kinds[name] = checked(name)
        names = [name for name in sorted(changed) if kinds[name]]
        inside = any(low <= cycle and (high is None or cycle <= high) for low, high in spans)
        differences = []
        for name in names:
            if state[0].get(name) == state[1].get(name):
                continue
            if name == EXEMPT and inside:
                exempt += 1
                continue
            if name == HOP_SLOT and cycle in steps:
                continue
            differences.append(name)
        if differences:
            text = [f"{name} release-1.2 {state[0].get(name, 'none')} release-1.3 {state[1].get(name, 'none')}"
                    for name in differences[:4]]
            return f"cycle {cycle}: " + ", ".join(text), exempt, 0

    if set(reference.signals) | ADDED != set(current.signals):
        return "the two traces hold different signals", exempt, 0
    for name in (EXEMPT, "pcm_out_valid", "core_rst_n", "cfg_rsp_data"):
        if name not in current.signals:
            return f"no port {name} in the traces", exempt, 0
    for name in [HOP_SLOT] + [prefix + pin for prefix in SRAM_PREFIXES for pin in SRAM_PINS]:
        if name not in current.signals:
            return f"no signal {name} in the traces", exempt, 0
    if reference.end != current.end:
        return f"release-1.2 ends at cycle {reference.end}, release-1.3 at cycle {current.end}", exempt, 0
    return None, exempt, sum(1 for name in current.signals if name.startswith(SRAM_PREFIXES))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="folder of the release 1.2 traces")
    parser.add_argument("current", help="folder of the release 1.3 traces")
    parser.add_argument("runs", nargs="+", help="run names, each a file NAME.trace")
    arguments = parser.parse_args()

    failed = 0
    sram_pins = 0
    for run in arguments.runs:
        paths = [os.path.join(folder, run + ".trace") for folder in (arguments.reference, arguments.current)]
        events = []
        try:
            for path in paths:
                if not os.path.isfile(path):
                    raise TraceError(f"no trace {path}")
            reference_loads = loads(paths[0])
            if any("busy" in event and not event["busy"] for event in reference_loads):
                raise TraceError("release 1.2 made a tap load with engine_busy low")
            spans, events = windows(paths[1])
            steps = late_steps(reference_loads, events)
            difference, exempt, pins = compare(paths[0], paths[1], [(low, high) for low, high, _ in spans], steps)
        except (TraceError, OSError, ValueError, EOFError) as error:
            difference, spans, exempt, pins, steps = str(error), [], 0, 0, set()
        for low, high, reason in spans:
            print(f"{run}: window {low} to {'end' if high is None else high} ({reason})")
        disabled = [event for event in events if "busy" in event and not event["busy"]]
        for event in disabled:
            print(f"{run}: disabled load {event['start']} to {event['done']}")
        if difference:
            failed += 1
            print(f"{run}: FAIL, {difference}")
        else:
            print(f"{run}: PASS, {len(spans)} windows, {len(disabled)} disabled loads, "
                  f"pcm_out_data exempt in {exempt} cycles, {pins} SRAM pins equal in every cycle, "
                  f"the hop slot in every cycle but {len(steps)} late step{'' if len(steps) == 1 else 's'}")
            sram_pins = max(sram_pins, pins)

    if failed:
        print(f"TRACE WINDOW FAIL: {failed} of {len(arguments.runs)} runs differ")
        sys.exit(1)
    print(f"TRACE WINDOW PASS: {len(arguments.runs)} runs equal outside their windows, "
          f"{sram_pins} SRAM pins in every cycle and the hop slot but for the late first steps")


if __name__ == "__main__":
    main()
