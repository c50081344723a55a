top-place-2: the top placed with 4 rules and the AXI ready fix
===============================================================

The RTL of commit 92ffb30 sets ``RULE_COUNT`` to 4 and gates the AXI ready
outputs with a synchronizer of ``core_rst_n`` on ``cfg_clk``, the fix that
``top-route-1`` called for. Both levels were synthesized and placed again in
a scratch build folder with ``make BUILD=... build/.../lire_top/placed.odb``,
still on the partition outline of 8 rules (130 x 102.06 um), which the next
commit shrinks. The top's settings named the partition's views by a fixed
path in the main build folder, which still held the placed 8-rule partition,
so this run's partition boundary is the 8-rule one. The settings have since
been changed to read the partition of their own build folder.

.. image:: img/lire_top_placed_2.png
   :width: 700

From the repair log::

    wns max -0.02
    tns max -0.02
    Design area 84071 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - Worst endpoint
     - top-route-1 placed
     - top-place-2 placed
   * - ``s_axi_awready``
     - -212.8 ps
     - met
   * - worst ``core_clk`` register
     - +5.7 ps
     - +8.0 ps (bank 0 SRAM write data)
   * - worst transmit output
     - -0.05 ps
     - -0.02 ps (``tx1_data[188]``)
   * - WNS / TNS
     - -212.8 / -627.8 ps
     - -0.02 / -0.02 ps

The one failing endpoint is a transmit output at -0.02 ps with ideal clocks.
Its budget is decided by the forwarded clock's tree and the launch flops'
placement, which the clock tree stage sets, so it was left as it is.
The partition of this run placed with WNS 0 (worst +11.1 ps) at 55%, which
is why its outline was then shrunk to start at 58%. This database was not
routed, and the top's global route with 4 rules is still to be made.
