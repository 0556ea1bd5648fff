RC correlation
==============

The specification asks that global-route parasitics stay within 5% of the OpenRCX extraction, in total
net capacitance and in delay on the 200 worst paths. We measure both with ``scripts/rc_correlation.tcl``
by ``make rc-correlation``, on the routed layout of the commit that adds this record
(``make layout route LAYOUT_THREADS=4``).

Method
------

One session at the slow corner, functional mode, with the routed database ``8_route.odb``:

* The global-route estimate (``estimate_parasitics -global_routing``) is taken from the global route's
  guides kept in the database, with the set-up's layer and via RC. The same estimate on ``7_groute.odb``
  gave the same figures to the last digit.
* The reference is the OpenRCX SPEF written by the detailed-route stage (``8_route.spef``).
* Capacitance is the wire capacitance summed over the signal nets. Pin loads are the same on both sides
  and are left out, so the figure is the stricter one.
* Delay is the data path delay (launch clock pin or input port to endpoint) of the 200 worst setup
  paths found on the extracted design, timed again through the same pins with the estimate. The script
  judges the mean and the worst path against 5% and exits non-zero on either.

Result
------

.. code-block:: text

   pass capacitance: +0.92 % wire capacitance over 102883 signal nets (estimate 115939.6 fF, OpenRCX 114885.7 fF)
   pass delay_mean: +1.36 % mean data path delay over the 200 worst setup paths (mean absolute 1.36 %)
   pass delay_worst: +2.95 % at u_walker_bid.bank_partial[329]$_SDFF_PP0_/D; 0 of 200 paths over 5 %

   clock nets: +10.45 % wire capacitance over 841 nets (estimate 4504.5 fF, OpenRCX 4078.2 fF)
   slack: -11.3 ps mean change from OpenRCX to the estimate over the same paths

=============================================== ============================ ============================
Figure                                          Second route (7e7c2cf)       With the net limits
=============================================== ============================ ============================
wire capacitance, signal nets                   +1.88%                       +0.92%
data path delay, mean of the 200 worst paths    +0.97%                       +1.36%
data path delay, worst path                     +5.44%                       +2.95%
paths over 5%                                   1                            0
slow or long nets on the 200 worst paths        60                           3
instances with taps                             96,505                       104,077
setup WNS at SS and hold at FF, detailed route  +116.0, +5.0 ps              +101.1, +10.7 ps
=============================================== ============================ ============================

Cause
-----

The set-up takes its RC from the kit's ``setRC.tcl``, which gives every via a resistance (17.2 ohm on
V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7) and gives M2 to M4 more resistance than the extraction
rules (M2 46.2 against 29.7 ohm/um). The extraction rules give vias none. On the first route, removing
the estimate's via resistance alone brought the worst path from +7.85% to +4.38%. The set-up may only
tighten the kit, so we keep its RC and remove the nets on which the extra resistance counts.

On the second route the excess sat on a few nets of each worst path. On the worst one, three weak
inverters (``u_walker_offer._14637_`` with 49 um of wire, ``rebuffer2157`` and ``rebuffer2158`` with
15 and 14 loads) added 29.8 of the 47.6 ps. Each net of the 200 paths is listed below when its slew
at the path's load is over 100 ps on either side, its routed wire over 80 um, or its loads over 32.
Excess is the estimate's delay less the extraction's, over the driving cell and the wire to the
path's load, in ps. The list was taken in a session like the script's, on the same database, SPEF
and paths, by a query that is not part of the repository.

.. code-block:: text

   second route (60 nets)
   driver                                             cell                 loads wire_um  slew_rcx slew_gr wire_rcx wire_gr excess
   u_walker_bid._23581_                               FAx1_ASAP7_75t_SL        1   22.5    130.1   159.9    1.3     1.2    18.4
   u_walker_offer._14637_                             INVx1_ASAP7_75t_L        2   48.7    139.7   167.5    4.6    11.9    14.9
   u_walker_bid._23841_                               AO32x1_ASAP7_75t_L       1   55.9    120.6   142.5    4.1     6.0    11.5
   rebuffer2157                                       INVx1_ASAP7_75t_L       15   14.1    136.4   150.1    2.0     3.0    10.3
   rebuffer6451                                       INVx5_ASAP7_75t_SL       9  127.3     84.4   107.5   14.0    26.4     9.6
   u_walker_bid._23639_                               FAx1_ASAP7_75t_L         1   11.9    117.0   131.1    0.6     0.7     9.1
   u_walker_bid._15733_                               INVx1_ASAP7_75t_SL       4   74.0    147.8   168.4    3.5     4.5     8.8
   u_walker_bid.g_slot[18].u_slot.active$_SDFFE_PP0P_ SDFHx3_ASAP7_75t_L      39   39.2    150.0   157.2    7.4    15.0     7.6
   u_walker_bid._22225_                               FAx1_ASAP7_75t_SL        1   14.1    110.4   126.3    1.2     1.5     7.6
   u_walker_bid._23478_                               AO32x1_ASAP7_75t_L       1   41.4     88.7   103.7    3.2     2.9     7.5
   rebuffer675                                        BUFx5_ASAP7_75t_SL       9   97.1     61.2    73.7    5.6    10.3     7.1
   rebuffer683                                        BUFx3_ASAP7_75t_SL      12   91.7     80.5    96.9   11.2    13.8     6.6
   u_walker_bid._13757_                               INVx1_ASAP7_75t_L       17   14.7    140.6   148.0    1.0     0.9     6.5
   rebuffer3248                                       INVx2_ASAP7_75t_SL      10   61.2     92.4   103.0    2.2     3.4     5.5
   rebuffer1600                                       INVx1_ASAP7_75t_SL       8   27.6    100.8   111.4    2.2     3.3     5.4
   u_walker_offer._15798_                             INVx1_ASAP7_75t_SL      11   28.2    123.2   134.0    0.7     1.3     5.2
   rebuffer2985                                       BUFx3_ASAP7_75t_SL      16   79.7     93.3   105.5    6.6    10.4     4.8
   _3006_                                             INVx1_ASAP7_75t_L        6   30.0    100.0   111.9    0.3     0.2     4.7
   rebuffer2158                                       INVx1_ASAP7_75t_L       14   15.7    136.8   143.8    1.3     1.7     4.6
   rebuffer1601                                       INVx3_ASAP7_75t_L        6   83.3    103.7   111.5   14.1    15.9     4.3
   u_walker_bid._13873_                               INVx1_ASAP7_75t_L        1   49.2    134.5   141.4    8.3    11.3     4.2
   rebuffer709                                        INVx4_ASAP7_75t_SL      10  109.4     86.3    98.8   15.3    21.3     4.1
   rebuffer7045                                       BUFx3_ASAP7_75t_L       31   37.0     92.9   100.6    5.1    13.8     4.1
   u_walker_offer._13800_                             INVx3_ASAP7_75t_SL      32   49.5    115.2   122.7    6.3    11.4     3.7
   rebuffer680                                        BUFx3_ASAP7_75t_SL       5   91.3     67.1    80.7    0.3     0.8     3.6
   rebuffer1203                                       INVx1_ASAP7_75t_L       14   19.2    146.9   151.0    2.8     2.9     3.6
   u_walker_bid.step_minimum[4]$_DFFE_PP_             SDFHx2_ASAP7_75t_L       6  109.1    159.1   179.7    4.6     7.7     3.1
   rebuffer1089                                       INVx1_ASAP7_75t_L       13   13.2    118.6   123.3    1.0     1.0     3.1
   rebuffer7206                                       INVx1_ASAP7_75t_SL      19   20.1    135.9   143.0    1.8     1.9     2.9
   u_walker_bid.g_slot[16].u_slot.active$_SDFFE_PP0P_ SDFHx3_ASAP7_75t_L      37   55.2    161.1   161.3    6.6     8.8     2.2
   u_walker_bid._22348_                               OA21x2_ASAP7_75t_SL     32   32.6    122.8   127.2    7.1     9.5     2.1
   u_walker_offer.u_price._05782_                     INVx1_ASAP7_75t_L       13    6.2    113.6   117.2    0.6     1.1     2.0
   u_walker_bid._23324_                               FAx1_ASAP7_75t_SL        1    8.9     99.1   102.2    0.8     1.6     2.0
   u_walker_bid._16051_                               INVx1_ASAP7_75t_SL      13   11.3    107.1   111.3    2.9     3.4     2.0
   u_walker_offer.u_price._06219_                     INVx1_ASAP7_75t_SL      13    5.0     98.9   101.7    0.4     0.6     1.9
   rebuffer3270                                       INVx1_ASAP7_75t_SL      14   13.4    111.7   114.6    1.5     1.5     1.5
   rebuffer2991                                       BUFx3_ASAP7_75t_SL      35   27.2    101.3   101.5    5.1     8.1     1.4
   u_walker_offer._23666_                             FAx1_ASAP7_75t_SL        1   31.8    178.5   179.8    2.3     1.9     1.2
   u_walker_offer.u_price._09319_                     FAx1_ASAP7_75t_L         2    1.0    100.0   100.8    0.1     0.2     0.8
   u_walker_bid.bank_minimum[287]$_DFF_P_             SDFHx1_ASAP7_75t_L       3   31.5     88.4   103.9    1.9     2.4     0.5
   u_walker_bid.g_slot[0].u_slot.active$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_L       6   22.4    107.0   111.6    0.7     1.0     0.3
   u_walker_offer.u_price._08805_                     FAx1_ASAP7_75t_L         3    1.2    135.8   136.5    0.2     0.2     0.2
   u_walker_bid._16419_                               AO32x2_ASAP7_75t_SL     32   19.3    116.6   118.4    0.6     0.6     0.2
   u_out_arbiter._3582_                               OR3x4_ASAP7_75t_SL      36   56.7     85.0    92.6    0.9     1.4     0.2
   rebuffer1628                                       INVx1_ASAP7_75t_SL       4   48.3    148.7   142.8    8.0     7.4     0.2
   rebuffer2982                                       BUFx6f_ASAP7_75t_L      35   36.3     62.9    65.6    5.7     7.4     0.0
   u_walker_bid.g_slot[8].u_slot.active$_SDFFE_PP0P_  SDFHx3_ASAP7_75t_L      24   29.7    106.6   110.7    1.3     1.1    -0.2
   rebuffer6876                                       BUFx3_ASAP7_75t_SL      33   39.5    100.8   106.4    4.8     9.1    -0.2
   u_walker_bid._14058_                               INVx4_ASAP7_75t_SL      42   52.9    107.5   113.6    0.7     2.8    -0.4
   u_walker_offer.u_price._05874_                     AND2x2_ASAP7_75t_SL     29   29.1    118.5   118.3    1.2     1.7    -1.1
   u_walker_bid.u_price._06468_                       OR3x4_ASAP7_75t_SL      37   59.5     89.1    91.5    3.6     4.8    -1.1
   u_walker_bid.u_price._06457_                       OR3x2_ASAP7_75t_SL      26   35.7    106.3   109.2    1.6     0.6    -1.1
   u_walker_bid.u_price._08907_                       FAx1_ASAP7_75t_L         3    1.2    131.2   128.9    0.2     0.3    -1.4
   u_walker_offer.u_price._05741_                     INVx2_ASAP7_75t_SL      31   30.5    118.6   117.6    1.7     0.9    -2.1
   u_walker_bid._14059_                               INVx4_ASAP7_75t_SL      40   47.1     98.4   101.7    4.5     6.1    -3.2
   u_walker_bid.u_price._07183_                       OR2x4_ASAP7_75t_SL      42   36.1     80.6    81.8    0.6     0.8    -3.3
   u_walker_offer.u_price._07296_                     AND2x4_ASAP7_75t_SL     38   33.2     76.1    77.9    1.6     1.6    -3.5
   rebuffer3237                                       BUFx4_ASAP7_75t_SL      35   43.0     85.5    88.1    1.9     2.5    -5.4
   rebuffer2979                                       INVx8_ASAP7_75t_SL      45   59.1     62.3    65.1    3.3     1.0    -5.6
   u_walker_offer._22774_                             FAx1_ASAP7_75t_L         1   10.9    127.7   114.6    0.6     0.7    -8.8

   with the net limits (3 nets)
   load_slew8680                                      BUFx10_ASAP7_75t_L       5  110.6     37.5    47.5    4.6     8.3     5.7
   rebuffer1587                                       INVx8_ASAP7_75t_L        9   99.1     44.8    51.7    4.9     5.2     2.9
   u_walker_offer._20008_                             INVx8_ASAP7_75t_L       33   36.9     45.2    48.4    2.0     2.5     0.1

Over all nets of the second route's 200 paths, those with over 120 ps of slew added 2 to 7 ps each on
average, and those with over 80 um of wire 3 to 7 ps. Heavily loaded nets with strong drivers (33 to 45
loads) added nothing on average, so load count alone is not the cause at these sizes.

These nets come from three places. Synthesis leaves many drivers at the smallest size (``FAx1``,
``INVx1``, ``SDFHx1``), and under the libraries' 320 ps limit placement repair leaves them, however far
their loads are spread. Timing-driven global placement buffers nets (5,654 ``rebuffer`` cells). The
clock tree stage's setup repair then sizes cells across the design, and on the second route it
downsized 1,251 and changed the Vt of 5,177: ``rebuffer2157`` went from ``INVx2`` SLVT with 76 ps of
slew at placement to ``INVx1`` LVT with 135 ps.

Limits
------

``flow/net_limits.tcl`` sets the limits, which the flow's repair stages read and sign-off does not. It
is sourced before repair at placement (after global placement), at the clock tree (before the setup
repair, so that its sizing keeps them) and at global route.

=================== ========= ===========================================================================
Limit               Value     Reason
=================== ========= ===========================================================================
slew, data paths    120 ps    nets over it added 2 to 7 ps each; 100 ps with a fanout of 32 added 10,300
                              cells (attempt 1)
fanout              48        the first route's 62-load net had twice its extracted wire delay; nets of 33
                              to 45 loads showed no excess
wire length         80 um     nets over it added 3 to 7 ps each; applies before routing, since routed
                              nets are not cut for length
=================== ========= ===========================================================================

At the end of the global route stage no signal pin is over the slew limit
(``reports/groute_electrical.rpt``). After placement 57 pins are, on nets that setup repair and
legalization changed after the repair, and after the clock tree 7.

Attempts
--------

Setup WNS at SS from ``reports/timing_*.txt`` (layout view) and the placement report, with the
correlation of each routed layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Placement
     - Tree
     - Clock tree
     - GR, first
     - GR
     - Route
     - Route hold
     - Cap.
     - Mean
     - Worst
     - Over 5%
   * - second route
     - 96,505
     - +73.4
     - +34.8
     - +99.6
     - +78.0
     - +92.4
     - +116.0
     - +5.0
     - +1.88
     - +0.97
     - +5.44
     - 1
   * - 1: 100 ps, 32 loads, 80 um
     - 106,781
     - +64.8
     - +16.5
     - +53.9
     - +51.3
     - +51.3
     - +58.6
     - +11.2
     - +1.46
     - +1.09
     - +4.30
     - 0
   * - 2: as 3, also in global placement
     - 112,555
     - +79.5
     - +39.5
     - +70.0
     - +72.0
     - +97.2
     - +101.5
     - +10.0
     - +1.42
     - +0.82
     - +3.23
     - 0
   * - 3: 120 ps, 48 loads, 80 um
     - 104,334
     - +54.5
     - +14.3
     - +71.7
     - +69.1
     - +80.6
     - +90.6
     - +6.3
     - +1.42
     - +1.46
     - +4.60
     - 0
   * - 3, slew on data paths
     - 104,077
     - +51.3
     - +5.8
     - +82.0
     - +78.2
     - +91.1
     - +101.1
     - +10.7
     - +0.92
     - +1.36
     - +2.95
     - 0

Setup WNS is in ps at every stage, hold at FF in ps on the routed design, correlation in %. Tree is
before its repair and GR, first before the global route's repair. Cells count taps and are those of
the routed design.

* Attempt 1 met the target, but route WNS fell by 57 ps. Its worst path, in the price stage, runs
  through two buffers that split partial-product nets of 38 loads, and the loss from placement to the
  tree (48.3 ps) was over the placement margin.
* Attempt 2 set the limits before global placement too. Its timing-driven passes then rebuffered the
  design to them (16,000 more ``rebuffer`` cells, east arm at 58.5%). Best in timing and correlation,
  but we did not take it for its size.
* Attempt 3 is the chosen set. It first set the slew limit on the whole design, which also flagged clock
  pins in the stage reports, although the tree is built to its own limit and repair leaves clock nets
  alone. Held to the clocks' data paths, the same limits gave the last row, which this record reports.

The two runs of attempt 3 differ more than their change explains: the worst path moved from +4.60% to
+2.95%, as small changes move the whole layout. What excess is left sits on wires of 20 to 50 um
between buffers, 2 to 8 ps each, on paths between the arms and the elbow (bank to trigger in the first
run, a walker's bank partials in the second). These limits do not change it, so a later change of the
layout can bring the worst path back toward 5%.

Check of the script
-------------------

``make rc-correlation-cases`` runs the script on each case in ``tests/cases/rc_correlation``, which
changes the estimate's RC after the set-up is read. Each must fail on the figure that its name gives
(this layout):

.. code-block:: text

   pass capacitance.layers_high: FAIL capacitance: +11.01 % wire capacitance over 102883 signal nets (estimate 127533.6 fF, OpenRCX 114885.7 fF)
   pass delay_mean.layers_resistive: FAIL delay_mean: +8.75 % mean data path delay over the 200 worst setup paths (mean absolute 8.75 %)
   cases: 2 passed, 0 failed

Not checked
-----------

* Hold paths and the fast corner: the specification names the 200 worst paths, which we read as setup
  paths at the slow corner, where the stage margins are set.
* Coupling: the SPEF's coupling capacitance is read as capacitance to ground, as in the flow's timing.
* The whole sign-off run on this layout has not been made; its slew, capacitance and fanout check reads
  the libraries' limits, not these.
* The loss from placement to the tree is now 45.5 ps, 0.5 ps over the placement stage's 45 ps margin,
  although the tree stage still starts at +5.8 ps.
* The SRAM clock lead moved with the layout: at FF bank 7 leads by 27.6 ps, and 276 hold buffers stand at
  SRAM inputs (``reports/clock_route_fast.txt``). It stays under ``sram_clock_lead`` in
  ``signoff/pending``.
