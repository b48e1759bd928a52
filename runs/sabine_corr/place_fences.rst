Register group fences
=====================

The placer had spread the top's register groups away from where the data flow
puts them: link entries in the band, the readout FIFO and return east of the
centre, ``u_cfg`` along the strip. We fenced each group in a region (link
entries under their partition, each bank pipeline along its SRAM's port 0
edge with port 1's read register along the far edge, the band's centre logic
in a box at the centre, the skid buffer in the spine, ``cfg_`` and the
register block at the strip's centre). The regions are made after the scan
swap, which makes each flop anew and would drop it from its group.

With the wide buses the fences were far worse than free placement:

::

   Total          1291533        795061           61.56%            28 / 16 / 165080
   [INFO GRT-0018] Total wirelength: 6665120 um

   without fences:
   Total          1291111        392516           30.40%            13 /  8 / 16514
   [INFO GRT-0018] Total wirelength: 3394258 um

The crossbar then carried 228 wires to every one of eight pipelines spread over
2.8 mm, more than the SRAMs' own pins, so clustering the pipelines at the
centre was shorter. Even a single fence (only the skid buffer, 134 flops)
raised the wire length by a quarter, because every fence keeps all other
cells out of its box and global placement spread the rest more widely.

With the narrow buses (70d00cc) we fenced the groups as the plan's table places
them, with and without the channel blockages:

==========================================  ========  =================  =======
Run (narrow buses)                          Overflow  Wire length, um    WNS, ns
==========================================  ========  =================  =======
no fences, channels blocked                 10,009    2,971,589          +0.99
plan's fences, channels open                11,003    3,408,587          +0.31
plan's fences, channels blocked             19,090    4,135,765          -0.75
plan's fences, outline 1,640 um             21,195    4,025,854          -1.73
==========================================  ========  =================  =======

The fenced runs cleared the link strip but put 14,000 tracks of overflow into
the band, which then held the centre logic and every crossing bus. We do not
fence the register groups. The one exception is port 1's read register (see
``place_read_registers.rst``), whose fence is small and holds it beside
``dout1``.

Runs: ``build/sabine_corr/fp2/s3b``, ``f_skid``, ``n3``, ``n4``, ``n8``.
