top-route-13
============

The top on ``top-route-12``'s placement (partition ``port-route-9``), built
from branch ``top-route-13`` (e698a08) with three changes to the tree stage:
a leaf split that keeps at least three registers to a part
(``tree-trial-13``), no wire limit in the tree stage's electrical repair,
and driver sizes set before the tree from ``top-route-12``'s sign-off slew
misses (``scripts/slew_drivers.tcl``).

What was run: ``make layout-lire_top`` in a worktree of the branch, from the
tree stage on.

What it reached, from its logs:

- tree stage: all 13 listed drivers sized (``FLW-0170``), 49 long leaves
  split into 54 copies (``FLW-0151``);
- after the tree, 8,918 hold buffers, about as many as ``top-route-11``
  without the wire limit;
- the route stage's repair at global routing: 620 slew misses repaired with
  1,041 buffers, setup from -33.5 to +33.8 ps on the global-route estimate,
  870 hold endpoints at the start of the hold repair (-57.2 ps, worst at
  ``g_manager[2]``'s register file ``raddr_in[4]``).

The run was cut there by the end of the session: no detailed route, no
sign-off. Its three changes were merged into the flow (8c862c0) and are
judged in ``clean-signoff-2``, a clean build on the changed partition, not
on this placement.
