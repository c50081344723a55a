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

![Top after placement](runs/img/lire_top_placed_3.png)

**The design is not signed off.** It has been synthesized at full size and
placed at both levels. Clock trees, scan stitching, routing, GDS and the full
sign-off run are the next work.

## Targets and measured results

Figures are from the runs named, with the commit each was made on. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derate and the locked
uncertainties, before any clock tree (ideal clocks). Nothing here has been
through the sign-off command's timing, layout or deck checks yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Fixed latency of an unimpaired word | at most 10 cycles, spread 0 | 10 cycles, spread 0 | bench `workload`, 92ffb30 |
| Replay buffer throughput | at least 3.5 accesses per cycle | **2.76, missed** | bench `workload`, 92ffb30 |
| Bench runs | all pass | 12 of 12 pass | bench, 92ffb30 |
| Protocol models | no error, no deadlock | both pass (3.5 and 1.3 million states) | `make model`, ad2d126 |
| Partition setup at placement | WNS no worse than -47 ps | 0 ps (worst +11.1 ps) | lead placement, 92ffb30 |
| Partition setup at global route | | -23.3 ps, TNS -484 ps | `port-place-1`, 30ff0e7 |
| Top setup at placement | WNS no worse than -47 ps | -0.09 ps, TNS -0.19 ps | `top-place-3`, 7b8680b |
| Top setup at global route | | -225 ps (AXI ready outputs, fixed since) | `top-route-1`, 30ff0e7 to fd11ab0 |
| Top global route overflow | 0 | 0 | `top-route-1`, 30ff0e7 to fd11ab0 |
| Partition starting utilisation | 58% | 58% (130 x 93.96 um) | floorplan check, 3ea6199 |
| Top starting utilisation | 52% | 50.8% (560 x 279.72 um, within the check's -2 points) | floorplan check, 7b8680b |
| SLVT share | at most 25% of cells | under 0.1% (all LVT but a few repaired cells) | `port-place-1`, `top-route-1` |
| Size | about 114,000 cells | **about 174,800 synthesized** (4 x 34,590 + 36,400) | synthesis, 92ffb30 |
| Receive and transmit budgets in place, clock insertion and skew, IR drop, DRC, LVS | requirements 2, 3 and 7 | not measured: no clock tree or routing yet | |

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

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run` |
| `make place-lire_port`, `make place-lire_top` | Synthesis through global route of one level |
| `make model` | Both Murphi models (about 4 minutes each) |
| `signoff run signoff/lire_top.toml` | The sign-off command on the top |

`make ci` runs `signoff run --only lock,design,bench,mutants` on the top, the
partition's flow through global placement with its constraint, macro and
supply checks, the floorplan check and its failing case, and
`signoff run --early` on both levels.

## What is open

- The design is placed, not routed. Clock trees, hold repair, scan stitching,
  detailed routing, GDS and the full sign-off run come next. `signoff/pending`
  lists every check that cannot pass yet, with its reason.
- The replay throughput is 2.76 accesses per cycle against 3.5. The port's
  insert buffer shares eight slots between two stored frames, which paces
  insertions. A buffer of two whole frames is the planned fix.
- The design is about 53% larger than planned, with `RULE_COUNT` at 4, the
  least the requirements accept. The FIFO, the insert buffer and the CRC-32
  data term are the largest units of the partition, and the counters and
  crossbar of the top.
- The top's AXI ready outputs missed setup by 213 ps at placement until a
  `cfg_clk` synchronizer of the core reset gated them (`top-place-2`). The
  top has not been globally routed with 4 rules yet. The store slot phase,
  which fans out to about 2,200 crossbar selects, was the next worst path at
  global route (-89 ps).
- Mutants run in CI and pass their bars (27 of 30 and 17 of 20 caught), but
  six survivors still need better tests: a counter's read of bit 27, a
  counter's clear index, the descriptor register file's write enable, the
  insert buffer's head error flag, bit 8 of the window relearn test, and one
  rule register's byte strobe. Coverage joins CI at RTL freeze.
- RTL freeze is not declared.
