import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
KIT_FILES = [KIT_MODELS / name for name in [
    "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]]
CHECK = "XCHECK"


def fail(message):
    print(f"{CHECK} FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - start


# FLAT NETLIST
# Yosys joins the netlists and flattens them, and the netlist given to the
# simulator is written from its JSON with one scalar wire per net bit. Net
# names then map one to one onto the waveform, and cell names stay as
# synthesis gave them.
def flatten(level, netlists, build, models=()):
    for netlist in netlists:
        if not netlist.is_file():
            fail(f"missing netlist {netlist}")
    script = ["yosys -import"]
    for flavour in ["LVT", "SLVT", "RVT"]:
        for group in ["AO", "INVBUF", "OA", "SIMPLE"]:
            for lib in sorted(KIT_LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib.gz")):
                script.append(f"read_liberty -lib -overwrite {lib}")
        script.append(f"read_liberty -lib -overwrite {KIT_LIBERTY}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    for model in [*sorted((ROOT / "models").glob("*.v")), *models]:
        script.append(f"read_verilog -lib {model}")
    for netlist in netlists:
        script.append(f"read_verilog {netlist}")
    script += [f"hierarchy -check -top {level}", "flatten -noscopeinfo", f"write_json {build}/flat.json"]
    (build / "flatten.tcl").write_text("\n".join(script) + "\n")
    seconds = run(["yosys", "-q", "-c", str(build / "flatten.tcl")], build / "flatten.log", 600)
    with open(build / "flat.json") as file:
        design = json.load(file)
    return design["modules"][level], seconds


def cell_model(cell_type):
    # The kit gives Verilog models for its RVT cells only. The threshold
    # flavours share one function, so every flavour takes the RVT model.
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell_type)


def net(bit):
    if bit in ("0", "1", "x", "z"):
        return f"1'b{bit}"
    return f"n{bit}"


def write_netlist(module, level, path):
    lines = [f"module {level}_flat ("]
    lines.append(",\n".join(f"  {'input' if port['direction'] == 'input' else 'output'} wire "
                            f"[{len(port['bits']) - 1}:0] {name}" for name, port in module["ports"].items()))
    lines.append(");")
    bits = set()
    for cell in module["cells"].values():
        for connection in cell["connections"].values():
            bits.update(b for b in connection if isinstance(b, int))
    for port in module["ports"].values():
        bits.update(b for b in port["bits"] if isinstance(b, int))
    for bit in sorted(bits):
        lines.append(f"  wire n{bit};")

    # PORTS
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if port["direction"] == "input":
                lines.append(f"  assign n{bit} = {name}[{index}];")
            else:
                lines.append(f"  assign {name}[{index}] = {net(bit)};")

    # CELLS
    # Physical cells such as taps have no pins and no model.
    for name, cell in module["cells"].items():
        if not cell["connections"]:
            continue
        pins = ", ".join(
            f".{pin}({net(c[0]) if len(c) == 1 else '{' + ', '.join(net(b) for b in reversed(c)) + '}'})"
            for pin, c in cell["connections"].items())
        escaped = "\\" + name + " "
        lines.append(f"  {cell_model(cell['type'])} {escaped}({pins});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def simulation_models():
    for path in KIT_FILES:
        if not path.is_file():
            fail(f"missing kit model {path}")
    return [str(path) for path in sorted((ROOT / "models").glob("*.v"))] + [str(path) for path in KIT_FILES]
