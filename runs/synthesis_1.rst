First synthesis and the choice of TAPS
======================================

Both levels were synthesized at ss_100C_1v60 with a 12.8 ns clock, the
sky130hd technology LEF for wire estimates, and ``TAPS`` = 32. The
partition was run once flat and once with its units kept, the top with the
partitions as black boxes and the SRAM Liberty read last.

Partition ``corr_quad`` (units kept, 9,621 cells, 122,067 um2):

===================  =======  ==========  =====
Unit                 Cells    Area um2    Flops
===================  =======  ==========  =====
accumulator          3,300    37,705      768
zone table           2,019    29,938      922
flush sender         1,092    14,587      452
code store             820    15,183      511
window extractors    1,031     9,361       74
ingress, two lanes     411     4,518      116
issue                  447     3,764       73
pipeline               309     4,174      140
config                  84     1,149       32
clock gates             83     1,558        -
===================  =======  ==========  =====

Top ``sabine_corr``, own logic (units kept, 12,495 cells; flat 13,491
cells including the 8 SRAMs, about 139,000 um2 of logic):

========================  =======  ==========  =====
Unit                      Cells    Area um2    Flops
========================  =======  ==========  =====
bank pipelines, 8         4,554    52,779      1,496
bank arbiters, 8          1,146    10,078        184
link entries, 4             460     6,613        224
sequencer                 1,654    15,579        328
peak tracker              1,432    14,391        327
readout FIFO, 8 entries   1,448    18,301        530
pin skid buffer             344     4,541        134
return register             406     4,075         81
cfg arbiter                 485     6,077        215
registers                   478     5,613        142
========================  =======  ==========  =====

The plan asked for about 15,000 cells per partition and 13,000 of the top's
own. Flops dominate the partition (3,088 of them, 57% of its area), and
they follow from the zone table, code store, slots and staging register,
none of which ``TAPS`` can grow past 32. ``TAPS`` is allowed from 24 to 32,
and 32 comes nearest the planned sizes, so it stays at 32. Smaller values
would take the partition further from the plan (the slots, staging register
and accumulator scale with ``TAPS``, about 40% of the partition's cells).

The flow adds scan flops, taps, the clock tree and repair buffers. After
routing the partition holds 12,070 cells (15,958 instances with taps) and
the top placed 26,259 standard cells of its own with 13,015 repair buffers
(first top placement, before the bus changes of the routing runs), so the block as placed is about 74,500 cells, against
the requirement's 73,000.

Figures from synthesis are estimates: they rest on the library's wire model
and, for the top, on the SRAM's typical-only view.
