port-route-2: the partition rerun with the first pass's fixes
=============================================================

The partition was rebuilt by ``make`` from its floorplan (synthesis was
unchanged) with the fixes that run ``port-route-1`` called for, on the RTL of
92ffb30 and the flow of 62c198f, and signed off with ``--record``.

.. image:: img/lire_port_routed_2.png
   :width: 600

The picture shows M4 (blue) and M5 (gold), drawn from the GDS by
``make layout-image-lire_port``.

Changes against port-route-1:

- Shift-mode hold is repaired in a session of its own that reads the shift
  constraints (``flow/shift_hold.tcl``).
- Each chain ends on the last domain's flop nearest its scan output that
  drives no port. In port-route-1, the ``tx_error`` flop ended chain 7 and
  the scan wire to the north edge took its output budget.
- Leaves of 20 flops over 32 um (24 over 40 before), against the clock slew
  at TT.
- Repair margins of 30 ps for setup and 15 ps for hold (10 and 10 before).
- The testbench starts its resets high and drops them at 0.1 ns, so that the
  reset synchronizers clear on that edge from any start value.

Stages and run times (4 threads, routing 8)::

    floorplan 30 s, global_place 238 s, repair 59 s
    cts 101 s, stitch 29 s, post_cts 172 s, shift_hold 83 s
    route about 94 min, final 120 s, gds 16 s
    views 93 s, 103 s and 93 s (one corner a session)

The route stage ended its work, wrote its database and then stopped on a
Tcl error, because ``flow/detail_route.tcl`` was edited while the stage ran
and OpenROAD reads its script as it goes. The database was checked (42,932
signal nets, every one with wires, an empty violation report,
``check_antennas`` clean), its date was renewed by hand, and make went on
from the final stage. Flow scripts are not edited while a stage that runs
them is active.

Repair after the tree inserted 4,069 hold buffers in functional mode and 63
in shift mode, and global route 3 design buffers and 194 hold buffers. Global
route ended with no overflow, and detailed route with 0 violations.

Sign-off (``signoff run signoff/lire_port.toml --record``, 2,104 s)::

    SIGNOFF FAIL lire_port (not signed off): 22 passed; failed: gatesim,
    clocks, electrical, record; open: slack

gatesim, clocks, electrical and record failed only on their pending rows
from port-route-1, which said what was fixed here; those rows are removed.
What is still missed:

.. list-table::
   :header-rows: 1

   * - Check
     - port-route-1
     - port-route-2
   * - setup, func, SS
     - -16.6 ps, 16 endpoints
     - -3.8 ps, 1 endpoint (``reg_rdata[5]``)
   * - output setup, func, SS
     - -41.8 ps at ``tx_error``
     - -1.1 ps at ``tx_error``
   * - hold, shift, SS
     - -158.8 ps
     - -113.7 ps, 6 endpoints
   * - port buffers
     - 15 scan ports without
     - pass
   * - clock slew, TT
     - 61.55 ps
     - 44.0 ps
   * - gatesim
     - every run stopped at 1 ns
     - pass (25 of 25)

The shift-mode repair did not see the six scan inputs' paths. Their first
flops sit behind FIFO entry clock gates, and with ``scan_en`` held at 1 the
flow's timer passes no edge through an ICG, so those registers were untimed
in the repair session while sign-off timed them. The session now leaves
``scan_en`` free. The setup miss at ``reg_rdata[5]`` came from 15 ps between
the flow's extraction and sign-off's. Both need an ECO on this database or a
rerun. They were not fixed in this session, because the top's run was built
on this partition's views.

Other figures: functional hold +26.4 ps at SS and +7.4 ps at FF, setup
+43.9 ps at TT and +68.5 ps at FF, 42,467 placed cells with 7,532 um2 of
cell area (64.0% of the core), power 20.06 mW on the workload, static IR
drop 0.22% (1.55 mV) against 1.0%, clock latency 266 ps and skew 154 ps
counting the clock gates, mean register arrival 219.5 ps for ``core_clk``
and 254.2 ps for ``rx_fclk`` at SS, 0 router violations, 0 DRC markers
outside the 13 rules that stock blocks break, coverage 99.9% of lines and
99.7% of branches, mutants 28 of 30 and 18 of 20.
