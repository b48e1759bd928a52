Worst paths at sign-off
=======================

Both levels of release 1.3 were signed off by ``make signoff`` with
``--record`` at commit ``46e50af``, the partition in the run
``quad_record_13`` and the top in ``top_record_13`` (``runs/runs.csv``). This record gives, for
each level and mode, the three worst setup paths at ss_100C_1v60 and the worst
hold path at ff_n40C_1v95, on the final netlists and parasitics of those runs,
and what limits each.

Release 1.3 laid out the top anew with its clock gates; the partition is
that of release 1.2. The worst slacks moved as follows (sign-off's
``report.json`` of each run, in ns):

===========  =====  =====  ============  ================  =================  =================
Level        Mode   Check  Corner        ``*_record_6``    ``*_record_12``    ``*_record_13``
===========  =====  =====  ============  ================  =================  =================
sabine_corr  func   setup  ss_100C_1v60  0.519             0.447              0.446
sabine_corr  func   hold   ff_n40C_1v95  0.129             0.104              0.118
sabine_corr  shift  setup  ss_100C_1v60  11.606            10.102             10.882
corr_quad    func   setup  ss_100C_1v60  0.418             0.418              0.418
corr_quad    func   hold   ff_n40C_1v95  0.098             0.098              0.098
corr_quad    shift  setup  ss_100C_1v60  7.668             7.668              7.668
===========  =====  =====  ============  ================  =================  =================

``scripts/worst_paths.py`` runs ``scripts/worst_paths.tcl`` in OpenSTA once for
each mode and corner, on four threads. The session reads the run's
``layout/final.v`` and ``parasitics/<corner>.spef``, the kit's Liberty for the
corner, the SRAM's typical Liberty and, at the top, the partition's views that
``signoff/sabine_corr.toml`` names. The mode's SDC brings the derates, and the
clocks are propagated. The script fails when a worst slack differs from the
run's ``report.json`` by more than 5 ps. It passed on both runs, with every
worst slack equal to the report's. Since release 1.3 it also lists the worst
setup at the enable of each group of clock gates. The commands, from the repository root:

::

   python3 scripts/worst_paths.py --run build/signoff/sabine_corr --config signoff/sabine_corr.toml \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib' \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib' \
     --work build/analysis/worst_paths --output build/analysis/worst_paths/sabine_corr.rst --run-name top_record_13
   python3 scripts/worst_paths.py --run build/signoff/corr_quad --config signoff/corr_quad.toml \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib' \
     --work build/analysis/worst_paths --output build/analysis/worst_paths/corr_quad.rst --run-name quad_record_13

The two level sections below are the script's output as it wrote them. Each is
followed by our notes. In an excerpt each line gives the time after a stage and
the delay of the stage with the wire into it. Runs of buffers and inverters, and
runs of full adders, are folded into one line, and a path that shares its first
stages with one shown before starts where the two part.

sabine_corr (top_record_13)
---------------------------

Timed by ``scripts/worst_paths.py`` from the final netlist and parasitics of the sign-off run in
``build/signoff/sabine_corr``, with OpenSTA, one session for each mode and corner. Times are in ns
from the clock edge at the clock pin, so the launch line gives the clock latency.

=====  =====  ============  =========  ================  ==============
Mode   Check  Corner        Timed, ns  Run's report, ns  Difference, ps
=====  =====  ============  =========  ================  ==============
func   setup  ss_100C_1v60  0.446      0.446             0.0
func   hold   ff_n40C_1v95  0.118      0.118             0.0
shift  setup  ss_100C_1v60  10.882     10.882            0.0
shift  hold   ff_n40C_1v95  0.118      0.118             0.0
=====  =====  ============  =========  ================  ==============

=====  =====  =========  ===========  ============================  =============================================  ==========================================================
Mode   Check  Slack, ns  Arrival, ns  Startpoint                    Endpoint                                       Seen on the path
=====  =====  =========  ===========  ============================  =============================================  ==========================================================
func   setup  0.446      16.110       gen_bank[0].u_pipe.read1[0]   u_bank0.u_sram/din0[6]                         SRAM input din0[6]; carry chain of 10 fa_2, 7.60 ns
func   setup  0.447      16.609       gen_bank[1].u_pipe.read1[16]  u_bank1.u_sram/din0[16]                        SRAM input din0[16]; carry chain of 10 fa_2, 7.50 ns
func   setup  0.455      16.101       gen_bank[0].u_pipe.read1[16]  u_bank0.u_sram/din0[29]                        SRAM input din0[29]; carry chain of 10 fa_2, 7.57 ns
func   hold   0.118      1.732        u_sequencer.arm_zone[2]       u_tracker.stage_quadrant[0]$_DFF_P_/SCD        scan hop into SCD; capture clock 0.24 ns later than launch
shift  setup  10.882     8.834        rst_n                         gen_bank[2].u_arbiter.u_word_gate.u_cell/GATE  bound of 20.0 ns from rst_n; 30 repeaters, 7.90 ns
shift  setup  11.148     8.569        rst_n                         gen_bank[6].u_arbiter.u_word_gate.u_cell/GATE  bound of 20.0 ns from rst_n; 29 repeaters, 7.61 ns
shift  setup  11.335     8.441        rst_n                         gen_bank[7].u_arbiter.u_word_gate.u_cell/GATE  bound of 20.0 ns from rst_n; 29 repeaters, 7.52 ns
shift  hold   0.118      1.732        u_sequencer.arm_zone[2]       u_tracker.stage_quadrant[0]$_DFF_P_/SCD        scan hop into SCD; capture clock 0.24 ns later than launch
=====  =====  =========  ===========  ============================  =============================================  ==========================================================

Worst setup at the enables of the clock gates, mode func, ss_100C_1v60:

=================================  =====  =========  ============================
Gates                              Count  Slack, ns  Startpoint of the worst path
=================================  =====  =========  ============================
gen_bank[*].u_arbiter.u_word_gate  8      2.145      u_reset_sync.second_stage
u_tracker.u_pair_gate              1      2.169      u_reset_sync.second_stage
u_tracker.u_stage_gate             1      2.459      u_reset_sync.second_stage
u_skid.u_spare_gate                1      2.646      ro_ready
u_registers.u_settings_gate        1      3.065      u_reset_sync.second_stage
gen_bank[*].u_pipe.u_clock_gate    8      3.958      u_sequencer.clear_start[7]
u_registers.u_frames_gate          1      5.247      u_reset_sync.second_stage
u_sequencer.gen_close[*].u_gate    8      5.453      u_reset_sync.second_stage
u_cfg.u_wdata_gate                 1      5.576      u_tracker.head_pointer[0]
u_tracker.u_best_gate              1      6.286      u_tracker.stage_value[1]
gen_link[*].u_link.u_gate          4      7.651      gen_link[3].u_link.fl_ready
u_tracker.u_entry_gate             1      7.703      u_tracker.releasing
u_tracker.u_move_gate              1      8.052      u_tracker.releasing
u_tracker.u_zone_gate              1      8.734      u_sequencer.drain_start
u_tracker.gen_result[*].u_gate     4      9.409      u_tracker.result_valid
=================================  =====  =========  ============================

Worst setup at the enables of the clock gates, mode shift, ss_100C_1v60:

=================================  =====  =========  ============================
Gates                              Count  Slack, ns  Startpoint of the worst path
=================================  =====  =========  ============================
gen_bank[*].u_arbiter.u_word_gate  8      10.882     rst_n
u_tracker.u_stage_gate             1      11.461     rst_n
u_tracker.u_pair_gate              1      11.761     rst_n
u_registers.u_settings_gate        1      12.101     rst_n
u_registers.u_frames_gate          1      14.285     rst_n
u_sequencer.gen_close[*].u_gate    8      14.545     rst_n
u_skid.u_spare_gate                1      29.846     ro_ready
gen_bank[*].u_pipe.u_clock_gate    8      31.158     u_sequencer.clear_start[7]
u_cfg.u_wdata_gate                 1      32.776     u_tracker.head_pointer[0]
u_tracker.u_best_gate              1      33.486     u_tracker.stage_value[1]
gen_link[*].u_link.u_gate          4      34.851     gen_link[3].u_link.fl_ready
u_tracker.u_entry_gate             1      34.903     u_tracker.releasing
u_tracker.u_move_gate              1      35.252     u_tracker.releasing
u_tracker.u_zone_gate              1      35.934     u_sequencer.drain_start
u_tracker.gen_result[*].u_gate     4      36.609     u_tracker.result_valid
=================================  =====  =========  ============================

8 of these 8 paths also stand in the run's own path reports with the same slack to 1 ps.

func setup 1, ss_100C_1v60, group clk, gen_bank[0].u_pipe.read1[0]$_DFF_P_ to u_bank0.u_sram/din0[6]:

::

      4.764          launch clock at gen_bank[0].u_pipe.read1[0]$_DFF_P_/CLK
      5.462  +0.698  gen_bank[0].u_pipe.read1[0]$_DFF_P_/Q (sdfxtp_2)
      5.966  +0.504  4 repeaters, rebuffer3665 to rebuffer17252
      6.048  +0.082  _09803_/Y (nand2_4)
      6.115  +0.067  rebuffer6018/Y (inv_2)
     13.713  +7.598  10 x fa_2, _09810_/COUT to _09819_/COUT
     13.996  +0.283  2 repeaters, rebuffer10526 to rebuffer10527
     14.246  +0.250  _09822_/Y (xnor2_4)
     14.362  +0.116  _09823_/Y (nor2_4)
     14.462  +0.100  _09824_/Y (nand2_2)
     14.536  +0.074  _09825_/Y (nor2_2)
     14.901  +0.365  _09827_/X (and3b_1)
     15.492  +0.591  _09828_/X (or2_4)
     15.945  +0.453  _09842_/Y (nand2b_2)
     16.109  +0.164  _09843_/Y (nand2_2)
     16.110  +0.001  wire to u_bank0.u_sram/din0[6]
     16.110          data arrival at u_bank0.u_sram/din0[6]
     16.850          capture clock at u_bank0.u_sram/clk0 (clk (rise edge))
             -0.380  clock uncertainty
             +0.190  clock reconvergence pessimism
             -0.103  library setup time
     16.557          data required
      0.446          slack

func setup 2, ss_100C_1v60, group clk, gen_bank[1].u_pipe.read1[16]$_DFF_P_ to u_bank1.u_sram/din0[16]:

::

      5.198          launch clock at gen_bank[1].u_pipe.read1[16]$_DFF_P_/CLK
      5.880  +0.682  gen_bank[1].u_pipe.read1[16]$_DFF_P_/Q (sdfxtp_2)
      6.545  +0.665  4 repeaters, rebuffer3896 to rebuffer3898
      6.635  +0.090  _09505_/Y (nand2_4)
      6.709  +0.074  rebuffer5992/Y (inv_2)
     14.211  +7.502  10 x fa_2, _09510_/COUT to _09522_/COUT
     14.786  +0.575  _09524_/X (o31a_4)
     14.955  +0.169  2 repeaters, rebuffer18066 to rebuffer18067
     15.100  +0.145  _09525_/Y (nor2_2)
     15.558  +0.458  _09529_/X (and3_4)
     16.068  +0.510  _09533_/X (and3b_4)
     16.433  +0.365  2 repeaters, _09559_ to rebuffer18113
     16.608  +0.175  _09543_/Y (nand2_2)
     16.609  +0.001  wire to u_bank1.u_sram/din0[16]
     16.609          data arrival at u_bank1.u_sram/din0[16]
     17.191          capture clock at u_bank1.u_sram/clk0 (clk (rise edge))
             -0.380  clock uncertainty
             +0.348  clock reconvergence pessimism
             -0.103  library setup time
     17.055          data required
      0.447          slack

func setup 3, ss_100C_1v60, group clk, gen_bank[0].u_pipe.read1[16]$_DFF_P_ to u_bank0.u_sram/din0[29]:

::

      4.793          launch clock at gen_bank[0].u_pipe.read1[16]$_DFF_P_/CLK
      5.524  +0.731  gen_bank[0].u_pipe.read1[16]$_DFF_P_/Q (sdfxtp_2)
      6.084  +0.560  4 repeaters, rebuffer3697 to rebuffer17256
      6.197  +0.113  _09863_/Y (nand2_8)
      6.273  +0.076  rebuffer11594/Y (inv_6)
     13.839  +7.566  10 x fa_2, _09870_/COUT to _09879_/COUT
     14.085  +0.246  2 repeaters, rebuffer13514 to rebuffer13515
     14.319  +0.234  _09880_/Y (xnor2_4)
     14.563  +0.244  _09881_/Y (nor2b_4)
     14.717  +0.154  _09882_/Y (nand2_4)
     14.985  +0.268  rebuffer18128/X (buf_2)
     15.260  +0.275  _09915_/X (xor2_1)
     15.434  +0.174  rebuffer11747/X (buf_1)
     15.947  +0.513  _09921_/X (or2_1)
     16.101  +0.154  _09922_/Y (nand2_2)
     16.101          data arrival at u_bank0.u_sram/din0[29]
     16.850          capture clock at u_bank0.u_sram/clk0 (clk (rise edge))
             -0.380  clock uncertainty
             +0.190  clock reconvergence pessimism
             -0.103  library setup time
     16.557          data required
      0.455          slack

func hold 1, ff_n40C_1v95, group clk, u_sequencer.arm_zone[2]$_DFFE_PP0P_ to u_tracker.stage_quadrant[0]$_DFF_P_/SCD:

::

      1.496          launch clock at u_sequencer.arm_zone[2]$_DFFE_PP0P_/CLK
      1.731  +0.235  u_sequencer.arm_zone[2]$_DFFE_PP0P_/Q (sdfrtp_2)
      1.732  +0.001  wire to u_tracker.stage_quadrant[0]$_DFF_P_/SCD
      1.732          data arrival at u_tracker.stage_quadrant[0]$_DFF_P_/SCD
      1.739          capture clock at u_tracker.stage_quadrant[0]$_DFF_P_/CLK (clk (rise edge))
             +0.050  clock uncertainty
             -0.108  clock reconvergence pessimism
             -0.067  library hold time
      1.614          data required
      0.118          slack

shift setup 1, ss_100C_1v60, group path delay, rst_n to gen_bank[2].u_arbiter.u_word_gate.u_cell/GATE:

::

      0.000          input delay at rst_n
      0.028  +0.028  rst_n (in)
      0.300  +0.272  input426/X (buf_2)
      1.035  +0.735  _09275_/X (mux2_1)
      8.667  +7.632  29 repeaters, load_slew14208 to rebuffer11298
      8.833  +0.166  _11208_/Y (nand3_2)
      8.834  +0.001  wire to gen_bank[2].u_arbiter.u_word_gate.u_cell/GATE
      8.834          data arrival at gen_bank[2].u_arbiter.u_word_gate.u_cell/GATE
            +20.000  max_delay
             -0.285  library setup time
     19.715          data required
     10.882          slack

shift setup 2, ss_100C_1v60, group path delay, rst_n to gen_bank[6].u_arbiter.u_word_gate.u_cell/GATE:

::

      8.377          as shift setup 1 up to rebuffer17968/Y
      8.569  +0.192  _11204_/Y (nand3_1)
      8.569          data arrival at gen_bank[6].u_arbiter.u_word_gate.u_cell/GATE
            +20.000  max_delay
             -0.282  library setup time
     19.718          data required
     11.148          slack

shift setup 3, ss_100C_1v60, group path delay, rst_n to gen_bank[7].u_arbiter.u_word_gate.u_cell/GATE:

::

      7.893          as shift setup 1 up to rebuffer17964/Y
      8.287  +0.394  2 repeaters, rebuffer17965 to rebuffer17969
      8.441  +0.154  _11218_/Y (nand3_1)
      8.441          data arrival at gen_bank[7].u_arbiter.u_word_gate.u_cell/GATE
            +20.000  max_delay
             -0.224  library setup time
     19.776          data required
     11.335          slack

shift hold 1, ff_n40C_1v95: the path of func hold 1.

What limits the top's paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The worst setup path is still the flush add of a bank: port 1's read
  register, the ten-stage carry chain of the 32-bit add and the SRAM's
  ``din0``, with the SRAM timed on its typical-only view, so its slack is an
  estimate. It lost 73 ps against release 1.2, mostly to the later launch
  clock of the read register (4.76 ns).
- The worst hold path is a scan hop between two of the top's registers into
  the scan data pin ``SCD`` of a tracker register, whose capture clock comes
  0.24 ns after the launch. ``top_record_12``'s worst, a bank pipeline's hop
  from ``memory_sums`` to ``add_sums`` (0.104 ns), has more than 0.118 ns here.
- In shift mode ``rst_n`` reaches every register through the bypass and the
  reset tree, bounded to 20 ns; the latest ends are the enables of the
  arbiters' word gates, 8.8 ns down the reset tree.
- The clock gates' enables: the worst is 2.145 ns, at the bank arbiters' word
  gates, from the reset synchroniser; every gate's enable starts from a
  register or a port, and the skid's spare gate from ``ro_ready`` has
  2.646 ns (review row 43).

corr_quad (quad_record_13)
--------------------------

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

Worst setup at the enables of the clock gates, mode func, ss_100C_1v60:

==============================  =====  =========  ============================
Gates                           Count  Slack, ns  Startpoint of the worst path
==============================  =====  =========  ============================
u_zone_table.g_row[*].u_gate    64     0.618      rst_n
u_code_store.g_word[*].u_gate   16     1.090      rst_n
u_accumulator.g_slot[*].u_gate  2      7.276      u_pipeline.tag[4][5]
u_flush.u_gate                  1      9.598      u_pipeline.tag[4][6]
==============================  =====  =========  ============================

Worst setup at the enables of the clock gates, mode shift, ss_100C_1v60:

==============================  =====  =========  ============================
Gates                           Count  Slack, ns  Startpoint of the worst path
==============================  =====  =========  ============================
u_zone_table.g_row[*].u_gate    64     9.343      rst_n
u_code_store.g_word[*].u_gate   16     10.004     rst_n
u_accumulator.g_slot[*].u_gate  2      34.476     u_pipeline.tag[4][5]
u_flush.u_gate                  1      36.798     u_pipeline.tag[4][6]
==============================  =====  =========  ============================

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
