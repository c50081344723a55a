Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV derate and the locked uncertainties. Runs up
to placement have ideal clocks and no hold repair. Routed runs give the
sign-off command's figures, with extracted parasitics. Area is the placed
standard-cell area of the level.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - GR overflow
     - DRC
     - Area (um2)
   * - `port-place-1 <port-place-1.rst>`_
     - 30ff0e7
     - lire_port
     - global route
     - +4.8 placed, -23.3 routed
     - 0 placed, -484 routed
     - not run
     - 0
     - not run
     - 7,607 (59%)
   * - `top-route-1 <top-route-1.rst>`_
     - 30ff0e7 to fd11ab0
     - lire_top
     - global route
     - -240 placed, -225 routed
     - -666 placed, -2,326 routed
     - not run
     - 199, then 249, then 0 (see record)
     - not run
     - 83,962 (53%)
   * - `top-place-2 <top-place-2.rst>`_
     - 92ffb30
     - lire_top
     - placement
     - -0.02
     - -0.02
     - not run
     - not run
     - not run
     - 84,071 (53%)
   * - `top-place-3 <top-place-3.rst>`_
     - 7b8680b
     - lire_top
     - placement
     - -0.09
     - -0.19
     - not run
     - not run
     - not run
     - 79,718 (51%)
   * - `port-route-1 <port-route-1.rst>`_
     - 3781540 to cdea0f8 (RTL 92ffb30)
     - lire_port
     - GDS, whole sign-off run
     - -41.8 (tx_error), -16.6 (core)
     - -167 core; shift hold -1,616
     - +12.4 SS, +4.5 FF; shift -158.8
     - 0
     - 0 router, 0 deck markers
     - 7,442 (63.3%)
   * - `top-route-2 <top-route-2.rst>`_
     - 48a3961 to cdea0f8 (RTL 92ffb30)
     - lire_top
     - global route after the tree (stopped)
     - -214.9 (scan lockup paths)
     - not read
     - -259.0
     - 1,252 (M6 1,199)
     - not run
     - not read
   * - `top-route-2 <top-route-2.rst>`_, second pass
     - 25e0f71 (RTL 92ffb30)
     - lire_top
     - global route after the tree (stopped)
     - -148.8 (scan_out[7])
     - not read
     - -313.4 before repair, met after 11,054 buffers
     - 1,105 (M6 568)
     - not run
     - not read
   * - `top-route-3 <top-route-3.rst>`_
     - 62c198f to 85a4f0e (RTL 92ffb30), own build folder
     - lire_top
     - global route after the tree
     - +5.5 placed after the tree
     - not read
     - +7.0 func, +9.9 shift (placement parasitics)
     - 203 (M6 186), then 0 with a 10% reserve on M6 and M7
     - not run
     - not read
   * - `port-route-2 <port-route-2.rst>`_
     - 62c198f (RTL 92ffb30)
     - lire_port
     - GDS, whole sign-off run with --record
     - -1.1 (tx_error), -3.8 (core)
     - -3.8 core
     - +26.4 SS, +7.4 FF; shift -113.7
     - 0
     - 0 router, 0 deck markers
     - 7,532 (64.0%)
   * - `top-route-4 <top-route-4.rst>`_
     - 36b0fe0 (RTL 92ffb30)
     - lire_top
     - detailed route (stopped: no path to the memory pins)
     - -4.3 after repair at global route
     - not read
     - +12.1 after the tree; -80.5 at global route before its repair
     - 0
     - 44 DRT-0255 errors at memory pins
     - not read
   * - `top-route-5 <top-route-5.rst>`_
     - 0d03404 (RTL 92ffb30), stage by stage outside make
     - lire_top
     - detailed route (unfinished at the end of the session)
     - +24.6 after the tree; -8.6 after repair at global route
     - not read
     - +11.8 func, +15.0 shift after the tree; -9.5 at global route
     - 0
     - no DRT-0255 in the first 30% of the first iteration
     - not read
   * - `port-route-3 <port-route-3.rst>`_
     - 9e73f0e (RTL 92ffb30), make from post_cts
     - lire_port
     - sign-off: SIGNOFF PASS
     - +1.8
     - 0
     - +30.1 SS, +3.1 FF; shift +22.3 SS
     - 0
     - clean
     - 7,534 (64.1%)
   * - `top-route-6 <top-route-6.rst>`_
     - cceecf9 (RTL 92ffb30), stage by stage outside make
     - lire_top
     - GDS; sign-off run with ``--only`` (see record)
     - +1.6 sign-off; -44.9 at global route after repair
     - not read
     - -0.3 SS, -9.1 FF; shift -42.8
     - 60, then 0
     - 0 router violations; 387,328 deck markers (V1.S.1)
     - not read
   * - `port-route-4 <port-route-4.rst>`_
     - e0dcbfb (RTL 92ffb30), make from an empty build folder
     - lire_port
     - sign-off: SIGNOFF FAIL on electrical alone (5 pins 11 ps over the slew limit)
     - +4.3
     - 0
     - +29.5 SS, +9.2 FF; shift +29.5 SS
     - 0
     - clean
     - 7,534 (64.0%)
   * - `handoff-1 <handoff-1.rst>`_
     - 42b8e6b
     - both
     - hand-off views; stopped at the spare-cell list (none yet); top's timing model outside its 10 ps bound
     - as top-route-7 and port-route-4
     - as those runs
     - as those runs
     - not run
     - not run
     - not read
   * - `port-route-5 <port-route-5.rst>`_
     - ad01a1e (RTL 92ffb30), make from empty build folders, twice
     - lire_port
     - tree and shift-mode hold repair, both builds equal at every stage; detailed route of a first build stopped
     - +34.3 after the tree (flow estimate)
     - 0
     - +13.7 func, +15.0 shift (flow estimate)
     - 0 (first build)
     - not run
     - 7,650 (65%)
   * - `clock-tree-1 <clock-tree-1.rst>`_
     - flow of top-route-7, own build folder
     - both
     - tree (partition to shift_hold, top to cts)
     - +32.6 partition after the tree; top not read
     - not read
     - +13.8 partition after the tree
     - not run
     - not run
     - 7,566 (64%) partition, top not read
   * - `clock-tree-2 <clock-tree-2.rst>`_
     - clock-tree-1 with the launch tree, scan taps and trunks
     - both
     - tree (partition to shift_hold, top to cts)
     - +31.7 partition after the tree; top not read
     - not read
     - +8.9 partition after the tree
     - not run
     - not run
     - 7,590 (64%) partition, 79,903 (52%) top
   * - `clock-tree-3 <clock-tree-3.rst>`_
     - clock-tree-2 with the locked launch band and equal port buffers
     - both
     - tree (partition to shift_hold, top to cts); a scratch global route of the top
     - +29.6 partition after the tree; top not read
     - not read
     - +14.0 partition after the tree
     - not read
     - not run
     - 7,561 (64%) partition, 79,984 (52%) top
   * - `clock-tree-4 <clock-tree-4.rst>`_
     - clock-tree-3 with the final forwarded clock and trunk rule
     - both
     - tree (partition to shift_hold, top to cts); a scratch global route of the top
     - +29.6 partition after the tree; top not read
     - not read
     - +14.0 partition after the tree
     - not read
     - not run
     - 7,561 (64%) partition, 79,992 (52%) top
   * - `clean-signoff-1 <clean-signoff-1.rst>`_
     - 181350e, clean clone, empty build folder, make -k -j3 signoff
     - both
     - sign-off of both levels and the own checks
     - +15.6 partition, +23.6 top
     - 0
     - -12.2 FF (func), -27.5 FF (shift) top; +5.2 FF partition
     - 0
     - clean (sign-off), 0 router violations
     - 8,767 partition, 9,040 top
   * - `tree-trial-13 <tree-trial-13.rst>`_
     - 181350e with a two-line change to the leaf split (not committed)
     - lire_top
     - tree (two trials on top-route-12's placement)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `eco-trial-13 <eco-trial-13.rst>`_
     - 181350e, trial sessions on top-route-12's databases
     - lire_top
     - what-if timing and two ECO routes (stopped)
     - not read
     - not read
     - not read
     - not run
     - 79 at 10% of the first pass (second route)
     - not read
   * - `tx-trim-1 <tx-trim-1.rst>`_
     - 181350e, edited copies of top-route-12's netlist
     - lire_top
     - flat timing what-if (no layout change)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `top-dev-8 <top-dev-8.rst>`_
     - aa6b239 to e948e08
     - lire_top
     - tree (trials of grid, outline, tree and ECO)
     - not read
     - not read
     - not run
     - 998 in one early trial (see record)
     - not run
     - 80,012 (53%) in the first trial
   * - `port-route-6 <port-route-6.rst>`_
     - 6c51d0f (RTL dfc565d)
     - lire_port
     - sign-off (OPEN: one shift hold endpoint, die-area goal)
     - +16.5
     - 0
     - -15.9 shift at SS; func met
     - 0
     - clean
     - 8,767 (64%)
   * - `top-route-8 <top-route-8.rst>`_
     - 6ff0139
     - lire_top
     - repair at global route (not finished)
     - -50.2 before repair at global route
     - not read
     - -43.2 before repair
     - 0
     - not run
     - not read

   * - `port-route-7 <port-route-7.rst>`_
     - d538256 to 140e41d
     - lire_port
     - ECO on port-route-6's route (not kept)
     - not read
     - not read
     - -29.4 shift in the flow, +5.2 with four buffers before routing
     - 0
     - 517 router violations after the ECO's first iteration
     - not read
   * - `port-route-8 <port-route-8.rst>`_
     - af6439a
     - lire_port
     - sign-off (port-route-6's route, shift hold ECO by swaps)
     - +16.5
     - 0
     - +3.2 (FF); shift +12.0 at SS
     - 0
     - pass (sign-off)
     - 8,767
   * - `top-route-9 <top-route-9.rst>`_
     - af6439a
     - lire_top
     - sign-off (on port-route-8)
     - -14.7 (setup); -32.5 at fab_out
     - -54.6
     - +25.7 func; shift -17.2 at SS
     - 0
     - clean (sign-off), 0 router violations
     - 8,440
   * - `port-route-9 <port-route-9.rst>`_
     - 83aba80 (partition inputs as at af6439a)
     - lire_port
     - sign-off (rebuilt from an empty build folder on a new machine)
     - +14.9
     - 0
     - +4.7 (FF); shift +11.7 at SS
     - 0
     - pass (sign-off)
     - 8,767
   * - `top-route-10 <top-route-10.rst>`_
     - 83aba80
     - lire_top
     - sign-off (on port-route-9)
     - +27.2 (setup)
     - 0
     - +6.5 SS, -0.28 at FF on one endpoint (func and shift)
     - 0
     - clean (sign-off), 0 router violations
     - 8,487
   * - `top-route-11 <top-route-11.rst>`_
     - 39aa659, ECO at 55bca08
     - lire_top
     - sign-off (on port-route-9, new views)
     - +28.5 (setup)
     - 0
     - +0.6 SS, +6.8 TT, +6.4 FF (func); +5.6 FF (shift)
     - 0
     - clean (sign-off), 0 router violations
     - 8,683
   * - `top-route-12 <top-route-12.rst>`_
     - 8503dc7
     - lire_top
     - sign-off (on port-route-9)
     - +27.8 (setup)
     - 0
     - +29.4 SS, +21.1 TT, +6.7 FF (func); +4.3 FF (shift)
     - 0
     - clean (sign-off), 0 router violations
     - 8,884
   * - `top-route-13 <top-route-13.rst>`_
     - e698a08 (branch, merged at 8c862c0)
     - lire_top
     - tree and the route stage's repair; cut by the end of a session
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - `clean-signoff-2 <clean-signoff-2.rst>`_
     - f44d68b, clean clone, empty build folder, make -k -j3 signoff
     - both
     - sign-off of both levels and the own checks
     - +31.3 partition, +23.4 top
     - 0
     - +4.0 FF partition; top +5.7 FF (func and shift)
     - 0
     - clean (sign-off), 0 router violations
     - 8,747 partition, 9,085 top
   * - `port-route-10 <port-route-10.rst>`_
     - 844cc87, clean clone, empty build folder
     - lire_port
     - sign-off with ``--record``
     - +30.2
     - 0
     - +5.6 FF (func), +7.7 FF (shift)
     - 0
     - clean (sign-off), 0 router violations
     - 8,757
   * - `top-route-14 <top-route-14.rst>`_
     - 45049a9 to the tree, 6c560c1 route, 93f91f2 ECO and final (RTL of 4a7763a), on ``port-route-10``
     - lire_top
     - sign-off with ``--record``: OPEN on signal slew, levels and the die-area goal
     - +7.5
     - 0
     - +6.1 FF (func), +3.7 FF (shift)
     - 0
     - clean (sign-off), 0 router markers after the wire patch
     - 9,411
   * - `top-route-15 <top-route-15.rst>`_
     - e67b09e from the tree, 57bf7d6 ECO and final (RTL of 4a7763a), on ``port-route-10``
     - lire_top
     - sign-off with ``--record``: FAIL on shift hold and clock-pin slew, open on signal slew, levels and the die-area goal
     - +28.5
     - 0
     - +6.4 FF (func), -3.9 FF (shift)
     - 0
     - clean (sign-off), 0 router markers
     - 9,363
   * - `top-route-15b <top-route-15b.rst>`_
     - route of ``top-route-15``, ECO and final at cab43a6 (RTL of 4a7763a), on ``port-route-10``
     - lire_top
     - sign-off with ``--record``: OPEN on clock-pin slew, signal slew, levels and the die-area goal (a first run read FAIL on the stale pending row for shift hold alone)
     - +28.5
     - 0
     - +6.4 FF (func), +2.9 FF (shift)
     - 0
     - clean (sign-off), 0 router markers
     - 9,363
   * - `top-route-16 <top-route-16.rst>`_
     - c00bf58 (branch ``r16``, not merged) from the tree
     - lire_top
     - trial: route stage's repairs, stopped before detailed routing
     - -77.0 on the global-route estimate
     - not read
     - +25.0 on the estimate
     - 0
     - not run
     - not read
   * - `channel-trial-17 <channel-trial-17.rst>`_
     - b26e6d7 (branch ``channel-trial``, not merged), on ``top-route-15``'s tree
     - lire_top
     - trial: route stage to its hold repair with the memory-pair channels blocked; stopped by its 100-minute bound in the hold repair
     - +20.6 after the setup repair, on the estimate
     - not read
     - -47.3 before the hold repair (TNS -13,306)
     - 0
     - not run
     - not read
   * - `top-trial-18 <top-trial-18.rst>`_
     - a65af69 and 01e6cb1, on the partition's post-tree views, in a folder of its own
     - lire_top
     - trial: tree stage three times on one placement, not routed
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `top-route-18 <top-route-18.rst>`_
     - 5ef3b80 from the floorplan, on ``port-route-10``
     - lire_top
     - route stage: detailed routing running when recorded
     - -52.2 on the global-route estimate after the repairs
     - not read
     - +24.7 on the estimate
     - 0
     - not run
     - not read
   * - `top-trial-19 <top-trial-19.rst>`_
     - af5fa28, on the partition's post-tree views, in a folder of its own
     - lire_top
     - trial: tree stage; cut off in the route stage
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `port-route-11 <port-route-11.rst>`_
     - 3f7d8ee, empty build folder, RTL of 4a7763a
     - lire_port
     - sign-off
     - +30.2
     - 0
     - +5.6 FF (func)
     - 0
     - 0 router violations
     - 8,757
   * - `top-route-19 <top-route-19.rst>`_
     - 3f7d8ee (detailed routing at 3dee3eb), empty build folder, on ``port-route-11`` (early views to the route stage's repairs)
     - lire_top
     - sign-off: FAIL (macros, 2 router markers); clock-pin and signal slew open
     - met in sign-off; +25.9 on the global-route estimate after the repairs
     - not read
     - +25.0 on the estimate
     - 0
     - see the record
     - not read
