Release 1.0 notes (candidate)
=============================

These notes describe the release candidate of ``port-route-9`` and
``top-route-12``, on the RTL before 844cc87. There is no candidate of the
present RTL: its layouts (``port-route-10`` and ``top-route-15``) and their
misses are in the README and the run records.

This was the candidate for release 1.0 of Halmahera-LIRE: the four-port
link-retry impairment engine, with four hardened ``lire_port`` partitions
and the top ``lire_top``, in ASAP7 at a 941 ps core clock (1.0625 GHz). It
is not release 1.0. The release asks that ``make signoff`` from a clean
checkout with an empty build folder reproduce the figures below. That run
was made on 181350e (``clean-signoff-1``, one ``make -k -j3 signoff``,
4 h 7 min) and did not reproduce the top: the partition came out within a
few tenths of a ps of ``port-route-9``, but the top read SIGNOFF FAIL on
hold at FF in both modes and on the record check (design review C26). The
two builds part at the partition's repair stage, whose
``optimize_mirroring`` on four threads is not repeatable (C10). The figures
below are those of one build of the same flow: the partition's run was made
from an empty build folder on a new machine (``make layout-lire_port``); the
top's in one ``make layout-lire_top`` in the build folder that held the top
before it, from the floorplan on; then the sign-off command and the
project's own checks. Neither level passes ``signoff run --release``; the
misses are listed below.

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
     - ``top-route-12``, on ``port-route-9``
     - 8503dc7 (floorplan to GDS), from the build folder of
       ``top-route-11``
     - SIGNOFF OPEN with ``--record`` (26 checks pass; electrical, levels
       and goals open); the first full run read FAIL on its stale clock-slew
       row and the moved cell area alone
     - FAIL on electrical, levels and goals, each on its pending row (27
       checks pass, the record check among them; excerpt in
       ``runs/top-route-12-release.txt``); a first release run was killed
       when the machine ran out of memory
   * - both
     - ``clean-signoff-1``
     - 181350e, clean clone and empty build folder, ``make -k -j3 signoff``
     - partition SIGNOFF OPEN as ``port-route-9``; top SIGNOFF FAIL on slack
       (hold: func -12.2 ps at FF, shift -15.2, -20.2 and -27.5 ps at SS,
       TT and FF) and record, open on electrical (47 pins at SS), levels and
       goals; own checks as ``top-route-12`` (excerpt in
       ``runs/clean-signoff-1-log.txt``)
     - not run

Figures
-------

Each figure comes from the run named; the README's target table holds them
all with their limits.

- Replay throughput 3.504 accesses per cycle and a fixed latency of
  10 cycles with no spread (bench ``workload``, sign-off of both levels).
- Partition: setup +14.9 ps, hold +4.7 ps (FF), shift hold +11.7 ps (SS),
  drop 0.28%, 23.46 mW (``port-route-9``).
- Top: routed with 0 router violations, DRC and LVS clean, setup +27.8 ps
  at SS, hold met in both modes at SS, TT and FF (+4.3 ps at FF in shift),
  clock-pin slew 56.5 ps at TT against 60, the port skews met (fab_clk
  49.7 ps against 50), drop 1.79% on VDD and 1.84% on VSS, 258.1 mW on the
  workload (``top-route-12``).
- In place (``make flat-timing``, ``top-route-12`` with ``port-route-9``):
  receive setup +291.3 ps and hold +54.3 ps or more, rx_fclk spread 7.7 ps,
  transmit window 61.8 to 63.1 ps against 80 ps at SS, north input setup
  +63.2 ps or more, north output hold +19.5 ps or more at every corner,
  fab_out setup +259.3 ps.
- Hand-off (``make handoff`` on ``top-route-12`` and ``port-route-9``): the
  views of both levels with a manifest of 39 files; the top's early and late
  model within 2.88 ps of flat timing at 6,786 port checks at each corner
  (the worst at one hold check at FF; 0.28 ps on ``top-route-11``); 504 and
  522 spare cells listed.

Known misses and limits
-----------------------

Each is on the pending list with its cause:

- 27 signal pins over the slew limit at SS (8 at TT, 5 at FF), on long
  nets from weak drivers (13 at SS in ``top-route-11``, before a wire limit
  that did not reach their cause);
- in place: tx_fclk 10.6 ps from the eye centre at FF at ``u_port1``
  against 10 ps; core_clk insertion 707.3 ps against 595 and skew 217.6 ps
  against 100 (641.9 and 150.2 ps in ``top-route-11``, before the leaf
  split that met clock-pin slew); fab_clk 462.6 ps against 350 with skew
  103.9 ps against 80, all at SS;
- die-area goals (14,005 and 167,076 um2 against 12,220 and 153,100 um2),
  set for the RTL before the insert buffer of two frames;
- about 196,700 synthesized cells against about 114,000 planned;
- an ECO that adds cells costs a whole detailed route on the routed
  databases, so both levels' ECOs take threshold-voltage swaps alone;
- the partition's timing views hold one arc per output, its latest path;
- a build of the same commit from an empty folder does not give the same
  layout: the repair stage's ``optimize_mirroring`` on four threads gave two
  different databases in three runs on one input (design review C10), and
  the rebuilt top of ``clean-signoff-1`` fails hold at FF in both modes
  (C26).
