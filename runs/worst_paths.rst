Worst paths at sign-off
=======================

Both levels were signed off by ``make signoff`` at commit ``4f2724d``, the
partition in the run ``quad_signoff_8`` and the top in ``top_signoff_7``
(``runs/runs.csv``). This record gives, for each level and mode, the three worst
setup paths at ss_100C_1v60 and the worst hold path at ff_n40C_1v95, on the
final netlists and parasitics of those runs, and what limits each.

The release runs ``quad_release_1`` and ``top_release_1`` (commit
``14af7da``, ``runs/release_1.rst``) rebuilt the same layouts, and the script
run again on their folders wrote the same lines as below.

We timed the paths again with our own script, so that the same excerpt can be
made from the release's run folder. ``scripts/worst_paths.py`` runs
``scripts/worst_paths.tcl`` in OpenSTA once for each mode and corner, on four
threads. The session reads the run's ``layout/final.v`` and
``parasitics/<corner>.spef``, the kit's Liberty for the corner, the SRAM's
typical Liberty and, at the top, the partition's views that
``signoff/sabine_corr.toml`` names. The mode's SDC brings the derates (5% on
cells and nets, 10% on the SRAMs), and the clocks are propagated with on-chip
variation, recovery and removal checks and gated clock checks. The script fails
when a worst slack differs from the run's ``report.json`` by more than 5 ps.

Every worst slack equals the run's report to the picosecond, and all 16 paths
also stand in the runs' own path reports with the same slack. The commands,
from the repository root:

::

   python3 scripts/worst_paths.py --run build/signoff/sabine_corr --config signoff/sabine_corr.toml \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib' \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib' \
     --work build/analysis/worst_paths --output build/analysis/worst_paths/sabine_corr.rst --run-name top_signoff_7
   python3 scripts/worst_paths.py --run build/signoff/corr_quad --config signoff/corr_quad.toml \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib' \
     --work build/analysis/worst_paths --output build/analysis/worst_paths/corr_quad.rst --run-name quad_signoff_8

The two level sections below are the script's output as it wrote them. Each is
followed by our notes. In an excerpt each line gives the time after a stage and
the delay of the stage with the wire into it. Runs of buffers and inverters, and
runs of full adders, are folded into one line, and a path that shares its first
stages with one shown before starts where the two part.

sabine_corr (top_signoff_7)
---------------------------

Timed by ``scripts/worst_paths.py`` from the final netlist and parasitics of the sign-off run in
``build/signoff/sabine_corr``, with OpenSTA, one session for each mode and corner. Times are in ns
from the clock edge at the clock pin, so the launch line gives the clock latency.

=====  =====  ============  =========  ================  ==============
Mode   Check  Corner        Timed, ns  Run's report, ns  Difference, ps
=====  =====  ============  =========  ================  ==============
func   setup  ss_100C_1v60  0.638      0.638             0.0
func   hold   ff_n40C_1v95  0.131      0.131             0.0
shift  setup  ss_100C_1v60  11.581     11.581            0.0
shift  hold   ff_n40C_1v95  0.131      0.131             0.0
=====  =====  ============  =========  ================  ==============

=====  =====  =========  ===========  ===================================  ==============================================  ==========================================================
Mode   Check  Slack, ns  Arrival, ns  Startpoint                           Endpoint                                        Seen on the path
=====  =====  =========  ===========  ===================================  ==============================================  ==========================================================
func   setup  0.638      16.826       gen_bank[0].u_pipe.read1[16]         u_bank0.u_sram/din0[17]                         SRAM input din0[17]; carry chain of 10 fa_2, 7.51 ns
func   setup  0.639      16.824       gen_bank[0].u_pipe.read1[16]         u_bank0.u_sram/din0[18]                         SRAM input din0[18]; carry chain of 10 fa_2, 7.51 ns
func   setup  0.648      16.815       gen_bank[0].u_pipe.read1[16]         u_bank0.u_sram/din0[19]                         SRAM input din0[19]; carry chain of 10 fa_2, 7.51 ns
func   hold   0.131      2.077        gen_bank[6].u_pipe.request_sums[20]  gen_bank[2].u_pipe.add_sums[14]$_DFF_P_/SCD     scan hop into SCD; capture clock 0.21 ns later than launch
shift  setup  11.581     8.777        rst_n                                u_tracker.queue_done[1][3]$_DFFE_PP0P_/RESET_B  bound of 20.0 ns from rst_n; 25 repeaters, 8.40 ns
shift  setup  11.582     8.776        rst_n                                u_tracker.queue_done[1][2]$_DFFE_PP0P_/RESET_B  bound of 20.0 ns from rst_n; 25 repeaters, 8.40 ns
shift  setup  11.605     8.777        rst_n                                u_tracker.queue_done[0][3]$_DFFE_PP0P_/RESET_B  bound of 20.0 ns from rst_n; 25 repeaters, 8.40 ns
shift  hold   0.131      2.077        gen_bank[6].u_pipe.request_sums[20]  gen_bank[2].u_pipe.add_sums[14]$_DFF_P_/SCD     scan hop into SCD; capture clock 0.21 ns later than launch
=====  =====  =========  ===========  ===================================  ==============================================  ==========================================================

8 of these 8 paths also stand in the run's own path reports with the same slack to 1 ps.

func setup 1, ss_100C_1v60, group clk, gen_bank[0].u_pipe.read1[16]$_DFF_P_ to u_bank0.u_sram/din0[17]:

::

      5.618          launch clock at gen_bank[0].u_pipe.read1[16]$_DFF_P_/CLK
      6.357  +0.739  gen_bank[0].u_pipe.read1[16]$_DFF_P_/Q (sdfxtp_2)
      6.704  +0.347  2 repeaters, rebuffer3841 to rebuffer3843
      6.835  +0.131  _10291_/Y (nand2_4)
      6.905  +0.070  rebuffer10835/Y (inv_2)
     14.411  +7.506  10 x fa_2, _10298_/COUT to _10307_/COUT
     14.631  +0.220  _10309_/Y (o2bb2ai_2)
     14.790  +0.159  _10310_/Y (o21ai_1)
     14.988  +0.198  2 repeaters, rebuffer16011 to rebuffer16012
     15.131  +0.143  _10311_/Y (nor2_4)
     15.273  +0.142  _10313_/Y (nand2_2)
     16.301  +1.028  _10319_/X (or4_4)
     16.825  +0.524  _10326_/X (a21bo_2)
     16.826  +0.001  wire to u_bank0.u_sram/din0[17]
     16.826          data arrival at u_bank0.u_sram/din0[17]
     17.716          capture clock at u_bank0.u_sram/clk0 (clk (rise edge))
             -0.380  clock uncertainty
             +0.231  clock reconvergence pessimism
             -0.103  library setup time
     17.463          data required
      0.638          slack

func setup 2, ss_100C_1v60, group clk, gen_bank[0].u_pipe.read1[16]$_DFF_P_ to u_bank0.u_sram/din0[18]:

::

     16.301          as func setup 1 up to _10319_/X
     16.824  +0.523  _10327_/X (a21bo_2)
     16.824          data arrival at u_bank0.u_sram/din0[18]
     17.716          capture clock at u_bank0.u_sram/clk0 (clk (rise edge))
             -0.380  clock uncertainty
             +0.231  clock reconvergence pessimism
             -0.103  library setup time
     17.463          data required
      0.639          slack

func setup 3, ss_100C_1v60, group clk, gen_bank[0].u_pipe.read1[16]$_DFF_P_ to u_bank0.u_sram/din0[19]:

::

     16.301          as func setup 1 up to _10319_/X
     16.814  +0.513  _10328_/X (a21bo_2)
     16.815  +0.001  wire to u_bank0.u_sram/din0[19]
     16.815          data arrival at u_bank0.u_sram/din0[19]
     17.716          capture clock at u_bank0.u_sram/clk0 (clk (rise edge))
             -0.380  clock uncertainty
             +0.231  clock reconvergence pessimism
             -0.103  library setup time
     17.463          data required
      0.648          slack

func hold 1, ff_n40C_1v95, group clk, gen_bank[6].u_pipe.request_sums[20]$_DFF_P_ to gen_bank[2].u_pipe.add_sums[14]$_DFF_P_/SCD:

::

      1.870          launch clock at gen_bank[6].u_pipe.request_sums[20]$_DFF_P_/CLK
      2.077  +0.207  gen_bank[6].u_pipe.request_sums[20]$_DFF_P_/Q (sdfxtp_1)
      2.077          data arrival at gen_bank[2].u_pipe.add_sums[14]$_DFF_P_/SCD
      2.083          capture clock at gen_bank[2].u_pipe.add_sums[14]$_DFF_P_/CLK (clk (rise edge))
             +0.050  clock uncertainty
             -0.126  clock reconvergence pessimism
             -0.062  library hold time
      1.946          data required
      0.131          slack

shift setup 1, ss_100C_1v60, group path delay, rst_n to u_tracker.queue_done[1][3]$_DFFE_PP0P_/RESET_B:

::

      0.000          input delay at rst_n
      0.035  +0.035  rst_n (in)
      0.285  +0.250  input388/X (clkbuf_2)
      0.624  +0.339  _09636_/X (mux2_2)
      8.772  +8.148  24 repeaters, rebuffer10492 to rebuffer10383
      8.777  +0.005  wire to u_tracker.queue_done[1][3]$_DFFE_PP0P_/RESET_B
      8.777          data arrival at u_tracker.queue_done[1][3]$_DFFE_PP0P_/RESET_B
            +20.000  max_delay
             +0.357  library recovery time
     20.357          data required
     11.581          slack

shift setup 2, ss_100C_1v60, group path delay, rst_n to u_tracker.queue_done[1][2]$_DFFE_PP0P_/RESET_B:

::

      8.772          as shift setup 1 up to rebuffer10383/X
      8.776  +0.004  wire to u_tracker.queue_done[1][2]$_DFFE_PP0P_/RESET_B
      8.776          data arrival at u_tracker.queue_done[1][2]$_DFFE_PP0P_/RESET_B
            +20.000  max_delay
             +0.358  library recovery time
     20.358          data required
     11.582          slack

shift setup 3, ss_100C_1v60, group path delay, rst_n to u_tracker.queue_done[0][3]$_DFFE_PP0P_/RESET_B:

::

      8.772          as shift setup 1 up to rebuffer10383/X
      8.777  +0.005  wire to u_tracker.queue_done[0][3]$_DFFE_PP0P_/RESET_B
      8.777          data arrival at u_tracker.queue_done[0][3]$_DFFE_PP0P_/RESET_B
            +20.000  max_delay
             +0.382  library recovery time
     20.382          data required
     11.605          slack

shift hold 1, ff_n40C_1v95: the path of func hold 1.

What limits the top's paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``func`` setup. The three worst endpoints are three bits of bank 0's write
  data, all launched by port 1's read register ``read1[16]`` of bank 0. The
  flush add reads the old count through port 1 and writes the sum through port
  0, so the path starts beside the SRAM's far edge in the link strip (x 184,
  y 1,066 um), runs down the west side strip to the band (two inverter pairs,
  0.35 ns), through a ripple carry of ten ``fa_2`` (7.51 ns) and the saturation
  (2.42 ns, of which ``or4_4`` takes 1.03 ns), to ``din0`` on the SRAM's south
  edge. The long add chain is the limit: it takes two thirds of the 11.2 ns from
  the launch clock to ``din0``. The launch register also sits behind bank 0's
  clock gate and is clocked 0.70 ns after the SRAM's ``clk0``, of which
  pessimism removal gives 0.23 ns back.
- Hold, the same path in both modes. The flop ``request_sums[20]`` of bank 6's
  pipeline drives the scan input ``SCD`` of ``add_sums[14]`` of bank 2's, 10 um
  away in the band (y 514 um), with no cell between them. The kit's Liberty
  puts no condition on the ``SCD`` hold check, so ``func`` times it too. The
  two flops hang behind different bank clock gates, and the capture clock
  arrives 0.21 ns after the launch clock. Skew between gated branches against
  a hop with no delay is the limit. The slack is above the 0.1 ns margin that
  hold repair works to, and the hop has no delay cell.
- ``shift`` setup. The three worst paths are the reset's release into the
  peak tracker's ``queue_done`` flops, against the SDC's 20.0 ns maximum delay
  from ``rst_n`` (half the shift period). ``test_mode`` bypasses
  ``reset_sync``, so the pin reaches every flop through the bypass multiplexer
  (``_09636_``, in the pin strip at x 888 um) and the reset's buffer tree, here
  24 buffers and inverters (8.15 ns) to the east end of the link strip (x 2,875
  um). The bound is the limit, with 11.58 ns to spare. The worst clocked path
  in this mode, ``scan_in[5]`` into ``u_quad2``, has 15.65 ns.

Next in line in ``func`` mode, from a query with the same session set-up
(``report_checks -from``, ``-to`` and ``-through`` the macro pins), are the
top's side of the flush port budget, from ``u_quad3/fl_zone[0]`` through the
broadcast to the bank arbiters and the grant back to
``gen_link[3].u_link.fl_ready`` (0.758 ns), and the ``cfg_`` input budget,
from ``u_cfg.cfg_addr[0]`` into ``u_quad0`` (1.216 ns). The SRAM's half-cycle
read, ``dout1`` after the falling edge into ``read1``, has 4.248 ns (bank 5).

corr_quad (quad_signoff_8)
--------------------------

Timed by ``scripts/worst_paths.py`` from the final netlist and parasitics of the sign-off run in
``build/signoff/corr_quad``, with OpenSTA, one session for each mode and corner. Times are in ns
from the clock edge at the clock pin, so the launch line gives the clock latency.

=====  =====  ============  =========  ================  ==============
Mode   Check  Corner        Timed, ns  Run's report, ns  Difference, ps
=====  =====  ============  =========  ================  ==============
func   setup  ss_100C_1v60  1.189      1.189             0.0
func   hold   ff_n40C_1v95  0.098      0.098             0.0
shift  setup  ss_100C_1v60  10.547     10.547            0.0
shift  hold   ff_n40C_1v95  0.098      0.098             0.0
=====  =====  ============  =========  ================  ==============

=====  =====  =========  ===========  =======================================  ===================================================  =================================================
Mode   Check  Slack, ns  Arrival, ns  Startpoint                               Endpoint                                             Seen on the path
=====  =====  =========  ===========  =======================================  ===================================================  =================================================
func   setup  1.189      12.514       u_pipeline.g_lane[1].u_window.window[6]  u_accumulator.g_slot[1].g_tap[10].sum[11]$_DFF_P_/D  carry chain of 9 fa_2, 6.84 ns
func   setup  1.191      12.501       u_pipeline.tag[4][2]                     u_accumulator.g_slot[0].g_tap[30].sum[11]$_DFF_P_/D  carry chain of 9 fa_2, 6.78 ns
func   setup  1.217      12.475       u_pipeline.g_lane[1].u_window.window[5]  u_accumulator.g_slot[1].g_tap[14].sum[11]$_DFF_P_/D  carry chain of 9 fa_2, 6.85 ns
func   hold   0.098      0.807        ev_data[14]                              g_lane[0].u_ingress.spare_word[14]$_DFFE_PP_/D       input budget at ev_data[14]
shift  setup  10.547     2.587        rst_n                                    u_zone_table.g_row[3].u_gate.u_cell/GATE             bound of 13.6 ns from rst_n; 5 repeaters, 1.97 ns
shift  setup  10.547     2.588        rst_n                                    u_zone_table.g_row[1].u_gate.u_cell/GATE             bound of 13.6 ns from rst_n; 5 repeaters, 1.97 ns
shift  setup  10.549     2.585        rst_n                                    u_zone_table.g_row[5].u_gate.u_cell/GATE             bound of 13.6 ns from rst_n; 5 repeaters, 1.97 ns
shift  hold   0.098      0.807        ev_data[14]                              g_lane[0].u_ingress.spare_word[14]$_DFFE_PP_/D       input budget at ev_data[14]
=====  =====  =========  ===========  =======================================  ===================================================  =================================================

8 of these 8 paths also stand in the run's own path reports with the same slack to 1 ps.

func setup 1, ss_100C_1v60, group clk, u_pipeline.g_lane[1].u_window.window[6]$_DFF_P_ to u_accumulator.g_slot[1].g_tap[10].sum[11]$_DFF_P_/D:

::

      1.902          launch clock at u_pipeline.g_lane[1].u_window.window[6]$_DFF_P_/CLK
      2.617  +0.715  u_pipeline.g_lane[1].u_window.window[6]$_DFF_P_/Q (sdfxtp_2)
      3.122  +0.505  _11021_/Y (inv_2)
      3.538  +0.416  _11422_/Y (o22ai_1)
      4.104  +0.566  _11423_/X (or2_4)
      5.117  +1.013  _11424_/SUM (fa_2)
      5.446  +0.329  _11426_/X (and2_4)
     12.285  +6.839  9 x fa_2, _11431_/COUT to _11453_/COUT
     12.514  +0.229  _11456_/Y (xnor2_1)
     12.514          data arrival at u_accumulator.g_slot[1].g_tap[10].sum[11]$_DFF_P_/D
     14.472          capture clock at u_accumulator.g_slot[1].g_tap[10].sum[11]$_DFF_P_/CLK (clk (rise edge))
             -0.380  clock uncertainty
             +0.046  clock reconvergence pessimism
             -0.436  library setup time
     13.703          data required
      1.189          slack

func setup 2, ss_100C_1v60, group clk, u_pipeline.tag[4][2]$_DFF_PN0_ to u_accumulator.g_slot[0].g_tap[30].sum[11]$_DFF_P_/D:

::

      1.822          launch clock at u_pipeline.tag[4][2]$_DFF_PN0_/CLK
      2.766  +0.944  u_pipeline.tag[4][2]$_DFF_PN0_/Q (sdfrtp_2)
      3.497  +0.731  _08403_/X (or2b_4)
      4.184  +0.687  _13048_/X (or2_1)
      5.212  +1.028  _13050_/SUM (fa_2)
      5.368  +0.156  remap1089/Y (nand2_1)
      5.479  +0.111  remap1090/Y (inv_2)
     12.261  +6.782  9 x fa_2, _13058_/COUT to _13080_/COUT
     12.501  +0.240  _13083_/Y (xnor2_1)
     12.501          data arrival at u_accumulator.g_slot[0].g_tap[30].sum[11]$_DFF_P_/D
     14.469          capture clock at u_accumulator.g_slot[0].g_tap[30].sum[11]$_DFF_P_/CLK (clk (rise edge))
             -0.380  clock uncertainty
             +0.046  clock reconvergence pessimism
             -0.443  library setup time
     13.692          data required
      1.191          slack

func setup 3, ss_100C_1v60, group clk, u_pipeline.g_lane[1].u_window.window[5]$_DFF_P_ to u_accumulator.g_slot[1].g_tap[14].sum[11]$_DFF_P_/D:

::

      1.903          launch clock at u_pipeline.g_lane[1].u_window.window[5]$_DFF_P_/CLK
      2.578  +0.675  u_pipeline.g_lane[1].u_window.window[5]$_DFF_P_/Q (sdfxtp_1)
      3.088  +0.510  _11343_/Y (inv_2)
      3.540  +0.452  _11739_/Y (o22ai_1)
      4.144  +0.604  _11740_/X (or2_4)
      5.086  +0.942  _11741_/SUM (fa_2)
      5.394  +0.308  _11743_/X (and2_4)
     12.248  +6.854  9 x fa_2, _11746_/COUT to _11770_/COUT
     12.475  +0.227  _11773_/Y (xnor2_1)
     12.475          data arrival at u_accumulator.g_slot[1].g_tap[14].sum[11]$_DFF_P_/D
     14.467          capture clock at u_accumulator.g_slot[1].g_tap[14].sum[11]$_DFF_P_/CLK (clk (rise edge))
             -0.380  clock uncertainty
             +0.046  clock reconvergence pessimism
             -0.441  library setup time
     13.692          data required
      1.217          slack

func hold 1, ff_n40C_1v95, group clk, ev_data[14] to g_lane[0].u_ingress.spare_word[14]$_DFFE_PP_/D:

::

      0.625          input delay at ev_data[14]
      0.649  +0.024  ev_data[14] (in)
      0.736  +0.087  input76/X (buf_1)
      0.807  +0.071  _13213_/X (a22o_1)
      0.807          data arrival at g_lane[0].u_ingress.spare_word[14]$_DFFE_PP_/D
      0.697          capture clock at g_lane[0].u_ingress.spare_word[14]$_DFFE_PP_/CLK (clk (rise edge))
             +0.050  clock uncertainty
             +0.000  clock reconvergence pessimism
             -0.038  library hold time
      0.709          data required
      0.098          slack

shift setup 1, ss_100C_1v60, group path delay, rst_n to u_zone_table.g_row[3].u_gate.u_cell/GATE:

::

      0.000          input delay at rst_n
      0.025  +0.025  rst_n (in)
      1.992  +1.967  5 repeaters, hold1104 to _08156_
      2.583  +0.591  _08161_/X (a31o_2)
      2.587  +0.004  wire to u_zone_table.g_row[3].u_gate.u_cell/GATE
      2.587          data arrival at u_zone_table.g_row[3].u_gate.u_cell/GATE
            +13.600  max_delay
             -0.467  library setup time
     13.133          data required
     10.547          slack

shift setup 2, ss_100C_1v60, group path delay, rst_n to u_zone_table.g_row[1].u_gate.u_cell/GATE:

::

      1.992          as shift setup 1 up to _08156_/Y
      2.586  +0.594  _08151_/X (a31o_2)
      2.588  +0.002  wire to u_zone_table.g_row[1].u_gate.u_cell/GATE
      2.588          data arrival at u_zone_table.g_row[1].u_gate.u_cell/GATE
            +13.600  max_delay
             -0.465  library setup time
     13.135          data required
     10.547          slack

shift setup 3, ss_100C_1v60, group path delay, rst_n to u_zone_table.g_row[5].u_gate.u_cell/GATE:

::

      1.992          as shift setup 1 up to _08156_/Y
      2.578  +0.586  _08169_/X (a31o_2)
      2.585  +0.007  wire to u_zone_table.g_row[5].u_gate.u_cell/GATE
      2.585          data arrival at u_zone_table.g_row[5].u_gate.u_cell/GATE
            +13.600  max_delay
             -0.466  library setup time
     13.134          data required
     10.549          slack

shift hold 1, ff_n40C_1v95: the path of func hold 1.

What limits the partition's paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``func`` setup. The tap counters' accumulate: from the pipeline's window and
  tag registers through a ripple carry of nine ``fa_2`` (6.8 ns) into bit 11 of
  a tap's sum. The long add chain is the limit. The capture flops sit behind
  the accumulator's slot clock gates and are clocked 0.23 ns before the launch
  flops, and the scan flop's setup takes 0.44 ns.
- Hold, the same path in both modes. ``ev_data[14]`` passes its port buffer
  and one ``a22o_1`` into ``spare_word[14]`` of lane 0's ingress, 0.18 ns in
  all. The budget's minimum input delay of 0 ns at the mean clock arrival is
  the limit: it is the partition's side of the lane port budget, and the
  capture flop is clocked 0.07 ns after that reference. At the top the same
  path starts behind the top's own port buffer and strip wire.
- ``shift`` setup. The reset's release into the zone table's clock gates
  (which open in reset) against the 13.6 ns maximum delay from ``rst_n``,
  the partition's side of the shift reset budget. One delay cell from hold
  repair (``hold1104``, 0.45 ns), the port buffer and the buffer tree take
  1.97 ns and an ``a31o_2`` 0.59 ns. The bound is the limit, with 10.55 ns to
  spare.
