top-route-2: first top pass after the clock tree (stopped at global route)
=========================================================================

The top was taken through placement, its clock trees, scan stitching and
post-tree repair, then global routing, on the RTL of 92ffb30 and the flow
of 48a3961 to cdea0f8. It used partition views written from the partition's
tree (``PORT_VIEW_STAGE=post_cts``), so that it could start while the
partition routed (``port-route-1``). It was built in a folder of its own.

Stages and run times (4 threads)::

    synth 34 s, floorplan 47 s, global_place 311 s, repair 111 s
    cts 120 s, stitch 39 s, post_cts 375 s
    route: global route stopped after 10 extra iterations

Three faults were found and fixed on the way:

- Timing repair at placement cloned the ``fab_clk`` select, and with the
  select marked do-not-touch at the floorplan, timing-driven placement
  stopped (RSZ-3006). The selects are now held out of placement repair only.
- The tree builder itself clones the ``fab_clk`` select to serve the two
  fabric stages (``clone_1_u_fab_clock_select``), so stitching now counts a
  clone's registers in its select's domain.
- The register tree's free leaves stand 78 to 142 um from the memories, whose
  registers sit behind clock gates. Each memory clock pin now gets a BUFx12
  at the pin, fed from the nearest free leaf.

Scan: 8 chains of 1,126 or 1,127 flops, each with its share of cfg_clk,
fab_clk and core_clk flops and 2 lockup latches (16 in all), shorter than
the partition's chains of 1,461.

After the tree, repair inserted 10,361 hold buffers and still ended at
-214.9 ps setup and -259.0 ps hold. The worst paths ended on scan inputs
(``u_fabric_pipe/fab_out[12]/SI``, ``g_bank[0].u_bank/out_data[214]/SI``)
with required times of 152 to 622 ns: the functional constraints timed the
lockup paths from cfg_clk to fab_clk and from fab_clk to core_clk at the
clocks' common multiple, although no functional path joins these clocks.
Those clock pairs are false paths since 9001ece, with their reason in the SDC.

Global route then ended with congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2272839        679709           29.91%             1 /  0 /  3
    M3             2917329        719038           24.65%             0 /  1 /  5
    M4             2249064        655750           29.16%             2 /  0 / 24
    M5             2414359        456343           18.90%             0 /  2 / 13
    M6             2115353        625431           29.57%             3 /  0 / 1199
    M7             2571462        103706            4.03%             0 /  1 /  8
    Total         14540406       3239977           22.28%             6 /  4 / 1252

    [ERROR GRT-0116] Global routing finished with congestion.

At placement (``top-route-1``) the same floorplan routed with no overflow,
so the overflow comes from what the tree and repair added. The congestion
map of this pass was not read before the session ended. The likely causes are
the clock nets, which route on M4 to M7, and the 10,361 hold buffers on the
lockup paths. The next pass reruns the top with the SDC fix, which removes
those buffers, and reads the congestion map before detailed routing.

Second pass
-----------

The top was run again from its floorplan with the scan-crossing exceptions
(flow of 25e0f71, the same early partition views rebuilt). Hold repair after
the tree still inserted 11,054 buffers, from a worst hold slack of -313.4 ps
at ``u_register_bridge/reg_addr[7]``, and setup ended at -148.8 ps at
``scan_out[7]``. The tree report shows why (latencies as the tree step
reports them)::

    cfg_clk   107.8 to 243.5 ps
    core_clk  286.2 ps at the registers, 847.2 ps at the memory clock pins
    fab_clk   210.0 to 401.6 ps

- cfg_clk and core_clk are related clocks with aligned source edges, but the
  small cfg_clk tree arrives well before the core_clk tree, so every path
  from the register bridge's cfg_clk side into core_clk needs hold padding.
  The cfg_clk tree needs delay at its root to meet the core_clk registers'
  mean arrival.
- A memory fed over a wire of up to 142 um from the nearest free leaf is
  clocked up to 560 ps after its registers. The memories need leaves of
  their own near the SRAM row, built by the tree builder with the register
  tree's latency as their target.
- ``scan_out`` in functional mode carries the partitions' chains through the
  top with the partitions' own north budget on both sides of the boundary,
  which adds up to more than a period. Those outputs need a budget that
  counts the partition's part.

Its global route ended with congestion again, spread wider over the layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2272729        698065           30.71%             3 /  0 / 10
    M3             2917329        762098           26.12%             0 /  2 / 93
    M4             2249064        669367           29.76%             3 /  0 / 195
    M5             2414359        471893           19.55%             0 /  4 / 140
    M6             2115353        599130           28.32%             3 /  0 / 568
    M7             2571462         87419            3.40%             0 /  4 / 99
    Total         14540296       3287972           22.61%             9 / 10 / 1105

Average usage stays under a third on every layer, so the overflow is local.
It is not yet located on a map. The hold buffers of the two latency faults
above are the first suspect.
