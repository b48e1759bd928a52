Area and power recovery at the top (release 1.1)
================================================

Release 1.0 drew 17.1 mW in the top's own cells, and its clock reached the
top's flops 5.61 ns after the ``clk`` pin at ss_100C_1v60, with 11,331 inserted
repeaters outside the tree (``runs/sabine_corr/baseline_1_1.rst``). The targets
of release 1.1 were 7,000 repeaters or fewer, 15.0 mW or less for the top's
own power and a mean flop latency of 4.5 ns or less. This record gives the
runs that decided the 1.1 layout, in the order in which they were made.

Every trial below is a full top layout from the release 1.0 synthesis and
partition views, to the ECO's routed database. Repeaters, clock-tree cells and
the tree's wire come from ``scripts/repeater_breakdown.py``, latency from
``scripts/clock_latency.tcl`` on the ECO's own slow extraction, power from
sign-off's ``power`` check run alone on the trial (``--only power``), cell
area from the routed database as sign-off counts it. Setup slack is the ECO's
own reading. Power was read only on the trials that could change the choice.

Cause
-----

- **Latency.** The tree builder priced its trunk as if routed on met3 and
  below. It reached the partitions' ``clk`` pins after 12 stages (3.3 ns),
  and then balanced the top's flops against the partitions' flops, which lie
  2.05 ns behind their pins, with up to 21 stages. Stacks of ``clkbuf_1`` and
  ``clkbuf_2`` at one spot padded the branches to that latency.
- **Power.** Of the 17.1 mW, the registers take 7.8 mW and the tree 7.8 mW
  (``clock_power_mw``), most of it in the 97 mm of tree wire and the padding
  buffers. All 11,331 repeaters draw 1.3 mW, because the buses that they drive
  switch little under the workload.
- **Repeaters.** Most repeaters come from timing-driven placement, whose
  repair adds 40% to the cell area on its first pass, and they are placed for
  delay and not only for slew. 40% of them drive nets under 100 um, and
  fanout 1 is the rule. The long buses are broadcasts to eight banks or four
  partitions across the die, so each bit needs a tree of buffers.

Runs
----

=====================  ==============================================  =========  ====  =======  =======  =====  ========  ========  ==========
Run                    Change against the row named                    Repeaters  Tree  Tree     Latency  Power  Setup ns  Overflow  Cell area
                                                                                  cells  wire mm  mean ns  mW                         um2
=====================  ==============================================  =========  ====  =======  =======  =====  ========  ========  ==========
``top_release_1``      release 1.0                                     11,331     598   97.4     5.614    17.12  0.638     695       252,171
``top_trial_trunk``    release 1.0, trunk on met4 and met5, long nets  11,131     672   97.0     4.458    16.87  0.693     48        251,225
                       over 400 um held to met3 to met5
``top_trial_untimed``  trial_trunk, placement not timing-driven        11,497     673   98.6     4.930    n/r    -0.022    390       254,244
``top_trial_spend``    trial_trunk, setup slack given to area          11,470     677   102.2    4.479    n/r    0.140     91        253,902
``top_trial_price``    trial_trunk, area price of period 0.3           11,425     525   96.6     4.669    n/r    0.482     32        252,651
``top_trial_lineup``   trial_trunk, registers lined up for the clock   11,396     517   87.5     4.494    16.22  0.696     91        253,066
``top_trial_big4``     trial_lineup, repair barred from drivers of     9,410      766   95.4     3.694    17.25  0.283     68        268,908
                       size 4 and below
``top_trial_big2``     trial_lineup, repair barred from drivers of     10,293     693   93.1     4.325    n/r    0.103     86        264,636
                       size 2 and below
``top_trial_slew``     trial_trunk, leaf slew target 0.2 ns            11,121     472   96.5     4.711    n/r    0.376     52        250,854
``top_trial_far``      trial_lineup, trunk buffers 1,000 um apart      11,620     616   93.4     4.385    16.78  0.897     299       254,937
``top_trial_recover``  trial_lineup, power recovery after the tree     11,537     517   87.5     4.490    n/r    0.146     81        251,837
``top_trial_dense``    trial_lineup, density 0.50, power price 2       11,719     490   85.3     3.984    15.94  0.451     639       254,749
``top_trial_price4``   trial_dense, power price 4                      12,037     614   83.5     4.572    16.14  0.053     378       n/r
``top_trial_d58``      trial_dense, density 0.58                       11,841     568   87.0     4.582    16.39  -0.040    488       n/r
``top_trial_free``     trial_lineup, no long-net hold, own trunk rule  11,050     612   96.2     5.202    17.24  0.817     28        n/r
``top_trial_final``    trial_dense, chain end and ECO fixes            11,795     490   85.3     3.985    15.96  0.453     639       255,372
=====================  ==============================================  =========  ====  =======  =======  =====  ========  ========  ==========

n/r: not read. Overflow is the global route's last count over the reduced
capacity; no trial left a gcell edge short of real tracks, and every trial
routed with no router violation.

Fixes that were kept
--------------------

- **Trunk on met4 and met5** (``trial_trunk``). The tree builder now prices
  its upper levels as routed on met4 and met5, and the router keeps them
  there (``MIN_CLK_ROUTING_LAYER``). Before the tree was built, the estimate
  alone fell from 5.27 to 3.84 ns at the flops and from 9.05 to 7.51 mW of
  tree power at ss_100C_1v60, for 770 tree cells against 582. The upper half of
  the levels keeps the tree builder's non-default rule.
- **Registers lined up for the clock** (``trial_lineup``). A price on power in
  placement draws registers together along their clock. The tree's wire fell
  from 97 to 87 mm and the top's power by 0.65 mW.
- **Density 0.50 with a power price of 2** (``trial_dense``). The tighter
  placement took another 0.3 mW off and brought the mean latency to 3.98 ns.
  The global route ends 639 tracks over the reduced capacity, none short of
  real tracks.
- **Long nets held to met3 to met5.** About 1,500 nets over 400 um at the
  first placement are held. The hold moved repeater wire from met1 to the
  upper layers but did not cut the count. It stays because the one trial
  without it (``trial_free``, which also had a trunk rule of our own) drew
  1 mW more and reached the flops 0.7 ns later. Most buffer nets that repair
  adds do not take the range over.

Fixes that were dropped
-----------------------

- Placement that is not timing-driven, setup slack given to area, and a lower
  area price of period each left 11,400 to 11,500 repeaters. Without the
  placement's repair, setup repair after the tree added 8,290 buffers of its
  own.
- Barring the small drivers from repair (the tree builder kept them) cut the
  repeaters to 9,410, the best count of any trial. The cell area rose by 15,800
  um2 and the top's power by 1 mW, so both release 1.0 figures would have been
  given up.
- A leaf slew target of 0.2 ns, trunk buffers 1,000 um apart, power recovery
  after the tree, a higher power price, density 0.58, and a trunk rule of our
  own on met1 to met4 each lost latency, power or setup slack.
- Clock gates from synthesis, for the 1,954 enable registers that draw
  6.1 mW, were tried on the synthesis alone. With registers kept by name for
  sign-off, synthesis gated only 24 bits, so the route was not taken further.

Sign-off trial and its fixes
----------------------------

A record run on ``trial_lineup`` (commit ``ea948a5``) was stopped when two
checks failed:

::

   FAIL  crossings    2 of 3 items passed
         fail reset/rst_n: ... stage 1 of 2 (u_reset_sync.first_stage) must feed one
         flip-flop of its own clock and nothing else, and feeds scan_out[8], u_reset_sync.second_stage
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 9 pins over; worst clkbuf_9_9_0_clk/A 0.5221 ns (at most 0.5)

- The new placement put the reset synchronizer's first stage at the end of
  scan chain 8. The stitching script now moves such a flop one place up.
- Two trunk nets ran long on met5 and missed the slew limit, and the ECO
  left them, because repair does not touch clock nets. The ECO now makes a
  tree cell one size larger when its net passes 85% of the limit, and repeats
  its repair up to three rounds while misses remain. On ``trial_final`` the
  first round left eight rerouted data pins over the limit, the second twelve
  and the third none.

``trial_final`` then passed sign-off's ``crossings``, ``antenna``, ``slack``,
``electrical``, ``power``, ``routing`` and ``clocks`` checks run alone, with
0.614 ns of setup and 0.132 ns of hold slack.

The record run on ``trial_final`` (commit ``104aef4``, ``top_record_hole``)
passed every check of the top but one:

::

   FAIL  drc          3 of 4 items passed, 714 s
         fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (1809.48, 1167.95) in sabine_corr

The router had closed a loop of one net on met4 in the link strip around a
hole of 0.12 um2. The platform's technology LEF gives the smallest enclosed
area on met1 and met2 only, so the router did not know the rule. The top now
routes with a run-time copy of the technology LEF that adds the kit's rules
on met3, met4 and met5 (0.2, 0.2 and 0.14 um2). Placement and the tree are
unchanged by it. A check of the stream's own metal, outside the macros, found
the one hole on ``trial_final`` and none on the layout routed with the rules.

Targets
-------

The release layout is ``trial_final`` routed with the hole rules. Its record
run ``top_record_2`` (commit ``e147c87``) gave ``SIGNOFF PASS sabine_corr``
with 32 checks and renewed ``runs/signoff.csv``. Against the targets, read
on that run by ``make top-analysis`` as the baseline was read on
``top_release_1``:

===========================================  =======  ========  ===========  ===========
Figure                                       1.0      Target    1.1          Result
===========================================  =======  ========  ===========  ===========
inserted repeaters outside the clock tree    11,331   7,000     11,770       missed
top's own workload power, mW                 17.12    15.0      15.95        missed
block workload power, mW                     127.75   127.7     126.58       met
mean latency of the top's flops, ns          5.614    4.5       4.093        met
placed cells of the top                      23,919   reported  24,646
cell area of the top, um2                    252,171  reported  255,163
===========================================  =======  ========  ===========  ===========

The latency here comes from sign-off's own extraction, which reads about
0.1 ns more than the ECO's, so it is higher than the trial figures above.

- The repeater target was missed after three different attempts at the
  cause: upper layers for the long nets, placement and repair without
  timing-driven buffering, and larger repeaters at a longer pitch. The
  count is set by the die-wide broadcasts and by repair's buffering for
  delay, which the layout settings did not change.
- The power target was missed after the trunk layers, the register line-up
  and the denser placement. The registers alone draw 7.8 mW and their tree
  6.6 mW. Reaching 15.0 mW needs clock gates on the enable registers, which
  the synthesis settings that keep registers by name did not give.
- Both misses stand in ``signoff/pending`` with these figures.

Not checked
-----------

- Trials were judged by the ECO's own extraction and by sign-off checks run
  alone. Only the record and release runs ran every check. The release run
  ``top_release_2`` (commit ``74753ee``, ``runs/release_1_1.rst``) rebuilt
  the layout of ``top_record_2`` from an empty build folder, and the latency,
  repeater and power readings, the flat timing and the consumer check came
  out the same on its folders.
- Layout figures repeat exactly at a fixed thread count. The trials ran at 4
  and 6 threads and the release at 8, and ``trial_lineup`` gave the same
  figures at 4 and 8.
