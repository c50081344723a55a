top-route-14: the top of the mended RTL, stopped in the route stage
===================================================================

The top of 4a7763a's RTL (the five mends of 844cc87 and the replay
manager's second staged read per bank) on the partition of
``port-route-10``, built by ``make`` in the same clone, from synthesis, once
the partition's views were written. The clone was at 45049a9 for the stages
from the tree on; no file that the top's stages read changed between
4a7763a and 45049a9.

The tree stage has two changes of its own:

- A leaf whose registers are all spare flops is cut down to one register a
  part (the three-register rule was set for the functional registers'
  latency, design review C24). It cut three leaves of two spare flops about
  71 um apart (``FLW-0150``); ``clean-signoff-2`` failed clock-pin slew at
  such a leaf (70.1 ps at TT).
- A fab_clk branch root far from its select keeps its place at its level-1
  buffers and is fed from the select through a repeater every 100 um,
  instead of being moved beside the select::

      [INFO FLW-0058] clkbuf_0_clonenet_1_fab_clock fed from u_fab_clock_select over 281.0 um through 3 buffers
      [INFO FLW-0057] fab_clk branch clkbuf_0_fab_clock at 417.1 ps after 7 delay buffers, latest 408.7 ps

  In ``clean-signoff-2`` the move left 280.8 um of wire ahead of the two
  level-1 buffers, at 0.462 ns of slew.

Flow figures, estimates of the flow's own sessions and not sign-off's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Repair (ideal clocks)
     - worst setup -2.8 ps at ``g_manager[2].u_manager/read_row[6]``, the
       new staged read's row register; 491 endpoints under 0 before repair
       at -111.6 ps
   * - Tree
     - core_clk top registers 605.1 ps after 4 trunk delay buffers, latest
       partition 593.2 ps (``FLW-0093``); fab_clk registers 436.3 ps after
       balance (``FLW-0096``); 71 long leaves split with 80 copies; 9 of
       13 listed drivers sized, 3 not in this placement (``FLW-0170``)
   * - Post-tree
     - setup +15.4 ps, hold +23.9 ps
   * - Route stage, global route
     - 0 overflow after 12 extra iterations, 1,912,334 um; setup -43.6 ps
       and hold -34.0 ps before repair; 863 slew misses repaired with 1,519
       buffers; setup +25.1 ps after repair; 2,021 endpoints under the hold
       margin with the memories' 28 ps

The run was stopped in the route stage's hold repair at global routing,
before detailed routing, when the session's time ran out; nothing after it
was made. Not run on this top: detailed routing, ECO, final, sign-off, flat
timing, port margins, targets, and the top's four-state and scan shift
checks. The route stage restarts from this run's saved tree-stage
databases, whose stamps match the committed flow.
