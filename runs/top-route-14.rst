top-route-14: the top of the mended RTL
=======================================

The top of 4a7763a's RTL (the five mends of 844cc87 and the replay
manager's second staged read per bank) on the partition of
``port-route-10``, built by ``make`` in one clone, from synthesis, once the
partition's views were written. The clone was at 45049a9 for the stages up
to the tree and its shift hold sessions; no file that those stages read
changed between 4a7763a and 45049a9. The route stage ran at 6c560c1 from the
saved tree-stage databases (their stamps matched), and the ECO and final
stages at 93f91f2 in a second clone on a copy of that build folder, since
they gained two steps on the way (below).

The tree stage has two changes of its own:

- A leaf whose registers are all spare flops is cut down to one register a
  part (the three-register rule was set for the functional registers'
  latency, design review C24). It cut three leaves of two spare flops about
  71 um apart (``FLW-0150``); ``clean-signoff-2`` failed clock-pin slew at
  such a leaf (70.1 ps at TT). Sign-off now passes clock-pin slew.
- A fab_clk branch root far from its select keeps its place at its level-1
  buffers and is fed from the select through a repeater every 100 um,
  instead of being moved beside the select::

      [INFO FLW-0058] clkbuf_0_clonenet_1_fab_clock fed from u_fab_clock_select over 281.0 um through 3 buffers
      [INFO FLW-0057] fab_clk branch clkbuf_0_fab_clock at 417.1 ps after 7 delay buffers, latest 408.7 ps

  In ``clean-signoff-2`` the move left 280.8 um of wire ahead of the two
  level-1 buffers, at 0.462 ns of slew. Neither of them is among the slew
  misses now.

Route stage
-----------

Global routing had no overflow after 12 extra iterations. Its hold repair,
with the memories' 28 ps of uncertainty (``FLW-0173``), found 2,021
endpoints under the margin (-54.0 ps at ``g_manager[3]``'s descriptor memory
read enable) and inserted 3,577 hold buffers in about 85 minutes, leaving
setup +0.45 ps and hold +4.15 ps on the flow's estimate. Detailed routing on
twelve threads took 1 h 44 min and 35.7 GB at its peak, beside ``make ci``
and a model check, and ended with two markers after 20 passes::

    passes 0 to 4: 29,096, 5,153, 3,861, 163 and 5 violations; passes 5 to 19: 3, then 2
    violation type: Lef58EolKeepOut
      srcs: net:g_bank\[0\].u_bank/_0486_ net:g_manager\[1\].u_manager/descriptor_out\[42\]
      bbox = (255.4210, 205.0320) - (255.4210, 205.0560) on Layer M4

The net climbs from M4 to M6 at the west edge of ``g_manager[1]``'s
descriptor memory, on the half track between two unused M4 output pins,
whose end-of-line keep-outs it enters. The route stage took 13,744 s in all.

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - Result (flow extraction)
   * - Setup swaps
     - -37.1 ps to -5.4 ps with 71 swaps; the last two misses end at
       ``u_port3`` and ``u_port0`` ``core_reset_n``
   * - Shift hold
     - one scan-input buffer, -2.5 to +8.2 ps; worst +16.1, +11.1 and
       +5.4 ps at SS, TT and FF
   * - Port-register clock balance
     - 4 swaps, worst 77.7 to 42.3 ps from the mean, against 47 ps
   * - Functional slew and hold
     - 77 pins over, 45 drivers in SLVT, 18 over after; 3 hold swaps
   * - Setup by the launch clock (new)
     - ``clkbuf_leaf_45_clk_regs`` BUFx8 in SLVT: ``core_reset_n`` setup
       -2.9 to +10.0 ps at ``u_port0``, worst setup at SS +7.5 ps, hold
       unchanged
   * - Wire patch (new)
     - the via stack of ``_0486_`` moved 2.688 um west onto the net's own
       M5 stub; the router's checker finds no marker around it

The core reset path is the mend of fault 5. It starts at the top's
synchronizer and ends at the partitions' ``core_reset_n`` pins, 470 ps
before the partition's clock edge. Its four cells after the synchronizer
(a NAND2 for the test-mode bypass and three repair buffers) were already in
SLVT, and the launch register's BUFx8 leaf took 105 ps at SS. The first
sign-off of this layout, before the two new steps, read::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.005361 ns (at least 0), u_core_reset_sync/stage[1]$_DFF_PN0_/QN to u_port3/core_reset_n; 2 of 23883 endpoints miss

The wire patch was tried first on the M5 tracks one, two, three and four
west of the stack. Each gave the patch stage's own error, a short or a cut
spacing marker with another net (``out_data[364]``, ``net46025`` and two
bank nets), which is the stage's check seen to fail::

    [ERROR FLW-0190] 5 router markers around patch 0 after the move, see .../eco_patch_drc_0.rpt

Sign-off
--------

Signed off by hand with ``--record``, since the top's figures moved with the
RTL::

    SIGNOFF OPEN lire_top (not signed off): 25 passed; open: electrical, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  slack        42 of 42 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``top-route-14``
     - ``clean-signoff-2``
   * - Setup at SS / TT / FF
     - +7.5 / +116.3 / +114.7 ps
     - +23.4 / +120.6 / +117.7 ps
   * - Hold, func, SS / TT / FF
     - +28.5 / +18.7 / +6.1 ps
     - +36.2 / +25.3 / +5.7 ps
   * - Hold, shift, SS / TT / FF
     - +14.1 / +9.0 / +3.7 ps
     - +21.1 / +15.0 / +5.7 ps
   * - Clock-pin slew at TT
     - 53.1 ps
     - 70.1 ps, 2 pins over 60 ps
   * - Signal pins over 0.32 ns, SS / TT / FF
     - 10 / 3 / 10, worst 0.407 ns
     - 8 / 4 / 4, worst 0.462 ns
   * - Router markers, DRC, LVS
     - 0 after the patch; drc and lvs pass
     - 0; drc and lvs pass
   * - Static drop, power at TT
     - 1.86%, 262.0 mW
     - 1.84%, 259.1 mW
   * - Synthesized cells, placed cells, cell area
     - 39,232; 72,467; 9,410.9 um2
     - 68,453 placed; 9,084.5 um2

The remaining slew misses are a scan input at 0.407 ns in ``u_axi_slave``
and, at FF, mostly scan_en's fanout at flop SE pins, which case analysis
hides from the repairs. The die-area goal and the levels check (the
partition reads OPEN on its own die-area goal) are on the pending list.

Flat timing and own checks
--------------------------

``make flat-timing`` on both levels' sign-off extraction passes at TT and FF
and misses at SS::

    MISS u_port0 north_in_setup: north input setup slack at SS: -14.7 ps against 0 ps
    MISS u_port3 north_in_setup: north input setup slack at SS: -18.4 ps against 0 ps

Both are the core reset path above, seen through the partition's own cells:
the top drives each pin through BUFx2 repair buffers at 124 ps of slew, the
partition's input buffer then takes 54.7 ps where the timing model's single
arc, read at the constraints' slew, takes less, and the top's sign-off reads
+7.5 ps on that model. The clock targets miss as before (core_clk 702.8 ps
and 171.0 ps of skew, fab_clk 490.0 ps), and tx_fclk centring keeps 0.1 ps at
FF at ``u_port1`` and ``u_port2``. ``make scan-shift`` passed the top's 40
chains of 64,664 flops on the final netlist, and ``make xcheck`` the top's
synthesized netlist.

What is not run or still open
-----------------------------

- The core reset into the partitions misses flat timing at SS. A buffer
  tree for ``core_reset_n`` built for the partition pins at the tree stage
  needs a new route of the top (design review C27).
- The wire patch list fits this route only (C28).
- Not run on this top: ``make handoff`` and the top's timing model check,
  ``make bench-long`` (run on the same RTL with ``port-route-10``), and a
  second build of the route, ECO and final stages.
