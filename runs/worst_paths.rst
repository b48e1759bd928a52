Worst paths at sign-off
=======================

Both levels of release 1.1 were signed off by ``make signoff`` with
``--record`` at commit ``e147c87``, the partition in the run ``quad_record_2``
and the top in ``top_record_2`` (``runs/runs.csv``). This record gives, for
each level and mode, the three worst setup paths at ss_100C_1v60 and the worst
hold path at ff_n40C_1v95, on the final netlists and parasitics of those runs,
and what limits each.

The partition is the one of release 1.0 (``quad_release_1``, commit
``14af7da``, Release 1.0 run). Its section below came out the same as the one
written on that run, apart from the run's name in its title. The top was laid
out anew for release 1.1, and its worst slacks moved as follows (sign-off's
``report.json`` of each run, in ns):

=====  =====  ============  =================  ================
Mode   Check  Corner        ``top_release_1``  ``top_record_2``
=====  =====  ============  =================  ================
func   setup  ss_100C_1v60  0.638              0.615
func   hold   ff_n40C_1v95  0.131              0.132
shift  setup  ss_100C_1v60  11.581             10.433
shift  hold   ff_n40C_1v95  0.131              0.132
=====  =====  ============  =================  ================

We timed the paths again with our own script, so that the same excerpt can be
made from any run's folder. ``scripts/worst_paths.py`` runs
``scripts/worst_paths.tcl`` in OpenSTA once for each mode and corner, on four
threads. The session reads the run's ``layout/final.v`` and
``parasitics/<corner>.spef``, the kit's Liberty for the corner, the SRAM's
typical Liberty and, at the top, the partition's views that
``signoff/sabine_corr.toml`` names. The mode's SDC brings the derates (5% on
cells and nets, 10% on the SRAMs), and the clocks are propagated with on-chip
variation, recovery and removal checks and gated clock checks. The script fails
when a worst slack differs from the run's ``report.json`` by more than 5 ps.

The script passed on both runs. Every worst slack but one equals the run's
report to the picosecond. The top's ``func`` setup slack is timed at 0.620 ns
against sign-off's 0.615 ns, 4.9 ps apart and so only just inside the
tolerance. The cause is the reference register of the port budgets (see What
limits the top's paths). 14 of the 16 paths also stand in the runs' own path
reports with the same slack to 1 ps, and the other two stand there about 5 ps
lower for the same reason. The commands, from the repository root:

::

   python3 scripts/worst_paths.py --run build/signoff/sabine_corr --config signoff/sabine_corr.toml \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib' \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib' \
     --work build/analysis/worst_paths --output build/analysis/worst_paths/sabine_corr.rst --run-name top_record_2
   python3 scripts/worst_paths.py --run build/signoff/corr_quad --config signoff/corr_quad.toml \
     --liberty '$PDK_ROOT/$PDK/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib' \
     --work build/analysis/worst_paths --output build/analysis/worst_paths/corr_quad.rst --run-name quad_record_2

The two level sections below are the script's output as it wrote them. Each is
followed by our notes. In an excerpt each line gives the time after a stage and
the delay of the stage with the wire into it. Runs of buffers and inverters, and
runs of full adders, are folded into one line, and a path that shares its first
stages with one shown before starts where the two part.

sabine_corr (top_record_2)
--------------------------

Timed by ``scripts/worst_paths.py`` from the final netlist and parasitics of the sign-off run in
``build/signoff/sabine_corr``, with OpenSTA, one session for each mode and corner. Times are in ns
from the clock edge at the clock pin, so the launch line gives the clock latency.

=====  =====  ============  =========  ================  ==============
Mode   Check  Corner        Timed, ns  Run's report, ns  Difference, ps
=====  =====  ============  =========  ================  ==============
func   setup  ss_100C_1v60  0.620      0.615             4.9
func   hold   ff_n40C_1v95  0.132      0.132             0.0
shift  setup  ss_100C_1v60  10.433     10.433            0.0
shift  hold   ff_n40C_1v95  0.132      0.132             0.0
=====  =====  ============  =========  ================  ==============

=====  =====  =========  ===========  ============================  ==============================================  ==========================================================
Mode   Check  Slack, ns  Arrival, ns  Startpoint                    Endpoint                                        Seen on the path
=====  =====  =========  ===========  ============================  ==============================================  ==========================================================
func   setup  0.620      15.331       ro_ready                      u_skid.ro_data[46]$_DFFE_PP_/D                  input budget at ro_ready; 10 repeaters, 3.80 ns
func   setup  0.638      15.589       gen_bank[6].u_pipe.read1[16]  u_bank6.u_sram/din0[18]                         SRAM input din0[18]; carry chain of 10 fa_2, 7.52 ns
func   setup  0.642      15.332       ro_ready                      u_skid.ro_data[62]$_DFFE_PP_/D                  input budget at ro_ready; 10 repeaters, 3.66 ns
func   hold   0.132      1.594        u_return.return_data[63]      gen_bank[2].u_pipe.request_sums[8]$_DFF_P_/SCD  scan hop into SCD; capture clock 0.21 ns later than launch
shift  setup  10.433     9.921        rst_n                         u_sequencer.closed[34][1]$_DFFE_PP0P_/RESET_B   bound of 20.0 ns from rst_n; 24 repeaters, 9.49 ns
shift  setup  10.441     9.922        rst_n                         u_sequencer.closed[36][2]$_DFFE_PP0P_/RESET_B   bound of 20.0 ns from rst_n; 24 repeaters, 9.49 ns
shift  setup  10.443     9.921        rst_n                         u_sequencer.closed[34][2]$_DFFE_PP0P_/RESET_B   bound of 20.0 ns from rst_n; 24 repeaters, 9.49 ns
shift  hold   0.132      1.594        u_return.return_data[63]      gen_bank[2].u_pipe.request_sums[8]$_DFF_P_/SCD  scan hop into SCD; capture clock 0.21 ns later than launch
=====  =====  =========  ===========  ============================  ==============================================  ==========================================================

6 of these 8 paths also stand in the run's own path reports with the same slack to 1 ps. The others
lie beyond the paths that those reports hold for their path group.

func setup 1, ss_100C_1v60, group clk, ro_ready to u_skid.ro_data[46]$_DFFE_PP_/D:

::

     10.491          input delay at ro_ready
     10.609  +0.118  ro_ready (in)
     11.695  +1.086  2 repeaters, input387 to hold18903
     12.081  +0.386  _12430_/X (or2b_4)
     12.347  +0.266  _12434_/Y (nand2_1)
     13.877  +1.530  7 repeaters, _12439_ to rebuffer8469
     14.148  +0.271  _12810_/Y (o2bb2ai_1)
     15.331  +1.183  hold18886/X (dlygate4sd3_1)
     15.331          data arrival at u_skid.ro_data[46]$_DFFE_PP_/D
     16.777          capture clock at u_skid.ro_data[46]$_DFFE_PP_/CLK (clk (rise edge))
             -0.380  clock uncertainty
             +0.000  clock reconvergence pessimism
             -0.447  library setup time
     15.951          data required
      0.620          slack

func setup 2, ss_100C_1v60, group clk, gen_bank[6].u_pipe.read1[16]$_DFF_P_ to u_bank6.u_sram/din0[18]:

::

      4.053          launch clock at gen_bank[6].u_pipe.read1[16]$_DFF_P_/CLK
      4.781  +0.728  gen_bank[6].u_pipe.read1[16]$_DFF_P_/Q (sdfxtp_2)
      5.198  +0.417  2 repeaters, rebuffer15575 to rebuffer5153
      5.345  +0.147  _10451_/Y (nand2_1)
      5.436  +0.091  rebuffer12305/Y (inv_2)
     12.954  +7.518  10 x fa_2, _10455_/COUT to _10464_/COUT
     13.223  +0.269  _10468_/Y (xnor2_1)
     13.387  +0.164  _10472_/Y (nor2b_1)
     13.516  +0.129  _10473_/Y (nand2_1)
     13.595  +0.079  _10474_/Y (nor2_1)
     13.931  +0.336  _10475_/X (and3b_1)
     14.739  +0.808  _10476_/X (or2_2)
     14.973  +0.234  rebuffer17676/Y (inv_4)
     15.324  +0.351  _10488_/X (a21bo_2)
     15.589  +0.265  hold19482/X (buf_1)
     15.589          data arrival at u_bank6.u_sram/din0[18]
     16.616          capture clock at u_bank6.u_sram/clk0 (clk (rise edge))
             -0.380  clock uncertainty
             +0.093  clock reconvergence pessimism
             -0.103  library setup time
     16.227          data required
      0.638          slack

func setup 3, ss_100C_1v60, group clk, ro_ready to u_skid.ro_data[62]$_DFFE_PP_/D:

::

     13.604          as func setup 1 up to rebuffer16209/Y
     14.189  +0.585  rebuffer8466/X (bufbuf_8)
     14.600  +0.411  remap16668/X (a22o_1)
     15.331  +0.731  hold18881/X (clkdlybuf4s50_1)
     15.332  +0.001  wire to u_skid.ro_data[62]$_DFFE_PP_/D
     15.332          data arrival at u_skid.ro_data[62]$_DFFE_PP_/D
     16.785          capture clock at u_skid.ro_data[62]$_DFFE_PP_/CLK (clk (rise edge))
             -0.380  clock uncertainty
             +0.000  clock reconvergence pessimism
             -0.431  library setup time
     15.974          data required
      0.642          slack

func hold 1, ff_n40C_1v95, group clk, u_return.return_data[63]$_DFF_P_ to gen_bank[2].u_pipe.request_sums[8]$_DFF_P_/SCD:

::

      1.352          launch clock at u_return.return_data[63]$_DFF_P_/CLK
      1.593  +0.241  u_return.return_data[63]$_DFF_P_/Q (sdfxtp_1)
      1.594  +0.001  wire to gen_bank[2].u_pipe.request_sums[8]$_DFF_P_/SCD
      1.594          data arrival at gen_bank[2].u_pipe.request_sums[8]$_DFF_P_/SCD
      1.559          capture clock at gen_bank[2].u_pipe.request_sums[8]$_DFF_P_/CLK (clk (rise edge))
             +0.050  clock uncertainty
             -0.076  clock reconvergence pessimism
             -0.070  library hold time
      1.462          data required
      0.132          slack

shift setup 1, ss_100C_1v60, group path delay, rst_n to u_sequencer.closed[34][1]$_DFFE_PP0P_/RESET_B:

::

      0.000          input delay at rst_n
      0.048  +0.048  rst_n (in)
      0.361  +0.313  input388/X (buf_1)
      0.735  +0.374  _09636_/X (mux2_2)
      9.917  +9.182  23 repeaters, rebuffer10451 to rebuffer17671
      9.921  +0.004  wire to u_sequencer.closed[34][1]$_DFFE_PP0P_/RESET_B
      9.921          data arrival at u_sequencer.closed[34][1]$_DFFE_PP0P_/RESET_B
            +20.000  max_delay
             +0.354  library recovery time
     20.354          data required
     10.433          slack

shift setup 2, ss_100C_1v60, group path delay, rst_n to u_sequencer.closed[36][2]$_DFFE_PP0P_/RESET_B:

::

      9.917          as shift setup 1 up to rebuffer17671/X
      9.922  +0.005  wire to u_sequencer.closed[36][2]$_DFFE_PP0P_/RESET_B
      9.922          data arrival at u_sequencer.closed[36][2]$_DFFE_PP0P_/RESET_B
            +20.000  max_delay
             +0.363  library recovery time
     20.363          data required
     10.441          slack

shift setup 3, ss_100C_1v60, group path delay, rst_n to u_sequencer.closed[34][2]$_DFFE_PP0P_/RESET_B:

::

      9.917          as shift setup 1 up to rebuffer17671/X
      9.921  +0.004  wire to u_sequencer.closed[34][2]$_DFFE_PP0P_/RESET_B
      9.921          data arrival at u_sequencer.closed[34][2]$_DFFE_PP0P_/RESET_B
            +20.000  max_delay
             +0.364  library recovery time
     20.364          data required
     10.443          slack

shift hold 1, ff_n40C_1v95: the path of func hold 1.

What limits the top's paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Agreement with sign-off. The SDC sets every port budget against one
  register, the one whose clock arrives nearest the mean, which a helper from
  sign-off that the SDC sources picks while the SDC is read. Sign-off times
  the top inside OpenROAD with the routed database, where the helper leaves
  the macros out, and it picks ``gen_bank[1].u_pipe.clear_busy`` (clocked at
  4.096 ns). The script's OpenSTA session reads no database, so the macros'
  clock pins count as registers and the helper picks ``u_bank3.u_sram/clk0``
  (4.091 ns). Every path under a port budget therefore moves by 4.9 ps. Above,
  that is the two ``ro_ready`` paths, which stand in the run's setup report at
  0.615 and 0.638 ns. The script's remark that they lie beyond the run's
  reports does not apply to them. The other paths agree to the picosecond.
- ``func`` setup 1 and 3. The readout's ``ro_ready`` into the data registers
  of the skid buffer, against the 6.4 ns input budget. The whole path lies in
  the pin strip and the top of the spine below it (x 1,490 to 1,630 um). After
  the port buffer come a delay cell from hold repair (``hold18903``, 0.87 ns),
  the ``or2b_4`` and ``nand2_1`` of the load enable, a tree of seven buffers
  and inverters that fans the enable out to the data registers (1.53 ns), the
  data multiplexer and a second delay cell at the ``D`` pin (``hold18886``,
  1.18 ns). The two delay cells take 2.05 ns of the 4.84 ns from the pin. The
  budget with this hold delay is the limit. At ff_n40C_1v95 every hold path
  from ``ro_ready`` keeps 0.28 ns or more (``u_skid.frame_taken`` the least),
  above the 0.1 ns margin that hold repair works to. Timed the same way on the
  folders of ``top_release_1``, the port had 1.237 ns to its worst register,
  with three hold buffers of 0.64 ns in all.
- ``func`` setup 2. Bank 6's write data, launched by port 1's read register
  ``read1[16]`` of bank 6, the same flush add that was the worst path of
  release 1.0 (bank 0, 0.638 ns). The add reads the old count through port 1
  and writes the sum through port 0, so the path starts at the SRAM's far edge
  in the south strip (x 1,894, y 14 um), climbs to the band through two
  repeaters (0.42 ns), runs through a ripple carry of ten ``fa_2`` (7.52 ns)
  and the saturation with a hold buffer at the pin (2.64 ns, of which
  ``or2_2`` takes 0.81 ns), and ends at ``din0`` on the SRAM's north edge. The
  add chain is the limit. It takes two thirds of the 11.5 ns from the launch
  clock to ``din0``. The launch register sits behind bank 6's clock gate and
  is clocked 0.24 ns after the SRAM's ``clk0`` (0.70 ns in release 1.0), of
  which pessimism removal gives 0.09 ns back. The slack rests on the SRAM's
  typical-only view, so it is an estimate.
- Hold, the same path in both modes. The return register's bit
  ``return_data[63]`` drives the scan input ``SCD`` of ``request_sums[8]`` of
  bank 2's pipeline, 28 um away in the band (y 579 um), with no cell between
  them. The kit's Liberty puts no condition on the ``SCD`` hold check, so
  ``func`` times it too. The return register hangs on the ungated tree and the
  pipeline flop behind bank 2's clock gate, and the capture clock arrives 0.21
  ns after the launch clock, of which pessimism removal gives 0.08 ns back.
  Skew between a gated and an ungated branch against a hop with no delay is
  the limit. The slack is above the 0.1 ns margin that hold repair works to,
  and the hop has no delay cell.
- ``shift`` setup. The reset's release into the sequencer's ``closed`` flops,
  against the SDC's 20.0 ns maximum delay from ``rst_n`` (half the shift
  period). ``test_mode`` bypasses ``reset_sync``, so the pin reaches every
  flop through the bypass multiplexer (``_09636_``, in the pin strip at x 877
  um) and the reset's buffer tree, here 23 buffers and inverters (9.18 ns).
  The tree starts with a ``clkdlybuf4s25_1`` (0.67 ns), runs down the channel
  between ``u_quad0`` and ``u_quad1`` into the link strip, east to x 1,210 um
  and back west along the strip to the flops at x 650 um, in stages of about
  0.4 ns. The bound is the limit, with 10.43 ns to spare (11.58 ns in release
  1.0, where the path ran to the peak tracker's flops at the east end of the
  link strip). The worst clocked path in this mode, from
  ``gen_link[2].u_link.entry_sums[47]`` to ``scan_out[9]``, has 15.18 ns.

Next in line in ``func`` mode, from queries with the same session set-up
(``report_checks -from``, ``-to`` and ``-through`` the macro pins), are the
``cfg_`` input budget, from ``u_cfg.cfg_arm`` into ``u_quad0`` (0.903 ns,
against 1.216 ns in release 1.0), and the top's side of the flush port budget,
from ``u_quad3/fl_zone[1]`` through the broadcast to the bank arbiters and the
grant back to ``gen_link[1].u_link.fl_ready`` (1.876 ns, against 0.758 ns).
The SRAM's half-cycle read, ``dout1`` after the falling edge into ``read1``,
has 3.859 ns (bank 5, 4.248 ns in release 1.0).

corr_quad (quad_record_2)
-------------------------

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
