top-trial-19: the top's tree stage with the leaf-reach step
===========================================================

A trial of the top's tree stage at af5fa28, for the clock-pin slew miss of
``top-route-15``. It ran in a build folder of its own, from synthesis, with
the top placed on the partition's views written from the partition's tree
(the build option of that commit, ``PORT_VIEW_STAGE=post_cts``), so it is a
trial and not a layout for sign-off. Its route stage was cut off by the end
of the session that started it, before global routing had reported, so this
record holds the tree stage only.

Stage run times: global placement 298 s, repair 103 s, tree 577 s, stitch
27 s.

Tree stage
----------

::

    [INFO FLW-0065] 128 leaf drivers moved to their clock pins
    [INFO FLW-0151] 62 long leaves split with 73 buffer copies
    [INFO FLW-0248] 28 far register clock pins moved to a nearer leaf of their depth, 33 leaf buffers placed again
    [INFO FLW-0093] core_clk: top registers 505.8 ps before and 599.3 ps after 4 delay buffers, latest partition 595.2 ps
    [INFO FLW-0058] clkbuf_0_clonenet_1_fab_clock fed from ... over 281.3 um through 3 buffers
    [INFO FLW-0056] fab_clk branches before balance: branch_feed_0 402.6, clkbuf_0_fab_clock 241.7
    [INFO FLW-0057] fab_clk branch clkbuf_0_fab_clock at 409.9 ps after 7 delay buffers, latest 402.6 ps

The new last step of the tree stage (``flow/lire_top/cts/leaf_reach.tcl``)
legalised the tree and then found 13 clock pins over 25 um from their legal
leaf buffer (``FLW-0254``): 10 went to a leaf of the same tree and depth
within reach (``FLW-0252``), 3 got a copy of their buffer beside them
(``FLW-0253``). The legalisation after it moved no cell more than 0.5 um.
One of the ten, ``u_counters/g_count[56].u_gate``, went to a delay buffer of
the trunk balance at the same depth, which drives other loads too.

Clock pins on the tree's database (``scripts/tree_reach.tcl``, TT,
placement estimate, clock wires at M5's resistance and capacitance):
9,568 clock pins, 3 over 25 um from their driver and 2 over 30 um:
``g_bank[0].u_bank/u_access_gate/CLK`` at 44.4 um from ``delaybuf_54_core_clk``
and ``g_bank[3].u_bank/u_data_gate/CLK`` at 30.1 um. Both hang on nets that
also drive buffers, which the leaf-reach step leaves alone since it moves
pins of pure leaves only. The worst clock-pin slew on the estimate was
40.7 ps, at clock gates of ``u_counters``' ``g_count``.

The fab_clk tree's insertion is set by its feed: the clone's root stands
281.3 um from the select and is fed through three buffers, and the other
branch (at 241.7 ps) took 7 delay buffers to meet it. The feed nets carry no
non-default rule, unlike the trunk; whether that is why fab_clk's skew and
insertion grew after routing in ``top-route-15`` was not tested here.

Not measured: anything after the tree stage (the run was cut off).
