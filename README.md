# Halmahera-LIRE

Halmahera-LIRE is a four-port link-retry impairment engine in ASAP7 with a
1.0625 GHz core clock. It sits between two pairs of Ultra Ethernet or scale-up
link endpoints on a fabric exerciser test chip and proves their link-level
retry. Every frame passes at a fixed latency of 10 core cycles unless one of
four programmed rules per port drops, corrupts, duplicates or holds it.
Duplicated and held frames are kept in a shared replay buffer of sixteen
256x128 SRAMs and sent again later.

The design has two levels. Four copies of the hardened partition `lire_port`
sit along the south edge, facing the PHY adapters. The top `lire_top` holds
the replay buffer with its crossbar and bank arbiters, the descriptor
memories, the AXI4-Lite slave and a 512-bit fabric pass-through.

![Top after routing](runs/img/lire_top_routed_15.png)

**The design is not signed off.** The partition is `port-route-10`, built
from an empty folder in a clean clone of 844cc87, again from an empty
folder at 5ef3b80, and again at 3f7d8ee with the route stage in two
(`port-route-11`), each sign-off giving the same recorded figures:
SIGNOFF OPEN on its die-area goal alone, with setup +30.2 ps at SS and hold
met in both modes at every corner. The top is `top-route-15b` (the route of `top-route-15` with
the ECO of cab43a6) on that partition, on the RTL of 4a7763a: **SIGNOFF
OPEN**, 25 checks passing and none failed. Setup and hold are met in both
modes at every corner (setup +28.5 ps at SS, shift hold +2.9 ps at FF at
worst). Open, each with a pending row: one clock pin reads 67.8 ps of slew
at TT against 60, 92 signal pins are over the slew limit at SS, the
partition's verdict, and the die-area goals of both levels.
The flow at this commit is not the one that built `top-route-15b`: its
top tree stage and route stage were changed for the clock-pin and signal
slew misses (01e6cb1, a65af69, af5fa28, 8aa28cc), and the only top built by
it, `top-route-19`, is a trial on the partition's early views whose
sign-off reads FAIL on the macro check and on 2 router markers, with
clock-pin and signal slew still open (see *What is open*); `top-route-15b`'s ECO and final
stages run at cab43a6 on the route of `top-route-15`, whose route stage ran
at e67b09e. The core reset release to the partitions (the mend of fault 5) meets flat
timing of both levels at every corner. Release 1.0 is not made.

## Targets and measured results

Figures are from the runs named. Sign-off figures are the sign-off
command's, at SS (0.63 V, 100 C) unless a corner is named, with extracted
parasitics, 5% OCV derate and the locked uncertainties. The runs, their
commits and how each figure moved from run to run are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fixed latency of an unimpaired word | at most 10 cycles, spread 0 | 10 cycles, spread 0 | bench `workload`, 92ffb30 |
| Replay buffer throughput | at least 3.5 accesses per cycle on every seed, within +/-200 ppm | 3.557 worst of 576 workload runs, mean 3.596, none under 3.5 (seed 1 at +200 ppm on every port); the sign-off run 3.601 | `make replay-sweep`, 4a7763a |
| Bench runs | all pass | 12 of 12 pass (13.5 s of simulation); gate-level runs 24 of 24 on the partition's netlists | `make ci` on f3e3c4a; `port-route-10` sign-off at 5ef3b80 |
| Line and branch coverage | 90% each | 99.9% and 99.7% (partition), 99.9% and 99.8% (top) | `port-route-10` sign-off; `make ci` on f3e3c4a |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 (top draw); 28 of 30, 17 of 20 (partition draw) | `make ci` on f3e3c4a; `port-route-10` sign-off at 5ef3b80 |
| Protocol models | no error, no deadlock | pass (retry 3.5 M states; replay 4.1 M and 0.66 M states in two cut-down runs, with two staged reads per bank, the slot start's wait behind gap words and the sent count's stop; the second staged read is never filled in these runs) | `make model` on three threads, ade45a5 |
| Partition setup at placement, ideal clocks | WNS no worse than -47 ps | 0 ps (worst +11.1 ps) | lead placement, 92ffb30 |
| Top setup at placement, ideal clocks | WNS no worse than -47 ps | -0.09 ps, TNS -0.19 ps | `top-place-3`, 7b8680b |
| Partition setup, func | 0 ps | +30.2 ps at SS, +102.0 ps TT, +107.4 ps FF | `port-route-10` sign-off |
| Partition hold, func | 0 ps | +26.5 ps SS, +16.1 ps TT, +5.6 ps FF | `port-route-10` sign-off |
| Partition hold, shift | 0 ps | +15.5 ps SS, +16.1 ps TT, +7.7 ps FF | `port-route-10` sign-off |
| Partition clock slew | 60 ps | 57.6 ps at TT | `port-route-10` sign-off |
| Partition signal slew | 320 ps | 0 pins over, worst 281 ps at SS | `port-route-10` sign-off |
| Partition routing, DRC, LVS, antennas | clean | 0 router violations, 0 DRC markers outside the stock rules, LVS clean, no antenna rules in the kit | `port-route-10` sign-off |
| Partition static IR drop | 1.0% | 0.27% VDD | `port-route-10` sign-off |
| Partition power | | 23.78 mW on the workload | `port-route-10` sign-off |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (27 checks pass; the die-area goal pending); the record check compared its 18 figures with those that `port-route-10`'s first sign-off recorded, and all passed; built again at 3f7d8ee, its 16 figures in `runs/signoff.csv` came out equal | `port-route-10`, built and signed off again at 5ef3b80; `port-route-11` |
| Top detailed route | 0 violations | 0 after 8 passes on twelve threads (route stage 14,655 s with global route and its repairs, peak 35.8 GB) | `top-route-15` route stage |
| Top setup, func | 0 ps | +28.5 ps at SS, +117.3 ps TT, +116.0 ps FF | `top-route-15b` sign-off |
| Top output setup, func | 0 ps | met at SS, TT and FF | `top-route-15b` sign-off |
| Top hold, func | 0 ps | +32.8 ps SS, +21.9 ps TT, +6.4 ps FF | `top-route-15b` sign-off |
| Top hold, shift | 0 ps | +6.4 ps SS, +9.0 ps TT, +2.9 ps FF (the first fabric registers behind `fab_in[159]` and `fab_in[367]`; `top-route-15` read -1.4 ps at TT and -3.9 ps at FF) | `top-route-15b` sign-off |
| Top tap distance | 30 um | met | `top-route-15b` sign-off |
| Top static IR drop | 2.0% | 1.86% on VSS at `u_port3`, 1.82% on VDD | `top-route-15b` sign-off |
| Top clock-pin slew | 60 ps at TT | **67.8 ps at `g_bank[0].u_bank/out_data[187]`, 1 of 9,500 clock pins over, missed** (pending row); port skew met for core_clk and fab_clk | `top-route-15b` sign-off |
| Top signal slew | 320 ps | **92 pins over at SS, 76 at TT, 68 at FF, worst 0.612 ns, missed** (pending row) | `top-route-15b` sign-off |
| Top DRC, LVS, routing | clean | drc, lvs and routing checks pass | `top-route-15b` sign-off |
| Top power | | 261.8 mW on the workload at TT | `top-route-15b` sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (25 checks pass, none fails; open: clocks on one pin's slew, electrical on signal slew, levels, the die-area goal); run with `--record` after the stale pending row for shift hold was removed (the first run, with it, read FAIL on that row alone), so the record check wrote the figures and compared none | `top-route-15b` |
| Top timing model | within 10 ps of flat timing | within 0.24 ps at 6,786 port checks at each of SS, TT and FF (worst +0.24 ps at the hold check of `s_axi_bready` at SS) | `make -j3 handoff` at f1f569d, `top-route-15b` with `port-route-10` |
| Scan shift | every chain | partition 8 chains of 13,811 flops (`port-route-10`), top 40 chains of 64,664 flops (`top-route-15b`), pass (`scripts/scan_shift.py`) | `make scan-shift` |
| rx_fclk insertion and spread, flat | 350 ps, 80 ps | 270.4 to 272.1 ps, spread 8.1 ps at each instance at SS | `make flat-timing`, `top-route-15b` |
| Receive budgets in place (req. 2) | setup and hold met | setup +306.6 ps SS, hold +49.7 ps SS and +48.5 ps FF or more at each instance | same |
| Transmit window (req. 3) | 80 ps | 62.5 to 62.7 ps at SS | same |
| tx_fclk from the eye centre | +/-10 ps (specification) | -1.4 to +3.0 ps at SS, -5.9 to -3.5 ps TT, -8.6 to -4.3 ps FF: met | same |
| core_clk insertion and skew (flat) | 595 ps, 100 ps | **710.2 ps and 172.2 ps at SS, missed**; inside the partitions 596.2 to 612.6 ps with 49.2 ps skew, all four over 595 ps | same |
| fab_clk insertion and skew | 350 ps, 80 ps | **503.2 ps and 80.7 ps at SS, missed** | same |
| Receive and transmit budgets at TT and FF | met | met at every instance | `make flat-timing` at SS, TT and FF, `top-route-15b` |
| Partition north crossings in place | 0 ps | met: input setup +7.4 ps at `u_port0`, +29.4 ps at `u_port3`, +72.2 ps or more at the others at SS, each the core reset from the top's synchronizer (`core_reset_n`); input hold +162.2 ps or more, output setup +143.4 ps or more and output hold +24.8 ps or more at SS; every north check met at TT and FF, the least margin the output hold of `u_port3` at FF, +9.8 ps | same |
| AXI4-Lite and fabric ports in place | 0 ps | met: fab_out setup +146.1 ps, AXI4-Lite input hold +102.0 ps and fabric input hold +108.0 ps at SS; AXI4-Lite input hold +30.5 ps and fabric input hold +89.7 ps at FF | same |
| Starting utilization | 58% and 52% | 58.1% and 52.2% (final 64.7% and 54.0%) | `make targets`, `top-route-15` with `port-route-10` |
| SLVT share | at most 25% | 0.8% (partition), 0.6% (top), 0.7% overall of 266,902 cells | same |
| Reset to known control outputs (four-state) | no X | partition 15 and top 25 control outputs known | `make xcheck` on the synthesized netlists of both levels |
| Top global route overflow | 0 | 0 after 11 extra iterations | `top-route-15` route stage |
| Rebuild from a clean checkout | `make signoff` reproduces the figures | a second build of f44d68b in another folder gave byte-equal files at every stage of both levels up to the route stage (`clean-signoff-2`); a second build of the top's ECO, final and GDS stages from `top-route-15b`'s route gave byte-equal databases and netlist, and SPEF and GDS equal but for their dates; the route stages of the present layouts were run once | `clean-signoff-2`, f44d68b; `top-route-15b`, f1f569d |
| Size | about 114,000 cells | **about 198,300 synthesized** (4 x 39,755 + 39,232) and **267,571 placed** (4 x 48,821 + 72,287) | `port-route-10`, `top-route-15` sign-off |

## Documents

The documents are in `doc/` (reStructuredText) and the run records in `runs/`.

| Document | Contents |
|---|---|
| Halmahera-LIRE plan | The specification with its floorplan, clocking, budgets and sizes |
| Halmahera-LIRE interface | Pins, registers and behaviour, complete enough to verify from |
| Integration notes | Partition pins and the rules between partition and top |
| Halmahera-LIRE design review | Review findings, their fixes and the runs that cover them |
| Protocol models | The Murphi models of the retry protocol and the replay pipeline |
| Runs | The run table and a record of each run that decided something |
| Release 1.0 notes (candidate) | The release candidate of `port-route-9` and `top-route-12`, on the RTL before 844cc87: its runs, figures and known misses; there is no candidate of the present RTL |
| Sign-off timing by mode and corner | Setup and hold of both levels in both modes at SS, TT and FF, written by `scripts/timing_table.py` from the sign-off reports |
| Port budgets in place | The per-instance table of requirements 2 and 3 at SS, TT and FF, with the transmit window's parts, the register, fabric and partition budgets and every clock tree, written by `scripts/flat_timing.tcl` from `top-route-15b` and `port-route-10` |
| Port margins in place | How far each placed port's forwarded clocks, the board and the chip may move before a budget fails, written by `scripts/port_margins.tcl` from the same runs |
| lire_top pins and outline | The top's pins by edge and bus, its partitions and supply straps, written by `scripts/chip_pins.tcl` from `top-route-11` |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), Yosys with `read_slang`, OpenROAD and its `sta`,
KLayout with its Python module (`$PYTHON_EXE`, for the GDS merge and the layout pictures), Verilator 5,
Icarus Verilog, Python 3, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs the Debian
package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run` |
| `make layout-lire_port`, `make layout-lire_top` | One level from synthesis to GDS |
| `make place-lire_port`, `make place-lire_top` | Synthesis through the early global route of one level |
| `make -k signoff` | Both levels to GDS, the sign-off command on each, and the checks below |
| `make xcheck`, `make scan-shift`, `make flat-timing`, `make targets`, `make reset-skew` | The project's own checks (see below) |
| `make bench-long` | The top's bench on runs too long for the sign-off's twelve: a held frame, and held frames with copies queued behind them, waiting behind about 33,000 later live frames |
| `make chip-pins`, `make floorplan-images` | The top's pin document, and pictures of each level's placement, clock tree and global route in `runs/img/` |
| `make model` | Both Murphi models |
| `make handoff` | The integration views of both levels in `build/handoff/` with their manifest (see *Integration notes*), and the sign-off timing table |
| `make timing-table` | The sign-off timing table alone |
| `make replay-budget` | The workload run with counters of where the replay buffer's bank cycles go (`REPLAY_ARGS` adds plusargs, such as `+seed=24 +rx_ppm=200`) |
| `make replay-sweep` | The workload run on seeds 1 to 24 at receive clock offsets across +/-200 ppm and four phases, failing on any run under 3.5 accesses per cycle |

Each stage saves a database under `build/LEVEL/` and runs again only when
the content of its inputs changes, the tools' versions included. Each stage
runs on the thread count that its section of `flow/LEVEL/settings.tcl`
gives, or on four. The route stage is two: global routing with its repairs
(`route_placed.odb`), then detailed routing, so that a build stopped during
detailed routing starts there again. `TOP_VIEWS=early` builds a trial of
the top up to its route stage's repairs on the partition's early views,
written from the partition's tree into `build/lire_port/early/`: its database keeps the early abstract's obstructions,
which sign-off's macro check fails (`top-route-19`), so the top for
sign-off is built on the routed partition's views.

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on
the top and the coverage check on the partition, the partition's flow
through global placement with its constraint, macro and supply checks, the
floorplan check and its failing case, `signoff run --early` on both levels,
the four-state reset check with its failing case, and the reset skew check.
`make bench-long` (about ten minutes, most of it the Verilator build) runs in
`make signoff` only.

### Own checks

The sign-off command is the judge. These scripts cover what it does not
measure, and each is seen to fail on a bad input kept in `tests/cases/`
(`make check-floorplan-fails`, `xcheck-fails`, `scan-shift-fails`,
`flat-timing-fails`, `port-margins-fails`, `targets-fails`, `model-check-fails`,
`spares-fails`, `timing-table-fails`).

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, routing layers |
| `scripts/xcheck.py` | four-state Icarus simulation of each level's netlist: no control output unknown after reset |
| `scripts/scan_shift.py` | a random pattern shifted through every chain of the routed netlists |
| `scripts/flat_timing.tcl` | flat timing of the four partitions in the top: the per-instance port budget table |
| `scripts/port_margins.tcl` | the margins of each placed port's source-synchronous interfaces and the outside budgets, each confirmed by timing the moved design |
| `scripts/targets.tcl` | starting utilization and SLVT share |
| `scripts/reset_skew_places.py`, `tb/lire_reset_skew_tb.sv` | every place where `core_rst_n` enters a `core_clk` reset synchronizer, found in the RTL; with the pin's rise delayed by one core cycle at each place in turn, every port's `READ_STAMP` must agree with the top's `TIME`. It failed at all five places of 9621484 |
| `scripts/model_check.tcl` | the top's timing model against flat timing of the same database, port by port at each corner |
| `scripts/spare_cells.tcl` | the spare-cell list of each level, which must not be empty |

Four scripts are analyses for the run records, not checks:
`scripts/route_detours.py` lists the two-pin nets whose routed wire is
several times their half perimeter, `scripts/clock_pin_whatif.tcl`
reads one clock pin's slew with its leaf buffer and that buffer's parent
swapped to SLVT, `scripts/tree_endpoint.tcl` reads one endpoint's setup
and its cell's clock arrival on a tree-stage database, and
`scripts/gds_digest.py` gives a GDS file's digest with its dates masked, to
compare two builds.

## What is open

`signoff/pending` lists every check that does not pass, with its figure.
The sign-offs of the present layouts are `port-route-10` (partition,
SIGNOFF OPEN on its die-area goal) and `top-route-15b` (top, SIGNOFF OPEN
on clock-pin slew, signal slew, the partition's verdict and the die-area
goal). The layout of
`top-route-15b` is `top-route-15`'s route with flavour swaps only, so its
flat timing of the core reset, its router markers and its clock targets
below are those of the same wires.

- `top-route-19` is the top built by this flow's tree and route stages
  (af5fa28, 8aa28cc) up to the route stage's repairs on the partition's
  early views, from an empty folder: a trial, whose sign-off fails the
  macro check because its database keeps the early abstract's obstructions.
  Its detailed route ended with 2 end-of-line keep-out markers on M4 beside
  `g_manager[1]`'s descriptor memory, and the ECO's functional hold on the
  flow's extraction read -1.3 ps at SS and -5.6 ps at FF (sign-off's slack
  check passed its 42 items). No top built on the routed partition's views by
  the present flow has been routed.

- The core reset release is a timed path from the top's synchronizer to
  the four partitions' `core_reset_n` pins. The tree stage sizes its chains
  and buffers each pin whose driver is far from it
  (`flow/lire_top/cts/reset_drivers.tcl`, design review C27); flat timing
  of `top-route-15b` meets it at every corner, with +7.4 ps at `u_port0` at
  SS the least margin. The partition's timing model keeps one arc per pin
  at the constraints' slew, so the top's sign-off reads this path at the
  model's value, and only flat timing reads it at the pins' real slew.
- Router markers: the route of `top-route-15` ends with none. The wire
  patch step (`flow/eco_patch.py`, its list `flow/lire_top/wire_patches.json`)
  stays in the tree outside the build: its list fits `top-route-14`'s
  route, where it cleared two end-of-line keep-out markers on M4 beside a
  descriptor memory, and it runs at 032a627 (design review C28).
- Shift hold at the data pins behind input ports is mended by the ECO step
  `flow/eco_shift_inputs.tcl` (cab43a6), whose swaps the functional step
  keeps only where functional setup through the cell stays at its margin;
  `top-route-15b` reads +2.9 ps at FF at worst.
- Clock-pin slew: 67.8 ps at TT at `g_bank[0].u_bank/out_data[187]` in
  `top-route-15b`. The tree stage's leaf split, whose median cuts keep
  parts of three registers or more, left it with two registers 47 um east
  of it; the leaf buffer and its parent in SLVT would read 65.7 and
  65.6 ps, so no flavour swap mends it (design review C30). The tree stage
  now cuts at the widest gap, centres moved and split leaf buffers on their
  registers' box, moves a buffer whose furthest register is over 25 um
  away, and moves a register over 25 um from its buffer to the nearest
  leaf of its tree and depth (01e6cb1). On the trial `top-trial-18` the
  furthest register of any leaf fell from 42.8 to 30.3 um. On the tree of
  `top-route-18` this very register still stands about 31 um from its
  buffer, with one other register 47 um east and no leaf of its depth
  within 25 um, since legalisation moved the buffer out of the memory row.
  On the routed trial `top-route-19`, whose tree adds the leaf-reach step
  (af5fa28), an `sta` session on the flow's extraction at TT read 65.4 ps
  at `u_crossbar/insert_data[140]`, six of `u_crossbar`'s `insert_data`
  registers over 60 ps (its sign-off read the same), where the tree stage's estimate read 40.7 ps at
  worst; why that leaf slows after routing is not traced.
- Signal slew at the top: 92 pins over 0.32 ns at SS, 76 at TT and 68 at
  FF in `top-route-15b`, worst 0.612 ns. The worst nets are router detours:
  of the 15 most detoured two-pin nets, 10 end inside the 10 um channel
  between `g_bank[2]`'s first two memories, where the route stage put hold
  buffers and repeaters whose drivers stand south of the memory row, and
  the worst, 47.8 um of half perimeter, is routed over 328.9 um
  (`scripts/route_detours.py`, design review C29). The ECO's SLVT swaps
  reach no further than a driver's flavour, and an ECO that adds or resizes
  cells routes every net again (C19). A trial that blocked those channels
  for every standard cell (`channel-trial-17`) made the memory inputs' hold
  far worse (-13,306 ps in total against -3,750) and its hold repair did
  not finish in 100 minutes. The route stage of the top now repairs slew
  and capacitance again after its hold repair and legalisation, then hold
  again (a65af69, `route_slew_after_hold`), then setup once more
  (8aa28cc, `route_setup_after_hold`). The sign-off of `top-route-19`, the
  first route with both steps, read 7 pins over at SS, 4 at TT and none at
  FF, worst 0.352 ns at `u_crossbar/_17688_/A2`, with setup met at every
  corner; that layout is a trial on the partition's early views and not
  for sign-off (below). A wider memory-pair channel in the floorplan, or a
  partial blockage, is the next step for the pins left. The route
  stage's hold repair of `top-route-15` stopped at +18.7 ps, 6.3 ps under
  its margin, after 258 buffers; why was not traced.
- Clock targets, flat at SS (`top-route-15b`): core_clk insertion 710.2 ps against 595 with 172.2 ps of skew, the partitions' registers at 596.2 to 612.6 ps, and fab_clk 503.2 ps with 80.7 ps of skew against 80. The partition's
  tree is padded to 250 ps from its pin and the top's trunks are balanced to
  the four partition pins one delay buffer at a time, at the tree stage's
  estimate, where the top's registers averaged 605.1 ps; flat after
  routing the latest of them reads 710.2 ps, and its leaves spread (design
  review C15, C24). A shorter trunk
  to the partitions and a bound on the top's leaf spread are the next steps.
  Flat timing of `top-route-19` read fab_clk at 480.5 ps with 57.1 ps of
  skew (met) and core_clk at 722.7 ps with 187.0 ps of skew, the latest
  register the top's own `g_manager[1].u_manager/frame_word[0]` behind
  `delaybuf_61_core_clk`, whose 2,021 registers average 655.9 ps against
  613.4 ps on the other branch of the top's tree (`scripts/clock_spread.tcl`).
  Its fab_clk skew meets by the direction of the balance only: the branch
  fed over 281.3 um through three buffers, on wires with no non-default
  rule, came out 46 ps later than the tree stage's estimate, the branch of
  seven delay buffers 10 ps earlier. The first delay buffer at a
  partition's clock pin overshoots the top's mean by up to 23.2 ps
  (`u_port3`); taking such a buffer out again lowered the latest
  partition's mean on the estimate from 622.5 to 617.0 ps in a scratch
  trial, not in the flow.
- tx_fclk centring: met at every instance and corner in `top-route-15b`, from -8.6 to +3.0 ps, the least margin 1.4 ps at `u_port2` at FF; `top-route-19` read -10.5 ps at `u_port2` at FF, a miss. Nothing in the flow aims at the centre,
  and flavour trims of a port's port buffers move the offset at SS about
  three times as far as at FF (design review C25).
- Die area: the insert buffer of two frames took the partition to 39,755
  synthesized cells. Its 58% outline is 130 x 107.73 um (14,005 um2) and
  the top's 52% outline 560 x 298.35 um (167,076 um2), against die-area
  goals of 12,220 and 153,100 um2 that were set for the RTL before the
  insert buffer held two frames. Both goals read as misses until they are
  revised, and the top's levels check reads OPEN while the partition does.
- Size: about 198,300 synthesized cells, about 74% more than planned, with
  `RULE_COUNT` at 4, the least the requirements accept.
- Spare cells are placed at both levels but none has been used in a
  metal-only change here.
- Repeatability: two builds of f44d68b in two folders gave byte-equal files
  at every stage of both levels up to the route stage. The top's ECO, final
  and GDS stages of `top-route-15b` were built a second time from its route
  database in another folder at f1f569d: the databases, DEF and netlist
  came out byte-equal, the SPEF equal but for its date line, and the GDS
  equal with its structure dates masked (`scripts/gds_digest.py`). The
  partition was built a second time from an empty folder at 5ef3b80 on a
  new machine (the route stage's new step is off for the partition): its
  detailed route read
  21,822 violations after the first pass as in `port-route-10`, and its
  sign-off gave the 18 recorded figures again. The top's route stage of
  `top-route-15` ran in one build only.
- The hand-off views of `top-route-15b` and `port-route-10` were made by
  `make -j3 handoff` at f1f569d (39 files; 504 and 522 spare cells listed),
  and the top's timing model agrees with flat timing of the same database
  within 0.24 ps at 6,786 port checks at each corner. The
  model's arcs are single values at the constraints' loads and slews, and
  the partition's views, from `write_timing_model`, keep one arc per pin,
  the latest path; flat timing (`make flat-timing`) is what times the
  partitions' pins at their real slew.
- ECOs after routing take swaps between the flavours of one layout only: a
  detailed route on the routed top routes every net again whatever the ECO
  touched (design review C19), about two hours at the top.
- Static drop at the top: `top-route-15b` reads 1.86% at worst, on VSS at `u_port3` (1.82% on VDD at a descriptor memory). The register files carry 6.85 mW
  each in sign-off, their kit view's own 5.85 mW with the specification's
  1.0 mW added by the locked `macro_mw`.
- Replay throughput meets 3.5 over the sweep with a margin of 0.057 at
  worst. The protocol model of the replay pipeline (`model/replay.m`) has
  the two staged reads per bank, but with its two ports and short frames it
  never fills the second one, so only the bench sweep exercises it. The
  model's sent count stops as the RTL's does, at a scale of 32 counts, and
  it cannot reach the design-scale wait of design review T4, because it
  assumes the FIFO always has room for a gap; `make bench-long` covers that
  wait at design scale.
- Four mutants survive in the top's draw (`make ci` on f3e3c4a):
  `ack_ahead[8]` in the retry window is redundant when the acknowledgement
  equals the next sequence number, the descriptor register file's write
  enable stuck at 1 writes only free slots while at most 62 descriptors are
  held, a counter's bit 27 needs 2^27 events, and bit 2 of the rule
  engine's count of live frames since the last store, inverted at its
  adder's input, changes nothing that is read: the count then visits each
  group of eight values once in another order, and bit 8, the only bit
  read, rises after exactly 256 frames. An exhaustive search of both
  counters from zero over all their inputs (257 state pairs) found no
  difference in bit 8; sign-off's own proof did not finish in its time.
  Both bars pass.
- `make ci` passed on a clean clone of 5ef3b80 with an empty HOME in
  1,809 s (and of f3e3c4a in 2,221 s), against the 20 minutes it aims at;
  most of it is the top's mutants, coverage and bench builds. The
  partition's draw and gate-level runs come from its sign-off at 5ef3b80,
  which ran them with the `resets` run that reads every rule field after
  the core reset. `make flat-timing-fails` passed at e67b09e.

## RTL freeze

The RTL was frozen at 92ffb30. It has changed since only for a report, a
review or a failing test, each change with its reason in its commit; the
last commit that changed `rtl/` is 4a7763a. A further RTL change needs such
a reason, written in its commit.
