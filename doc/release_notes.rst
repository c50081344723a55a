Release 1.0 notes (candidate)
=============================

This is the candidate for release 1.0 of Halmahera-LIRE: the four-port
link-retry impairment engine, with four hardened ``lire_port`` partitions
and the top ``lire_top``, in ASAP7 at a 941 ps core clock (1.0625 GHz). It
is not yet release 1.0: the release asks that ``make signoff`` from a clean
checkout with an empty build folder reproduce the figures below, and that
run has not been made as one command. The runs below were made stage by
stage from an empty build folder on a new machine (``make layout-lire_port``,
``make layout-lire_top``, then the sign-off command and the project's own
checks). Neither level passes ``signoff run --release``; the misses are
listed below.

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
     - ``port-route-9``
     - 83aba80, from an empty build folder
     - SIGNOFF OPEN: 26 checks pass, the die-area goal pending
     - FAIL on the die-area goal alone (27 checks pass, the record check
       among them; excerpt in ``runs/port-route-9-release.txt``)
   * - ``lire_top``
     - ``top-route-10``, on ``port-route-9``
     - 83aba80, from an empty build folder
     - SIGNOFF FAIL in the full run (23 checks pass); the run over the open
       groups with the rewritten pending list is in ``runs/top-route-10.rst``
     - not made on this run (``top-route-9``'s release run failed on ir,
       slack, clocks, electrical, levels and goals)

Figures
-------

Each figure comes from the run named; the README's target table holds them
all with their limits.

- Replay throughput 3.504 accesses per cycle and a fixed latency of
  10 cycles with no spread (bench ``workload``, sign-off of both levels).
- Partition: setup +14.9 ps, hold +4.7 ps (FF), shift hold +11.7 ps (SS),
  drop 0.28%, 23.46 mW (``port-route-9``).
- Top: routed with 0 router violations, DRC and LVS clean, setup +27.2 ps
  at SS, drop 1.79% on VDD and 1.84% on VSS, 256.9 mW on the workload
  (``top-route-10``).
- In place (``make flat-timing``, ``top-route-10`` with ``port-route-9``):
  receive setup +291.3 ps and hold +49.8 ps or more, rx_fclk spread 7.7 ps,
  transmit window 61.3 to 62.5 ps against 80 ps at SS, tx_fclk within
  -9.4 to +7.0 ps of the eye centre, north input setup +69.3 ps or more,
  fab_out setup +217.1 ps.
- Hand-off (``make handoff``): the views of both levels with a manifest of
  39 files; the top's early and late model within 0.24 ps of flat timing at
  6,786 port checks at each corner; 504 and 522 spare cells listed.

Known misses and limits
-----------------------

Each is on the pending list with its cause:

- top hold -0.28 ps at FF on one endpoint (``g_manager[3]`` release time),
  in func and shift alike;
- 155 signal pins over the slew limit at SS; clock-pin slew 118.0 ps at TT
  on 74 pins; core_clk port skew 114.9 ps at one register against 47.1 ps
  and fab_clk port skew 58.5 ps against 50 ps;
- in place: north output hold -13.1 ps at ``u_port3`` at SS, which the
  top's sign-off on the partition's view reads as met; core_clk insertion
  744.1 ps against 595 and skew 243.6 ps against 100; fab_clk 470.2 ps
  against 350 with skew 120.4 ps against 80;
- die-area goals (14,005 and 167,076 um2 against 12,220 and 153,100 um2),
  set for the RTL before the insert buffer of two frames;
- about 196,700 synthesized cells against about 114,000 planned;
- ECOs that add cells do not route on the routed databases, so both levels'
  ECOs take threshold-voltage swaps alone;
- the partition's timing views are ``write_timing_model``'s nominal arcs;
- the partition rebuilt from unchanged inputs on a new machine did not give
  the same layout as before (design review C10).
