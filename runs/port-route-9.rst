port-route-9: the partition rebuilt on a new machine
====================================================

``make layout-lire_port`` from an empty build folder, on the partition's
inputs of ``port-route-8`` (no RTL, constraint, flow or settings file that the
partition's stages read has changed since; the commits 38d0b99 and 83aba80
change the top alone). The databases of ``port-route-8`` were lost with its
machine, so this run stands in for it under the top's ``top-route-10``.

Stage run times (``build/lire_port/runtimes.txt``): synthesis 35 s,
floorplan 17 s, global placement 120 s, repair 44 s, tree 90 s, stitch 22 s,
post-tree 133 s, shift hold 56 s, route 4,103 s on eight threads,
ECO 40 s, shift hold ECO 99 s, final 79 s.

Flow log of the shift hold ECO (three corners in one session, flow
extraction)::

    [INFO FLW-0080] shift hold before the ECO: 2 endpoints under 5.0 ps, worst -30.2 ps
    [INFO FLW-0086] scan_in_0_buffer: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, hold at u_rx_capture/capture_data[0]$_DFF_P_/SI -30.2 -> -14.9 ps
    [INFO FLW-0086] input632: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, hold at u_rx_capture/capture_data[0]$_DFF_P_/SI -14.9 -> -2.3 ps
    [INFO FLW-0088] shift hold after the swaps, worst: slow -2.3 ps, typical -0.9 ps, fast 1.4 ps

Sign-off (``signoff run signoff/lire_port.toml --record -j 8``)
---------------------------------------------------------------

SIGNOFF OPEN, 26 checks pass; the die-area goal is the one open check
(14,005 against 12,220 um2, on the pending list)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       13 of 13 items passed   (clock slew 50.9 ps)
    PASS  ir           2 of 2 items passed     (0.28% VDD)
    PASS  power        5 of 5 items passed     (23.46 mW, workload, TT)
    OPEN  goals        0 of 1 items passed
    SIGNOFF OPEN lire_port (not signed off): 26 passed; open: goals

Worst slack by mode and corner (sign-off figures):

======  ===========  ==========  ==========  ==========
Mode    check        SS (ps)     TT (ps)     FF (ps)
======  ===========  ==========  ==========  ==========
func    setup        +14.9       +104.5      +108.8
func    hold         +24.4       +13.9       +4.7
shift   hold         +11.7       +10.6       +4.7
======  ===========  ==========  ==========  ==========

Against ``port-route-8``
------------------------

The same inputs did not give the same layout. ``runs/signoff.csv`` moved
from ``port-route-8``'s figures to these: setup slack +16.5 to +14.9 ps,
hold slack +3.2 to +4.7 ps (FF), power 23.4606 to 23.4594 mW, wire length
357,733 to 357,770 um; the shift hold ECO started at -30.2 ps against
-29.4 ps. ``make targets`` counts 48,990 placed cells, as for
``port-route-8`` (the sign-off command's own count for this run is 49,053,
which counts other cells; the commit that first recorded this run compared
that count with the targets count of ``port-route-8`` by mistake). Every figure stays within the
sign-off's 2% record band except the two slacks, which are small numbers.
Design review C10 had shown equal digests at every stage through the tree
for two builds of one commit on one machine; where the two machines'
builds part was not traced, since ``port-route-8``'s databases are gone.
This stays listed as open under C10.

Release run (``--release``): SIGNOFF FAIL on the die-area goal alone, 27
checks pass, the record check among them (``port-route-9-release.txt``).

Pictures: ``img/port-route-9-placement.png``, ``img/port-route-9-clock.png``,
``img/port-route-9-congestion.png`` and ``img/lire_port_routed_9.png``.
