#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

GOAL = 3.5
SEEDS = range(1, 25)
OFFSETS = ["mixed", "-200", "-100", "0", "+100", "+200"]  # ppm of every rx_fclk from core_clk
PHASES = ["0", "0.235", "0.47", "0.705"]                     # ns added to each rx_fclk's first edge
RUN_TIMEOUT = 300

COUNTS = re.compile(r"^workload: (\d+) stored words and (\d+) inserted words in (\d+) core cycles", re.M)


# ONE RUN
# "mixed" keeps the bench's own clocks, +200 ppm on even ports and -200 ppm on
# odd ones. A run has measured only when it prints its window's word counts
# and ends with BENCH PASS.
def run(bench, out, seed, offset, phase):
    args = [bench, "+verilator+seed+1", "+test=workload", f"+seed={seed}", f"+rx_phase_ns={phase}"]
    if offset != "mixed":
        args.append(f"+rx_ppm={offset}")
    log = out / f"seed{seed}_{offset}ppm_{phase}ns.log"
    try:
        result = subprocess.run(args, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIMEOUT)
        text = result.stdout
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") + "\nsweep: run timed out\n"
    log.write_text(text)
    counts = COUNTS.search(text)
    if not counts or int(counts.group(3)) == 0 or "BENCH PASS" not in text:
        return seed, offset, phase, None
    stored, inserted, cycles = (int(value) for value in counts.groups())
    return seed, offset, phase, (stored + inserted) / cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = [(seed, offset, phase) for seed in SEEDS for offset in OFFSETS for phase in PHASES]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda case: run(options.bench, out, *case), cases))

    # RUN LIST
    with open(out / "runs.txt", "w") as runs:
        for seed, offset, phase, figure in results:
            runs.write(f"{seed} {offset} {phase} {'none' if figure is None else f'{figure:.4f}'}\n")

    # TABLE
    # Each cell is the lowest figure of the seed and offset over the phases.
    figures = {}
    for seed, offset, phase, figure in results:
        figures.setdefault((seed, offset), []).append(figure)
    print("seed  " + "".join(f"{offset:>9}" for offset in OFFSETS))
    for seed in SEEDS:
        cells = []
        for offset in OFFSETS:
            values = figures[(seed, offset)]
            cells.append("     none" if None in values else f"{min(values):9.4f}")
        print(f"{seed:4}  " + "".join(cells))
    for label, pick in (("worst", min), ("mean", lambda values: sum(values) / len(values))):
        cells = []
        for offset in OFFSETS:
            values = [figure for (seed, column), row in figures.items() if column == offset
                      for figure in row if figure is not None]
            cells.append(f"{pick(values):9.4f}" if values else "     none")
        print(f"{label:>5} " + "".join(cells))

    # RESULT
    missing = [(seed, offset, phase) for seed, offset, phase, figure in results if figure is None]
    measured = [result for result in results if result[3] is not None]
    for seed, offset, phase in missing:
        print(f"sweep: seed {seed}, {offset} ppm, phase {phase} ns did not measure")
    if not measured:
        print("sweep: no run measured")
        return 1
    worst = min(measured, key=lambda result: result[3])
    mean = sum(result[3] for result in measured) / len(measured)
    under = [result for result in measured if result[3] < GOAL]
    print(f"FIGURE replay_throughput_sweep_worst {worst[3]:.4f} (seed {worst[0]}, {worst[1]} ppm, phase {worst[2]} ns)")
    print(f"FIGURE replay_throughput_sweep_mean {mean:.4f} over {len(measured)} of {len(results)} runs")
    print(f"sweep: {len(under)} runs under {GOAL}")
    return 1 if missing or under else 0


if __name__ == "__main__":
    sys.exit(main())
