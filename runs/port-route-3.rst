port-route-3: the partition with shift-mode repair on every chain and an ECO stage, signed off
===============================================================================================

The partition was rerun by ``make`` from its tree repair (post_cts), since
the shift-mode repair changed after run ``port-route-2`` (25b2270), on the
RTL of 92ffb30, and signed off with ``--record``. The routed database then
went through the new ECO stage (``flow/eco_extract.tcl`` and
``flow/eco.tcl``) and the final, GDS and view stages again. Sign-off of the
final database, on the flow of 9e73f0e::

    SIGNOFF PASS lire_port: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

.. image:: img/lire_port_routed_3.png
   :width: 600

M4 (blue) and M5 (gold), drawn from the GDS by ``make layout-image-lire_port``.

Stages and run times (4 threads, routing 8)::

    post_cts 120 s, shift_hold 72 s, route 4,380 s (detailed route about
    55 min, 0 violations), eco_extract and eco about 150 s, final 92 s,
    views 80, 74 and 62 s, gds 13 s

Changes against port-route-2 and what they did:

- Shift-mode hold repair with ``scan_en`` free: it now saw -118.5 ps
  (port-route-2 had repaired in shift mode without seeing the six gated
  first flops) and inserted 125 hold buffers to +15.0 ps. Sign-off shift
  hold: +22.3 ps at SS, +3.1 ps at FF (was -113.7 ps at SS).
- ECO stage: threshold-voltage swaps on the setup paths under 20 ps at the
  slow corner, on the flow's extraction. 24 cells swapped, worst flow slack
  +4.9 to +20.5 ps. No wire moves, since the L and SL twins have the same
  layout but for the implant.

A failed attempt inside this run: the first ECO session extracted
parasitics and wrote its database in the same session. Extraction drops
the router's patches, and sign-off of that database failed routing (5,585
rule violations), drc and lvs (10 wires missing from the GDS) while timing
passed. Extraction now runs in a session of its own that writes only the
SPEF (9e73f0e), and the second sign-off found the layout clean.

Also in this run: a make run started while a line had been added at the end
of the ROUTING section of ``flow/lire_port/settings.tcl``, which changed that
section's digest, and the route stage started again. It was stopped within
minutes, the ECO settings were moved ahead of ROUTING so that the section
reads as before, and ``build/lire_port/route.sha`` was set back to the
digest of the inputs that had made ``route.odb`` (recomputed with
``flow/stamp.sh``). The stopped start overwrote ``route.log``; the figures
of the route stage below were read from that log before, while it ran.

Figures (sign-off unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - port-route-2
     - port-route-3
   * - setup, func, SS
     - -3.8 ps
     - +1.8 ps (``reg_addr[6]`` to ``u_port_regs/reg_rdata[6]``)
   * - output setup, func, SS
     - -1.1 ps at ``tx_error``
     - +42.6 ps at ``tx_error``
   * - hold, func
     - +26.4 ps SS, +7.4 ps FF
     - +30.1 ps SS, +14.9 ps TT, +3.1 ps FF
   * - hold, shift
     - -113.7 ps SS
     - +22.3 ps SS, +3.1 ps FF
   * - clock slew, TT
     - 44.0 ps
     - 42.5 ps
   * - mean register arrival, SS
     - core_clk 219.5 ps, rx_fclk 254.2 ps
     - core_clk 220.2 ps, rx_fclk 253.9 ps
   * - static IR drop
     - 0.22%
     - 0.22% (1.56 mV on VSS, 1.41 mV on VDD)
   * - power, workload
     - 20.06 mW
     - 20.05 mW
   * - routing, drc, lvs
     - clean
     - clean (14,654 markers in the 13 rules that stock blocks break too)
   * - coverage, mutants
     - 99.9% / 99.7%, 28 of 30 and 18 of 20
     - the same
   * - gatesim
     - 25 of 25
     - 24 of 24 items

Flow figures: functional repair after the tree inserted 4,069 hold buffers
(+32.6 ps setup, +13.8 ps hold on placement parasitics); global route had no
overflow, read -7.6 ps setup and +6.8 ps hold, and repair ended at +24.8 and
+3.6 ps. The partition's own scan shift through its 8 chains passed on the final
netlist of the first ECO attempt, whose swaps change no connection
(``make scan-shift-lire_port``: 11,689 scan flops, 1,494 cycles); it was not
run again on the second.

The hold margin at FF is 3.1 ps inside the partition; flat timing in the top
read hold 4 to 6 ps worse than a block alone on another design, so the top's
flat run decides whether it holds.
