Halmahera-LIRE plan
===================

Halmahera-LIRE is a link-retry impairment engine with four one-way ports of
200 Gb/s. On the fabric exerciser test chip it sits between two pairs of link
endpoints and proves their link-level retry by dropping, corrupting,
duplicating or holding frames under programmed rules. Every frame that no rule
touches passes at a fixed latency. Each port is a hardened partition, and the
top holds the replay buffer that the four ports share, the register slave and a
pass-through bus for a neighbouring block.

Ports 0 and 1 carry one link and ports 2 and 3 the other, so the reverse port
of port ``p`` is ``p ^ 1``. What is seen at the pins and in the registers is
specified in the *Halmahera-LIRE interface*. The partition's pins and the rules
that partition and top keep between them are in the *Integration notes*.
Figures marked (est.) are estimates and are replaced by measured ones as the
flow produces them.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Routing layers
     - Sign-off name
   * - Partition
     - ``lire_port``
     - ``u_port0`` to ``u_port3``, all R0, along the south edge
     - M1 to M5
     - ``lire_port``
   * - Top
     - ``lire_top``
     - one
     - M1 to M7
     - ``lire_top``

The sizing parameter is ``RULE_COUNT`` in ``lire_pkg`` (planned 8, accepted 4
to 12). The partition is instantiated with no parameter override, so the
package holds the value for all four copies.

SRAMs, clock gates, synchronizers, reset synchronizers and clock selects are
reached only through the wrappers ``lire_sram_256x128``, ``lire_rf_64x64``,
``lire_clock_gate``, ``lire_sync``, ``lire_reset_sync`` and
``lire_clock_select``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period (ps)
     - Setup / hold uncertainty (ps)
     - Mode
   * - ``core_clk``
     - pin ``core_clk``, north centre, chip PLL
     - 941
     - 28.3 / 8
     - func
   * - ``cfg_clk``
     - pin ``cfg_clk``, north, ``core_clk`` divided by 2
     - 1,882
     - 56.5 / 8
     - func
   * - ``fab_clk``
     - pin ``fab_clk``, west, from the neighbour
     - 1,000
     - 30.0 / 8
     - func
   * - ``rx_fclk`` (partition), ``rx_fclk0`` to ``rx_fclk3`` (top)
     - pins ``rx_fclk[3:0]``, south, from the PHY adapters
     - 940.9 (+200 ppm)
     - 28.3 / 8
     - func
   * - ``tx_fclk`` (partition), ``tx_fclk0`` to ``tx_fclk3`` (top)
     - generated on each ``tx_fclk`` output from ``core_clk``, inverted
     - 941
     - 28.3 / 8
     - func
   * - ``scan_clk``
     - pin ``scan_clk``, north, tester
     - 10,000
     - 300 / 8
     - shift

Setup uncertainty is 3% of each period and hold uncertainty 8 ps throughout.
The clocks relate as follows:

* ``cfg_clk`` and ``core_clk`` come from one source with aligned rising edges.
  A path between them is timed as one core period and needs no synchronizer.
* Each ``rx_fclk[p]`` is asynchronous to ``core_clk`` and to the other receive
  clocks. Its only crossings are the elastic FIFO's Gray pointers and reset
  flags, through ``lire_sync``, and the FIFO entries, which the read side reads
  only once the synchronized write pointer shows them written. Those paths are
  bounded by a maximum delay rather than declared false.
* ``fab_clk`` is asynchronous, and the pass-through never meets another
  domain, so it has no crossing at all.
* ``tx_fclk`` is ``core_clk`` inverted at the partition's output, which puts
  its rising edge in the middle of the transmit data eye.
* ``scan_clk`` replaces every clock in shift, through one
  ``lire_clock_select`` per clock root.

Modes
-----

We have two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, every domain runs on ``scan_clk`` and every synchronized
reset is held inactive. Setup is closed at SS (0.63 V, 100 °C) and hold at SS
and FF.

Port partition
--------------

Each partition takes its port's receive stream, crosses it to ``core_clk``,
classifies and impairs frames, and sends the result out on the transmit pins.
The 272-bit word and the link-retry header are defined in the
*Halmahera-LIRE interface*, section Words and frames.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``lire_rx_capture``
     - ``rx_fclk``
     - Capture flops at the pins, frame tracking, parity check, and one word
       of look-ahead that tags each word with its bytes before the FCS
   * - ``lire_elastic_fifo``
     - ``rx_fclk`` and ``core_clk``
     - 16 words with Gray pointers, the read lead and the insertion room, and
       the reset handshake
   * - ``lire_frame_parser``
     - ``core_clk``
     - Word count, header fields and the frame's class
   * - ``lire_retry_window``
     - ``core_clk``
     - ``oldest`` and ``next``, from the port's own DATA frames and the
       reverse port's acknowledgements
   * - ``lire_rule_engine``
     - ``core_clk``
     - ``RULE_COUNT`` rules with every-Nth counts, lowest firing index wins
   * - ``lire_impair``
     - ``core_clk``
     - Drop, corrupt, the store tap and the merge of inserted frames
   * - ``lire_crc32``
     - ``core_clk``
     - FCS check of every outgoing frame and restamp of modified ones
   * - ``lire_insert_buffer``
     - ``core_clk``
     - Sixteen word slots in two halves of eight, and two descriptors for stored frames sent again
   * - ``lire_tx_launch``
     - ``core_clk``
     - Parity, launch flops at the pins and the ``tx_fclk`` inverter
   * - ``lire_port_regs``
     - ``core_clk``
     - Port and rule registers behind the register bus, and the copy of
       ``TIME``

Pipeline
~~~~~~~~

An unimpaired word takes exactly 10 ``core_clk`` edges from the FIFO read to
the transmit pins, counting the read edge as the first and the launch edge as
the tenth. A live word never waits once it has been read. Every pause that an
insertion needs is made at the FIFO read, where waiting words add no latency.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work ahead of the edge
   * - 1
     - read
     - FIFO read mux into the read register, or a stored word sent into a gap
   * - 2
     - parse
     - word count, header fields of word 0, class against the retry window
   * - 3
     - match
     - type and class masks and the modular sequence range, one bit per rule
   * - 4
     - select
     - every-Nth counts, lowest firing index, length and credit checks,
       credit spend, store decision
   * - 5
     - apply
     - drop, corrupt mask, store tap to ``store_*``
   * - 6
     - CRC data
     - stored words merged into removed slots, bytes after the data masked
       to zero, the data term ``D`` as four partial sums
   * - 7
     - CRC state
     - state loop ``S' = A32·S ⊕ D``
   * - 8
     - fold forward
     - state after the fold word stepped forward by ``k mod 8`` bytes
   * - 9
     - fold back, FCS insert
     - state stepped back by ``32 - 8·(k/8)`` bytes, FCS written into its
       bytes for a restamp
   * - 10
     - launch
     - parity and launch flops, and beside them the FCS check of each
       frame as it leaves

Here ``k`` is the number of data bytes in the *fold word*, the first word of
the frame with fewer than 32 data bytes. It is the end word, or the word before
it when the FCS runs over into the end word.

The stage count follows from the dependencies. The class needs the header and
the window, the match needs the class, and the choice of rule, the credit check
and the store decision need every rule's match. The CRC must cover the bytes
that are sent, so it starts after apply. Its data term is one stage (each of
the 32 bits is an XOR over four groups of up to 64 bits, about six XOR levels)
and its state loop another. The fold is a chain of up to four 32 × 32 matrix
steps ahead of the FCS byte insert, which is too deep for one stage, so it
takes two (est.). Counted from read to launch this gives ten stages. That is
the requirement's limit, so the pipeline has no spare stage and later work has
to fit inside an existing one.

The two single-cycle loops are kept minimal:

* **CRC state.** Only the state term ``A32·S`` (each bit an XOR of about half
  the 32 state bits), the sum of the four partial data terms from stage 6 and
  the load of the initial value at a frame's first word sit in the loop.
* **Bank arbiter.** Offer, accept and pointer update, described under
  `Replay buffer`_.

The fold sits after the loop. Every word, the fold word included, goes
through the loop with its bytes after the data masked to zero, so after the
fold word the loop register holds the frame's CRC advanced by ``32 - k`` zero
bytes. Stage 8 steps it forward by ``k mod 8`` bytes (steps of 1, 2 and 4
bytes) and stage 9 back by ``32 - 8·(k/8)`` bytes (one of four inverse steps),
which leaves the CRC of the frame itself wherever the fold word falls. The FCS
is written in the same stage into the bytes that follow the data. When the end
word holds fewer than four bytes, the FCS begins in the fold word and ends in
the end word one cycle later, from a copy kept for it.

The all-zero end word that the FIFO makes for a frame cut short has no data
bytes and ``empty`` 0, so its FCS zone is the whole word. A real end word with
``empty`` 0 has 28 data bytes, so the tag alone tells the two apart. The word
is decoded from the stage 3 tag into a flop beside the stage 4 register, and
apply never XORs the mask into it or sets its restamp flag. It still reaches
the check at launch with its full zone.

Rules and RULE_COUNT
~~~~~~~~~~~~~~~~~~~~

Match produces one bit per rule. Select applies the lowest firing index,
advances the every-Nth counts of every matching rule and spends a store credit
for a duplicate or hold. Each rule has 133 register bits: ``RULE_CTRL`` 15,
``RULE_SEQ`` 32, ``RULE_NTH`` 24, ``RULE_CORRUPT`` 14, ``RULE_MASK`` 32 and a
16-bit count. Going from 8 to 12 rules adds 532 bits, 192 µm² of scan flops,
or about 2.5 µm of partition height at 58% before the match logic (est.). More
rules widen the match stage without deepening it, and the priority in select
grows by one gate level at most.

Stored and inserted frames
~~~~~~~~~~~~~~~~~~~~~~~~~~

Duplicate and hold apply only to frames of at most 8 words (256 bytes by the
header's ``length``), so a stored frame fits one page and one half of the
port's sixteen insert slots. At apply the original words are copied to ``store_*``. A stored
frame that reaches a ninth word (its ``length`` was wrong) is abandoned with
``store_abort``.

A stored frame is due when the port's count of sent live frames reaches its
``store_release_at``, which is the count at the store plus the rule's
``release`` for a hold and plus 0 for a duplicate. Stored frames of one port
leave in store order and a waiting head blocks the frames behind it. The top
prefetches the frames at the head of the queue whole into the insert buffer, at
most two at a time and each into its own half of the slots. A due frame may
start once every word that it sends in the next few cycles is in its slot or on
its way (see `Replay buffer`_). The port sends a due frame in one of two
places:

* In the slots of a removed (dropped or held) live frame whose span is at least
  the stored frame's length. The span is taken when the frame's first word is
  at select. It counts the frame's words in stages 1 to 4 and those visible in
  the FIFO behind them, up to 8, and is the exact length when the end is among
  them, so it never exceeds the true length. Under back-to-back traffic the
  read lead keeps 4 words visible, so the span of a removed 8-word frame
  reaches 8 and the longest stored frame fits it. The stored words replace the
  idle slots at the input of stage 6. Words of a frame sent into a gap spend
  three cycles in stages 1 to 3, behind the removed frame at stage 4, so no
  slot start is made in the three cycles after a gap word enters the read
  register. The frame would otherwise pass the one stored before it.
* In a gap made by pausing the FIFO read between frames for as many cycles as
  the stored frame has words, only while the FIFO has room for it (see
  `Elastic FIFO`_). The stored words take the place of FIFO words in the read
  register and go down the whole pipeline.

The count has 18 bits, and a frame is due once ``(sent - release_at) mod 2^18
< 2^17``. The count stops once 256 live frames have been counted since a copy
was last stored whole, because every queued frame is then due. It still runs
in the eight cycles after a store is decided and in the cycle that the copy's
end word leaves on ``store_*``, where that store may still need it. No live
frame reaches select within eight cycles of a store that is later abandoned,
so an abandoned store never moves the count. The count therefore stays within
17,474 frames of the store of every queued frame, far inside the test's range
(*Halmahera-LIRE design review*, finding T4).

Inserted words carry an ``inserted`` flag to the pins. The rule match, the
every-Nth counts and the retry window ignore flagged words, so an inserted
frame is never impaired or stored again. The transmit end counts inserted
frames, checks their FCS and reports the ACK and NAK frames among them to the
reverse port.

The retry window classifies live DATA frames at parse. Its acknowledgements come
from the reverse port's transmit side, through ``partner_out`` and one
register at the top, so the window follows what the endpoint receives.

Elastic FIFO
~~~~~~~~~~~~

The FIFO holds 16 words of ``fifo_word_t`` (273 bits) with 5-bit Gray pointers
through two-stage ``lire_sync``. A pointer seen through its synchronizer lags
by up to 3 cycles of the reading clock, one to be sampled and two stages. Only
words inside frames are written.

*Read lead.* Between frames the read side starts a frame only once 4 of its
words, or its end, are visible. From then on it reads one word every cycle,
and each word must be visible when it is read. The synchronizer can show a
word one cycle later than the word before it, and a receive clock 200 ppm slow
falls behind by 2,048 × 200 ppm = 0.41 word over the longest frame that the
length field allows (65,535 bytes, 2,048 words). Three words would leave at
least one visible word at every read, so no live frame is read with a gap. We
use 4 because the removed-frame span above needs 4 visible words at select, and
the lead adds no fixed latency, which is counted from the FIFO read. A frame
that still runs dry (a stopped receive clock or a receive reset) is ended with
an all-zero end word with ``error`` set.

*Parity.* Every word carries the parity error of its frame so far. The end
words that the FIFO makes carry none, so the parser keeps the flag over the
words it reads and counts ``parity_errors`` at the frame's end word, whichever
word that is.

*Drift.* With the receive clock 200 ppm fast the writer gains
4,096 × 200 ppm = 0.82 word in 4,096 cycles. The interface asks for one idle
word in every 4,096, and idle words are not written, so each lets the reader
win back a word. The fill never builds up by more than one word. The rule
covers a relative offset of up to 1 / 4,096 = 244 ppm between the receive clock
and ``core_clk``, which leaves 44 ppm for the core clock's own error.

*Insertion room.* The read side reports ``rd_room = 16 - 6 - visible fill``
and the port makes a gap of ``L`` cycles only when ``rd_room >= L``. The margin
of 6 covers both pointer crossings. Up to 3 words may be written but not yet
visible to the reader, and the writer sees the read pointer up to 3 cycles
late, so the last reads before the gap still count as held on its side. During
the gap the writer adds at most ``L`` words on top of these, so the FIFO cannot
overflow.

.. list-table:: FIFO depth
   :header-rows: 1

   * - Words held at the peak of a gap
     - Words
   * - visible fill when the longest gap starts, at most
     - 2
   * - written but not yet visible to the reader
     - 3
   * - reads not yet seen by the writer
     - 3
   * - longest inserted frame
     - 8
   * - total, against a depth of 16
     - 16

The depth has no spare word at this peak, so the room margin must not shrink.
At a frame boundary under back-to-back traffic the read lead leaves 4 visible
words, or 5 with a word of drift, so ``rd_room`` is 5 or 6 and only short
stored frames fit a gap. The longest ones go out in the slots of removed
frames, or in a gap once idle input has drained the FIFO. After a gap the
extra words stay in the FIFO until idle words drain them.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``lire_replay_bank`` x4
     - ``core_clk``
     - 512 × 256 bits in four ``lire_sram_256x128``, two deep by two wide,
       with registers on the macro side
   * - ``lire_bank_arbiter`` x4
     - ``core_clk``
     - Read grants on the cycles that no store takes, round robin
   * - ``lire_crossbar``
     - ``core_clk``
     - Store data to the banks and read data to the ports, registered
   * - ``lire_replay_manager`` x4
     - ``core_clk``
     - Descriptor queue in a ``lire_rf_64x64``, store admission, release,
       prefetch into the port, page free and credit return
   * - ``lire_page_list``
     - ``core_clk``
     - 256 free pages of 8 words, 64 kept for each port
   * - ``lire_counters``
     - ``core_clk``
     - 16 counters of 32 bits per port, from the ports' event pulses
   * - ``lire_axi_slave``
     - ``cfg_clk``
     - AXI4-Lite slave and the bridge to the core-clock register bus
   * - ``lire_fabric_pipe``
     - ``fab_clk``
     - 512-bit pass-through, two register stages, no reset
   * - ``lire_clock_select`` x3
     - 
     - shift-mode selection of ``core_clk``, ``cfg_clk`` and ``fab_clk``

Replay buffer
~~~~~~~~~~~~~

The replay buffer has four banks of 512 rows of 256 bits. Each bank is four
256 × 128 macros, two deep and two wide, with input registers (address, write
enable and data) and output registers beside the macros. The macro's read is
registered, and its clock-to-output is 218 ps at the typical corner, 240 ps
with the 10% derate that a typical-only view gets (est.).

*Pages.* A page holds one stored frame of up to 8 words, in two rows of each
bank. Word ``w`` of page ``n`` lies in row ``2n + w/4`` of bank
``(start + w) mod 4``. The 256 pages are kept as 64 for each port.

*Fixed store slot.* Stores cannot wait, because the live pipeline never
stalls. A word stored by port ``p`` in top cycle ``t`` goes to bank
``(t + p) mod 4``, so the four ports never meet on a bank and consecutive words
of a frame rotate over the banks. The frame's start bank goes into its
descriptor.

*Read staging.* Each port stages at most two reads per bank, up to eight words
ahead of its prefetch. The first of the two is offered, and the second moves
up when it is taken. A bank offers its free cycles (those no store takes)
round robin to the ports with a staged read for it. A port offered several
banks in one cycle accepts one, since one read word a cycle reaches it, and
only an accepted offer moves the bank's pointer. Offer, accept and pointer
update form the arbiter's single-cycle loop, a two-level pick on a one-hot
pointer.

*Insert slots.* The port's insert buffer has sixteen slots, eight for each of
the two frames that it holds. The top gives the frames the two halves in turn,
and the port sends from the half of its head frame, so a staged read never
waits for a slot. A new frame is loaded into the port only after the last word
of the frame before it in the same half has been taken. The port flags each
take in the cycle its word is sent, and once a frame's first word is taken the
rest follow one a cycle. A frame starts only when the one before it has been
sent, so after an 8-word frame sent into a removed 8-word frame, a removed
frame that follows directly passes empty.

*Early start.* A granted read reaches its slot exactly four cycles later,
because nothing on the read path stalls. The crossbar registers each grant as
a notice to the port (``insert_coming`` and the slot index), which the port
sees one cycle after the grant. The port then counts the word's age since the
notice in flops: one cycle, two cycles, and three cycles, when the word is
written. The output registers read slot ``w`` of a frame ``w - 1`` cycles
after the frame starts (slots 0 and 1 at the start), so a word on its way
serves from slot 4 at age 1, from slot 3 at age 2 and from slot 2 at age 3. A
due frame starts when each of its words is in its slot or serves by its age.
The decision still comes from flops of the insert buffer alone, and the
stage 6 merge is unchanged. The age and landing flops take the notice pins
through an inverted decode of five pins and an AND, which is three gate
levels rather than two; no layout has timed them yet.

*Descriptors and credits.* Each port's descriptor queue is a 64-entry
``lire_rf_64x64``, written at the frame's last word with its page, start bank,
word count, end-word ``empty`` and ``error``, and ``release_at``. A descriptor
is read only after its frame's last word is written, so a read never passes its
own store. The port holds 64 credits, one for each descriptor and each of its
pages. A credit is spent at select and comes back when the page is freed,
after the copy's last word has been taken or after ``store_abort``. A store is
therefore never refused, and a frame that finds no credit passes unimpaired.

*Throughput.* Every stored word is read once, so in steady state a port's
reads equal its stores. The four banks give 4 accesses a cycle, which allows
stores of half a word per port and cycle. The requirement is 3.5, or 87.5% of
the banks' cycles, and the staged reads are what let the arbiters fill the
cycles that stores leave free.

The throughput workload is the testbench's ``workload`` run, set up as below
on all four ports. The figure must reach 3.5 on every seed, with the receive
clocks anywhere within ±200 ppm of ``core_clk`` and at any phase.

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - Frames
     - 256 bytes (8 words, ``empty`` 0), back to back unless the sender
       pauses. Each frame is a type 3 control frame with probability 1/16 and
       otherwise a DATA frame with the next sequence number.
   * - Rules
     - Rule 0 holds every second DATA frame of any class with a release of 1.
       Rule 1 duplicates every type 3 frame.
   * - Pacing
     - Before each frame, the sender waits while 12 or more of the port's
       stored frames are outstanding (stored and not yet sent again). At most
       12 words are queued ahead of the receive pins when a frame is queued.
   * - Latency probes
     - Every 700 cycles the sender sends one type 5 frame of 12 to 200 bytes,
       which no rule matches, and then nothing until the probe has left and
       its ``READ_STAMP`` read has returned.
   * - Receive clocks
     - Any offset within ±200 ppm and any phase. The sign-off run has
       +200 ppm on ports 0 and 2 and -200 ppm on ports 1 and 3.
   * - Warm-up and window
     - The window opens 400 cycles after traffic starts and lasts 9,000 core
       cycles.
   * - Figure
     - The words of the stored frames that arrive in the window plus the words
       of the stored frames sent again in it, divided by its cycles.

With 1/16 of the frames duplicated, a port can take at most 16/17 of a word
a cycle, of which 17/32 is stored. The transmit side therefore bounds the
workload at 4 × (0.5 + 0.5) = 4.0 accesses a cycle, which leaves the banks no
slack, so every removed frame that passes without a stored frame would leave
one more frame waiting for good. The pacing keeps each port's backlog within
its credits, so every outcome stays predictable, and a missed removed frame
costs the time that its sender pauses. ``make replay-sweep`` runs the
workload on seeds 1 to 24 at -200, -100, 0, +100 and +200 ppm on all four
ports and at the sign-off run's offsets, each with the first receive clock
edges moved by 0, 0.235, 0.47 and 0.705 ns (576 runs). It fails if any run
reads under 3.5 or does not pass.

*Loss budget.* We measured where the bank cycles go under the ``workload``
run, with the bench's own counters in ``tb/lire_replay_budget.sv`` bound into
the testbench (``make replay-budget``, seed 1, 36,000 bank cycles of the
window). The first column is the design before the two
changes above (commit 3f20be9), which reached 2.76 accesses a cycle. The
second is the same run with both changes made on that commit.

.. list-table::
   :header-rows: 1

   * - Bank cycles and removed frames
     - 3f20be9
     - Both changes
   * - stores
     - 12,420 (1.380 a cycle)
     - 15,798 (1.755 a cycle)
   * - reads
     - 12,416 (1.380 a cycle)
     - 15,749 (1.750 a cycle)
   * - free, a word staged but its slot still in use
     - 6,350 (0.706 a cycle)
     - 0
   * - free, offered to a port that took another bank
     - 4,615 (0.513 a cycle)
     - 2,390 (0.266 a cycle)
   * - free, no read staged for the bank
     - 199 (0.022 a cycle)
     - 2,063 (0.229 a cycle)
   * - removed frames that carried a stored frame
     - 797 of 1,348 (59.1%)
     - 1,534 of 1,747 (87.8%)
   * - removed frames passed with the due head incomplete
     - 551, with 1,426 words missing, 878 of them granted
     - 213, with 590 words missing, 385 of them granted
   * - stored frames sent in a gap
     - 756
     - 434
   * - port cycles with a due, complete head waiting, holds and duplicates
     - 6,027 and 971
     - 9,459 and 1,279
   * - stores skipped for want of credit
     - 0
     - 0
   * - grant to slot write
     - 4 cycles for each of 12,416 words
     - 4 cycles for each of 15,751 words

No removed frame was missed because its head was not yet due, was longer than
the frame's span or because the port had no stored frame. Every miss found the
due head incomplete. At 3f20be9 the slot sharing was the largest loss: the
second frame's reads could not be granted until the first frame was being sent,
and it was then seldom complete when the next removed frame came 16 cycles
later. Because the workload paces each port on its outstanding stored frames,
a missed removed frame stops the port's input until the FIFO drains and a gap
opens, which costs the stores and reads of that time.

We tried each change alone before keeping both. Cells are the synthesized
counts of ``synth_stat.txt`` (the top's count includes its 20 memories and
four partitions).

.. list-table::
   :header-rows: 1

   * - Design
     - Accesses a cycle
     - Removed frames carried
     - Partition cells
     - Top cells
   * - 3f20be9
     - 2.760
     - 59.1%
     - 34,590
     - 38,094
   * - eight more slots, an earlier trial
     - 3.12 to 3.15
     - not measured
     - about 11% more
     - not measured
   * - early start alone
     - 3.036
     - 69.7%
     - 34,630
     - 38,182
   * - two halves of slots alone
     - 3.393
     - 84.8%
     - 39,294
     - 37,684
   * - both
     - 3.504
     - 87.8%
     - 39,385
     - 37,796
   * - both, with the start decision from flops only (kept)
     - 3.504
     - 87.8%
     - 39,676
     - 37,796

With one staged read per bank the kept design read 3.504 on the sign-off run
but missed the goal over the sweep. The worst of the 576 runs read 3.459
(seed 24, +200 ppm on every port, first edges moved by 0.47 ns), the mean was
3.504, and 212 runs read under 3.5. On that run, banks with no staged read
cost 0.270 accesses a cycle and offers declined by a port that took another
bank 0.268, and 245 of 1,724 removed frames (14.2%) passed empty, each with
its due head incomplete. The port held its two frames in 93% of the port
cycles, and in 62% the newer frame's reads were still being staged, since
words 4 to 7 of a frame waited until words 0 to 3 were granted. A frame held
back only because the reads of the frame before were not all staged was the
case in 1.4% of the port cycles.

We therefore give each bank a second staged read, so that all eight reads of
a frame can wait at once. The sweep then reads 3.557 at worst and 3.596 on
average, with no run under 3.5, and the sign-off run reads 3.601. On the run
that was worst before (now 3.598), 90.8% of the removed frames carry a stored
frame (85.8% before) and banks with no staged read cost 0.155 accesses a
cycle. The second entry costs about 120 synthesized cells a manager.

The two halves of slots cost 4,700 partition cells, of which 2,048 are the
new slot flops. The top loses about 300 cells because its slot refill rule is gone. The
kept design counts each word's age since its notice in three flops a slot
instead of decoding the write pins in the start decision, which keeps the
north inputs within two gate levels of a flop for 290 more cells.

The insert buffer grows from 1,199 to 2,070 µm² of synthesized cells, which
takes the partition from 5,875 to 6,749 µm². Scaled as at the first synthesis
(6,870 µm² after the scan swap for 5,875), the partition would start at about
7,890 µm², and the 58% starting utilisation then needs an outline of about
130 × 107.7 µm (est.), beyond the die-area goal of 12,220 µm² to which the
130 × 93.96 µm outline was sized. The floorplan of the present RTL reads
58.0% at 130 × 107.73 µm (14,005 µm²), and the top's 52% outline grows to
560 × 298.35 µm (167,076 µm²) with it. Both miss the die-area goals, which
belong to the RTL frozen before this change.

Port budgets and windows
------------------------

Receive
~~~~~~~

Data changes at the pins 110 to 470 ps after each ``rx_fclk`` rising edge,
measured against the ``rx_fclk`` pin. With capture-clock insertion ``L`` and a
pin-to-flop data delay ``d``:

.. list-table::
   :header-rows: 1

   * - Check
     - Condition
     - Bound on ``d``
   * - setup
     - 470 + d + t_setup <= 940.9 + L - 28.3
     - d <= L + 442.6 - t_setup
   * - hold
     - 110 + d >= L + 8 + t_hold
     - d >= L - 102 + t_hold

Every picosecond of capture-clock insertion above 102 ps must be matched by the
same delay on each of 272 data paths, so we keep ``L`` small. The clock select
stands next to the ``rx_fclk`` pin inside the partition, the 272 bits go from
their pins straight into flops with no logic between, and the capture flops
take the first tap of the receive tree. The look-ahead word and the FIFO
entries hang on later branches.

Transmit
~~~~~~~~

The launch flops stand in a row along the partition's south-east edge next to
their pins, and ``tx_fclk`` is made by one inverter from ``core_clk`` near
them. The receiver captures on the rising edge of ``tx_fclk``, half a period
(470.5 ps) after the launch. With output delays of +300 and -300 ps against the
``tx_fclk`` pin, each data bit must change within this window, measured from
the ``tx_fclk`` falling edge at the pins, which is the edge that matches the
launch:

.. list-table::
   :header-rows: 1

   * - Bound
     - Arithmetic
     - Data change at the pins
   * - late (setup, +300 ps)
     - 470.5 - 300 - 28.3
     - at most 142.2 ps after the falling edge
   * - early (hold, -300 ps)
     - 470.5 - 300 - 8
     - at most 162.5 ps before it

Every bit leaves through the same cells: an SDFHx1 launch flop, an INVx1 and
the partition's BUFx2 port buffer, abutted in one chain under its pin in a
band of locked rows, then the top's BUFx4 port buffer under the same pin.
The 272 launch flops have a launch tree of their own, a BUFx12 root in the
middle of the band with 16 BUFx8 leaves of 17 neighbouring flops each, hung
two levels above the tree builder's leaves so that the flops keep the
partition's mean insertion. ``tx_fclk`` copies a data bit's path. It leaves
the launch root through BUFx2 delay cells, which stand in for a launch leaf
and the flop's clock-to-output, then the same inverter and port buffers. Each
launch flop's scan path leaves through a BUFx2 of its own, so the flop's
output carries only its data path.

The 80 ps window is budgeted in parts at SS, each read as in the port budget
table:

.. list-table::
   :header-rows: 1

   * - Part
     - Cause
     - Budget (ps)
   * - one bit against its own strobe
     - derate on the launch leaf, the clock-to-output and the port buffers,
       and on the strobe's own path; the two data edges; and the rise and
       fall delays of the tree above the launch root, since the data leave
       on the rising edge of ``core_clk`` and the strobe on its falling edge
     - 55
   * - launch clock skew
     - leaf to leaf over the 272 launch flops
     - 10
   * - clock-to-output spread
     - unequal loads on the launch flops
     - 5
   * - output path spread
     - unequal port buffers and routes in both levels
     - 5
   * - reserve
     -
     - 5

The delay cells centre ``tx_fclk`` in the eye. The offset of its rising edge
from the eye centre, as the port budget table reads it, must lie within
+/-10 ps at every instance. The number of cells is the partition's setting
``forward_delay_cells``, set from the offset measured flat with the cells in
place, at about 17 ps a cell at SS.

Register and fabric ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Both are measured from the mean register arrival of their clock.

* AXI4-Lite enters and leaves on the north edge with 940 ps outside, leaving
  1,882 - 940 - 56.5 = 885.5 ps inside the 1,882 ps ``cfg_clk`` period in
  each direction.
* The 512-bit fabric bus enters west and leaves east exactly two ``fab_clk``
  cycles later, with 450 ps outside at each side. The segment from the west
  pin to the first stage and the one from the second stage to the east pin each
  have 1,000 - 450 - 30 = 520 ps, and the middle segment 970 ps.

Partition north pins
~~~~~~~~~~~~~~~~~~~~

Every north output of the partition comes from a flop, every north input
reaches flops through at most two gate levels, and the top registers each of
these signals once on its side. Each crossing is therefore one full core cycle
of wire. The partition's and the top's own constraints give each side about
half a period, and flat timing checks the whole path.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew or spread
     - Over
   * - ``core_clk``
     - 595 ps at most
     - 100 ps at most
     - every core register of the top and the four partitions, flat
   * - ``rx_fclk[p]``
     - 350 ps at most, from the pin
     - 80 ps at most
     - the 272 capture flops of port ``p``
   * - ``fab_clk``
     - 350 ps at most
     - 80 ps at most
     - the pass-through's two stages
   * - ``tx_fclk[p]``
     - forwarded with its data
     - 272 bits within 80 ps at the pins
     - port ``p``'s launch flops and pins

``core_clk`` enters at the north centre, and most of its registers sit in the
partitions, below the SRAM row and the crossbar band. Its tree is built in
three parts, each to its own budget:

* a trunk from the select to each partition's clock pin. It is a chain of
  BUFx16f cells in stretches of at most 120 um: a spine that crosses the
  memory row in one stretch, then a branch for each partition along the
  crossbar band at y = 182 um and down to its pin. Its nets carry a rule of
  0.16 um width on M6 and M7 and double spacing on M4 and M5.
* each partition's own tree, whose mean insertion from its pin is brought to
  a fixed 250 ps (+/-12 ps) by BUFx12 cells at the pin. The partition's flow
  stops when its tree alone is over that figure.
* the top's own tree, which the tree builder makes below the select once the
  partitions' pins are off the select's net. Its root is delayed until its
  registers' mean arrival meets the partitions' (pin plus 250 ps), and each
  partition's branch gets BUFx4 delay cells at its pin to meet the same
  figure.

The budget below is in latest arrivals at SS, counted from the clock pin as
the port budget table counts them. The allowance covers the difference
between the tree-stage estimate, on which the trees are balanced, and the
extracted layout.

.. list-table:: core_clk budget
   :header-rows: 1

   * - Segment
     - Delay (ps)
     - Latest arrival at its end (ps)
   * - clock pin to the select's output (modelled BUFx4 driver, AO22x2)
     - 90
     - 90
   * - trunk to the farthest partition clock pin (``u_port0``, ``u_port3``)
     - 170
     - 260
   * - partition tree, pin to registers, mean and half its spread
     - 250 + 20
     - 530
   * - top's tree, select to its registers and memories, with its root delay
     - 440
     - 530
   * - allowance for the extracted layout
     - 65
     - 595

.. list-table:: core_clk skew budget
   :header-rows: 1

   * - Part
     - Skew (ps)
   * - within a partition
     - 40
   * - partitions' means against the top's mean, half a BUFx4 each way
     - 20
   * - within the top's tree, registers and memories
     - 40
   * - total
     - 100

``fab_clk`` enters on the west edge at the height of the memory row. The
first stage and its select sit in a fence about 140 um from the pin, the
second stage about 420 um from it, and a copy of the select made before the
tree serves the second stage from near x = 311 um. A trunk of BUFx16f cells runs
straight east from the pin over the memory row, with its cells in the gaps
between banks, and feeds each select from the last cell west of it. The first
stage's select then gets BUFx4 delay cells until both stages' mean arrivals
meet.

.. list-table:: fab_clk budget
   :header-rows: 1

   * - Segment
     - Delay (ps)
     - Latest arrival at its end (ps)
   * - pin to the first trunk cell (modelled driver)
     - 30
     - 30
   * - trunk to the second stage's select
     - 150
     - 180
   * - select and the stage's tree
     - 120
     - 300
   * - allowance for the extracted layout
     - 50
     - 350

Skew between the stages is matched to half a BUFx4 (10 ps), and each
stage's own tree may spread by 50 ps, which leaves 20 ps of the 80 ps limit.

``rx_fclk[p]`` stays inside its partition: the select stands next to the pin
and the 272 capture flops take the first tap of the receive tree. ``cfg_clk``
has no limit of its own. Its tree is delayed at its select until its
registers' mean arrival meets ``core_clk``'s, and its paths to and from
``core_clk`` are timed with the skew that the two trees actually have.
``tx_fclk[p]`` is budgeted with its data under Transmit above.

Resets
------

Each of ``core_rst_n``, ``cfg_rst_n`` and ``rx_rst_n[p]`` is asynchronous at
its pin and is synchronized by ``lire_reset_sync`` in every domain that uses
it. The synchronizer is two flops with an asynchronous clear, released on the
clock and forced inactive by ``scan_mode``. These are the only flops with an
asynchronous reset. All other control flops take the synchronized reset
synchronously. The rule registers are control registers and take it: every
field of every rule resets to 0. Wide datapath registers have no reset. The
pass-through has no reset.

``core_rst_n`` is synchronized on ``core_clk`` once, in the top
(``u_core_reset_sync``). The output of its second flop resets the top's core
side and is wired to the ``core_reset_n`` pin of every partition, so the top
and the four ports leave reset on the same edge and every copy of ``TIME``
equals the top's. Synchronizers of their own in the partitions would not
guarantee this, because the pin's wire is not timed and two synchronizers can
take its rising edge one cycle apart. The wire from that flop to the
partitions is a timed ``core_clk`` path with the budget of the north pins
(Partition north pins above). It falls as soon as ``core_rst_n`` falls,
through the flop's clear, and the transmit launch flops are reset by the
first ``core_clk`` edge of the reset. ``rx_rst_n[p]`` is synchronized inside its partition, and
``core_rst_n`` once more on ``cfg_clk`` for the register bridge.

What each reset does alone is specified in the *Halmahera-LIRE interface*,
section Resets. It is implemented this way:

* ``rx_rst_n[p]`` resets port ``p``'s receive side and reaches its core side
  only as a synchronized flag, through the FIFO handshake below. Rules,
  counters, the retry window, stored frames and the other ports are
  unaffected.
* ``core_rst_n`` resets the core side of every port and of the top. The
  launch flops' ``start``, ``end`` and ``error`` are reset so the transmit
  streams go idle. Each FIFO goes through the handshake, so the receive sides
  drop their open frames and wait for a ``start``.
* ``cfg_rst_n`` resets the AXI slave and both sides of its bridge.

Elastic FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO is reset as one unit, because moving one Gray pointer alone lets the
other side sample a pointer that jumps several bits at once. Each side raises a
flag that the other sees through ``lire_sync``, so a reset reaches the other
domain only as a synchronous level.

Write side (``rx_fclk``):

#. On its own reset, or on seeing the read side's flag, it stops writing at
   once and raises its own flag.
#. It clears the write pointer only once it sees the read side in reset, so
   the pointer never moves while the read side samples it.
#. It keeps its flag up for three more cycles with the pointer clear, and at
   least until its own reset has ended. This stretches a short reset so the
   read side cannot miss it, and lets the read side see the clear pointer
   before the flag falls.
#. It then drops its flag, waits until it sees the read side out of reset, and
   takes nothing until the next ``start``.

Read side (``core_clk``):

#. On seeing the write side's flag it finishes a frame it has begun, with the
   visible words and then the all-zero end word with ``error`` set. On its own
   reset it goes on at once, since the pipeline behind it is reset too.
#. It enters reset, with the read pointer at 0 and the synchronized write
   pointer ignored, and raises its own flag once the flag has been low for 3
   cycles, so the write side always sees the low. The pipeline sees the reset
   through ``rd_in_reset`` and reads nothing.
#. It leaves reset only when its own reset is low and it has seen the write
   side's flag rise and fall during this reset.

The two sides reach states that match because every reset is asserted with
its clock running at power-up (*Integration notes*, Resets).

Both clocks must run for the handshake to finish, during and after a reset.

Register bridge
~~~~~~~~~~~~~~~

``cfg_clk`` and ``core_clk`` are related, so the bridge needs no synchronizer
and each reset reaches the other side as a timed path. An access in flight at
a core reset is answered as the interface's Resets section gives. A cfg reset also clears the bridge's core side,
so an answer in flight there is dropped and never returned to a later access.
The slave accepts nothing while either side is in reset or busy, and every
accepted access gets exactly one response.

DFT
---

The design has full scan. Flops are swapped for ASAP7 scan flops after
synthesis, which is why the datapath uses synchronous resets (the scan flops
have no asynchronous reset). The reset synchronizer flops and the synchronizer
stages stay out of the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Length
   * - Partition
     - 8 per copy
     - ``scan_in[7:0]`` and ``scan_out[7:0]``, which are chains ``8p`` to
       ``8p+7`` at the top
     - about 10,700 / 8 = 1,340 flops (est.)
   * - Top
     - 8
     - chains 32 to 39
     - top flops / 8, matched to the partitions' where possible

A full load at 100 MHz then takes about 1,340 × 10 ns = 13.4 µs. The chains are
stitched in the layout, so ``scan_out`` is tied to 0 in the RTL.

* A chain stays inside one clock domain or crosses with a lockup latch. In
  shift every domain runs on ``scan_clk`` but through its own select and tree.
  About 4,900 of a partition's flops (est.) are on ``rx_fclk``, in the capture
  and look-ahead registers and the 16 FIFO entries, so about four of its chains
  are receive-only.
* No chain ends on a synchronizer's first stage.
* ASAP7's scan flop has only an inverting output, so data alternates in
  polarity along a chain. The shift simulation through every chain expects
  that.
* Clock gates are ``lire_clock_gate`` (an ICG cell) with the test enable on
  ``scan_en``, so every gated flop shifts. They sit on the FIFO entries, the
  rule registers, the insert buffer, the SRAM-side and crossbar registers and
  the counters.
* Clock selects are one per root. The top selects ``core_clk``, ``cfg_clk``
  and ``fab_clk``. Each partition selects its own ``rx_fclk`` next to its pin,
  so the top adds no cell to the receive clock. ``tx_fclk`` follows
  ``core_clk``.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

Cell area at the plan's estimate:

* 10,700 scan flops × 0.36 µm² = 3,852 µm²
* 13,300 other cells × 0.12 µm² = 1,596 µm²
* 5,448 µm² in all, which at 58% needs 9,393 µm²

The width is held at 130 µm, because four partitions and three channels of
10 µm (4 × 130 + 3 × 10 = 550 µm) fill the top's 560 µm south edge with 5 µm
at each end. The core then needs a height of 9,393 / 130 = 72.3 µm. With the
core set 0.54 µm in from the sides and about 1 µm from the top and bottom, the
die is 130 × 75 µm and the core 128.92 × 72.90 µm (270 rows, 9,398 µm²), on
which the estimate sits at 58.0%. If the first synthesis needs more, the
height grows and the width stays. It did: at 4 rules the partition starts
with about 6,870 µm² after the scan swap, and the outline is 130 × 93.96 µm
(340 rows) at 58% (see `Size at first synthesis`_).

Data flows as a U. The receive pins and capture flops sit in the south-west,
the FIFO and the pipeline run east, and the launch flops form a row along the
south-east edge next to their pins. The ``insert_*`` pins stand over the FIFO
read point and the insert buffer, and the ``store_*`` pins over the apply
stage.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Average pitch
   * - south, west half
     - 274 (receive word, ``rx_fclk`` in its middle, ``rx_rst_n``)
     - M3, M5
     - 65 / 274 = 0.237 µm
   * - south, east half
     - 273 (transmit word, ``tx_fclk`` in its middle)
     - M3, M5
     - 65 / 273 = 0.238 µm
   * - north
     - 720 (all others)
     - M3, M5
     - 130 / 720 = 0.181 µm

On the south edge, pins that alternate between the two layers stand 0.47 µm
apart on each, 13 M3 tracks or 10 M5 tracks. The north edge has 0.36 µm
between pins on one layer, 10 M3 or 7 M5 tracks.

Top outline
~~~~~~~~~~~

The outline is 560 × 225 µm (126,000 µm²). Utilisation counts standard cells,
macros and partitions over the core:

* partitions, 4 × 130 × 75 = 39,000 µm²
* SRAMs, 16 × 16.72 × 84 = 22,472 µm²
* register files, 4 × 8.36 × 28 = 936 µm²
* 62,408 µm² in all

At 52% the core holds 65,520 µm², which leaves 3,112 µm² for the top's own
cells, 18,000 cells at an average of 0.17 µm² (est.). This is tight, because
the top is rich in flops (1,024 in the pass-through, 2,048 counter bits, the
bank and crossbar registers). At the partition's average of 0.23 µm² the top
would start at 52.8%. The width is fixed by the south edge, so the height is
the free dimension, and each micron of it adds 291 µm² of cell room at 52%.
The first synthesis took the top to 560 × 279.72 µm (see `Size at first
synthesis`_).

The top is built in bands from south to north:

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
     - Height
   * - partitions
     - ``u_port0`` to ``u_port3``, R0, with channels of at most 10 µm
     - 75 µm
   * - crossbar
     - crossbar, bank arbiters, replay managers, page list
     - 66 µm with the north band
   * - SRAM row
     - the 16 SRAMs and 4 register files
     - 84 µm
   * - north
     - AXI slave and bridge, counters, the ``core_clk`` entry
     - 

Bank ``p`` sits above port ``p``, so a port reaches its own bank vertically and
only cross traffic runs east and west. The SRAM's pins are all on one side
edge, on M4. Each bank is two face-to-face pairs, an MY macro and an R0 macro
with their pins facing a shared channel. The channel holds the bank's input
and output registers and the hold buffers, about two on each of the 2,208 SRAM
inputs at the fast corner against the macro's 50 ps hold (est., typical-only
model), with room left for five. Port ``p``'s register file stands in the same
row above its port, where M1 to M4 are blocked anyway.

The busiest cut is the one between columns 1 and 2. Every port's store data
reaches every bank and every bank's read data reaches every port, so
8 × 256 = 2,048 crossbar bits cross it. With the 512-bit pass-through and
about 90 control lines that makes about 2,650 wires. East-west wires run on M4
(0.048 µm pitch) and M6 (0.064 µm). M6 is free over the whole height, since
the partitions route only up to M5, and M4 is free outside the SRAM row and the
partitions.

.. list-table:: Tracks across the middle cut
   :header-rows: 1

   * - Layer
     - Height crossed
     - Tracks
   * - M6
     - 225 µm
     - 3,516
   * - M4
     - 66 µm (crossbar and north bands)
     - 1,375
   * - both
     - 
     - 4,891

At the 70% target 2,650 wires need 3,786 tracks, which leaves about 1,100
(23%) for power straps and blockages. The global route of the first top
floorplan gives the real demand on each layer, and the crossbar band grows if
M4 or M6 is above 70% across the cut.

The pass-through runs east and west on M6 over the SRAM row, where its 512
wires take 39% of the 1,312 tracks. Its two register stages stand in regions
reserved by the floorplan script, placed so that each edge segment fits its
520 ps, and the ``fab_clk`` tree is kept inside them.

The top's south edge carries 4 × 547 = 2,188 pins, each group directly under
its partition. The west edge has 513 (``fab_in`` and ``fab_clk``) and the east
edge 512, about 0.44 µm apart on the horizontal layers. The north edge has the
other 207.

Spare cells
~~~~~~~~~~~

Each level carries spare gates for metal-only changes, about 1% of its own
standard cells. A group is one run of cells in a row, 3.51 µm long:

* two INVx2, two NAND2x1, two NOR2x1, one SDFHx1 and one BUFx2, all LVT
* one TIELOx1, which ties every input of the group, the flop's D, SE and SI
  included

Outputs are left open. The flop's clock pin is on the level's main clock
(``core_clk`` in the partition, the output of ``u_core_clock_select`` at
the top), because the timer counts a flop with a tied clock as an unclocked
register. It is a sink of the tree like any register and stays off the scan
chains. Every spare instance is named ``spare_NN_*`` (``NN`` the group), so
the hand-off list finds them by that name.

The groups go on a grid of equal cells over the core, one group at each grid
point, and are placed after global placement and before repair. The grid is
made finer by the share of the core that macros, partitions, their halos,
blockages and fences take, and points in those areas get no group.

* The partition has 36,696 cells at placement (run port-route-5), which at
  1% in groups of 8 gives 45.9 groups. Its core of 128.92 × 91.80 µm takes a
  grid of 8 × 6 cells of 16.1 × 15.3 µm, so it carries 48 groups and 384
  spare cells (1.05%).
* The top has 39,805 cells of its own at the floorplan, port buffers
  included, which gives 49.8 groups (a trial of the step on the top's
  floorplan against the views of run port-route-5; the flow counts after
  global placement, which adds some buffers). Partitions, memories, halos
  and fences take half of its core, so the grid is made for twice that, 14 ×
  7 cells of 39.9 × 39.7 µm. The 54 points that fall outside those areas
  carry 432 spare cells (1.09%), in the crossbar band, the channels between
  partitions and the channels of the memory row.

The gates, the tie cells and their nets are dont_touch, so that no repair
sizes, buffers or removes them. Their supplies are joined before that,
because ``global_connect`` skips dont_touch cells. The flop is left free,
since a dont_touch flop on a clock net stops the tree builder.

Power grid
----------

There is one supply, ``VDD`` and ``VSS``. The partition's grid has the cell
rails on M1 and M2 and straps on M5, and those straps are its supply pins. The
top's grid runs on M6 and M7 over the whole die, joins the partitions' M5
straps, and reaches the M4 supply pins of the SRAMs and register files through
M5. The chip's bumps are the top's feed points.

Static IR drop is limited to 3% of the supply, and the drops of the two levels
add, so we share the limit:

* 1.0% in the partition, measured from its own M5 straps
* 2.0% at the top, from the bumps to every top cell, macro and partition strap

The top takes the larger share because it carries the whole block's current
over the longest distances. The macros alone draw 16 × 2.5 + 4 × 1.0 = 44 mW
in the SRAM row, about 63 mA at 0.70 V.

Protocol models
---------------

Because replay ordering is a main job of the block, two small Murphi models are
checked before the RTL they describe, with ``make model``. One covers the retry
protocol of one link with the block between its endpoints, and the other the
replay manager's pipeline cycle by cycle (pages, descriptors, credits,
admission, release and insertion). They check ownership, data, order and
deadlock. Their findings, the decisions their writer had to make, what they
leave out and the testbench case made from each counterexample are recorded
with the models.

Verification
------------

One self-checking testbench drives the top from the interface and checks all
four partitions where they stand.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``smoke``
     - unimpaired frames byte for byte on all ports, fixed latency, the
       two-cycle pass-through
   * - ``rules``
     - every action, every-Nth, lowest index, modular ranges, masks, counters
   * - ``fcs_split``
     - restamped FCS for every frame length from 64 to 96 bytes
   * - ``hold_dup``
     - holds and duplicates at full load, release counts, long frames, two
       held frames sent in the slots of two dropped frames in a row
   * - ``reinsert``
     - inserted frames are never matched again
   * - ``bank_stress``
     - four ports storing while all four read, every frame compared
   * - ``window``
     - acknowledgements as sent on the reverse port
   * - ``credit``
     - the 65th store passes unimpaired, then every held frame is released
   * - ``resets``
     - each reset alone in mid-traffic and an access right after it; every
       field of every rule reads its reset value after the core reset, with
       values other than zero stored in it before
   * - ``axi``
     - register map, strobes, SLVERR, write before read
   * - ``workload``
     - all ports at line rate with the replay buffer busy
   * - ``framing``
     - parity errors, misplaced markers, FIFO overflow, short frames

The ``workload`` run prints three figures with these goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
   * - ``replay_accesses_per_cycle``
     - at least 3.5
   * - ``unimpaired_latency_cycles``
     - at most 10
   * - ``unimpaired_latency_spread_cycles``
     - 0

Size at first synthesis
-----------------------

The first synthesis of each level, with ``RULE_COUNT`` at 8, was far above
the plan's estimates. Each rule costs about 1,000 partition cells, so the
accepted range of 4 to 12 cannot bring the design near its planned 114,000
cells, and ``RULE_COUNT`` was set to 4, the nearest. Neither function was cut
nor logic added to reach a size. The largest partition units are the CRC-32
unit (8,300 cells), the elastic FIFO (7,400), the insert buffer (7,000) and
the port registers (5,500). At the top they are the counters (10,300) and the
crossbar (9,900).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - ``RULE_COUNT`` 8
     - ``RULE_COUNT`` 4
   * - partition cells
     - 24,000 (est.)
     - 38,119
     - 34,590
   * - partition flip-flops after the scan swap
     - 10,700 (est.)
     - 12,229
     - 11,689
   * - partition cell area after synthesis
     - 5,448 µm² (est.)
     - 6,324 µm²
     - 5,875 µm²
   * - partition outline at 58% starting utilisation
     - 130 × 75 µm
     - 130 × 102.06 µm
     - 130 × 93.96 µm
   * - top cells, partitions excluded
     - 18,000 (est.)
     - 36,428
     - about 36,400
   * - top outline
     - 560 × 225 µm at 52%
     - 560 × 287.82 µm at 52%
     - 560 × 279.72 µm at 50.8%
   * - whole design, cells
     - about 114,000
     - about 189,000
     - about 174,800
   * - SLVT share of cells after repair
     - 25% at most
     - under 0.1%
     - not yet placed

At 4 rules the top keeps the crossbar band of the 8-rule floorplan, whose
global route had no overflow, and moves the memory row and the north edge
down with the 8.1 µm shorter partitions, so it starts at 50.8%, within the
floorplan check's 2 points of the 52% target. The chains are
not stitched yet, so their lengths are not given here.

