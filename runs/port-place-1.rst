port-place-1: first placement of the partition
==============================================

The partition was synthesized at full size (RULE_COUNT 8) and taken through
floorplan, scan flop swap, global placement, repair and global route on the
commit 30ff0e7 RTL, with ``make place-lire_port``.

.. image:: img/lire_port_placed.png
   :width: 500

Synthesis gave 38,119 cells, all LVT, with 12,200 flip-flops, against the
plan's 24,000 and 10,700. Most of the difference is wide multiplexing: the
FIFO's one-hot read select over 16 entries of 273 bits, the insert buffer and
the CRC data term. The outline was therefore grown in height only, to
130 x 102.06 um, which keeps the 58% starting utilisation.

From the repair log::

    wns max 0.00
    tns max 0.00
    worst slack max 4.76
    Design area 7607 um^2 59% utilization.

Global route ran with no overflow (M2 47%, M3 45%, M4 26%, M5 6%), and
the estimated wires cost 23 ps (WNS -23.3 ps, TNS -484 ps). The two worst
paths are ``reg_addr`` into the ``reg_rdata`` read multiplexer, which breaks
the integration notes' rule of at most two logic levels after a north input
(-17 ps), and the removed-frame flag at stage 5, which drives about 300 loads
ahead of the CRC XOR tree (-23 ps). A register copy of the flag for each lane
and a registered read address are the fixes.

Nothing failed at this stage. The later runs must add hold repair, the clock
trees and the scan chains, which is where the receive and transmit windows
are decided. The receive hold check and the transmit 80 ps window were not
measured.
