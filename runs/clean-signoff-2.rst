clean-signoff-2: make signoff from a clean checkout of f44d68b with an empty build folder
=========================================================================================

A clone of the repository at f44d68b into a new folder, whose ``build/``
did not exist, then one command::

    make -k -j3 signoff

Started 2026-12-25 22:50:37 UTC, ended 2026-12-26 03:25:24 UTC: 16,487 s (4 h 35 min), exit status
2 (the top's sign-off and the flat timing failed; every other target was made). The log, cut for length, is ``clean-signoff-2-log.txt``.

What changed in the flow since ``clean-signoff-1`` (181350e)
-------------------------------------------------------------

- No ``optimize_mirroring`` in the repair and tree stages, and the
  partition's launch flops ordered by name (design review C10).
- The top's tree stage: a leaf split that keeps three registers to a part,
  no wire limit in its electrical repair, and 13 drivers sized from
  ``top-route-12``'s slew misses (``top-route-13``, C22, C24).
- The top's hold repair at global routing works against 28 ps of
  uncertainty at the memories' clock pins (C26).
- Shift-mode stages read their constraints again with scan_en free once
  their parasitics are in; the top's scan_clk nets to the clock selects are
  marked as clock nets (C26).

A second build
--------------

A second clone of f44d68b in another folder ran ``make
build/lire_port/post_cts.odb build/lire_top/synth.v``, and then the top's
stages from floorplan to the per-corner shift hold stages by hand on a copy
of the first build's partition views. Every file that both wrote was
byte-equal: the partition's synthesis, floorplan, global placement, repair,
tree, stitch, post-tree and shift hold databases, and the top's synthesis,
floorplan, global placement, repair, tree, stitch, post-tree and shift hold
databases. The route, ECO and final stages ran in this build only.

Stage run times
---------------

Partition: synthesis 24 s, floorplan 11 s, global placement 97 s, repair
32 s, tree 60 s, stitch 16 s, post-tree 83 s, shift hold 65 s, route
2,906 s, ECO 28 + 30 + 29 + 101 s, final 58 s, GDS 8 s, six view sessions
219 s. Top: synthesis 20 s, floorplan 22 s, global placement 288 s, repair
130 s, tree 449 s, stitch 20 s, post-tree 246 s, shift hold 60 + 34 + 36 s,
route 7,374 s (twelve threads for detailed routing; its hold repair at
global routing took about an hour), ECO 59 + 47 + 51 + 118 + 133 + 134 s,
final 104 s, GDS 20 s. A ``--record`` sign-off of each level ran from a
second clone on the same build folder (its own output folder), beside the
make's own sign-off runs.

Verdicts
--------

- ``lire_port``: SIGNOFF OPEN, 26 checks pass, the die-area goal open, the
  record check passes against ``port-route-9``'s figures (18 of 18).
- ``lire_top``: **SIGNOFF FAIL**, 24 checks pass, slack among them (42 of
  42 items: setup and hold in func and shift at SS, TT and FF); failed:
  clocks (clock-pin slew 70.1 ps at TT at ``spare_43_sdfh_0/CLK``, 2 of
  9,268 pins over 60 ps) and record (cell area 9,084.5 um2 against 8,884
  recorded for ``top-route-12``, band 178); open: electrical (signal slew),
  levels, goals.
- Own checks: ``xcheck`` passes at both levels (15 and 25 control
  outputs), ``scan-shift`` passes (8 chains of 13,782 flops; 40 chains of
  64,316), ``targets`` passes (58.0% and 52.0% at the start, SLVT 0.5% of
  262,888 cells), ``flat-timing`` fails at SS on the clock targets alone
  (9 figures: core_clk insertion and skew of the design and the top, each
  partition's own core_clk insertion, fab_clk insertion) and passes at TT
  and FF, ``port-margins`` passes at SS, TT and FF.
- The ``--record`` run of the partition ended SIGNOFF OPEN as the make's
  own run did, and wrote the partition's figures to ``runs/signoff.csv``.
  The ``--record`` run of the top, started beside the make's own top
  sign-off and own checks, was killed by the kernel's out-of-memory killer
  (a 13 GB process) after its slack check, and wrote nothing; the record
  keeps ``top-route-12``'s top figures. Two sign-off runs of the top beside
  the own checks do not fit in the machine's 47 GB.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - ``clean-signoff-2``
     - ``clean-signoff-1``
     - ``port-route-9`` / ``top-route-12``
   * - Partition setup at SS; hold at SS / TT / FF
     - +31.3; +13.5 / +11.0 / +4.0 ps
     - +15.6; hold at FF +5.2 ps
     - +14.9; +24.4 / +13.9 / +4.7 ps
   * - Partition shift hold at SS / TT / FF
     - +10.9 / +9.6 / +6.9 ps
     - +10.6 ps at SS
     - +11.7 ps at SS
   * - Partition cell area, placed cells, wire
     - 8,747.2 um2, 48,781, 356,685 um
     - 8,767.13 um2, 49,054, 357,747 um
     - 8,767.06 um2, 49,053, 357,770 um
   * - Partition clock slew, drop, power
     - 53.6 ps, 0.27%, 23.45 mW
     - 53.4 ps, 0.283%, 23.46 mW
     - 50.9 ps, 0.283%, 23.46 mW
   * - Top setup at SS / TT / FF
     - +23.4 / +120.6 / +117.7 ps
     - +23.6 ps at SS
     - +27.8 / +246.1 / +321.7 ps
   * - Top hold, func, SS / TT / FF
     - +36.2 / +25.3 / +5.7 ps
     - +35.6 / +20.2 / **-12.2** ps
     - +29.4 / +21.1 / +6.7 ps
   * - Top hold, shift, SS / TT / FF
     - +21.1 / +15.0 / +5.7 ps
     - **-15.2 / -20.2 / -27.5** ps
     - +11.9 / +19.0 / +4.3 ps
   * - Top signal slew, pins over at SS / TT / FF
     - 8 / 4 / 4, worst 0.462 ns at a fab_clk level-1 buffer's input
     - 47 / 8 / 12, worst 0.555 ns
     - 27 / 8 / 5, worst 0.444 ns
   * - Top clock-pin slew at TT
     - **70.1 ps**, 2 pins over
     - 57.0 ps
     - 56.5 ps
   * - Top worst static drop, power
     - 1.84%, 259.1 mW
     - 1.84%, 259.0 mW
     - 1.84%, 258.1 mW
   * - Top cell area, placed cells, wire
     - 9,084.5 um2, 68,453, 1,712,299 um
     - 9,039.5 um2, 67,548, 1,718,666 um
     - 8,884.0 um2, 66,757, 1,703,610 um
   * - Flat core_clk insertion and skew at SS (``make flat-timing``)
     - 705.8 and 183.6 ps
     - 696.0 and 181.7 ps
     - 707.3 and 217.6 ps
   * - Flat fab_clk insertion and skew at SS
     - 463.7 and 25.7 ps
     - 448.7 and 83.5 ps
     - 462.6 and 103.9 ps
   * - tx_fclk from the eye centre at FF, worst (``u_port1``)
     - -9.8 ps
     - -10.6 ps
     - -10.6 ps
   * - Transmit window at SS
     - 61.3 to 62.3 ps
     - 61.2 to 62.5 ps
     - 61.8 to 63.1 ps

Pictures of both levels (placement by unit, clock leaves by latency, global
route congestion) are ``img/clean-signoff-2-top-*.png`` and
``img/clean-signoff-2-port-*.png``, made by the project's
``scripts/image_data.tcl``, ``scripts/image_congestion.tcl`` and
``scripts/floorplan_images.py`` run by hand on this build's databases (not
through ``make floorplan-images``, whose stamps name the build folder's
path).

What the changes did
--------------------

- Memory hold: the route stage's hold repair at global routing, with 28 ps
  of uncertainty at the 24 memory clock pins (``FLW-0173``), left func hold
  at FF at +5.7 ps where ``clean-signoff-1`` read -12.2 ps at
  ``g_manager[0]``'s register file. The repair found 1,724 endpoints under
  its margin and took about an hour.
- Shift hold at the fabric inputs: the ECO's shift session, reading the
  constraints again with scan_en free, found 3 endpoints under 5 ps (worst
  +3.4 ps, memory inputs), against 330 (worst -17.2 ps) in
  ``clean-signoff-1``; sign-off read shift hold +5.7 ps at FF. The tree
  stage marked 7 scan_clk nets as clock nets (``FLW-0178``).
- Signal slew: the functional ECO saw 81 pins over before its swaps and 8
  after (222 and 52 in ``clean-signoff-1``). The tree stage sized 10 of the
  13 listed drivers; 2 were not in this placement (``FLW-0170``).
- Clock-pin slew: the leaf split that keeps three registers to a part left
  a leaf of two spare flops 72 um apart uncut (72 leaves split with 88
  copies, ``FLW-0151``); its far flop reads 70.1 ps at TT.
- The top's tree stage reported core_clk's top registers at 599.0 ps after
  three trunk delay buffers, the latest partition at 590.7 ps
  (``FLW-0093``).

Checks seen to fail
-------------------

The new memory-pin guard (``FLW-0174``) was run on ``clean-signoff-1``'s
routed top with a setup uncertainty of 20 ps in place of 28.3 ps and
stopped with the setup slack into the first memory moved from 193.6 to
201.9 ps; with 28.3 ps it passed and the hold at ``wdata_in[25]`` moved from
-17.2 to -37.2 ps under the new uncertainty and back after it was removed.

