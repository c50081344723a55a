port-route-8: shift hold mended by threshold-voltage swaps
==========================================================

``make layout-lire_port build/lire_port/lire_port.lef`` at af6439a, on
``port-route-6``'s route database (same route digest: the change is in the
ECO stage only). The shift hold ECO (``flow/eco_hold.tcl``) routes nothing at
this level (``eco_hold_route`` 0, after ``port-route-7``), and now swaps
threshold-voltage flavours instead, which keep each cell's footprint and
pins, so the routed wires stand as they are:

- data side: each buffer or inverter on the scan input's worst path that
  drives only that path goes to RVT;
- clock side: the cells between the scan_clk port and the receive select go
  to SLVT, so the receive domain's shift capture comes earlier. The
  functional mode holds the select on rx_fclk, so scan_clk is idle there;
- each swap is kept only if it raises the scan input's slack and leaves no
  other shift endpoint lower than before and under the 5 ps margin, at SS,
  TT and FF.

Flow log (three corners in one session, flow extraction)::

    [INFO FLW-0080] shift hold before the ECO: 2 endpoints under 5.0 ps, worst -29.4 ps
    [INFO FLW-0086] scan_in_0_buffer: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, hold at u_rx_capture/capture_data[0]$_DFF_P_/SI -29.4 -> -14.0 ps
    [INFO FLW-0086] input632: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, hold at u_rx_capture/capture_data[0]$_DFF_P_/SI -14.0 -> -1.5 ps
    [INFO FLW-0088] shift hold after the swaps, worst: slow -1.5 ps, typical 0.1 ps, fast 2.5 ps

The flow reads this path 13.5 ps worse than sign-off does at SS (-29.4
against -15.9 ps before the swaps), so the flow's -1.5 ps was expected near
+12 ps in sign-off. The second scan input under the margin
(``u_insert_buffer/g_slot[7].word[108]`` SI, +3.2 ps in the flow) had no
candidate that the rules allow and is above zero.

Sign-off (``signoff run signoff/lire_port.toml --record``)
----------------------------------------------------------

SIGNOFF OPEN, 26 checks pass; the die-area goal is the one open check
(14,005 against 12,220 um2, on the pending list)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed      (0.28% VDD, 0.26% VSS)
    PASS  power        5 of 5 items passed      (23.46 mW, workload, TT)
    OPEN  goals        0 of 1 items passed
    figures: setup_slack_ns=0.016499 hold_slack_ns=0.003169 power_mw=23.461 cell_area_um2=8767.1

Worst hold slack by mode and corner (sign-off reports):

======  =========  =========  =========
Mode    SS (ps)    TT (ps)    FF (ps)
======  =========  =========  =========
func    +22.5      +12.3      +3.2
shift   +12.0      +11.2      +3.2
======  =========  =========  =========

The shift miss of ``port-route-6`` (-15.9 ps at SS, -3.8 ps at TT) is
gone, so its pending row was taken out before this run. Setup (+16.5 ps)
and every other figure are as in ``port-route-6``: the two swapped cells
lie on scan-only paths.

Not run here: a new GDS stream check beyond sign-off's own drc and lvs,
which passed on this GDS. Pictures: ``img/port-route-8-placement.png``,
``img/port-route-8-clock.png``, ``img/port-route-8-congestion.png`` and
``img/lire_port_routed_8.png``.
