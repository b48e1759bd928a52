Narrow buses, channel blockages and outline
===========================================

The RTL of 70d00cc narrows the buses that cross row A and run along the band:
one shared 32-bit ``cfg_wdata`` and an OR of the four ``cfg_rdata``, 24-bit
flush words from each link entry, and two 64-bit OR chains for the drain
return. On the first floorplan this RTL was worse than the old one (68,156
tracks, WNS -3.47 ns), because the placer now spread the pipelines to their
banks and filled the 60 um gaps. On the floorplan of
``place_gaps_strips.rst`` it gave 16,822 tracks and WNS -1.82 ns.

::

   first floorplan  Total  1298246  563033  43.37%  16 /  8 / 67535
   spread, strips   Total  1378420  385797  27.99%  13 /  7 / 15940

A trace of the nets that crossed the partition channels back to their
drivers showed the cause of the rest: global placement had put top logic,
such as 34 of the sequencer's zone close flags, in the channels and in the pin
strip, so those wires went up and down the 40 um channels. Soft blockages over
the three channels and the pin strip kept the logic out (``channels``).

The overflow left was horizontal in the link strip, beside the spine and over
the west gap. At that point the strip carries the shared ``cfg_`` bus, the four
``cfg_rdata`` buses to their OR at the spine, the flush word buses and row A's
read data to the gaps, and the flush requests to the eight arbiters, some 300
wires. With about 2.2 wires per micron of strip height (met1, met3 and met5
after reserve and the strip's own cells), the strip needs some 140 um, against
80 um in the outline of 1,600 um. We grew the outline and gave the height to
the link strip:

==============================  ========  ==========  ========  =======
Run                             Overflow  Horizontal  Vertical  WNS, ns
==============================  ========  ==========  ========  =======
spread, strips                  16,822    10,536      5,404     -1.82
channels                        10,009    7,903       717       +0.99
outline 1,640 um, strip 114 um  5,412     4,414       160       -0.10
outline 1,680 um, strip 154 um  812       767         45        +0.81
==============================  ========  ==========  ========  =======

Overflow is the router's final count in tracks. Horizontal and vertical add up
the layers of its final table, which counts the same edges a little differently.

::

   outline 1,680 um  met3  277385   99476  35.86%   2 /  0 /  516
                     Total 1591087  334588  21.03%   7 /  4 /  812

The outline of 1,680 um (80 um, or 5%, over the first) is kept, and every
remaining overflow edge at that size had free tracks. The run with
routability-driven global placement gave the same placement, since the placer
took its cell swelling back, so the setting stays off.

Open: the sequencer's 256 zone close flags and the arbiters sit in the link
strip near the partitions' flush pins. That is shorter than the band for the
flush requests, but it puts their outputs on the strip.

Runs and maps: ``build/sabine_corr/fp2/n0``, ``n1``, ``n2``, ``n7``, ``n12``
(``cmap.png`` in each).
