top-route-18: the top with bounded leaves and a slew repair after the hold repair (route stage, in progress)
===========================================================================================================

The top of 4a7763a's RTL on the partition of ``port-route-10``, built by
``make build/lire_top/final.gds`` from its floorplan at 5ef3b80 (synthesis
at a65af69; no input of synthesis changed since), after the partition had
been built from an empty folder and had written its views. This record
gives what the run had done when the session's changes were landed: the
tree stage, global routing and the route stage's repairs. Detailed routing
was still running, and the ECO, final, sign-off and flat timing had not run.

What changed against ``top-route-15``
-------------------------------------

- Tree stage (a65af69, 01e6cb1): the leaf split cuts at the widest gap and
  places each part's buffer at the centre of its registers' box; a leaf
  buffer whose furthest register is over 25 um away moves to that centre;
  a register over 25 um from its leaf buffer moves to the nearest leaf of
  its tree and depth (``top-trial-18``).
- Route stage (a65af69): after the hold repair and its legalisation, slew
  and capacitance are repaired again, then hold, then legalisation again
  (``route_slew_after_hold``).

Tree stage
----------

Stage run times: floorplan 32 s, global placement 376 s, repair 114 s, tree
601 s, stitch 27 s, post-tree 330 s, shift hold 64 + 38 + 38 s. ::

    [INFO FLW-0065] 141 leaf drivers moved to their clock pins
    [INFO FLW-0151] 71 long leaves split with 84 buffer copies
    [INFO FLW-0248] 9 far register clock pins moved to a nearer leaf of their depth, 9 leaf buffers placed again
    [INFO FLW-0093] core_clk: top registers 512.0 ps before and 581.5 ps after 3 delay buffers, latest partition 593.2 ps
    [INFO FLW-0057] fab_clk branch clkbuf_0_fab_clock at 417.1 ps after 7 delay buffers, latest 408.4 ps

``top-route-15``'s tree put the top's registers at 605.1 ps after 4 delay
buffers against the same latest partition (593.2 ps). Of 827 leaves, 4 have
a clock pin over 30 um from their buffer after legalisation, the worst a
delay buffer of the trunk balance that drives three counter clock gates
(75.3 um), which no leaf step sees since it is made after them.

The register of ``top-route-15``'s clock-pin miss,
``g_bank[0].u_bank/out_data[187]``, is on ``clknet_leaf_4`` of
``g_bank[0].u_bank``'s ``out_clk`` with one other register 47 um east
(``out_data[115]``). The outlier step found no leaf of its depth within
25 um before legalisation (``FLW-0246``); legalisation then moved its
buffer from the centre of the two registers' box 9.7 um south, out of the
memory row, so the pin stands 31.2 um from it, about as far as in
``top-route-15``. After legalisation the copy ``clock_split_61`` stands
24.8 um from it.

On the tree stage's estimate (``scripts/tree_endpoint.tcl``), setup at
``g_bank[3].u_bank/u_access_gate/ENA`` reads +7.1 ps from
``g_manager[3].u_manager/store_write``, with the gate's clock at 493.7 ps;
``top-route-15`` read +15.3 ps with the clock at 529.5 ps.

Route stage (to detailed routing)
---------------------------------

Global routing had no overflow after 11 extra iterations (1,894,912 um;
``top-route-15``: 11 iterations, 1,891,770 um). On its estimate: setup
-57.6 ps, hold -13.4 ps.

.. list-table::
   :header-rows: 1

   * - Step (global-route estimate)
     - ``top-route-18``
     - ``top-route-15``
   * - Slew repair
     - 775 violations, 1,352 buffers in 727 nets
     - 747 violations, 1,287 buffers in 701 nets
   * - Setup repair
     - to -15.7 ps, 2 endpoints left, the worst
       ``g_bank[3].u_bank/u_access_gate/ENA`` (``RSZ-0062``)
     - to +25.1 ps
   * - Hold repair (28 ps at the memories' clock pins)
     - 1,420 endpoints from -27.5 ps; 2,183 buffers, to +25.0 ps (its
       margin)
     - 2,120 endpoints from -41.2 ps; 258 buffers, to +18.7 ps
       (``RSZ-0064``)
   * - Slew after hold (``FLW-0211``)
     - 52 slew violations at the limit before; repair found 79 against
       its 20% margin, 70 buffers in 77 nets and 11 resized; hold again:
       35 endpoints, 38 buffers, to +25.0 ps; 2 slew violations after
     - not run
   * - After the repairs
     - setup -52.2 ps, hold +24.7 ps
     - setup +21.3 ps, hold +12.7 ps

The slew repair after the hold repair did what it was for: 52 pins over
the limit on the estimate became 2. Setup did not hold: the route stage's
report after all repairs (``grt_setup_slow.rpt``) reads -52.2 ps at
``g_bank[3].u_bank/u_access_gate/ENA``, -28.5 ps at ``g_bank[2]``'s, and
-9.3 to -0.4 ps at seven other endpoints of ``g_bank[2]`` and
``g_bank[3]``, where the setup repair had left -15.7 ps. The route stage
reports no setup between its steps, so which of the hold repair, the slew
repair or their legalisations lost the 36.5 ps is not known. The same
enable took ``top-route-16``'s loss (-77.0 ps after a hold repair of 2,394
buffers), whose tree had left the gate's clock where ``top-route-15``'s
was (529.4 ps), so the earlier clock of this tree is not the whole cause.

Detailed routing started on twelve threads (the process at the lowest
priority, beside ``make ci``), and had used 30.8 GB after 17 minutes of its
first pass.
