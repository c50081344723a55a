top-route-9: the top on port-route-8, routed and judged
=======================================================

``make layout-lire_top`` at af6439a (the flow of the top unchanged since
``top-route-8``'s start at 6ff0139, apart from the ECO stages) built the top
of the present outline from its floorplan on ``port-route-8``'s abstract
and timing views, to GDS. It is the first routed top with the fixes of
``top-route-7``'s review (grid fed at every rail with no row blockages, tree
buffers kept off the macros, the fab_clk select's clone merged, scan_en
lifted for the repair after the tree, per-bank owner registers in the
crossbar, the clock budget and the transmit launch tree).

Flow
----

- floorplan 560 x 298.35 um, starting utilisation 52.0%; final 53.4% of the
  core, 63,782 placed cells (sign-off ``placed_cells``);
- after the tree: setup +30.2 ps, hold +22.3 ps (flow estimate, as in
  ``top-route-8``);
- global route: no overflow, 1,832,126 um; setup -50.2 ps and hold -43.2 ps
  before the repair, -30.5 ps (``u_crossbar/insert_coming_index``) and
  +9.8 ps after it;
- detailed route: 27,028, 4,880, 3,926, 252, 9 and 0 violations; about
  2 hours for the route stage on eight threads, 32 GB at its peak;
- ECO: the flow's extraction read setup -74.7 ps; 268 threshold-voltage
  swaps took it to -14.7 ps. The shift hold ECO swapped
  ``scan_in_39_buffer`` to RVT (-6.3 to +12.1 ps in the flow).

Sign-off (``signoff run signoff/lire_top.toml --record``)
---------------------------------------------------------

SIGNOFF FAIL, 22 checks pass. The run found two pending rows of
``top-route-7`` that no longer fail (tap distance, shift-mode output hold)
and two new slack misses. The pending list was then written for this run;
a run over the open groups (``--only placement,slack,electrical,clocks,ir,levels,goals``)
checks the new rows: placement passes, and slack, electrical, clocks, ir
and levels each read OPEN, every miss under its row. Its goals group could
not be judged, since the bench that gives the throughput and latency figures
was left out of that run; the die-area goal read its pending row there, and
the full run above judged the bench goals and passed them::

    PASS  placement    4 of 4 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        39 of 42 items passed
    OPEN  clocks       14 of 16 items passed
    OPEN  ir           1 of 2 items passed
    OPEN  levels       0 of 1 items passed
    ERROR goals        0 of 4 items passed   (no bench figures in a run without bench)

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-9
     - top-route-7
   * - setup, func, SS
     - -14.7 ps, owner register to bank 0 write data (1 endpoint)
     - -34.7 ps, time count to bank 0 write data
   * - output setup, func, SS
     - -32.5 ps at fab_out[79] (2 endpoints)
     - met
   * - hold, func (SS, TT, FF)
     - +25.7, +20.6, +4.7 ps
     - +25.4, +17.7, +6.6 ps
   * - hold, shift (SS, TT, FF)
     - -17.2 ps (scan_in[39]), +3.5, +1.8 ps
     - met
   * - output hold, shift
     - met
     - -4.6 ps TT, -13.8 ps FF at fab_out
   * - tap distance
     - met
     - 109 cells over 30 um
   * - clock-pin slew at TT
     - 116.6 ps at 69 of 9,092 pins
     - 145.1 ps at 90 pins
   * - signal slew at SS
     - 852 pins over, worst 0.418 ns
     - 617 pins over, worst 0.537 ns
   * - static drop
     - 2.0009% VDD, VSS met
     - 2.34% VDD, 2.27% VSS
   * - DRC, LVS, routing
     - clean (0 router violations, 0 deck markers outside the stock rules)
     - clean
   * - power on the workload (TT)
     - 257.4 mW, 209.7 mW of it in the memories and partitions
     - 236.6 mW

Causes read from the reports:

- setup: ``u_crossbar/g_bank[0].owner[0]`` drives its bank's 256 mux selects
  through a serial chain of five buffers (fanout 53 to 68, 520 ps), and its
  clock arrives 97 ps after the write-data register's;
- fab_out[79]: the fab_clk select drives the tree root and a clone root
  (``clonenet_1_fab_clock``) over 39 fF at 264 ps slew, so the launch
  branch arrives 87 ps after the reference register's; the flow's report
  had the same arrival and read +54.5 ps, so its capture reference differs
  from sign-off's;
- shift hold: the scan input's reference is a core_clk register, and the
  capture comes through the cfg_clk select and its 17 balancing delay
  cells; the flow read +12.1 ps with three corners loaded where sign-off
  reads -17.2 ps.

Own checks and hand-off on this run with ``port-route-8``: ``make targets``
(52.0% and 58.0% starting utilisation, SLVT 0.4% of 259,310 cells) and
``make scan-shift`` (40 top chains of 64,145 flops, 8 partition chains of
13,782) pass; the top's early and late model agrees with flat timing within
0.92 ps at 6,786 port checks at each of SS, TT and FF (``make handoff``);
``make flat-timing`` is in the port budget table.

Pictures: ``img/top-route-9-placement.png``, ``img/top-route-9-clock.png``,
``img/top-route-9-congestion.png``, ``img/lire_top_routed_9.png``.
