#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ASYNC_PORTS = {"$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["ALOAD"], "$aldffe": ["ALOAD"],
               "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"]}
SEQUENTIAL = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
              "$memrd", "$memrd_v2", "$mem", "$mem_v2", *ASYNC_PORTS}
PASS_THROUGH = {"$buf", "$pos"}


def fail(message):
    print(f"RESET SKEW ERROR {message}")
    sys.exit(1)


# ELABORATION
# The front end keeps every instance as a module of its own, so the design
# is read once and each net bit is named by its instance path.
def read_design(build):
    design = json.loads((ROOT / "designs/lire_top.json").read_text())
    files = [str(ROOT / name) for name in design["files"]]
    models = [str(path) for path in sorted((ROOT / "models").glob("*.v"))]
    netlist = build / "hierarchy.json"
    script = [f"read_slang --keep-hierarchy --ignore-assertions --top {design['top']} {' '.join(models + files)}",
              f"hierarchy -check -top {design['top']}", "proc", f"write_json {netlist}"]
    (build / "hierarchy.ys").write_text("\n".join(script) + "\n")
    with open(build / "hierarchy.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", str(build / "hierarchy.ys")], stdout=log,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys exited with {result.returncode}, see {build / 'hierarchy.log'}")
    return design["top"], json.loads(netlist.read_text())["modules"]


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def elaborate(top, modules):
    nets = Nets()
    cells = []
    pending = [((top,), top)]
    while pending:
        path, name = pending.pop()
        module = modules[name]
        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"] in modules and not modules[cell["type"]].get("attributes", {}).get("blackbox"):
                inner = path + (cell_name,)
                ports = modules[cell["type"]]["ports"]
                for port, bits in cell["connections"].items():
                    for outer_bit, inner_bit in zip(bits, ports[port]["bits"]):
                        if isinstance(outer_bit, int) and isinstance(inner_bit, int):
                            nets.join((inner, inner_bit), (path, outer_bit))
                pending.append((inner, cell["type"]))
            else:
                cells.append((path, name, cell_name, cell))
    pins = {}
    for port, info in modules[top]["ports"].items():
        if info["direction"] == "input":
            for bit in info["bits"]:
                pins[nets.find(((top,), bit))] = port
    return nets, cells, pins


# TRACING
# A flop's clock is traced back through logic to the top pins, stopping at
# storage, and its asynchronous control through buffers alone.
def tracer(nets, cells):
    drivers = {}
    for path, _, _, cell in cells:
        directions = cell.get("port_directions", {})
        inputs = [nets.find((path, bit)) for port, bits in cell["connections"].items()
                  if directions.get(port) == "input" for bit in bits if isinstance(bit, int)]
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[nets.find((path, bit))] = (cell["type"], inputs)
    return drivers


def cone_pins(node, drivers, pins, through):
    seen = {node}
    pending = [node]
    found = set()
    while pending:
        node = pending.pop()
        if node in pins:
            found.add(pins[node])
        kind, inputs = drivers.get(node, (None, []))
        if kind is None or not through(kind):
            continue
        for source in inputs:
            if source not in seen:
                seen.add(source)
                pending.append(source)
    return found


def local_name(module, bit):
    names = [(name not in module["ports"], name, info) for name, info in module["netnames"].items()
             if bit in info["bits"] and not name.startswith("$")]
    if not names:
        return None
    _, name, info = sorted(names, key=lambda item: (item[0], item[1]))[0]
    if len(info["bits"]) == 1:
        return name
    offset = info.get("offset", 0)
    index = info["bits"].index(bit)
    return f"{name}[{offset + index}]"


def find_places(top, modules, reset_pin, clock_pin):
    nets, cells, pins = elaborate(top, modules)
    drivers = tracer(nets, cells)
    places = {}
    for path, module_name, cell_name, cell in cells:
        for port in ASYNC_PORTS.get(cell["type"], []):
            for bit in cell["connections"][port]:
                if not isinstance(bit, int):
                    continue
                sources = cone_pins(nets.find((path, bit)), drivers, pins, lambda kind: kind in PASS_THROUGH)
                if reset_pin not in sources:
                    continue
                clocks = set()
                for clock_bit in cell["connections"]["CLK"]:
                    clocks |= cone_pins(nets.find((path, clock_bit)), drivers, pins,
                                        lambda kind: kind not in SEQUENTIAL)
                if clock_pin not in clocks:
                    continue
                name = local_name(modules[module_name], bit)
                if name is None:
                    fail(f"no named net at the asynchronous input of {'.'.join(path)}.{cell_name}")
                target = ".".join(("dut",) + path[1:] + (name,))
                places[target] = places.get(target, 0) + len(cell["connections"]["Q"])
    return places


# FORCE LIST
# The bench holds one place low for a core cycle after the pin rises.
def write_include(places, path):
    lines = [f"localparam int PLACE_COUNT = {len(places)};",
             "string place_names[PLACE_COUNT] = '{" + ", ".join(f'"{target}"' for target in places) + "};",
             "",
             "task automatic hold_place(int place);",
             "  case (place)"]
    lines += [f"    {index}: force {target} = 1'b0;" for index, target in enumerate(places)]
    lines += ["    default: ;", "  endcase", "endtask", "",
              "task automatic release_place(int place);", "  case (place)"]
    lines += [f"    {index}: release {target};" for index, target in enumerate(places)]
    lines += ["    default: ;", "  endcase", "endtask"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--reset", default="core_rst_n")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)
    top, modules = read_design(args.build)
    places = find_places(top, modules, args.reset, args.clock)
    if not places:
        fail(f"no flop of the {args.clock} domain is reset by {args.reset}")
    for target, flops in sorted(places.items()):
        print(f"place {target}: {flops} flops of the {args.clock} domain reset by {args.reset}")
    write_include(dict(sorted(places.items())), args.build / "places.svh")


if __name__ == "__main__":
    main()
