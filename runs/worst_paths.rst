Worst paths at sign-off
=======================

Both levels of release 1.2 were signed off by ``make signoff`` with
``--record`` at commit ``6d9f23c``, the partition in the run ``quad_record_6``
and the top in ``top_record_6`` (``runs/runs.csv``). This record gives, for
each level and mode, the three worst setup paths at ss_100C_1v60 and the worst
hold path at ff_n40C_1v95, on the final netlists and parasitics of those runs,
and what limits each.

Both levels were laid out anew for release 1.2, the partition on its new
budgets. Their worst slacks moved as follows (sign-off's ``report.json`` of
each run, in ns):

===========  =====  =====  ============  ================  ================
Level        Mode   Check  Corner        ``*_record_2``    ``*_record_6``
===========  =====  =====  ============  ================  ================
sabine_corr  func   setup  ss_100C_1v60  0.615             0.519
sabine_corr  func   hold   ff_n40C_1v95  0.132             0.129
sabine_corr  shift  setup  ss_100C_1v60  10.433            11.606
corr_quad    func   setup  ss_100C_1v60  1.189             0.418
corr_quad    func   hold   ff_n40C_1v95  0.098             0.098
corr_quad    shift  setup  ss_100C_1v60  10.547            7.668
===========  =====  =====  ============  ================  ================

``scripts/worst_paths.py`` runs ``scripts/worst_paths.tcl`` in OpenSTA once for
each mode and corner, on four threads. The session reads the run's
``layout/final.v`` and ``parasitics/<corner>.spef``, the kit's Liberty for the
corner, the SRAM's typical Liberty and, at the top, the partition's views that
``signoff/sabine_corr.toml`` names. The mode's SDC brings the derates, and the
clocks are propagated. The script fails when a worst slack differs from the
run's ``report.json`` by more than 5 ps. It passed on both runs, with every
worst slack equal to the report's. The commands, from the repository root:

::

   python3 scripts/worst_paths.py --run build/signoff/sabine_corr --config signoff/sabine_corr.toml \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib' \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib' \
     --work build/analysis/worst_paths --output build/analysis/worst_paths/sabine_corr.rst --run-name top_record_6
   python3 scripts/worst_paths.py --run build/signoff/corr_quad --config signoff/corr_quad.toml \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib' \
     --work build/analysis/worst_paths --output build/analysis/worst_paths/corr_quad.rst --run-name quad_record_6

The two level sections below are the script's output as it wrote them. Each is
followed by our notes. In an excerpt each line gives the time after a stage and
the delay of the stage with the wire into it. Runs of buffers and inverters, and
runs of full adders, are folded into one line, and a path that shares its first
stages with one shown before starts where the two part.

sabine_corr (top_record_6)
--------------------------

Timed by ``scripts/worst_paths.py`` from the final netlist and parasitics of the sign-off run in
``build/signoff/sabine_corr``, with OpenSTA, one session for each mode and corner. Times are in ns
from the clock edge at the clock pin, so the launch line gives the clock latency.

=====  =====  ============  =========  ================  ==============
Mode   Check  Corner        Timed, ns  Run's report, ns  Difference, ps
=====  =====  ============  =========  ================  ==============
func   setup  ss_100C_1v60  0.519      0.519             0.0
func   hold   ff_n40C_1v95  0.129      0.129             0.0
shift  setup  ss_100C_1v60  11.606     11.606            0.0
shift  hold   ff_n40C_1v95  0.129      0.129             0.0
=====  =====  ============  =========  ================  ==============

=====  =====  =========  ===========  =============================  =======================================================  ==========================================================
Mode   Check  Slack, ns  Arrival, ns  Startpoint                     Endpoint                                                 Seen on the path
=====  =====  =========  ===========  =============================  =======================================================  ==========================================================
func   setup  0.519      16.060       gen_bank[0].u_pipe.read1[16]   u_bank0.u_sram/din0[21]                                  SRAM input din0[21]; carry chain of 10 fa_2, 7.80 ns
func   setup  0.536      16.043       gen_bank[0].u_pipe.read1[16]   u_bank0.u_sram/din0[19]                                  SRAM input din0[19]; carry chain of 10 fa_2, 7.80 ns
func   setup  0.546      16.034       gen_bank[0].u_pipe.read1[16]   u_bank0.u_sram/din0[23]                                  SRAM input din0[23]; carry chain of 10 fa_2, 7.80 ns
func   hold   0.129      1.617        gen_bank[4].u_pipe.clear_done  gen_bank[0].u_pipe.add_sums[6]$_DFF_P_/SCD               scan hop into SCD; capture clock 0.17 ns later than launch
shift  setup  11.606     8.727        rst_n                          gen_bank[3].u_arbiter.word_valid$_DFFE_PP0P_/RESET_B     bound of 20.0 ns from rst_n; 26 repeaters, 8.30 ns
shift  setup  11.617     8.728        rst_n                          gen_bank[3].u_arbiter.word_index[3]$_DFFE_PP0P_/RESET_B  bound of 20.0 ns from rst_n; 26 repeaters, 8.30 ns
shift  setup  11.617     8.728        rst_n                          gen_bank[3].u_arbiter.word_index[2]$_DFFE_PP0P_/RESET_B  bound of 20.0 ns from rst_n; 26 repeaters, 8.30 ns
shift  hold   0.129      1.617        gen_bank[4].u_pipe.clear_done  gen_bank[0].u_pipe.add_sums[6]$_DFF_P_/SCD               scan hop into SCD; capture clock 0.17 ns later than launch
=====  =====  =========  ===========  =============================  =======================================================  ==========================================================

8 of these 8 paths also stand in the run's own path reports with the same slack to 1 ps.

func setup 1, ss_100C_1v60, group clk, gen_bank[0].u_pipe.read1[16]$_DFF_P_ to u_bank0.u_sram/din0[21]:

::

      4.461          launch clock at gen_bank[0].u_pipe.read1[16]$_DFF_P_/CLK
      5.205  +0.744  gen_bank[0].u_pipe.read1[16]$_DFF_P_/Q (sdfxtp_2)
      5.648  +0.443  2 repeaters, rebuffer4144 to rebuffer4145
      5.835  +0.187  _10563_/Y (nand2_4)
      5.909  +0.074  rebuffer13283/Y (inv_2)
     13.709  +7.800  10 x fa_2, _10568_/COUT to _10577_/COUT
     14.021  +0.312  _10578_/X (xor2_2)
     14.365  +0.344  _10580_/X (and3_1)
     14.643  +0.278  _10582_/X (and2_4)
     14.753  +0.110  _10584_/Y (nand2_2)
     14.839  +0.086  _10585_/Y (nor2_2)
     15.392  +0.553  _10586_/X (or2_4)
     15.703  +0.311  _10599_/Y (o21ai_0)
     16.058  +0.355  rebuffer11277/X (clkbuf_2)
     16.060  +0.002  wire to u_bank0.u_sram/din0[21]
     16.060          data arrival at u_bank0.u_sram/din0[21]
     16.761          capture clock at u_bank0.u_sram/clk0 (clk (rise edge))
             -0.380  clock uncertainty
             +0.302  clock reconvergence pessimism
             -0.103  library setup time
     16.580          data required
      0.519          slack

func setup 2, ss_100C_1v60, group clk, gen_bank[0].u_pipe.read1[16]$_DFF_P_ to u_bank0.u_sram/din0[19]:

::

     15.392          as func setup 1 up to _10586_/X
     15.685  +0.293  _10595_/Y (o21ai_0)
     16.042  +0.357  rebuffer12152/X (clkbuf_2)
     16.043  +0.001  wire to u_bank0.u_sram/din0[19]
     16.043          data arrival at u_bank0.u_sram/din0[19]
     16.761          capture clock at u_bank0.u_sram/clk0 (clk (rise edge))
             -0.380  clock uncertainty
             +0.302  clock reconvergence pessimism
             -0.103  library setup time
     16.580          data required
      0.536          slack

func setup 3, ss_100C_1v60, group clk, gen_bank[0].u_pipe.read1[16]$_DFF_P_ to u_bank0.u_sram/din0[23]:

::

     15.392          as func setup 1 up to _10586_/X
     15.683  +0.291  _10603_/Y (o21ai_0)
     16.033  +0.350  rebuffer11279/X (clkbuf_2)
     16.034  +0.001  wire to u_bank0.u_sram/din0[23]
     16.034          data arrival at u_bank0.u_sram/din0[23]
     16.761          capture clock at u_bank0.u_sram/clk0 (clk (rise edge))
             -0.380  clock uncertainty
             +0.302  clock reconvergence pessimism
             -0.103  library setup time
     16.580          data required
      0.546          slack

func hold 1, ff_n40C_1v95, group clk, gen_bank[4].u_pipe.clear_done$_DFF_PP0_ to gen_bank[0].u_pipe.add_sums[6]$_DFF_P_/SCD:

::

      1.404          launch clock at gen_bank[4].u_pipe.clear_done$_DFF_PP0_/CLK
      1.616  +0.212  gen_bank[4].u_pipe.clear_done$_DFF_PP0_/Q (sdfrtp_1)
      1.617  +0.001  wire to gen_bank[0].u_pipe.add_sums[6]$_DFF_P_/SCD
      1.617          data arrival at gen_bank[0].u_pipe.add_sums[6]$_DFF_P_/SCD
      1.574          capture clock at gen_bank[0].u_pipe.add_sums[6]$_DFF_P_/CLK (clk (rise edge))
             +0.050  clock uncertainty
             -0.073  clock reconvergence pessimism
             -0.063  library hold time
      1.488          data required
      0.129          slack

shift setup 1, ss_100C_1v60, group path delay, rst_n to gen_bank[3].u_arbiter.word_valid$_DFFE_PP0P_/RESET_B:

::

      0.000          input delay at rst_n
      0.030  +0.030  rst_n (in)
      0.316  +0.286  input466/X (buf_1)
      0.715  +0.399  _10024_/X (mux2_4)
      8.725  +8.010  25 repeaters, rebuffer11500 to rebuffer11493
      8.727  +0.002  wire to gen_bank[3].u_arbiter.word_valid$_DFFE_PP0P_/RESET_B
      8.727          data arrival at gen_bank[3].u_arbiter.word_valid$_DFFE_PP0P_/RESET_B
            +20.000  max_delay
             +0.333  library recovery time
     20.333          data required
     11.606          slack

shift setup 2, ss_100C_1v60, group path delay, rst_n to gen_bank[3].u_arbiter.word_index[3]$_DFFE_PP0P_/RESET_B:

::

      8.725          as shift setup 1 up to rebuffer11493/X
      8.728  +0.003  wire to gen_bank[3].u_arbiter.word_index[3]$_DFFE_PP0P_/RESET_B
      8.728          data arrival at gen_bank[3].u_arbiter.word_index[3]$_DFFE_PP0P_/RESET_B
            +20.000  max_delay
             +0.344  library recovery time
     20.344          data required
     11.617          slack

shift setup 3, ss_100C_1v60, group path delay, rst_n to gen_bank[3].u_arbiter.word_index[2]$_DFFE_PP0P_/RESET_B:

::

      8.725          as shift setup 1 up to rebuffer11493/X
      8.728  +0.003  wire to gen_bank[3].u_arbiter.word_index[2]$_DFFE_PP0P_/RESET_B
      8.728          data arrival at gen_bank[3].u_arbiter.word_index[2]$_DFFE_PP0P_/RESET_B
            +20.000  max_delay
             +0.344  library recovery time
     20.344          data required
     11.617          slack

shift hold 1, ff_n40C_1v95: the path of func hold 1.

What limits the top's paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The worst setup path is the flush add of bank 0: port 1's read register,
  the ten-stage carry chain of the 32-bit add and the SRAM's ``din0``, with
  the SRAM timed on its typical-only view, so its slack is an estimate.
  Release 1.1's worst path, ``ro_ready`` into the readout skid buffer, no
  longer leads.
- The worst hold path is a scan hop between two bank pipelines, whose
  capture clock comes 0.17 ns after the launch.
- In shift mode ``rst_n`` reaches every register through the bypass and the
  reset tree, bounded to 20 ns.

corr_quad (quad_record_6)
-------------------------

Timed by ``scripts/worst_paths.py`` from the final netlist and parasitics of the sign-off run in
``build/signoff/corr_quad``, with OpenSTA, one session for each mode and corner. Times are in ns
from the clock edge at the clock pin, so the launch line gives the clock latency.

=====  =====  ============  =========  ================  ==============
Mode   Check  Corner        Timed, ns  Run's report, ns  Difference, ps
=====  =====  ============  =========  ================  ==============
func   setup  ss_100C_1v60  0.418      0.418             0.0
func   hold   ff_n40C_1v95  0.098      0.098             0.0
shift  setup  ss_100C_1v60  7.668      7.668             0.0
shift  hold   ff_n40C_1v95  0.098      0.098             0.0
=====  =====  ============  =========  ================  ==============

=====  =====  =========  ===========  ================================  =====================================================  =================================================
Mode   Check  Slack, ns  Arrival, ns  Startpoint                        Endpoint                                               Seen on the path
=====  =====  =========  ===========  ================================  =====================================================  =================================================
func   setup  0.418      13.229       ev_valid[0]                       g_lane[0].u_ingress.head_word[23]$_DFFE_PP_/D          input budget at ev_valid[0]; 5 repeaters, 3.00 ns
func   setup  0.472      12.992       ev_valid[1]                       g_lane[1].u_ingress.zone_armed$_DFF_PN0_/D             input budget at ev_valid[1]; 6 repeaters, 3.04 ns
func   setup  0.473      13.219       u_pipeline.tag[4][0]              u_accumulator.g_slot[0].g_tap[14].sum[11]$_DFF_P_/D    carry chain of 5 fa_2, 3.91 ns
func   hold   0.098      0.799        cfg_wdata[8]                      u_code_store.g_word[5].chips[8]$_DFF_PN0_/D            input budget at cfg_wdata[8]
shift  setup  7.668      32.879       scan_in[1]                        u_zone_table.g_row[54].stored[0]$_DFF_PN0_/SCD         input budget at scan_in[1]; scan hop into SCD
shift  setup  7.873      32.856       scan_in[0]                        u_accumulator.g_slot[1].g_tap[28].sum[11]$_DFF_P_/SCD  input budget at scan_in[0]; scan hop into SCD
shift  setup  8.254      3.216        u_zone_table.g_row[34].stored[0]  scan_out[1]                                            output budget at scan_out[1]
shift  hold   0.098      0.799        cfg_wdata[8]                      u_code_store.g_word[5].chips[8]$_DFF_PN0_/D            input budget at cfg_wdata[8]
=====  =====  =========  ===========  ================================  =====================================================  =================================================

8 of these 8 paths also stand in the run's own path reports with the same slack to 1 ps.

func setup 1, ss_100C_1v60, group clk, ev_valid[0] to g_lane[0].u_ingress.head_word[23]$_DFFE_PP_/D:

::

      9.350          input delay at ev_valid[0]
      9.389  +0.039  ev_valid[0] (in)
      9.720  +0.331  input127/X (buf_4)
      9.891  +0.171  _08548_/Y (nand3_1)
     10.198  +0.307  _14859_/X (and2_4)
     11.145  +0.947  2 repeaters, hold1194 to _14860_
     11.505  +0.360  _14911_/X (a22o_1)
     13.229  +1.724  2 repeaters, hold1147 to hold1148
     13.229          data arrival at g_lane[0].u_ingress.head_word[23]$_DFFE_PP_/D
     14.447          capture clock at g_lane[0].u_ingress.head_word[23]$_DFFE_PP_/CLK (clk (rise edge))
             -0.380  clock uncertainty
             +0.000  clock reconvergence pessimism
             -0.421  library setup time
     13.646          data required
      0.418          slack

func setup 2, ss_100C_1v60, group clk, ev_valid[1] to g_lane[1].u_ingress.zone_armed$_DFF_PN0_/D:

::

      9.350          input delay at ev_valid[1]
      9.370  +0.020  ev_valid[1] (in)
     11.150  +1.780  3 repeaters, hold1121 to input128
     11.358  +0.208  _14166_/Y (nand3_1)
     11.874  +0.516  2 repeaters, _14167_ to rebuffer371
     12.243  +0.369  _15345_/X (a21o_1)
     12.991  +0.748  hold1090/X (clkdlybuf4s50_1)
     12.992  +0.001  wire to g_lane[1].u_ingress.zone_armed$_DFF_PN0_/D
     12.992          data arrival at g_lane[1].u_ingress.zone_armed$_DFF_PN0_/D
     14.478          capture clock at g_lane[1].u_ingress.zone_armed$_DFF_PN0_/CLK (clk (rise edge))
             -0.380  clock uncertainty
             +0.000  clock reconvergence pessimism
             -0.635  library setup time
     13.463          data required
      0.472          slack

func setup 3, ss_100C_1v60, group clk, u_pipeline.tag[4][0]$_DFF_PN0_ to u_accumulator.g_slot[0].g_tap[14].sum[11]$_DFF_P_/D:

::

      1.878          launch clock at u_pipeline.tag[4][0]$_DFF_PN0_/CLK
      2.634  +0.756  u_pipeline.tag[4][0]$_DFF_PN0_/Q (sdfrtp_1)
      2.746  +0.112  _08345_/Y (inv_2)
      3.126  +0.380  _08359_/Y (nand2b_1)
      4.402  +1.276  2 repeaters, _08360_ to rebuffer806
      4.775  +0.373  _11793_/Y (nand2_1)
      5.905  +1.130  _11796_/SUM (fa_1)
      6.306  +0.401  _11798_/X (and2_1)
     10.215  +3.909  5 x fa_2, _11801_/COUT to _11815_/COUT
     10.529  +0.314  _11820_/Y (o2bb2ai_1)
     12.064  +1.535  2 x fa_2, _11821_/COUT to _11824_/COUT
     12.971  +0.907  _11827_/COUT (fa_1)
     13.219  +0.248  _11830_/Y (xnor2_1)
     13.219          data arrival at u_accumulator.g_slot[0].g_tap[14].sum[11]$_DFF_P_/D
     14.448          capture clock at u_accumulator.g_slot[0].g_tap[14].sum[11]$_DFF_P_/CLK (clk (rise edge))
             -0.380  clock uncertainty
             +0.060  clock reconvergence pessimism
             -0.437  library setup time
     13.692          data required
      0.473          slack

func hold 1, ff_n40C_1v95, group clk, cfg_wdata[8] to u_code_store.g_word[5].chips[8]$_DFF_PN0_/D:

::

      0.619          input delay at cfg_wdata[8]
      0.642  +0.023  cfg_wdata[8] (in)
      0.789  +0.147  input76/X (buf_6)
      0.799  +0.010  wire to u_code_store.g_word[5].chips[8]$_DFF_PN0_/D
      0.799          data arrival at u_code_store.g_word[5].chips[8]$_DFF_PN0_/D
      0.721          capture clock at u_code_store.g_word[5].chips[8]$_DFF_PN0_/CLK (clk (rise edge))
             +0.050  clock uncertainty
             +0.000  clock reconvergence pessimism
             -0.070  library hold time
      0.701          data required
      0.098          slack

shift setup 1, ss_100C_1v60, group clk, scan_in[1] to u_zone_table.g_row[54].stored[0]$_DFF_PN0_/SCD:

::

     32.150          input delay at scan_in[1]
     32.301  +0.151  scan_in[1] (in)
     32.879  +0.578  hold1208/X (dlygate4sd2_1)
     32.879          data arrival at u_zone_table.g_row[54].stored[0]$_DFF_PN0_/SCD
     41.716          capture clock at u_zone_table.g_row[54].stored[0]$_DFF_PN0_/CLK (clk (rise edge))
             -0.380  clock uncertainty
             +0.000  clock reconvergence pessimism
             -0.789  library setup time
     40.547          data required
      7.668          slack

shift setup 2, ss_100C_1v60, group clk, scan_in[0] to u_accumulator.g_slot[1].g_tap[28].sum[11]$_DFF_P_/SCD:

::

     32.150          input delay at scan_in[0]
     32.326  +0.176  scan_in[0] (in)
     32.856  +0.530  hold1207/X (clkdlybuf4s25_1)
     32.856          data arrival at u_accumulator.g_slot[1].g_tap[28].sum[11]$_DFF_P_/SCD
     41.641          capture clock at u_accumulator.g_slot[1].g_tap[28].sum[11]$_DFF_P_/CLK (clk (rise edge))
             -0.380  clock uncertainty
             +0.000  clock reconvergence pessimism
             -0.532  library setup time
     40.729          data required
      7.873          slack

shift setup 3, ss_100C_1v60, group clk, u_zone_table.g_row[34].stored[0]$_DFF_PN0_ to scan_out[1]:

::

      1.848          launch clock at u_zone_table.g_row[34].stored[0]$_DFF_PN0_/CLK
      2.638  +0.790  u_zone_table.g_row[34].stored[0]$_DFF_PN0_/Q (sdfrtp_1)
      3.216  +0.578  2 repeaters, scan_out_buffer_1 to output946
      3.216          data arrival at scan_out[1]
     41.850          capture clock at u_zone_table.g_row[36].stored[10]$_DFF_PN0_/CLK (clk (rise edge))
             -0.380  clock uncertainty
             +0.000  clock reconvergence pessimism
            -30.000  output external delay
     11.470          data required
      8.254          slack

shift hold 1, ff_n40C_1v95: the path of func hold 1.

What limits the partition's paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The lanes now lead in function. Their budget rose from 5.8 to 7.5 ns, and
  with a minimum of -0.5 ns their inputs carry hold delay (five repeaters and
  3.00 ns on ``ev_valid[0]``), so ``ev_valid`` to the ingress registers keeps
  0.418 ns.
- The worst hold path is ``cfg_wdata`` into the code store, at its minimum
  budget of 0 ns.
- In shift mode the scan inputs lead, at their budget of 30.3 ns.
