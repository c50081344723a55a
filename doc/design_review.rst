Halmahera-LIRE design review
============================

Before any design work the plan was reviewed in separate review sessions
that had no part in writing it and were given only the requirements and the
plan. They worked concrete cases through it step by step: ordinary traffic,
limits, errors and mode changes, and the area, pin, timing, clock and power
budgets, which they recomputed. They reported only faults that they could
show with a failing case. The plan was then fixed, and those findings are R1 to R8. The fixed plan,
together with the *Halmahera-LIRE interface* and the *Integration notes*, was
reviewed again in the same way, and the six further findings S1 to S6 all held
for the plan.

Every finding has a bench run or a flow run that covers it. The bench runs are
the ``+test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 31 15

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A held 64-word frame is released into a gap. The next live frame fills
       the stalled 16-word FIFO after about 11 words, so the inserted frame is
       cut with ``error`` on every retry, blocks the port's release queue and
       leaks its pages.
     - high
     - Hold and duplicate apply only to frames of at most 8 words, known from
       the header's length at the first word. Stored frames are prefetched
       whole, and a gap is made only when the FIFO's room less the
       synchronizer lag covers the frame, so an inserted frame is never cut or
       gapped.
     - bench ``hold_dup``
   * - R2
     - Three or four ports store at line rate into pages whose low bits agree.
       With round robin over eight requesters a store waits up to seven
       grants, while its next word for the same bank arrives four cycles
       later. A cycle model lost a word every 50 to 900 cycles.
     - high
     - Stores take a fixed slot, bank ``(t + p) mod 4``, so stores of
       different ports never meet. Reads are staged and use the bank cycles
       that no store takes, with at most one read grant per port and cycle.
     - bench ``bank_stress``
   * - R3
     - Rule 0 holds sequence 100. When frame 100 is released it is classed a
       retransmission, matches rule 0 and is held again, forever. A duplicate
       rule duplicates its own copies.
     - high
     - An ``inserted`` flag travels with every word. The rule match, the
       every-Nth counts and the retry window ignore flagged words.
     - bench ``reinsert``
   * - R4
     - ``rx_rst_n`` alone takes the write pointer from Gray 01010 to 00000, two
       bits at once under the synchronizer. The read side sees 23 words and
       sends stale entries. ``core_rst_n`` alone replays entries already
       sent.
     - high
     - The FIFO is reset as one unit. Each side resets on its own reset or on
       the other side's synchronized flag, and writes restart at the next
       ``start``.
     - bench ``resets``
   * - R5
     - A 65-byte frame has its FCS in bytes 29 to 31 of word 1 and byte 0 of
       word 2. Word 1 enters the CRC loop whole, FCS bytes included, and
       leaves before the CRC is ready.
     - medium
     - The receive side looks one word ahead and tags each word with its
       bytes before the FCS. The CRC folds the last data word after its loop,
       and the FCS insert writes across the last two words. The FIFO starts a
       frame only once 4 of its words or its end are visible, so a live frame
       has no gap.
     - bench ``fcs_split``
   * - R6
     - The cut between the middle columns carries 8 × 256 = 2,048 crossbar
       bits in both directions plus the 512-bit pass-through, about 2,650
       wires against about 3,850 raw M4 and M6 tracks, with the register files
       taking M4 in the crossbar band.
     - medium
     - The register files move into the SRAM row, and the top may route M6
       and M7 over the partitions. Demand on M4 and M6 across the cut is held
       to about 70% at the first floorplan, or the crossbar band grows.
     - runs ``top-route-1`` (at placement), ``top-route-2`` (after the
       clock tree), ``top-route-6`` and ``top-route-7`` (routed, 0 overflow)
   * - R7
     - 10,000 scan flops take 74% of the 4,901 µm² that 58% of a
       130 × 65 µm partition allows. With 0.12 µm² for each other cell the
       partition needs about 9,200 µm².
     - medium
     - The partition outline is 130 × 75 µm and grows only in height. The top
       outline is recomputed to 560 × 225 µm.
     - flow runs of the first partition synthesis (cells and area) and of the
       floorplan check on its first placement
   * - R8
     - A top-level select cell for ``rx_fclk`` has to sit in a channel about
       32 µm from the pin. It adds about 80 ps to the capture clock and 90 ps
       of hold padding to each of the 272 bits, and only flat timing shows it.
     - medium
     - Each partition selects its own ``rx_fclk`` next to its pin and has a
       ``scan_clk`` port.
     - ``make flat-timing`` (``scripts/flat_timing.tcl``) on the routed top:
       ``top-route-6`` with ``port-route-3``, and ``top-route-7`` with
       ``port-route-4``; the partition alone in ``port-route-1``
   * - S1
     - A duplicate or hold fires while the top has no free page or
       descriptor. The top refuses the store, but the frame has already left
       the live stream, so a hold becomes a silent drop.
     - high
     - The port keeps a credit counter of 64, one for each descriptor and page
       kept for it. A credit is spent at select and returned when the page is
       freed. A frame that finds no credit passes unimpaired and is counted.
     - bench ``credit``, with the replay manager's assertion that a page is
       free at every store
   * - S2
     - The retry window took acknowledgements where the reverse port received
       them. It counted ACKs that the block then dropped and missed held ACKs
       when they were released, so it disagreed with what the endpoint had
       received and classed frames wrongly.
     - medium
     - Acknowledgements are taken from the reverse port's transmit side. Every
       ACK or NAK that leaves there with a good FCS and ``error`` clear counts,
       released holds included.
     - bench ``window``
   * - S3
     - The plan held frames for reordering but gave no condition for their
       release, so neither their order against later frames nor the outcome a
       test should expect was defined.
     - high
     - Each hold rule has a release count of later live frames sent first,
       and duplicates use 0. Stored frames of a port leave in store order from
       a queue whose head blocks.
     - bench ``hold_dup``
   * - S4
     - Back-to-back 8-word frames with every fourth one held. After the first
       release the FIFO keeps the gap's extra words, and with no idle words on
       the link it never has room for another gap, so only the first held
       frame is ever released.
     - high
     - A second insertion point is added. A due frame also goes into the
       slots of a removed live frame that the FIFO shows to be at least as
       long.
     - bench ``hold_dup``
   * - S5
     - A receive reset cleared FIFO state that running ``core_clk`` logic
       reads, asynchronously to ``core_clk``, so the read side could act on a
       half-reset pointer.
     - high
     - A reset handshake through plain synchronizers. Writes stop first, the
       write pointer clears only once the read side is in reset, short resets
       are stretched, and each side leaves reset only after seeing the other's
       flag.
     - bench ``resets``
   * - S6
     - A core reset during an AXI access left the slave waiting for an answer
       that never came, so the bus hung. A cfg reset during an access left an
       answer in the bridge's core side that the next access then received.
     - high
     - A pending access completes with SLVERR on a core reset. A cfg reset
       also clears the bridge's core side. Nothing is accepted until both
       sides are idle and out of reset.
     - bench ``resets``

The review sessions also recomputed these and found no fault: the clock table and
uncertainties, the transmit window (data within about -162 to +142 ps of the
``tx_fclk`` falling edge at the pins), the receive window at 350 ps of
insertion, the AXI and fabric budgets against the mean register arrival, the
two-stage fabric path, the SRAM clock-to-output behind the bank output
registers, the count of 10 stages, the pin pitch on every edge, the 1.0% and
2.0% IR share and the scan chain lengths.

One point was noted that is not a fault. With the typical-only SRAM view, the
macro's 50 ps input hold needs about two buffers on each of about 2,200 SRAM
inputs at the fast corner (est.), which the top's estimate of 18,000 cells does
not include.

State of the covering runs
--------------------------

On the commit that sets ``RULE_COUNT`` to 4, all twelve bench runs pass,
including every run named above. The first top global route (run
``top-route-1`` in ``runs/``) covers R6: the crossbar band reached 80 to 90%
of its horizontal tracks and the route first overflowed in 249 tiles. With
the fabric stages fenced between the banks it routed with no overflow. After
the clock tree and repair (run ``top-route-2``) it overflowed again, on M6,
with 10,361 hold buffers from a constraint fault since fixed. With the clock
plan of run ``top-route-3`` and a reserve of 10% on M6 and M7, global route
after the tree ended with no overflow (``top-route-3`` and the make run
``top-route-4``), with M6 at 32% of its tracks. The top then routed in detail with 0 violations (run ``top-route-6``, after
5% reserve on M6 and 20 global-route iterations removed 60 overflows), which
covers R6 up to sign-off's routing check. The make build ``top-route-7``,
with M7 straps at twice the density, routed globally with no overflow (M6 at
30.3%, M7 at 3.1%) and in detail with 0 violations after eight iterations.

R8 needs flat timing of the routed top. The partition alone (run
``port-route-2``) shows its own half: the receive clock's mean arrival at the
registers is 254 ps at SS, and functional hold over the whole partition,
receive inputs included, is met by 26.4 ps at SS and 7.4 ps at FF with the
partition's own select next to its pin. Flat timing of the routed top (``top-route-6`` with ``port-route-3``, in the
port budget table) covers R8: receive setup +302 ps, hold +43 to +46 ps,
rx_fclk insertion 280 ps and spread 6.9 ps at each instance.

Two further cases came from the retry model (*Protocol models*) after the
second review. A window learnt from a retransmission after a core reset
stayed wrong for up to 2^16 frames; an acknowledgement beyond ``next`` now
relearns it, covered by bench ``window``. A retransmission sent before its
acknowledgement reaches the endpoint is classed out of window, which the
interface note now states.

Findings from sign-off
----------------------

The sign-off runs of ``port-route-4`` and ``top-route-7``, the flat timing of
the two together and the hand-off checks gave the findings below. Each was
traced to its cause before it was fixed. Where the covering run has not been
made yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 31 15

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Setup at SS missed by 34.7 ps from ``u_counters/time_count[0]`` to a
       bank's write data. The low bits of one counter chose the store owner
       of all four banks, through buffer trees of fanout 16 to 98.
     - high
     - Each bank counts its own owner in a register beside it, in step with
       the time count from the same reset.
     - bench (22 of 22, aa6b239); top sign-off of the next routed run
   * - C2
     - The core grid stopped at each macro's placement halo, so the rail of
       the first row outside it had no via up over the macro's width. The
       rows there were blocked and their taps removed, which left 109 cells
       more than 30 um from a tap.
     - medium
     - The core grid stops one row inside the halo, so every rail has a via
       up. The blockages and the tap removal are gone.
     - early sign-off of the placed 52% top (taps pass); the next routed run
   * - C3
     - Static drop of 2.34% on VDD against 2%, worst at the register files.
       Sign-off counts 6.85 mW for each of them, the kit view's own 5.85 mW
       with the specification's 1.0 mW added to it, on 8.4 um of width that
       one or two M7 straps of each rail crossed.
     - medium
     - Register-file M5 straps of 0.216 um at 1.08 um, and M7 straps at
       2.7 um instead of 5.4 um (M7 may be no wider than 0.64 um). The
       memory row height was chosen with the bump rows in view. That the
       additive macro power misstates the specification's assumption is
       recorded on the pending list.
     - drop estimates on the placed top (runs record); the next routed run
   * - C4
     - Shift-mode output hold at ``fab_out`` missed by 13.8 ps at FF. The
       tree builder had cloned the ``fab_clk`` select as it would a clock
       gate, and the clone fed the ``fab_out`` registers from ``scan_clk``
       past the shift delay, 106 ps before the other ``fab_clk`` registers.
     - medium
     - The clone's tree is moved back onto the select after the tree is
       built, so the shift delay covers every ``fab_clk`` register.
     - tree stage of the 52% top (clone removed); the next routed run
   * - C5
     - 90 clock pins at 145 ps of slew at TT. A ``cfg_clk`` leaf buffer was
       legalised into a channel of the memory row and drove registers 100 um
       away.
     - medium
     - The tree is built obstruction-aware, so its buffers keep off the
       macros.
     - the next routed run
   * - C6
     - 617 signal pins over the slew limit at SS after routing, among them
       the clock gates' test enables, since ``scan_en`` was held by case
       analysis in the tree stage's repair.
     - medium
     - ``scan_en`` is lifted for that repair. The ECO stage sizes and
       buffers on the routed database with extracted parasitics and routes
       the changed nets again (825 slew misses repaired on
       ``top-route-7``'s route at global-route level).
     - the next routed run
   * - C7
     - Five partition pins at 331 ps against 320 ps at SS: the partition's
       repair kept no margin against extraction.
     - low
     - Repair keeps 20% of slew and 10% of capacitance in hand after
       placement and at global route, and the ECO stage repairs again on
       the routed database.
     - ``port-route-6`` (0 pins over, worst 283 ps at SS)
   * - C8
     - The top started at 50.8% against 52%, and the floorplan check allowed
       two points below the target.
     - low
     - Both outlines are recomputed from the cell area, and the check holds
       each level to within half a point of its target.
     - floorplan check of each build
   * - C9
     - Replay throughput of 2.76 accesses per cycle against 3.5 on the
       workload. The loss budget (specification, replay buffer) showed the
       bank cycles lost to staged reads whose insert slot was still in use.
     - high
     - The insert buffer holds two whole frames, and a due frame starts while
       its last words are on their way: 3.504, for 15% more partition cells.
     - bench ``workload`` and ``hold_dup``; the replay Murphi model
   * - C10
     - The partition rebuilt on a new machine took 113 threshold-voltage
       swaps in its ECO against 24 before. ``port-route-3`` had not been
       built from one commit, so the two were not comparable.
     - low
     - Every stage pins its thread count, and the tools' versions feed the
       stamps. Two builds of one commit gave equal digests at every stage
       through the tree. Open past the tree: the partition rebuilt from the
       inputs of ``port-route-8`` on a new machine (``port-route-9``) read
       setup +14.9 ps against +16.5 ps and 357,770 um of wire against
       357,733 um, with the same placed cell count; where the two builds
       part was not traced, since the first one's databases are gone.
       Traced in ``clean-signoff-1``, a build of 181350e from an empty
       folder on the machine of ``port-route-9``: synthesis, floorplan and
       global placement gave the same files; the repair stage did not
       (``DPL-0020`` mirrored 10,720 cells against 10,721, HPWL 206,038.5
       against 206,038.8 um), and every later stage followed. Run three
       times on one copy of ``port-route-9``'s global placement, the repair
       stage gave two different databases (HPWL after
       ``optimize_mirroring`` 206,038.7, 206,038.5 and 206,038.7 um, the
       legalised HPWL before it 207,805.1 um each time). With
       ``optimize_mirroring`` alone on one thread, three runs gave one
       database. That did not hold in the flow: with only that call on one
       thread (ea376a9), two builds of one commit parted at the repair stage
       again (``DPL-0020`` 10,721 against 10,720 mirrored), and four runs of
       the stage on one input gave three databases, also with address-space
       randomisation off. With the whole repair stage on one thread, four
       runs gave one database, but two builds of 505da58 so made then parted
       at the tree stage, again at ``optimize_mirroring`` (``DPL-0020``
       11,375 against 11,376). With that call taken out of all five stages
       and four threads kept, four runs of the repair stage and five of the
       tree stage on one input each gave one database (c2176cd); mirroring
       had shortened the partition's wire by 0.85%. Two builds of c2176cd in
       two folders then gave equal databases up to the repair stage and
       parted at the tree stage in one thing only: the order of a launch
       leaf's pins, which the partition's launch-clock step took from a sort
       of object handles, whose addresses differ from run to run. It sorts
       by name now (f44d68b). Two builds of f44d68b from empty folders at
       different paths (``clean-signoff-2`` and a second one stopped before
       routing) then gave byte-equal files at every stage up to the route
       stage's input: the partition from synthesis to its shift hold stage,
       the top from synthesis to its per-corner shift hold stages, the
       second build's top placed on a copy of the first's partition views.
       Open: the route, ECO and final stages, which only one of the two
       builds ran; the route's own repeatability rests on its pinned
       thread count.
     - ``port-route-5``, ``port-route-9``, ``clean-signoff-1``,
       ``clean-signoff-2``
   * - C11
     - The top's timing model and the partition's views are written with
       nominal arcs and one clock-to-output delay, so they read input checks
       and output hold optimistic by up to tens of ps. Flat timing found a
       hold miss of 3.4 ps at FF on a north output of ``u_port0`` that the
       top's sign-off on the partition's view read as met.
     - medium
     - The top's model is now an early and a late Liberty for each corner,
       written from flat timing of both levels (within 0.96 ps of flat
       timing at every port on the top of ``top-route-8`` after its tree,
       with placement estimates; within 0.92 ps on the routed top of
       ``top-route-9``). The partition's views are unchanged (see C14).
     - ``make flat-timing`` and ``make handoff`` on ``top-route-7``; the
       model scripts on ``top-route-8``'s tree database
   * - C12
     - An ECO that adds cells to a routed level does not route. The router
       stops on pin access at an untouched flop of the partition and, past
       that stop, stands at hundreds of violations on a database whose own
       route ended clean.
     - high
     - Open for ECOs that add cells; the cause is C19. Both levels' ECOs take
       threshold-voltage swaps alone, which keep footprints and wires. The
       partition's shift hold miss was mended that way: the scan input's
       data buffers to RVT and the scan_clk port buffer, idle in the
       functional mode, to SLVT (-15.9 to +12.0 ps at SS in sign-off).
     - ``port-route-6``, ``port-route-7``, ``port-route-8``
   * - C13
     - The flow's timing of the routed top disagrees with sign-off where
       sign-off fails: fab_out[79] reads +54.5 ps in the flow and -32.5 ps
       in sign-off with the same data arrival, and the shift hold at
       scan_in[39] reads +12.1 ps in the flow's ECO with three corners
       loaded and -17.2 ps in sign-off.
     - high
     - The output case: the fab_clk registers were bimodal (the tree
       builder's clone branch about 86 ps late), so the reference register
       fell on the early branch in sign-off and on the late one in the
       flow. The clone root now moves beside the select and the two
       branches are balanced with delay buffers (429.3 and 437.7 ps at the
       tree stage of ``top-route-10``); fab_out setup then reads +217.1 ps
       flat at SS and passes in sign-off. The shift case: one-corner
       sessions on ``top-route-9`` read the scan input at -32.8 ps (slow
       corner alone) against +12.1 ps with three corners loaded, so the
       corners mix in one session. Shift hold now gets a session of each
       corner alone after the tree; in ``top-route-10`` the scan input
       misses are gone in sign-off. Still open: the routed ECO's own shift
       hold session loads three corners together, and the routed top's
       fab_clk branches part again (fab_clk port skew 58.5 ps against 50 in
       ``top-route-10``). In ``top-route-11`` fab_clk port skew passes in
       sign-off with no fab_clk swap (the flow's first ECO read 49.7 ps
       against 50 before its swaps), so its margin rests on the layout as it came out.
     - ``top-route-9``, ``top-route-10``, ``top-route-11``
   * - C14
     - Flat timing reads the north input setup of ``u_port3`` 42.7 ps short
       at SS (register bridge address into the partition's register
       decode), where the top's sign-off on the partition's timing view
       reads it as met.
     - high
     - The register bridge drives ``reg_write``, ``reg_addr`` and
       ``reg_wstrb`` from a register of each port's own, loaded only for
       that port's accesses, so each copy sits by its partition: north
       input setup reads +69.3 ps or more at SS at every instance in flat
       timing of ``top-route-10`` with ``port-route-9``. The partition's
       views are still ``write_timing_model``'s nominal arcs, and flat
       timing now finds a north output hold miss at ``u_port3`` (-13.1 ps
       at SS) that the top's sign-off on those views reads as met; C18
       takes that up.
     - ``make flat-timing`` on ``top-route-9`` with ``port-route-8`` and on
       ``top-route-10`` with ``port-route-9``
   * - C15
     - The core_clk trunk balance added its delay buffers in steps that
       overshot: in ``top-route-9`` the top's registers ended at 700.7 ps
       at the tree stage against partitions of 577 to 594 ps, and flat
       core_clk insertion read 774.3 ps at SS.
     - medium
     - The trunk delay goes in one buffer at a time and the last buffer
       comes out again when it overshoots the latest partition
       (``trunk_balance.tcl``). At the tree stage of ``top-route-10``: top
       registers 588.3 ps after 3 buffers, partitions 580.5 to 607.4 ps.
       Open: routed and flat at SS, the top's registers average 596.0 ps
       but the latest reach 744.1 ps (skew 220.1 ps). The balance matches
       the top's mean to the partitions; the spread is the top's own tree's,
       and it stood there before routing: the outputs of the top's 386
       core_clk leaf drivers read 401.8 to 692.0 ps on the tree stage's
       placement estimate and 379.7 to 736.0 ps extracted after routing
       (routing moved each leaf by -56.3 to +51.9 ps, -22.3 ps on average).
       An earlier entry here read the 588.3 ps mean as the latest leaf and
       put 150 ps of the spread on routing; that was wrong.
     - tree log of ``top-route-10``; ``make flat-timing``; leaf arrivals of
       ``top-route-10`` at the tree stage and in sign-off extraction
   * - C16
     - Leaf drivers of the tree stood far from the registers they drive: a
       cfg_clk leaf buffer 55 to 90 um from its register box gave 116.6 ps
       clock slew at TT in sign-off of ``top-route-9`` (limit 60 ps).
     - medium
     - A tree buffer that drives only register clock pins and stands more
       than 20 um from their box moves to their centre
       (``leaf_recentre.tcl``): two cfg_clk leaf drivers moved 52.2 and
       44.2 um in ``top-route-10``. Open: clock slew still reads 118.0 ps
       at 74 pins, at a leaf driver 50 to 75 um from its 16 registers that
       the step skipped, since it also drives the tree builder's dummy load
       beside itself. The step now moves such drivers with their dummy
       loads (8 drivers in ``top-route-11``, 5 of them with one). Open:
       sign-off of ``top-route-11`` reads 138.2 ps at 52 pins, on a leaf
       whose 9 registers stand in a column 8.5 um wide and 160 um tall
       with the driver inside their box; leaf nets of more than 4 register
       pins get no buffer at their far group. C21 takes this up.
     - tree log and clock slew in sign-off of ``top-route-10`` and
       ``top-route-11``
   * - C17
     - One owner count per bank drove all 256 select inputs of the bank's
       word mux: about 500 of the 852 pins over the slew limit in sign-off
       of ``top-route-9`` sat on 15 buffered select nets of fanout 48 to 86,
       11 of them the crossbar's, and the setup miss of -14.7 ps ran through
       a serial chain of five select buffers.
     - high
     - A copy of the owner count for each 16-bit slice of the bank (128
       flops); each copy counts from its own output, so synthesis keeps
       them apart. The bench, coverage and mutant runs pass on the change.
       In sign-off of ``top-route-10`` setup passes at SS, and 155 pins
       stand over the slew limit at SS (852 before); the largest groups are
       one buffered decode net in ``u_crossbar`` (23 pins, fanout 92) and
       one in ``u_counters`` (38 pins, fanout 74).
     - bench ``workload``; sign-off slack and electrical of
       ``top-route-10``
   * - C18
     - The partition's timing views read every clock-to-output arc late:
       6 to 15 ps at SS (11.9 ps on average over rising outputs), so the
       top's hold on the partition's outputs read that much better than flat
       timing (``u_port3``'s north output into ``g_manager[3]``: +6.5 ps in
       the top's sign-off, -13.1 ps flat at SS in ``top-route-10``). The
       view session measured the forwarded clock with a search for
       unconstrained paths before it wrote the model; the same model
       written first in a fresh session matches ``report_checks`` on the
       latest path (store_first 352.1 ps at 4 fF against 352.2 ps), and
       moving it after the measurement does not: an extra constrained
       search, ``sta::arrivals_invalid`` and reading the constraints again
       in between left it late.
     - high
     - Each corner's view takes two sessions: the model first
       (``VIEW_PART=model``), then the forwarded clock's measurement, which
       writes its arc into that model (``VIEW_PART=forward``). The
       forwarded arcs are unchanged to the fifth decimal; the constraint
       arcs are unchanged. In ``top-route-11`` the top's sign-off reads
       hold met in both modes at SS, TT and FF, and flat timing reads the
       north output hold of ``u_port3`` at -11.0 ps at SS, -2.2 ps at TT
       and met at FF (-13.1, -9.3 and -5.2 ps before). Open: the view has
       one arc per output, which takes the latest path; the earliest
       reaches the pin about 14 ps sooner (store_first at SS: 335.6 ps
       against 349.9 ps on falling outputs, without derates). The missing
       path, ``store_release_at[15]`` into ``g_manager[3]``'s
       ``in_release_at[15]``, has no top cell between pin and register, so
       the swap ECO cannot slow it; the top's hold repair needs that spread
       as margin on the partition's outputs, which C23 gives.
     - the view sessions on ``port-route-9``; sign-off and ``make
       flat-timing`` of ``top-route-11``
   * - C19
     - An ECO that adds cells routes every net again. With 649 slew
       buffers put into ``top-route-10``'s routed database, the router's
       track assignment took 316,024 vertical wires (310,917 in the route
       stage itself) and its first pass stood at 1,012 violations at 10%
       against 1,008 in the route stage: a whole detailed route, about
       1.8 hours at the top, stopped here after 11 minutes. The earlier
       ECO routes that stood at hundreds of violations (C12) were such
       whole routes cut off by the iteration bound.
     - high
     - ECOs stay swaps between the flavours of one layout at both levels.
       The top's ECO gains two such steps after the shift hold ECO: the
       port registers' clock balance (``flow/eco_clock.tcl``) and
       functional slew and hold (``flow/eco_func.tcl``), each guarded at
       three corners. In ``top-route-11`` the clock step took the worst
       core_clk port register from 57.0 to 32.8 ps off the clock's mean in
       2 swaps, and the functional step swapped 55 slew drivers to SLVT;
       sign-off reads setup, hold and both port skews met. Open: buffers
       or moves after routing, which need a route that keeps the untouched
       nets. The clock step balances core_clk alone: in the first ECO of
       ``top-route-11`` five fab_clk swaps passed its guards but changed
       which register the fabric ports' delays refer to (the register
       nearest the clock's mean, chosen when the constraints are read),
       and the next session read fab_in hold at -29.5 ps at SS. With the
       guides of every untouched net cleared before the router (run
       ``eco-trial-13``, 13 drivers resized), track assignment took 524
       vertical wires against 320,160, but the router's first pass still
       walked the whole die (10% in 3 min 56 s on four threads, 79
       violations, 22.4 GB), so such an ECO is not yet a short one.
     - ``top-route-10`` ECO trial (stopped); ECO and sign-off of
       ``top-route-11``; ``eco-trial-13``
   * - C20
     - After routing, the top's worst slews sat on nets that the repairs
       read as met: a select net of fanout 74 in a 26 x 12 um box read
       158 ps on the placement estimate after the tree and 386 ps
       extracted, its 110 um of wire on M2 and M3 through 300 vias among
       74 pins; a flop output over 85 um read 246 ps and 445 ps. No margin
       on the estimate covers a factor of 2.4.
     - medium
     - The tree stage's electrical repair splits nets over 48 loads (213
       nets in ``top-route-11``), and the routed ECO swaps the driver of
       each net still over the limit to SLVT where hold allows. On
       ``top-route-10``'s ECO database the swaps took sign-off's slew
       misses at SS from 155 to 69 pins. In ``top-route-11`` sign-off reads
       13 pins over at SS, 2 at TT and 1 at FF (155, 56 and 67 before),
       each a single load at the end of a wire of 100 to 228 um whose
       driver is already SLVT. Open: those, which need buffers after
       routing (C19); the wire limit tried in C22 did not remove them.
     - ``top-route-10`` trial sign-off; sign-off of ``top-route-11``
   * - C21
     - Clock-pin slew of 138.2 ps at TT against 60 ps on 52 cfg_clk
       register pins in sign-off of ``top-route-11``, on five nets: three
       level-4 leaves whose registers stand in columns 71 to 179 um tall
       beside the north pins, and two nets of the tree builder's wire
       repeaters (``wire32000``, ``wire32001``), which stood 74 to 77 um
       from their registers' box of 5 x 2 um. Leaf drivers that stand
       inside a long box, and repeaters, were left by the move of C16.
     - medium
     - A tree buffer whose register clock pins span more than 50 um gets a
       copy for each part of them, cut at the median, driven from its own
       input net (``leaf_split.tcl``: 55 leaves, 68 copies in
       ``top-route-12``); wire repeaters on clock nets move to their
       registers as leaf drivers do (three moved 70 to 77 um). Sign-off of
       ``top-route-12`` reads clock-pin slew met at TT in both modes. Cost,
       open: three core_clk leaves of two registers 71 um apart became
       leaves of one register each, two of them hung on the level-4 net
       that already carried the latest leaves; those registers read 678.8 to 707.3 ps
       flat at SS, and flat core_clk skew rose from 150.2 to 217.6 ps at
       SS. A split should keep several registers in a group and stay off
       the nets of the latest leaves.
     - tree log and sign-off of ``top-route-12``; ``make flat-timing``
   * - C22
     - The 13 signal slew misses of ``top-route-11`` were single loads at
       the end of 100 to 228 um of wire; the question was whether a wire
       limit in the tree stage's repair would remove them.
     - medium
     - At 80 um the repair buffered 6,548 nets of the tree stage (9,196
       buffers, a trial outside the build); at 150 um, the repair's own
       shortest length that adds no wire delay, it buffered 592 in
       ``top-route-12``. The misses rose to 27 pins at SS, 8 at TT and 5 at
       FF (worst 0.444 ns), on nets of 63 to 150 um from BUFx2 and BUFx3
       repair buffers, flop outputs and small inverters, and on the
       repeaters' own 150 um nets. Open: a wire limit does not reach the
       cause, which is weak drivers on long nets; the limit should come out
       again, and those drivers need a stronger cell at global route or
       buffers after routing with a route that keeps untouched nets (C19).
       What-if on ``top-route-12``'s routed netlist and extraction
       (``eco-trial-13``): 13 of the 15 drivers one to three sizes larger
       (INVx4, BUFx6f, SDFHx4, AO21x2) bring 21 of the 27 pins under the
       limit (0.444 ns to 0.280 ns at the worst); the six left hang on two
       OA21x2 nets of 134 and 143 um, the largest OA21 of the kit. Before
       routing the estimate does not single these nets out: at the tree
       stage 9,632 nets span 60 um or more and 8,837 pins read over
       190 ps.
     - tree trial; sign-off of ``top-route-12``; ``eco-trial-13``
   * - C23
     - The partition's view has one arc per output, from the latest path,
       and the earliest path reaches the pin about 14 ps sooner (C18), so
       flat timing read the north output hold of ``u_port3`` at -11.0 ps at
       SS where the top's sign-off read +0.6 ps (``top-route-11``).
     - high
     - In the flow's stages after the tree, the top's constraints give the
       partitions' arcs an early derate of 0.89 against the design's 0.95
       (about 20 ps on an arc of 335 ps at SS), set by the flow's settings;
       sign-off reads the constraints without it. Flat timing of
       ``top-route-12`` reads north output hold met at every instance:
       +23.7 ps or more at SS, +23.5 ps at TT, +19.5 ps at FF.
     - ``make flat-timing`` of ``top-route-12``
   * - C24
     - The leaf split of C21 made leaves of one register out of core_clk
       leaves of two registers 71 um apart; on the tree stage's placement
       estimate at SS those registers were the top's latest (693.0, 677.2
       and 669.0 ps against a mean of 611.1 ps, ``top-route-12``'s tree).
     - medium
     - Trial on ``top-route-12``'s placement, outside the build
       (``tree-trial-13``): a split that keeps at least three registers in
       each part (a leaf of fewer than six registers is not split) made 54
       copies against 68, and the top's latest register read 671.7 ps
       against 693.0 ps, the 99th percentile 647.7 against 654.9 ps, the
       mean 611.6 ps. The latest leaves are then leaves of two registers
       whose drivers take a slow edge at the end of a level-4 net (32 ps of
       wire from the level-4 buffer to the leaf input). The tree builder's
       ``-balance_levels`` changed nothing in a second trial. Routed in
       ``clean-signoff-2`` (f44d68b, another placement): flat core_clk skew
       at SS 183.6 ps against 217.6 ps in ``top-route-12``, insertion 705.8
       against 707.3 ps. The rule also left uncut a leaf of two spare flops
       72 um apart, whose far flop read 70.1 ps of clock-pin slew at TT
       against 60 ps (``spare_43_sdfh_0``): sign-off's clocks check failed
       there. A leaf of spare flops only is now cut to one register a part,
       since no data path starts or ends at them: three such leaves were cut
       in ``top-route-14``'s tree stage, and its sign-off passes clock-pin
       slew.
     - ``tree-trial-13``, ``clean-signoff-2``, ``top-route-14``
   * - C25
     - tx_fclk sits 10.6 ps early of the eye centre at FF at ``u_port1``
       (``top-route-12``, flat), against +/-10 ps, while it is +6.1 ps at SS:
       its offset moves 16.7 ps between the corners, against 4.7 ps at
       ``u_port0``.
     - low
     - Trims on the top's port buffers by threshold-voltage flavour, timed
       flat on ``top-route-12``'s netlist with its extraction
       (``tx-trim-1``): the 272 data-side port buffers of ``u_port1`` in
       SLVT moved the offset to -9.0 ps at FF and +11.2 ps at SS; the
       tx_fclk port buffer in RVT to -8.0 and +14.2 ps; both in RVT with the
       data buffers to -10.8 and +4.8 ps. A flavour swap moves the offset at
       SS about three times as far as at FF, so no swap of these cells
       centres ``u_port1`` at all three corners. Open: the cause of the
       corner spread at ``u_port1`` and ``u_port2`` (16.5 ps) against
       ``u_port0`` and ``u_port3`` was not traced. One lead: tx_fclk's
       insertion at ``u_port1`` reads 345.3 ps at FF against 374.8 ps at
       ``u_port0`` (605.1 and 606.9 ps at SS), and the trunk balance gives
       ``u_port1`` and ``u_port2`` three delay buffers each and the outer two
       none (``FLW-0094``). A trim that scales less with the corner (wire)
       needs a route.
     - ``tx-trim-1``
   * - C26
     - ``make signoff`` from a clean checkout of 181350e with an empty build
       folder (``clean-signoff-1``) did not reproduce ``top-route-12``: the
       top read SIGNOFF FAIL on hold (func -12.2 ps at FF on 13 endpoints;
       shift -15.2, -20.2 and -27.5 ps at SS, TT and FF on up to 394
       ``fab_in`` endpoints) and on the record check, with 47 signal pins
       over at SS against 27. The partition read as ``port-route-9`` did,
       within a few tenths of a ps.
     - high
     - The builds part at the partition's repair stage (C10), and the top
       follows from its floorplan on. Read so far, not yet fixed: the shift
       clock step's single delay buffer left the fab_clk registers 2.6 ps
       after their target where ``top-route-12``'s were 7.8 ps before it;
       the fabric inputs' reference register in shift mode moved to another
       register; the port-register clock step read hold -17.2 ps at FF at
       the ends it judges and went on. Traced since, on
       ``clean-signoff-1``'s databases in sessions of the flow:

       - The port-register clock step caused no miss: the shift ECO before
         it read the same -17.2 ps, at ``g_manager[0]``'s register file
         input ``wdata_in[25]``. There the placement estimate read +13.1 ps
         at FF and the extraction -17.2 ps: the launching register's clock
         came 68 ps earlier on the extraction, the memory's only 47 ps, since
         the memory's leaf is a long wire behind a BUFx8 whose delay both
         read alike. The top's hold repair at global routing now works
         against 28 ps of uncertainty at its memories' clock pins in place
         of 8 ps, setup there kept at the constraints' value and checked
         (``FLW-0174``, ea376a9).
       - The shift constraints time the fabric inputs from the register
         nearest the mean scan_clk arrival, chosen while the constraints
         are read. The flow's timer passes no edge through a clock gate
         whose test enable is held, so the flow's mean counted 3,024
         registers, sign-off's 9,268; the flow read ``fab_in[91]`` at +4.3
         ps where sign-off read -27.5 ps at FF. Shift stages now read the
         constraints again with scan_en free once their parasitics are in,
         and then read -27.5 ps as sign-off does (505da58).
       - scan_clk's nets to the clock selects were routed as signals, since
         the functional mode has no scan clock, while the shift sessions
         estimate them as clock nets: the fab_clk select's feed read 24.7 fF
         at the tree stage and 35.7 fF extracted, and the fab_clk registers'
         shift arrival at FF rose from 384.5 to 437.9 ps. The tree stage now
         marks them as clock nets (505da58).

       Open: the outcome of all three in a routed run
       (``clean-signoff-2``); a fab_clk shift delay that does not rest on
       one buffer step.
     - ``clean-signoff-1``, ``clean-signoff-2``
   * - C27
     - One core reset synchronizer for the whole ``core_clk`` domain (the
       mend of fault 5 at 844cc87) makes the release a timed path from the
       top's synchronizer to the four partitions' ``core_reset_n`` pins,
       which must arrive 470 ps before the partition's clock edge. In
       ``top-route-14`` it missed setup at SS by 5.36 ps at ``u_port3`` and
       2.86 ps at ``u_port0`` (first sign-off of the layout), through a NAND2
       and three repair buffers already in SLVT.
     - medium
     - The launch register's clock leaf (a BUFx8 of 105 ps at SS) is the one
       part of the path that a swap can still speed up. The functional ECO
       now gives the launch register's leaf driver SLVT where no data-path
       swap reaches a setup miss, kept only if setup into and hold out of
       the leaf's registers hold at every corner (93f91f2): +7.5 ps at SS on
       the flow's extraction, and sign-off passes slack. Flat timing of the
       same databases still misses at SS (-18.4 ps at ``u_port3``, -14.7 ps
       at ``u_port0``): the pins see 124 ps of slew from BUFx2 repair
       buffers, and the partition's timing model keeps one arc at the
       constraints' slew. The tree stage now sizes the chains from the
       synchronizer's gate to the four pins (BUFx12f, the gate a NAND2x2)
       and puts a BUFx6f at each pin whose driver is more than 20 um away
       (``flow/lire_top/cts/reset_drivers.tcl``, e67b09e). In
       ``top-route-15`` ``u_port0``'s pin sees 14.4 ps of slew at SS and flat
       timing meets north input setup at every partition (+7.4 ps at
       ``u_port0`` and +29.4 ps at ``u_port3`` at SS, the least margins);
       the launch-clock step found no miss to act on. The top's own wire
       from the synchronizer to the partition row is still about 300 um
       long, and ``u_port0``'s pin is reached about as late as in
       ``top-route-14``; the gain there is the partition's input slew.
     - ``top-route-14``, ``top-route-15``
   * - C28
     - Detailed routing of ``top-route-14`` left two end-of-line keep-out
       markers on M4 after 20 passes, where one net climbs to M6 at the west
       edge of ``g_manager[1]``'s descriptor memory between two unused
       output pins. The top's ECO routes nothing (C19), so no later stage
       mended them.
     - medium
     - A wire patch step ends the top's ECO (``flow/eco_patch.py``, list in
       ``flow/lire_top/wire_patches.json``, caaa8a6). It moves the listed via
       stack onto the net's own M5 stub and runs the router's checker around
       each patch. It stops on a marker there (seen on the four M5 tracks
       west of the stack), on a patch that no longer applies, and on a route
       marker outside every patch. The list fits this route only, so a
       route from changed inputs needs a list of its own or none. The route
       of ``top-route-15`` ends with no marker, so the build takes no patch
       (57bf7d6); the step and its list stay in the tree and run at 032a627.
       Open: keeping the router away from unused memory pins in the route
       stage.
     - ``top-route-14``, ``top-route-15``
   * - C29
     - The route stage of ``top-route-15`` inserted 258 hold buffers where
       ``top-route-14``'s inserted 3,577 on nearly the same tree, with a
       warning that not every hold check met the repair's margin. Sign-off
       then read 92 signal pins over 0.32 ns at SS (``top-route-14``: 10),
       the worst 0.612 ns at a hold buffer's input on a single-load net from
       a BUFx3, and 0.572 ns on a single-load net from a BUFx16f. The route
       stage repairs slew before it repairs hold, and the ECO's SLVT swaps
       reach no further than a driver's flavour. Shift hold at the first
       fabric register behind ``fab_in[367]`` read -1.4 ps at TT and
       -3.9 ps at FF: the ECO's shift hold step mends scan inputs only, and
       leaves a data pin behind an input port to sign-off.
     - high
     - Shift hold: mended. A top-only ECO step
       (``flow/eco_shift_inputs.tcl``, cab43a6) slows the single-load
       buffers on the worst path of each data pin behind an input port one
       flavour at a time in the shift mode, and the functional step keeps
       each swap only if functional setup through the cell stays at its
       20 ps margin at every corner (32 swaps kept, 265 ps or more of
       setup through each). Sign-off of ``top-route-15b`` reads shift hold
       +6.4, +9.0 and +2.9 ps at SS, TT and FF. Signal slew: open. The
       worst nets are router detours, not long hold-buffer wires: of the
       15 most detoured two-pin nets, 10 end inside the 10 um channel
       between ``g_bank[2]``'s first two memories, where the route stage
       put hold buffers and repeaters with drivers 25 to 50 um south of the
       memory row, and the worst, 47.8 um of half perimeter, is routed over
       328.9 um (``scripts/route_detours.py``). A trial that blocked the
       eight channels for standard cells (``channel-trial-17``) moved the
       5,317 cells there out, and the memory inputs' hold then missed by
       -13,306 ps in total (``top-route-15``: -3,750), which the hold
       repair had not worked through after 100 minutes. Next: a wider
       channel in the floorplan, or a partial blockage that keeps the
       memory-facing registers. The hold repair went from -41.2 to
       +18.7 ps with 258 buffers and stopped 6.3 ps under its margin; why
       was not traced. Since a65af69 the top's route stage repairs slew
       and capacitance again after its hold repair and legalisation, then
       hold again, and legalises again (``route_slew_after_hold``,
       ``FLW-0211``); no route of the top with this step has reached
       sign-off yet (``top-route-18``).
     - ``top-route-15``; ``top-route-15b``; ``channel-trial-17``;
       ``top-route-18``
   * - C30
     - The one clock pin over the slew limit in ``top-route-15``,
       ``g_bank[0].u_bank/out_data[187]`` at 67.8 ps at TT against 60, is
       a register that the tree stage's leaf split left in a part of three
       with two registers 47 um east of it (53 um of half perimeter): the
       median cuts keep parts of three registers or more, and the split
       of ``clknet_leaf_4`` of ``g_bank[0]``'s ``out_clk`` (14 registers
       over 84.8 um) ended there. ``top-route-14``'s route of the same tree
       read 53.1 ps at that pin, so the route decides whether it passes.
     - medium
     - Open. The leaf buffer and its parent in SLVT read 65.7 and 65.6 ps
       on the signed-off database (``scripts/clock_pin_whatif.tcl``), so no
       flavour swap mends it. A trial that cuts such a part at its widest
       gap (``top-route-16``, branch ``r16``) cut that leaf into four
       groups, but its route stage left setup at -77.0 ps at
       ``g_bank[3]``'s access gate enable after a hold repair of 2,394
       buffers, and was stopped before detailed routing. On the tree
       stage's estimate that enable read +16.5 ps there and +15.3 ps in
       ``top-route-15``, so the loss came in the route stage. Since
       01e6cb1 the tree stage cuts at the widest gap, puts every leaf
       buffer that is moved or split at the centre of its registers' box,
       moves a buffer whose furthest register is over 25 um away, and
       moves a register over 25 um from its buffer to the nearest leaf of
       its tree and depth (``flow/lire_top/cts/leaf_outliers.tcl``). On
       the tree of ``top-route-18`` this register was left 31.2 um from
       its BUFx8 with one other register 47 um east (no leaf of its depth
       within 25 um, ``FLW-0246``): the buffer went to the centre of the
       two registers' box, and legalisation moved it 9.7 um south, out of
       the memory row, so the pin stands as far from it as in
       ``top-route-15`` (about 31 um). Its routed slew is not yet read.
     - ``top-route-15b``; ``top-route-16``; ``top-trial-18``;
       ``top-route-18``

Review of the insert buffer of two frames
-----------------------------------------

The change of C9 (two frames of insert slots, the crossbar's notice of each
granted read, and a due frame started while its last words are on their
way) was reviewed in the same way, from the requirements, the specification
and the interface only, with the three RTL units read where a documented
rule needed settling. The review ran the workload on seeds 1 to 12 and six
other bench runs in a scratch copy. It found no fault in the start rule
itself: the rule is exact for words 2 to 4 and has one to three cycles to
spare for words 5 to 7, and a word whose read is not yet granted blocks the
start.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 31 15

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The workload with only its seed or receive clock offset changed reads
       under the goal, 3.459 accesses per cycle at worst (seed 24, +200 ppm)
       and under 3.5 in 212 of 576 runs. Seed 1, which sign-off runs, reads
       3.504.
     - high
     - Each port staged one read per bank in word order, so a frame's last
       four words waited for the grants of its first four. Loading the next
       frame in the cycle of the last stage read 3.468 at worst, because that
       wait is only 1.4% of port cycles. A second staged read per bank
       (4a7763a) reads 3.557 at worst and 3.596 on average, none of the 576
       runs under 3.5.
     - ``make replay-sweep``
   * - T2
     - Both levels' outlines now miss their die-area goals, which were set
       for the RTL frozen before the change.
     - high
     - The 58% and 52% outlines of the present RTL are on the pending list
       with their figures.
     - floorplan of ``port-route-6``
   * - T3
     - A stored 8-word frame followed closely by a dropped 8-word frame
       cannot take its slots: its last word can reach the port 14 cycles
       after it was stored at the earliest. The interface promised the
       first place where the frame fits.
     - medium
     - The interface now says when a due frame can leave and that a test
       must accept any later place.
     - interface text; bench ``hold_dup``
   * - T4
     - A due frame that waits behind 32,768 sent live frames turns not due,
       since the due test is modular in 16 bits. The wait needs a link at
       line rate with no room for a gap for about 262,000 cycles. Every
       queued frame is judged by the same test, so a flag for the head alone
       leaves the frames behind it exposed. This predates the change.
     - high
     - The sent count has 18 bits and stops once 256 live frames have been
       counted since a copy was last stored whole, when every queued frame
       is due. It runs on for eight cycles after a store is decided and at
       the copy's end word, so a store that is still completing gets its
       count. No live frame reaches select within eight cycles of a store
       that is later abandoned, so abandoned stores, which can repeat
       without bound, never move the count. From the store of a queued frame
       the count advances by at most 256 in each of 66 runs, split by the end
       words of the copy before it, its own and at most 63 later ones (the
       64 credits bound them). It adds at most 8 in each of 64 store windows,
       1 at each of 65 end words and 1 for the frame itself, 17,474 in all.
       A frame's ``release_at`` lies at most 255 ahead of the count, so the
       test ``(sent - release_at) mod 2^18 < 2^17`` is exact with a margin of
       7.5 times.
     - bench ``hold_wrap``
   * - T5
     - The specification still gave eight slots in its unit table and
       claimed two gate levels behind the new north inputs, where the age
       flags sit behind three.
     - low
     - Text corrected. The three levels are timed in the partition's layout.
     - ``port-route-6``

A later change to the architecture is reviewed the same way and added here.
