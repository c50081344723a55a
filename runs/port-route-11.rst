port-route-11: the partition built again with the route stage in two
====================================================================

The partition of the RTL of 4a7763a, built by ``make`` at 3f7d8ee from an
empty build folder on a new machine (its stages up to the tree had started
at ecf2ad3, whose files they read are the same), with the route stage split in two
(global routing with its repairs, then detailed routing from the saved
``route_placed.odb`` in a session of its own), and signed off with
``signoff run signoff/lire_port.toml``::

    SIGNOFF OPEN lire_port (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    fail die_area_um2: 14005 (at most 12220) [open: ...]

The 16 figures that ``runs/signoff.csv`` records for the partition
(from ``port-route-10``) came out equal, to the digits recorded: setup
+30.242 ps and hold +5.641 ps, wire length 355,924 um, power 23.783 mW, cell
area 8,757.48 um2, 56,637 timed endpoints among them. The databases of
``port-route-10`` were not on this machine, so no file was compared.

Stage run times: synthesis 31 s, floorplan 16 s, global placement 131 s,
repair 54 s, tree 97 s, stitch 31 s, post-tree 168 s, shift hold 101 s,
global route and repairs 221 s, detailed route 4,349 s on eight threads
(beside the top's stages on four), ECO 34 + 38 + 34 + 129 s, final 90 s,
GDS 11 s; the six early view sessions from the tree 204 s, the six from the
routed partition 356 s.

The detailed route ran from the database with the global route's guides
(``DRT-0157``: 516,598 guides read from it). The early abstract written from
the tree matched the routed one's pins byte for byte; its obstructions on
M1 to M5 and the implant layers start 0.54 um from the west edge, the routed
one's 0.427 um.
