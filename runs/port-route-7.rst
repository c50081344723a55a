port-route-7: shift hold ECO on the routed partition (not kept)
===============================================================

The one miss of ``port-route-6`` is a shift-mode hold endpoint, scan_in[0]
into ``u_rx_capture/capture_data[0]`` SI, -15.9 ps at SS in sign-off. Its
capture clock comes through the scan_clk port buffer, a BUFx2 at 90 ps slew
(56.7 ps), the receive select and three delay buffers, 115.6 ps after the
mean register arrival that the shift budget counts from. We tried to mend it
on the routed database with a new ECO stage (``flow/eco_hold.tcl``), which
reads the shift constraints and an extraction of the setup ECO's database at
SS, TT and FF, and puts delay buffers in front of each scan input under
5 ps. It was run by ``make layout-lire_top`` at d538256 to 14910ab on
``port-route-6``'s route database.

The flow read the miss at -29.4 ps with the three corners loaded, where
sign-off had -15.9 ps, and one more scan input at +3.2 ps::

    [INFO FLW-0080] shift hold before the ECO: 2 endpoints under 5.0 ps, worst -29.4 ps
    [INFO FLW-0082] u_rx_capture/capture_data[0]$_DFF_P_/SI: 4 buffers, hold -29.4 -> 5.2 ps before routing
    [INFO FLW-0082] u_insert_buffer/g_slot[7].word[108]$_DFF_P_/SI: 1 buffers, hold 3.2 -> 18.1 ps before routing
    [INFO FLW-0084] shift hold ECO: 5 buffers, 7 nets routed again

Routing
-------

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - whole refill, one route
     - stopped at 55% of the first iteration with ``DRT-1231`` at
       ``u_insert_buffer/g_slot[3].word[163]`` D, the pin that had stopped
       ``port-route-6``'s ECO, on a flop that neither ECO touched
   * - routed fill kept, with the gaps filled without decap
     - the same stop at the same pin (the refill was not the cause)
   * - the flop's five nets stripped of their wires, second attempt
     - got past the stop, but the first iteration ended at 517 violations
       and the second stood at 480 after 60% of its 8 minutes, so the run
       was stopped

The router finds a few hundred violations on a database whose own route
ended at 0, as it did when ``port-route-6``'s ECO routed every net again
(367 after 60 iterations). We have not found why. The ECO stage keeps its
buffers and the pin-access retry for a level that sets ``eco_hold_route``,
and both levels now set it to 0, so that the stage lists its misses and
routes nothing. The partition is unchanged from ``port-route-6`` and its
sign-off stands.

Not checked: sign-off on the ECO's database, which was never routed.
Next is a partition build with a clock buffer in place of the scan_clk port
buffer, or chain 0 started on a core_clk flop, so that the tree stage's own
repair sees the path at its cause.
