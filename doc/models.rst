Protocol models
===============

Two Murphi models check the link-retry and replay rules of Halmahera-LIRE.
``model/retry.m`` follows the frames of one link between endpoint A, the
block and endpoint B. ``model/replay.m`` follows the port's store tap and
insert buffer and the replay manager cycle by cycle, with the registers of
the RTL. Both are checked by Rumur with ``make -C model``. The numbers and
rules they use are those of the *Halmahera-LIRE interface*, the *Integration
notes* and the RTL, at the smallest size at which requests collide.

Running the models
------------------

``make -C model`` generates each verifier into ``build/model/`` (the ``BUILD``
variable moves it), compiles it with ``cc -O2 -mcx16`` and runs it on four
threads with a limit of five minutes. It fails when a verifier reports an
error or runs out of time. The whole replay model is too large for that
limit, so it is checked in two runs: ``replay-two-ports`` with both ports and
every check except liveness, and ``replay-liveness`` with port 1 idle and
every check. ``make -C model findings`` builds four variants, each of which must
stop with a counterexample: two retry variants that turn on checks the
interface rules do not meet, one that lifts the bound on how long a due frame
waits (see Findings), and ``replay-early-start``, in which a frame may start
on a word that is on its way two cycles too soon. The trace of each is left in
``build/model/NAME.log``.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``retry.m``
     - 3,528,252
     - 11,920,646
     - 105 s
     - no error, both liveness properties proved
   * - ``replay-two-ports``
     - 4,072,569
     - 7,856,122
     - 207 s
     - no error
   * - ``replay-liveness``
     - 664,285
     - 1,208,387
     - 157 s
     - no error, liveness proved
   * - ``retry-strict-class``
     - 845
     - 1,358
     - below 1 s
     - counterexample, finding 1
   * - ``retry-strict-relearn``
     - 87,147
     - 236,101
     - 1 s
     - counterexample, finding 2
   * - ``retry-late-release``
     - 269,089
     - 775,364
     - 2 s
     - counterexample, finding 3
   * - ``replay-early-start``
     - 20,668
     - 26,150
     - 1 s
     - counterexample, as expected

These figures come from ``make -C model THREADS=3`` and ``make -C model
THREADS=3 findings``. The three checked runs take 8 min 21 s together, and
``replay-two-ports`` uses 207 s of its five minutes.

Most of the retry and ``replay-liveness`` run times go into the liveness
proof, which runs on one thread. Run times move by about 10% with the load on
the machine. The state counts of the variants change from run to run, because
the threads search in parallel and stop at the first counterexample.

Retry model
-----------

Endpoint A sends DATA frames with go-back-N and a window of 2 frames. It
resends from its oldest unacknowledged frame on a NAK or a time-out, and its
timer expires only after its last send. Endpoint B delivers the expected
sequence number, answers every DATA frame with an ACK of its next expected
number, and answers a frame ahead of that number with a NAK. Four wires of
two frames each join the endpoints to the receive and transmit pins of port
0 (A to B) and port 1 (B to A).

Each port passes, drops, duplicates or holds any live frame, ACK and NAK
included. A held frame is due once 1 or 2 later live frames have been sent
(passed or duplicated), and a duplicate's copy at once. Stored frames of a
port leave in store order, and a due frame goes out before the second live
frame that follows it. Port 0 keeps ``oldest`` and ``next`` with the rules of
the interface's *Retry window* section: it learns the window from the first
live DATA frame, classes each live DATA frame, and takes each ACK or NAK that
leaves port 1's transmit pins, released holds included. A core reset of the
block empties both FIFOs and the replay buffer and makes the window unknown,
while frames already on the wires to the endpoints survive it.

Sequence numbers are modulo 8 on the wires, and the model keeps them modulo
16 as well, so that a frame taken for a newer one of the same number is
caught. Every state is stored with A's oldest number at 0, which is
allowed because every rule depends only on differences of numbers.

The checks are:

* B delivers each frame once, in order, and only the frame A sent with that
  number (data and order).
* A and B never accept a message that their state does not expect: an
  acknowledgement of a frame A has not sent, a stale acknowledgement taken as
  new, or a DATA frame from beyond the window.
* Port 0's ``next`` equals A's next number less the new frames still on the
  way to the port, and its ``oldest`` lies between A's oldest and B's
  expected number (ownership of the window). Each new frame of A is classed
  new and each retransmission a retransmission, except as finding 1
  describes.
* After a core reset the window comes to agree with A again, and A can always
  have another frame acknowledged (liveness, which also rules out deadlock).

Decisions
~~~~~~~~~

* The port takes an acknowledgement at the moment its frame leaves port 1.
  The interface allows up to four cycles, which is much less than the time
  A needs to receive the frame and answer it.
* Impairments and core resets share a budget of two events per run, of which
  at most one is a core reset. Two events are enough for a hold to meet a
  drop, a second hold or a reset.
* At most one live frame may be sent while a due frame waits. The interface
  gives no upper bound (finding 3), and without one the small sequence space
  of the model aliases.
* A first DATA frame after a core reset that is a retransmission is classed
  new, as the interface says, and the checks of the window wait until it
  agrees with A again.

Left out
~~~~~~~~

The corrupt action, FCS and ``error`` flags, frame lengths and the two limits
that make a duplicate or hold pass unimpaired, the every-Nth selection of
rules (any frame may be impaired within the budget), receive resets, DATA
frames from B to A and the second link. Because the model's sequence space is
8, the liveness of the relearned window is proved only because the numbers
wrap after 8 frames (finding 2).

Replay model
------------

Every step of the model is one ``core_clk`` cycle of two ports and the top,
and every register between the store tap, the replay buffer and the insert
buffer is a variable of the model with the stage at which the RTL has it.
Port 0 is offered at select, between frames, an idle cycle or a one-word
frame that passes, a dropped frame of one or 8 words, a duplicate of one or 8
words, a 9-word duplicate that must be abandoned, or an 8-word hold with
``release`` 1. The one-word drop is offered only while the port holds the
descriptor of a one-word stored frame, because only such a frame can take its
slot and otherwise it acts as an idle cycle. Port 1 stores one one-word
duplicate before port 0 stores anything, so it competes for banks and read
grants. The replay buffer has the design's four banks and 8-word pages, so a
page is two rows in each bank. Port 0 has 2 credits and 2 pages, port 1 has 1
of each, and port 0 stores at most 2 frames in a run.

The model contains the tables and registers of both sides:

* port: the select decision with the credits, the sent-frame count and its
  stop (``sent_since_store``, ``store_window``), stages 4 and 5 of the live
  stream, the store tap with ``store_release_at`` and ``store_abort``, the
  FIFO read held for a gap, and the insert buffer with its sixteen slots in
  two halves, their full and arriving bits, both descriptors, the half of the
  head frame, the send control with ``gap_age`` and ``gap_behind``, the even
  and odd output registers and ``insert_take``;
* top: the input registers, the open store, each port's page list with its
  ready page, the descriptor queue with the register file's registered read,
  the count of frames in the port and of takes seen, the read sequencer with
  the half it gives each frame and two stages per bank, the offer and accept
  of the bank arbiters and of the port, the bank's two register stages and
  output register, the crossbar register with the grant notice, and the count
  of credits owed.

A store word of port ``p`` in top cycle ``t`` is written to bank ``(t + p) mod
4``, and a bank with a store write in a cycle offers no read. Of a bank's two
read stages the first is offered. A word staged while the first still waits
goes into the second, which moves up when the first is taken or empty, and the
sequencer stages a word only while the second stage of its bank is free.

Insert slots and early start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model follows the RTL's rules exactly:

* The top gives the frames it loads into the port the halves 0 and 1 in turn,
  and the port sends its head frame from the half after the one it last
  finished. A frame is loaded only when the port holds fewer than two, so
  a staged read is requested at once.
* The port sends the head frame's word ``i`` in cycle ``S + 1 + i``, where
  ``S`` is the cycle in which it decides to start. The even and odd output
  registers read slot ``i`` in cycle ``S + i - 1`` for ``i >= 2``, and slots
  0 and 1 in cycle ``S``.
* A read granted in cycle ``X`` is seen by the port as a notice in cycle
  ``X + 1`` and writes the slot at the end of cycle ``X + 4``. The slot's age
  is 1 in cycle ``X + 2``, 2 in ``X + 3`` and 3 in ``X + 4``, and a new
  notice for the slot sets it to 1 again.
* In cycle ``S`` each word ``w`` of the frame is in its slot, or has an age
  ``a`` with ``w + a >= 5``.

Every word is then in its slot when the output registers read it. The
``replay-early-start`` variant lowers the bound to ``w + a >= 3``, two cycles
too soon, and reads a slot before its word is written. One cycle too soon
(``w + a >= 4``) explores the same 4,072,569 states without an error in 203 s,
because the bound is reached only by the last word of a frame of 4 words or
fewer, and the model's frames have 1 or 8 words. In an 8-word frame, word
``w + 4`` is read from word ``w``'s bank and is granted after it, so the frame
is not ready while word ``w`` is young.

Replay order
~~~~~~~~~~~~

Words of a frame sent into a gap spend three cycles in stages 1 to 3, behind
the removed frame at stage 4. The RTL holds a slot start while gap words are
in those stages, and the model has its ``gap_age`` and ``gap_behind``
registers and makes a slot start wait on ``gap_behind``. Without the wait a
later frame can start in a removed frame's slots and leave ahead of the frame
in the gap. The store order check where the insert buffer sends cannot see
this, because the frames change places only further down the stream, so a
second order check is made where the words leave (see Checks).

With the wait taken out of the model, that check fails ("inserted word leaves
ahead of a gap frame sent before it") after 339,231 states in 16 s with both
ports, and after 174,144 states in 9 s with port 1 idle. In the shorter trace
port 0 stores two one-word duplicates. The first copy is sent into a gap
behind an 8-word dropped frame, a one-word dropped frame reaches select
between the 8-word frame and that gap word, and the second copy starts in the
one-word frame's slot and leaves first. With the wait in place both runs pass.

Sent-frame count
~~~~~~~~~~~~~~~~

The count is modulo 32 (``SENT_MOD``, 2^18 in the design), and a frame is due
while ``(sent - release_at) mod 32`` is below 16. As in the RTL, the count
stops once ``STOP_AFTER`` live frames have been counted since the last stored
end word. That is 2 in the model and 256 in the design, ``RELEASE`` + 1 in
both. It still runs in the cycle a store is decided and the 7 cycles after it
(``store_window``), and in the cycle of a store's end word. Every state is
stored with the count at 0 and each ``release_at`` moved by the same amount.
This is exact, because every rule depends only on differences from the count.

A stored frame falls at most 13 counts behind the sent-frame count. The
range check (see Checks) fails when its bound behind the count is lowered to
12 and holds at 13. It also fails with the count modulo 8 or 16. Without the
stop it fails at 32 as well, when an 8-word duplicate is followed by 15
one-word frames before its copy is ready.

Checks
~~~~~~

* No store is refused for want of a ready page or a descriptor.
* A page is taken only from the port's ready page and freed only by its own
  port while it holds a stored frame, and for each port the credits at the
  port, those on their way back, those owed, the stores applied and not yet
  admitted, and the pages owned add up to the port's credits (ownership).
* Every bank read returns the word written for that page and index, a slot is
  written only when its full bit is clear or falls in that cycle, no output
  register reads a slot before its word is written, and every word sent is
  the next word of the head frame (data).
* Frames are sent again in the order of their last stored words, a word
  inserted into removed slots always meets a removed word at stage 5, no live
  word reaches select while a gap word is there, and no word leaves in a
  removed frame's slot while a gap word of an earlier frame is at stage 4 or
  on its way to select (order). The model-only bit ``gap4`` marks a gap word
  at stage 4.
* Every ``release_at`` in the port and the top is at most ``RELEASE`` ahead of
  the sent-frame count or less than half the count's range behind it, so the
  due test of a stored frame never turns back (range).
* The port never receives a third descriptor, and the assertions of the
  replay manager (a take with a frame in the port, room in the descriptor
  queue, room in the count of credits owed, a store word inside its page)
  hold.
* Every stored frame can be sent again and every credit returned from any
  state (liveness, which also rules out deadlock).

Decisions
~~~~~~~~~

* Live frames enter the model at select. The FIFO read runs three cycles
  ahead of select, so a gap that the port decides in cycle ``S`` keeps live
  words off select from ``S + 4`` for the stored frame's length. A gap starts
  only when the live frame at select ends within three cycles, because it is
  then no longer being read.
* The FIFO is taken to have room for every gap, so a due and ready frame
  waits only for a live frame to end or for one being removed.
* The span of a removed frame is its exact length. In the design it can be
  shorter, which only keeps a stored frame out of that frame's slots.
* Pages are kept per port, lowest first, with one page taken out as the ready
  page, as the page list does.

Limits
~~~~~~

The model leaves out frame bytes (a word is known by its page and index),
stages 6 to 10 (the merge at stage 6 stands for them), FIFO fill and room,
ports 2 and 3, holds with another ``release``, frames of 2 to 7 words on port
0, one-word drops while the port holds no one-word stored frame, core and
receive resets, and more than 2 stored frames on port 0 and 1 on port 1. With
these budgets no page or credit is used twice in a run. Port 1 stores only
before port 0's first store. Beyond these omissions:

* The second read stage of a bank is modelled, but the checked runs never
  fill it. A probe that stops at the first fill explored all 4,072,569 states
  of ``replay-two-ports`` without one. With port 1 storing a single one-word
  frame, no bank holds a read for the four cycles the sequencer needs to come
  back to it. With port 1 storing an 8-word frame instead, the probe ran out
  of the five minutes at about 5.69 million states, again without a fill. The
  second stage is exercised by the throughput sweep of the testbench (``make
  replay-sweep``).
* Because the FIFO always has room for a gap and its read is abstracted as
  the first decision describes, a due frame never waits long. The case of
  the *Halmahera-LIRE design review*, finding T4, is therefore checked only at
  the model's size, by the range check.
* Liveness is proved with port 1 idle. We have not run the present model with
  both ports and the liveness proof together. An earlier version with the
  eight shared slots of an earlier RTL explored its 2,883,781 states in 95 s
  that way and then had 2,725,385 of its 2,813,973 liveness constraints still
  open when the five minutes ran out.

Findings
--------

The retry model finds three places where the interface rules do not give
what a user of the retry window would expect. The replay model finds no
fault in the present replay rules within the limits given above.

.. list-table::
   :header-rows: 1

   * - #
     - Finding
     - Severity
     - Found by
   * - 1
     - A retransmission sent before its ACK reached A is classed out of
       window.
     - low
     - ``make -C model findings``, ``retry-strict-class``
   * - 2
     - After a core reset, a window learned from a retransmission can stay
       wrong until the sequence numbers wrap.
     - medium
     - ``make -C model findings``, ``retry-strict-relearn``
   * - 3
     - No upper bound on how many live frames pass a due stored frame.
     - low
     - ``make -C model findings``, ``retry-late-release``

Finding 1
~~~~~~~~~

The *Retry window* section says that the window follows what the endpoint
receives. It leads it instead, by the time the ACK takes to reach A. A frame
that A resends in that time, because its timer expired, is no longer in
``[oldest, next)`` and is classed out of window. Either the section should
say that the class uses the acknowledgements that have left the block, or
the class should not count those still in flight. Testbench case:

#. Port 0 receives DATA ``seq`` 0, which is passed.
#. Port 1 receives ACK ``ack`` 1, which is passed. Wait until it has left
   port 1 and the four cycles of the *Retry window* section have passed.
#. Port 0 receives DATA ``seq`` 0 again.
#. Expected with the present rules: ``out_of_window`` of port 0 counts 1,
   ``retransmissions`` counts 0, and a rule with only the retransmission bit
   in ``class_mask`` does not match the frame.

Finding 2
~~~~~~~~~

After a core reset the window is learned from the first live DATA frame.
When that frame is a retransmission whose successors B already has, ``next``
is set too low. B's next ACK then lies beyond ``next`` and is ignored, the
following new frames are out of window, and the window stays wrong until
the sequence numbers come round to ``next`` again, 2^16 frames later. A
possible fix is to take an acknowledgement ``n`` beyond ``next`` as proof
that the sender has sent every frame before ``n`` and set both numbers to
``n``. Testbench case:

#. Port 0 receives DATA 0 and DATA 1, both passed.
#. Pulse ``core_rst_n`` and wait for the block to leave reset.
#. Port 0 receives DATA 0 (A's retransmission, sent because B's answers were
   late). It is classed new and ``WINDOW`` of port 0 reads ``oldest`` 0 and
   ``next`` 1.
#. Port 1 receives B's answers to step 1, ACK 1 and then ACK 2. ``WINDOW``
   reads ``oldest`` 1 and ``next`` 1, because ACK 2 lies beyond ``next``.
#. Port 0 receives DATA 2, 3 and 4. Expected with the present rules: each is
   classed out of window, ``out_of_window`` counts 3 and ``WINDOW`` still
   reads 1 and 1.

Finding 3
~~~~~~~~~

The *Inserted frames* section makes ``release`` a lower bound on how many
later frames go first and gives no upper bound. The ``retry-late-release``
variant lets up to 8 live frames pass a due frame. Port 0 then holds a DATA
frame with ``release`` 1 and sends it while B has moved 7 numbers on, so B
takes it for a frame one ahead of the expected one. An earlier run of the
same kind had A take a held NAK 0 as an acknowledgement of its two newest
frames, which B never received. With 16-bit numbers an endpoint aliases only
when a due frame waits while the numbers move by nearly 2^16, but under full
load a due frame can wait as long as the FIFO has no room for it, and a test
author has no figure to check against. We suggest giving the largest
number of live frames that may pass a due frame, or the condition under
which it is sent. Testbench case:

#. Hold one NAK on port 1 with ``release`` 1.
#. Send port 1 a run of back-to-back one-word ACK frames with no idle words,
   and port 0 no traffic.
#. Count the ACK frames that leave port 1 after the first one that makes the
   NAK due and before the NAK. The bench logs the count, and checks it once
   the specification gives a limit.

The ``replay-early-start`` counterexample gives a case for the insert buffer.
Port 1 duplicates a one-word frame while port 0 is idle, and the copy starts
in a gap in the cycle its only word is written. In the testbench the shortest
frame that a rule takes has 2 words, and ``hold_dup`` duplicates frames of 40
to 120 bytes followed by idle words, whose copies start in a gap as soon as
their words allow. Expected: each frame leaves once as itself and once as its
copy, with its own bytes.
