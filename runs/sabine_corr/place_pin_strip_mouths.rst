Pin strip rows, middle gap mouths and the skid buffer
=====================================================

After the outline grew to 1,680 um, 406 pins broke the 0.5 ns slew limit
against 24 before, 159 of them at partition lane inputs. The lanes' input
buffers stood as far as 270 um from their pins, at the ends of the pin strip.
The pin strip had only 18.1 um between the partitions and the core edge, and
rows in a strip that narrow are cut away around the macros, so no row was left
above the partitions. A pin strip of at least 22 um kept its rows and halved
the violations (184). It also cleared the pin strip overflow.

The overflow left (1,006 tracks) sat at the two mouths of the middle gap, in
the link strip and in the band, where the readout FIFO, the return register
and the sequencer crowded the wires that fan out of the gap. Soft blockages
over both mouths, 100 um wider than the gap on each side, moved that logic
aside (``mouths``, 618 tracks, WNS +1.09 ns).

The readout skid buffer then sat in the pin strip over ``u_quad1``, with its
horizontal wires to the pins over the spine. Opening the upper half of the
spine for it (``spine half``) gave 450 tracks. Fencing it in the upper half of
the spine, as the plan places it, gave 4,576, all vertical in the spine: a 40 um
channel holds about 104 vertical tracks, and the skid's input and output buses
both ran there. A pin strip of 30 um gave the skid room beside its pins:

========================  ========  ==========  ========  =======
Run                       Overflow  Horizontal  Vertical  WNS, ns
========================  ========  ==========  ========  =======
pin strip with rows       1,006     969         37        +0.94
mouths                    618       715         8         +1.09
spine half open           450       432         18        +0.78
skid fenced in the spine  4,576     918         2,972     +0.67
pin strip 30 um           172       184         2         +0.89
========================  ========  ==========  ========  =======

Overflow is the router's final count in tracks. Horizontal and vertical add up
the layers of its final table, which counts the same edges a little differently.

::

   pin strip 30 um   met3  276795  106610  38.52%   3 /  0 /  111
                     Total 1602394  356692  22.26%   7 /  1 /  186

Seeds 2 to 4 of global placement on the last floorplan gave 193 to 267 tracks
and WNS +0.05 to +1.09 ns. A pin strip of 36 or 40 um, a link strip of 166 um
or a blocked pin strip over the spine did not do better (112 to 2,571 tracks).

Runs and maps: ``build/sabine_corr/fp2/n15``, ``n16``, ``n17_100``, ``n18``,
``n18b``, ``n19``, ``n19s2`` to ``n19s4``, ``n20`` to ``n26``.
