top-route-15: the core reset release laid out for the partitions' pins
=====================================================================

The top of 4a7763a's RTL on the partition of ``port-route-10``, built in the
build folder of ``top-route-14`` from its tree stage on, at e67b09e; the
stages up to placement kept their databases, since their stamps matched.
The ECO and final stages ran at 57bf7d6.

What changed
------------

Flat timing of ``top-route-14`` missed north input setup at SS at
``u_port3`` (-18.4 ps) and ``u_port0`` (-14.7 ps), both on the core reset
release from the top's synchronizer to the partitions' ``core_reset_n``
pins. The repair after placement had buffered that net for its loads alone:
a NAND2x1, two BUFx3 and two BUFx2 carried it about 300 um to the
partitions, the last wire into ``u_port0`` and ``u_port3`` was 72 to 77 um
long, and the pins read up to 137 ps of slew at SS. The partition's timing
model holds one arc per pin, taken at the constraints' slew, so the top's
sign-off read the path as met (+7.5 ps).

Two changes before the tree (e67b09e):

- A new step, ``flow/lire_top/cts/reset_drivers.tcl``, walks back from each
  partition's ``core_reset_n`` pin through its buffers to the
  synchronizer's output gate. It makes each buffer on the chains a BUFx12f
  in its own flavour, the gate a NAND2x2, and puts a BUFx6f at each pin
  whose driver stands more than 20 um from it::

      [INFO FLW-0206] core reset: u_port0/core_reset_n was 76.5 um from its driver place30474, buffered at the pin
      [INFO FLW-0206] core reset: u_port1/core_reset_n was 56.6 um from its driver place30475, buffered at the pin
      [INFO FLW-0206] core reset: u_port3/core_reset_n was 72.3 um from its driver place30476, buffered at the pin
      [INFO FLW-0210] core reset: 5 chain buffers and gate u_core_reset_sync/_6_ sized (6 changed), 3 pin buffers added

  On the placement estimate with ideal clocks the pins' arrival moved from
  476.8 to 420.7 ps at ``u_port0`` and from 471.8 to 389.2 ps at
  ``u_port3``, and their slew from 83.7 and 100.8 ps to 11.0 and 10.4 ps.
  The same swaps tried by hand on ``top-route-14``'s routed database (its
  own extraction, no pin buffers) moved ``u_port3`` from 1,062.9 to
  975.3 ps.
- The driver size list of the tree stage was written again by
  ``make slew-drivers`` from ``top-route-14``'s sign-off slew reports. The
  generator now carries over the entries of the list that the routed run
  was built with, since that run's database already holds those sizes. Of
  the 21 entries, 14 were sized in this placement; the other drivers of
  ``top-route-14``'s misses (``scan_in_32_buffer``, ``wire46535``,
  ``wire46849``) are made by the stitch stage and the route stage's
  repair, after the list is applied, and are named and left out
  (``FLW-0167``).

The tree itself came out as in ``top-route-14`` (``FLW-0093``: the top's
registers at 605.1 ps after 4 delay buffers against the latest partition
at 593.2 ps).

Route stage
-----------

The route stage ran at e67b09e and took 14,655 s. Global routing had no
overflow after 11 extra iterations. Its repair found 747 slew violations
and inserted 1,287 buffers in 701 nets (``top-route-14``: 863 and 1,519).
Its hold repair, with the memories' 28 ps of uncertainty (``FLW-0173``),
found 2,120 endpoints under the margin (-41.2 ps at ``g_manager[3]``'s
descriptor memory read enable) and inserted 258 hold buffers, against 3,577
in ``top-route-14``, and warned that it could not repair every hold check
within the margin (``RSZ-0064``); it left setup +21.3 ps and hold +12.7 ps
on the flow's estimate. Why it stopped at 258 buffers was not traced.
Detailed routing on twelve threads took 1 h 44 min and 35.8 GB at its peak
and ended with no marker after 8 passes::

    passes 0 to 7: 29,506, 4,714, 3,739, 125, 7, 2, 2 and 0 violations

With no router marker, the ECO takes no wire patch: the list of
``flow/lire_top/wire_patches.json`` fits ``top-route-14``'s route and runs
at 032a627 (57bf7d6 sets ``ECO_PATCH_lire_top`` empty).

ECO
---

The ECO and final stages ran at 57bf7d6. Figures are the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - Step
     - Result (flow extraction)
   * - Setup swaps
     - -13.9 ps to +28.4 ps with 70 swaps (``top-route-14``: -37.1 to -5.4)
   * - Shift hold
     - 22 endpoints under 5 ps, worst -5.2 ps, all at ``u_fabric_pipe``
       stage D pins behind fabric inputs; the step repairs scan inputs
       only, so it left them to sign-off (``FLW-0081``)
   * - Port-register clock balance
     - 4 swaps, worst 77.3 to 41.5 ps from the mean, against 47 ps
   * - Functional slew and hold
     - 164 pins over before, 70 drivers in SLVT, 97 over after
       (``top-route-14``: 77 and 18); hold +11.6, +7.9 and +4.3 ps at SS,
       TT and FF
   * - Setup by the launch clock
     - no endpoint under 0 ps, no swap
   * - Wire patch
     - not taken

The slew misses are new with this route. The worst sit on single-load nets
into hold buffers and repair buffers: ``g_bank[2].u_bank/hold47824/A`` at
612 ps from a BUFx3, ``place29149/A`` at 572 ps from a BUFx16f, and the
inputs of ``g_manager[2]``'s and ``g_manager[3]``'s logic at about 470 ps
from a BUFx5 of 16 loads (flow extraction, SS). The route stage's slew
repair runs before its hold repair, so the nets that the hold buffers
lengthen are not repaired again; how this route's hold buffers came to
stand so far from their drivers was not traced.

Sign-off
--------

Signed off with ``--record`` at 57bf7d6 in the build folder, once the
final stage had written the layout::

    SIGNOFF FAIL lire_top (not signed off): 24 passed; failed: slack, clocks; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  slack        40 of 42 items passed
            fail hold/shift/TT: -0.001365 ns (at least 0), fab_in[367] to u_fabric_pipe/stage[367]$_DFF_P_/D; 1 of 22793 endpoints miss
            fail hold/shift/FF: -0.00388 ns (at least 0), fab_in[367] to u_fabric_pipe/stage[367]$_DFF_P_/D; 2 of 22793 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 67.792 ps (at most 60), g_bank[0].u_bank/out_data[187]$_DFF_P_/CLK; 1 of 9500 pins over
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 92 pins over; worst g_bank[2].u_bank/hold47824/A 0.6118 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``top-route-15``
     - ``top-route-14``
   * - Setup at SS / TT / FF
     - +28.5 / +117.3 / +116.0 ps
     - +7.5 / +116.3 / +114.7 ps
   * - Hold, func, SS / TT / FF
     - +32.8 / +21.9 / +6.4 ps
     - +28.5 / +18.7 / +6.1 ps
   * - Hold, shift, SS / TT / FF
     - +1.0 / -1.4 / -3.9 ps
     - +14.1 / +9.0 / +3.7 ps
   * - Clock-pin slew at TT
     - 67.8 ps, 1 pin over 60 ps
     - 53.1 ps
   * - Signal pins over 0.32 ns, SS / TT / FF
     - 92 / 76 / 68, worst 0.612 ns
     - 10 / 3 / 10, worst 0.407 ns
   * - Router markers, DRC, LVS
     - 0; drc and lvs pass
     - 0 after the patch; drc and lvs pass
   * - Static drop, power at TT
     - 1.86%, 261.8 mW
     - 1.86%, 262.0 mW
   * - Placed cells, cell area
     - 72,287; 9,363.5 um2
     - 72,467; 9,410.9 um2

The shift hold misses are the fabric inputs' first registers: ``fab_in[367]``
reaches ``u_fabric_pipe/stage[367]`` through its hold buffer (BUFx2 R), its
port buffer (BUFx2 L) and a repair buffer (BUFx3 L), and the ECO's shift
hold step mends scan inputs only (design review C29). In this session the
reference register that the shift constraints take for the mean scan_clk
arrival was ``g_manager[3].u_manager/load_half``, where ``top-route-14``'s
was a register of ``u_page_list``.

Flat timing and own checks
--------------------------

``make flat-timing`` on both levels' sign-off extraction passes at TT and FF
and misses at SS on the clock targets alone::

    MISS design core_insertion: core_clk insertion at SS: 710.2 ps against 595 ps
    MISS design core_skew: core_clk skew at SS: 172.2 ps against 100 ps
    MISS clocks fab_insertion: fab_clk insertion at SS: 503.2 ps against 350 ps
    MISS clocks fab_skew: fab_clk skew at SS: 80.7 ps against 80 ps

(and each partition's core_clk insertion, 596.2 to 612.6 ps against 595 ps).
North input setup, which missed at ``u_port3`` and ``u_port0`` in
``top-route-14``, reads +7.4 ps at ``u_port0``, +29.4 ps at ``u_port3`` and
+72.2 ps or more elsewhere at SS, all on the core reset. At ``u_port0`` the
path leaves the synchronizer at 678.0 ps (the ECO's launch-clock step found
no miss, so the launch leaf keeps its tree-stage cell; 663.6 ps in
``top-route-14``), reaches the pin at 1,064.8 ps at 14.4 ps of slew, about as
late as in ``top-route-14``, and the partition's input buffer then takes
23.6 ps, against 59.7 ps at 104 ps of slew in ``top-route-14``. The top's
wire from the synchronizer to the partition row is still about 300 um, so
the gain is the partitions' input slew. tx_fclk centring reads -1.4 to +3.0 ps at SS, -5.9 to
-3.5 ps at TT and -8.6 to -4.3 ps at FF.

Own checks: scan shift passes on 40 chains of 64,664 flops
(``make scan-shift-lire_top``); ``make targets`` passes (starting
utilization 58.1% and 52.2%, SLVT 0.7% of 266,902 cells). ``make
flat-timing-fails`` ran at e67b09e on ``top-route-14``'s databases and each
bad input failed for its own reason. `make port-margins` passes at SS, TT and FF. Not run on this layout:
``make handoff`` and its model check, and a second build of the route, ECO
and final stages.
