top-route-12: long leaves split, clock wire repeaters recentred, a wire limit, a flow margin on the partitions' arcs
===================================================================================================================

``make layout-lire_top`` from 8503dc7 (floorplan to GDS, one run), on the
partition of ``port-route-9`` (unchanged, views as in ``top-route-11``). The
build folder held ``top-route-11``; the change of the top's constraints
restarted the top from its floorplan. What changed against ``top-route-11``:

- Tree (``flow/lire_top/cts``, design review C21): every tree buffer whose
  register clock pins span more than 50 um (half perimeter) gets a copy of
  itself for each part of its registers, cut at the median until each part
  spans 50 um or less, driven from the buffer's own input net
  (``leaf_split.tcl``); and the tree builder's wire repeaters on clock nets
  (``wire*``) move to their registers as leaf drivers do
  (``leaf_recentre.tcl``).
- Tree stage repair (C22): a wire limit of 150 um in the electrical repair.
- Constraints (C23): in the flow's stages after the tree (``cts``,
  ``global_route`` and ``eco``), the partitions' arcs take an early derate of
  0.89 against the design's 0.95, so that hold repair into the top's
  registers keeps the spread that the view's single arc per output hides.
  Sign-off reads the constraints without it.

Flow figures
------------

Stage run times (``build/lire_top/runtimes.txt``): floorplan 40 s, global
placement 398 s, repair 114 s, tree 514 s, stitch 26 s, post-tree 273 s,
shift hold 80 s, 44 s and 43 s, route 6,141 s (twelve threads), eco_extract
54 s, setup ECO 52 s, extraction 57 s, shift hold ECO 104 s, clock balance
121 s, functional swaps 135 s, final 100 s, GDS 21 s.

Tree stage (``cts.log``)::

    [INFO FLW-0064] wire31999 moved 69.6 um to the centre of its 8 clock pins, with 0 dummy loads
    [INFO FLW-0064] wire32000 moved 74.1 um to the centre of its 11 clock pins, with 0 dummy loads
    [INFO FLW-0064] wire32001 moved 77.4 um to the centre of its 9 clock pins, with 0 dummy loads
    [INFO FLW-0065] 11 leaf drivers moved to their clock pins
    [INFO FLW-0130] clknet_4_9__leaf_cfg_clock: 8 clock pins over 168.5 um in 2 groups
    [INFO FLW-0130] clknet_4_12__leaf_cfg_clock: 6 clock pins over 186.3 um in 4 groups
    [INFO FLW-0131] 55 long leaves split with 68 buffer copies
    [INFO FLW-0093] core_clk: top registers 512.0 ps before and 580.8 ps after 3 delay buffers, latest partition 587.3 ps
    [INFO RSZ-0037] Found 592 long wires.
    [INFO RSZ-0038] Inserted 1940 buffers in 1053 nets.

(The split step's messages FLW-0130 and FLW-0131 share their numbers with
two messages of ``flow/eco_func.tcl``; the logs are told apart by their
file.) The tree's electrical repair inserted 1,940 buffers against 1,185 in
``top-route-11``; most of the 755 more are the wire limit's (592 long
wires). Of the 55 split leaves, 51 are core_clk leaves of 50.1 to 100.3 um,
three of them nets of two registers 71 um apart that became leaves of one
register each.

After the tree (``post_cts.log``, two corners): setup +30.9 ps, hold
+20.8 ps after 1,037 hold buffers; shift hold 588 buffers. Global route:
1,814,967 um, no overflow after 10 of the 20 extra iterations; before
repair setup -63.2 ps and hold -20.3 ps; the repair found 475 slew
violations (875 buffers in 451 nets), mended setup with 118 resized cells
and 20 buffers and hold with 1,164 buffers: setup +11.1 ps, hold +2.7 ps
(with the flow's derate on the partitions' arcs). Detailed route: 26,453,
3,931, 2,955, 150, 29, 13, 2, 1, 1 and 0 violations after ten iterations,
peak 35.4 GB.

ECO (``eco.log``, ``eco_hold.log``, ``eco_clock.log``, ``eco_func.log``)::

    [INFO FLW-0072] after the ECO: worst setup slack 27.8 ps, 69 swaps
    [INFO FLW-0088] shift hold after the swaps, worst: slow 14.9 ps, typical 2.7 ps, fast -5.3 ps
    [INFO FLW-0144] core_clk: 0 swaps, worst 26.7 ps from the mean at u_crossbar/g_store[0].held[161]$_DFF_P_/CLK, against 47.0 ps
    [INFO FLW-0138] slew: 97 pins over the limit before the swaps
    [INFO FLW-0132] slew: 45 drivers of nets over the limit, 45 swapped to SLVT; 27 pins over after the swaps
    [INFO FLW-0133] hold: 0 endpoints under 5 ps at some corner

The ECO's hold figures carry the flow's derate on the partitions' arcs.

Sign-off
--------

The first full run (``signoff run signoff/lire_top.toml``, 2,002 s to its
last group) read SIGNOFF FAIL on its stale clock-slew pending row and on the
record check alone (cell area 8,884 um2 against 8,683 recorded, outside the
174 um2 band): clock-pin slew was met. With the row taken out, the run with
``--record`` (the run of record, 2,502 s, beside the release run)::

    OPEN  electrical   7 of 13 items passed, 705 s
    PASS  slack        42 of 42 items passed, 708 s
    PASS  clocks       16 of 16 items passed, 1973 s
    PASS  drc          3 of 3 items passed, 2366 s
    PASS  ir           2 of 2 items passed, 2502 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN lire_top (not signed off): 26 passed; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

- setup +27.8 ps SS, +246.1 ps TT, +321.7 ps FF; hold +29.4 ps SS, +21.1
  ps TT, +6.7 ps FF in func (``top-route-11``: +0.6 ps at SS on
  ``u_port3``'s north outputs) and +11.9, +19.0 and +4.3 ps in shift;
- clock-pin slew 56.5 ps at TT, 0 of 9,268 pins over (``top-route-11``:
  138.2 ps at 52 pins); port skew met for cfg_clk (40.5 ps against 94.1),
  core_clk (26.7 ps against 47.1) and fab_clk (49.7 ps against 50: 0.3 ps
  of margin) at SS;
- signal slew: 27 pins over at SS, 8 at TT, 5 at FF (worst 0.444 ns at
  ``g_bank[2].u_bank/_1387_/A``; ``top-route-11``: 13, 2 and 1);
- drop 1.79% on VDD and 1.84% on VSS, 258.1 mW on the workload at TT,
  routing 0 violations, DRC and LVS clean;
- levels: the partition's runs on its GDS say OPEN and, under the release
  bars, FAIL, on its die-area goal alone; goals: the die-area goal.

The first release run, started beside the run of record, was killed by the
kernel's out-of-memory killer 17 minutes in (a python3 process of the
sign-off command at 13.4 GB), while the run of record, two trial sta
sessions on the flat design and the picture scripts shared the machine's
48 GB; it was started again beside the hand-off and CI runs (2,701 s):
SIGNOFF FAIL, 27 checks passing (record among them); failed: electrical,
levels and goals, each on its pending row (``runs/top-route-12-release.txt``).

Flat timing (``make flat-timing``, sign-off extraction of both levels)
----------------------------------------------------------------------

- north output hold +23.7 ps or more at SS, +23.5 ps at TT and +19.5 ps at
  FF at every instance (``top-route-11``: -11.0 and -2.2 ps at SS and TT at
  ``u_port3``);
- core_clk insertion 707.3 ps and skew 217.6 ps at SS (641.9 and 150.2 ps
  in ``top-route-11``); the top's 8,053 registers average 589.6 ps, and the
  latest seven leaves are three single registers that the split made of
  two-register leaves (678.8 to 707.3 ps, two of them on
  ``clknet_4_9_0_clk_regs``, one on ``clknet_4_8_0_clk_regs``) and four
  leaves of 10 to 20 registers on ``clknet_4_9_0_clk_regs`` (652.8 to
  662.9 ps); TT
  549.7 and 174.1 ps; FF 459.1 and 149.4 ps;
- fab_clk 462.6 ps with 103.9 ps of skew at SS (466.0 and 105.0 ps);
- transmit window 61.8 to 63.1 ps at SS; tx_fclk from the eye centre -0.9
  to +7.0 ps at SS, -6.4 to -1.9 ps at TT and -10.6 to -3.0 ps at FF, so
  ``u_port1`` misses the +/-10 ps by 0.6 ps at FF. A trial in sta on the
  flat design at SS and FF that put six other buffers in place of the
  BUFx4 that drives ``tx_fclk[1]`` and ``tx_fclk[2]`` (``replace_cell``)
  changed no figure to the hundredth of a ps, which suggests that the
  session did not time the generated clock again; it settles nothing;
- receive setup +291.3 ps and hold +54.3 ps or more at SS; north input
  setup +63.2 ps or more; fab_out setup +259.3 ps, fabric input hold
  +39.8 ps; port margins (``make port-margins``) pass at SS, TT and FF.

Hand-off and scan shift
-----------------------

``make -j3 handoff`` (started on 8503dc7 with documents changed, its
manifest written at 2e08e90): 39 files; the top's early and late model
agrees with flat timing within 0.41 ps at SS, 0.42 ps at TT and 2.88 ps at
FF at 6,786 port checks per corner (``top-route-11``: 0.28 ps), the 2.88 ps
at the hold check of ``s_axi_araddr[5]`` at FF, not traced further; 504 and
522 spare cells listed. ``make scan-shift-lire_top``: 40 chains, 64,316 scan
flops, each shifted 1,755 cycles, pass.

Pictures: ``img/lire_top_routed_12.png`` (GDS), ``img/top-route-12-placement.png``,
``img/top-route-12-clock.png`` (leaves by latency at SS) and
``img/top-route-12-congestion.png``.
