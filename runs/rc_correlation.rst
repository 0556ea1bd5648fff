RC correlation
==============

The specification asks that global-route parasitics stay within 5% of the OpenRCX extraction, in total
net capacitance and in delay on the 200 worst paths. We measure both with ``scripts/rc_correlation.tcl``
by ``make rc-correlation``, with the script of the commit that adds this record, on the routed
layout of commit 8a99966 (``make route LAYOUT_THREADS=8``, the first route).

Method
------

One session at the slow corner, functional mode, with the routed database ``8_route.odb``:

* The global-route estimate (``estimate_parasitics -global_routing``) is taken from the global route's
  guides kept in the database, with the set-up's layer and via RC. The same estimate on ``7_groute.odb``
  gave the same figures to the last digit.
* The reference is the OpenRCX SPEF written by the detailed-route stage (``8_route.spef``).
* Capacitance is the wire capacitance summed over the 98,527 signal nets. Pin loads are the same on
  both sides and are left out, so the figure is the stricter one.
* Delay is the data path delay (launch clock pin or input port to endpoint) of the 200 worst setup
  paths found on the extracted design, timed again through the same pins with the estimate. The script
  judges the mean and the worst path against 5% and exits non-zero on either.

Result
------

.. code-block:: text

   pass capacitance: +1.92 % wire capacitance over 98527 signal nets (estimate 116999.1 fF, OpenRCX 114794.6 fF)
   pass delay_mean: +1.64 % mean data path delay over the 200 worst setup paths (mean absolute 1.68 %)
   FAIL delay_worst: +7.85 % at u_out_arbiter.imp_data[65]$_SDFFE_PP0P_/D; 5 of 200 paths over 5 %

   clock nets: +12.82 % wire capacitance over 793 nets (estimate 4835.2 fF, OpenRCX 4285.8 fF)
   slack: -12.9 ps mean change from OpenRCX to the estimate over the same paths

The capacitance and the mean delay meet the specification. The worst path does not: five paths lie
over 5%, all from ``imp_ready`` into the output arbiter's ``imp_data`` registers. The estimate is
pessimistic on nearly every path: the mean difference is +1.64% and the mean absolute one 1.68%.

Second route
------------

``make signoff`` runs the same script on the layout of the second route (commit 7e7c2cf,
``second_route.rst``):

.. code-block:: text

   pass capacitance: +1.88 % wire capacitance over 95301 signal nets (estimate 115573.7 fF, OpenRCX 113446.4 fF)
   pass delay_mean: +0.97 % mean data path delay over the 200 worst setup paths (mean absolute 0.97 %)
   FAIL delay_worst: +5.44 % at u_walker_offer.step_minimum[0]$_DFFE_PP_/D; 1 of 200 paths over 5 %

   clock nets: +9.75 % wire capacitance over 851 nets (estimate 4441.7 fF, OpenRCX 4047.2 fF)

With the ``imp_ready`` paths repaired at placement, the worst paths are now the walkers' minimum trees,
and one of the 200 is over 5%. The cause is the same, and the miss stays listed in ``signoff/pending``.

Diagnosis
---------

On the worst path, the estimate and the extraction agree on every cell but one. The inverter
``rebuffer4641`` drives 62 loads over 46 fF. At its load ``u_out_arbiter._4120_/B2`` the estimate
gives 42.4 ps of wire delay and 136.7 ps of slew, against 21.2 ps and 87.8 ps extracted, while the
net's wire capacitance is only 13% higher (16.8 against 14.9 fF) and its total load 4%. The excess is
resistance.

The set-up takes its RC from the kit's ``setRC.tcl``, which gives every via a resistance (17.2 ohm on
V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7) and gives M2 to M4 more resistance than the extraction
rules (M2 46.2 against 29.7 ohm/um). The extraction rules and the technology LEF give vias no
resistance at all, so OpenRCX counts none. We timed the same paths with the estimate's RC changed, in
the same session:

=================================================== =========== ========== =========== ================
Estimate's RC                                       Capacitance Delay mean Delay worst Paths over 5%
=================================================== =========== ========== =========== ================
set-up as generated                                 +1.92%      +1.64%     +7.85%      5
layer resistance from the extraction rules          +1.92%      +1.49%     +6.51%      2
vias without resistance                             +1.92%      +0.77%     +4.38%      0
both                                                +1.92%      +0.64%     +3.66%      0
=================================================== =========== ========== =========== ================

Via resistance that the extraction does not count is the main cause. Taking the estimate's via
resistance from the extraction rules would bring every figure within 5%. It lowers values below the
kit's ``setRC.tcl``, which the set-up's own check refuses today, since the set-up may only tighten the
kit. Which of the kit's two sources the set-up follows for RC is a decision for the specification, and
until it is taken the worst-path figure stands as a miss.

The clock nets are 12.8% over in the estimate, which moves the launch and capture latencies by about
10% (326.9 against 298.0 ps of clock network delay on the worst path's launch side). They are shown, not
judged, since the specification counts signal nets.

Check of the script
-------------------

``make rc-correlation-cases`` runs the script on each case in ``tests/cases/rc_correlation``, which
changes the estimate's RC after the set-up is read. Each must fail on the figure that its name gives
(second route's layout):

.. code-block:: text

   pass capacitance.layers_high: FAIL capacitance: +12.06 % wire capacitance over 95301 signal nets (estimate 127131.1 fF, OpenRCX 113446.4 fF)
   pass delay_mean.layers_resistive: FAIL delay_mean: +7.71 % mean data path delay over the 200 worst setup paths (mean absolute 7.74 %)
   cases: 2 passed, 0 failed

Every layer's capacitance 10% high fails the capacitance figure. Every layer's resistance ten times the
set-up's must fail the mean delay: the 200 worst paths are dominated by cells, and on the second
route's layout three times no longer did (+2.06%).

Not checked
-----------

* Hold paths and the fast corner: the specification names the 200 worst paths, which we read as setup
  paths at the slow corner, where the stage margins are set.
* Coupling: the SPEF's coupling capacitance is read as capacitance to ground, as in the flow's timing.
* The layout after a change of the set-up's via resistance has not been routed again; the table above
  times the same routed design with a different estimate.
