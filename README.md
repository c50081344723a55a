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

![Top after routing](runs/img/lire_top_routed_12.png)

**The design is not signed off.** The RTL changed at 844cc87 (five faults
mended) and 4a7763a (two staged reads per replay bank), and both levels were
laid out again. The partition is `port-route-10`, built from an empty
folder in a clean clone of 844cc87: SIGNOFF OPEN on its die-area goal alone,
with setup +30.2 ps at SS and hold met in both modes at every corner. The
top is `top-route-14` on that partition: **SIGNOFF OPEN** with 25 checks
passing, slack among them (setup +7.5 ps at SS, hold met in both modes at
every corner) and clock-pin slew met, and open on signal slew (10 pins over
at SS), the partition's verdict and the die-area goal. Its ECO gained two
steps on the way: a wire patch for two router markers beside a descriptor
memory, and a launch-clock swap for the core reset path to the partitions
(design review C27, C28). Flat timing of the same databases reads that core
reset path into `u_port3` and `u_port0` at -18.4 and -14.7 ps at SS, which
the partition's timing model does not show, so the layout of the core reset
mend is not closed. Release 1.0 is not made. Rows that name
`clean-signoff-2` or an earlier run describe the RTL before 844cc87.

The flow at 57bf7d6 builds `top-route-15`, the same top with the core reset
chains to the partitions sized and buffered at each pin at the tree stage
(`flow/lire_top/cts/reset_drivers.tcl`), and without the wire patch, since
its route leaves no router marker. On the flow's extraction its ECO ends at
+28.5 ps of setup at SS, but with 97 signal pins over the slew limit and a
shift hold of -5.2 ps at fabric input registers (`runs/top-route-15.rst`).
Its sign-off and flat timing were not read when this was written, so the
figures below are still `top-route-14`'s.

## Targets and measured results

Figures are from the runs named, with the commit each was made on. Sign-off
figures are the sign-off command's, at SS (0.63 V, 100 C) unless a corner is
named, with extracted parasitics, 5% OCV derate and the locked uncertainties.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Fixed latency of an unimpaired word | at most 10 cycles, spread 0 | 10 cycles, spread 0 | bench `workload`, 92ffb30 |
| Replay buffer throughput | at least 3.5 accesses per cycle on every seed, within +/-200 ppm | 3.557 worst of 576 workload runs, mean 3.596, none under 3.5 (seed 1 at +200 ppm on every port); the sign-off run 3.601. One staged read per bank read 3.459 at worst, with 212 runs under 3.5 | `make replay-sweep`, 4a7763a |
| Bench runs | all pass | 12 of 12 pass (13.6 s of simulation); gate-level runs 24 of 24 on the partition's netlists | `make ci` on ade45a5; partition sign-off of `port-route-10` |
| Line and branch coverage | 90% each | 99.9% and 99.7% (partition), 99.9% and 99.8% (top) | `port-route-10` sign-off; `make ci` on ade45a5 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 (top draw); 28 of 30, 17 of 20 (partition draw) | `make ci` on ade45a5; `port-route-10` sign-off |
| Protocol models | no error, no deadlock | pass (retry 3.5 M states; replay 4.1 M and 0.66 M states in two cut-down runs, with two staged reads per bank, the slot start's wait behind gap words and the sent count's stop; the second staged read is never filled in these runs, so the throughput sweep is what exercises it) | `make model` on three threads, ade45a5 |
| Partition setup at placement, ideal clocks | WNS no worse than -47 ps | 0 ps (worst +11.1 ps) | lead placement, 92ffb30 |
| Top setup at placement, ideal clocks | WNS no worse than -47 ps | -0.09 ps, TNS -0.19 ps | `top-place-3`, 7b8680b |
| Partition setup, func | 0 ps | +30.2 ps at SS, +102.0 ps TT, +107.4 ps FF (`clean-signoff-2`: +31.3 ps at SS) | `port-route-10` sign-off, 844cc87 |
| Partition hold, func | 0 ps | +26.5 ps SS, +16.1 ps TT, +5.6 ps FF (`clean-signoff-2`: +13.5, +11.0 and +4.0 ps) | `port-route-10` sign-off |
| Partition hold, shift | 0 ps | +15.5 ps SS, +16.1 ps TT, +7.7 ps FF (`clean-signoff-2`: +10.9, +9.6 and +6.9 ps) | `port-route-10` sign-off |
| Partition clock slew | 60 ps | 57.6 ps at TT (`clean-signoff-2`: 53.6 ps) | `port-route-10` sign-off |
| Partition signal slew | 320 ps | 0 pins over, worst 281 ps at SS (`port-route-4`: 5 pins at 331 ps) | `port-route-10` sign-off |
| Partition routing, DRC, LVS, antennas | clean | 0 router violations, 0 DRC markers outside the stock rules, LVS clean, no antenna rules in the kit | `port-route-10` sign-off |
| Partition static IR drop | 1.0% | 0.27% VDD | `port-route-10` sign-off |
| Partition power | | 23.78 mW on the workload (23.45 mW in `clean-signoff-2`) | `port-route-10` sign-off |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (25 checks pass; the die-area goal pending); run with `--record`, so the record check wrote the figures and compared none | `port-route-10` (`clean-signoff-2` the same, its record check passing) |
| Top detailed route | 0 violations | 0 after the ECO's wire patch; the router left 2 end-of-line keep-out markers on M4 after 20 passes on twelve threads (route stage 13,744 s with global route and 85 minutes of hold repair, peak 35.7 GB); `clean-signoff-2`: 0 | `top-route-14` sign-off |
| Top setup, func | 0 ps | +7.5 ps at SS, +116.3 ps TT, +114.7 ps FF, the worst the core reset into the partitions (before the launch-clock swap -5.4 ps; `clean-signoff-2`: +23.4 ps at SS) | `top-route-14` sign-off |
| Top output setup, func | 0 ps | met at SS, TT and FF (`top-route-9`: -32.5 ps at fab_out[79]) | `top-route-14` sign-off |
| Top hold, func | 0 ps | +28.5 ps SS, +18.7 ps TT, +6.1 ps FF (`clean-signoff-2`: +36.2, +25.3 and +5.7 ps; `clean-signoff-1`: -12.2 ps at FF) | `top-route-14` sign-off |
| Top hold, shift | 0 ps | +14.1 ps SS, +9.0 ps TT, +3.7 ps FF (`clean-signoff-2`: +21.1, +15.0 and +5.7 ps; `clean-signoff-1`: -27.5 ps at FF) | `top-route-14` sign-off |
| Top tap distance | 30 um | met | `top-route-14` sign-off |
| Top static IR drop | 2.0% | 1.86% (`clean-signoff-2`: 1.84%) | `top-route-14` sign-off |
| Top clock-pin slew | 60 ps at TT | 53.1 ps, met (`clean-signoff-2`: 70.1 ps at two spare flops of one leaf, which the tree stage now cuts); port skew met for core_clk and fab_clk | `top-route-14` sign-off |
| Top signal slew | 320 ps | **10 pins over at SS, 3 at TT, 10 at FF, worst 0.407 ns, missed** (`clean-signoff-2`: 8, 4 and 4, worst 0.462 ns) | `top-route-14` sign-off |
| Top DRC, LVS, routing | clean | drc, lvs and routing checks pass, 0 router markers after the wire patch | `top-route-14` sign-off |
| Top power | | 262.0 mW on the workload at TT (`clean-signoff-2`: 259.1 mW) | `top-route-14` sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (25 checks pass, slack and clocks among them; open: signal slew, levels, the die-area goal); run with `--record`, so the record check wrote the figures and compared none. The same layout before the two new ECO steps read FAIL on setup (-5.36 ps at SS) | `top-route-14` |
| Top timing model | within 10 ps of flat timing | within 2.88 ps at 6,786 port checks at each of SS, TT and FF, the worst the hold check of `s_axi_araddr[5]` at FF; 0.44 ps or less on the setup checks at every corner and on the hold checks at SS and TT (`top-route-11`: 0.28 ps); the rise at FF was not traced | `make handoff`, `top-route-12` with `port-route-9` |
| Scan shift | every chain | partition 8 chains of 13,782 flops (`port-route-9`), top 40 chains of 64,664 flops (`top-route-14`), pass (`scripts/scan_shift.py`) | `make scan-shift` |
| rx_fclk insertion and spread, flat | 350 ps, 80 ps | 269.0 to 271.5 ps, spread 8.1 ps at each instance at SS (`clean-signoff-2`: 275.1 to 277.9 ps, 10.1 ps) | `make flat-timing`, `top-route-14` |
| Receive budgets in place (req. 2) | setup and hold met | setup +291.3 ps SS, hold +54.3 ps SS and +51.2 ps FF or more at each instance | same |
| Transmit window (req. 3) | 80 ps | 62.1 to 62.8 ps at SS (`clean-signoff-2`: 61.3 to 62.3 ps) | `make flat-timing`, `top-route-14` |
| tx_fclk from the eye centre | +/-10 ps (specification) | -2.3 to +2.3 ps at SS, -7.0 to -5.4 ps TT, -9.9 to -6.3 ps FF: met, `u_port1` and `u_port2` with 0.1 ps to spare at FF, which nothing in the flow holds (`clean-signoff-2`: -9.8 ps at FF) | `make flat-timing`, `top-route-14` |
| core_clk insertion and skew (flat) | 595 ps, 100 ps | **702.8 ps and 171.0 ps at SS, missed** (`clean-signoff-2`: 705.8 and 183.6 ps); inside the partitions 584.5 to 597.0 ps with 49.2 ps skew, `u_port3` 2 ps over 595 ps; TT 531.8 and 140.8 ps, FF 439.0 and 128.7 ps | `make flat-timing`, `top-route-14` |
| fab_clk insertion and skew | 350 ps, 80 ps | **490.0 ps at SS, missed**, skew 64.6 ps met (`clean-signoff-2`: 463.7 and 25.7 ps); TT 385.4 and 69.4 ps, FF 324.4 and 72.0 ps | `make flat-timing`, `top-route-14` |
| Receive and transmit budgets at TT and FF | met | met at every instance (rx setup +370.8 ps TT, rx hold +48.8 ps FF or more) | `make flat-timing` at SS, TT and FF, `top-route-14` |
| Partition north crossings in place | 0 ps | **setup -18.4 ps at `u_port3` and -14.7 ps at `u_port0` at SS, missed**, both the core reset from the top's synchronizer (`core_reset_n`), through BUFx2 repair buffers at 124 ps of slew; the other ports +54.2 ps or more. Hold +27.3 ps SS, +18.9 ps TT, +9.2 ps FF or more; TT and FF setup +182.4 ps or more | `make flat-timing`, `top-route-14` |
| AXI4-Lite and fabric ports in place | 0 ps | met: fab_out setup +118.2 ps at SS, AXI4-Lite input hold +42.5 ps at FF, fabric input hold +73.1 ps at FF | same |
| Starting utilization | 58% and 52% | 58.1% and 52.2% (final 64.7% and 54.0%) | `make targets`, `top-route-14` with `port-route-10` |
| SLVT share | at most 25% | 0.8% (partition), 0.6% (top), 0.7% overall of 267,082 cells | `make targets`, `top-route-14` with `port-route-10` |
| Reset to known control outputs (four-state) | no X | partition 15 and top 25 control outputs known | `make xcheck`, on the synthesized netlists of both levels, unchanged since `top-route-11` and `port-route-9` |
| Top global route overflow | 0 | 0 at placement (`top-route-1`); 1,252 after the first tree (`top-route-2`); 0 after the tree and repair with a 10% reserve on M6 and M7 (`top-route-3`, `top-route-4`); 60 with leaf buffers on the tree, then 0 with 5% on M6 and 20 iterations (`top-route-6`); 0 with M7 straps at twice the density (`top-route-7`); 0 on the present outline (`top-route-9`, `top-route-10`, `top-route-11` after 9 extra iterations, `top-route-12` after 10) | see records |
| Rebuild from a clean checkout | `make signoff` reproduces the figures | a second build of f44d68b in another folder gave byte-equal files at every stage of both levels up to the route stage; route, ECO and final were run once, so the README's figures are one build's (`clean-signoff-1` on 181350e did not reproduce `top-route-12`) | `clean-signoff-2`, f44d68b |
| Size | about 114,000 cells | **about 198,300 synthesized** (4 x 39,755 + 39,232) and **267,751 placed** (4 x 48,821 + 72,467) | `port-route-10`, `top-route-14` sign-off |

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
| Release 1.0 notes (candidate) | What the release candidate is, its runs and figures, and its known misses |
| Sign-off timing by mode and corner | Setup and hold of both levels in both modes at SS, TT and FF, written by `scripts/timing_table.py` from the sign-off reports |
| Port budgets in place | The per-instance table of requirements 2 and 3 at SS, TT and FF, with the transmit window's parts, the register, fabric and partition budgets and every clock tree, written by `scripts/flat_timing.tcl` from `top-route-11` and `port-route-9` |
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
gives, or on four. `PORT_VIEW_STAGE=post_cts` writes the
partition's timing views from its tree, so that the top can start while the
partition routes.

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
| `scripts/timing_table.py` | every mode and corner present in the sign-off reports, read into the timing table |

## What is open

`signoff/pending` lists every check that does not pass, with its figure.
The last sign-offs are `port-route-10` (partition, SIGNOFF OPEN on its
die-area goal) and `top-route-14` (top, SIGNOFF OPEN on signal slew, the
partition's verdict and its die-area goal), both on the present RTL.

- The core reset release (the mend of fault 5) is a timed path from the
  top's synchronizer to the four partitions' `core_reset_n` pins. The top's
  sign-off passes it on the partition's timing model, at +7.5 ps at SS after
  the functional ECO gave the launch register's clock leaf SLVT (design
  review C27). Flat timing of the same databases reads -18.4 ps at
  `u_port3` and -14.7 ps at `u_port0` at SS: the pins are driven through
  BUFx2 repair buffers at 124 ps of slew, and the model's arc holds one
  value at the constraints' slew. A reset buffer tree built for the
  partition pins at the tree stage, which needs a new route of the top, is
  the next step.
- Router markers: the top's route left two end-of-line keep-out markers on
  M4 at unused pins of a descriptor memory after 20 passes. The ECO's wire
  patch step, run from caaa8a6 on, clears them (C28). Its list
  (`flow/lire_top/wire_patches.json`) fits `top-route-14`'s route only, so a
  build whose route differs stops at that step and needs a list of its own.

- Repeatability: `clean-signoff-1` (181350e) parted from `port-route-9` at
  the partition's repair stage. The cause was `optimize_mirroring`, which
  gave different databases from run to run on one input, on one thread too;
  it is out of the flow, and a sort of object handles in the partition's
  launch-clock step now sorts by name (design review C10). Two builds of
  f44d68b in two folders then gave byte-equal files at every stage of both
  levels up to the route stage. Route, ECO and final ran in one build only,
  so a second whole `make signoff` of one commit, compared figure by
  figure, is still to be run. The top's hold misses of `clean-signoff-1`
  were traced and fixed at their causes in the flow (C26): a hold margin at
  the memories' clock pins in the route stage's repair, shift constraints
  read again with scan_en free, and scan_clk's nets to the clock selects
  routed as clock nets; `clean-signoff-2` meets hold in both modes at every
  corner.
- Clock-pin slew at the top is met in `top-route-14` (53.1 ps at TT): the
  tree stage cut the three leaves of spare flops that the leaf split of C24
  had left whole (`clean-signoff-2`: 70.1 ps at one of them).
- Signal slew: 10 pins over at SS, 3 at TT and 10 at FF in `top-route-14`,
  worst 0.407 ns at a scan input in `u_axi_slave` at SS. At FF most are
  scan_en's fanout at flop SE pins, which case analysis hides from the
  repairs, so scan_en still needs a buffer tree of its own. The fab_clk
  branch inputs of `clean-signoff-2` are no longer among them. Before: 8
  pins over at SS, 4 at TT and 4 at FF in `clean-signoff-2`,
  worst 0.462 ns at the inputs of one fab_clk branch's level-1 buffers, fed
  over a 280 um wire since the tree stage moved the branch's root buffer to
  the select when it merged the tree builder's clone of it back; the other
  six are single pins, one of them a clock gate's test enable on scan_en.
  The tree stage now leaves the root at its level-1 buffers and feeds it
  from the select through a repeater every 100 um (`top-route-14`: 281.0 um
  through three buffers, `FLW-0058`). Earlier: 27 pins over at SS, 8 at TT and 5 at FF, worst 0.444 ns in
  `top-route-12` (13, 2 and 1 in `top-route-11`). `top-route-12` tried a wire limit of 150 um in
  the tree stage's repair (design review C22); the misses sit on nets of 63
  to 150 um from weak drivers (BUFx2 and BUFx3 repair buffers, flop
  outputs, small inverters) and on the limit's own repeater nets, so the
  limit does not reach the cause and should come out again. Those drivers
  need a stronger cell at global route, or buffers after routing, which an
  ECO on the routed top cannot add without routing every net again (C19).
  In a what-if on `top-route-12`'s routed netlist (`eco-trial-13`), 13 of
  the 15 drivers one to three sizes larger bring 21 of the 27 pins under
  the limit; the other six hang on two OA21x2 nets, the largest OA21 of the
  kit. An ECO route with the guides of every untouched net cleared took
  track assignment down to the touched nets, but its first pass still
  walked the whole die. Before routing the estimate does not single the
  nets out (9,632 nets of 60 um or more at the tree stage).
- tx_fclk centring met +/-10 ps at every instance and corner in
  `top-route-14`, with `u_port1` and `u_port2` at -9.9 ps at FF, a margin
  that nothing in the flow holds (`clean-signoff-2`: -9.8 ps; `top-route-12`:
  -10.6 ps, a miss). Flavour trims of
  `u_port1`'s 273 port buffers, timed flat (`tx-trim-1`), move the offset at
  SS about three times as far as at FF (C25).
- Clock targets, flat at SS: core_clk insertion 702.8 ps against 595 with
  171.0 ps of skew in `top-route-14` (`top-route-12`: 707.3 and 217.6 ps;
  `top-route-11`: 641.9 and 150.2 ps), fab_clk 490.0 ps with 64.6 ps of
  skew (`top-route-12`: 462.6 ps). Why fab_clk rose with the repeaters on
  its far branch was not traced. In `top-route-12` the leaf split that met
  clock-pin slew (C21) also
  turned three core_clk leaves of two registers 71 um apart into leaves of
  one register each, two of them on the level-4 net that already carried
  the latest leaves: those registers read 678.8 to 707.3 ps. A split that
  keeps three registers to a part took the top's latest register from 693.0
  to 671.7 ps on the tree stage's estimate (`tree-trial-13`, C24), and it
  is in the flow since `clean-signoff-2`. The spread of the top's own tree was there at the tree stage
  already (C15).
- The north output hold that flat timing missed at `u_port3` in
  `top-route-11` is met: the flow's stages after the tree give the
  partitions' arcs an early derate of 0.89 against the design's 0.95 (C23),
  a flow margin that sign-off does not read, for the view's one arc per
  output, which takes the latest path.

- Replay throughput meets 3.5 over the sweep with a margin of 0.057 at
  worst. The protocol model of the replay pipeline (`model/replay.m`) has
  the two staged reads per bank since ade45a5, but with its two ports and
  short frames it never fills the second one, so only the bench sweep
  exercises it. The model's sent count stops as the RTL's does, at a scale
  of 32 counts, and it cannot reach the design-scale wait of design review
  T4, because it assumes the FIFO always has room for a gap.
- Outlines: the insert buffer of two frames took the partition to 39,676
  synthesized cells. Its 58% outline is 130 x 107.73 um (14,005 um2) and
  the top's 52% outline 560 x 298.35 um (167,076 um2), against die-area
  goals of 12,220 and 153,100 um2 that were set for the RTL before this
  change. Both goals read as misses until they are revised.
- Clock targets: the partition's tree is padded to 250 ps from its pin and
  the top's trunks are balanced to the four partition pins, one delay
  buffer at a time. Flat at SS (`top-route-14`), core_clk insertion is
  702.8 ps against 595 with 171.0 ps of skew, and fab_clk 490.0 ps with
  64.6 ps of skew. Attempts on record:
  `clock-tree-1` to `clock-tree-4`, the stepped balance with the branch
  balance of `top-route-10`, the port-register balance by swaps after
  routing of `top-route-11`, and the leaf split of `top-route-12`, which
  met clock-pin slew and raised the spread. Bounding the top's own leaf
  spread at the tree stage is next.
- Static drop at the top: the register files carry 6.85 mW each in
  sign-off, their kit view's own 5.85 mW with the specification's 1.0 mW
  added by the locked `macro_mw`. `top-route-14` reads 1.86% at worst;
  `top-route-12` read 1.79% on VDD, worst
  at a register file, and 1.84% on VSS, as `top-route-11` did
  (`top-route-9`: 2.0009% at a clock leaf buffer that now stands
  elsewhere).
- The top's hand-off model is an early and a late Liberty for each corner,
  written from flat timing of both levels with the hand-off parasitics
  (`flow/handoff_model.tcl`). On `top-route-12` with `port-route-9` it agrees
  with flat timing within 2.88 ps at 6,786 port checks at each corner, the
  worst at the hold check of `s_axi_araddr[5]` at FF (0.28 ps on
  `top-route-11`); why it rose there was not traced. Its arcs are single values at the constraints' loads and slews.
  The partition's own views come from `write_timing_model`, written now in
  a session of their own before the forwarded clock's measurement (design
  review C18); they keep one arc per output, the latest path.
- ECOs that add cells are not made on the routed databases. A detailed
  route on the routed top routes every net again, whatever the ECO
  touched: with 649 slew buffers in `top-route-10`'s database, the router's
  track assignment and first pass matched the route stage's own (design
  review C19), so such an ECO costs a whole route, about 1.8 hours. The
  earlier ECO routes that stood at hundreds of violations (`port-route-6`,
  `port-route-7`) were such whole routes cut off by the iteration bound.
  Both levels' ECOs therefore take swaps between the flavours of one
  layout: setup, shift hold at scan inputs, and at the top the port
  registers' clock balance (`flow/eco_clock.tcl`, core_clk) and functional
  slew and hold (`flow/eco_func.tcl`).
- The design is about 74% larger than planned (about 198,300 synthesized
  cells on the present RTL; 263,577 placed in `clean-signoff-2`), with
  `RULE_COUNT` at 4, the least the requirements accept.
- Four mutants survive in the top's draw (`make ci` on ade45a5): `ack_ahead[8]` in the retry
  window is redundant when the acknowledgement equals the next sequence
  number, the descriptor register file's write enable stuck at 1 writes only
  free slots while at most 62 descriptors are held, a counter's bit 27
  needs 2^27 events, and bit 2 of the rule engine's count of live frames
  since the last store, inverted at its adder's input, changes nothing that
  is read: the count then visits each group of eight values once in
  another order, and bit 8, the only bit read, rises after exactly 256
  frames. An exhaustive search of both counters from zero over all their
  inputs (257 state pairs) found no difference in bit 8; sign-off's own
  proof did not finish in its time. Both bars pass.
- `make ci` passed on a clean clone of 032a627 with an empty HOME in
  2,088 s, beside the top's port margin runs (2,117 s on ade45a5 beside the
  top's detailed route), against the 20 minutes it aims at; most of it is
  the top's mutants and coverage. The commits after 032a627 change
  documents and pending rows only. `make flat-timing-fails` last passed on 388d902.

## RTL freeze

The RTL was frozen at 92ffb30 and has changed four times since, each for a
report: the crossbar counts each bank's store owner in its own register
(top setup of `top-route-7`, aa6b239), the insert buffer holds two
frames for the replay throughput goal (merged at dfc565d), five faults found
against the interface were mended (844cc87: the order of stored frames when
a gap and a slot insertion meet, the release of a held frame behind more
than 32,768 later live frames, parity errors and the all-zero end word of
frames cut short, and one core reset release for the whole `core_clk`
domain), and the replay manager stages two reads per bank for the
throughput goal over every seed and clock offset (4a7763a, the last commit
that changed `rtl/`). A further RTL change needs a reason from a report, a
review or a failing test, written in its commit.
