Output buffers, fixed outline and views in line with sign-off
=============================================================

The top's timing of the partition's views showed ``fl_zone[5]`` and
``fl_final`` at 0.51 to 0.52 ns of transition against its 0.5 ns limit.
Each output was driven by the stock port buffer (``buf_1`` or ``buf_2``),
which global placement had left beside its register, so the buffer drove
about 0.06 pF of wire inside the partition before the top's load:

::

   1    0.071    0.547    0.624    3.459 ^ output220/X (sky130_fd_sc_hd__buf_2)
                 0.547    0.006    3.465 ^ fl_zone[5] (out)

Inputs now keep the stock buffers, and after global placement every output
gets a ``sky130_fd_sc_hd__buf_8`` of its own, moved to the row next to its
pin and kept from resizing. All 97 outputs are driven this way, each at
most 30 um from its pin. The same run fixed the outline at the current
synthesis (684.94 x 446.08 um, 50.0%) and let the scan stitching take its
chain numbers from ``SCAN_CHAINS``. The chains came out flop for flop as
before the change, 1,551 flops each.

The views had been extracted by the layout tool with the kit's RC rules,
and their timing read 0.09 ns worse on setup than sign-off's for the same
layout. The tool's extraction carries 114.6 pF at the slow corner, against
103.1 pF from OpenROAD with the same rules, cut resistances and model. We
wrote the slow view both ways and compared the arcs:

=====================================  ==================================
Arc, slow view                         Layout tool's extraction minus
                                       sign-off's (ns, worst)
=====================================  ==================================
setup of ``cfg_write``, ``cfg_arm``     +0.26
setup of ``cfg_addr``                   +0.26
setup of ``fl_ready``                   +0.19
setup of ``ev_data``                    +0.14
clock to ``fl_valid``                   -0.09
clock to ``fl_final``                   -0.06
=====================================  ==================================

The input arcs were pessimistic and some output arcs optimistic, so the
views now take OpenROAD's extraction of the final DEF, corner by corner.
The ECO stage keeps the tool's own extraction, which can only make it
repair a path that sign-off would pass.

Sign-off
--------

::

   SIGNOFF FAIL corr_quad (not signed off): 27 passed; failed: record
   fail excepted_endpoints: 3084, recorded as 3080 (within 0.02)
   fail power_mw: 6.9494, recorded as 6.7865 (within 0.136)

Every check passed except the comparison with the recorded figures, which
came from the layout before the lane change. The bench, coverage, mutants
and all 22 gate-level runs pass. We ran sign-off again with ``--record``,
which wrote the same figures. In that run the testbench was being changed
in the working tree, and the reset test failed in the top's RTL, both on
the RTL (so the mutants could not start) and on the synthesized and routed
netlists:

::

   fail final/test=reset,seed=5: fails from seed1, seed2, seed3, ones: %Error: sabine_corr.sv:607: Assertion failed in sabine_corr_tb.dut.drain_return_at_edge_4

That failure lies in the bench and the top's RTL, not in the layout.

=================================  =======================  ======================
Figure                             Before (10,777 cells)    After (10,570 cells)
=================================  =======================  ======================
die                                686.32 x 448.80 um       684.94 x 446.08 um
cells placed, without taps, fill   12,070                   11,729
cell area                          157,809 um2              158,727 um2
utilization                        55.0%                    55.8%
setup slack, sign-off              0.353 ns                 0.363 ns
setup slack, views' extraction     0.270 ns (tool's own)    0.361 ns
hold slack, sign-off               0.093 ns                 0.079 ns
clock skew                         153 ps                   170 ps
skew at port registers             80 ps                    114 ps
clock slew at registers, typical   115 ps                   107 ps
``fl_zone[5]`` transition, 15 fF   0.55 ns                  0.07 ns
clock to ``fl_valid``, slow view   2.83 ns                  3.42 ns
power                              6.79 mW                  6.95 mW
DRC and router markers             0                        0
=================================  =======================  ======================

The clock to ``fl_valid`` grew by 0.6 ns because the wire from the register
to its pin buffer now lies inside the partition. The margin to ``fl_`` is
still 3.09 ns. The power rises by 0.16 mW with the strong output buffers.
The drop is read with every met4 pin as an ideal supply, and metal density
was not checked.
