# ============================================================================
# trace_design.py : ports and instances of the RTL as Verilator reads it
# ============================================================================
import json
import os
import subprocess

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name)
         for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
MACROS = [os.path.join(KIT, "sg13g2_sram", "verilog", name)
          for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
                       "RM_IHPSG13_1P_256x16_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

UNITS = ("warp_line", "warp_fir", "band_analysis", "mac_lane", "weight_path", "nn_engine", "coef_unit")


class DesignError(Exception):
    pass


def design_files(source):
    """RTL files of design.json in the folder source, in their order."""
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(source, name) for name in design["files"]]
    for name in files:
        if not os.path.isfile(name):
            raise DesignError(f"no {name}")
    return design["top"], files


def model_files():
    files = CELLS + MACROS
    for name in files:
        if not os.path.isfile(name):
            raise DesignError(f"no kit model {name}")
    return files


class Design:
    """Modules by name, each with its ports and cells, from Verilator's tree."""

    def __init__(self, tree):
        self.ports = {}
        self.cells = {}
        by_address = {module["addr"]: module for module in tree["modulesp"]}
        for module in tree["modulesp"]:
            name = module.get("origName") or module["name"]
            ports = []
            cells = []
            for statement in module.get("stmtsp", []):
                if statement.get("type") == "VAR" and statement.get("direction") in ("INPUT", "OUTPUT", "INOUT"):
                    ports.append((statement["name"], statement["direction"].lower()))
            self._cells(module.get("stmtsp", []), "", by_address, cells)
            self.ports.setdefault(name, ports)
            self.cells.setdefault(name, cells)

    def _cells(self, nodes, prefix, by_address, cells):
        for node in nodes:
            if not isinstance(node, dict):
                continue
            if node.get("type") == "CELL":
                target = by_address[node["modp"]]
                cells.append((prefix + node["name"], target.get("origName") or target["name"]))
            elif node.get("type") == "GENBLOCK":
                scope = node.get("name") and not node.get("implied") and not node.get("unnamed")
                inner = prefix + node["name"] + "." if scope else prefix
                for key, value in node.items():
                    if isinstance(value, list):
                        self._cells(value, inner, by_address, cells)

    def instances(self, top):
        """Every instance below top as (path, module), the top itself as ''."""
        found = [("", top)]
        for name, module in self.cells.get(top, []):
            for path, inner in self.instances(module):
                found.append((name + ("." + path if path else ""), inner))
        return found


def read(source, work):
    """Runs Verilator on the design in source and reads its tree."""
    top, files = design_files(source)
    os.makedirs(work, exist_ok=True)
    command = ["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "+define+FUNCTIONAL", "--top-module", top, "-Mdir", work] + files + model_files()
    with open(os.path.join(work, "verilator.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    tree_file = os.path.join(work, f"V{top}.tree.json")
    if result.returncode != 0 or not os.path.isfile(tree_file):
        raise DesignError(f"Verilator could not read the design in {source} (see {work}/verilator.log)")
    with open(tree_file) as handle:
        return top, Design(json.load(handle))
