#!/usr/bin/env python3
"""Register count from the sample input port to the full-band product registers.

Reads the RTL of design.json (elaborated and flattened by yosys) or a mapped netlist, and walks every path from
s_axis_tdata through combinational logic, counting the registers crossed. The edge that accepts a sample is the
first register, so the latency in cycles is the count at the product register less one.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, deque

BOUND_CYCLES = 7
SEARCH_DEPTH = 16
SOURCE_PORT = "s_axis_tdata"
TARGET = re.compile(r"u_fb_correlator\W+product_(real|imag|power)\b")

# flop data pins of the kit's sequential cells; scan and clock pins carry no sample
KIT_FLOP = re.compile(r"^sg13g2_s?df\w+$")
KIT_LATCH = re.compile(r"^sg13g2_dl[hl]\w+$")
KIT_STOP = re.compile(r"^(sg13g2_\w*gcp\w*|RM_IHPSG13_\w+)$")
FLOP_DATA_PINS = {"D"}
YOSYS_FLOP_DATA_PINS = {"D", "EN", "E"}


def run_yosys(script, work):
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"latency: yosys failed, see {log}\n{result.stderr[-2000:]}")


def load_rtl(root, work):
    design = json.load(open(os.path.join(root, "design.json")))
    files = " ".join(os.path.join(root, name) for name in design["files"])
    kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
    cells = f"{kit}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    macros = " ".join(f"{kit}/lib/{name}_typ_1p20V_25C.lib" for name in design["macros"])
    out = os.path.join(work, "design.json")
    run_yosys(
        f"read_liberty -lib {cells} {macros}; "
        f"read_slang --top {design['top']} {files}; "
        f"hierarchy -top {design['top']}; proc; flatten; opt_clean; "
        f"write_json {out}",
        work,
    )
    return json.load(open(out)), design["top"]


def load_netlist(path, top, work):
    kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
    libs = [f"{kit}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libs += [f"{kit}/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib" for size in ("512x64", "256x64")]
    out = os.path.join(work, "netlist.json")
    run_yosys(
        f"read_liberty -lib {' '.join(libs)}; read_verilog {path}; hierarchy -top {top}; write_json {out}",
        work,
    )
    return json.load(open(out)), top


def build_graph(netlist, top):
    module = netlist["modules"][top]
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names[bit].append(name)

    # edges: bit -> list of (bit, registers crossed, register name)
    edges = defaultdict(list)
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        connections = cell["connections"]
        inputs = [pin for pin, way in directions.items() if way == "input"]
        outputs = [pin for pin, way in directions.items() if way == "output"]
        if KIT_STOP.match(kind):
            continue
        if KIT_FLOP.match(kind) or KIT_LATCH.match(kind):
            data = [pin for pin in inputs if pin in FLOP_DATA_PINS]
            weight = 1
        elif kind.startswith("$") and "dff" in kind.lower() or kind in ("$dlatch", "$adlatch"):
            data = [pin for pin in inputs if pin in YOSYS_FLOP_DATA_PINS]
            weight = 1
        elif kind.startswith("$mem"):
            continue
        else:
            data = inputs
            weight = 0
        for pin in data:
            for source in connections[pin]:
                if not isinstance(source, int):
                    continue
                for out_pin in outputs:
                    for sink in connections[out_pin]:
                        if isinstance(sink, int):
                            edges[source].append((sink, weight, cell_name))
    return module, names, edges


def depths_to_target(module, names, edges):
    port = module["ports"].get(SOURCE_PORT)
    if port is None:
        sys.exit(f"latency: port {SOURCE_PORT} not found")
    start = [bit for bit in port["bits"] if isinstance(bit, int)]
    seen = set()
    queue = deque((bit, 0) for bit in start)
    found = defaultdict(set)
    while queue:
        bit, depth = queue.popleft()
        if (bit, depth) in seen:
            continue
        seen.add((bit, depth))
        for sink, weight, cell_name in edges.get(bit, ()):
            reached = depth + weight
            if reached > SEARCH_DEPTH:
                continue
            if weight:
                labels = names.get(sink, []) + [cell_name]
                if any(TARGET.search(label) for label in labels):
                    field = next(TARGET.search(label)[1] for label in labels if TARGET.search(label))
                    found[field].add(reached)
            queue.append((sink, reached))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="mapped netlist; without it the RTL of design.json is read")
    parser.add_argument("--top", default="dce")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory(prefix="latency.", dir=os.environ.get("TMPDIR", "/tmp")) as work:
        if args.netlist:
            netlist, top = load_netlist(args.netlist, args.top, work)
            what = args.netlist
        else:
            netlist, top = load_rtl(args.root, work)
            what = "RTL"
        module, names, edges = build_graph(netlist, top)
        found = depths_to_target(module, names, edges)

    failed = False
    for field in ("real", "imag", "power"):
        registers = sorted(found.get(field, ()))
        if not registers:
            print(f"latency {what}: no path from {SOURCE_PORT} to product_{field}")
            failed = True
            continue
        cycles = [count - 1 for count in registers]
        worst = max(cycles)
        verdict = "ok" if worst <= BOUND_CYCLES else "over the bound"
        print(f"latency {what}: {SOURCE_PORT} to product_{field}: {worst} cycles (paths of {cycles}), bound {BOUND_CYCLES}: {verdict}")
        failed |= worst > BOUND_CYCLES
    print("LATENCY FAIL" if failed else "LATENCY PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
