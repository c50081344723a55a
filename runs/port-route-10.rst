port-route-10: the partition of the mended RTL
==============================================

The RTL changed at 844cc87 for five faults against the interface: the order
of stored frames where a gap and a slot insertion meet, a held frame behind
more than 32,768 later live frames (an 18-bit sent count that stops once
every queued frame is due), the parity error and the all-zero end word of a
frame cut short, and one core reset release for the whole ``core_clk``
domain (the partitions take ``core_reset_n`` from the top's synchronizer).
The partition gained four pins (``store_release_at`` and
``insert_desc_release_at`` grew to 18 bits) and lost its own core reset
synchronizer. The top's commits after 844cc87 change no file that the
partition reads.

The partition was built by ``make`` in a clean clone of 844cc87 with an
empty build folder, on four threads a stage and eight for detailed routing,
and signed off by hand with ``--record``, since its figures moved with the
RTL::

    SIGNOFF OPEN lire_port (not signed off): 25 passed; open: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    fail die_area_um2: 14005 (at most 12220)

Stage run times: synthesis 36 s, floorplan 19 s, global placement 162 s,
repair 52 s, tree 87 s, stitch 21 s, post-tree 132 s, shift hold 93 s, route
5,464 s, ECO 38 + 48 + 39 + 144 s, final 83 s, GDS 13 s, six view sessions
331 s. The route stage took 1.9 times as long as in ``clean-signoff-2``
(2,906 s): the machine was shared with a second layout run until that run was
stopped, with testbench builds and with ``make ci``, and the router needed
nine passes (21,822 violations after the first, 8 for three passes, then 0).

The new reset input ``core_reset_n`` has a north budget of 470 ps against
the mean ``core_clk`` arrival, as ``reg_wdata``, and reaches 1,014 endpoints.
At global placement it missed by 15.7 ps before the repair, at the
transmit launch flops; sign-off's worst setup at TT and FF starts at it
(+121.9 and +155.7 ps), and at SS the worst is a register read path
(+30.2 ps). The shift-hold ECO swapped one scan-input buffer (``FLW-0086``,
-0.9 to +15.5 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``port-route-10``
     - ``clean-signoff-2`` unless named
   * - Setup at SS / TT / FF
     - +30.2 / +102.0 / +107.4 ps
     - +31.3 ps at SS
   * - Hold, func, SS / TT / FF
     - +26.5 / +16.1 / +5.6 ps
     - +13.5 / +11.0 / +4.0 ps
   * - Hold, shift, SS / TT / FF
     - +15.5 / +16.1 / +7.7 ps
     - +10.9 / +9.6 / +6.9 ps
   * - Clock slew at TT, signal slew at SS
     - 57.6 ps; 0 pins over, worst 281 ps
     - 53.6 ps; 0 pins over
   * - Synthesized cells, placed cells, cell area
     - 39,755; 48,821; 8,757.5 um2
     - 39,676; 48,781; 8,747.2 um2
   * - Wire, static drop, power on the workload
     - 355,924 um; 0.27%; 23.78 mW
     - 356,685 um; 0.27%; 23.45 mW
   * - Bench replay figure, mutants caught
     - 3.601; 28 of 30 and 17 of 20
     - 3.504; 28 of 30 and 18 of 20 (``port-route-1``)

Own checks on this partition (``make xcheck-lire_port scan-shift-lire_port``
in the same clone): ``XCHECK PASS: 15 control outputs of lire_port known
from 4 reset cycles on`` and ``SCAN SHIFT PASS: 8 chains, 13811 scan flops,
each shifted 1759 cycles``. ``make bench-long`` and ``make reset-skew``
passed there too (``test hold_wrap: 135540 core cycles, 0 errors``,
``test hold_wrap_queue: 135642 core cycles, 0 errors``, ``RESET SKEW PASS at
every place of core_rst_n in the core_clk domain (1)``).

Pictures (cells by unit, clock leaves by latency, global route usage of the
route stage) are ``img/port-route-10-*.png``, from ``make
floorplan-images-lire_port RUN_lire_port=port-route-10`` in the build's
clone.

Not run on this partition: flat timing and port margins, which need the top
of the same RTL (``top-route-14``, not finished), and a second build for
repeatability.
