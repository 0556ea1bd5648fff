RC correlation
==============

The specification asks that global-route parasitics stay within 5% of the OpenRCX extraction, in total
net capacitance and in delay on the 200 worst paths. We measure both with ``scripts/rc_correlation.tcl``
by ``make rc-correlation``. The figures of the release layout come from ``make signoff`` at commit
35d7c67 (``release_1_0.rst``); the attempts below were routed with ``make layout route LAYOUT_THREADS=4``
at commits 21ccbb7 to e3ac83a.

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

On the release layout:

.. code-block:: text

   pass capacitance: +1.39 % wire capacitance over 102238 signal nets (estimate 115414.4 fF, OpenRCX 113832.8 fF)
   pass delay_mean: +1.25 % mean data path delay over the 200 worst setup paths (mean absolute 1.25 %)
   pass delay_worst: +4.09 % at u_trigger.g_side[0].protected_index[1]$_DFFE_PP_/D; 0 of 200 paths over 5 %

=============================================== ================ ================ ================
Figure                                          Second route     Net limits       Release layout
                                                (7e7c2cf)        (e3ac83a)        (35d7c67)
=============================================== ================ ================ ================
wire capacitance, signal nets                   +1.88%           +0.92%           +1.39%
data path delay, mean of the 200 worst paths    +0.97%           +1.36%           +1.25%
data path delay, worst path                     +5.44%           +2.95%           +4.09%
paths over 5%                                   1                0                0
slow or long nets on the 200 worst paths        60               3                not listed
instances with taps                             96,505           104,077          103,385
setup WNS at SS and hold at FF, detailed route  +116.0, +5.0 ps  +101.1, +10.7 ps +85.0, +9.4 ps
=============================================== ================ ================ ================

The release layout adds the SRAM tap rules of ``clock_lead.rst``, the margins of
``margin_schedule.rst`` and clock branch repeaters to the net limits.

Cause
-----

The set-up takes its RC from the kit's ``setRC.tcl``, which gives every via a resistance (17.2 ohm on
V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7) and gives M2 to M4 more resistance than the extraction
rules (M2 46.2 against 29.7 ohm/um). The extraction rules give vias none. On the first route, removing
the estimate's via resistance alone brought the worst path from +7.85% to +4.38%. The set-up may only
tighten the kit, so we keep its RC and remove the nets on which the extra resistance counts.

On the second route the excess sat on a few nets of each worst path. On the worst one, three weak
inverters (``u_walker_offer._14637_`` with 49 um of wire, ``rebuffer2157`` and ``rebuffer2158`` with
15 and 14 loads) added 29.8 of the 47.6 ps. A net of the 200 paths counts when its slew
at the path's load is over 100 ps on either side, its routed wire over 80 um, or its loads over 32.
Excess is the estimate's delay less the extraction's, over the driving cell and the wire to the
path's load, in ps. The ten largest of the second route's 60 are below, with the three left by the
limits. The list was taken in a session like the script's, on the same database, SPEF and paths, by a
query that is not part of the repository, and was not taken again on the release layout.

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
   ... 50 more, down to -8.8 ps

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

Release 2.0
-----------

Release 2.0 was laid out anew with the same set-up and net limits. Two layouts of its flow were
measured with ``make rc-correlation``; the second is the release layout, in the recording run at
724e2a9:

=============================================== ====================== ======================
Figure                                          Pins moved (bfef09d)   Release (724e2a9)
=============================================== ====================== ======================
wire capacitance, signal nets                   +0.95%                 +1.58%
data path delay, mean of the 200 worst paths    +1.78%                 +0.81%
data path delay, worst path                     +5.35%                 +3.09%
paths over 5%                                   5                      0
signal nets                                     104,122                102,845
=============================================== ====================== ======================

.. code-block:: text

   pass capacitance: +1.58 % wire capacitance over 102845 signal nets (estimate 116068.8 fF, OpenRCX 114267.0 fF)
   pass delay_mean: +0.81 % mean data path delay over the 200 worst setup paths (mean absolute 0.81 %)
   pass delay_worst: +3.09 % at u_walker_bid.g_slot[8].u_slot.remaining[27]$_DFFE_PP_/D; 0 of 200 paths over 5 %

The first layout placed the trigger and AHB pins anew (the pin placer chose them for the new netlist),
and failed: five paths into the walkers' step minimum and the trigger's offer strategy were 5.0 to
5.35% slow on the estimate. The release layout keeps release 1.0's pins (``flow/pins_release_1_0.txt``)
and passes with 1.9 points to spare. We did not trace the five paths further, so the worst path still
moves by more than a point between layouts of one flow, as it did in release 1.0. Clock nets are not
judged; their wire capacitance is 10.5% high on the estimate.

Not checked
-----------

* Hold paths and the fast corner: the specification names the 200 worst paths, which we read as setup
  paths at the slow corner, where the stage margins are set.
* Coupling: the SPEF's coupling capacitance is read as capacitance to ground, as in the flow's timing.
* The margin to 5% is not large: the worst path moved by 1.7 points between two runs of one attempt and
  sits at +4.09% on the release layout. The excess left is on wires of 20 to 50 um between buffers,
  which the limits do not change.
