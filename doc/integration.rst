Integration notes
=================

The top ``lire_top`` holds four copies of the hardened partition
``lire_port`` (``u_port0`` to ``u_port3``, all R0, along the south edge),
the replay buffer and the register slave. This note gives the partition's
pins and the rules that the top and the partition keep between them. The
chip-level pins are in *Halmahera-LIRE interface*.

Partition pins
--------------

Every north-edge output of the partition comes straight from a flip-flop,
and every north-edge input goes into flip-flops through at most two levels of
logic. The top registers each of these signals once on its side, so a
crossing between partition and top is one full ``core_clk`` cycle of wire.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``rx_data``, ``rx_parity``, ``rx_start``, ``rx_end``, ``rx_empty``,
       ``rx_error``
     - in
     - 272
     - south, west half
     - Receive word, on ``rx_fclk``.
   * - ``rx_fclk``, ``rx_rst_n``
     - in
     - 2
     - south, west half
     - Receive clock (centred among its data pins) and reset.
   * - ``tx_data``, ``tx_parity``, ``tx_start``, ``tx_end``, ``tx_empty``,
       ``tx_error``
     - out
     - 272
     - south, east half
     - Transmit word, launched on ``core_clk``.
   * - ``tx_fclk``
     - out
     - 1
     - south, east half
     - ``core_clk`` inverted, centred among its data pins.
   * - ``core_clk``, ``core_reset_n``
     - in
     - 2
     - north
     - Core clock (already selected for scan at the top) and core reset.
       ``core_reset_n`` is the output of the top's ``u_core_reset_sync``
       and is timed on ``core_clk`` like the other north inputs, so every
       partition leaves reset on the top's edge. It falls as soon as
       ``core_rst_n`` falls and is held high in shift.
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     - 3
     - north
     - The partition selects ``rx_fclk`` or ``scan_clk`` next to its own
       ``rx_fclk`` pin.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 16
     - north
     - Eight chains. ``scan_out`` is 0 in the RTL and is driven once the
       chains are stitched.
   * - ``reg_valid``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_wstrb[3:0]``
     - in
     - 46
     - north
     - Register access, one cycle long. ``reg_addr`` is the word index within
       the port's 1 KB block (byte address bits 9:2). The port reads
       ``reg_write``, ``reg_addr``, ``reg_wdata`` and ``reg_wstrb`` only in
       the cycle of its ``reg_valid``; between its accesses they may hold
       another access. The top drives ``reg_write``, ``reg_addr`` and
       ``reg_wstrb`` from a register of each port's own, loaded only for
       that port's accesses.
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - north
     - Read data, valid in the cycle after a read's ``reg_valid``. The port
       is always ready.
   * - ``store_valid``, ``store_first``, ``store_last``, ``store_data[255:0]``
     - out
     - 259
     - north, over the apply stage
     - One word of a frame to store. Words of a frame come in consecutive
       cycles, ``store_first`` on word 0 and ``store_last`` on the last.
   * - ``store_empty[4:0]``, ``store_error``
     - out
     - 6
     - north
     - With ``store_last``: the frame's ``empty`` and ``error``.
   * - ``store_release_at[17:0]``
     - out
     - 16
     - north
     - With ``store_first``: the port's sent-frame count at which the frame
       becomes due (see below).
   * - ``store_abort``
     - out
     - 1
     - north
     - In the cycle after word 7 of a stored frame, when the frame has a
       ninth word. The top frees the page, writes no descriptor and returns
       the credit.
   * - ``credit_return``
     - in
     - 1
     - north
     - One store credit comes back to the port.
   * - ``insert_desc_valid``, ``insert_desc_words[3:0]``,
       ``insert_desc_empty[4:0]``, ``insert_desc_error``,
       ``insert_desc_release_at[17:0]``
     - in
     - 27
     - north, over the FIFO read point
     - The next stored frame to be sent again: its length in words (1 to
       8), end-word ``empty``, ``error`` and due count. Given before its
       first word.
   * - ``insert_valid``, ``insert_index[3:0]``, ``insert_data[255:0]``
     - in
     - 261
     - north, over the FIFO read point
     - A word of a stored frame for slot ``insert_index`` of the port's
       insert buffer: bit 3 is the half, bits 2:0 the word number.
   * - ``insert_coming``, ``insert_coming_index[3:0]``
     - in
     - 5
     - north, over the FIFO read point
     - A read for slot ``insert_coming_index`` was granted one cycle
       earlier. Its ``insert_valid`` follows exactly three cycles after
       this pin.
   * - ``insert_take``
     - out
     - 1
     - north
     - The port has taken one word from its insert buffer for sending.
       Words of a frame are taken in order, slot 0 first.
   * - ``partner_out_valid``, ``partner_out_ack[15:0]``
     - out
     - 17
     - north
     - An ACK or NAK frame left the transmit pins with a good FCS and no
       ``error``, carrying this ``ack``.
   * - ``partner_in_valid``, ``partner_in_ack[15:0]``
     - in
     - 17
     - north
     - The reverse port's ``partner_out``, registered once at the top.
   * - ``event_pulse[15:0]``
     - out
     - 16
     - north
     - One-cycle pulses, bit ``c`` adds one to counter ``c`` of the port.

Store and insert rules
----------------------

* A store is never refused. The port spends a credit when it applies a
  duplicate or hold rule and has 64 credits after reset. The top returns one
  by ``credit_return`` when the frame's page is freed: after the last word
  of its copy has been taken, or after ``store_abort``.
* The top writes a stored word of port ``p`` in top cycle ``t`` into bank
  ``(t + p) mod 4``, and keeps the start bank in the descriptor.
* The insert buffer has sixteen slots in two halves of eight, indexed by
  half and word number. The port holds at most two descriptors: the frame
  being sent or waiting to be sent, and the next one. The top gives the
  frames the halves in turn from reset, and the port sends the head frame
  from the half after the one it last finished, counting from half 0. The
  top loads a frame into a half only after it has seen the ``insert_take``
  of the last word of the frame before it there, so it never writes over a
  word that has not been sent.
* A frame may start while some of its words are still on their way. Word
  ``w`` must be in its slot, or have had its ``insert_coming`` ``a`` cycles
  before the cycle of the start with ``w + a >= 5``. The top must therefore
  give ``insert_valid`` exactly three cycles after ``insert_coming`` for
  every word.
* The port counts live frames that it sends (passed, corrupted or
  duplicated) in an 18-bit count. ``store_release_at`` is that count, before
  the frame itself is counted, plus ``release`` for a hold and plus 0 for a
  duplicate. A stored frame is due once ``(sent - release_at) mod 2^18 <
  2^17``. The count stops while 256 live frames have passed since a copy was
  last stored whole, so a frame that waits long in the queue stays due.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``
from the routed databases and from the sign-off command's reports of the
same layouts. ``MANIFEST.tsv`` lists every file with its SHA-256, its size,
the script that wrote it, the commit and the run that built the level. The
views are generated files and stay out of the repository.

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - ``lire_port``
     - ``lire_top``
     - Written by
   * - Layout
     - ``lire_port.gds``
     - ``lire_top.gds`` (partitions merged)
     - ``flow/gds.sh``
   * - Abstract
     - ``lire_port.lef``
     - ``lire_top.lef``
     - ``flow/abstract.tcl``, ``flow/handoff_views.tcl``
   * - Timing, SS, TT and FF
     - the partition's own views (``lire_port_SS.lib`` and so on)
     - the top's early and late models (``lire_top_SS_early.lib``, ``lire_top_SS_late.lib`` and so on)
     - ``flow/abstract.tcl``, ``flow/handoff_model.tcl``
   * - Routed netlist
     - ``lire_port.v``
     - ``lire_top.v``
     - ``flow/final.tcl``
   * - Parasitics, SS, TT and FF
     - ``lire_port_SS.spef`` and so on
     - ``lire_top_SS.spef`` and so on
     - ``flow/handoff_views.tcl``
   * - Constraints, func and shift
     - ``lire_port.func.sdc``, ``lire_port.shift.sdc``
     - ``lire_top.func.sdc``, ``lire_top.shift.sdc``
     - ``flow/handoff_sdc.tcl``
   * - Scan description
     - ``lire_port.scan.json``
     - ``lire_top.scan.json``
     - ``flow/handoff_sdc.tcl``
   * - Spare cells
     - ``lire_port.spares.tsv``
     - ``lire_top.spares.tsv``
     - ``scripts/spare_cells.tcl``
   * - Power, static drop map and table
     - ``lire_port.power.csv``, ``.ir.png``, ``.ir.csv``
     - ``lire_top.power.csv``, ``.ir.png``, ``.ir.csv``
     - ``scripts/handoff_power.py``
   * - Bump feed points
     -
     - ``lire_top.bumps.csv``
     - ``scripts/handoff_power.py``

Each view is written in an OpenROAD session of one corner. Notes on them:

- The kit has one set of extraction rules, so the three parasitics files
  of a level hold the same resistances and capacitances, each from an
  extraction of its own.
- The constraints are written by ``write_sdc`` once the level's SS
  parasitics are read, so each port delay that counts from a clock's mean
  arrival names its reference register as a fixed pin. Times are in ps.
- The scan description gives, for every chain, its scan input and output
  pins, its length, whether it inverts, its lockup latches and its cells in
  shift order, together with the shift clocks and the pins held in shift.
  Chain ``8p+i`` of the top passes through chain ``i`` of ``u_port<p>``,
  which ``make scan-shift`` confirms on the routed netlists.
- Spare cells are the instances whose names begin with ``spare_``. A
  database without any stops the hand-off with that message, so that an
  empty list is never handed over.
- Power is the sign-off figure on the throughput workload at TT, with each
  partition inside the top at its own run's figure. The memories' power
  comes from their views alone, so it is an estimate.
- The drop map shows VDD above VSS, north up, in tiles of 1 um (partition)
  or 2 um (top) on one colour scale from 0 to the worst drop. The table gives
  the worst drop of each rail and of each first-level block. The bump feed
  points are the ``[power]`` sources of the top's sign-off configuration.

Timing model of the top
-----------------------

The top is handed over as an early and a late model for each corner
(``lire_top_SS_early.lib`` and ``lire_top_SS_late.lib``, and the same for TT
and FF), read at the chip with ``read_liberty -min`` and ``-max``.
``flow/handoff_model.tcl`` writes both from flat timing of the routed top
and the partition's netlist with the hand-off parasitics, under the top's
functional constraints with their 5% derates, so that every arc already
holds the derated delays behind it:

- Each input has a setup and a hold arc against the clock pin that captures
  it, from its worst path, for each data edge. The arcs take no derate at
  the chip.
- Each output has a rising-edge arc from its launching clock, early from the
  fastest path and late from the slowest. The chip's derate applies to
  these arcs again, so they are written divided by 0.95 and 1.05.
- Each ``tx_fclk[p]`` pin has an inverting arc from ``core_clk`` with the
  forwarded clock's early and late latency. The credit for the clock path
  that the transmit launch shares with the forwarded clock is folded into
  the transmit outputs' arcs, so they hold only against ``tx_fclk``.
- The reset inputs have recovery arcs without the capture clock's latency,
  because their bound in the constraints ignores clock latency. Timed as an
  ordinary clocked check, such an arc reads pessimistic by that latency.
- Each input pin carries its net's capacitance, and the arcs leave out the
  delay of the constraints' driving cell into it, which the chip adds.

The model must agree with flat timing of the same database at every port:
its setup and hold slack at each port and corner may differ from flat
timing by at most 10 ps, about 1% of the core period and close to the hold
uncertainty. ``scripts/model_check.tcl`` times both levels' netlists flat
with the hand-off parasitics, then the model pair inside a wrapper with the
top's ports, under the top's functional constraints read before the clocks
propagate, so that each port delay counts from its clock's edge at the
source on both sides. It compares every port's worst setup and hold slack
and fails when a port is outside the bound or timed on one side only. An
input that drives no cell (ten AXI address and protection bits) counts as
untimed on both sides.

The first models, written by ``write_timing_model``, missed the bound at
every corner (record ``handoff-1``), because that command writes nominal
arcs and one clock-to-output delay. The early and late pair has so far been
checked on a development database only: the top of ``top-route-8`` after
its clock tree with placement parasitics, and the routed partition of
``port-route-6`` with its own extraction. Errors are the model's slack less
flat timing's, so a positive error is optimistic. Because the writer and the
check's flat side time the same netlists under the same constraints, the
check confirms that the writer carries each port's timing into its arcs at
the constraints' loads and slews. It does not test other loads.

.. list-table:: Early and late model against flat timing, development database
   :header-rows: 1

   * - Corner
     - Worst setup error
     - Worst hold error
     - Port checks outside 10 ps
   * - SS
     - +0.93 ps (``s_axi_wvalid``)
     - -0.53 ps (``s_axi_wvalid``)
     - 0 of 6,786
   * - TT
     - +0.95 ps (``s_axi_wvalid``)
     - -0.63 ps (``s_axi_wvalid``)
     - 0 of 6,786
   * - FF
     - +0.96 ps (``s_axi_wvalid``)
     - -0.71 ps (``s_axi_wvalid``)
     - 0 of 6,786

The arcs are scalars, taken at the constraints' 4 fF output load and the
driving cell's slew, so a chip load far from these shifts the output arcs.
Until the pair passes on the routed databases, the chip must time
``lire_top`` flat, from its routed netlist and parasitics with the
partition's of each copy.

Chip integration
----------------

The test chip places four copies of ``lire_top``, each a hard block of
560 x 298.35 um with its four partitions along the south edge, so every copy
faces the PHY adapters with its south edge. This section gives what a chip
placement must know and keep. Its figures come from the routed top of run
``top-route-12`` built on the partition of run ``port-route-9``, through three
generated documents:

* *lire_top pins and outline* (``make chip-pins``) lists every pin by bus,
  with its edge, layer, first and last position and pitch, and the supply
  straps.
* *Port budgets in place* (``make flat-timing``) times the four partitions
  flat in the top at SS, TT and FF.
* *Port margins in place* (``make port-margins``) turns those timings into the
  room that each interface leaves outside the block.

Pins
~~~~

Every signal pin is a rectangle on the die edge, reached from outside the
outline on its own layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span (um)
     - Contents
   * - south
     - 2,188
     - M3, M5
     - 6.204 to 554.076 (x)
     - Four groups of 547 under their partitions. Group ``p`` holds
       ``rx_rst_n[p]``, ``rx{p}_*`` with ``rx_fclk[p]`` among the data, then
       ``tx{p}_*`` with ``tx_fclk[p]`` among the data.
   * - west
     - 513
     - M4, M6
     - 185.772 to 269.772 (y)
     - ``fab_in[511:0]``, with ``fab_clk`` at y = 227.772
   * - east
     - 512
     - M4, M6
     - 185.772 to 269.776 (y)
     - ``fab_out[511:0]``
   * - north
     - 207
     - M5, M7
     - 179.984 to 379.984 (x)
     - AXI4-Lite, ``cfg_clk``, ``cfg_rst_n``, ``core_rst_n``, ``core_clk``
       (x = 299.408, M7), ``scan_clk``, ``scan_en``, ``scan_mode``,
       ``scan_in[39:0]`` and ``scan_out[39:0]``

``fab_in`` and ``fab_out`` span the same heights, so two copies placed side
by side at the same y face the east pins of one to the west pins of the
next. The receive and transmit data pins of a port stand as little as
0.192 um apart on one layer (M3 or M5), so the PHY adapter's wiring must
leave the edge straight south on those layers.

Clocks
~~~~~~

The block's constraints take each clock ideal at its pin. Insertion is
counted from the pin, and the register and fabric ports count their budgets
from the register nearest the mean arrival of their clock, so a chip that
times to the block's pins must add these latencies.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and rate
     - Mean arrival SS / FF (ps)
     - Insertion SS (ps)
     - What the chip delivers
   * - ``core_clk``
     - chip PLL, 1.0625 GHz
     - 577.2 / 348.3
     - 660.6, skew 146.4
     - One edge to all four copies. ``tx_fclk[p]`` is made from it.
   * - ``cfg_clk``
     - chip clock generator, ``core_clk`` / 2
     - 583.3 / 346.7
     - 615.7
     - Rising edges aligned with ``core_clk`` at the block's pins, because
       the block times the paths between the two as related.
   * - ``fab_clk``
     - west neighbour, 1.0 GHz
     - 385.5 / 252.5
     - 425.5
     - Forwarded with ``fab_in``. Asynchronous to the other clocks.
   * - ``rx_fclk[p]``
     - PHY adapter, 1.0625 GHz +/-200 ppm
     - 278.0 / 159.9 (every register), capture flops up to 270.7
     - 270.7, spread 7.9
     - Data changes 110 to 470 ps after its rising edge at the pin.
   * - ``tx_fclk[p]``
     - output, ``core_clk`` inverted
     - 545.8 to 613.4 at the pin (SS)
     - 
     - The receiver captures on its rising edge, with data held to +300 and
       -300 ps of output delay.
   * - ``scan_clk``
     - tester, 100 MHz
     - 
     - 
     - Shift only.

The ``core_clk``, ``fab_clk`` and partition insertion targets are missed at
SS (see *Port budgets in place*). A chip tree that balances the four copies
to each other must take the block's latency as measured there, not the
specification's targets.

Resets
~~~~~~

``core_rst_n``, ``cfg_rst_n`` and ``rx_rst_n[3:0]`` are active low and
asynchronous at their pins. Each is synchronized inside the block in every
domain that uses it, by two flops that release on the clock, and the block
bounds the wire from each pin to its synchronizers to one core period.
``core_rst_n`` is synchronized once for the whole ``core_clk`` domain, so
the top and the four partitions leave reset on the same edge. The
chip may drive them from any clock or none. What each reset does alone is in
the *Halmahera-LIRE interface*, section Resets.

The synchronizers and the receive FIFO's reset handshake release on clock
edges, so every clock of a reset's domains must run while it is asserted and
after it is released. We use this order at power-up:

#. Start ``core_clk``, ``cfg_clk`` and each ``rx_fclk[p]``, with all resets
   low.
#. Release ``core_rst_n`` and ``cfg_rst_n``, in either order. ``TIME``
   counts from the third ``core_clk`` edge after ``core_rst_n`` rises.
#. Release each ``rx_rst_n[p]`` once its PHY clock is stable. A ``start``
   that arrives 32 or more ``rx_fclk[p]`` cycles after the later of
   ``rx_rst_n[p]`` and ``core_rst_n`` has risen is taken.
#. Begin AXI4-Lite accesses once ``s_axi_awready`` or ``s_axi_arready`` is
   seen high. The slave accepts nothing while either side of its bridge is
   in reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - Each domain on its own clock.
   * - shift
     - 1
     - 1
     - Every domain on ``scan_clk`` at up to 100 MHz, and every synchronized
       reset held inactive.

Each clock select is an AND-OR cell (AO22) with no glitch filter, so
``scan_mode`` must change only while the functional clocks and ``scan_clk``
are stopped low. To enter shift, we stop the clocks, raise ``scan_mode``,
start ``scan_clk`` and raise ``scan_en``. The 40 chains run from
``scan_in[c]`` to ``scan_out[c]``. Chains ``8p`` to ``8p+7`` pass through
partition ``u_port{p}`` (13,782 flops in its eight chains), and chains 32 to 39
are the top's own (with lockup latches where they pass from ``cfg_clk`` to
``fab_clk`` to ``core_clk``). The longest chain holds 1,723 flops, and
``make scan-shift`` shifts each chain 1,755 ``scan_clk`` cycles (run
``top-route-12``: 40 chains, 64,316 flops). Leaving shift is the reverse, and
the functional resets are applied afterwards, because the chains leave every
register at the shifted value.

In shift, ``fab_out`` toggles with the chains. The top's shift-mode output
hold at ``fab_out`` meets at SS, TT and FF in run ``top-route-12`` (sign-off;
it missed by 13.8 ps at FF in ``top-route-7``), and so does every hold check
inside the top in shift and in the functional mode.

Supply and keep-outs
~~~~~~~~~~~~~~~~~~~~

* There is one supply. The pins ``VDD`` and ``VSS`` are the top's M7 straps
  over the whole die, 0.544 um wide at a pitch of 2.7 um per rail (run
  ``top-route-12``'s floorplan). The chip's grid lands on them from M8.
* The static drop that sign-off read for run ``top-route-12`` (1.79% on
  VDD and 1.84% on VSS, within the top's 2% share of the specification's
  3%) assumed
  a bump every 40 um in a checkerboard of VDD and VSS, each 16 um pad feeding
  the straps of its rail beneath it. A chip grid that feeds the straps more
  sparsely must analyse the drop again.
* The block routes M1 to M7 over its whole outline (M1 to M5 inside the
  partitions), so the chip routes over it only on M8 and above and places no
  cell inside it.
* The south pins must be reached from below the die edge, and the west and
  east pins from beside it. The block has no pins on M8 or above.

Budgets that a chip placement must keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the outside budgets of the block's ports, the worst of the four
instances and of SS, TT and FF for run ``top-route-12`` on ``port-route-9``.
The figures per instance and corner, and how each is derived from the flat
timing, are in *Port margins in place*.

.. list-table::
   :header-rows: 1

   * - Interface
     - What the chip must keep
     - Worst case
   * - Receive
     - Data at the pins 110 to 470 ps after ``rx_fclk[p]``. The clock may
       reach its pin at most 51.2 ps later or 291.3 ps earlier than that.
     - hold at FF, setup at SS
   * - Transmit
     - The board may delay ``tx_fclk[p]`` against its data by at most
       124.4 ps later or 110.4 ps earlier, and may load the ``tx_fclk[p]``
       pin with 0 to 95.0 fF (1.3 ps of edge per fF at SS).
     - SS
   * - AXI4-Lite inputs
     - From the ``cfg_clk`` mean arrival, at most 1,302.9 ps and at least
       -45.9 ps outside.
     - setup at SS, hold at FF
   * - AXI4-Lite outputs
     - At most 1,560.1 ps and at least -36.0 ps outside.
     - setup at SS, hold at FF
   * - ``fab_in``
     - From the ``fab_clk`` mean arrival, at most 643.1 ps and at least
       -16.3 ps outside.
     - setup at SS, hold at FF
   * - ``fab_out``
     - At most 709.3 ps and at least -63.7 ps outside.
     - setup at SS, hold at FF
   * - Abutted copies
     - Where ``fab_out`` of one copy drives ``fab_in`` of the next, with
       their ``fab_clk`` means aligned, the wire between them may take at
       most 382.3 ps.
     - SS

The 272 transmit bits of each port leave within 61.8 to 63.1 ps at SS,
inside the specification's 80 ps, and ``tx_fclk[p]`` sits -10.6 to +7.0 ps
from the eye centre over SS, TT and FF: ``u_port1`` is 0.6 ps outside the
specification's +/-10 ps at FF, which the chip's clock routing cannot mend.
The crossings between each partition and the top are inside the
block and need nothing from the chip; in place they meet at SS, TT and FF
(see *Port budgets in place*). The tx_fclk load limits are timing limits only, and the pin's slew
at those loads was not checked against the electrical limits.
