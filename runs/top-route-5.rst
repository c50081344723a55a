top-route-5: the top with its memory row on the track grid (unfinished)
=======================================================================

The top was rebuilt from its floorplan with the memory row at 185.76 um (the
fix of run ``top-route-4``) and the flow of 0d03404. It ran stage by stage
with the flow's own scripts in ``build/lire_top``, outside make, against the
partition of run ``port-route-2``. Make would have rebuilt the partition
first, because the shift-mode repair changed after that run (25b2270),
and that rebuild would not have ended within the session. The run was still
in detailed routing when this record was written, so it has no routed
database, GDS or sign-off run.

Stages and run times (4 threads, routing 8)::

    floorplan 51 s, global_place 371 s, repair 87 s
    cts 166 s, stitch 35 s, post_cts 317 s, shift_hold 125 s
    route: global route about 13 min, repair at global route about 55 min,
           detailed route started at 06:06

Figures:

- cfg_clk got 18 delay buffers: 630.9 ps at its registers against 613.2 ps
  for core_clk (slow corner, placement parasitics).
- 8 chains of 1,126 or 1,127 flops with 16 lockup latches. The chains end
  88 to 250 um from their scan outputs, since each chain's core_clk share lies
  in the crossbar band.
- Functional repair after the tree: 4,082 hold buffers, then setup +24.6 ps
  and hold +11.8 ps. Shift-mode repair with ``scan_en`` free: 399 hold
  buffers, from -113.8 ps to +15.0 ps.
- Global route with no overflow (M6 at 31.5% of its tracks, M7 at 2.6%).
  On global-route parasitics setup read -141.0 ps and hold -64.8 ps. Repair
  inserted 276 design buffers and 542 hold buffers and ended at -8.6 ps
  setup and -9.5 ps hold, which detailed routing and sign-off have still to
  judge.
- Detailed routing found access to every memory pin: 30% into its first
  iteration it had reported no ``DRT-0255``, where run ``top-route-4`` had
  44 within 18 minutes. The router then held 29 GB.

Not yet known: whether detailed routing converges within its 20 iterations,
and every routed and signed-off figure of the top.
