Release 1.0 notes (candidate)
=============================

This is the candidate for release 1.0 of Halmahera-LIRE: the four-port
link-retry impairment engine, with four hardened ``lire_port`` partitions
and the top ``lire_top``, in ASAP7 at a 941 ps core clock (1.0625 GHz). It
is not yet release 1.0: the release asks that ``make signoff`` from a clean
checkout with an empty build folder reproduce the figures below, and that
run, about six hours on this machine, has not been made. Neither level
passes ``signoff run --release``; the misses are listed below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Built at
     - Sign-off
     - Release run
   * - ``lire_port``
     - ``port-route-8``
     - af6439a
     - SIGNOFF OPEN: 26 checks pass, the die-area goal pending
     - FAIL on the die-area goal alone (27 checks pass)
   * - ``lire_top``
     - ``top-route-9``, on ``port-route-8``
     - af6439a
     - SIGNOFF FAIL in the full run (22 checks pass), OPEN over the open
       groups once the pending list was written for this run
     - FAIL (24 checks pass): ir, slack, clocks, electrical, levels and
       goals, each a pending miss (its excerpt is kept with the run records)

Figures
-------

Each figure comes from the run named; the README's target table holds them
all with their limits.

- Replay throughput 3.504 accesses per cycle and a fixed latency of
  10 cycles with no spread (bench ``workload``, sign-off of both levels).
- Partition: setup +16.5 ps, hold +3.2 ps (FF), shift hold +12.0 ps (SS),
  drop 0.28%, 23.46 mW (``port-route-8``).
- Top: routed with 0 router violations, DRC and LVS clean, 257.4 mW on the
  workload, hold in the functional mode met at SS, TT and FF
  (``top-route-9``).
- In place (``make flat-timing``, ``top-route-9`` with ``port-route-8``):
  receive setup +294.0 ps and hold +51.6 ps or more, rx_fclk spread 8.0 ps,
  transmit window 63.8 to 65.3 ps against 80 ps at SS.
- Hand-off (``make handoff``): the views of both levels with a manifest;
  the top's early and late model within 0.92 ps of flat timing at 6,786
  port checks at each corner.

Known misses and limits
-----------------------

Each is on the pending list with its cause:

- top setup -14.7 ps at SS (owner register buffer chain in the crossbar);
- fab_out output setup -32.5 ps at SS;
- one shift hold endpoint -17.2 ps at SS (scan_in[39]);
- 852 signal pins over the slew limit at SS; clock-pin slew 116.6 ps at TT
  on 69 pins; static drop 2.0009% on VDD;
- in place: north input setup -42.7 ps at ``u_port3`` at SS, which the top's
  sign-off on the partition's view reads as met; tx_fclk +13.4 to +23.3 ps
  from the eye centre against +/-10 ps; core_clk insertion 774.3 ps against
  595 and skew 162.2 ps against 100; fab_clk 425.0 ps against 350;
- die-area goals (14,005 and 167,076 um2 against 12,220 and 153,100 um2),
  set for the RTL before the insert buffer of two frames;
- about 196,400 synthesized cells against about 114,000 planned;
- ECOs that add cells do not route on the routed databases, so both levels'
  ECOs take threshold-voltage swaps alone;
- the partition's timing views are ``write_timing_model``'s nominal arcs.
