Release 1.1 ECO
===============

Release 1.1 adds ``STATUS.dropped`` and the identity 0x4950_0101 to the signed-off release 1.0, as a
functional ECO on release 1.0's routed database. Software must learn of every malformed update that the
core drops, because each drop may leave a ladder that differs from the exchange's book. The change is
specified in the interface specification (*Dropped flag*) and in the specification (*Dropped updates and
their notice*, *Bound of the flag*), and its review is DR-23 to DR-29.

Release 1.0's RTL, bench and flow scripts are unchanged, and ``make`` still builds release 1.0's
database: ``build/layout/8_route.def`` has md5 6db46c27, as in ``release_1_0.rst``. The ECO changes the
base layers where its new cells go, so it is not a metal-only change.

The patch
---------

``eco/rtl.patch`` adds a registered drop pulse to ingest and to each of the ten banks (on the free core
clock), the new ``drop_crossing`` (a four-phase notice with two ``sync_2ff``) and, in ``ahb_regs``, the
flag, the STATUS write with no wait state and the new identity. ``eco/bench.patch`` and
``eco/unit.patch`` carry the bench, the reference model and the unit benches. ``make eco-src`` applies
all three to a copy in ``build/eco/src``, which the ECO's synthesis, benches and sign-off configuration
(``signoff/implied_pricer_eco.toml``) read.

Synthesis of the patched RTL with release 1.0's script gives 85,192 cells (84,782 for release 1.0) and
16,449 registers (16,429).

Steps
-----

``make eco`` runs ``flow/eco.mk`` from release 1.0's ``9_final.odb``:

1. Compare points. An equivalence run of release 1.0's netlist against the patched one, with registers
   paired by name, finds the points that differ: the 20 new registers and four changed ones
   (``ahb_hrdata[0]``, ``ahb_hrdata[3]``, ``ahb_hreadyout``, ``ahb_hresp``), 24 in all and none
   undecided. A comparison by structure was no use, since synthesis had restructured 14,230 of the
   17,401 cones.
2. Cones. Each point's fan-in cone is taken from the patched netlist back to registers and ports. Where a
   cone net computes the same function as a net of the routed database (by a 96-bit signature of its
   logic), the database's net is used; the equivalence runs below are what proves the result. The patch
   is 623 cells: 20 registers and 603 cone cells.
3. Edit. The new flops are created as scan flops but for the four synchronizer stages. Their clock pins
   go on the nearest ungated leaf of their own clock, and their scan enable on the scan-enable tree. The
   13 core flops are added at the end of chain 2 and the three fabric flops at the end of chain 15, with
   ``scan_out`` driven again. The 36 gates of ``ahb_regs`` that lose every load are removed.
4. Placement. New cells start at the centroid of what they connect to, and ``detailed_placement`` runs
   with every other cell locked, so that no unchanged cell moves.
5. Repair and global route. The patch's own nets get the repair stages' limits and hold repair, 234
   cells in all, and two rounds of incremental global route with the wires of every touched net
   destroyed. On the global routes the patch's paths had +161.8 ps of setup and +13.0 ps of hold against
   the global-route margins of 4 and 8 ps, with no overflow.
6. Detailed route, extraction as in ``flow/detail_route.tcl``, fill, and the GDS.

The stages from the routed database to the GDS took 217 s (compare 21, edit 46, route 24, fill 9, GDS
114), and a second run gave the same routed and final DEF. ``make eco-views`` writes the hand-off views
from the ECO'd database into ``build/eco/views``.

Frozen
------

Sign-off's ``frozen`` check compares the ECO'd DEF with release 1.0's ``9_final.def``:

.. code-block:: text

   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass placement: 0 changes
   pass clock_tree: 0 changes
   pass listed: 0 frozen.except names that match no change
   note: placement: frozen.except allows 36 changes
   note: clock_tree: frozen.except allows 20 changes
   figures: cells_added=857 cells_removed=36 cells_resized=0 cells_moved=0 nets_rerouted=1829

The exceptions are the 20 new flops, each a new sink of its clock tree, and the 36 removed gates, each
named in the configuration.

Targets
-------

The ECO's own goals in ``signoff/implied_pricer_eco.toml``:

- Cells added, at most 1,246: twice the patch's 623 cells, with hold and repair buffers counted in.
- No unchanged cell moved or resized (0 and 0).
- Nets rerouted, at most 3,266: the edit touches 1,633 nets, and the router may move as many neighbours
  again.

Every other limit is release 1.0's, from the same locked file.

Before and after
----------------

From ``build/eco/layout/reports/eco_report.txt`` (the flow's own timing on the extracted SPEF, the
layout view with ``scan_en`` free, which equals the functional view here):

=========================== ============= =============
Figure                      Release 1.0   Release 1.1
=========================== ============= =============
Instances without fill      103,385       104,206
Fill cells                  487,204       484,148
Cells added, removed        .             857, 36
Cells resized, moved        .             0, 0
Nets rerouted (sign-off)    .             1,829
Setup WNS / TNS, SS (ps)    +85.0 / 0     +83.4 / 0
Hold WNS / TNS, FF (ps)     +9.4 / 0      +9.6 / 0
Router violations           0             0
Scan chains (flops)         445 to 1,065  448 to 1,078
SRAM lead at FF (ps)        41.7 to 51.3  42.0 to 51.4
=========================== ============= =============

Release 1.0's column is the same script on release 1.0's database and SPEF
(``timing_eco_start.txt``). On the ECO'd database hold at SS is +23.6 ps and setup at FF +354.3 ps.
Sign-off's figures, power and IR drop are in *Sign-off* below.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 6e8b1df (in the working tree, whose only changes were
to documents), beside an up-to-date build, took 54 minutes:

.. code-block:: text

   SIGNOFF PASS implied_pricer-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

and every project check of ``make signoff`` passed (make exit 0). It wrote the ``implied_pricer-eco``
rows of ``runs/signoff.csv``; release 1.0's rows stay as they were.

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of db19db4, whose build was
made there from an empty folder at 6e8b1df (27 minutes for ``make all eco eco-views``); the two commits
differ only in documents and ``runs/signoff.csv``. The sign-off took 46 minutes beside a CI run:

.. code-block:: text

   SIGNOFF PASS implied_pricer-eco: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       19 of 19 items passed

Every figure equals the recording run's, and every project check passed (make exit 0). The clean clone
rebuilt release 1.0's routed DEF (md5 6db46c27), the patched netlist (md5 06c2438f) and the ECO'd
routed and final DEF (md5 7392a23f and d973b0c3) of the working tree.

Worst paths, by mode and corner, against release 1.0's sign-off:

.. code-block:: text

   setup/func/SS  0.093319 ns (1.0: 0.094853) u_walker_offer.step_minimum[1]$_DFFE_PP_/QN to u_walker_offer.g_slot[0].u_slot.remaining[31]$_DFFE_PP_/D
   setup/func/TT  0.27851 ns  (1.0: 0.27897)  imp_ready to u_out_arbiter.imp_data[52]$_SDFFE_PP0P_/D
   setup/func/FF  0.35992 ns  (1.0: 0.36035)  imp_ready to u_out_arbiter.imp_data[52]$_SDFFE_PP0P_/D
   hold/func/SS   0.023266 ns (1.0: 0.023048) scan_in[15] to u_ahb_regs.definition[15][3]$_DFFE_PP_/SI
   hold/func/TT   0.013686 ns (1.0: 0.01358)  (same path)
   hold/func/FF   0.009718 ns (1.0: 0.009599) (same path)
   setup/shift/SS 0.67286 ns  (1.0: 0.7104)   u_core_reset.drive_second$_DFF_P_/QN to u_def_crossing.u_sync_core_reset.stage_first$_SDFF_PP0_/D

No path fails in any mode or corner, so the total negative slack is 0 everywhere, as in release 1.0.

Power and IR drop (workload run with malformed updates, func, TT):

.. code-block:: text

   total 65.11 mW on the run test=workload, mode func, corner TT      (1.0: 65.05 mW)
   annotated 100 % (at least 95), of 429111 pins
   drop/VDD 1.0067 % (at most 2), 7.05 mV at g_bank[1].u_bank.u_sram.u_macro (41.192, 162)       (1.0: 1.0066 %)
   drop/VSS 1.2224 % (at most 2), 8.56 mV at g_bank[4].u_bank.u_sram.u_macro (119.384, 161.616)  (1.0: 1.2224 %)

Both rest on the SRAM's abstract and typical-only view, so they are estimates.

Clocks: 16,459 clock pins. The clock-pin slew is 43.6 ps at TT (release 1.0: 32.5), at the clock pin of
``g_bank[9].u_bank.update_dropped``, one of the new flops, against 60. Port register skew is 15.4 ps at
SS, as in release 1.0. DRC ran 258 rules with no judged marker, LVS found no short and no open, the
router's rules hold, the crossings check finds the new synchronizers (``synchroniser/u_drop_crossing.notice``,
2 crossings) and no unlisted crossing, and ``equiv`` and ``rtl`` pass. ``rtl`` leaves 406 of 50,199
compare points to random simulation, all arithmetic, as in release 1.0.

SRAM clock lead on the mean of its 202 driving registers, in ps, banks 0 to 9
(``scripts/clock_report.tcl`` on the ECO'd database, one corner per session; the window applies at FF):

====== ===========================================================
Corner Lead
====== ===========================================================
FF     42.0, 46.5, 48.1, 45.6, 51.4, 49.8, 49.4, 48.7, 48.9, 47.0
TT     45.8, 56.3, 57.7, 52.9, 65.9, 62.2, 60.1, 59.2, 59.4, 63.3
SS     55.9, 76.1, 76.8, 67.7, 94.0, 86.1, 81.8, 79.6, 79.7, 93.3
====== ===========================================================

Bench, coverage, mutants and faults on the patched sources: 12 runs pass, also as gate-level runs of the
patched netlist and the ECO'd database from three random starts and from all ones;
``drop_flag_fabric_cycles`` is 7.95; lines 99.765% and branches 99.516%; 30 of 30 and 20 of 20
mutants caught; both planted faults caught:

.. code-block:: text

   core_reset_sets_flag pass caught by bench:run/test=drops: BENCH FAIL [drops] cycle 299: STATUS.dropped reads 1 at fabric cycle 147 with no drop that may have set it since the last clear or reset
   notice_one_stage pass caught by crossings:synchroniser/u_drop_crossing.notice: u_drop_crossing.notice to u_drop_crossing.notice_sync: stage 1 of 2 (u_drop_crossing.notice_sync) must feed one f...

Project checks
--------------

``make signoff`` runs the project's checks on release 1.1's database, views and patched RTL beside the
sign-off command (``build/signoff/eco/*.log``):

.. code-block:: text

   PASS scan_flush: 16 chains, 448 to 1078 flops, 22157 bits checked
   PASS vt_share: SLVT is 2.21% of the instances (2.12% with taps), at most 35%
   PASS xcheck: control outputs known over 2666 core and 1323 fabric cycles from reset, 75 records
   PASS sram_lead: 10 SRAMs lead by 42.0 to 51.4 ps at fast, within 40 to 60
   PASS integration_pins: doc/integration_pins.rst is the table of build/eco/views/implied_pricer.lef (288 signal and 2 supply pins)
   views_check_lef: pass        (build/eco/views)
   views_check_liberty: pass    (build/eco/views)
   equiv: eqcheck exit 0        (patched RTL against the patched netlist)
   equiv: eqcheck exit 0        (patched RTL against the ECO'd database's netlist, scan_en at 0)
   PASS drop_crossing_tb, UNIT PASS (every unit bench on the patched sources)

Each check's cases failed as they must, on the ECO's inputs where they take a layout: scan flush, SLVT
share, four-state, SRAM lead (2) and pin table (2). The LEF check's three cases run on release 1.0's LEF,
whose pins and outline the ECO keeps. The proof of the ECO'd netlist fails against release 1.0's
netlist as it must (at ``ahb_hrdata[0]``, run by hand into ``build/eco/work``).

Three of release 1.0's project checks do not apply to the ECO, and were not run on it:

- The RC correlation compares the flow's global-route estimate with extraction over the whole design.
  The ECO routes 1,829 of some 102,000 signal nets again and keeps the rest of release 1.0's wiring, so
  release 1.0's correlation (``rc_correlation.rst``) stands for the flow, and the ECO's own timing
  is judged on the extracted SPEF.
- The stage margins hold the placement, tree and global-route stages of a new layout. The ECO has no
  such stages. Its patch met the global-route margins (+161.8 ps setup and +13.0 ps hold against 4 and
  8), and its route closes at +83.4 ps and +9.6 ps, at or above zero.
- The utilization by quarter and the placed-netlist cases are release 1.0's placement checks; the ECO
  moves no placed cell.

Spare cells
-----------

The block has no spare cells, so every functional ECO changes the base layers, as this one does. Spare
gates and flops spread over the arms, about 0.5% of the instances, would have let a change of this size
(20 flops and about 600 gates) go in on metal alone only if the spares sat near its endpoints, which are
spread over ten banks, ingest and ``ahb_regs``. Whether the next base-layer release should carry them
is left to that release.
