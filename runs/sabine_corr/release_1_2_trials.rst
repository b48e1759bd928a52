Budgets, port-register skew and the track grid (release 1.2 trials)
====================================================================

Release 1.1 passed sign-off, but three of its figures did not hold up once
they were measured path by path. The flat check, extended to compare each
partition pin's flat slack with the partition's own, found the top's side over
its budget in 20 of 36 port groups (``doc/checks.rst``). The port-skew check,
traced through the partition pins, found the lane registers of ``u_quad0`` and
``u_quad1`` clocked 0.57 and 0.62 ns before the mean of the block's registers,
against 0.5 ns. And the global route stood 4,352 tracks over capacity with
2,073 gcell edges short of real tracks on the track grid, so the router left
the grid, and half of the routed wire lay off the tracks. This record gives the
runs that decided the 1.2 layout, in the order in which they were made.

Each trial is a top layout from the committed synthesis to the global route
or, where named, to the ECO's routed database. Setup and hold slack of the
finished trials are sign-off's own ``slack`` check run alone (``--only
slack``); budgets, skew and the share of wire off the tracks are the project's
own checks on those runs; repeaters come from ``scripts/repeater_breakdown.py``
on the same database. Nothing here was judged on a full sign-off run. Trials
up to ``top_t12f`` used release 1.1's partition and views, the later ones the
partition laid out again on the new budgets.

Causes
------

- **Long nets chosen on unplaced cells.** Release 1.1 chose the nets to hold on
  met3 to met5 before global placement, where every cell still sat at the
  origin. It therefore held every net that touched a macro pin or a port far
  from the origin (1,499 nets), the buses along the link strip among them,
  and none that ran between cells alone. The floorplan notes had described a
  choice "in the first placement" that was never made.
- **Link strip and channels.** Held on met3 and met5, the ``cfg_``, ``cfg_rdata``
  and flush buses ran along the 144 um strip on 211 met3 and 21 free met5
  tracks. Held on met3 to met5, nets down the 39 um partition channels had met4
  alone for their vertical wires.
- **Register port.** Placement put the 75 port registers of ``u_registers`` in
  the pin strip above the east channel. Their outputs crossed the channel once
  for each group of loads that repair buffered apart, about 110 nets where the
  channel holds about a hundred vertical tracks.
- **Budgets.** The top times each partition through its view, so a path into a
  partition only has to fit the period with the partition's own need. Repair
  stopped there, and spent the partition's margin: ``cfg_wdata`` to ``u_quad0``
  took 17 repeaters and 5.8 ns from the register's output. The flush outputs
  and the far partitions' scan pins need more than their first budgets on any
  layout (up to 9.6 and 8.7 ns), because the flush valid goes on through the
  link entry to the bank arbiters, and the scan pins lie up to 2.5 mm from the
  test pins.
- **Skew.** The tree builder balances a partition's ``clk`` pin against the
  insertion delay in its view, which is that of the partition's latest
  registers (about 1.75 ns at ss_100C_1v60). The lane registers are among its
  earliest (about 1.4 ns).

Runs
----

=========  =======  ========  ==================================================  ================================================
Run        Density  Held on   Change                                              Result
=========  =======  ========  ==================================================  ================================================
top_t12a   0.50     met3-5    ``cfg_`` fence, partition clock delays of 0.30 and  global route on the grid stopped (GRT-0116),
                              0.15 ns, nets still chosen before placement         5,662 tracks over, 2,406 edges short at pass 13
top_t12b   0.50     met3-5    nets chosen after global placement, link strip      1,152 tracks over, 12 edges short, stopped
                              free (1,078 held, 340 free)
top_t12c   0.50     met2-5    held range with met2                                1,444 tracks, 13 short, stopped; 989 tracks
                                                                                  vertical in the east channel
top_t12d   0.45     met2-5    as ``top_t12c``                                     117 tracks, none short; the ECO left 11 slew
                                                                                  misses after three rounds
top_t12e   0.45     met3-5    as ``top_t12d`` without met2                        1,649 tracks, 129 short, stopped
top_t12f   0.45     met2-5    clock delays 0.55, 0.60, 0.40, 0.35 ns              routed; setup 0.061 ns; skew 0.45 ns; budgets
                                                                                  over in 20 groups; 2.4% of the wire off tracks
top_t12g   0.45     met2-5    new partition budgets, budget bounds in the top     repair chased the view's setup time inside the
                              (first form)                                        bound (-4.6 ns after the tree); 818 tracks,
                                                                                  3 short
top_t12h   0.45     met2-5    bounds with the view's setup time taken back out    1,029 tracks, 1 short, 876 of them vertical in
                                                                                  the east channel
top_t12i   0.45     met2-5    less reserve on met2 and met4 in the channels       1,981 tracks, 5 short: a region setting cuts
                                                                                  capacity on top of the layer's, so it was
                                                                                  dropped
top_t12j   0.45     met2-5    register port registers fenced under the channel    219 tracks, none short; 24 edges short after
                              (160 x 40 um)                                       repair's incremental routes
top_t12k   0.42     met2-5    as ``top_t12j``                                     routed; setup 0.460 ns, hold 0.129 ns; skew
                                                                                  0.18 ns; ``ev_ready`` over by up to 0.94 ns
                                                                                  and one flush pin by 0.10 ns; 1.9% off tracks;
                                                                                  13,396 repeaters
top_t12l   0.45     met2-5    port fence 320 x 30 um, 20 um below the partitions  routed on the grid; the ECO left one slew and
                                                                                  one clock slew miss after three rounds
top_t12m   0.42     met2-5    as ``top_t12l``                                     routed; setup 0.422 ns, hold 0.120 ns; skew
                                                                                  0.20 ns; ``ev_ready`` of ``u_quad0`` over by
                                                                                  0.04 ns; 2.5% off tracks; 12,236 repeaters
=========  =======  ========  ==================================================  ================================================

From the router's log of ``top_t12h``, the east channel's gcells:

.. code-block:: text

   [INFO GRT-9038] Overflow: 1029 tracks on 673 gcell edges, 1 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

and of ``top_t12j``, after repair's incremental route:

.. code-block:: text

   [WARNING GRT-9014] 24 gcell edges have more wires than free tracks. Detailed routing has to find their way.

The first record runs on this layout plan then showed two more things that
moved from layout to layout. ``top_record_3`` and ``top_record_4`` passed
sign-off, but the flat check, now comparing the minimum budgets too, found the
lanes and some outputs short of their minimum of 0 ns by up to 0.29 ns, and
the minimum budgets were split again. ``top_record_5``, on the partition laid
out for those budgets, stopped at the global route with 5 gcell edges short of
real tracks in the east channel, where 135 nets crossed: the register port's
75 wires with 8 duplicates, and about 30 of the readout skid's that did not
fit down the spine. With 15% of met2 and none of met4 kept back instead of a
fifth and a tenth, the same placement routed on the grid (``top_t12n``), and
so did density 0.40 (``top_t12o``). ``top_t12n`` gave the same figures at 6
and 8 threads.

The route stage first judged only the last pass count of the main route, and
passed ``top_t12j``. It now fails on any edge with more wires than free tracks,
after repair's incremental routes too, and on any route off the grid.

Fixes kept
----------

- Long nets are chosen after global placement, the link strip's own nets are
  left free, and the held range is met2 to met5.
- The global router keeps to the track grid, and the route stage and the ECO
  fail when a route leaves it.
- ``u_cfg``'s 45 shared ``cfg_`` registers are fenced in the link strip beside
  the middle gap, and ``u_registers``' 75 port registers under the east
  channel.
- Placement density 0.42, with 15% of met2 and none of met4 kept back at
  global route.
- Each partition ``clk`` pin gets a delay cell of its own after the tree is
  built (0.35 to 0.53 ns at ss_100C_1v60).
- The partition budgets were split again from the routed needs, in two steps
  (``doc/budgets.rst``). The second step, ``ev_ready`` at 7.5 ns and the flush
  outputs at 10.0 ns, followed ``top_t12k`` and ``top_t12m``.
- The partitions' budgeted inputs driven by top registers are bounded to their
  budgets, less 0.3 ns, in the top's repair and ECO (``flow/sabine_corr/budgets.tcl``).

Before and after
----------------

======================================  ===============  ===========
Figure                                  Release 1.1      ``top_t12m``
======================================  ===============  ===========
global route on the track grid          2,073 edges      none short
                                        short
routed wire off the tracks              50.1%            2.5%
port groups over budget                 20 of 36         1 of 36
worst lane register from the mean       0.62 ns          0.10 ns
setup slack, sign-off                   0.615 ns         0.422 ns
inserted repeaters                      11,770           12,236
======================================  ===============  ===========

The repeaters rose with the lower density, the lane buffers and hold cells
that the later partition clocks need (329), and the budget bounds. The trials'
power and clock latency were not read. The figures of the release layout are in
``runs/release_1_2.rst``.

Not checked on the trials: sign-off's other checks, the ECO's effect on budgets
(the flat check ran on the ECO's database), and the partition's own sign-off
beyond its ``slack`` check on the new budgets (setup 0.364 ns, hold 0.088 ns).
