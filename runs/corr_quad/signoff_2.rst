Sign-off after the lane change
==============================

The partition's RTL changed while the flow was being finished: the lanes no
longer take a word of an unarmed zone. Synthesis grew from 10,427 to 10,777
cells and from 3,088 to 3,100 flops, so the outline grew to 686.32 x
448.80 um, and every stage from the floorplan to the views ran again from
its content keys, in about a minute. We ran the whole sign-off on the
result with the scratch configuration of ``signoff_1.rst``.

::

   SIGNOFF FAIL corr_quad (not signed off): 26 passed; failed: gatesim
   fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: %Error: top_bank_pipe.sv:179: Assertion failed in sabine_corr_tb.dut.gen_bank[1].u_pipe.port1_single_owner

The testbench, coverage and mutants now pass. Every gate-level run still
stops at 7 ns, at the first clock edge. The testbench holds ``rst_n`` low
from time 0, so in a run that starts from random or all-one flop states the
top's reset synchronizer sees no falling edge and its output is not low yet
at that edge. The bank pipeline's assertion is then judged on random state.
That lies in the top's RTL and the testbench, not in the layout.

Global routing again ended with one gcell edge over the adjusted capacity,
with free tracks, and detailed routing again ended with no marker after
48 antenna violations were mended.

====================================  =====================  ====================
Figure                                Before (10,427 cells)  After (10,777 cells)
====================================  =====================  ====================
setup slack, placement, ideal clocks  0.282 ns               0.128 ns
setup slack, sign-off                 0.486 ns               0.353 ns
hold slack, sign-off                  0.090 ns               0.093 ns
clock skew                            131 ps                 153 ps
skew at port registers                85 ps                  80 ps
clock slew at registers, typical      109 ps                 115 ps
cells placed, without taps and fill   11,552                 12,070
cell area                             156,324 um2            157,809 um2
utilization                           55.5%                  55.0%
power                                 6.83 mW                6.79 mW
IR drop                               0.006%                 0.006%
checks passed                         23                     26
====================================  =====================  ====================

The drop is read with every met4 pin as an ideal supply. Metal density was
not checked.
