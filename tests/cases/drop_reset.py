#!/usr/bin/env python3
# ============================================================================
# drop_reset.py : RTL copy with the reset of cfg_rsp_valid removed
# ============================================================================
import pathlib
import shutil
import sys

RESET_LINE = "      rsp_valid <= 1'b0;\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_reset.py RTL_DIR COPY_DIR")
    source, copy = map(pathlib.Path, sys.argv[1:])
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)

    target = copy / "cfg_port.sv"
    lines = target.read_text().splitlines(keepends=True)
    if lines.count(RESET_LINE) != 1:
        sys.exit(f"drop_reset: {lines.count(RESET_LINE)} reset lines of rsp_valid in {target}")
    lines.remove(RESET_LINE)
    target.write_text("".join(lines))
    print(f"{target}: reset of rsp_valid removed")


if __name__ == "__main__":
    main()
