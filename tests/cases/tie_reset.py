#!/usr/bin/env python3
# ============================================================================
# tie_reset.py : netlist copy with the resets behind cfg_rsp_valid tied off
# ============================================================================
import pathlib
import re
import sys

OUTPUT = "cfg_rsp_valid"
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
RESET_PIN = re.compile(r"\.RESET_B\([^()]*\)")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tie_reset.py NETLIST COPY")
    source, copy = map(pathlib.Path, sys.argv[1:])
    statements = source.read_text().split(";")

    # Cell drivers
    drivers = {}
    for index, statement in enumerate(statements):
        words = statement.split()
        if len(words) < 2 or not words[0].startswith("sg13g2_"):
            continue
        pins = {name: net.strip() for name, net in PIN.findall(statement)}
        for name in OUTPUT_PINS:
            if name in pins:
                drivers[pins[name]] = index, words[0], words[1], pins

    # Back from the port through the buffers to its flop
    net = OUTPUT
    while True:
        if net not in drivers:
            sys.exit(f"tie_reset: no cell drives {net} on the way to {OUTPUT}")
        index, cell, name, pins = drivers[net]
        if "RESET_B" in pins or not cell.startswith(BUFFERS):
            break
        net = pins["A"]
    if "RESET_B" not in pins:
        sys.exit(f"tie_reset: {OUTPUT} comes from {cell} {name}, not from a flop")
    targets = {index: name}

    # Flops that load it, through the logic before its D pin
    pending = [pins["D"]]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited or net not in drivers:
            continue
        visited.add(net)
        index, cell, name, pins = drivers[net]
        if "RESET_B" in pins:
            targets[index] = name
        else:
            pending += [value for pin, value in pins.items() if pin not in OUTPUT_PINS]

    for index, name in targets.items():
        statements[index], count = RESET_PIN.subn(".RESET_B(1'b1)", statements[index])
        if count != 1:
            sys.exit(f"tie_reset: {count} reset pins in {name}")
        print(f"RESET_B of {name} tied high")
    copy.write_text(";".join(statements))
    print(f"{copy}: {len(targets)} flops without reset")


if __name__ == "__main__":
    main()
