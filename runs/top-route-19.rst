top-route-19: the top with the leaf-reach step, built on the partition's early views
====================================================================================

The top of 4a7763a's RTL, built by ``make build/lire_top/final.gds`` at
3f7d8ee from an empty build folder on a new machine (detailed routing and
after at 3dee3eb, which changed only the abstract comparison before
detailed routing), beside the
partition of ``port-route-11``: up to the route stage's repairs on the
partition's early views (written from its tree), detailed routing and
after on the views of the routed partition.

What changed against ``top-route-18``
-------------------------------------

- Tree stage (af5fa28): a last step legalises the tree and brings every
  clock pin over 25 um from its legal leaf buffer to a leaf of its depth
  within reach, or to a copy of its buffer (``flow/lire_top/cts/leaf_reach.tcl``).
- Route stage (8aa28cc): setup is repaired once more after the hold and
  slew repairs (``route_setup_after_hold``); each repair step logs its run
  time and worst slacks (``FLW-0251``).
- Build (4215dc2): the route stage is two stages, and the top is built to
  its route stage's repairs on the partition's early views. Detailed routing
  on fourteen threads (twelve before).

Tree stage
----------

Stage run times: synthesis 38 s, floorplan 36 s, global placement 369 s,
repair 113 s, tree 603 s, stitch and post-tree as before, shift hold
99 + 50 + 49 s. The tree stage logged the same lines as ``top-trial-19``
(same early views, same inputs), among them::

    [INFO FLW-0093] core_clk: top registers 505.8 ps before and 599.3 ps after 4 delay buffers, latest partition 595.2 ps
    [INFO FLW-0094] u_port0 registers at 617.0 ps after 1 delay buffers, top's at 599.3 ps
    [INFO FLW-0094] u_port1 registers at 598.4 ps after 3 delay buffers, top's at 599.3 ps
    [INFO FLW-0094] u_port2 registers at 603.7 ps after 3 delay buffers, top's at 599.3 ps
    [INFO FLW-0094] u_port3 registers at 622.5 ps after 1 delay buffers, top's at 599.3 ps
    [INFO FLW-0057] fab_clk branch clkbuf_0_fab_clock at 409.9 ps after 7 delay buffers, latest 402.6 ps
    [INFO FLW-0254] 13 clock pins beyond 25 um of their legal buffer: 0 buffers moved to their pins, 10 pins to a leaf of their depth, the rest to 3 buffer copies

On the tree's database, ``scripts/tree_reach.tcl`` (TT, placement estimate)
read 9,568 clock pins, 3 over 25 um from their driver (the worst
``g_bank[0].u_bank/u_access_gate/CLK``, 44.4 um from ``delaybuf_54_core_clk``,
on a net that also drives buffers), and the worst clock-pin slew 40.7 ps
at ``u_counters/g_count[24].u_gate/CLK``. ``scripts/clock_spread.tcl`` (SS,
placement estimate) read fab_clk's 1,024 registers from 428.6 to 442.5 ps,
a spread of 13.9 ps: the clone's branch (``fab_out``) 428.6 / 431.5 /
433.9 ps (earliest / mean / latest), the delayed branch (``stage``)
436.0 / 438.8 / 442.5 ps.

The first delay buffer at ``u_port3``'s clock pin took its registers from
585.9 to 622.5 ps, 23.2 ps past the top's mean where it had been 13.4 ps
short of it; ``u_port0`` alike stands 17.7 ps past. A change that takes
such a buffer out again (not in the flow at this run) was tried on this
run's placement in a scratch copy: ``u_port3`` then stood at 585.9 ps and
the latest partition mean fell from 622.5 to 617.0 ps; nothing else in the
tree stage's log changed.

Route stage: global route and repairs (5,020 s)
-----------------------------------------------

Global routing had no overflow (1,906,868 um; M6 at 30.0%, M2 at 26.8%).
Each step on the global-route estimate (``FLW-0251``, seconds from the
stage's start, worst setup / worst hold in ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - What it did
     - Setup after
     - Hold after
   * - global route
     - 544 s
     -
     - -126.5 (``g_bank[0].u_bank/out_data[127]``)
     - -24.5
   * - slew repair
     - 1,832 s
     - 894 slew and 2 capacitance violations; 1,587 buffers in 841 nets,
       197 resized
     - -71.2
     -
   * - setup repair
     - 1,873 s
     - 12 buffers, 2 pin swaps, 2 clones
     - +27.1
     -
   * - hold repair (28 ps at the memories' clock pins)
     - 4,529 s
     - 1,558 endpoints; 1,614 buffers
     - +25.7
     -
   * - legalisation
     - 4,581 s
     -
     - +5.5 (``g_bank[0].u_bank/out_data[240]``)
     -
   * - slew after hold
     - 4,673 s
     - 49 violations against the 20% margin; 43 buffers in 48 nets
     - +5.5
     -
   * - hold again, legalisation
     - 4,905 s
     - 128 endpoints; 153 buffers
     - +5.5
     -
   * - setup after hold, hold again, legalisation
     - 4,967 s
     - 5 cells resized (4 flavour swaps) against the setup margin's 2
       endpoints; no hold violation then
     - +25.9 (``g_bank[3].u_bank/u_access_gate/ENA``)
     - +25.0

The legalisation after the hold repair cost 20 ps of setup at
``g_bank[0].u_bank/out_data[240]`` (+25.7 to +5.5 ps), and the setup repair
after the hold repair took it back with five resizes; it added no buffer, so
hold stayed at its margin. ``top-route-18`` ended this stage at -52.2 ps
with no such step. Of the stage's 5,020 s the hold repair took 2,656 s.

Detailed routing and ECO
------------------------

Detailed routing on fourteen threads took 4,440 s (``top-route-15``: 1 h
44 min on twelve) and ended after its 20 passes with 2 markers, both
``Lef58EolKeepOut`` on M4 at (255.421, 206.4) um between ``out_data[367]``
and the unused outputs ``descriptor_out[56]`` and ``[57]`` of
``g_manager[1]``'s descriptor memory: the pattern that the wire patch of
``top-route-14`` mended beside the same memory. The patch list fits that
route only, so the ECO took no patch step. Peak memory was under 30 GB.

ECO step times: extraction 62 + 61 s, setup 53 s, shift hold 153 s, clock
balance 136 s, shift inputs 137 s, functional 141 s; final 129 s, GDS 24 s.

- Shift hold: one endpoint under 5 ps before the ECO, 2.4 ps at
  ``u_counters/event_pulse[6]`` (not a scan input, left alone); after the
  shift-input step 18.4 / 13.3 / 2.4 ps at SS / TT / FF (``FLW-0225``), with
  no data-pin swap needed (``FLW-0221``: 0 pins under 5 ps).
- Clock balance: core_clk's worst port register 49.9 ps from the mean
  against 47.0, 39.3 ps after 2 swaps (``FLW-0144``).
- Functional hold on the flow's extraction (``FLW-0131``, ``FLW-0136``):
  -1.3 / -1.4 / -9.1 ps at SS / TT / FF before the functional step's swaps,
  -1.3 / +1.1 / -5.6 ps after 10 swaps. The misses are at
  ``g_manager[0].u_manager``'s ``descriptor_in`` and ``in_release_at``
  registers (-1.1 and -1.3 ps, no swap helped), ``partner_in_ack`` and
  ``u_counters/event_pulse[6]`` (-5.6 ps at FF). The route stage's hold
  repair had read them at its 25 ps margin on the global-route estimate,
  with the partition's early views; ``top-route-15b`` met functional hold
  at every corner. Whether the early views or the estimate lost the
  margin was not traced.
- Functional setup after the ECO: +29.9 / +202.2 / +287.5 ps at SS / TT / FF
  on the flow's extraction (``FLW-0137``).

Flat timing
-----------

``make flat-timing`` on this run's final database and extraction with the
partition's sign-off extraction of ``port-route-11`` (run at 3df67db, before
the top's sign-off had written its own extraction):

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Limit
     - ``top-route-19``
     - ``top-route-15b``
   * - fab_clk skew
     - 80 ps
     - 57.1 ps, met
     - 80.7 ps
   * - fab_clk insertion
     - 350 ps (no worse than 490.0)
     - 480.5 ps
     - 503.2 ps
   * - core_clk insertion
     - 595 ps (no worse than 702.8)
     - 722.7 ps, at the top's own ``g_manager[1].u_manager/frame_word[0]``
     - 710.2 ps
   * - core_clk skew
     - 100 ps
     - 187.0 ps
     - 172.2 ps
   * - Core reset into the partitions (north input setup)
     - 0 ps
     - +11.7 ps at ``u_port0``, +80.5 or more at the others; met at TT
       and FF
     - +7.4 ps at ``u_port0``
   * - tx_fclk from the eye centre
     - +/-10 ps
     - -10.5 ps at ``u_port2`` at FF, missed; met at SS and TT
     - -8.6 ps at worst, met

``scripts/clock_spread.tcl`` on the final database and extraction (SS)
places both clock figures:

- fab_clk, 1,032 registers from 423.5 to 480.5 ps: the clone's branch
  (``fab_out``, fed over 281.3 um through three buffers) 473.0 / 477.5 /
  480.5 ps, the branch with seven delay buffers (``stage``) 423.5 / 428.4 /
  433.6 ps. On the tree's estimate the clone's branch was the earlier one
  (431.5 ps mean against 438.8): routing made the long feed 46 ps slower
  than its estimate and the delay-buffer branch 10 ps faster. The feed's
  wires carry no non-default rule. This is the cause of fab_clk's skew
  after routing; this route's 57.1 ps meets the limit, but by the luck of
  the balance's direction, not by design.
- core_clk, the top's 8,265 registers from 535.7 to 722.7 ps: the branch
  below ``delaybuf_61_core_clk`` (2,021 registers) 607.5 / 655.9 /
  722.7 ps, the branch below ``clkbuf_0_clk`` (6,244 registers) 535.7 /
  613.4 / 721.3 ps. The tree stage balanced the top's mean to 599.3 ps on
  its estimate; routed, the mean is 623.8 ps and the latest register stands
  99 ps after it. The partitions' latest registers read 591.3 to 622.2 ps.

Sign-off
--------

``signoff run signoff/lire_top.toml`` at 3df67db, started at 02:57 UTC.
It ended after 3,034 s::

    SIGNOFF FAIL lire_top (not signed off): 24 passed; failed: macros, routing; open: clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults
    OPEN  clocks       14 of 16 items passed, 2532 s
            fail slew/func/TT: 65.399 ps (at most 60), u_crossbar/insert_data[140]$_DFF_P_/CLK; 6 of 9500 pins over
    FAIL  routing      4 of 5 items passed, 2876 s
            fail rules/Lef58EolKeepOut/M4: 2 ...: g_manager[1].u_manager/descriptor_out[56] and out_data[367] at 255.421 206.388 um, g_manager[1].u_manager/descriptor_out[57] and out_data[367] at 255.421 206.436 um
    PASS  drc          3 of 3 items passed, 2986 s
    PASS  mutants      2 of 2 items passed, 2696 s
    PASS  record       18 of 18 items passed

The other checks:

::

    PASS  slack        42 of 42 items passed, 600 s
    PASS  corners      11 of 11 items passed, 600 s
    OPEN  electrical   9 of 13 items passed, 599 s
            fail slew/func/SS: 7 pins over; worst u_crossbar/_17688_/A2 0.3524 ns (at most 0.32), u_crossbar/_13642_/A2 0.3523 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst u_crossbar/_17688_/A2 0.3237 ns (at most 0.32), u_crossbar/_13642_/A2 0.3236 ns (at most 0.32)
            (shift alike)
    FAIL  macros       14 of 15 items passed, 936 s
            fail lef/lire_port: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 6 more
    PASS  lvs, bench, gatesim, power, equiv, parasitics, grid, placement, crossings, structure, size, design, coverage, rtl, lock

The macro check compares the partition's LEF with the one in the top's
database: the top read the early abstract at its floorplan, and reading the
routed partition's abstract before detailed routing did not replace the
master that the database holds, so the top was also routed in detail
against the early obstructions, which leave 0.113 um more of the
partition's west edge open on M1 to M5. The early-view build is therefore
a trial only (913d3e9).

Clock-pin slew, read outside sign-off on the flow's final database and
extraction at TT (an ``sta`` session of the top with the partition's views,
``slew_max`` at every register clock pin, 9,524 pins): 65.4 ps at
``u_crossbar/insert_data[140]``, six pins of ``u_crossbar``'s
``insert_data`` registers over 60 ps, the tenth worst 58.8 ps. The tree
stage's estimate had read 40.7 ps at worst. The miss of ``top-route-15b``
(``g_bank[0].u_bank/out_data[187]``) is not among them. Sign-off's own
check read the same pin at the same 65.4 ps.
