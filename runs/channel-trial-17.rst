channel-trial-17: the memory-pair channels blocked for standard cells, to global route
=====================================================================================

A trial for the top's signal slew misses (design review C29), whose worst
nets are router detours in the 10 um channels between the two memories of
each face-to-face pair. It ran in scratch folders on ``top-route-15``'s
tree-stage database (``post_cts.odb``), with the script
``flow/trials/route_gr_channels.tcl`` of branch ``channel-trial`` at
b26e6d7 (not merged): the route stage of ``flow/detail_route.tcl`` up to its
fill, with placement blockages over the eight channels before global
routing and a detailed placement to clear them (``EXP_BLOCK=1``). A second
session added a slew repair after the hold repair (``EXP_POST_HOLD_SLEW=1``);
both ran side by side on four threads each under a bound of 100 minutes.

What it read
------------

.. list-table::
   :header-rows: 1

   * - Step (SS, global-route estimate)
     - Channels blocked
     - ``top-route-15`` route stage
   * - Standard cells in the eight channels after the tree
     - 5,317, all moved out by the detailed placement (largest move
       48.3 um, HPWL +4%)
     - 5,317, left in place
   * - Global route
     - no overflow after 11 extra iterations, 1,928,336 um (+1.9%), worst
       setup -101.6 ps, hold -40.2 ps
     - no overflow after 11 extra iterations, 1,891,770 um, worst setup
       -96.5 ps, hold -34.1 ps
   * - Slew repair
     - 773 violations, 1,342 buffers in 736 nets
     - 747 violations, 1,287 buffers in 701 nets
   * - Setup repair
     - to +20.6 ps, one endpoint left at the first iteration's worst
       (``g_bank[3].u_bank/u_access_gate/ENA``)
     - to +25.1 ps
   * - Hold repair
     - 2,476 endpoints from -47.3 ps, TNS -13,306 ps; not finished when
       both sessions reached their 100-minute bound (18:25 UTC)
     - 2,120 endpoints from -41.2 ps, TNS -3,750 ps; 258 buffers to
       +18.7 ps

The slew repair after the hold repair was therefore never reached, and no
database was written.

Reading
-------

Emptying the channels entirely moves the logic that faces the memories'
pins, and the memory inputs' hold gets 3.5 times the total miss of
``top-route-15``, which the hold repair could not work through in 100
minutes. Blocking every channel is not the fix. What remains to try is a
wider channel in the floorplan (``ram_channel``, 10 um; from each bank's
register file to the next bank's first memory there are 34.7 um, and two
of those gaps hold an 8 um fabric pipe region) or a partial blockage that
keeps room for the memory-facing registers; both rebuild the top from its
floorplan.
