First route of the partition
============================

This run took ``corr_quad`` from detailed placement to GDS for the first
time, with the stages added on commit 9297268: clock tree with the budgets read
again on the tree, global route with antenna repair, detailed route, fillers,
the ECO check, final reports, GDS and views. All stages together took about
20 s on 8 threads.

Clock tree
----------

The tree builder was bounded to 150 ps of skew, so that it does not spend
skew on slack. It built 318 buffers and inverters over 3,088 flops and the
83 clock gates.

::

   [INFO CTS-0901]  Latency 1732.4 - 1820.7 ps, skew 88.3 ps, largest slew at a register 164.7 ps, wire 63727 um
   [INFO RSZ-0051] Resized 775 instances: 735 up, 0 up match, 40 down, 0 VT
   [INFO RSZ-0032] Inserted 13 hold buffers.

Global route
------------

We judged the run here before detailed routing. Setup was met by 0.476 ns and
hold by 0.104 ns, with estimated wires. One gcell edge stayed over the
capacity left by the 20% layer adjustment, with free tracks under it, so we
went on without changing the placement density.

::

   met2             65772         27082           41.18%             0 /  1 /  5
   met3             44109         21395           48.50%             1 /  0 /  1
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-0012] Found 10 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.

Detailed route
--------------

The router ended with no marker after 8 iterations. It then found 40 antenna
violations despite the 30% margin at global route, and mended them with one
bridge on one net.

::

   [INFO DRT-0199]   Number of violations = 1108.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-9401] Inserted 1 jumpers over 1 nets, which are routed again, and 0 diodes.

ECO check
---------

The first ECO script extracted the routed wires but never read them back,
so timing ran without wires and read 1.261 ns of setup slack. It now writes
the extraction as SPEF and reads it. With wires it reads 0.446 ns of setup
and 0.083 ns of hold slack and no limit miss, so the ECO left the database
as routed.

Results
-------

=======================  ==============  ===============  =========
Stage                    Setup WNS (ns)  Worst hold (ns)  Cell area
=======================  ==============  ===============  =========
placement, ideal clocks  0.282           -0.319           149,692
clock tree, repaired     0.476           0.107
global route             0.476           0.104            156,318
routed, own extraction   0.446           0.083
sign-off                 0.486           0.090            156,324
=======================  ==============  ===============  =========

Cell areas are in um2 without taps and fillers. Sign-off found no router or
DRC marker, clean LVS and antennas, 131 ps of clock skew and 85 ps of skew at
the port registers. Power and static IR drop were not judged, because the
testbench that gives their activity did not run (see the sign-off record).
