Halmahera-LIRE interface
========================

Halmahera-LIRE sits between two pairs of link endpoints and passes every
frame of four one-way ports at a fixed latency, except where one of its
programmed rules drops, corrupts, duplicates or holds a frame. This note
gives what is seen at the pins and in the registers, in enough detail to
verify the block from it. The plan, with its floorplan and clocking, is in
the *Halmahera-LIRE plan*.

Ports 0 and 1 carry one link (endpoint A to B, and B to A), ports 2 and 3 the
other. The reverse port of port ``p`` is ``p ^ 1``.

Words and frames
----------------

Each receive and transmit stream carries one 272-bit word per clock cycle.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``data``
     - 256
     - Frame bytes. Byte ``i`` of a word is ``data[8*i+7:8*i]``.
   * - ``parity``
     - 8
     - ``parity[i]`` is the XOR of ``data[32*i+31:32*i]`` (even parity over
       the lane and its bit).
   * - ``start``
     - 1
     - First word of a frame.
   * - ``end``
     - 1
     - Last word of a frame. A one-word frame has both ``start`` and ``end``.
   * - ``empty``
     - 5
     - Unused bytes at the top of the end word (0 to 31). Zero on other words.
   * - ``error``
     - 1
     - Valid on the end word. The frame is known to be bad.

A frame runs from a ``start`` word through the next ``end`` word with no idle
word inside it. Words outside a frame are idle and carry no information. On
the transmit side an idle word is all zeros.

Frame byte ``k`` lies in word ``k / 32``, byte ``k % 32``. The first eight
bytes hold the link-retry header, and the last four the FCS.

.. list-table:: Header
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - type
     - Bits 2:0 are the type code: 0 DATA, 1 ACK, 2 NAK, 3 to 7 other
       control frames. Bits 7:3 are passed unchanged.
   * - 1
     - flags
     - Passed unchanged.
   * - 2, 3
     - seq
     - Sequence number of a DATA frame, little-endian.
   * - 4, 5
     - ack
     - Of an ACK or NAK frame: the sender of the frame has received every
       DATA frame before ``ack`` (modulo 2^16). A NAK also asks for ``ack``
       and later frames to be sent again.
   * - 6, 7
     - length
     - Frame length in bytes, header and FCS included, little-endian.

The FCS is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, result inverted) over every byte before it, stored least
significant byte first. Frames are at least 12 bytes long. A shorter frame is
passed unchanged, matches no rule, is not classed by the retry window and
counts as an FCS error.

The ``length`` field is used only to decide whether a frame may be held or
duplicated (at most 256 bytes). Every other decision uses the ``start``,
``end`` and ``empty`` markers.

Normal operation
----------------

A live frame's words leave on the transmit pins in the order they arrived,
one per ``core_clk`` cycle, each exactly 10 ``core_clk`` rising edges after
the edge that read it from the port's elastic FIFO (the read edge counts as
the first, the launch edge as the tenth). This holds for every live word,
whatever the rules do to other frames. Between frames the transmit stream
carries idle words.

Each frame is classed at its first word:

* A DATA frame is *new* if its ``seq`` equals the port's next expected
  number, a *retransmission* if it lies in ``[oldest, next)`` (modulo 2^16),
  and *out of window* otherwise. See `Retry window`_.
* Frames of other types have no class and ignore the class mask.

The rules of the port are then matched (see `Rules`_), and the frame is
passed, dropped, corrupted, duplicated or held. A removed frame (dropped or
held) leaves idle words on the transmit stream in the slots its words would
have taken, unless a stored frame is inserted there.

Parity and the received FCS
---------------------------

* A parity error in any word of a frame that the core side has read sets
  ``error`` on that frame's end word at the transmit pins and counts
  ``parity_errors`` once for the frame. This holds also for a frame cut short
  (see `Receive framing faults`_). The data passes unchanged.
* Transmit parity is always generated afresh from the transmitted data.
* The FCS of every frame leaving the transmit pins is checked. A frame that
  leaves with an FCS that does not match its bytes counts ``fcs_errors``.

Receive framing faults
----------------------

* A ``start`` inside an open frame ends the open frame: its last received word
  leaves as its end word with ``error`` set, ``empty`` of 0. The new frame
  begins normally. Counts ``rx_errors``.
* An ``end`` outside a frame is ignored.
* If the FIFO is full, the word is lost and the rest of the frame is
  discarded. As soon as there is room, the receive side writes an all-zero
  end word with ``error`` set (``empty`` 0) in its place. Counts
  ``fifo_overflows``.
* If the core side runs out of words inside a frame (the receive clock
  stopped, or a receive reset), it ends the frame with the same all-zero end
  word with ``error`` set, and discards the rest of that frame. Counts
  ``rx_errors``. Words captured in the last two ``rx_fclk`` cycles before the
  clock stops reach the FIFO only when it runs again, so a frame that ended
  there is cut in the same way. The receive stream must carry at least one idle word in
  every 4,096 for the FIFO to absorb a receive clock 200 ppm fast.
* ``error`` received on an end word is passed to the transmit end word and
  counts ``rx_errors``.
* The all-zero end word of a frame cut short leaves all zero under any rule
  (see the corrupt action under `Rules`_). The frame is still checked at the
  transmit pins, and because the zero bytes are not its FCS it counts
  ``fcs_errors``.

Rules
-----

Each port has ``RULE_COUNT`` rules (4 in this design). A rule is tried on the
first word of every live frame of at least 12 bytes while it is enabled and
the port's ``impair_enable`` is set. A rule *matches* when all hold:

* the frame's type code has its bit set in ``type_mask``;
* the frame is not a DATA frame, or its class has its bit set in
  ``class_mask`` (bit 0 new, 1 retransmission, 2 out of window);
* the compared number ``s`` (``seq`` for DATA and other types, ``ack`` for
  ACK and NAK) lies in the range: ``(s - seq_low) mod 2^16 <=
  (seq_high - seq_low) mod 2^16``.

Each rule counts its own matches. With ``nth`` equal to N (0 is taken as 1) a
rule *fires* on every Nth match: the count runs 0 to N-1 and the rule fires
on the match that finds it at N-1, which returns it to 0. Of the rules that
fire on a frame, the lowest index is applied. The counts of all rules that
matched advance, applied or not. Writing a rule's ``RULE_CTRL`` or
``RULE_NTH`` register returns its count to 0.

.. list-table:: Actions
   :header-rows: 1

   * - Code
     - Action
     - Outcome
   * - 0
     - drop
     - The frame is removed. Counts ``dropped``.
   * - 1
     - duplicate
     - The frame passes and a copy is stored and sent again later. Counts
       ``duplicated``.
   * - 2
     - corrupt
     - ``mask`` is XORed into lane ``lane`` (bytes ``4*lane`` to
       ``4*lane+3``) of word ``word`` of the frame, if the frame has that
       word. All four bytes of the lane are XORed, also those beyond the
       frame's end. With ``restamp`` set, the FCS is replaced by the FCS of
       the transmitted bytes whether or not the word exists. The all-zero end
       word of a frame cut short is never XORed or restamped. Counts ``corrupted``
       whether or not the word exists.
   * - 3
     - hold
     - The frame is removed, stored, and sent again after ``release`` later
       live frames (0 is taken as 1) have been sent. Counts ``held``.

Duplicate and hold have two limits, and in each case the frame passes
unimpaired instead:

* A frame whose header ``length`` is over 256 bytes counts
  ``impair_skipped_long`` only, whatever its credit.
* A frame that finds the port with no store credit (see `Replay buffer`_)
  counts ``impair_skipped_credit``.

A frame whose ``error`` is set on arrival is stored like any other, and its
copy leaves with ``error`` set. So does the copy of a frame with a receive
parity error.

A stored frame that turns out longer than 8 words (its ``length`` was wrong)
is abandoned: its page is freed and nothing is sent again. For a hold the
frame is then lost. Counts ``store_abandoned``.

Inserted frames
---------------

A stored frame (a duplicate's copy or a held frame) is sent again exactly as
it arrived: the same bytes, ``empty`` and ``error``, with fresh parity. An
inserted frame is never matched by the rules, never counted by the every-Nth
counts and never changes the port's retry window, so it is never impaired or
stored again.

Stored frames of one port leave in the order they were stored. The head of
the queue blocks later ones: a duplicate stored behind a waiting hold leaves
after it.

A stored frame is *due* when, for a hold, ``release`` live frames that
arrived after it have been sent (passed, corrupted or duplicated; dropped
and held frames do not count), and at once for a duplicate. A due frame can
leave once its words are held in the port or are on their way from the
replay buffer. For an 8-word frame that is 14 cycles after its last word was
stored, at the earliest, so a removed frame that follows the stored one
closely passes empty. It then leaves at the first place after that where
its whole length fits, and a test must accept any later place:

* in the slots of a removed live frame whose length is known to be at least
  that of the stored frame, and which follows every word of the frame stored
  before it, or
* in a gap that the port makes between live frames by pausing its FIFO read,
  which it does only while the FIFO has room for the frame's length beyond
  its current fill.

The port holds the two stored frames at the head of the queue whole, so a
second due frame can follow the first into the next removed frame at line
rate. It can do so only when the first one has ended before the next removed
frame starts, that is when the first is shorter than the removed frame whose
slots it takes.

An inserted frame never has a gap or an idle word inside it and is never cut
short. The order in which a due frame and the live frames around it leave
depends on FIFO fill and on the synchronizer phase, so a test must accept
any order that keeps these rules. The ``release`` count is a lower bound on
how many later frames go first.

Retry window
------------

Each port keeps ``oldest`` (the oldest sequence number that the port's sender
has sent and has not seen acknowledged) and ``next`` (the next new sequence
number). Both are unknown after reset.

* The first live DATA frame after reset sets ``oldest = seq`` and ``next =
  seq + 1`` and is classed new.
* A new DATA frame advances ``next`` by one. Retransmissions and out-of-window
  frames change nothing.
* An acknowledgement ``n`` from the reverse port moves ``oldest`` to ``n``
  when ``(n - oldest) mod 2^16 <= (next - oldest) mod 2^16``.
* An acknowledgement beyond ``next``, with ``0 < (n - next) mod 2^16 <
  2^15``, shows that the sender has sent every frame before ``n``, so it sets
  both ``oldest`` and ``next`` to ``n``. This relearns a window that was
  learnt from a retransmission after a reset. Other acknowledgements are
  ignored, and so is any acknowledgement while the window is unknown.
* A retransmission that arrives after its acknowledgement has left the
  reverse port is classed out of window.
* No bound is given on how many live frames pass a due stored frame while the
  FIFO has no room for a gap and no removed frame is long enough.

The acknowledgements come from the reverse port's transmit side: an ACK or
NAK frame that leaves the reverse port's transmit pins with a good FCS and
``error`` clear, including a released hold, delivers its ``ack`` field at
most four cycles after its end word leaves. An ACK that the block drops or
holds is seen only if and when it is sent. The window therefore follows what
the endpoint receives. Inserted frames leave the port's own ``oldest`` and
``next`` unchanged.

A frame classed in the same cycle as an acknowledgement arrives uses the
window before that acknowledgement.

Replay buffer
-------------

Each port has 64 store credits, one for each of its descriptors and of the
64 pages kept for it. A duplicate or hold spends a credit when the rule is
applied, and the credit returns when its store was abandoned, or between 12
cycles before and 24 cycles after the copy's end word leaves the transmit
pins. A frame that finds no credit passes
unimpaired, so a stored frame is never refused and a hold never becomes a
silent drop.

The replay buffer is four banks of 512 rows of 256 bits. A page is 8 words
in two rows of each bank. Stores take a fixed slot: a word stored by port
``p`` in top cycle ``t`` goes to bank ``(t + p) mod 4``, so stores of
different ports never meet on a bank. Word ``w`` of a frame stored in page
``n`` lies in row ``2n + w/4`` of bank ``(start + w) mod 4``. Reads use bank
cycles with no store, are granted round robin among the ports, and a port is
granted at most one read in a cycle. A descriptor is read only after its
frame's last word is written, so a read never passes its own store.

Top pins
--------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx{p}_data``, ``rx{p}_parity``, ``rx{p}_start``, ``rx{p}_end``,
       ``rx{p}_empty``, ``rx{p}_error``
     - in
     - 272 per port
     - ``rx_fclk[p]``
     - Receive word of port ``p``, valid 470 ps after to 110 ps after the
       next rising edge of ``rx_fclk[p]``.
   * - ``rx_fclk[3:0]``
     - in
     - 4
     -
     - Forwarded receive clocks, 1.0625 GHz +/-200 ppm, asynchronous to
       ``core_clk``.
   * - ``rx_rst_n[3:0]``
     - in
     - 4
     - async
     - Receive resets, active low.
   * - ``tx{p}_data``, ``tx{p}_parity``, ``tx{p}_start``, ``tx{p}_end``,
       ``tx{p}_empty``, ``tx{p}_error``
     - out
     - 272 per port
     - ``tx_fclk[p]``
     - Transmit word of port ``p``, launched on the rising edge of
       ``core_clk``.
   * - ``tx_fclk[3:0]``
     - out
     - 4
     -
     - Forwarded transmit clocks, ``core_clk`` inverted, so the rising edge
       of ``tx_fclk[p]`` lies in the middle of the data eye.
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0625 GHz core clock.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``cfg_clk``
     - in
     - 1
     -
     - 531.25 MHz, ``core_clk`` divided by 2, rising edges aligned.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register interface reset, active low.
   * - ``s_axi_*``
     - 
     -
     - ``cfg_clk``
     - AXI4-Lite slave, 16-bit address, 32-bit data (see `Registers`_).
   * - ``fab_clk``
     - in
     - 1
     -
     - 1.0 GHz neighbour clock, asynchronous.
   * - ``fab_in[511:0]``
     - in
     - 512
     - ``fab_clk``
     - Neighbour bus in.
   * - ``fab_out[511:0]``
     - out
     - 512
     - ``fab_clk``
     - ``fab_in`` delayed by exactly two ``fab_clk`` cycles. No reset.
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 3
     -
     - Test clock (100 MHz) and controls. Both controls are 0 in functional
       use.
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - 80
     - ``scan_clk``
     - Scan chains. Chains ``8p`` to ``8p+7`` run through partition ``p``,
       chains 32 to 39 through the top.

The AXI4-Lite pins are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and
``s_axi_rresp[1:0]``. ``awprot`` and ``arprot`` are ignored.

Registers
---------

Accesses are 32 bits wide at word-aligned addresses. Write strobes select the
bytes written. A write with no strobe set changes no bits, but still clears a
counter and returns a rule's count to 0. A write to a read-only register
answers OKAY and changes nothing. An address outside the map answers SLVERR,
and a read of it returns 0. Reserved bits read 0.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C495245.
   * - 0x0004
     - ``CONFIG``
     - RO
     - [7:0] ``RULE_COUNT``, [11:8] port count (4).
   * - 0x0008
     - ``TIME``
     - RO
     - Free-running count of ``core_clk`` cycles. See `Time stamps`_.
   * - 0x000C
     - ``SCRATCH``
     - RW
     - Holds any value; reset 0.
   * - 0x0100 + 0x40 p + 4 c
     - ``COUNT[p][c]``
     - RW
     - Counter ``c`` of port ``p`` (table below), 32 bits, wrapping. A write
       clears the counter whatever its data.

.. list-table:: Counters
   :header-rows: 1

   * - c
     - Name
     - Counts
   * - 0
     - ``rx_frames``
     - live frames read from the FIFO
   * - 1
     - ``tx_frames``
     - frames leaving the transmit pins, inserted ones included
   * - 2
     - ``dropped``
     - frames removed by a drop rule
   * - 3
     - ``corrupted``
     - frames a corrupt rule was applied to
   * - 4
     - ``duplicated``
     - frames stored by a duplicate rule
   * - 5
     - ``held``
     - frames stored by a hold rule
   * - 6
     - ``inserted``
     - stored frames sent again
   * - 7
     - ``impair_skipped_long``
     - duplicates and holds not applied, header length over 256
   * - 8
     - ``impair_skipped_credit``
     - duplicates and holds not applied, no store credit
   * - 9
     - ``store_abandoned``
     - stored frames longer than 8 words
   * - 10
     - ``fcs_errors``
     - frames leaving with an FCS that does not match
   * - 11
     - ``parity_errors``
     - frames with a receive parity error in at least one word read
   * - 12
     - ``rx_errors``
     - frames received with ``error``, ended by a ``start``, or cut by a
       receive reset or a FIFO underflow
   * - 13
     - ``retransmissions``
     - live DATA frames classed as retransmissions
   * - 14
     - ``out_of_window``
     - live DATA frames classed out of window
   * - 15
     - ``fifo_overflows``
     - frames cut because the FIFO was full

Port ``p``'s registers lie at 0x1000 + 0x400 p.

.. list-table:: Port registers (offsets)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``PORT_CTRL``
     - RW
     - [0] ``impair_enable``; reset 0, so every frame passes unimpaired.
   * - 0x004
     - ``PORT_STATUS``
     - RO
     - [6:0] store credits (0 to 64), [8] window known.
   * - 0x008
     - ``WINDOW``
     - RO
     - [15:0] ``oldest``, [31:16] ``next``. Reads 0 until the window is
       first learnt after a core reset.
   * - 0x00C
     - ``READ_STAMP``
     - RO
     - ``TIME`` at the edge that read the first word of the latest live frame
       from the FIFO. Reads 0 until the first live frame after a core reset.
   * - 0x100 + 0x20 r
     - ``RULE_CTRL[r]``
     - RW
     - [0] enable, [2:1] action, [3] restamp, [15:8] ``type_mask``, [18:16]
       ``class_mask``. Reset 0.
   * - 0x104 + 0x20 r
     - ``RULE_SEQ[r]``
     - RW
     - [15:0] ``seq_low``, [31:16] ``seq_high``. Reset 0.
   * - 0x108 + 0x20 r
     - ``RULE_NTH[r]``
     - RW
     - [15:0] ``nth``, [23:16] ``release``. Reset 0.
   * - 0x10C + 0x20 r
     - ``RULE_CORRUPT[r]``
     - RW
     - [10:0] ``word``, [18:16] ``lane``. Reset 0.
   * - 0x110 + 0x20 r
     - ``RULE_MASK[r]``
     - RW
     - XOR mask. Reset 0.

Time stamps
-----------

``TIME`` is 0 while the core is in reset. The synchronized core reset is
released by the second rising edge of ``core_clk`` after ``core_rst_n``
rises, and from the third edge on ``TIME`` increases by one at every edge, so
it holds 1 after the third edge. Each port keeps an identical copy.
``READ_STAMP`` is the value that ``TIME`` takes at the edge that reads a
frame's first word from the FIFO. That word is launched on the transmit pins
by the edge at which ``TIME`` takes ``READ_STAMP + 9``, and each later word
of a live frame follows one edge after the one before it.

Register access order
---------------------

* The slave serves one access at a time. When a read and a write address are
  both valid in the same cycle, the write is served first, so the read
  returns the written value. The read address may be accepted in the same
  cycle as the write; the read is served after it.
* A rule register write applies to every frame whose first word reaches the
  rules after the write's response is sent. A frame whose first word is being
  matched during the write may see the old or the new value, never a mix.
* A counter write and an event in the same cycle leave the counter at 0.
* ``SCRATCH``, ``PORT_CTRL`` and the rule registers hold their value until
  ``cfg_rst_n`` or ``core_rst_n`` resets them (rule and port registers reset
  with ``core_rst_n``, ``SCRATCH`` with ``cfg_rst_n``).

Resets
------

Each reset is asynchronous at its pin and is synchronized in each domain that
uses it. ``core_rst_n`` is synchronized once for the whole ``core_clk``
domain, so the top and every port leave reset at the same edge. In scan shift
(``scan_mode`` = 1) every synchronized reset is held inactive.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rx_rst_n[p]``
     - Port ``p``'s receive side stops writing at once. A frame that the core
       side has begun to read ends with an all-zero end word with ``error``
       set (counts ``rx_errors``), and the rest is discarded. The FIFO empties as
       one unit. A frame that the core side begins up to six ``core_clk``
       cycles after ``rx_rst_n[p]`` falls is read out, cut if its words run
       out; the other words in the FIFO are dropped. After the reset ends, the port takes nothing until the first
       ``start`` after both sides of the FIFO are out of reset. Rules,
       counters, the retry window, stored frames and the other ports are
       unaffected.
   * - ``core_rst_n``
     - Every port's core side, the replay buffer's control, the descriptors,
       credits, rules, counters, retry windows and ``TIME`` return to reset.
       Stored frames are lost. Each FIFO empties as one unit, so receive
       sides drop the frame in progress and wait for the next ``start``
       after both sides are out of reset. The transmit streams are idle:
       ``start``, ``end`` and ``error`` are 0 from the first ``core_clk``
       edge of the reset, and the other transmit bits are all zero from the
       third. An AXI access accepted before the reset completes with SLVERR,
       except that one whose BVALID or RVALID rises by the third ``core_clk``
       edge after ``core_rst_n`` falls may keep the answer given before the
       reset (OKAY, and for a read the value read then). No new AXI access is accepted while the core side is in reset.
   * - ``cfg_rst_n``
     - The AXI slave and its bridge return to idle. An access in flight in
       the core side is cancelled and its answer is never returned. Ports,
       rules and counters are unaffected. No access is accepted until both
       sides of the bridge are idle.

Every accepted AXI access gets exactly one response, its own, except an
access cancelled by ``cfg_rst_n``, whose master is reset with the slave. No interface
accepts a transfer while the logic behind it is in reset: ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` stay low, and a receive side writes
nothing.

After ``rx_rst_n[p]`` or ``core_rst_n`` rises, the receive side needs cycles
of both ``rx_fclk[p]`` and ``core_clk`` to leave reset, so both clocks must
run during and after a reset. A ``start`` that arrives 32 or more
``rx_fclk[p]`` cycles after the later of the two resets has risen is taken.

Scan
----

With ``scan_mode`` = 1 every clock domain runs on ``scan_clk``. With
``scan_en`` = 1 each chain shifts one bit per ``scan_clk`` cycle from its
``scan_in`` to its ``scan_out``. Chains stay inside one clock domain, or are
joined by a lockup latch.
