Release 2.1 ECO
===============

Release 2.1 adds ``STATUS.dropped_again`` and turns the metal revision, so ``ID`` reads 0x4950_0201, as a
metal-only ECO on release 2.0's routed and filled database. Software learns from bit 4 that more than one
update was dropped since it last cleared bit 3. The change is specified in the interface specification
(*Second drop flag*) and in the specification (*Second drop flag*, *Release 2.1, a metal-only ECO*), and
its review is DR-36 to DR-41.

Release 2.0's sources, scripts and database are unchanged, and ``make`` still builds release 2.0's
database: its final DEF has md5 415c767c in both runs below, as in ``release_2_0.rst``. The ECO'd DEF
(``build/eco/final/9_final.def``) has md5 13ca422e in both runs, and the release run's build, from an empty
folder, reached it in 22 minutes.

.. code-block:: text

   7ce1e67  make signoff SIGNOFF_FLAGS=--record   SIGNOFF PASS implied_pricer-2.1: 30 passed; not applicable: antenna, rebuilt, levels, record
   31fa3d1  make signoff SIGNOFF_FLAGS=--release  SIGNOFF PASS implied_pricer-2.1: 31 passed; not applicable: antenna, rebuilt, levels
   31fa3d1  (release run)                        PASS record 19 of 19 items passed; faults 30 of 30; make exit 0

The recording run ran in a clone of 7ce1e67 whose build folder was a copy of an up-to-date build of
release 2.0's database, so make redid only what the commit changed: the early sign-off, the GDS, the views
and pictures whose rules go by date, and every ECO stage. The release run ran in a fresh clone of
31fa3d1 with an empty build folder, so make built release 2.0's database, the ECO and every view from
the commit alone, in 108 minutes (22 to the ECO'd DEF), with CI run beside it for 14 minutes. Its record
check found the recorded figures again, and every project check of ``make signoff`` passed, the ECO
report's cases included. The commits after 31fa3d1 change documents only. Both runs had the layout at its
default six threads and the sign-off at eight.

The patch
---------

``eco/rtl.patch`` adds the register and bit 4 of ``STATUS`` to ``ahb_regs`` and sets the revision's
``VALUE`` to 0x01. ``eco/bench.patch`` (reference model and bench) and ``eco/unit.patch`` (``tb_fabric``)
carry the tests. ``make eco-src`` applies them to a copy in ``build/eco/src``, which the patched synthesis,
the benches and ``signoff/implied_pricer_2_1.toml`` read.

The layout change is ``eco/dropped_again.v``, nine cells in the spare kinds, derived in the specification
from the patched RTL:

.. code-block:: text

   u_drop_seen         NOR2   (~notice_sync, seen)                  drop_seen
   u_dropped_kept      INV    (~(dropped & ~dropped_clear))          dropped & ~dropped_clear
   u_clear_n           NAND2  (status_write_phase, ahb_hwdata[4])    ~dropped_again_clear
   u_again_next        AO22   (drop_seen, kept, flag, clear_n)       dropped_again_next
   u_again_d_n         NAND2  (rst_n, next)                          flop D, ~(rst_n & next)
   u_dropped_again     SDFH   (D)                                    QN = dropped_again
   u_again_reset_next  INV    (flop D)                               rst_n & next
   u_read_new_4_n      AOI21  (STATUS select, rst_n & next, old)     ~read value of ahb_hrdata[4]
   u_read_new_4        INV                                           read value, into ahb_hrdata[4]'s AO32

The patched RTL synthesizes to 84,949 cells with release 2.0's script (release 2.0: 85,191), and
eqcheck proves it equal to the patched RTL (``make eco-equiv``).

The edit and the route
----------------------

``make eco-metal`` runs ``flow/eco_spare.mk`` from release 2.0's ``9_final.odb``:

1. Edit (``flow/eco_spares.tcl``). Release 2.0's nets are found from registers and ports, each step
   checking the cell that it passes and the other input of its term. Each patch cell takes the free spare
   of its kind nearest to the pins of its nets; the flop must be on ``clk_fabric``'s tree.
2. Route (``flow/eco_spare_route.tcl``). The edited DEF is read into a scratch session, every other net
   is made special with its shapes as special wires (103,622 nets, 2,068,702 shapes), and the 21 changed
   nets are routed on M2 to M7 with release 2.0's layer settings.
3. Splice (``flow/eco_splice.tcl``). Those nets' entries of the scratch DEF replace theirs in the edited
   DEF, after a check that each has the same pins.
4. Finish (``flow/eco_spare_finish.tcl``). The database is made from the spliced DEF, ``dont_touch`` is set
   again on every spare and revision cell, the router's checker runs on it, and it is extracted and timed.
5. GDS, by the release's ``scripts/gds_merge.py``, and the report (``flow/eco_spare_report.tcl``).

.. code-block:: text

   eco_spares: u_drop_seen on spare_ahb_regs_nor2_1 of group ahb_regs, 7.54 um from its nets
   eco_spares: u_dropped_kept on spare_ahb_regs_inv_1 of group ahb_regs, 7.18 um from its nets
   eco_spares: u_clear_n on spare_ahb_regs_nand2_1 of group ahb_regs, 9.65 um from its nets
   eco_spares: u_again_next on spare_ahb_regs_mux_1 of group ahb_regs, 1.82 um from its nets
   eco_spares: u_again_d_n on spare_ahb_regs_nand2_2 of group ahb_regs, 5.45 um from its nets
   eco_spares: u_dropped_again on spare_ahb_regs_fabric_flop_1 of group ahb_regs, 0.03 um from its nets
   eco_spares: u_again_reset_next on spare_ahb_regs_inv_2 of group ahb_regs, 1.19 um from its nets
   eco_spares: u_read_new_4_n on spare_ahb_regs_aoi21_1 of group ahb_regs, 11.60 um from its nets
   eco_spares: u_read_new_4 on spare_g08_inv_1 of group g08, 13.57 um from its nets
   eco_spares: revision bit 0 moved 2 loads from u_ahb_regs.u_revision.g_bit[0].u_tie_low to u_ahb_regs.u_revision.g_bit[0].u_tie_high
   eco_spares: 9 spares used, 21 nets changed, 588428 cells unchanged
   eco_spare_route: 103622 nets held as special wires, 2068702 shapes; 21 nets to route
   [INFO DRT-0199]   Number of violations = 0.

Group ``ahb_regs`` holds two inverters, so the third came from the next group with a free one, grid group
``g08``. 925 spares remain free: 121 inverters, 124 buffers, 122 NAND2, 123 NOR2, 61 AOI21, 62 OAI21, 62
XOR2, 61 AO22, 65 scan flops (3 on ``clk_fabric``) and 62 each of the tie cells.

From ``build/eco/metal/reports/eco_report.txt``:

.. code-block:: text

   cells: added 0, removed 0, resized 0, moved 0, of 588428 in release 2.0
   nets: 13 rerouted, 8 new, of 21 changed by the edit; 0 others with new wires
   rerouted: _1379_ _2609_ net7101 net8758 spare_ahb_regs_fabric_flop_1_scan_qn spare_ahb_regs_tie spare_g08_tie u_ahb_regs._0036_ u_ahb_regs._0399_ u_ahb_regs._0443_ u_ahb_regs._0591_ u_ahb_regs._1031_ u_ahb_regs.u_revision._07_
   new: eco_2_1_again_d_n eco_2_1_again_next eco_2_1_again_reset_next eco_2_1_clear_n eco_2_1_drop_seen eco_2_1_dropped_kept eco_2_1_read_new_4 eco_2_1_read_new_4_n
   timing (flow, extracted, slow setup and fast hold): eco_final  cells 104885 area_um2 18496.2  layout: wns 96.1 tns 0.0 hold 10.9
   stages: edit 10 s, route 18 s, splice 37 s, finish 23 s, gds 103 s
   PASS eco_spare_report: no cell changed, only the edit's nets rerouted, no negative slack

The 21 nets are those that the specification counts before any run (8 new, 9 of release 2.0 that the patch
joins, 2 tie nets, 2 revision nets), and the ``nets_rerouted`` goal holds them to that. No clock net and no
other net has a new wire. Revision bit 0's tie-low net is left with its driver alone and loses its wire.
The ECO itself took 191 s from the edit to the GDS in the recording run, beside nothing else; its views
(LEF, netlists, Liberty and SPEF for each corner in a session of its own, SDC for each mode) took a few
minutes more.

The picture shows the area of the change, with the used spares labelled by their patch cells, the
rerouted nets of release 2.0 in green and the patch's new nets in cyan (``make eco-metal-picture``):

.. image:: eco_2_1.png
   :width: 700

Masks
-----

``make mask-list`` compares release 2.0's and release 2.1's GDS layer by layer
(``build/eco/checks/masks/mask_list.txt``):

.. code-block:: text

   PASS mask_list: 12 masks change: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0), V6 drawing (65/0), M7 drawing (70/0)
   instances: 588428 cells and 1170730 vias before, 588428 cells and 1170908 vias after
   cell instances that differ: 0; renamed only: 0
   via instances: 110 before only, 288 after only

Every layer below M1, M1 itself, M8, M9, V7, V8 and the cells' own shapes are unchanged; the release needs
twelve new masks, M2 to M7 and V1 to V6. Its three cases fail: a cell moved by one site, a shape on M8,
and release 2.0's GDS against itself.

Sign-off
--------

The recording run took 93 minutes, of which the ECO and its views took about 15 and the sign-off
command 75 (the faults group alone 24, its last):

.. code-block:: text

   SIGNOFF PASS implied_pricer-2.1: 30 passed; not applicable: antenna, rebuilt, levels, record
   failed: eco-metal-report-cases

Every group of the sign-off command passed. Of the project checks only ``eco-metal-report-cases`` failed:
its checker case wrote two lines into a copy of the router's report, and the report counted every
character that is not blank as a line (53), so the case's message differed from the one expected. The count
is by lines from 65663e3 (release 1.1's ``eco_report.tcl`` had the same fault); the release run passes
all three cases.

Worst paths are release 2.0's, by mode and corner; the patch's own paths are not near them:

.. code-block:: text

   setup/func/SS  +0.1075 ns   setup/func/TT  +0.2793 ns   setup/func/FF  +0.3558 ns
   hold/func/SS   +0.0283 ns   hold/func/TT   +0.0183 ns   hold/func/FF   +0.0113 ns
   setup/shift/SS +0.9575 ns   setup/shift/TT +1.0427 ns   setup/shift/FF +1.0899 ns
   hold/shift/SS  +0.0283 ns   hold/shift/TT  +0.0183 ns   hold/shift/FF  +0.0113 ns

In the flow's extracted timing of the ECO'd design (``build/eco/metal/reports/eco_patch_paths.txt``,
with the SDC's 5% derate and 8 ps hold uncertainty), the used flop's data input has 15.9 ps of hold at FF,
from ``ahb_hwdata[4]`` through the NAND2, the AO22 and the NAND2, and the path through the patch into
``ahb_hrdata[4]`` 52.4 ps. TNS is 0 in every mode and corner.

.. code-block:: text

   frozen   12 of 12: ports, pins, pin_order, outline, placement, base_layers, clock_tree 0 changes;
            layer/M8, layer/M9, layer/V7, layer/V8, layer/Pad 0 changes
   goals    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0);
            nets_rerouted 21 (at most 21)
   equiv    16493 of 16493 registers' next states proved equal to the synthesised netlist
   rtl      16089 of 16493 registers' next states proved equal to the RTL;
            0 differences from the RTL in 64 random runs of 20000 cycles
   drc      ran 258 rules; 0 violations
   lvs      0 shorts; 0 of 103645 nets open
   power    65.19 mW at TT on the workload (release 2.0: 65.19)
   ir       1.2229 % (8.56 mV) on VSS, 1.01 % on VDD
   clocks   slew 32.418 ps at TT register clock pins; port skew 13.5 ps
   faults   30 of 30 caught

The 404 points of ``rtl`` left to random runs are the price stages' partial products and the walkers'
pair minimum, as in release 2.0. Each planted fault failed its check: release 2.0's 17 as before, the
eleven of the change by the drops run (the revision not turned in the RTL by the ahb run, on an ID read of
0x4950_0200), and the two of the metal edit by ``equiv``:

.. code-block:: text

   revision_not_turned caught by equiv:registers: 1 of 16493 registers' next states differ from the synthesised netlist: u_ahb_regs.ahb_hrdata[0]
   spare_flop_left_on_tie caught by equiv:registers: 1 of 16493 registers' next states differ from the synthesised netlist: u_ahb_regs.ahb_hrdata[4]

The bench reads ``ID`` 0x4950_0201 in its ahb run, on the patched RTL and in the gate-level runs of the
synthesized and the final netlists (``gatesim`` 24 of 24). Bench 16 of 16, coverage 99.766% of lines and
99.520% of branches, mutants 30 of 30 and 20 of 20. Power, drop and the SRAM's figures rest on its
abstract and typical-only view, so they are estimates.

Project checks on the ECO'd block (``build/signoff/release/*.log``):

.. code-block:: text

   PASS eco_spare_report: no cell changed, only the edit's nets rerouted, no negative slack
   PASS scan_flush: 16 chains, 452 to 1070 flops, 21835 bits checked
   PASS vt_share: SLVT is 1.33% of the instances (1.27% with taps), at most 35%
   PASS xcheck: control outputs known over 2666 core and 1323 fabric cycles from reset, 75 records
   equiv: eqcheck exit 0   (patched RTL against its synthesized netlist)
   PASS sram_lead: 10 SRAMs lead by 47.2 to 54.9 ps at fast, within 40 to 60
   worst slew in the clock network: 37.4 ps (FF), 42.9 ps (TT), 61.8 ps (SS), as release 2.0
   pass capacitance: +1.61 %   pass delay_mean: +0.83 %   pass delay_worst: +3.23 %
   PASS integration_pins: doc/integration_pins.rst is the table of build/eco/views/implied_pricer.lef
   PASS spare_table: doc/spare_cells.csv is the table of build/eco/final/9_final.odb (934 spares (9 used), 62 input ties, 16 revision ties, revision 0x01)
   PASS mask_list: 12 masks change
   unit benches: every one passes; tb_fabric checked 104 STATUS reads, 55 with the second drop flag set

Every case of those checks failed as it must (ECO report 2 of 3 in this run, the edit 3, scan flush, SLVT
share, four-state, SRAM lead 2, RC correlation 2, pin tables 2, LEF 3, spare tables 5 and 4, mask list 3).
The scan shift goes through the used flop, which keeps its place on fabric chain 15.

Before and after
----------------

Release 2.0's column is from ``release_2_0.rst``.

=================================== ============================== ==================================
Figure                              Release 2.0                    Release 2.1
=================================== ============================== ==================================
``ID``                              0x4950_0200                    0x4950_0201
Synthesized cells (patched RTL)     85,191                         84,949 (files.synth of the ECO)
Routed instances without fill       104,885                        104,885, none added, moved or resized
Spares used, free                   0, 934                         9, 925
Nets with new wires                 (layout)                       21; masks M2 to M7, V1 to V6
Setup SS / TT / FF, func (ps)       +107.5 / +279.3 / +355.8       +107.5 / +279.3 / +355.8
Hold SS / TT / FF, func (ps)        +28.2 / +18.3 / +11.3          +28.3 / +18.3 / +11.3
Setup SS, shift (ps)                +957.5                         +957.5
TNS, every mode and corner          0                              0
Flow's extracted route (ps)         +96.1 / +11.5                  +96.1 / +10.9
Power at TT (workload)              65.19 mW                       65.19 mW
IR drop VDD, VSS                    1.01%, 1.22%                   1.01%, 1.22%
SRAM lead at FF, banks 0 to 9       47.2 to 54.9 ps                47.2 to 54.9 ps
Clock-pin slew at TT (sign-off)     32.4 ps                        32.4 ps
Clock-network slew, FF / TT / SS    37.4 / 42.9 / 61.8 ps          37.4 / 42.9 / 61.8 ps
Port register skew                  12.5 ps                        13.5 ps, the used flop now takes
                                                                   ``ahb_hwdata[4]``
RC correlation: cap, mean, worst    +1.58, +0.81, +3.09%           +1.61, +0.83, +3.23%
Coverage lines, branches            99.765, 99.517%                99.766, 99.520%
Planted faults                      17 of 17                       30 of 30
Scan                                21,835 bits                    21,835 bits
CI (``bash .ci/run``)               15.0 min                       14.3 min (31fa3d1)
=================================== ============================== ==================================

Not done
--------

- Our own proof of the ECO'd netlist with eqcheck (``make eco-equiv-routed``) ends without a verdict
  (exit 2, no relation found between the registers), with the spare flop under its own name or the
  register's, and with the hints of either synthesis. It is not part of ``make signoff``; the sign-off's
  ``equiv`` and ``rtl`` prove the rewired netlist.
- The stage margins were not measured again, since the ECO has none of the schedule's stages.
- The ECO's RC correlation took its estimate from a global route of the ECO'd placement, not from the
  flow's own global route, because the database made from the ECO's DEF has no routing guides.
- ``make signoff-2.0`` was not run in this release. Release 2.0's database is built by the same make
  (same DEF md5), and its own sign-off is ``release_2_0.rst``.
- No test patterns were made for the changed logic; the scan shift passes through the used flop.
