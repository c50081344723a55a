top-route-16: a trial of a gap cut in the leaf split, stopped at the route stage's repair
========================================================================================

A trial for the clock-pin slew of ``top-route-15`` (design review C30),
built from the tree stage on in a copy of ``top-route-15``'s build folder,
from branch ``r16`` at c00bf58 (on cab43a6; not merged). Nothing of it is
in the build on ``main``.

What changed
------------

The tree stage's leaf split (``flow/lire_top/cts/leaf_split.tcl``) cuts a
leaf by medians into parts of at least three registers. c00bf58 also cuts
a group too small for a median cut that still spans more than 50 um at its
widest gap along its longer side, when that gap is over 25 um
(``clock_leaf_split_gap``), into parts of one register or more.

Tree stage (``cts.log``)::

    [INFO FLW-0150] clknet_leaf_4_g_bank\[0\].u_bank\/out_clk: 14 clock pins over 84.8 um in 4 groups
    [INFO FLW-0151] 74 long leaves split with 88 buffer copies
    [INFO FLW-0093] core_clk: top registers 511.6 ps before and 605.2 ps after 4 delay buffers, latest partition 593.2 ps

against 71 leaves and 80 copies in ``top-route-15``, where the same leaf
was cut into 3 groups and ``out_data[187]`` stayed in a group of three. Three
more leaves were cut (``clknet_leaf_18_clk``, ``clknet_leaf_79_clk_regs``
and ``delaynet_23_core_clk``, 3 pins over 150.1 um in 3 groups).

Route stage
-----------

Global routing ended with no overflow after 11 extra iterations, as in
``top-route-15``. The repairs on the global-route estimate at SS:

.. list-table::
   :header-rows: 1

   * - Step
     - ``top-route-16``
     - ``top-route-15``
   * - Slew repair
     - 841 violations, 1,474 buffers in 789 nets
     - 747 violations, 1,287 buffers in 701 nets
   * - Setup repair
     - -57.8 to -12.8 ps, one endpoint left (``RSZ-0062``)
     - -47.5 to +25.1 ps
   * - Hold repair
     - 1,689 endpoints, -18.2 to +25.0 ps with 2,394 buffers
     - 2,120 endpoints, -41.2 to +18.7 ps with 258 buffers
   * - Setup after legalization and the incremental global route
     - -77.0 ps at ``g_bank[3].u_bank/u_access_gate/ENA``; -32.4 ps at
       ``g_bank[3].u_bank/macro_row[8]`` D, -31.4 and -29.3 ps at the access
       gate enables of banks 0 and 2
     - +21.3 ps

With setup 77 ps short on the estimate, well beyond the 40 ps or so that
the ECO's swaps had recovered on earlier routes, the run was to be stopped
before detailed routing. It ended just after detailed routing had started
(15:41 UTC), on a SIGTERM whose sender was not found; it was not started
again.

Reading
-------

The setup misses after the hold repair sit at the banks' access-gate
enables, the same endpoints that the setup repair had worked on. On the
tree stage's own databases the worst of them does not differ between the
two runs (``scripts/tree_endpoint.tcl``, SS, placement estimate)::

    top-route-16: PROBE g_bank[3].u_bank/u_access_gate/ENA setup 16.5 ps from g_manager[3].u_manager/store_write$_SDFF_PP0_/QN
    top-route-16: PROBE g_bank[3].u_bank/u_access_gate/CLK clock arrival 529.4 ps
    top-route-15: PROBE g_bank[3].u_bank/u_access_gate/ENA setup 15.3 ps from g_manager[3].u_manager/store_write$_SDFF_PP0_/QN
    top-route-15: PROBE g_bank[3].u_bank/u_access_gate/CLK clock arrival 529.5 ps

so the gap cut did not move that gate's clock or its enable; the loss came
in the route stage. Its hold repair inserted 2,394 buffers, where
``top-route-15``'s stopped after 258, and setup after legalization and the
incremental global route fell by 64 ps. Whether the hold buffers or the
legalization cost the setup was not traced. The gap cut itself is untested
after routing.
