Stage margin schedule
=====================

Placement, the clock tree and global route each repair timing to a margin that covers what the next
stage will lose, and the detailed route must close at zero or better. The margins are set in
``flow/margins.tcl``. The stage scripts take their repair targets from it, and
``scripts/stage_margins.tcl`` holds every stage of a run to it (``make stage-margins``, one of the checks
of ``make signoff``).

Measure
-------

A stage's figure is its worst setup and hold slack over the slow and fast corners, from
``reports/timing_STAGE.txt`` (``place_wns.rpt`` and ``place_func_wns.rpt`` for placement). The reports
give two views: as repaired, with ``scan_en`` free, and as the functional mode reads it, with ``scan_en``
at 0. The worse view counts. The loss of a step is the figure at the end of a stage minus the first figure
of the next, before that stage repairs anything:

* placement to the tree (``timing_tree.txt``), setup only, since placement times ideal clocks. From
  release 2.0 on, the tree's first figure is taken after its electrical repair (see *Release 2.0*
  below);
* the repaired tree to the first global route (``timing_groute_first.txt``);
* the repaired global route to the extracted detailed route.

The check prints each step's loss beside its verdicts. A margin is the largest loss of its step, rounded
up to the next picosecond.

Runs
----

Every run below starts from the second route's scan-stitched database and runs ``make
layout-detail-route LAYOUT_THREADS=4`` in a build area of its own. Runs A to U take the stage scripts of
commit 0272059 (those of the second route), and runs V, W and V2 those of commit baa020d, which limits
slew, fanout and wire length at every repair stage and so gives other placements. The changes tried:

1. the repair targets are read from ``flow/margins.tcl``;
2. after each hold repair at the tree and at global route, hold is repaired again with ``scan_en`` at 0;
3. each stage reads the constraints once parasitics exist: after the tree's placement estimate, after the
   first global route's estimate and after the SPEF;
4. in runs C to G only, the tree and global route also read the constraints again before their final
   report;
5. in run V2 only, hold repair aims 1 ps over its margin.

The second route is the ``make signoff`` run of commit 7e7c2cf, at six threads. Its scripts at four and
eight threads gave the same reports to the last digit, so the thread count adds no spread. The margin
for placement chooses the placement, so runs were made at placement margins of 39, 45 and 59 ps.

Loss by step, in ps; a negative loss is a gain:

============ ========== ========================== ======= ========== ========= ========= =========
Run          Changes    Margins (place, tree,      Place   Tree to    Tree to   Global to Global to
                        global route)              to tree global,    global,   detailed, detailed,
                                                           setup      hold      setup     hold
============ ========== ========================== ======= ========== ========= ========= =========
second route none       45, 25/12, 5/3             38.6    21.6       40.6      -23.6     6.5
A            1          39, 22/41, 0/7             58.1    -14.5      31.3      -14.7     1.5
B            1, 2       59, 22/12, 0/7             39.2    14.7       20.4      9.8       14.6
C            1 to 4     59, 22/12, 0/7             39.2    14.7       9.5       -18.5     -0.5
D            1 to 4     45, 22/12, 0/7             38.6    10.1       11.5      -19.1     1.4
E            1 to 4     39, 22/12, 0/7             58.1    -3.0       5.1       -5.5      0.3
F, G         1 to 4     59, 15/12, 0/2 and 4/2     39.2    4.2        7.2       3.1       -0.7
H39          1 to 3     39, 15/12, 4/2             58.1    4.8        8.8       -9.6      0.4
H45          1 to 3     45, 15/12, 4/2             38.6    -1.6       25.3      -4.7      5.4
H59          1 to 3     59, 15/12, 4/2             39.2    18.1       7.2       2.9       -0.7
R45          1 to 3     45, 15/26, 4/6             38.6    -10.6      45.4      -11.7     7.6
S            1 to 3     59, 22/12, 10/8            39.2    14.7       9.5       -18.6     -0.5
S45          1 to 3     45, 22/12, 10/8            38.6    10.1       24.4      -19.0     1.3
T            1 to 3     59, 19/12, 4/8             39.2    2.0        7.0       -2.0      -0.4
T45          1 to 3     45, 19/12, 4/8             38.6    21.5       25.9      -10.0     3.8
U            1 to 3     59, 22/12, 4/8             39.2    14.7       9.5       -18.6     -0.5
W            none       45, 25/12, 5/3             45.5    3.8        4.8       -10.0     0.9
V            1 to 3     59, 22/12, 4/8             36.4    19.1       9.3       -14.0     2.9
V2           1 to 3, 5  59, 22/12, 4/8             36.4    18.7       12.5      -6.5      3.8
============ ========== ========================== ======= ========== ========= ========= =========

Causes
------

Port budgets. The constraints count every port budget from the clock arrival at one register, which is
picked as the tree's mean when the constraints are read. The stage scripts of commit 0272059 read them
right after loading a database, before any parasitics exist, so the register is picked on a tree without
wires. At the second route's first global route the worst hold paths are ports (``scan_in[7]`` into a
scan input at the slow corner, -28.6 ps, then ``upd_data`` into ``u_ingest``); read again on the
global-route parasitics, the same database gives -16.5 ps. On the routed layout of run B, reading the
constraints after the SPEF moves setup from +99.0 to +120.2 ps and hold from -4.0 to +11.2 ps. Change 3
removes that offset. The pick still moves when repair resizes cells near the tree's leaves. In run D the
tree's database, read again right after its repair, showed -0.9 ps on ``upd_data`` into
``u_ingest.held_data`` where the repair had left +12.0 ps. Change 4 made this a failure of the tree stage
itself, so we dropped it, and the move now shows as loss at the next stage.

Functional view. With ``scan_en`` held at 0 some cells time faster arcs than with it free. On the worst
functional hold path after the tree of run A, a full adder's ``CI`` to ``SN`` arc took -7.5 ps against
+7.8 ps. The repair saw the free view only, and functional hold stayed 10.6 ps under it (+8.0 against
+18.6 ps). Change 2 repairs both views, which then agree at every stage of every run that has it.

Tree hold margin. The rule gives 41 ps from the second route. In run A, 27,629 endpoints were under it
and repair stopped at its buffer limit after 19,091 hold buffers. Setup after the tree fell to +39.6 ps
(+52.7 and +76.9 ps in runs E and H39, the same placement at 12 ps), and the loss to global route was
still 31.3 ps. At 26 ps (run R45), 14,951 hold buffers went in and the loss grew from 25.3 ps (H45, the
same placement at 12 ps) to 45.4 ps. The loss sits in the port budgets and grows with the margin, so a
margin at the tree cannot cover it. Global route repairs hold on its own parasitics.

Legalization. The tree's hold repair ends at its margin, and the legalization after it can take a little
back: run V ended its repair at +12.03 ps and reported +11.9 ps after the legalization that follows,
under its 12 ps margin. Change 5 aims the repair 1 ps higher, and run V2 reports +13.0 ps.

Schedule
--------

From every run with change 3 (C to V2), which the schedule is meant for:

=============== ============ =========== ==============================================================
Stage           Setup margin Hold margin From
=============== ============ =========== ==============================================================
placement       59 ps        none        58.1 ps, placement margin 39 (H39; also A, E)
clock tree      22 ps        12 ps       setup 21.5 ps (T45); hold not from the loss (above), unchanged
global route    4 ps         8 ps        setup 3.1 ps (F, G), hold 7.6 ps (R45)
detailed route  0            0           the specification
=============== ============ =========== ==============================================================

Against the old schedule (45, 25/12, 5/3) placement rises by 14 ps, because the smaller placement
margin of run A gave a larger loss to the tree. Global route needs less setup margin, as the detailed
route gains setup in most runs and loses at most 3.1 ps. Its hold margin rises from 3 to 8 ps.

Three runs of a clock-tree experiment on the second route's placement (not in this commit) lost 40.7 to
42.7 ps of setup to the tree, gained setup to global route and lost 4.1 to 22.6 ps of hold there, and
2.5 to 5.8 ps of hold to the detailed route: inside the schedule but for the tree's hold. Without
change 2, their functional hold after the tree was +11.3 ps, under its 12 ps margin.

Runs without change 3 show other losses, such as 9.8 ps of setup and 14.6 ps of hold from global route
to the detailed route in run B, read before the SPEF. From those runs (the second route, A, B and W) the
schedule would be 59, 22/41 and 10/15, and the tree's hold margin is not reachable.

Final run
---------

The release layout (commit 35d7c67, ``make signoff``; ``release_1_0.rst``) has every change above, the
SRAM tap rules of ``clock_lead.rst`` and the clock branch repeaters. ``make stage-margins`` on its
reports:

.. code-block:: text

   pass place setup: +66.5 ps (layout +66.5, func +66.5), margin 59 ps
   pass cts setup: +53.5 ps (layout +53.5, func +53.5), margin 22 ps
   pass cts hold: +13.0 ps (layout +13.0, func +13.0), margin 12 ps
   pass global_route setup: +71.4 ps (layout +71.4, func +71.4), margin 4 ps
   pass global_route hold: +10.5 ps (layout +10.5, func +10.5), margin 8 ps
   pass detail_route setup: +85.0 ps (layout +85.0, func +85.0), margin 0 ps, route closes at 0 or better
   pass detail_route hold: +9.4 ps (layout +9.4, func +9.4), margin 0 ps, route closes at 0 or better
   loss place to tree: setup +56.1 ps
   loss cts to groute_first: setup +1.8 ps, hold +4.8 ps
   loss global_route to detail_route: setup -13.6 ps, hold +1.1 ps
   PASS stage_margins: 4 stages at or above their margins, the route at or above zero

With the tap buffers kept beside their taps, the tree's hold loss to global route is 4.1 to 5.4 ps in
the runs that have that change (``clock_lead.rst`` and this one), under the 12 ps margin that the tree
keeps. Every loss of this run lies inside the schedule.

Release 2.0
-----------

Release 2.0 was laid out anew on the folded RTL, with the spare cells and the reworked clock tree
(``clock_lead.rst``). Its tree is deeper: the builder now places a buffer every 60 um, and the
registers' mean arrival at SS rose from 272.6 to 301.6 ps. We measured the losses on three layouts of
that flow. The first is edc90a5's placement with the tree and route stages of bfef09d, run stage by
stage; the others come from ``make all`` in clean clones of their commits:

============================== ============ =========== ============ =========== ===========
Layout                          Place, tree  Tree to     Tree to      Global to   Global to
                                             global,     global,      detailed,   detailed,
                                             setup       hold         setup       hold
============================== ============ =========== ============ =========== ===========
first integration (edc90a5)     73.5         8.3         12.7         -8.9        -1.6
pins moved (bfef09d)            60.4         15.2        9.2          -24.6       -0.6
release (724e2a9)               44.0         0.6         8.0          -7.6        1.1
============================== ============ =========== ============ =========== ===========

- The first layout lost 73.5 ps from placement to the tree, over the placement's 59 ps margin, so the
  margin follows it: 74 ps from aad0b7c on (``flow/margins.tcl``). The two later layouts were placed
  with it.
- On the release's own placement the tree's first figure was -59.0 ps. The tree stage's scan re-order
  hangs new scan wires on functional outputs, and before the stage's electrical repair one of them gave
  ``u_walker_offer.bank_minimum[303]``'s ``QN`` a slew of 568 ps (at 79ef038, a session of our own that
  stopped the stage at its report). That repair removes such nets before any timing repair, and no
  placement margin can foresee them, so from 180ddb0 on the tree's first figure is taken after it. The
  earlier layouts' figures were taken before it; their losses above include such nets where they had
  any. Moving the report changed the layout a little, since the timing that it updates steers the
  repair after it: the routed DEF and the views of 180ddb0 differ from those of cdef310.
- The tree's hold loss to global route was 12.7 ps on the first layout, over its 12 ps margin, and 9.2
  and 8.0 ps on the later two. The margin stays at 12 ps for the reason in *Causes*: the loss sits in
  the port budgets and grows with the margin.
- The release layout's stages, from ``make stage-margins`` in the recording run at 724e2a9:

.. code-block:: text

   pass place setup: +105.5 ps (layout +105.5, func +105.5), margin 74 ps
   pass cts setup: +75.5 ps (layout +75.5, func +75.5), margin 22 ps
   pass cts hold: +13.0 ps (layout +13.0, func +13.0), margin 12 ps
   pass global_route setup: +88.5 ps (layout +88.5, func +88.5), margin 4 ps
   pass global_route hold: +12.6 ps (layout +12.6, func +12.6), margin 8 ps
   pass detail_route setup: +96.1 ps (layout +96.1, func +96.1), margin 0 ps, route closes at 0 or better
   pass detail_route hold: +11.5 ps (layout +11.5, func +11.5), margin 0 ps, route closes at 0 or better
   loss place to tree: setup +44.0 ps
   loss cts to groute_first: setup +0.6 ps, hold +8.0 ps
   loss global_route to detail_route: setup -7.6 ps, hold +1.1 ps
   PASS stage_margins: 4 stages at or above their margins, the route at or above zero

Every loss of the release layout lies inside the schedule.

Releases 3.0 to 5.1 and 319a290
-------------------------------

The final layout of each later release, from ``make stage-margins`` in its recording run, and the
layouts of 319a290 (``make route stage-margins`` for each cell, in a clone at six layout threads), which
the release run of 319a290 built again and signed off (``layouts_319a290.rst``):

=================================== ============ ============ ============ ============ ============
Layout                               Place, tree  Tree to      Tree to      Global to    Placement
                                                  global,      global,      detailed,    margin
                                                  setup        hold         setup
=================================== ============ ============ ============ ============ ============
release 3.0, L, 1.2412 ns            36.2         18.9         4.6          -31.3        74
release 4.0, L                       56.6         6.0          11.2         -6.0         74
release 5.0, rectangle               41.4         5.0          7.3          -8.2         74
release 5.1, L                       81.0         -0.1         12.4         -5.5         74
release 5.1, rectangle               76.3         11.4         5.3          -6.8         74
319a290, L                           70.3         8.7          7.4          -11.0        82
319a290, rectangle                   79.0         13.6         4.3          -9.5         82
=================================== ============ ============ ============ ============ ============

- Release 5.1's L lost 81.0 ps from placement to the tree, over the 74 ps that release 2.0's 73.5 ps had
  set, and its rectangle 76.3 ps. No stage failed, since the tree stage's own repair reached +45.5 and
  +40.5 ps against its 22 ps margin, but a placement that just met 74 ps would have started the tree
  about 7 ps under zero. The placement margin is 82 ps from dc31969 on, 81.0 rounded up.
- With it, the placements of 319a290 reached +125.0 ps (L) and +129.4 ps (rectangle), against +115.8
  and +124.7 ps in release 5.1, and every loss of both layouts lies inside the schedule; the routes
  closed at +81.7 and +77.4 ps of setup and +9.3 and +12.0 ps of hold.
- Release 5.1's L lost 12.4 ps of hold from the tree to global route, over the tree's 12 ps hold margin,
  which stays for the reason in *Causes*; the layouts of 319a290 lost 7.4 and 4.3 ps.
- Not covered: the third trial floorplan of the rectangle in release 5.0 (559969a, a region of 40 x
  56.16 um for the output arbiter), which was dropped for the first floorplan, went from +118.0 ps at
  placement to +24.1 ps at the tree, a loss of 93.9 ps (``release_5_0.rst``). The schedule counts
  the released layouts and the runs above; a floorplan like that one would need a placement margin of
  94 ps.

The check
---------

``make stage-margins`` runs the script on ``build/layout/reports``. It fails on a stage under its margin,
a route under zero, a missing or empty report, a line it cannot parse, a report of another stage, a
detailed route whose cell count differs from its global route's, and a schedule without a setup margin
for every stage. ``make stage-margins-cases`` runs it on each report set in
``tests/cases/stage_margins`` and passes only where it fails with the line in the case's ``.expect``
file. The sets are copies of the second route's reports with one change each, taken from real reports
where one exists (the first route's placement figure of +26.3 ps, a clock-tree report of an earlier run
with +7.3 ps of functional hold). It takes well under a second, so ``make ci`` runs it too.

Not measured
------------

* The schedule rests on one netlist and floorplan and five placements; thread counts of 4 to 8 gave the
  same figures. With the net limits of commit baa020d, a 45 ps placement margin gave a placement figure
  of +51.3 ps (run W) and 59 ps gave +66.5 ps (V, V2).
* Setup loss from placement to the tree compares worst paths, which are not the same paths.
* Shift mode (``scan_en`` at 1) is not reported by the stages; sign-off times it.
* Run V2 stops after the detailed route: fill, the views and sign-off were not run on it. The release
  layout is not among the runs that set the schedule; its losses are checked against it above.
