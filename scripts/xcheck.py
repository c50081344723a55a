#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import time
from pathlib import Path

from xcheck_netlist import ROOT, fail, flatten, run, simulation_models, write_netlist

# Wide data buses, which may carry unknown memory or payload contents after
# reset, and fields that are read only with their valid: partner_out_ack with
# partner_out_valid, store_release_at with store_first. Every other output is
# a control output and must be known.
DATA_PORTS = {
    "lire_port": ["tx_data", "tx_parity", "store_data", "reg_rdata", "partner_out_ack", "store_release_at"],
    "lire_top": ["tx0_data", "tx1_data", "tx2_data", "tx3_data",
                 "tx0_parity", "tx1_parity", "tx2_parity", "tx3_parity",
                 "s_axi_rdata", "fab_out"],
}

RESET_CYCLES = 8     # of the slowest functional clock
CHECK_FROM = 4       # reset cycles before the first sample
RUN_AFTER = 64       # core cycles after the resets rise


# TESTBENCH
# Every clock of the level runs at its period, every reset is held low for
# a few cycles of the slowest clock and then released, and every other input
# is held at 0. Each output bit is sampled at every falling core_clk edge from
# the fourth reset cycle on.
def write_bench(module, level, design, path):
    clocks = {}
    for clock in design["clocks"]:
        clocks[clock["port"]] = round(clock["period_ns"] * 1000.0)
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    slowest = max(period for name, period in clocks.items() if not name.startswith("scan_clk"))
    release = 1000 + RESET_CYCLES * slowest
    check_start = 1000 + CHECK_FROM * slowest
    core = clocks["core_clk"]
    end = release + RUN_AFTER * core

    lines = ["`timescale 1ps/1ps", "module xcheck_tb;"]
    inputs = {n: p for n, p in module["ports"].items() if p["direction"] == "input"}
    outputs = {n: p for n, p in module["ports"].items() if p["direction"] == "output"}
    for name, port in module["ports"].items():
        kind = "logic" if port["direction"] == "input" else "wire"
        lines.append(f"  {kind} [{len(port['bits']) - 1}:0] {name};")
    lines.append(f"  {level}_flat dut (" + ", ".join(f".{n}({n})" for n in module["ports"]) + ");")

    # CLOCKS
    # core_clk and cfg_clk rise together at 1 ns, and the asynchronous clocks
    # start a little out of phase with them.
    lines.append("  initial begin")
    for name in inputs:
        lines.append(f"    {name} = '0;")
    lines.append("  end")
    for index, (clock, period) in enumerate(sorted(clocks.items())):
        base, bit = re.match(r"(\w+)(?:\[(\d+)\])?$", clock).groups()
        target = f"{base}[{bit or 0}]"
        phase = 1000 if clock in ("core_clk", "cfg_clk") else 1000 + 97 * (index + 1)
        high = period // 2
        lines.append(f"  initial begin #{phase}; forever begin {target} = 1'b1; #{high}; "
                     f"{target} = 1'b0; #{period - high}; end end")

    # RESETS
    lines.append("  initial begin")
    for reset in resets:
        lines.append(f"    {reset} = '0;")
    lines.append(f"    #{release};")
    for reset in resets:
        lines.append(f"    {reset} = '1;")
    lines.append("  end")

    # SAMPLES
    # The time of each output bit's first unknown value, or -1
    for name, port in outputs.items():
        lines.append(f"  longint first_{name} [{len(port['bits'])}];")
    lines.append("  initial begin")
    for name, port in outputs.items():
        lines.append(f"    foreach (first_{name}[i]) first_{name}[i] = -1;")
    lines.append(f"    #{check_start};")
    lines.append("    $dumpfile(\"xcheck.vcd\");")
    lines.append("    $dumpvars(1, dut);")
    lines.append(f"    while ($time < {end}) begin")
    lines.append("      @(negedge core_clk[0]);")
    for name, port in outputs.items():
        lines.append(f"      for (int i = 0; i < {len(port['bits'])}; i++)")
        lines.append(f"        if ($isunknown({name}[i]) && first_{name}[i] < 0) first_{name}[i] = $time;")
    lines.append("    end")
    for name, port in outputs.items():
        lines.append(f"    for (int i = 0; i < {len(port['bits'])}; i++)")
        lines.append(f"      if (first_{name}[i] >= 0)")
        lines.append(f"        $display(\"UNKNOWN {name}[%0d] %0d %b\", i, first_{name}[i], {name}[i]);")
    lines.append(f"    $display(\"SAMPLED {len(outputs)} ports from {check_start} to {end} ps, "
                 f"resets released at {release} ps\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return release, end


# WAVEFORM
def read_snapshots(path, times):
    """Unknown net bits at each of the given times, from the waveform."""
    codes = {}
    unknown = set()
    snapshots = {}
    pending = sorted(set(times))
    now = 0
    with open(path) as file:
        for line in file:
            if line.startswith("$var"):
                fields = line.split()
                if fields[4].startswith("n") and fields[4][1:].isdigit():
                    codes[fields[3]] = int(fields[4][1:])
                continue
            if line.startswith("#"):
                now = int(line[1:])
                while pending and pending[0] < now:
                    snapshots[pending.pop(0)] = set(unknown)
                continue
            if line[0] in "01xzXZ" and len(line) > 1:
                code = line[1:].strip()
                if code in codes:
                    if line[0] in "xzXZ":
                        unknown.add(codes[code])
                    else:
                        unknown.discard(codes[code])
    for moment in pending:
        snapshots[moment] = set(unknown)
    return snapshots


# SOURCES OF UNKNOWNS
STATE_CELLS = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|fakeram|fakeregfile)")


def register_name(cell):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", cell)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def trace(module, unknown, after_reset, start_bits):
    """Nearest state cells behind unknown bits, and the state cells that the
    reset left unknown from which they came."""
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell)
    port_bits = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                port_bits[bit] = f"{name}[{index}]"

    # Back through logic, and through state cells that the reset set
    nearest = set()
    roots = set()
    stack = [(bit, True) for bit in start_bits]
    seen = set()
    while stack:
        bit, first_level = stack.pop()
        if bit in seen or bit not in unknown:
            continue
        seen.add(bit)
        if bit in port_bits:
            roots.add(("input", port_bits[bit]))
            continue
        if bit not in drivers:
            roots.add(("undriven", f"n{bit}"))
            continue
        name, cell = drivers[bit]
        is_state = bool(STATE_CELLS.match(cell["type"]))
        if is_state:
            if first_level:
                nearest.add((cell["type"], name))
            if bit in after_reset:
                roots.add((cell["type"], name))
                continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for source in bits:
                    if isinstance(source, int):
                        stack.append((source, first_level and not is_state))
    return nearest, roots


def group(cells):
    names = {}
    for cell_type, name in cells:
        key = register_name(name) if STATE_CELLS.match(cell_type) or cell_type == "input" else name
        if cell_type.startswith(("fakeram", "fakeregfile")):
            key = f"{name} (memory)"
        names[key] = names.get(key, 0) + 1
    return ", ".join(f"{key} x{count}" if count > 1 else key for key, count in sorted(names.items()))


def bit_range(port, bits):
    bits = sorted(bits)
    if len(bits) == 1:
        return f"{port}[{bits[0]}]"
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"{port}[{bits[-1]}:{bits[0]}]"
    return f"{port}[{','.join(map(str, bits))}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(DATA_PORTS))
    parser.add_argument("--netlist", type=Path, help="default: build/LEVEL/synth.v")
    parser.add_argument("--partition", type=Path,
                        help="lire_port netlist for lire_top, default: build/lire_port/synth.v")
    parser.add_argument("--build", type=Path, help="default: build/xchk/LEVEL")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    arguments = parser.parse_args()

    level = arguments.level
    build = (arguments.build or ROOT / "build/xchk" / level).resolve()
    build.mkdir(parents=True, exist_ok=True)
    netlists = [(arguments.netlist or ROOT / "build" / level / "synth.v").resolve()]
    if level == "lire_top":
        netlists.append((arguments.partition or ROOT / "build/lire_port/synth.v").resolve())
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    for stale in ["xcheck.vcd", "sim.log"]:
        (build / stale).unlink(missing_ok=True)

    # BUILD
    module, flatten_seconds = flatten(level, netlists, build)
    for name in DATA_PORTS[level]:
        if module["ports"].get(name, {}).get("direction") != "output":
            fail(f"data bus {name} is not an output of {level}")
    write_netlist(module, level, build / "flat.v")
    release, end = write_bench(module, level, design, build / "xcheck_tb.sv")
    compile_seconds = run(["iverilog", "-g2012", "-o", str(build / "xcheck.vvp"), "-s", "xcheck_tb",
                           str(build / "xcheck_tb.sv"), str(build / "flat.v"), *simulation_models()],
                          build / "compile.log", 900)

    # SIMULATION
    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", "xcheck.vvp"], cwd=build, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    except FileNotFoundError:
        fail("vvp not found")
    sim_seconds = time.time() - start
    (build / "sim.log").write_text(result.stdout + result.stderr)
    sampled = [line for line in result.stdout.splitlines() if line.startswith("SAMPLED")]
    if result.returncode != 0 or not sampled:
        fail(f"simulation did not finish, see {build}/sim.log")
    print(sampled[0])
    print(f"{len(module['cells'])} cells, yosys {flatten_seconds:.0f} s, iverilog {compile_seconds:.0f} s, "
          f"vvp {sim_seconds:.0f} s")

    # RESULTS
    findings = {}
    for line in result.stdout.splitlines():
        match = re.match(r"UNKNOWN (\w+)\[(\d+)\] (\d+) ([01xz])", line)
        if match:
            port, index, first, final = match.groups()
            findings.setdefault(port, []).append((int(index), int(first), final))
    data = set(DATA_PORTS[level])
    snapshot_times = [max(first for _, first, _ in bits) for bits in findings.values()]
    snapshot_times += [int(end) - 1, int(release) - 1]
    snapshots = read_snapshots(build / "xcheck.vcd", snapshot_times) if findings else {}

    control_misses = 0
    for port in sorted(findings, key=lambda name: (name in data, name)):
        bits = findings[port]
        still = [index for index, _, final in bits if final in "xz"]
        first = min(first for _, first, _ in bits)
        moment = int(end) - 1 if still else max(first for _, first, _ in bits)
        start_bits = [module["ports"][port]["bits"][index] for index, _, _ in bits]
        nearest, roots = trace(module, snapshots[moment], snapshots[int(release) - 1],
                               [b for b in start_bits if isinstance(b, int)])
        kind = "DATA" if port in data else "X"
        state = f"unknown to the end ({len(still)} bits)" if still else f"known again by {end / 1000:.1f} ns"
        print(f"{kind} {bit_range(port, [index for index, _, _ in bits])} first at {first / 1000:.1f} ns, {state}")
        print(f"    nearest state: {group(nearest) or 'none'}")
        print(f"    left unknown by the reset: {group(roots) or 'none'}")
        if port not in data:
            control_misses += len(bits)

    control_ports = [name for name, port in module["ports"].items()
                     if port["direction"] == "output" and name not in data]
    if control_misses:
        fail(f"{control_misses} control output bits unknown after reset")
    print(f"XCHECK PASS: {len(control_ports)} control outputs of {level} known from "
          f"{CHECK_FROM} reset cycles on")


if __name__ == "__main__":
    main()
