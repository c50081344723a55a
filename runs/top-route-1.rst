top-route-1: first placement and global route of the top (R6)
==============================================================

The top was synthesized (36,380 cells, with the partitions as black boxes),
floorplanned with the four partition abstracts along the south edge, the
sixteen SRAMs and four register files in the SRAM row, and placed, repaired
and globally routed. Three global routes were made as the floorplan changed,
on the RTL of the working tree between commits 30ff0e7 and fd11ab0 (the
changes in that span touched the port's insertion, the retry window and the
replay manager's refill, none of the paths below). The first, with the SRAM row lower and
the crossbar band narrower, ended with 199 overflowing tiles and a WNS of
-381 ps (TNS -5,634 ps). This record is of the second, with the fabric
register stages at the die's east and west ends.

.. image:: img/lire_top_placed.png
   :width: 700

Global route finished with congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M5             2419779        397957           16.45%             0 /  3 / 68
    M6             2153742        604148           28.05%             2 /  0 / 102
    M7             2644407         71897            2.72%             0 /  2 / 28
    Total         14687264       3051972           20.78%             4 /  7 / 249

The horizontal usage map (tiles of 10 um, tens of percent, north up) shows the
hot band just above the partitions, where the crossbar runs east and west.
The middle columns reach 80 to 90% of the horizontal tracks, as the review's
finding R6 predicted for the cut between columns 1 and 2::

    00125555466554456678766778877887788876666445654666422210
    00000000012333444577766889998877666654433233321111000000

Timing after global route, worst endpoints::

    s_axi_arready (output)        -229.42
    u_fabric_pipe/fab_out[187]    -120.75
    g_bank[1]...u_sram.address[7]  -73.99

Diagnosis:

- The AXI ready outputs were gated by the core reset synchronizer, a
  ``core_clk`` register. It launches half a ``cfg_clk`` period into the cycle,
  and the path then meets the 940 ps output budget. No placement can fix
  this. The fix gives the gate its own synchronizer of ``core_rst_n`` on
  ``cfg_clk`` (next run).
- The fabric path's second stage sits too far from the first in the reserved
  regions.
- The SRAM address registers of bank 1 are fed across the crossbar band.

The fix for the fabric path and the overflow followed from the same picture.
The pass-through's two stages were fenced in the gaps between banks 0 and 1
and between banks 2 and 3 (x about 140 and 420 um), which splits the 560 um
run in proportion to the 550, 1,000 and 550 ps that each leg has. The third
global route on the same RTL then ended with no overflow::

    Total         14687453       2959733           20.15%             0 /  0 /  0
    wns max -225.30
    tns max -2326.24

Its worst path is the AXI ready path above. The next worst, -88.6 ps, is the
store slot phase (``TIME[1:0]``), which fans out to about 2,200 crossbar
selects through four levels of buffers. A copy of the phase count for each
bank would remove it.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - WNS (ps)
     - TNS (ps)
   * - first floorplan
     - 199
     - -381
     - -5,634
   * - fabric stages at the die ends
     - 249
     - -229
     - not kept
   * - fabric stages between the banks
     - 0
     - -225
     - -2,326

The third global route's per-layer usage and horizontal usage map are kept
beside this record as ``top-route-1-layers.txt`` and
``top-route-1-congestion.txt``, copied from the build folder, where
``flow/route.tcl`` writes them. The map is the flow's own estimate from the
route guides and leaves out macro blockages, so it reads high in the middle
of the crossbar band where the router reports no overflow.
