top-route-15b: shift hold at the fabric inputs mended by the ECO on top-route-15's route
=======================================================================================

The route of ``top-route-15`` (its route stage at e67b09e, unchanged), with
the ECO, final and GDS stages run again at cab43a6 in the same build folder,
on the partition of ``port-route-10``. The stages up to the route kept their
databases, since their stamps matched.

What changed
------------

``top-route-15`` missed shift hold at the first fabric pipe registers behind
the fabric inputs (-1.4 ps at TT and -3.9 ps at FF at
``u_fabric_pipe/stage[367]`` D), since the ECO's shift hold step mends scan
inputs only. cab43a6 adds a top-only ECO step, ``flow/eco_shift_inputs.tcl``
(``ECO_SHIFT_INPUTS_lire_top``), between the clock balance and the
functional step. In the shift mode at SS, TT and FF, on the setup ECO's
extraction, it slows the single-load buffers on the worst path of each data
pin behind an input port one flavour at a time, while the pin gains, no
other endpoint falls under the margin and no pin goes over its slew limit.
The functional step (``flow/eco_func.tcl``) then reads the swaps back and
keeps each only if the functional setup through the cell is at least
``eco_func_setup_margin`` (20 ps) at every corner.

ECO (flow extraction)::

    [INFO FLW-0221] shift hold: 22 data pins behind input ports under 5 ps at some corner
    [INFO FLW-0222] input299: BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, shift hold at u_fabric_pipe/stage[367]$_DFF_P_/D -4.9 -> -1.9 ps
    [INFO FLW-0222] place32584: BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_R, shift hold at u_fabric_pipe/stage[367]$_DFF_P_/D -1.9 -> 2.0 ps
    [WARNING FLW-0224] u_fabric_pipe/stage[367]$_DFF_P_/D still under the margin after its swaps (2.0 ps)
    [INFO FLW-0225] shift hold after the data pin swaps, worst: slow 10.4 ps, typical 9.2 ps, fast 2.0 ps
    [INFO FLW-0230] shift hold swaps at data pins: 32 of 32 cells kept

The 32 cells keep 265 ps or more of functional setup through them (the
least, 265.7 ps, through ``input353``). ``stage[367]``'s own hold buffer was
already RVT, so that pin stops at +2.0 ps on the flow's extraction. The
other ECO steps read as in ``top-route-15``: setup -13.9 to +28.4 ps with 70
swaps, 4 clock balance swaps, 164 slew pins before and 97 after 70 SLVT
swaps, functional hold +11.6, +7.9 and +4.3 ps at SS, TT and FF. Step times:
eco_shift_inputs 326 s, eco_func 260 s, final 157 s, gds 31 s.

The functional step's guard was run once with a bad margin: the same step
on this ECO's database, in a scratch copy of the repository whose
``eco_func_setup_margin`` was 284 ps, undid 19 of the 32 swaps, each with
its reason, for example::

    [WARNING FLW-0228] input299 back from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L: functional setup through it 283.5 ps, under 284.0 ps; shift hold at u_fabric_pipe/stage[367]$_DFF_P_/D loses its swap
    [INFO FLW-0230] shift hold swaps at data pins: 13 of 32 cells kept

Sign-off
--------

Signed off with ``--record`` at cab43a6 in the build folder::

    SIGNOFF FAIL lire_top (not signed off): 24 passed; failed: slack; open: clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  slack        42 of 43 items passed
            fail pending/hold/shift/*: nothing fails under the pending row lire_top:slack:hold/shift/*: remove the row

Every slack item passes; the one failed item is the pending row for shift
hold, which this run made stale. The row was removed at 28e4a6d, and the
top was signed off again with ``--record`` at ae0fe4e, on the same
databases (41 min)::

    SIGNOFF OPEN lire_top (not signed off): 25 passed; open: clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        42 of 42 items passed

It wrote the same figures to ``runs/signoff.csv``. The table below holds
for both runs.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``top-route-15b``
     - ``top-route-15``
   * - Setup at SS / TT / FF (register and output paths)
     - +28.5 / +117.3 / +116.0 ps
     - the same
   * - Hold, func, SS / TT / FF
     - +32.8 / +21.9 / +6.4 ps
     - the same
   * - Hold, shift, SS / TT / FF
     - +6.4 / +9.0 / +2.9 ps
     - +1.0 / -1.4 / -3.9 ps
   * - Clock-pin slew at TT
     - 67.8 ps at ``g_bank[0].u_bank/out_data[187]``, 1 pin over 60 ps
     - the same
   * - Signal pins over 0.32 ns, SS / TT / FF
     - 92 / 76 / 68, worst 0.612 ns
     - the same
   * - Router markers, DRC, LVS
     - 0; drc and lvs pass
     - the same
   * - Static drop, power at TT
     - 1.86%, 261.8 mW
     - the same

Shift hold now reads its least at ``fab_in[159]`` into ``stage[159]`` at SS
and TT (+6.4 and +9.0 ps), and at ``stage[367]`` at FF (+2.9 ps), against
+2.0 ps on the flow's extraction.

Causes of what is still open
----------------------------

- Clock-pin slew: the tree stage's leaf split cut ``clknet_leaf_4`` of
  ``g_bank[0]``'s ``out_clk`` (14 registers over 84.8 um) by medians into
  parts of three or more, and left ``out_data[187]`` with two registers
  47 um east of it (53 um of half perimeter), behind a BUFx8 next to the
  pair over 21.4 fF of wire. ``scripts/clock_pin_whatif.tcl`` on this
  database at TT with the sign-off extraction::

      WHATIF leaf clkbuf_leaf_4_g_bank[0].u_bank/out_clk BUFx8_ASAP7_75t_L, parent clkbuf_1_0_0_g_bank[0].u_bank/out_clk BUFx12_ASAP7_75t_L
      WHATIF as routed              slew 67.8 ps, arrival 489.2 ps
      WHATIF leaf in SLVT           slew 65.7 ps, arrival 481.5 ps
      WHATIF leaf and parent in SLVT slew 65.6 ps, arrival 476.1 ps

  so no flavour swap mends it, and the tree needs to change.
- Signal slew: the worst nets are detoured by the router.
  ``scripts/route_detours.py`` on this database::

      33 two-pin nets over 20 um of half perimeter routed over 3 times it, of 77849 routed nets
       6.88x    328.9 um wire,   47.8 um half perimeter, g_bank\[2\].u_bank/net27050: [('g_bank\\[2\\].u_bank/hold47824', 323.9, 226.7), ('g_bank\\[2\\].u_bank/place27050', 340.3, 195.3)]
       6.72x    236.0 um wire,   35.1 um half perimeter, g_bank\[2\].u_bank/g_half\[0\].g_column\[1\].u_sram.write_data\[96\]: [('g_bank\\[2\\].u_bank/hold48309', 323.9, 225.9), ('g_bank\\[2\\].u_bank/_1353_', 327.7, 194.5)]
       6.22x    295.6 um wire,   47.5 um half perimeter, g_bank\[1\].u_bank/g_half\[0\].g_column\[0\].u_sram.read_data\[96\]: [...]

  Of the 15 most detoured nets, 10 end at or within 2 um of x = 323.9 um,
  inside the 10 um channel between ``g_bank[2]``'s first two memories
  (x = 315.2 to 325.2 um, y = 200.9 to 284.9 um), where the route stage put
  hold buffers and repeaters whose drivers stand 25 to 50 um south, below
  the memory row; 4 are memory read data of banks 1 to 3. The sign-off's
  worst pin, ``g_bank[2].u_bank/hold47824/A`` (0.612 ns at SS), is the load
  of the first. The script stops on a database with no routed net
  (``ERROR no routed net in build/lire_top/floorplan.odb``).
- The route stage's hold repair went from -41.2 to +18.7 ps with 258
  buffers and stopped 6.3 ps under its 25 ps margin (``RSZ-0064``);
  ``top-route-14``'s went from -54.0 to +25.0 ps with 3,577. Why it stopped
  there was not traced.

Own checks
----------

- ``make scan-shift-lire_top`` passes: 40 chains, 64,664 flops, each
  shifted 1,759 cycles.
- ``make flat-timing`` on both levels' sign-off extraction passes at TT and
  FF and misses at SS on the clock targets alone, with the same figures as
  ``top-route-15`` (core_clk 710.2 ps with 172.2 ps of skew, fab_clk
  503.2 ps with 80.7 ps, each partition 596.2 to 612.6 ps). The only figures
  that moved are the fabric inputs' hold in place: +108.0, +101.3 and
  +89.7 ps at SS, TT and FF (``top-route-15``: +102.7, +90.9 and +82.9).
  North input setup still reads +7.4 ps at ``u_port0`` at SS.
- ``make port-margins`` passes at SS, TT and FF.
- ``make targets`` passes: starting utilization 58.1% and 52.2%, SLVT 0.6%
  at the top and 0.7% of 266,902 cells overall.
- ``make handoff`` and its model check: see below.

Hand-off
--------

``make -j3 handoff`` at f1f569d, on this run's databases and its second
sign-off, with ``port-route-10``: 39 files in the manifest, 504 and 522
spare cells listed, 261.8 mW and 5,229 bump feed points for the top. The
top's timing model against flat timing of the same database::

    MODEL CHECK SS max: worst error +0.15 ps at rx0_data[74]
    MODEL CHECK SS min: worst error +0.24 ps at s_axi_bready
    MODEL CHECK PASS SS: 6786 port checks within 10.0 ps
    MODEL CHECK PASS TT: 6786 port checks within 10.0 ps
    MODEL CHECK PASS FF: 6786 port checks within 10.0 ps

The hand-off's own failing cases ran after it: ``make model-check-fails``
and ``make timing-table-fails`` stopped for their own reasons, and ``make
spares-fails`` first failed itself, since its case could not remove the
spare cells, which the database now holds as dont_touch with dont_touch tie
nets (``ODB-0362``, ``ODB-0372``). The case now clears those flags before
it removes the cells, and the check then stopped as intended::

    ERROR lire_port has no spare cells: no instance name begins with spare_

Second build of the ECO and final stages
----------------------------------------

The top's ECO, final and GDS stages were built again at f1f569d in another
folder, from a copy of this run's route database and the partition's
views (``make build/lire_top/final.gds``, about 15 minutes). ``eco.odb``,
``final.odb``, ``final.def``, ``final.v`` and every swap list came out
byte-equal; ``final.spef`` differs only in its ``*DATE`` line, and
``final.gds`` only in the dates of its BGNLIB and BGNSTR records::

    $ scripts/gds_digest.py lire-build/lire_top/final.gds rep-build/lire_top/final.gds
    3dcfa722e0ae6b8a03912b7d2cc2e66329dda251edac9e0e31c26238b4c8fb48 216 lire-build/lire_top/final.gds
    3dcfa722e0ae6b8a03912b7d2cc2e66329dda251edac9e0e31c26238b4c8fb48 216 rep-build/lire_top/final.gds

The script stops on a file cut short (``ERROR /tmp/cut.gds: record of 44
bytes at byte 99984 does not fit``).
