top-route-3: the top's clock plan after the tree, to global route
=================================================================

This pass took the top from its floorplan through the tree, stitching,
post-tree repair in both modes and global routing, with the routed
partition's views of run ``port-route-1`` and the flow of 62c198f to
the commit that records it. It ran in a build folder of its own, beside the
partition's rerun, to settle the clock plan before the top's make run.

Memory clocks
-------------

In run ``top-route-2`` the memory clock pins were taken off the net before
the tree and fed from the register tree's nearest leaf afterwards. A second
scheme, one leaf buffer per bank fed from a level above the nearest leaf,
still clocked bank 0's memories at 960 to 1,000 ps, because the nearest
leaf stands 138 um away. With the pins left on the net, the tree builder puts
the memories on its macro tree with the four partitions and the clock gates,
and its latency balancing (``CTS-0033 Balancing latency for clock core_clk``,
69 delay buffers) brings every branch to the partitions' insertion. Arrivals
at the slow corner, placement parasitics::

    core_clk registers       535 to 661 ps, mean 593 ps (8,800 pins)
    memory clock pins        547 to 617 ps (24 pins)
    partition core_clk pins  335 to 360 ps (plus about 220 ps inside)
    cfg_clk registers        195 to 219 ps, mean 201 ps
    fab_clk registers        358 to 372 ps

The memories now arrive within 45 ps of the registers' mean, so the detach
and attach steps were removed.

Related clocks
--------------

cfg_clk registers arrived about 390 ps before the core_clk registers, so
every cfg-to-core path needed hold buffers. A new step after the tree puts
BUFx4 cells between the cfg_clk select and its tree. The first measured
24 ps, and 17 in all brought the cfg_clk registers to 610 ps against the
core_clk mean of 593 ps.

Repair after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2 (second pass)
     - top-route-3
   * - Hold buffers, functional repair
     - 11,054
     - 2,687
   * - Setup after repair (placement parasitics)
     - -148.8 ps
     - +5.5 ps
   * - Hold after repair
     - -259.0 ps
     - +7.0 ps
   * - Hold buffers, shift-mode repair
     - not run
     - 360 (from -133.0 ps to +9.9 ps)

Global route
------------

Global routing of this database, with the stock reserve of 25% on every
layer, ended with 203 overflows, 186 of them on M6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             2245297        645278           28.74%             3 /  0 / 13
    M5             2411059        441067           18.29%             0 /  1 /  2
    M6             2114401        626241           29.62%             1 /  0 / 186
    M7             2571462         92625            3.60%             0 /  1 /  2
    Total         14524735       3157438           21.74%             4 /  2 / 203

The congestion map (horizontal layers, tiles of 10 um, tenths of capacity,
north at the top) puts all of it in the crossbar band between the memory row
and the partitions, in the middle of the die::

    01124444554444444456658777788877755675554334555444433321
    000145543666543555688789998889#8887876755434543666422210
    000000000111122344677779#9999998776765533211110000000000
    00001111111111123456767888888888765543322100000000000000

The upper layers carry no cell pins, so M6 and M7 now keep a reserve of 10%.

With that reserve, the same database routed globally with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2269807        556739           24.53%             0 /  0 /  0
    M3             2912709        520861           17.88%             0 /  0 /  0
    M4             2245297        549719           24.48%             0 /  0 /  0
    M5             2411059        335337           13.91%             0 /  0 /  0
    M6             2629547        835373           31.77%             0 /  0 /  0
    M7             3357328         92027            2.74%             0 /  0 /  0
    Total         15825747       2890056           18.26%             0 /  0 /  0

Setup read -334.5 ps on global-route parasitics before the route stage's own
repair, mostly from long unbuffered wires in the crossbar band (a slew of
420 ps at ``g_bank[0].u_bank/out_data[204]``) and from the transmit
outputs, whose forwarded clock mixes the two corners loaded in this session.
The make run of the top repairs at global route before detailed routing.
