port-route-1: first routed partition and its first whole sign-off run
=====================================================================

The partition was taken from synthesis to GDS at full size with the new
stages: clock trees, scan stitching after the tree, post-tree repair at the
slow and fast corners, global and detailed routing with fill, extraction and
the GDS merge. The RTL is that of 92ffb30. The flow scripts changed while the
run went on, so the database stems from the scripts of 3781540 for synthesis
to post-tree repair and of cdea0f8 for routing, final and GDS. `make` from a
later commit rebuilds it from synthesis rather than reusing it.

.. image:: img/lire_port_routed_1.png
   :width: 600

Stages and run times (4 threads, routing 8)::

    synth 77 s, floorplan 40 s, global_place 390 s, repair 61 s
    cts 169 s, stitch 36 s, post_cts 135 s
    route 5,578 s (global route, repair, fill, detailed route)
    final 99 s, gds 14 s

Clock trees and scan:

- ``core_clk`` and ``rx_fclk`` trees of BUFx4 to BUFx12 in LVT, clock wires
  estimated on M5. Sign-off reads a mean register arrival of 218 ps for
  ``core_clk`` and 258 ps for ``rx_fclk`` at SS, a latency of 267 ps and a
  skew of 166 ps. The skew counts the clock gates, which sit about 120 ps
  earlier than the registers behind them.
- The forwarded clock's inverter takes the leaf of 24 transmit flops.
- 8 chains of 1,461 flops each, every chain with its share of the receive
  flops, one lockup latch and then its share of the core flops, so that
  every chain ends on a core_clk register.

Why the chains are stitched after the tree: a trial that stitched them by
location before the tree needed 10,320 hold buffers (+9.6% area), since
neighbours in a chain sat on different leaves up to 45 ps apart at FF.
Ordered by leaf, then by place, the same partition needed 3,351.

Repair: 82 hold buffers after the tree, then at global route 5 design
buffers and 326 hold buffers. Global route ended with no overflow (M2 55%,
M3 54%, M4 36%, M5 12%). Detailed route needed 8 iterations and ended with
0 violations and 0 antenna violations.

Sign-off (``signoff run signoff/lire_port.toml``, 1,708 s)::

    SIGNOFF FAIL lire_port (not signed off): 9 passed; failed: equiv, rtl,
    structure, crossings, placement, macros, grid, routing, antenna, power,
    ir, drc, lvs, corners, parasitics; open: gatesim, slack, clocks,
    electrical, record

Every check in the failed list failed only because its pending row from the
placed stage still stood ("nothing fails under the pending row"). These rows
are now removed. The real misses, now in the pending list:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and next step
   * - setup, func, SS
     - -16.6 ps, 16 endpoints
     - register read mux (``reg_addr`` to ``reg_rdata``); more repair margin or an ECO
   * - output setup, func, SS
     - -41.8 ps at ``tx_error``
     - its flop is on another leaf than the forwarded clock; place the transmit flops on the forwarding leaf's cluster
   * - hold, shift, SS/TT/FF
     - -158.8, -111.8, -85.9 ps
     - scan inputs to the first flop of a chain; repaired since 9001ece
   * - port buffers
     - 15 scan ports
     - buffered by stitching since 9001ece
   * - clock slew, TT
     - 61.55 ps against 60 ps, 8 pins
     - FIFO entry leaves; bound the leaf slew
   * - gatesim
     - all runs stop at 1 ns
     - the top's ``abort_page_owned`` assertion fires before the top's reset synchronizer has seen a clock edge, on random start values

Figures that passed: functional hold +12.4 ps at SS and +4.5 ps at FF,
setup at TT +16.0 ps and at FF +47.6 ps, placed cells 41,326 with
7,442 um2 of cell area (63.3% of the core after the tree and repair, from a
start of 58%), power 19.7 mW on the workload, static IR drop 0.28% (1.98 mV)
against 1.0%, 0 router violations, 0 DRC markers outside the 13 rules that
stock blocks break, LVS by the command's metal trace clean, equivalence with
the synthesized netlist and with the RTL proved, crossings clean, coverage
99.9% of lines and 99.7% of branches, mutants 28 of 30 and 18 of 20 in this
run's draw.
