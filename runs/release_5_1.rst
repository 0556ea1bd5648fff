Release 5.1, the SRAM's derated checks
======================================

Release 5.1 lays out both cells again from releases 4.0's and 5.0's RTL, with the SRAM's setup and hold
checks derated as the specification states (*Clocking*, *Constraints*). The IDs stay 0x4950_0400 (L) and
0x4952_0500 (rectangle).

The finding
-----------

Both modes' SDC derated the SRAM (``fakeram7_128x64``, whose Liberty is a single typical view) with
``set_timing_derate -cell_delay`` at 0.90 early and 1.10 late. In OpenSTA, the timer of the layout and of
the sign-off, ``-cell_delay`` scales the SRAM's delay arcs and leaves its timing checks as the Liberty
gives them, so every stage and sign-off run had timed its 730 input pins against 50 ps of setup and hold,
not the 55 ps that the clock lead was sized for. Both SDCs now add ``set_timing_derate -cell_check
-early 1.10`` and ``-late 1.10`` on the SRAM; the early factor applies to hold.

``scripts/sram_input_slack.tcl`` (``make sram-input-slack``) reports the worst setup and hold slack on
the SRAM inputs at each corner on the routed layout and its extraction (``8_route.spef``), one corner a
session, with each worst path. On release 4.0's L and release 5.0's rectangle, rebuilt at 3fdfae7 with
their final DEFs (302f143d, 5e51c3fc), the derate takes 5.0 ps from every figure:

.. list-table:: Worst SRAM input slack on the earlier layouts, without and with the check derate (ps)
   :header-rows: 1

   * - Cell
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - L, 50 ps checks
     - +186.1
     - +404.3
     - +524.6
     - +84.8
     - +43.6
     - +21.1
   * - L, 55 ps checks
     - +181.1
     - +399.3
     - +519.6
     - +79.8
     - +38.6
     - +16.1
   * - rectangle, 50 ps checks
     - +146.3
     - +369.4
     - +494.6
     - +87.8
     - +46.1
     - +21.4
   * - rectangle, 55 ps checks
     - +141.3
     - +364.4
     - +489.6
     - +82.8
     - +41.1
     - +16.4

Neither earlier layout fails with the derate. Synthesis reads the same SDC, so the netlists changed
(the L's from md5 85fdb723, 83,405 cells, to 83,455 cells; the rectangle's from 83,465 to 83,494), and
both cells were laid out again.

Layouts
-------

Each line is ``make route sram-input-slack rc-correlation stage-margins clock-lead`` for each cell in one
clone, at six layout threads; the timing is the layout's own (``8_route.spef``, SS setup, FF hold).

1. 9b6c29d, the derate alone (lead aimed at 50 ps): the rectangle's tree stage left bank 6's input hold at
   +11.0 ps on placement estimates, under the 12 ps hold margin, so ``stage-margins`` failed; the tree's
   hold repair leaves the SRAM inputs to the lead, since the specification allows no hold cell on a path
   into an SRAM. The L passed (tree hold +13.0 ps).
2. ac8f4dc, lead aimed at 53 ps: stage margins passed for both (tree hold +13.0 ps each), leads 51.8 to
   58.0 ps at FF in both, RC correlation passed in both (worst path +4.03% L, +3.60% rectangle), worst
   SRAM input hold at FF +18.9 ps (L) and +20.4 ps (rectangle). The rectangle's route came out at +41.9 ps
   setup, under the 45 ps kept for a metal ECO: its global route had been repaired to the 4 ps stage
   margin only (+28.6 ps). Its worst path is the bid price stage's multiplier, launched from the price
   stage's gated branch about 50 ps after the capture register's clock. Detailed routing had gained 7.9
   to 17.9 ps on the global route's estimate.
3. a11d929, global route repaired to 38 ps (45 less 7.9, rounded up): routed setup +62.6 ps (L) and +63.4
   ps (rectangle), hold +11.1 and +8.3 ps; 147 and 143 more cells at global route than in 2. This is the
   release's layout (final DEFs c36f957c and d381faf9).

SRAM inputs of the release's layouts
------------------------------------

The same script on the recording run's routed layouts (a11d929), with the sign-off's own extraction of
each corner (``report/parasitics/SS.spef``, ``TT.spef``, ``FF.spef`` of each cell's sign-off) in place of
the flow's. Every SRAM input is timed; none is under 0.

.. list-table:: Worst SRAM input slack of release 5.1, 55 ps checks (ps)
   :header-rows: 1

   * - Cell
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - L
     - +192.7
     - +402.1
     - +517.6
     - +75.9
     - +39.0
     - +16.7
   * - rectangle
     - +160.4
     - +382.5
     - +506.1
     - +84.7
     - +42.3
     - +18.7

On the flow's extraction (``8_route.spef``), as in the first table, the worst hold at FF with the 55
ps checks rose from +16.1 to +18.6 ps (L) and from +16.4 to +20.6 ps (rectangle), with leads of 51.6 to
57.4 and 52.1 to 57.7 ps at FF against release 4.0's 45.5 to 53.8 and release 5.0's 47.9 to 53.1 ps. The L's worst hold path at FF, on the sign-off's extraction, shows the derated
check (the earlier constraints gave 50.0 on this line):

.. code-block:: text

   Startpoint: g_bank[9].u_bank.move_data[41]$_DFFE_PP_
   Endpoint: g_bank[9].u_bank.u_sram.u_macro
   Path Type: min
    Delay   Time   Description
     1.4  159.4 ^ g_bank[9].u_bank.move_data[41]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    36.2  195.6 ^ g_bank[9].u_bank.move_data[41]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    11.8  207.4 v g_bank[9].u_bank.u_sram._181_/Y (OAI22x1_ASAP7_75t_SL)
     2.3  209.7 v g_bank[9].u_bank.u_sram.u_macro/wd_in[41] (fakeram7_128x64)
           209.7   data arrival time
     1.9  135.6 ^ g_bank[9].u_bank.u_sram.u_macro/clk (fakeram7_128x64)
     8.0  143.6   clock uncertainty
    -5.7  138.0   clock reconvergence pessimism
    55.0  193.0   library hold time
           193.0   data required time
            16.7   slack (MET)

The sign-off's effective SDC of each cell and corner (``report/timing/func/*/effective.sdc``) holds both
``-cell_check`` derates on ``fakeram7_128x64``.

Sign-off
--------

The recording run, ``make signoff SIGNOFF_FLAGS=--record`` at a11d929 in a clone with an empty build
folder (133 minutes, with other runs beside it), built the layouts of the third line above again (final
DEFs c36f957c and d381faf9) and ended ``SIGNOFF PASS implied_pricer: 29 passed`` and ``SIGNOFF PASS
implied_pricer_rect: 29 passed``. Its figures:

.. code-block:: text

   implied_pricer       setup SS/TT/FF +70.8/+178.2/+229.3 ps, hold SS/FF +26.5/+11.5 ps, shift setup +737 ps
                        standard cells 11.844 mW, 14,416.0 um2; 70.09 mW in all; IR 1.11% VDD, 1.35% VSS
                        port skew 11.2 ps, clock-pin slew 33.9 ps, 83,445 synthesized cells, 643.9 mm of wire
   implied_pricer_rect  setup SS/TT/FF +74.0/+168.9/+220.7 ps, hold SS/FF +20.1/+8.8 ps, shift setup +638 ps
                        standard cells 11.870 mW, 14,409.2 um2; 70.13 mW in all; IR 1.40% VDD, 1.20% VSS
                        port skew 13.6 ps, clock-pin slew 31.4 ps, 83,484 synthesized cells, 640.8 mm of wire

Project checks of the same run:

.. code-block:: text

   L     PASS stage_margins: 4 stages at or above their margins, the route at or above zero
         loss place to tree: setup +81.0 ps (over the 74 ps margin)
         loss cts to groute_first: setup -0.1 ps, hold +12.4 ps (over the 12 ps margin)
         pass delay_worst: +3.44 % at u_ingest.q_offer[4]$_SDFFE_PP0P_/D; 0 of 200 paths over 5 %
         PASS sram_lead: 10 SRAMs lead by 51.6 to 57.4 ps at fast, within 40 to 60
   rect  PASS stage_margins: 4 stages at or above their margins, the route at or above zero
         loss place to tree: setup +76.3 ps (over the 74 ps margin)
         pass delay_worst: +4.28 % at u_out_arbiter.g_buffer[0].count[0]$_SDFF_PP0_/D; 0 of 200 paths over 5 %
         PASS sram_lead: 10 SRAMs lead by 52.1 to 57.7 ps at fast, within 40 to 60
         FAIL cells_area_off: the script failed, but not as cells_area_off.expect expects

The last line is the power and area case that grew the first cell of the tree stage's list by 1 um2 and
expected the script to stop at the tree stage; in the new rectangle that cell is resized by the tree
stage, which counts the extra area as its own change, and the script stopped at the global route
(``global_route does not add up``). 4aec1ee makes the case grow the first cell that the tree stage keeps
from placement with the same master; on the recording run's layouts the script then stops with ``cts
does not add up`` on both cells. ``make`` ended with exit 2, and the rectangle's register-gating and
slack-by-unit cases did not run in this run.

The rectangle's RC correlation now passes, so its row of ``signoff/pending`` went with the recording
(c3ba6d1). The losses from placement to the tree over the 74 ps margin did not fail a stage: the tree
stage's own repair reached +45.5 ps (L) and +40.5 ps (rectangle) against its 22 ps margin. dc31969
raises the placement margin to 82 ps (``margin_schedule.rst``).

The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 4aec1ee with an empty
build folder, built the same final DEFs (c36f957c, d381faf9). The L's verdicts:

.. code-block:: text

   PASS  faults       28 of 28 items passed, 701 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS implied_pricer: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project check of the L passed in it, the power and area cases with the mended case included.
The rectangle's sign-off command then ended ``SIGNOFF PASS implied_pricer_rect: 30 passed`` (record 21 of
21, 4 of 4 planted faults), and its project checks passed up to the revision turn, RC correlation
(worst path +4.28%), stage margins, pin tables, SRAM clock lead and spare table included. The run was
then stopped, with the machine, while the rectangle's unit benches were compiling: those benches, the
route-check cases, the clock-slew check and its case, and the power and area reports with all their
cases did not run, and ``make`` gave no exit status. No ``make signoff`` has shown every project check
of release 5.1's rectangle passing, so that rectangle is not signed off. 319a290 lays both cells out
again (``layouts_319a290.rst``).
