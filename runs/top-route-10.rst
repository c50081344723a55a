top-route-10: owner slices, a register per port, and the tree steps
=====================================================================

``make layout-lire_top`` from an empty build folder at 83aba80, on the
partition of ``port-route-9``. What changed against ``top-route-9``:

- RTL (38d0b99): the crossbar's word select takes a copy of the bank's
  owner count for each 16-bit slice (128 flops), so no select net carries
  all 256 bits; the register bridge drives ``reg_write``, ``reg_addr`` and
  ``reg_wstrb`` from a register of each port's own, loaded only for that
  port's accesses (32 + 4 + 16 flops), so that each copy can sit by its
  partition (design review C14). Regression on this RTL: lock, design,
  bench 22 of 22, coverage 3 of 3 and mutants 2 of 2 pass, replay
  throughput 3.504.
- Tree (``flow/lire_top/cts``): a leaf driver that drives only register
  clock pins and stands more than 20 um from their box moves to their
  centre (``leaf_recentre.tcl``, C16); the core_clk trunk delay goes in one
  buffer at a time with the overshoot taken back (C15); the fab_clk select's
  two branches, the tree builder's and the clone's, are balanced against
  each other after the clone root is moved to the select (C13).
- Shift hold: a repair session at the slow corner alone and one at the
  fast corner alone after the tree stage's two-corner one (C13).
- Global route: repair with a 20% slew margin; detailed route on twelve
  threads.

Flow figures
------------

Stage run times (``build/lire_top/runtimes.txt``): synthesis 27 s,
floorplan 28 s, global placement 298 s, repair 87 s, tree 495 s, stitch
27 s, post-tree 230 s, shift hold 78 s, 35 s and 37 s.

Tree stage (``cts.log``)::

    [INFO FLW-0064] clkbuf_4_11_0_cfg_clock moved 52.2 um to the centre of its 15 clock pins
    [INFO FLW-0064] clkbuf_4_13_0_cfg_clock moved 44.2 um to the centre of its 12 clock pins
    [INFO FLW-0093] core_clk: top registers 519.1 ps before and 588.3 ps after 3 delay buffers, latest partition 589.8 ps
    [INFO FLW-0094] u_port0 registers at 607.4 ps after 1 delay buffers, top's at 588.3 ps
    [INFO FLW-0094] u_port1 registers at 588.6 ps after 3 delay buffers, top's at 588.3 ps
    [INFO FLW-0094] u_port2 registers at 592.4 ps after 3 delay buffers, top's at 588.3 ps
    [INFO FLW-0094] u_port3 registers at 580.5 ps after 0 delay buffers, top's at 588.3 ps
    [INFO FLW-0058] clkbuf_0_clonenet_1_fab_clock moved 278.8 um to u_fab_clock_select
    [INFO FLW-0056] fab_clk branches of u_fab_clock_select before balance: clkbuf_0_clonenet_1_fab_clock 429.3 clkbuf_0_fab_clock 245.4
    [INFO FLW-0057] fab_clk branch clkbuf_0_fab_clock at 437.7 ps after 8 delay buffers, latest 429.3 ps
    [INFO FLW-0043] cfg_clk registers at 601.4 ps, core_clk registers at 588.3 ps, after 13 delay buffers
    [INFO FLW-0084] Shift arrivals after 1 delay buffers: fab_clk registers 600.7 ps, target 586.6 ps

These are the tree stage's placement estimates at SS. In ``top-route-9`` the
same step left the top's registers at 700.7 ps against partitions of 577 to
594 ps.

After the tree (``post_cts.log``, two corners): setup +27.7 ps, hold
+22.7 ps. The one-corner shift hold sessions read +35.3 ps (slow) and
+25.0 ps (fast) and had nothing to repair.

Global route (``route.log``): 1,806,617 um, no overflow; before repair
setup -28.9 ps and hold -41.5 ps; the repair found 571 slew violations and
put 970 buffers into 535 nets, then mended setup (55 cells resized, one
buffer) and hold (489 buffers): setup +11.1 ps, hold +14.9 ps.

Detailed route on twelve threads: violations 25,791, 3,992, 2,938, 98, 11,
3, 3 and 0 after eight iterations, 0 antenna violations; the route stage
took 6,387 s in all (global route and repair included) and the router held
up to 35 GB. ECO 52 s, shift hold ECO 103 s, final 108 s.

ECO (``eco.log``, slow corner, flow extraction)::

    [INFO FLW-0070] before the ECO: worst setup slack -0.5 ps
    [INFO FLW-0071] round 0: 4 paths under 20.0 ps, 39 cells swapped, worst slack 27.2 ps

Shift hold ECO (``eco_hold.log``, three corners in one session)::

    [INFO FLW-0080] shift hold before the ECO: 11 endpoints under 5.0 ps, worst -11.2 ps
    [INFO FLW-0086] scan_in_39_buffer: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, hold at u_axi_slave/request_data[28]$_DFFE_PP_/SI -11.2 -> -6.1 ps
    [INFO FLW-0088] shift hold after the swaps, worst: slow 6.5 ps, typical 1.1 ps, fast -6.1 ps

Nine of the eleven endpoints under the 5 ps margin are D pins of
``g_manager[3]`` (down to -0.3 ps), which this session leaves to sign-off,
since delay there would cost the functional mode.

Flat timing (``make flat-timing``, sign-off extraction of both levels)
----------------------------------------------------------------------

With ``port-route-9``, one sta session a corner (figures in ps; the port
budget table holds every row)::

    SS  rx setup >= +291.3, rx hold >= +51.8, rx_fclk 271.9..274.9 spread 7.7
    SS  tx window 61.3..62.5 (80), tx_fclk centre offset -0.1..+7.0 (+/-10)
    FF  tx_fclk centre offset -9.4..0.0
    SS  north in setup >= +69.3 (u_port3; top-route-9: -42.7)
    SS  north out hold u_port3 -13.1 (TT -9.3, FF -5.2): MISS
    SS  fab_out setup +217.1 (top-route-9: -32.5), AXI4-Lite met
    SS  core_clk insertion 744.1 (595), skew 243.6 (100): MISS
        top registers mean 596.0, latest 744.1; partitions 563.5..636.6
    SS  fab_clk insertion 470.2 (350), skew 120.4 (80): MISS
    TT  core_clk 574.7, skew 186.6; fab_clk 352.6, skew 72.9
    FF  core_clk 477.6, skew 166.5; fab_clk 283.8, skew 45.3

The north output hold miss: ``u_port3/u_impair/store_first`` launches at
484.0 ps at SS (trunk 262.9 ps to the partition pin, 221 ps inside it) and
``g_manager[3].u_manager/in_first`` captures at 657.0 ps, behind the three
trunk delay buffers, four balance buffers and a leaf of 88.7 ps; the data
path is 164 ps. The tree stage had put the four partitions at 580.5 to
607.4 ps on the partition's timing views and placement estimates, and the
top's registers at 588.3 ps.

``make port-margins``: PORT MARGINS PASS at SS, TT and FF.

Sign-off (``signoff run signoff/lire_top.toml --record``)
---------------------------------------------------------

On the pending list written for ``top-route-9``: SIGNOFF FAIL, 23 checks
pass; failed: ir, slack, clocks; open: electrical, levels, goals::

    FAIL  ir           2 of 3 items passed   drop/VDD 1.7921 %, drop/VSS 1.8391 %; the pending row stale
    FAIL  slack        40 of 44 items passed
          fail hold/func/FF: -0.000281 ns, g_manager[3].u_manager/in_release_at[8]$_DFF_P_/QN
               to g_manager[3].u_manager/frame_release_at[8]$_DFFE_PP_/D; 1 of 23379 endpoints
          fail pending/setup/func/SS: nothing fails under the pending row: remove the row
          fail pending/output_setup/func/SS: nothing fails under the pending row: remove the row
          fail hold/shift/FF: -0.000281 ns, the same path [open]
    FAIL  clocks       10 of 16 items passed
          fail port_skew/func/SS/core_clk: 0.11487 ns (at most 0.04705), g_bank[2].u_bank/data_half$_DFF_P_/CLK at 0.6722, mean 0.5573
          fail port_skew/func/SS/fab_clk: 0.058455 ns (at most 0.05), u_fabric_pipe/stage[277]$_DFF_P_/CLK at 0.4396, mean 0.3812
          fail port_skew/func/TT/core_clk, port_skew/func/FF/core_clk: 0.10276 and 0.094703 ns
          fail slew/func/TT and slew/shift/TT: 118.03 ps (at most 60), u_axi_slave/request_data[17]$_DFFE_PP_/CLK; 74 of 9268 pins [open]
    OPEN  electrical   7 of 13 items passed  slew/*/SS 155 pins, TT 56, FF 67 [open]
    OPEN  levels       0 of 1 items passed   build/signoff/lire_port/report.json says OPEN [open]
    OPEN  goals        3 of 4 items passed   die_area_um2 1.6708e+05 (at most 1.531e+05) [open]
    figures: setup_slack_ns=0.027163 hold_slack_ns=-0.000281 power_mw=256.87 cell_area_um2=8486.8
             synth_cells=38044 wire_length_um=1.6984e+06

Worst slack by mode and corner (sign-off figures, ps):

======  ===========  ==========  ==========  ==========
Mode    check        SS          TT          FF
======  ===========  ==========  ==========  ==========
func    setup        +27.2       +113.1      +112.7
func    hold         +6.5        +3.8        -0.28
shift   setup        +760.0      +800.5      +820.5
shift   hold         +6.5        +3.8        -0.28
======  ===========  ==========  ==========  ==========

Against ``top-route-9``: setup -14.7 to +27.2 ps, fab_out setup -32.5 ps to
met, shift hold at SS -17.2 to +6.5 ps, drop 2.0009% to 1.79%, signal slew
852 to 155 pins at SS; clock slew 116.6 to 118.0 ps (74 pins), and two new
misses: the functional hold at FF (-0.28 ps) and the port skews.

The pending list was then rewritten for this run (stale rows out, the FF
hold, the port skews and the new figures in).

Run over the open groups on the rewritten list (``signoff run
signoff/lire_top.toml --only slack,clocks,ir,electrical,levels,goals,bench
--out build/signoff/top10-check``)::

    PASS  bench        22 of 22 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        40 of 42 items passed
    OPEN  clocks       10 of 16 items passed
    PASS  ir           2 of 2 items passed
    OPEN  levels       0 of 1 items passed
    OPEN  goals        3 of 4 items passed
    SIGNOFF PARTIAL lire_top (not signed off): 2 passed; open: slack, clocks, electrical, levels, goals

Every failing item is on the pending list. Not made on this run: the
release run (``--release``) of the top. Pictures:
``img/top-route-10-placement.png``, ``img/top-route-10-clock.png``,
``img/top-route-10-congestion.png`` and ``img/lire_top_routed_10.png``.

Hand-off (``make handoff``): 39 files in the manifest; the top's model
within +0.24 ps of flat timing at 6,786 port checks at SS, TT and FF
(``MODEL CHECK PASS``); 504 spare cells listed in the partition and 522 in
the top. ``make scan-shift``: 8 chains of 13,782 flops in the partition and
40 chains of 64,316 flops in the top, each shifted 1,755 cycles, pass.
``make xcheck`` passes. ``make targets``: TARGETS PASS (58.0% and 52.0% at
the start, SLVT 0.3% of 259,737 placed cells).
