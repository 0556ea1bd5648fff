Runs
====

One row a run that decided something. Figures are read from the run's own reports; each run names the
commit and the command that made it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
   * - Trial placement (``trial_placement.rst``)
     - 5fac726
     - ``make ci`` in a clean clone
     - detailed placement, global route for congestion
     - +26.3 (func, SS, ideal clocks)
     - 0
     - not timed (no clock tree)
     - 0
     - not routed
     - 95,257 placed (84,782 synthesized)
     - 11,956 synthesized standard cells
   * - First route (``first_route.rst``)
     - 8a99966
     - ``make route LAYOUT_THREADS=8`` in a clean clone
     - detailed route and fill, GDS
     - +101.4 (SS, extracted); sign-off +111.2
     - 0
     - +10.5 (FF); sign-off +9.4
     - 0
     - 0 (router's checker)
     - 99,673 with taps
     - 17,794.6 with SRAMs
   * - Second route (``second_route.rst``)
     - 7e7c2cf
     - ``make signoff SIGNOFF_FLAGS=--record``
     - detailed route and fill, GDS, views, whole sign-off
     - +116.0 (SS, extracted)
     - 0
     - +5.0 (FF)
     - 0
     - 0 (router's checker)
     - 96,505 with taps
     - 17,606.5 with SRAMs
   * - Net limits (``rc_correlation.rst``)
     - e3ac83a
     - ``make layout route LAYOUT_THREADS=4``, ``make rc-correlation``
     - detailed route and fill
     - +101.1 (SS, extracted)
     - 0
     - +10.7 (FF)
     - 0
     - 0 (router's checker)
     - 104,077 with taps
     - 18,435.9 with SRAMs
   * - SRAM clock taps (``clock_lead.rst``)
     - 413182d
     - ``make route LAYOUT_THREADS=4``, ``make clock-lead``
     - detailed route and fill; sign-off slack, clocks, electrical
     - +88.4 (SS, extracted); sign-off +97.8
     - 0
     - +9.0 (FF); sign-off +10.1
     - 0
     - 0 (router's checker)
     - 96,152 with taps
     - 17,587.2 with SRAMs
   * - Margin schedule, run V2 (``margin_schedule.rst``)
     - baa020d with the stage-script changes of 43cc82a
     - ``make layout-detail-route LAYOUT_THREADS=4``
     - detailed route
     - +51.5 (SS, extracted)
     - 0
     - +6.9 (FF)
     - 0
     - 0 (router's checker)
     - see the record
     - .
   * - Merged flow
     - 280db81
     - ``make layout route LAYOUT_THREADS=6``, ``make checks``, ``make rc-correlation``, ``make clock-lead``,
       ``make stage-margins``
     - detailed route and fill, GDS
     - +120.2 (SS, extracted)
     - 0
     - +10.5 (FF)
     - 0
     - 0 (router's checker)
     - 103,464 with taps
     - 18,431.9 with SRAMs
   * - Clock branch repeaters (``release_1_0.rst``)
     - 35d7c67
     - ``make route LAYOUT_THREADS=6``, ``make clock-lead``, ``make rc-correlation``, ``make stage-margins``
     - detailed route and fill, GDS
     - +85.0 (SS, extracted)
     - 0
     - +9.4 (FF)
     - 0
     - 0 (router's checker)
     - 103,385 with taps
     - 18,397.6 with SRAMs
   * - Release 1.0 (``release_1_0.rst``)
     - 35d7c67, then 3aa86e2
     - ``make signoff SIGNOFF_FLAGS=--record``, then ``SIGNOFF_FLAGS=--release``, clean checkouts
     - detailed route and fill, GDS, views, whole sign-off; SIGNOFF PASS in both
     - +85.0 (SS, extracted); sign-off +94.9
     - 0
     - +9.4 (FF); sign-off +9.6
     - 0
     - 0 (router's checker); sign-off drc passes
     - 103,385 with taps
     - 18,397.6 with SRAMs
   * - Release 1.1 ECO (``eco_release_1_1.rst``)
     - c1b946e (flow), 8b02048 (patches)
     - ``make eco`` from release 1.0's ``9_final.odb``
     - incremental route of the patch, fill, GDS
     - +83.4 (SS, extracted)
     - 0
     - +9.6 (FF)
     - 0 (incremental global route)
     - 0 (router's checker)
     - 104,206 with taps (857 added, 36 removed)
     - 18,518.6 with SRAMs
   * - Release 1.1 (``eco_release_1_1.rst``)
     - 6e8b1df, then db19db4
     - ``make signoff SIGNOFF_FLAGS=--record``, then ``SIGNOFF_FLAGS=--release`` in a clean clone
     - ECO, views, whole sign-off of ``implied_pricer_eco.toml``; SIGNOFF PASS in both
     - +83.4; sign-off +93.3
     - 0
     - +9.6; sign-off +9.7
     - 0
     - 0; sign-off drc passes
     - 104,206 with taps
     - 18,518.6 with SRAMs
   * - Release 2.0 (``release_2_0.rst``)
     - 724e2a9, then c2417d8
     - ``make signoff SIGNOFF_FLAGS=--record``, then ``SIGNOFF_FLAGS=--release``, each in a clone of its own
     - layout anew to GDS with spares, views, whole sign-off; SIGNOFF PASS in both
     - +96.1; sign-off +107.5
     - 0
     - +11.5; sign-off +11.3
     - 0
     - 0; sign-off drc passes
     - 104,885 with taps and spares
     - 14,761 standard cells (sign-off)
   * - Release 2.1 ECO (``eco_release_2_1.rst``)
     - 7ce1e67, then 31fa3d1
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clone with release 2.0's build, then
       ``SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder
     - metal-only ECO on release 2.0's routed database, 9 spares, 21 nets rerouted, views, whole
       sign-off; SIGNOFF PASS in both
     - +96.1; sign-off +107.5
     - 0
     - +10.9; sign-off +11.3
     - 0
     - 0; sign-off drc passes
     - 104,885, none added, moved or resized
     - 14,761 standard cells (sign-off)

   * - Release 3.0 baseline (``power_area_baseline.rst``)
     - 5ecce87
     - ``make route`` in a clean clone; ``signoff run ... --only placement,power,parasitics,slack,clocks,electrical``
     - the folded design through release 2.0's flow to GDS; SIGNOFF PARTIAL, 6 passed
     - +110.4 (flow's extraction); sign-off +116.7
     - 0
     - +10.1; sign-off +10.1
     - 0
     - 0 (router's checker)
     - 104,928 with taps and spares
     - 14,753 standard cells (sign-off)
   * - Release 3.0 trial, clock gating inferred in synthesis (``release_3_0.rst``, attempt 2)
     - 5ecce87 with the synthesis script changed (not committed)
     - ``make route``; ``signoff run ... --only timing,power`` and ``--only placement``
     - to GDS; SIGNOFF PARTIAL, 9 and 1 passed; dropped (DR-44)
     - sign-off +86.8
     - 0
     - sign-off +10.0
     - 0
     - 0 (router's checker)
     - 87,725 placed without taps
     - 13,565.5 standard cells (sign-off)
   * - Release 3.0, RTL gates and a 160 ps slew bound (``release_3_0.rst``, attempt 4)
     - 15866ea
     - ``make route`` in a clean clone
     - to GDS
     - +141.7 (flow's extraction)
     - 0
     - +11.1
     - 0
     - 0 (router's checker)
     - 98,405 with taps and spares
     - 14,188.9 standard cells (LEF sizes)
   * - Release 3.0, with placement leaving the netlist alone (``release_3_0.rst``, attempt 5)
     - 15866ea with ``flow/place.tcl`` as in 743839f
     - ``make route``; ``signoff run ... --only placement,power,goals``
     - to GDS; placement and power pass, standard cells 9.70 mW and 13,892 um2
     - +71.9 (flow's extraction)
     - 0
     - +9.7
     - 0
     - 0 (router's checker)
     - 96,441 with taps and spares
     - 13,892 standard cells (sign-off)
   * - Release 3.0 (``release_3_0.rst``)
     - 963db7a, then 7390cb7
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clone built from an empty folder, then
       ``SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder
     - to GDS, views, whole sign-off; SIGNOFF PASS in both (record 21 of 21, faults 28 of 28 in the
       release run); same final DEF (md5 69ef717f)
     - +71.9; sign-off +81.5
     - 0
     - +9.7; sign-off +9.7
     - 0
     - 0; sign-off drc passes
     - 96,441 with taps and spares
     - 13,892 standard cells (sign-off), 9.700 mW
   * - Release 4.0 trial, the period alone at 1.000 ns (``speed_grade_baseline.rst``)
     - 3d23d5e with the period changed
     - ``make layout-finish LAYOUT_THREADS=6`` in a clean clone; ``signoff run ... --only
       placement,power,parasitics,slack,clocks,electrical``
     - to GDS; SIGNOFF PARTIAL, 6 passed; stage margins fail at placement (-105.5 against 74)
     - +43.5 (flow's extraction); sign-off +57.6
     - 0
     - +11.2; sign-off +10.8
     - 0
     - 0 (router's checker)
     - 99,172 with taps and spares
     - 14,383 standard cells (sign-off), 12.203 mW
   * - Release 4.0, every RTL measure, placement repairing the whole design (``release_4_0.rst``,
       attempt 4)
     - c223807
     - ``make layout-finish LAYOUT_THREADS=4``
     - to GDS
     - +92.7 (flow's extraction)
     - 0
     - +11.2
     - 0
     - 0 (router's checker)
     - 101,634 with taps and spares
     - 14,912 standard cells (over the 14,587 bar)
   * - Release 4.0, price stage and trigger as in release 3.0, synthesis at 5% (``release_4_0.rst``,
       attempt 7)
     - b4f63cd
     - ``make layout-finish LAYOUT_THREADS=4``
     - to GDS
     - +66.3 (flow's extraction)
     - 0
     - +10.7
     - 0
     - 0 (router's checker)
     - 99,061 with taps and spares
     - 14,291 standard cells
   * - Release 4.0 (``release_4_0.rst``)
     - 136ebf7, then 7c97a5d
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clone built from an empty folder, then
       ``SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder
     - to GDS, views, whole sign-off; SIGNOFF PASS in both (record 21 of 21, faults 28 of 28 in the
       release run); same final DEF (md5 302f143d)
     - +66.3; sign-off +73.9
     - 0
     - +10.7; sign-off +9.8
     - 0
     - 0; sign-off drc passes
     - 99,061 with taps and spares
     - 14,291 standard cells (sign-off), 11.647 mW
   * - Rectangle, first layout (``release_5_0.rst``)
     - 0405dee
     - ``make CELL=implied_pricer_rect route`` (six threads)
     - to GDS; a whole sign-off of it passed every group but the record, which had no row yet
     - +83.9 (layout); sign-off +84.2
     - 0
     - +10.8; sign-off +10.4
     - 0
     - 0
     - 99,549
     - 14,412 standard cells (sign-off), 11.887 mW; RC correlation worst path +5.68%
   * - Rectangle, arbiter region 40 x 28.08 um (``release_5_0.rst``)
     - c270ca2
     - ``make CELL=implied_pricer_rect layout-finish rc-correlation``
     - to GDS
     - +59.1 (layout)
     - 0
     - +12.3
     - not kept (the next run wrote over the build)
     - not kept
     - 100,509
     - RC correlation worst path +5.97%
   * - Rectangle, arbiter region 40 x 56.16 um (``release_5_0.rst``)
     - 559969a
     - ``make CELL=implied_pricer_rect layout-finish rc-correlation``
     - to GDS
     - +40.2 (layout); placement to tree lost 94 ps
     - 0
     - +10.4
     - 0
     - 0
     - 100,019
     - RC correlation worst path +2.94%
   * - Release 5.0 recording run (``release_5_0.rst``)
     - 3a93e05
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clone with an empty build folder
     - both cells to GDS, views, whole sign-off of each
     - L +73.9, rectangle +84.2 (sign-off, SS)
     - 0
     - L +9.8, rectangle +10.4 (FF)
     - 0
     - 0; sign-off drc passes on both
     - L 99,061, rectangle 99,549
     - L 14,291, rectangle 14,412 standard cells
   * - Release 5.0 release run (``release_5_0.rst``)
     - 0a8430f
     - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder
     - both cells to GDS, views, whole sign-off of each: SIGNOFF PASS for both (record 21 of 21 each,
       faults 28 of 28 and 4 of 4); the rectangle's RC correlation fails (+5.68%); same final DEFs
       (302f143d, 5e51c3fc)
     - L +73.9, rectangle +84.2 (sign-off, SS)
     - 0
     - L +9.8, rectangle +10.4 (FF)
     - 0
     - 0; sign-off drc passes on both
     - L 99,061, rectangle 99,549
     - L 14,291, rectangle 14,412 standard cells
   * - Release 5.1, SRAM checks derated, lead aimed at 50 ps (``release_5_1.rst``)
     - 9b6c29d
     - ``make route sram-input-slack rc-correlation stage-margins`` for each cell
     - to GDS
     - L +54.0, rectangle +44.6 (layout)
     - 0
     - L +10.7, rectangle +11.4; the rectangle's tree stage +11.0 against its 12 ps margin
     - 0
     - 0
     - L 99,400, rectangle 99,508
     - RC correlation worst path L +2.37%, rectangle +4.21%
   * - Release 5.1, lead aimed at 53 ps (``release_5_1.rst``)
     - ac8f4dc
     - ``make route sram-input-slack rc-correlation stage-margins clock-lead`` for each cell
     - to GDS
     - L +49.8, rectangle +41.9 (layout)
     - 0
     - L +10.8, rectangle +8.4
     - 0
     - 0
     - L 99,628, rectangle 99,970
     - RC correlation worst path L +4.03%, rectangle +3.60%
   * - Release 5.1 recording run (``release_5_1.rst``)
     - a11d929
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clone with an empty build folder
     - both cells to GDS, views, whole sign-off of each: SIGNOFF PASS for both, 29 passed each
     - L +70.8, rectangle +74.0 (sign-off, SS)
     - 0
     - L +11.5, rectangle +8.8 (FF)
     - 0
     - 0; sign-off drc passes on both
     - L 99,775, rectangle 100,113
     - L 14,416, rectangle 14,409 standard cells
   * - Layouts with the 82 ps placement margin and the finer lead trim (``layouts_319a290.rst``)
     - 319a290
     - ``make route stage-margins clock-lead spare-table-check`` for each cell in a clone with release 5.1's synthesis
     - to GDS; the release run in a fresh clone of 319a290 built the same DEFs and gave SIGNOFF PASS for both, every project check passing, make exit 0
     - L +81.7, rectangle +77.4 (layout); sign-off SS L +89.3, rectangle +80.2
     - 0
     - L +9.3, rectangle +12.0 (layout)
     - not read
     - 0 in the router's report of each
     - L 99,571, rectangle 99,667
     - L 18,109.1, rectangle 18,157.3 (every cell but fill, SRAMs included, as the stage report counts them)
   * - Recording run of the layouts of 319a290 (``layouts_319a290.rst``)
     - 01da592 (flow, RTL and constraints of 319a290)
     - ``make signoff SIGNOFF_FLAGS=--record`` on the release run's build
     - no stage built again; whole sign-off of each: SIGNOFF PASS for both, 29 passed each, every project check passing, make exit 0; wrote ``signoff.csv``
     - sign-off SS L +89.3, rectangle +80.2
     - 0
     - L +10.4, rectangle +11.8 (FF)
     - not read
     - 0; sign-off drc passes on both
     - L 99,571, rectangle 99,667
     - L 14,374.0, rectangle 14,433.1 standard cells

The first whole sign-off run, on the first route's layout, is recorded in ``first_signoff.rst``, and the
RC correlation of that layout in ``rc_correlation.rst``.
