top-route-4: the top's make run, stopped in detailed routing
============================================================

``make layout-lire_top`` took the top from its floorplan (synthesis
unchanged) with the routed partition's views of run ``port-route-2`` and the
flow of 36b0fe0, with the clock plan of run ``top-route-3`` and a reserve of
10% on M6 and M7.

Stages (4 threads, routing 8)::

    floorplan to shift_hold  03:07 to about 03:50
    route: global route 13 min, repair at global route about 40 min,
           detailed route stopped by hand after 18 min

Figures before routing:

- The cfg_clk root got 17 delay buffers, which put its registers at
  602.9 ps against 602.1 ps for the core_clk registers (slow corner,
  placement parasitics).
- 8 chains of 1,126 or 1,127 flops with 16 lockup latches.
- Functional repair after the tree: 2,547 hold buffers, setup +23.9 ps and
  hold +12.1 ps after it. Shift-mode repair, with ``scan_en`` free: 217 hold
  buffers, from -90.8 ps to +15.0 ps.

Global route ended with no overflow::

    M2  24.82%   M3  18.57%   M4  24.17%   M5  13.13%   M6  31.76%   M7  2.53%
    Total overflow 0

On global-route parasitics setup read -184.8 ps and hold -80.5 ps. Repair
brought setup to -4.3 ps (3 endpoints at ``g_bank[0].u_bank/u_access_gate``)
and then spent about 40 minutes on hold at 1,075 endpoints. Why hold fell from
+12.1 ps to -80.5 ps between placement and global-route parasitics was not
read before the run was stopped.

Detailed routing then failed at the memories' pins::

    [ERROR DRT-0255] Maze Route cannot find path of net
      g_bank\[0\].u_bank/g_half\[0\].g_column\[0\].u_sram.read_data\[74\]
      in worker of routeBox ( 31920 207480 ) ( 35910 211470 ).
    Failed to find a path between pin
      g_bank\[0\].u_bank/g_half\[0\].g_column\[0\].u_sram.u_macro/wd_in[20]
      and source aps

Within 18 minutes 44 such errors had come from the first memories in the
router's order, and the router held 31 GB, so the run was stopped.

Cause: every signal pin of ``fakeram_256x128`` and ``fakeregfile_64x64`` is
a 24 nm square on M4 whose centre lies 12 nm above a multiple of 48 nm from
the macro's origin (``wd_in[20]``: 44.976 to 45.000 um). The M4 tracks lie
12 nm above multiples of 48 nm from the die's origin. The memory row stood at
186.57 um, 42 nm above a multiple of 48 nm, so every memory pin lay 6 nm off
its track. The partitions stand at 4.32 um, a multiple of 48 nm, and
their pins routed.

Fix: the memory row now stands at 185.76 um, the nearest row edge below that
is a multiple of 48 nm (rows start at 1.08 um and are 0.27 um high, so every
eighth row edge qualifies). The next run rebuilds the top from its floorplan.
