First route of the top to GDS
=============================

The top was taken from placement to GDS with ``make top-final`` on the
partition's routed views and GDS (fixed outline 684.94 x 446.08 um, output
buffers at the pins). The stages added are the clock tree, global route,
detailed route, the ECO and the stream. Five things decided the flow.

Placement density
-----------------

The routed views move the partition's pins and timing, and with them the
placement of the top. With the old density of 0.50 the global route check of
the placed top left 3,530 tracks over capacity, most of it horizontal in the
link strip beside the east gap, and the add path of bank 6 missed by 1.6 ns:

::

   u_bank6.u_sram/din0[12] (sky130_sram_2kbyte_1rw1r_32x512_8)   12.317   13.915   -1.598 (VIOLATED)
   Total          1585397        380106           23.98%             8 /  5 / 3530

The placer is deterministic here, so we swept the density with the same
netlist and views. The overflow does not follow the density smoothly, but
every point from 0.40 to 0.45 routed with a few hundred tracks or less.

=======  ==============  ========  =======
Density  WNS placed, ns  Overflow  Wire, m
=======  ==============  ========  =======
0.55     -0.880          4,023     3.16
0.50     -1.598          3,530     3.17
0.45     +0.366          315       3.00
0.42     +0.564          82        2.97
0.40     +0.391          128       2.99
=======  ==============  ========  =======

We took 0.42.

SRAM clock pins
---------------

The tree builder gives macros a tree of their own. The first try took the
SRAM clock pins off the clock net for the tree and hung each on the leaf net
of the nearest register that the clock reaches without a clock gate. Those
registers lie 15 to 1,150 um from the pins, since the bank pipelines behind
the SRAMs are gated, and the long leaf wires broke the slew limit:

::

   u_bank4.u_sram/clk1                     0.50    1.26   -0.76 (VIOLATED)
   u_bank4.u_sram/clk0                     0.50    1.25   -0.75 (VIOLATED)

Each SRAM clock pin now gets a ``clkbuf_4`` of its own, 8 um outside the
SRAM's edge, before the tree is built (``flow/sabine_corr/pre_cts.tcl``). The
tree builder counts the buffer's input as one more register sink. At
ss_100C_1v60 on the final layout the SRAM clock pins see 5.32 to 5.67 ns of
latency and the top's 3,596 flops 5.20 to 5.68 ns (mean 5.45 ns).

Global route
------------

With the usual fifth of every lower layer kept back, global route ended 158
tracks over the reduced capacity, 125 of them on met3, though no gcell edge
was short of real tracks. met3 carries most of the east-west wires of the
strips and has pins only at the SRAM edges, so we keep a tenth of it. The
same database then ended 9 tracks over, and the final run 49 on 45 gcell
edges, most of them in the pin strip and in the east partition channel,
where the register port comes down, each with free tracks beside it. Lower reserves on met1, met2 and met4 moved the figure between
4 and 34 without reaching zero, so we stopped there. The stage fails if any
edge is short of real tracks.

Scan enable slew
----------------

A partial sign-off run on the first routed layout failed on slew at 593 pins,
466 of them ``SCE`` pins on the ``scan_en`` tree:

::

   fail slew/func/ss_100C_1v60: 593 pins over; worst max_cap18258/A 0.9948 ns (at most 0.5),
        gen_bank[2].u_pipe.read0[16]$_DFF_P_/SCE 0.9942 ns (at most 0.5)

``scan_en`` and ``test_mode`` are constant under the SDC's case analysis, so
repair left their nets alone, while sign-off still holds them to the slew
limit. Repair after the tree and in the ECO now runs with their case analysis
taken off, and the SDC is read again before timing repair. The ECO found 719
limit misses on the routed database (549 of them ``SCE``) and left none.

ECO extraction
--------------

The first whole sign-off still found 11 pins over the slew limit, by up to
14 ps, which the ECO had passed. A second with repair aimed 5% under the
limit found 6, the worst on a 530 um net in the band:

::

   fail slew/func/ss_100C_1v60: 6 pins over; worst rebuffer7196/A 0.5137 ns (at most 0.5)

The layout tool's own extraction read 0.13 pF of wire on that net and
sign-off's 0.16 pF, from the same RC rules. The ECO now starts from an
OpenROAD extraction of the routed DEF, made as sign-off makes it
(``flow/sabine_corr/extract.tcl``), and repairs slew 15% under the limit,
since the nets that it buffers are routed anew. Its setup slack then reads
0.710 ns, as sign-off's 0.711 ns. An OpenROAD extraction of the final DEF
gives a worst slew of 0.43 ns and no pin over the limit.

The same partial run also found one antenna violation, a met5 wire into
``u_quad0/cfg_valid`` (side area ratio 4,079 against 3,134.6), which the
router's own check had passed. OpenROAD's ``check_antennas`` finds none on
the final layout.

Result
------

Slack at ss_100C_1v60 (setup) and at both corners (hold). The ECO's figures
use the kit's maximum and minimum RC rules, as sign-off does.

==================  ========  ========  ==========  ============
Stage               WNS, ns   Hold, ns  Overflow    Limit misses
==================  ========  ========  ==========  ============
placement (ideal)   +0.748    +0.044    82 (check)
clock tree          +0.712    +0.102
global route        +0.562    +0.130    49
ECO, before         +0.710    +0.113                677
ECO, after          +0.656    +0.107                0
final report        +0.687    +0.126                0
==================  ========  ========  ==========  ============

The ECO's figures before repair come from the OpenROAD extraction and those
after it from the layout tool's, which reads less wire capacitance.

- Detailed route: no router violation, 2.50 m of signal wire (met1 975 mm,
  met2 510 mm, met3 700 mm, met4 260 mm, met5 57 mm) and 229,781 vias.
- 720 clock buffers (16 of them at the SRAM clock pins), 27,427 standard
  cells besides taps and fill, of which 14,436 are repair buffers and
  inverters, and 266,000 um2 of cell area.
- The whole flow from synthesis to GDS takes about 75 s on 8 threads, of which
  the tree takes 17 s, detailed routing 9 s and the ECO with its extractions
  about 30 s.

Timing rests on the partition's routed views and on the SRAM's typical-only
view with a 10% derate, so they are estimates. No metal fill was added.
