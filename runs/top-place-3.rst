top-place-3: the top placed on the 4-rule partition
====================================================

Commit 7b8680b reads the partition's views from the level's own build
folder, so this is the first top placement on the 4-rule partition
(130 x 93.96 um), with the memory row and the north edge moved down by the
8.1 um the partitions lost. Both levels were built in a scratch folder with
``make BUILD=... build/.../lire_top/placed.odb``.

.. image:: img/lire_top_placed_3.png
   :width: 700

From the repair log and the floorplan check::

    wns max -0.09
    tns max -0.19
    Design area 79718 um^2 51% utilization.
    PASS starting utilisation: 50.8% against 52%, from -2 to +1 points
    PASS floorplan check of lire_top: 0 misses

The three failing endpoints are transmit outputs (``tx0_data[69]``,
``tx0_data[147]``, ``tx2_data[147]``) at -0.03 to -0.09 ps with ideal
clocks, as in ``top-place-2``; the forwarded clock's tree decides them. The
partition of this run placed with WNS 0 at 60% after repair. Global route of
this floorplan was not run.
