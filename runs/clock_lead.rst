SRAM clock lead and the hold loss after the tree
================================================

Each SRAM is clocked ahead of the registers that drive its inputs, so that their fast clock-to-output
meets the SRAM's hold. The window is 40 to 60 ps at FF, where SRAM hold binds; at TT and SS the lead is
only reported, and setup at the SRAM inputs is judged by sign-off. The second route missed the window in
bank 5 (36.7 ps), and it lost 40.6 ps of hold from the clock tree to the first global route against a
12 ps margin. Both came from one fault in the tree stage.

The figures below come from ``make route LAYOUT_THREADS=4``, ``make clock-lead`` and
``make clock-lead-cases`` at commit 413182d; two runs of ``make route`` gave the same reports to the last
digit. The "before" columns are the second route (``runs/second_route.rst``).

Cause
-----

We timed the tree stage step by step in sessions of our own, which are not part of the flow. Right after
the SRAM taps were chosen, the registers' mean early clock arrival at FF was 147.5 ps. After
the electrical repair it was 183.8 ps, with no clock cell changed: the wire delay of the root's net went from
12.9 to 46.0 ps and that of the centre buffer's net from 12.8 to 41.4 ps. The ten tap buffers had moved
from beside their taps to their SRAMs' channels, 80 to 180 um away. Buffer insertion puts a new buffer
in the region of its load, here the channel buffer's, and legalization then pulled each tap buffer into
that region, which hung every long tap wire on a tree net.

So every SRAM lead was chosen on a tree that was 36 ps faster than the one that left the stage (bank 5's
early lead moved from 43.4 to 81.9 ps), which is why the global-route stage had to trim the leads. The
port budgets, read just before the electrical repair, followed the faster tree too: the saved tree-stage
database, timed again with the constraints read afresh, gave -7.8 ps of hold at FF on the ``upd_data``
inputs where the stage itself had reported +12.0 ps.

At the first global route (the saved databases timed again) the worst losses of hold were on shift
paths, whose capture clocks came 10 to 22 ps later on the global-route estimate of the long root and
centre nets, and whose long scan wires came 10 to 18 ps faster on their routed layers:

.. code-block:: text

   endpoint (second route, FF)                           tree   global route  capture  data
   g_bank[5].u_bank.count[2][2]$_SDFFE_PP0P_/SI          +39.9  +4.1          +17.8    -18.0
   u_walker_bid.g_slot[4].u_slot.next_price[19]/SI       +14.5  -16.9         +16.8    -14.7
   u_walker_offer.u_price.product_2[39]$_DFF_P_/SI       +27.6  +0.0          +9.5     -18.1

The stage's -28.6 ps was the second of these at SS: the stage figure is the worse of the two corners,
not FF alone.

Against extraction, the set-up's global-route estimate put the registers' clock pins 15.6 ps late on the
mean and the SRAMs' 7 to 16 ps late on the second route's netlist (10.6 ps and 6 to 17 ps on this run's).
It overstated most leads, and the old trim aimed at 38 ps on it. The same estimate with the kit's
extraction rules put this run's registers 0.3 ps late and every SRAM within 3 ps.

Fix
---

- The tap buffer and the repeaters leave the channel's region as soon as they are made, and the tap
  buffer stands beside the pin of the tap net nearest its SRAM, so that the branch shares the net's own
  wire. On the root's net the tap stays beside the root buffer (five taps at its far end slowed the tree by
  17 ps), and a tap wire over 160 um is taken only where no shorter tap exists.
- The lead is aimed at 50 ps, the centre of the window, on the late arrivals of the fast corner, as the
  clock report measures it. The tree stage chooses the tap on early arrivals, then tries each count of
  delay buffers from none to three with the best size of the channel buffer (and, without delay buffers,
  a stronger tap buffer), and keeps the closest.
- The global-route stage times the leads on the global routes with the kit's extraction rules and trims
  any lead more than 3 ps from 50 ps the same way. Repair there then goes on with the set-up's own wire
  values, so the repairs and the RC correlation see the estimate they saw before.
- ``scripts/clock_report.tcl`` judges the leads where a window is given. ``make clock-lead`` runs it on the
  extracted layout at FF and fails on a lead outside 40 to 60 ps; ``make clock-lead-cases`` runs the two
  cases of ``tests/cases/clock_lead``, which must fail.

.. code-block:: text

   PASS sram_lead: 10 SRAMs lead by 48.6 to 55.3 ps at fast, within 40 to 60
   pass bank0_clock_early: FAIL sram_lead: g_bank[0].u_bank.u_sram.u_macro leads by 128.2 ps at fast, outside 40 to 60
   pass bank5_clock_late: FAIL sram_lead: g_bank[5].u_bank.u_sram.u_macro leads by 28.8 ps at fast, outside 40 to 60

Leads
-----

SRAM clock lead on the mean of its 202 driving registers, in ps, routed and extracted
(``clock_route_CORNER.txt``):

====== ====== ================================================================
Corner Run    Banks 0 to 9
====== ====== ================================================================
FF     before 55.5, 41.2, 43.5, 44.3, 44.8, 36.7, 42.9, 45.4, 43.1, 43.0
FF     after  51.1, 52.6, 50.3, 53.5, 55.3, 52.6, 50.3, 48.6, 51.4, 49.6
TT     before 62.3, 43.8, 48.6, 51.9, 52.1, 43.0, 50.3, 56.5, 53.7, 52.3
TT     after  55.6, 55.7, 58.6, 66.6, 63.6, 65.7, 63.0, 62.0, 64.9, 63.4
SS     before 78.7, 52.0, 61.5, 68.1, 68.1, 57.3, 65.0, 77.4, 73.6, 70.2
SS     after  68.1, 65.6, 75.6, 91.7, 81.1, 90.5, 87.4, 87.5, 90.5, 89.3
====== ====== ================================================================

The global-route stage's estimate with the extraction rules (``groute_sram_lead.txt``) was within 2.1 ps
of the extracted FF lead in every bank. The TT and SS leads are larger, as the lead scales with gate delay.

Hold buffers at SRAM inputs, banks 0 to 9:

====== ======================================== =====
Run    Banks 0 to 9                             Total
====== ======================================== =====
before 0, 28, 5, 8, 19, 43, 0, 0, 0, 0           103
after  0, 2, 0, 0, 0, 0, 0, 0, 0, 0              2
====== ======================================== =====

The two buffers of bank 1 were placed by the global-route stage's hold repair, on the set-up's estimate,
which puts bank 1's clock pin 16.9 ps late against extraction (the registers' 10.6 ps). Bank 1 leads by
52.6 ps once extracted.

Clock tree at FF (register clock pins, late arrivals): mean 173.9 ps (206.7 before), spread 28.0 ps (39.4).
At TT the clock-pin slew is at most 32.8 ps and 54.1 ps anywhere in the network. Hold buffers in the whole
routed design: 707 (the second route had 1,031).

Stages
------

Setup at SS and hold in ps (``timing_*.txt``, layout view with ``scan_en`` free); hold is the worse of FF
and SS:

===================================== ====== ====== ====== ======
Stage                                 WNS    Hold   WNS    Hold
                                      before before after  after
===================================== ====== ====== ====== ======
tree, before repair                   +34.8  -32.2  +30.7  -30.6
clock tree, repaired                  +99.6  +12.0  +77.5  +12.0
first global route, before repair     +78.0  -28.6  +78.3  +7.9
global route, repaired                +92.4  +11.5  +78.3  +11.5
detailed route, extracted             +116.0 +5.0   +88.4  +9.0
===================================== ====== ====== ====== ======

======================================= ============ ============ ========== ===========
Step                                    Hold loss    Hold loss    Hold       Setup loss
                                        before       after        margin     after
======================================= ============ ============ ========== ===========
clock tree to first global route        40.6         4.1          12         gain 0.8
global route to detailed route          6.5          2.5          3          gain 10.1
======================================= ============ ============ ========== ===========

At the first global route the worst hold is now +7.9 ps at FF and +16.1 ps at SS. The largest losses are
still on shift paths with long scan wires (up to 24 ps, on ends with 29 to 34 ps in hand at the tree),
where the placement estimate prices the wire 14 to 19 ps slower than its global route.

Sign-off timing
---------------

``signoff run signoff/implied_pricer.toml --only slack,clocks,electrical -j 4`` on this layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 959 s
   PASS  slack        39 of 39 items passed, 962 s
   PASS  clocks       16 of 16 items passed, 1856 s
   figures: period_ns=1.2412 setup_slack_ns=0.097759 hold_slack_ns=0.010133

   hold/func/FF   0.010133 ns g_bank[6].u_bank.entry_second[36]$_DFFE_PP_/QN to g_bank[6].u_bank.entry_first[12]$_DFFE_PP_/SI
   hold/func/SS   0.020394 ns scan_in[0] to u_walker_offer.u_price.product_sum[52]$_DFF_P_/SI
   setup/func/SS  0.097759 ns u_walker_bid.g_slot[14].u_slot.active$_SDFFE_PP0P_/QN to u_walker_bid.bank_partial[164]$_SDFF_PP0_/D
   port_skew/func/SS/clk_core 0.012033 ns (at most 0.06206)
   slew/func/TT   31.088 ps (at most 60)

The worst hold at FF is no longer at an SRAM input (the second route's was +4.4 ps at bank 5's). Timed on
the flow's SPEF in a session of our own, the worst hold at each SRAM's inputs at FF is 21.0 to 31.0 ps.
Setup at SS fell from +125.3 to +97.8 ps, and port register skew from 19.7 to 12.0 ps.

With the net limits and the margin schedule
-------------------------------------------

Later commits repair long and slow nets to limits at placement, tree and global route, take the
stage margins from ``flow/margins.tcl`` and change the placement. The tree and global-route stages of
this record run there unchanged; each new placement gives another tree.

- At the merge of commit 2b354f9 the root buffer stood in the die's centre, and no tap under 160 um
  brought banks 8 and 9 into the window (38.2 and 39.6 ps at FF).
- Commit 8edb5a8 then timed taps over 160 um where the best shorter one left the SRAM more than 5 ps late
  of the aim. On that placement every lead came within 44.0 to 52.5 ps, with 48 hold buffers at the inputs
  of banks 0 and 9. At the next merge (commit e6217d7) it moved banks 5 and 6 onto root taps of 213 and
  222 um, which the estimates priced 9 ps off: bank 5 led by 39.9 ps with 60 hold buffers at its inputs.
  Commit 84c96be takes the rule back.

``make route LAYOUT_THREADS=4``, ``make clock-lead`` and ``make clock-lead-cases`` at commit 84c96be,
whose flow scripts are those of commit 7371fa0:

.. code-block:: text

   PASS sram_lead: 10 SRAMs lead by 46.7 to 53.7 ps at fast, within 40 to 60
   pass bank0_clock_early: FAIL sram_lead: g_bank[0].u_bank.u_sram.u_macro leads by 121.5 ps at fast, outside 40 to 60
   pass bank5_clock_late: FAIL sram_lead: g_bank[5].u_bank.u_sram.u_macro leads by 27.7 ps at fast, outside 40 to 60
   PASS stage_margins: 4 stages at or above their margins, the route at or above zero

====== ================================================================
Corner Lead, banks 0 to 9
====== ================================================================
FF     48.5, 50.1, 53.7, 53.2, 49.5, 50.0, 49.9, 49.5, 49.2, 46.7
TT     54.6, 56.3, 66.1, 62.9, 63.9, 62.6, 60.8, 60.3, 59.7, 60.1
SS     69.0, 71.1, 91.1, 81.8, 91.9, 86.5, 82.7, 81.1, 80.2, 85.4
====== ================================================================

No hold buffer stands at an SRAM input; 608 hold buffers in the whole design. Clock tree at FF: mean
167.7 ps, spread 32.8 ps.

===================================== ====== ======
Stage                                 WNS    Hold
===================================== ====== ======
tree, before repair                   +26.4  -26.6
clock tree, repaired                  +75.8  +13.0
first global route, before repair     +72.9  +7.6
global route, repaired                +108.1 +10.7
detailed route, extracted             +120.2 +10.5
===================================== ====== ======

The hold loss is 5.4 ps from the tree to the first global route and 0.2 ps from global to detailed route.
The worst slew in the clock network is 76.4 ps at TT, at bank 9's engine clock gate: the tree builder put
three clock gates, up to 133 um apart, on one leaf net (``clknet_leaf_1_clk_core``). Register clock pins
see at most 33.4 ps.

Not done
--------

- Setup fell, at detailed route from +116.0 to +88.4 ps and at sign-off from +125.3 to +97.8 ps. We
  have not traced it to the clock change.
- The tree stage's margins (25 ps of setup, 12 of hold) and the global-route stage's (5 and 3) are as
  before, set from the losses of the first route; the losses above would allow less.
- The long scan wires above are still priced slow at the tree stage; the tree stage's hold repair does
  not see their global routes.
- No whole sign-off run was made on any of these layouts, only the three timing groups on the first.
- A tap wire of 200 um or more, from the root to the far arm, is priced 8 to 14 ps off extraction by
  every estimate we have, and the global-route stage's hold repair pads the inputs of its SRAM. Placements
  that leave an SRAM no shorter tap are not yet served.
- The 133 um leaf net to three clock gates, with 76.4 ps of slew at TT, is not mended; sign-off's clock
  slew check reads register clock pins only.
- The lead at TT and SS is reported only. At SS bank 3 leads by 91.7 ps; sign-off's setup at SS, which
  covers the SRAM input paths, passed with it.

Release 2.0
-----------

Release 2.0 was laid out anew, so the clock tree could change where release 1.0 left weaknesses: bank
0's lead of 41.7 ps at FF with 15 hold buffers at its inputs, and the worst slew in the clock network.
The figures below are ``scripts/clock_report.tcl`` on the release layout (``make all`` at 724e2a9 in
the recording run's clone), one corner per session, on the routed database and its SPEF.

Causes
~~~~~~

- Bank 0's lead. The global-route stage's trim took out bank 0's three delay buffers and put in three
  new ones. Given no location, the buffer inserter placed one of them 21 um down the channel from the
  SRAM's pin, and the lead was then timed on global routes that no longer reached the moved pin and had
  none for the new net: the stage measured 47.6 ps, extraction 41.7 ps. Replayed on release 2.0's first
  placement, the old script did the same to bank 1 (41.9 ps).
- The slew figure. The clock report of release 1.0 read register, SRAM and clock-gate pins only, never
  buffer pins, so the 57.2 ps it gave at TT was not the worst. A probe of our own on release 1.0's
  routed database, before it was rebuilt, found 74.3 ps at TT at a tap buffer's input on
  ``clknet_1_0__f_clk_core``. On release 2.0's first placement the old tree stage gave 110.6 ps at TT
  and 116.9 ps at SS, on a 254 um net to six loads that the SRAM taps hung from.
- With the spare flops among its sinks, the tree builder drove seven leaf buffers from a BUFx4 (61.8
  ps at SS), and the tree and global-route stages put 36 hold buffers at SRAM inputs, 24 of them at
  bank 7. Their repair priced the SRAM clock branches on the set-up's wire values, which put bank 7's
  lead 4 ps lower than the kit's extraction rules did; routed, the SRAM hold needed none of them.

Changes
~~~~~~~

- Branch buffers are placed where they are made. The channel buffer drives the SRAM's pin, with delay
  buffers before it in the channel, and tap wires over 100 um take a BUFx16f (``flow/sram_branch.tcl``,
  shared by the tree and global-route stages). The global-route trim resizes and removes delay buffers
  but adds none, and the leads are measured again after the last incremental route.
- Taps and trims are timed on estimates with the kit's extraction rules. A tap that would take its
  tree net's slowest pin over 50 ps at SS is taken only where no other exists.
- The tree is built with a buffer every 60 um. After it is built, every clock buffer whose net's
  slowest input exceeds 50 ps at SS on the estimate is sized up, or doubled at the largest size.
- Hold repair at the tree and global-route stages sets the SRAM inputs' hold checks aside while it
  runs and times them again after. SRAM hold rests on the lead, and sign-off judges it.
- The clock report walks each clock from its port and gives the slew at every pin of the network by
  kind of pin, and counts hold cells on every path into an SRAM.

Result
~~~~~~

SRAM clock lead on the mean of its 202 driving registers, in ps, banks 0 to 9, with no hold cell on
any path into an SRAM at any corner (release 1.1: 15 buffers at bank 0):

====== ===========================================================
Corner Lead
====== ===========================================================
FF     50.9, 47.2, 50.2, 54.9, 50.1, 49.2, 49.7, 49.7, 50.3, 50.1
TT     63.6, 60.0, 63.5, 70.0, 61.7, 61.1, 61.1, 62.3, 62.5, 62.6
SS     88.9, 84.5, 88.6, 98.4, 84.5, 83.8, 83.5, 86.8, 86.1, 87.0
====== ===========================================================

Worst slew by kind of pin of ``clk_core``'s network, in ps:

===================== ====== ====== ====== ====================================================
Pin                   FF     TT     SS     worst pin at SS
===================== ====== ====== ====== ====================================================
buffer input          34.8   42.9   61.8   ``clkbuf_0_u_walker_bid_u_price__00552__double/A``
buffer output         25.9   33.7   48.8   ``clkbuf_5_12__f_clk_core/Y``
clock gate CLK        37.4   40.2   48.2   ``g_bank[4].u_bank.u_gate.u_icg/CLK``
clock gate GCLK       33.4   42.9   61.8   ``u_walker_bid.u_price.u_gate.u_icg/GCLK``
register clock        27.7   33.6   47.3   ``u_walker_offer.bank_minimum[123]$_DFF_P_/CLK``
SRAM clock            19.3   25.2   36.6   ``g_bank[7].u_bank.u_sram.u_macro/clk``
===================== ====== ====== ====== ====================================================

``clk_fabric``'s worst is 42.9 ps at SS and 32.8 ps at TT. The worst pin anywhere is 42.9 ps at TT,
against 74.3 ps in release 1.0. At SS, the bid price stage's clock gate drives the input of a leaf
buffer and its double at 61.8 ps, over 60: the sizing step aims at 50 ps on the estimate, sizes only
buffers, and missed this net on the extracted layout. ``make clock-lead`` passes (47.2 to 54.9 ps) and
both of its cases fail as they must.
