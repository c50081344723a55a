# Halmahera-LIRE

Halmahera-LIRE is a four-port link-retry impairment engine in ASAP7 with a
1.0625 GHz core clock. It sits between two pairs of Ultra Ethernet or scale-up
link endpoints on a fabric exerciser test chip and proves their link-level
retry. Every frame passes at a fixed latency of 10 core cycles unless one of
eight programmed rules per port drops, corrupts, duplicates or holds it.
Duplicated and held frames are kept in a shared replay buffer of sixteen
256x128 SRAMs and sent again later.

The design has two levels. Four copies of the hardened partition `lire_port`
sit along the south edge, facing the PHY adapters. The top `lire_top` holds
the replay buffer with its crossbar and bank arbiters, the descriptor
memories, the AXI4-Lite slave and a 512-bit fabric pass-through.

![Partition after routing, M4 and M5](runs/img/lire_port_routed_2.png)

**The design is not signed off.** The partition has been rebuilt by `make`
through clock trees, scan stitching, routing and GDS, and signed off with
three timing misses open (`port-route-2`). The top's clock plan is settled
(`top-route-3`), and its make run routed globally with no overflow but
stopped in detailed routing at the memory pins, whose row stood off the M4
track grid (`top-route-4`). With the row on the grid, the rebuilt top reached
detailed routing with every memory pin accessible (`top-route-5`, run outside
make and unfinished). No routed top exists yet.

## Targets and measured results

Figures are from the runs named, with the commit each was made on. Sign-off
figures are the sign-off command's, at SS (0.63 V, 100 C) unless a corner is
named, with extracted parasitics, 5% OCV derate and the locked uncertainties.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Fixed latency of an unimpaired word | at most 10 cycles, spread 0 | 10 cycles, spread 0 | bench `workload`, 92ffb30 |
| Replay buffer throughput | at least 3.5 accesses per cycle | **2.76, missed** | bench `workload`, 92ffb30 |
| Bench runs | all pass | 12 of 12 pass; gate-level runs 25 of 25 on both partition netlists | sign-off bench and gatesim, `port-route-2` |
| Line and branch coverage | 90% each | 99.9% and 99.7% (partition), 99.9% and 99.8% (top) | sign-off coverage, b5fb78b |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (top draw); 28 of 30, 18 of 20 (partition draw) | sign-off mutants, b5fb78b and `port-route-1` |
| Protocol models | no error, no deadlock | pass (retry 3.5 M states; replay 2.9 M and 0.5 M states in two cut-down runs) | `make model`, 7c09c13 |
| Partition setup at placement, ideal clocks | WNS no worse than -47 ps | 0 ps (worst +11.1 ps) | lead placement, 92ffb30 |
| Top setup at placement, ideal clocks | WNS no worse than -47 ps | -0.09 ps, TNS -0.19 ps | `top-place-3`, 7b8680b |
| Partition setup, func | 0 ps | **-3.8 ps at SS** (1 endpoint), +43.9 TT, +68.5 FF; transmit output **-1.1 ps** at `tx_error` | `port-route-2` |
| Partition hold, func | 0 ps | +26.4 ps SS, +7.4 ps FF | `port-route-2` |
| Partition hold, shift | 0 ps | **-113.7 ps SS** (6 scan inputs) | `port-route-2` |
| Partition clock slew | 60 ps | 44.0 ps at TT | `port-route-2` |
| Partition routing, DRC, LVS, antennas | clean | 0 router violations, 0 DRC markers outside the stock rules, LVS clean, no antenna rules in the kit | `port-route-2` |
| Partition static IR drop | 1.0% | 0.22% (1.55 mV) | `port-route-2` |
| Partition power | | 20.06 mW on the workload | `port-route-2` |
| rx_fclk insertion and spread | 350 ps, 80 ps | partition alone: 258 ps mean arrival; flat figure needs the routed top | `port-route-1` |
| core_clk insertion and skew (flat) | 595 ps, 100 ps | partition alone: 267 ps latency, 166 ps skew counting clock gates; flat figure needs the routed top | `port-route-1` |
| Starting utilization | 58% and 52% | 58.0% and 52.0% | `scripts/targets.tcl`, partition of `port-route-1` and placed top |
| SLVT share | at most 25% | 0.1% (partition), 0.0% (top), 0.1% overall | `scripts/targets.tcl`, same inputs |
| Reset to known control outputs (four-state) | no X | partition 15 and top 25 control outputs known | `make xcheck`, c61ae5f |
| Top global route overflow | 0 | 0 at placement (`top-route-1`); 1,252 after the first tree (`top-route-2`); 0 after the tree and repair with a 10% reserve on M6 and M7 (`top-route-3`, `top-route-4`) | see records |
| Size | about 114,000 cells | **about 174,800 synthesized** (4 x 34,590 + 36,400) | synthesis, 92ffb30 |
| Transmit window, receive budgets in place, flat clock targets, top IR drop | requirements 2, 3 and 7 | not measured: no routed top | |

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
| Port budgets | The per-instance table of requirements 2 and 3, written by `scripts/flat_timing.tcl` (not yet written) |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), Yosys with `read_slang`, OpenROAD and its `sta`,
KLayout with its Python module (`$PYTHON_EXE` for the GDS merge), Verilator 5,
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
| `make xcheck`, `make scan-shift`, `make flat-timing`, `make targets` | The project's own checks (see below) |
| `make model` | Both Murphi models |

Each stage saves a database under `build/LEVEL/` and runs again only when
the content of its inputs changes. `PORT_VIEW_STAGE=post_cts` writes the
partition's timing views from its tree, so that the top can start while the
partition routes.

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on
the top and the coverage check on the partition, the partition's flow
through global placement with its constraint, macro and supply checks, the
floorplan check and its failing case, `signoff run --early` on both levels,
and the four-state reset check with its failing case.

### Own checks

The sign-off command is the judge. These scripts cover what it does not
measure, and each is seen to fail on a bad input kept in `tests/cases/`
(`make check-floorplan-fails`, `xcheck-fails`, `scan-shift-fails`,
`flat-timing-fails`, `targets-fails`).

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, routing layers |
| `scripts/xcheck.py` | four-state Icarus simulation of each level's netlist: no control output unknown after reset |
| `scripts/scan_shift.py` | a random pattern shifted through every chain of the routed netlists |
| `scripts/flat_timing.tcl` | flat timing of the four partitions in the top: the per-instance port budget table |
| `scripts/targets.tcl` | starting utilization and SLVT share |

## What is open

`signoff/pending` lists every check that does not pass, with its figure.

- Partition, from `port-route-2`: setup -3.8 ps at one endpoint of the
  register read mux, transmit output setup -1.1 ps at `tx_error`, and shift
  hold -113.7 ps from six scan inputs. The flow's shift-mode repair held
  `scan_en` at 1, and OpenSTA passes no clock edge through an ICG whose test
  enable is held at 1, so the gated first flops of those chains went
  untimed there. The repair leaves `scan_en` free since 25b2270; the
  partition has not been rerun with it.
- Top: the make run `top-route-4` stopped in detailed routing with
  `DRT-0255` at the memories' pins. Every memory pin lay 6 nm off its M4
  track, because the memory row stood at 186.57 um. The row now stands at
  185.76 um, a multiple of 48 nm. Repair at global route also took about
  40 minutes on 1,075 hold endpoints, from -80.5 ps, which placement
  parasitics had shown met; the cause was not read. No routed top, top GDS,
  top sign-off run or flat timing exists yet, so requirements 2 and 3 in
  place, the flat clock targets and the top's IR drop are not measured, and
  `doc/port_budgets.rst` is not written.
- Replay throughput is 2.76 accesses per cycle against 3.5. A trial with 8
  more send slots in the port reached 3.12 to 3.15 for 11% more partition
  cells and an earlier credit return, and was not kept. Duplicates need FIFO
  gaps that line rate seldom leaves, so more gap room or a change in the
  replay manager is the next step.
- The design is about 53% larger than planned, with `RULE_COUNT` at 4, the
  least the requirements accept.
- Three mutants survive in the top's draw: `ack_ahead[8]` in the retry
  window is redundant when the acknowledgement equals the next sequence
  number, the descriptor register file's write enable stuck at 1 writes only
  free slots while at most 62 descriptors are held, and a counter's bit 27
  needs 2^27 events. Both bars pass.
- `make ci` took 2,050 s on a clean clone of ee72d3c with an empty HOME,
  on a machine that was routing the top at the same time, against an aim of
  20 minutes.
- `make signoff` has not run end to end from a clean checkout. The partition
  of `port-route-2` was built by `make` from its floorplan.

## RTL freeze

The RTL is frozen at 92ffb30, the last commit that changed `rtl/`. No run of
this pass, review finding or failing test has called for an RTL change
since, except the gate-level assertion above and the throughput goal. From
here an RTL change needs a reason from a report, a review or a failing test,
written in its commit.
