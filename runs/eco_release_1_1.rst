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

Spare cells
-----------

The block has no spare cells, so every functional ECO changes the base layers, as this one does. Spare
gates and flops spread over the arms, about 0.5% of the instances, would have let a change of this size
(20 flops and about 600 gates) go in on metal alone only if the spares sat near its endpoints, which are
spread over ten banks, ingest and ``ahb_regs``. Whether the next base-layer release should carry them
is left to that release.
