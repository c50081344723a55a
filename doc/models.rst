Protocol models
===============

Two Murphi models check the link-retry and replay rules of Halmahera-LIRE
before the RTL is written. ``model/retry.m`` follows the frames of one link
between endpoint A, the block and endpoint B. ``model/replay.m`` follows the
replay manager and the port's insertion cycle by cycle. Both are checked by
Rumur with ``make -C model``. The numbers and rules they use are those of the
*Halmahera-LIRE interface* and the *Integration notes*, at the smallest size
at which requests collide.

Running the models
------------------

``make -C model`` generates each verifier into ``build/model/`` (the ``BUILD``
variable moves it), compiles it with ``cc -O2 -mcx16`` and runs it on two
threads with a limit of five minutes. It fails when a verifier reports an
error or runs out of time. ``make -C model findings`` builds three variants
of the retry model, two that turn on checks the interface rules do not meet
and one that lifts the bound on how long a due frame waits (see Findings).
Each must stop with a counterexample, and its trace is left in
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
     - 166 s
     - no error, both liveness properties proved
   * - ``replay.m``
     - 1,278,670
     - 3,078,264
     - 229 s
     - no error, liveness proved
   * - ``retry-strict-class``
     - 627
     - 1,040
     - below 1 s
     - counterexample, finding 1
   * - ``retry-strict-relearn``
     - 39,077
     - 91,993
     - 1 s
     - counterexample, finding 2
   * - ``retry-late-release``
     - 4,286,848
     - 14,652,237
     - 80 s
     - counterexample, finding 3

Most of each run time goes into the liveness proof. Exploration alone takes
56 s for the retry model and 57 s for the replay model. Run times move by
about 10% with the load on the machine, which leaves the replay model about
70 s inside its limit. The state counts of
the variants change from run to run, because two threads search in parallel
and stop at the first counterexample.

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

Every step of the model is one ``core_clk`` cycle of two ports, two banks and
the page list. Port 0 is offered, between frames, an idle cycle or a frame
that passes, is dropped, is duplicated or is held, with lengths of one or two
words, and a duplicate three words long, which must be abandoned. Port 1 only
stores two-word duplicates, so it competes with port 0 for banks, pages and
read grants. A page is two words in one row of each bank, the insert buffer
has two slots, port 0 has 2 credits and port 1 has 1, and the free-page list
holds 3 pages.

The model contains the tables and registers of both sides:

* port: live frame state, credits, the sent-frame count, the store tap with
  ``store_release_at`` and ``store_abort``, the two-entry descriptor table,
  the insert buffer and the merge point;
* crossing registers: ``store_*``, ``insert_take``, ``insert_desc_*``,
  ``insert_*`` data and ``credit_return``, one cycle each;
* top: the open store, the descriptor queue, the descriptors given to the
  port with their read counts, the take count, the read stage, the bank
  arbiters with round-robin priority, the free-page list and the bank
  contents.

A store word of port ``p`` is written in top cycle ``t`` to bank ``(t + p) mod
2``, and a bank with a store write in a cycle grants no read. The descriptor
is written with the last word and can be read from the next cycle. The top
gives a port a descriptor while the port holds fewer than two, and reads the
words of the frames it has given in order, one request per port. A granted
read reaches the insert buffer three cycles later. The port inserts the head
frame once it is due and all its words are in the buffer, either in an idle
cycle, which stands for a gap made while the FIFO has room, or over a removed
live frame at least as long. The top frees a page when it sees the last take
of its frame or a ``store_abort``, and returns one credit a cycle.

The checks are:

* no store is refused for want of a descriptor or a page;
* a page is allocated only when free and freed only by its owner, and for
  each port the credits at the port, the credits on their way back, the pages
  owned and a store being admitted add up to the port's credits (ownership);
* every bank read returns the word written for that frame, every slot is
  empty when written, and every word taken is the next word of the head frame
  with no gap (data);
* frames are sent again in the order of their last stored words, and an
  inserted word never meets a live word that is sent (order);
* a port never holds more than two descriptors or more descriptors than its
  credits;
* every stored frame can be sent again and every credit returned from any
  state (liveness, which also rules out deadlock).

Decisions
~~~~~~~~~

* The rule that slot ``w`` of the next frame is written only after word
  ``w`` of the frame before has been taken says nothing when the frame before
  is shorter than ``w + 1`` words. Read literally it never lets the word be
  written. We let the top write such a word at once, which the model shows is
  safe, because the frame before the current one has left the buffer.
* The top frees a page and owes a credit when it sees the last
  ``insert_take`` of the frame or ``store_abort``, and keeps a count of the
  credits it owes. The model never needs more than one credit a cycle,
  because an abort comes with a live word and a last take with an inserted
  word, and the two cannot share a cycle on one port. This holds only while
  both signals take the same number of cycles to reach the page list.
* A page freed in a cycle can be allocated from the next cycle on. Pages are
  allocated lowest first.
* The sent-frame count is modulo 4, due at a distance below 2, and is cleared
  while the port has no stored frame. A due frame that waits for two further
  live frames is therefore no longer due until the count wraps, as in the
  design after 2^15 frames. This only delays the frame.
* Each crossing between port and top is one register here, where the design
  has one on each side. Every decision that uses a crossing waits for it, so
  a longer crossing only adds delay.

Left out
~~~~~~~~

Frame bytes (a word is known by its page and index), the 10-stage pipeline
(the merge point stands for it), FIFO fill (an idle cycle stands for room in
the FIFO), ports 2 and 3 and banks 2 and 3, the descriptor register file's
read latency, holds longer than a page, reads staged per bank (the model
keeps one request per port), core reset, and more than 3 stored frames on
port 0 and 1 on port 1 in one run. The budgets keep the run under five
minutes, and without them the model ran past ten minutes.

The main checks were seen to fail on deliberately broken copies: port 0
ignoring acknowledgements (271 states), the top writing the next frame's
word without waiting for the take (24,286 states), and an abort that frees
its page without returning the credit (1,065 states). A fourth copy, in
which the top drops every credit it owes beyond one a cycle, explored the
whole state space without breaking a check (its liveness proof was stopped
by the time limit), which is how we know that one credit a cycle is enough.

Findings
--------

The retry model finds three places where the interface rules do not give
what a user of the retry window would expect. The replay model found no
fault in the replay rules.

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

The replay model's broken copy that skipped the take rule gives a case for
the insert buffer as well:

#. Port 0 has a duplicate rule with ``nth`` 1 and receives two back-to-back
   one-word frames, then idle words.
#. Expected: each frame leaves once as itself and once as its copy, the
   copies in arrival order, each with its own bytes.
