top-trial-18: the top's tree stage with leaves bounded by their furthest register
==================================================================================

A trial of the tree stage for the top's clock-pin slew miss of
``top-route-15`` (67.8 ps at TT at ``g_bank[0].u_bank/out_data[187]``,
against 60 ps). It ran in a build folder of its own, from synthesis, with
``PORT_VIEW_STAGE=post_cts``: the top was placed on the partition's views
written from its tree stage, so that it could start while the partition
routed. Those views give the partition's clock latency as the tree estimates
it, not as routed, so this run's placement and tree are a trial and not the
layout that ``make`` builds. It was not routed.

The tree stage ran three times on the same placement:

.. list-table::
   :header-rows: 1

   * - Tree stage at
     - What changed
     - Leaf buffers moved, split, re-placed
     - Furthest register from its leaf buffer, after legalisation
   * - a65af69
     - the leaf split cuts at the widest gap and puts each part's buffer at
       the centre of its box (it cut at the median and used the mean)
     - 8 moved (``FLW-0065``); 62 leaves split with 73 copies
       (``FLW-0151``)
     - 42.8 um (``clknet_4_0_0_cfg_clock``, 5 registers) and 41.2 um
       (``clknet_leaf_3`` of ``g_bank[0].u_bank``'s ``out_clk``, 3
       registers); 11 leaves over 30 um, of 802
   * - a65af69 and the recentre rule of 01e6cb1
     - a driver whose furthest pin is over 25 um away also moves to the
       box's centre
     - 128 moved; 62 split with 73 copies
     - not measured
   * - 01e6cb1
     - and a register over 25 um from its leaf buffer moves to the nearest
       leaf of its tree and depth (``flow/lire_top/cts/leaf_outliers.tcl``)
     - 128 moved; 62 split with 73 copies; 28 registers moved to another
       leaf and 33 leaf buffers placed again (``FLW-0248``)
     - 30.3 um (``clknet_leaf_42_clk_regs``, 21 registers); 2 leaves over
       30 um

The figures in the last column come from a script run on each tree-stage
database (not committed): for every clock net whose loads are register and
clock-gate clock pins only, the Manhattan distance from its driver's centre
to the furthest such pin.

The leaf of 3 registers in the first row is the pattern of the
``top-route-15`` miss: two registers at x = 176.5 um, one at 222.9 um, and
the buffer legalised to y = 199.7 um, 13.6 um below the centre of their box.
The split cuts no leaf of fewer than six registers (design review C24), so
only the move of its far register to another leaf of the same depth shortens
it: ``g_bank[0].u_bank/out_data[102]`` went to ``clock_split_59`` at 8.0 um.

The trunk balance read the same means on every run, to 0.1 ps::

    [INFO FLW-0093] core_clk: top registers 505.8 ps before and 599.3 ps after 4 delay buffers, latest partition 595.2 ps
    [INFO FLW-0057] fab_clk branch clkbuf_0_fab_clock at 409.9 ps after 7 delay buffers, latest 402.6 ps

Clock-pin slew is a routed figure, so this trial shows only that the leaves
got shorter; the routed top of the present flow is ``top-route-18``.
