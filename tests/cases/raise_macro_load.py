#!/usr/bin/env python3
# ============================================================================
# raise_macro_load.py : SPEF copy with one SRAM output net overloaded
# ============================================================================
import sys

FACTOR = 8.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: raise_macro_load.py SPEF COPY")
    source, copy = sys.argv[1:]
    lines = open(source).read().split("\n")

    # The first net that an SRAM output drives
    start = end = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif start is not None and ":A_DOUT[" in line and line.startswith("*I ") and line.split()[2] == "O":
            end = next(number for number in range(index, len(lines)) if lines[number].startswith("*END"))
            break
    if end is None:
        sys.exit("raise_macro_load.py: no net driven by A_DOUT in " + source)

    # Ground capacitances of that net, and its total
    in_cap = False
    for index in range(start, end):
        words = lines[index].split()
        if lines[index].startswith("*D_NET"):
            lines[index] = f"{words[0]} {words[1]} {float(words[2]) * FACTOR:g}"
        elif lines[index].startswith("*CAP"):
            in_cap = True
        elif lines[index].startswith("*"):
            in_cap = False
        elif in_cap and len(words) == 3:
            lines[index] = f"{words[0]} {words[1]} {float(words[2]) * FACTOR:g}"
    open(copy, "w").write("\n".join(lines))
    print(f"net {lines[start].split()[1]} raised {FACTOR:g} times")


if __name__ == "__main__":
    main()
