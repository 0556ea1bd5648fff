Layouts of 319a290, the placement margin at 82 ps
=================================================

Release 5.1's L lost 81.0 ps of setup from placement to the tree, over the 74 ps placement margin. dc31969
raises that margin to 82 ps (``margin_schedule.rst``), and 319a290 mends the SRAM lead trim that the new
placement showed wanting. The RTL, the constraints and the synthesized netlists are release 5.1's
(83,445 cells in the L, 83,484 in the rectangle), and so are the ``ID`` values.

.. image:: cells_319a290.png
   :width: 600

The placement margin
--------------------

``make route stage-margins clock-lead`` for each cell, at six layout threads, in a clone of dc31969 with
release 5.1's synthesis: the placement's repair to 82 ps gave +125.0 ps (L) and +129.4 ps (rectangle),
against +115.8 and +124.7 ps in release 5.1, and every stage met its margin (route +76.5 and +74.1 ps
setup). But ``make signoff SIGNOFF_FLAGS=--record`` on those layouts reported, among the L's project
checks:

.. code-block:: text

   FAIL sram_lead: g_bank[6].u_bank.u_sram.u_macro leads by 61.2 ps at fast, outside 40 to 60

and that run was stopped there; none of its figures is used. The tree stage's report
(``cts_sram_taps.txt``) shows the cause: bank 6's branch had no delay buffer, its trim came to 57.7 ps,
and legalization took the lead to 61.4 ps; the trim that follows legalization adds no cells, so it could
not slow the branch again.

The lead trim
-------------

Letting the second trim add a delay buffer took bank 6 to 51.4 ps, but the tree stage's hold on that
SRAM's inputs then came to +10.3 ps, under the 12 ps margin (``stage-margins`` failed; worst path
``g_bank[6].u_bank.move_data[37]`` to ``wd_in[37]``). The trim had a single delay size. Resizing that
one delay buffer on the tree stage's database (``6_cts.odb``), with the lead on the extraction rules and
the hold on the set-up's wire values, as the stage reports them:

.. list-table:: Bank 6 of the L at the tree stage, by the size of its delay buffer
   :header-rows: 1

   * - Delay buffer
     - Lead (ps)
     - Worst SRAM input hold (ps)
   * - BUFx4
     - 51.4
     - +10.3
   * - BUFx6f
     - 58.6
     - +17.9
   * - BUFx8
     - 52.8
     - +11.7
   * - BUFx12f
     - 56.8
     - +16.4
   * - BUFx16f
     - 54.0
     - +13.4

So 319a290 times every clock buffer size for the delay buffer next to the channel buffer in each trim
(``flow/sram_branch.tcl``), and the tree stage trims a lead still more than 3 ps off the aim once more,
with new delay buffers allowed, before legalizing again (``flow/cts.tcl``).

The layouts
-----------

``make route stage-margins clock-lead spare-table-check`` for each cell in the same clone at 319a290
(final DEFs c67d05c5 and cad07f77):

.. code-block:: text

   L     pass place setup: +125.0 ps (layout +125.0, func +125.0), margin 82 ps
         pass cts setup: +54.1 ps (layout +54.1, func +54.1), margin 22 ps
         pass cts hold: +13.0 ps (layout +13.0, func +13.0), margin 12 ps
         pass global_route setup: +70.7 ps (layout +70.7, func +70.7), margin 4 ps
         pass global_route hold: +11.9 ps (layout +11.9, func +11.9), margin 8 ps
         pass detail_route setup: +81.7 ps (layout +81.7, func +81.7), margin 0 ps, route closes at 0 or better
         pass detail_route hold: +9.3 ps (layout +9.3, func +9.3), margin 0 ps, route closes at 0 or better
         loss place to tree: setup +70.3 ps
         loss cts to groute_first: setup +8.7 ps, hold +7.4 ps
         loss global_route to detail_route: setup -11.0 ps, hold +2.6 ps
         PASS stage_margins: 4 stages at or above their margins, the route at or above zero
         PASS sram_lead: 10 SRAMs lead by 51.4 to 56.5 ps at fast, within 40 to 60
   rect  pass place setup: +129.4 ps (layout +129.4, func +129.4), margin 82 ps
         pass cts setup: +50.4 ps (layout +50.4, func +50.4), margin 22 ps
         pass cts hold: +13.0 ps (layout +13.0, func +13.0), margin 12 ps
         pass global_route setup: +67.9 ps (layout +67.9, func +67.9), margin 4 ps
         pass global_route hold: +11.4 ps (layout +11.4, func +11.4), margin 8 ps
         pass detail_route setup: +77.4 ps (layout +77.4, func +77.4), margin 0 ps, route closes at 0 or better
         pass detail_route hold: +12.0 ps (layout +12.0, func +12.0), margin 0 ps, route closes at 0 or better
         loss place to tree: setup +79.0 ps
         loss cts to groute_first: setup +13.6 ps, hold +4.3 ps
         loss global_route to detail_route: setup -9.5 ps, hold -0.6 ps
         PASS stage_margins: 4 stages at or above their margins, the route at or above zero
         PASS sram_lead: 10 SRAMs lead by 51.6 to 54.2 ps at fast, within 40 to 60

Both routes keep more than the 45 ps of setup kept for a metal ECO, and every loss lies inside the
schedule. The spare tables of ``doc/`` are those of these layouts (``spare-table-check`` passed on both).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` was started at 15:07 UTC in a fresh clone of 319a290 with an
empty build folder. It built the same final DEFs (c67d05c5, cad07f77) and judged the L first:

.. code-block:: text

   PASS  faults       28 of 28 items passed, 701 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS implied_pricer: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project check of the L passed in it, the power and area reports and all their cases included
(no log of the L's checks holds a failure). The L's figures from that run (``report.json`` and the
project checks):

.. code-block:: text

   setup SS/TT/FF +89.3/+184.7/+230.0 ps, hold SS/FF +24.2/+10.4 ps, shift setup SS +745 ps
   standard cells 11.919 mW (power_by_class), 70.17 mW in all; 14,374.0 um2 of standard cells
   83,445 synthesized cells, 95,324 placed cells; 644.2 mm of wire; router and drc violations 0
   IR 1.35% (worst rail); port skew 13.2 ps; clock-pin slew 33.1 ps (sign-off)
   clock-network slew 48.9 ps at SS, 44.4 ps at TT (at most 60)
   RC correlation: capacitance +0.87%, mean path delay +1.19%, worst path +4.61% (0 of 200 over 5%)
   PASS stage_margins, PASS sram_lead (51.4 to 56.5 ps at FF)

It then judged the rectangle:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 252 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS implied_pricer_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every project check of the rectangle passed as well: its unit benches, route-check cases, clock slew and
its case, view renaming, and the power and area reports with every case (power by class 4, cells by
cause 3, register gating 4, slack by unit 2). ``make`` ended with exit 0 at 17:12 UTC. The rectangle's
figures:

.. code-block:: text

   setup SS/TT/FF +80.2/+170.8/+218.3 ps, hold SS/FF +29.6/+11.8 ps, shift setup SS +632 ps
   standard cells 11.988 mW (power_by_class), 70.24 mW in all; 14,433.1 um2 of standard cells
   83,484 synthesized cells, 95,794 placed cells; 643.1 mm of wire; router and drc violations 0
   IR 1.40% (worst rail); port skew 18.6 ps; clock-pin slew 33.2 ps (sign-off)
   clock-network slew 51.3 ps at SS, 44.0 ps at TT (at most 60)
   RC correlation: capacitance +0.89%, mean path delay +1.45%, worst path +3.59% (0 of 200 over 5%)
   PASS stage_margins, PASS sram_lead (51.6 to 54.2 ps at FF)

Both cells are signed off at 319a290. The record check compared with ``runs/signoff.csv``, which then
held release 5.1's figures; every figure of both cells lay within its 2%.

Recording
---------

``make signoff SIGNOFF_FLAGS=--record`` then ran on the release run's build, in the same clone brought
to 01da592 (documents alone changed since 319a290, so no stage was built again), from 18:38 to
20:14 UTC. A first start with ``SIGNOFF_FLAGS="--release --record"`` was stopped after the sign-off
command refused the pair (``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``). The recording run ended:

.. code-block:: text

   SIGNOFF PASS implied_pricer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS implied_pricer_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with every project check of both cells passing and ``make`` exit 0. It wrote the rows of both cells in
``runs/signoff.csv``, and every figure equals the release run's: setup 0.089286 and 0.080212 ns, hold
0.010365 and 0.011844 ns, 70.1696 and 70.2397 mW in all, 11.9193 and 11.9876 mW and 14,374 and 14,433.1
um2 of standard cells, 644,202 and 643,062 um of wire.

Figures for the hand-off documents
----------------------------------

The README's results table and the integration notes give the figures of these layouts from the
release run's build (``report.json`` of each cell, the project checks' logs, ``build/layout/reports``
and ``build/views``, and the same under ``build/rect``). Four sets of figures come from commands run
afterwards on that build, outside ``make``:

- the SRAM input slack, ``scripts/sram_input_slack.tcl`` with the settings that ``make
  sram-input-slack`` gives it, at each corner on each routed layout:

  .. code-block:: text

     L     slow     worst setup slack 167.0 ps at g_bank[0].u_bank.u_sram.u_macro/addr_in[3]
     L     fast     worst hold slack 19.1 ps at g_bank[6].u_bank.u_sram.u_macro/wd_in[33]
     rect  slow     worst setup slack 180.1 ps at g_bank[4].u_bank.u_sram.u_macro/addr_in[3]
     rect  fast     worst hold slack 21.1 ps at g_bank[4].u_bank.u_sram.u_macro/wd_in[21]

- the drivers without parasitics, OpenSTA's ``report_parasitic_annotation -report_unannotated`` on
  each cell's views netlist and typical SPEF (L 1,014, rectangle 1,186; each corner's views log gives
  the same counts);
- the Liberty models' clock tree path arcs, read from each model at the 20 ps index of the input
  transition;
- the comparison of the three SPEF files of each cell, net by net, with a script that is not in the
  repository.
