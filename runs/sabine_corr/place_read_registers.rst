Port 1 read registers and the floorplan as built
================================================

The floorplan of ``place_pin_strip_mouths.rst`` routed with 172 tracks, but
188 pins broke their slew limit after placement, 128 of them at the SRAMs'
``dout1`` pins:

::

   u_bank7.u_sram/dout1[16]                0.03    0.19   -0.17 (VIOLATED)
   u_bank6.u_sram/dout1[17]                0.03    0.19   -0.16 (VIOLATED)

``dout1`` drives at most 0.028 pF. Global placement had put port 1's read
registers in the band, next to the add and the drain return that they feed, so
``dout1`` ran round the SRAM to them. Row B had no choice: its south strip
was 15.4 um, too narrow to keep rows. We took 6.9 um from the link strip
(minimum 139.1 um, 144.0 um as placed) to give the south strip 22.3 um, and
fenced each bank's 32 read flops in a 430 x 10 um box beside the far edge,
under ``dout1`` (``flow/sabine_corr/regions.tcl``).

===============================  ========  ==========  =======  ============
Run                              Overflow  dout1 slew  WNS, ns  Slew misses
===============================  ========  ==========  =======  ============
south strip 15.4 um, no fences   172       128         +0.89    188
south strip 22.3 um, fences      392       0           +0.18    32
as built (``make top-grt``)      93        0           +0.26    37
===============================  ========  ==========  =======  ============

The as-built run is ``make top-place top-grt`` at 3b0b8e7 with the synthesized
RTL of 70d00cc and the partition's routed views. Global route:

::

   met1            448878        116819           26.02%             1 /  0 / 12
   met2            396734         89285           22.51%             0 /  3 / 55
   met3            245086         86455           35.28%             1 /  0 / 19
   met4            200779         18700            9.31%             0 /  1 /  7
   met5            114153          3105            2.72%             0 /  0 /  0
   Total          1405630        314364           22.36%             2 /  4 / 93
   [INFO GRT-0018] Total wirelength: 2648210 um

All 79 edges over the adjusted capacity still have free tracks. They are in
the spine just under the pin strip and in the link strip at the west gap's
north mouth (map: ``build/sabine_corr/reports/congestion.png``, layout:
``doc/images/sabine_corr_placed.png``).

After detailed placement (ideal clocks, slow corner): WNS +0.261 ns on the
one-cycle add path from ``gen_bank[0].u_pipe.read1`` round the SRAM to
``u_bank0`` ``din0``, TNS 0, worst hold +0.046 ns. The design has 22,917
standard cells besides 23,358 taps (12,320 synthesized, 10,743 repair
buffers and inverters), 233,000 um2, and 70% of the core with the macros.
Floorplan and placement take 14 s and the global route 2 s on 4 threads.

Eleven of the 37 slew misses are partition outputs, ``fl_zone[5]`` and
``fl_final`` at 0.51 to 0.52 ns against 0.5 ns. The partition view gives
these pins 0.46 to 0.49 ns with no load at all, because each drives 0.06 pF
inside the partition from a small cell. The rest are repair buffers on long
wires, which the clock tree stage repairs again.

Not run: clock tree, global route after the clock tree, detailed route. The
figures rest on the partition's routed views and on the SRAM's typical-only
view, so they are estimates.
