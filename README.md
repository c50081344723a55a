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

![Top after routing, M4 to M7](runs/img/lire_top_routed_6.png)

**The design is not signed off.** The partition, rebuilt by `make` and
signed off in every mode and corner, passes: SIGNOFF PASS (`port-route-3`).
The top has been routed once, to a GDS with 0 router violations
(`top-route-6`), stage by stage outside make against the partition of
`port-route-2`; its sign-off run was still running when this was written,
and flat timing of the four partitions in it misses the transmit window
and the flat core_clk targets. `make signoff` has not run end to end.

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
| Partition setup, func | 0 ps | +1.8 ps at SS; transmit output +42.6 ps | `port-route-3` |
| Partition hold, func | 0 ps | +30.1 ps SS, +14.9 ps TT, +3.1 ps FF | `port-route-3` |
| Partition hold, shift | 0 ps | +22.3 ps SS, +3.1 ps FF | `port-route-3` |
| Partition clock slew | 60 ps | 42.5 ps at TT | `port-route-3` |
| Partition routing, DRC, LVS, antennas | clean | 0 router violations, 0 DRC markers outside the stock rules, LVS clean, no antenna rules in the kit | `port-route-3` |
| Partition static IR drop | 1.0% | 0.22% (1.56 mV) | `port-route-3` |
| Partition power | | 20.05 mW on the workload | `port-route-3` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | `port-route-3` |
| Top detailed route | 0 violations | 0 after 7 iterations (2 h 24 min, 33 GB) | `top-route-6` |
| Top scan shift | every chain | 40 chains, 55,769 scan flops, pass (`scripts/scan_shift.py`) | `top-route-6` |
| rx_fclk insertion and spread, flat | 350 ps, 80 ps | 279.8 to 280.4 ps, spread 6.9 ps at each instance | `make flat-timing`, `top-route-6` with `port-route-3` |
| Receive budgets in place (req. 2) | setup and hold met | setup +302 ps, hold +43 ps SS and +46 ps FF at each instance | same |
| Transmit window (req. 3) | 80 ps | **95.1 to 95.8 ps, missed** | same |
| core_clk insertion and skew (flat) | 595 ps, 100 ps | **725.6 ps and 156.7 ps, missed** (606.6 to 637.2 ps inside each partition) | same |
| fab_clk insertion and skew | 350 ps, 80 ps | **366.0 ps, missed**; skew 15.2 ps | same |
| Starting utilization | 58% and 52% | 58.0% and 50.8% | `make targets`, `port-route-3` and `top-route-6` |
| SLVT share | at most 25% | 0.2% (partition), 2.1% (top), 0.6% overall | `make targets`, same inputs |
| Reset to known control outputs (four-state) | no X | partition 15 and top 25 control outputs known | `make xcheck`, c61ae5f |
| Top global route overflow | 0 | 0 at placement (`top-route-1`); 1,252 after the first tree (`top-route-2`); 0 after the tree and repair with a 10% reserve on M6 and M7 (`top-route-3`, `top-route-4`); 60 with leaf buffers on the tree, then 0 with 5% on M6 and 20 iterations (`top-route-6`) | see records |
| Size | about 114,000 cells | **about 174,800 synthesized** (4 x 34,590 + 36,400) | synthesis, 92ffb30 |
| Top IR drop, top sign-off | 2.0%; SIGNOFF PASS | not measured: the top-route-6 sign-off run had not finished at landing | |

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
| Port budgets | The per-instance table of requirements 2 and 3, written by `scripts/flat_timing.tcl` from `top-route-6` and `port-route-3` |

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

- Top (`top-route-6`): routed to GDS with 0 router violations, but outside
  make and against the partition views of `port-route-2`, while sign-off
  read those of `port-route-3`. Its sign-off run had judged lock, design,
  size, antenna, structure, placement and equiv when this was written, and
  found one reset synchronizer of `core_rst_n` on `cfg_clk` without a
  crossing entry (listed since). Every other top check has no result yet.
- Flat timing (`make flat-timing`, `doc/port_budgets.rst`): the transmit
  window is 95.1 to 95.8 ps against 80 ps at every instance, core_clk
  insertion 725.6 ps and skew 156.7 ps against 595 and 100 over all
  registers, and fab_clk insertion 366.0 ps against 350. The receive
  budgets and the rx_fclk tree meet. The top's tree is balanced to the
  partitions' own insertion, about 220 ps inside each, so the flat
  insertion target needs a shorter top tree.
- Global routing gives the clock layers only to clock nets that reach no
  register clock pin; the top's tree now puts a buffer at each such pin on
  a long net (`flow/lire_top/cts/clock_leaf_buffers.tcl`), which took
  setup at global route from -141 to -121 ps and hold from -64.8 to
  -14.1 ps before repair (`top-route-5` against `top-route-6`). Setup at
  global route after repair was still -44.9 ps at the bank access gates;
  detailed routing and the ECO stage brought the flow's figure to +1.2 ps.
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
- `make ci` passed in 1,553 s on a clean clone of cceecf9 with an empty HOME, against an aim
  of 20 minutes.
- `make signoff` has not run end to end from a clean checkout. The
  partition of `port-route-3` was built by `make`; the top was not.

## RTL freeze

The RTL is frozen at 92ffb30, the last commit that changed `rtl/`. No run of
this pass, review finding or failing test has called for an RTL change
since, except the gate-level assertion above and the throughput goal. From
here an RTL change needs a reason from a report, a review or a failing test,
written in its commit.
