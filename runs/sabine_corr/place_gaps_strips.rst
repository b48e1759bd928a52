Spread SRAM columns and taller strips
=====================================

The first top floorplan placed with +0.54 ns but left 31,729 tracks of
overflow at global route (wide buses, RTL of 60181f2, routed partition
views). Horizontal overflow filled the link strip over its whole width and the
band in front of banks 1 and 2. Vertical overflow filled the three 60 um gaps
of row A and the spine, where the partitions' flush links, the ``cfg_`` ports,
the readout and row A's port 1 data all cross row A.

We made three changes, one at a time, each on the same netlist:

- ``gaps``: the SRAM columns spread over the core with 24 um side strips,
  which widens the three gaps from 60.26 to 138.0 um.
- ``strips``: the link strip from 66.38 to 80.18 um and the band from 151.8 to
  193.2 um, out of the 55 um that the outline had to spare and the south strip.
- ``reserve``: on the placement of ``strips``, the route stage's reserve on
  met4 cut to 10% and on met5 to none. A 6.9 um gcell holds two met5 tracks,
  so the 20% reserve had rounded one of them away.

::

   first floorplan   met3  242255  105424  43.52%   4 /  0 / 11119
                     met5  106722   20432  19.15%   2 /  0 /  3720
   strips            met3  237447  106357  44.79%   5 /  0 /  7108
                     met5  106766   16527  15.48%   2 /  0 /  2016
   reserve           met5  160942   16928  10.52%   2 /  0 /    82

===============  ========  ==========  ========  =======
Run              Overflow  Horizontal  Vertical  WNS, ns
===============  ========  ==========  ========  =======
first floorplan  31,729    25,349      8,752     +0.54
gaps             31,526    22,537      8,989     +0.66
strips           17,782    14,114      2,400     +1.15
reserve          14,002    11,597      2,163     +1.15
===============  ========  ==========  ========  =======

Overflow is the router's final count in tracks. Horizontal and vertical add up
the layers of its final table, which counts the same edges a little differently.

Spreading the columns emptied the gaps but left the total as it was, because
the wires then met the horizontal capacity of the strips on either side.
The taller strips halved the overflow. The reserve change gave met5 half
again as many tracks, which the router used where met1 and met3 were full.
All three changes were kept. The rest was horizontal, in the link strip and in
the band centre, where the placer had clustered all eight bank pipelines.

Maps: ``build/sabine_corr/fp2/base/cmap.png``, ``gaps`` in
``fp2/s1/cmap.png`` and ``strips`` in ``fp2/s2/cmap.png``. Seeds 2 and 3 of
global placement gave 15,686 and 16,882 for ``strips``, with WNS from +0.16 to
+0.66 ns.
