=================================
Implied pricer integration notes
=================================

The implied pricer is one flat hard block, ``implied_pricer``, on ASAP7. Its
outline is an L, and the market-data decoder sits in its north-east notch.
These notes give what the chip needs to place the block, connect its pins and
supplies, clock and reset it, and time it. The function, the budgets and the
floorplan are in the block's specification (*Implied pricer specification*),
and every port and register in the interface specification (*Implied pricer
interface*).

The block handed off is release 1.1, an ECO on release 1.0's routed
database that adds ``STATUS.dropped`` and the identity 0x4950_0101 (see
`Registers for software`_). The ECO keeps every port, pin, the outline, the
grid and every unchanged cell's place, and adds 857 cells
(``runs/eco_release_1_1.rst``). Figures that the ECO changes (timing, power,
IR drop, scan chains, SRAM leads) are release 1.1's and say so. The others
come from the whole sign-off run of release 1.0,
``make signoff SIGNOFF_FLAGS=--record`` at commit 35d7c67, whose layout the
release commit 3aa86e2 keeps (``runs/release_1_0.rst``). The outline, supply
and pin tables are generated from the block's LEF (see `Views`_), and are
the same for both releases.

Outline and pins
================

The block is its 1.5 : 1 bounding box less the north-east quarter. The three
quarters that remain are the west arm (north-west), the elbow (south-west) and
the east arm (south-east). The decoder abuts the notch's two inner edges,
where the ``upd_`` pins are, so the update link crosses no routing channel.

- The block has no rows, cells, wires or straps in the notch, and the LEF
  leaves the notch free on every layer.
- Nothing of the chip but its supply grid may be routed over the block. The
  LEF obstructs every layer over the whole L from the device layers to M8,
  and M9 over the L less the supply pin shapes. It leaves the Pad layer
  unobstructed, because the block has no shape on it and the chip's grid
  reaches the straps from there (see `Power`_). The LEF therefore does not
  keep the chip's signal routes off Pad over the block.
- The LEF states the L twice: by the obstructions, which stop at the notch,
  and by a polygon on the OVERLAP layer. The kit's technology LEF has no
  OVERLAP layer, so OpenROAD's reader drops the polygon with a warning. A
  tool that takes the block's extent from its SIZE alone sees the bounding
  box and keeps the decoder out of the notch.
- The standard-cell rows stop 2.16 um inside the die edge. Pins on the west
  and south edges reach the edge. The ``upd_`` pins stop short of the notch's
  edges by the gap in the table, because the router's checker takes the notch
  for an obstruction (specification, *Pin plan*).

.. include:: integration_pins.rst

Every signal pin is on M4 along a vertical edge and on M5 along a horizontal
one. The decoder's pins should meet the ``upd_`` pins on the same layer and
tracks across the notch's edges.

The block reads neither ``ahb_hburst``, ``ahb_hprot`` nor ``ahb_htrans[0]``,
nor the 17 reserved bits of ``ahb_hwdata`` (interface specification,
*AHB-Lite register map*). These inputs have no timing arcs in the Liberty
models, and the chip may tie them.

Power
=====

``VDD`` and ``VSS`` are the only supply pins. Each is a set of vertical M9
straps (table *Supply pins in the LEF*). Below them the grid runs M8 straps
east to west at the same width and pitch, then M7, M6 and M5 straps down to
the M1 rails and the SRAMs' M4 supply pins (``flow/pdn.tcl``). Those lie
under the obstructions and are no pins. The chip's grid meets the block only
at the M9 straps.

The 24 straps are all that the block has on M9, and it has nothing on the Pad
layer (``flow/views.tcl`` fails otherwise). The LEF obstructs M9 over the L
less the strap pin shapes and leaves Pad unobstructed, so every strap is open
from above. The chip joins VDD and VSS at the straps, by vias from Pad (Pad
runs horizontal over the vertical straps) or by M9 shapes of its own that lie
on the pin shapes. On M9 the obstruction closes each strap at its ends, 2.151
um from the south edge and 1 um (east arm) or 2.151 um (west arm) from the
north edges, so an M9 strap of the chip that abuts the block at its edge does
not reach the block's straps. We have not tried either joint in a chip flow.

The sign-off measures the static drop at TT (0.70 V) with the activity of the
bench's workload (65.11 mW in all in release 1.1, 65.05 mW in release 1.0) and
3 mW for each SRAM at full access. It
feeds each net at its M9 pins, so the figures run from the pins to the cells.
The chip's drop from its supply to the pins adds to them. With the
specification's 2% a rail for the whole path, the block takes half of the
VDD budget and three fifths of the VSS budget.

.. list-table:: Static drop, release 1.1 (release 1.0's to the last digit shown)
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst point
     - Left for the chip's grid
   * - VDD
     - 1.01% (7.05 mV)
     - bank 1's SRAM, (41.192, 162) um
     - 0.99% (6.95 mV)
   * - VSS
     - 1.22% (8.56 mV)
     - bank 4's SRAM, (119.384, 161.616) um
     - 0.78% (5.44 mV)

Both worst points lie in the SRAM row along the west arm's north edge.

Clocks
======

``clk_core`` (805.66 MHz) and ``clk_fabric`` (400 MHz) are asynchronous to
each other, and each has its own tree in the block. Every path between them
ends in a two-flop synchronizer or in the core's capture of the definition
payload, which the handshake holds stable. The block bounds each of these
paths internally to one core period, so the chip needs no timing between the
two clocks at the block's pins and gains nothing by balancing them.

The insertion delay below is the late rising arrival at the register clock
pins, counted from the clock pin with its driving cell, derates included
(``scripts/clock_report.tcl`` on the routed layout). The ten SRAMs are clocked
ahead of their registers by design and are left out.

.. list-table:: Clock trees, release 1.1
   :header-rows: 1

   * - Clock
     - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
     - Clock-pin slew (ps)
   * - ``clk_core``
     - SS
     - 254.2
     - 272.6
     - 291.1
     - 37.0
     - 63.5
   * - ``clk_core``
     - TT
     - 189.6
     - 204.7
     - 221.0
     - 31.4
     - 45.2
   * - ``clk_core``
     - FF
     - 153.0
     - 167.3
     - 183.7
     - 30.8
     - 36.4
   * - ``clk_fabric``
     - SS
     - 83.3
     - 84.7
     - 86.4
     - 3.1
     - 39.2
   * - ``clk_fabric``
     - TT
     - 61.4
     - 63.0
     - 64.4
     - 3.0
     - 28.9
   * - ``clk_fabric``
     - FF
     - 49.3
     - 51.0
     - 52.4
     - 3.1
     - 24.9

The table is ``scripts/clock_report.tcl`` on release 1.1's routed database and SPEF, one corner per
session. The worst slew anywhere in the core's clock network, clock gate inputs included, is 57.5 ps at
TT (``u_walker_offer.g_slot[15].u_slot.u_gate.u_icg/CLK``; 57.2 ps in release 1.0). The clock-pin slew
of ``clk_core`` rose from 33.5 to 45.2 ps at TT, at the ECO's new flops on an existing leaf; sign-off
reads 43.6 ps there, against its 60.

Every port budget counts from the mean arrival at the block's registers,
taken midway between the early and the late arrival, so about 5% below the
late figures of the table. The chip's tree must therefore balance the
registers that talk to the block (the decoder, the trigger block and the
AHB-Lite fabric) against the block's clock pin plus this mean, at each
corner. The spread about the mean is the block's
own. Its port registers stay within 15.4 ps of the mean, against the
sign-off's 62.1 ps. The Liberty models carry the tree as minimum and maximum
clock tree path arcs on both clock pins, which a chip's clock tree tool can
read as the pins' insertion delay.

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low. Each is asserted
asynchronously and released through a synchronizer in its own domain, so the
chip needs no synchronous release. A reset must stay low for at least 160
core cycles (``rst_core_n``) or 16 fabric cycles (``rst_fabric_n``). Both may
be low together, each for at least its own minimum, and released in either
order. The reasons are in the specification, *Reset timing*, and the state
of every port in the interface specification, *Resets at the ports*. At the
ports the chip sees the following.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Link
     - Core reset alone
     - Fabric reset alone
   * - ``upd_``
     - ``upd_ready`` low in reset and for the post-reset clear, 133 core
       cycles after the pin rises
     - no effect
   * - ``imp_``
     - ``imp_valid`` low, and a record not yet taken is withdrawn. After the
       clear every strategy is walked again on both sides
     - no effect on the handshake. Each strategy gives one empty record on
       both sides as its disabled definition reaches the core
   * - ``ahb_``
     - served as usual. Writes complete without waiting, and all 24
       definitions are copied again after the release
     - ``ahb_hreadyout`` high, ``ahb_hresp`` and ``ahb_hrdata`` low, and no
       transfer is taken. Every definition reads 0 afterwards

In ``scan_mode`` the reset pins drive the resets directly, past the
synchronizers, and the tester holds both high while it shifts.

Registers for software
======================

Release 1.1 reads 0x4950_0101 from ``ID`` (release 1.0 read 0x4950_0100),
so software can tell the two apart. ``STATUS`` bit 3, ``dropped``, is set
when the core drops a malformed update, and a ``STATUS`` write with bit 3 at
1 clears it. The write completes with OKAY and no wait state, and its other
bits are ignored. A write to ``ID`` still gets the two-cycle ERROR. The
timing and the reset rules are in the interface specification, *Dropped
flag* and *Resets at the ports*.

- A read 19 fabric cycles (47.5 ns) or more after a drop returns the flag
  set, outside a reset of either domain.
- Software clears the flag first and rebuilds its books after the clear. A
  clear written after the rebuild can erase a drop that came during it.
- A core reset leaves the flag as it is, and empties every ladder.
- A fabric reset clears the flag, but the ladders keep what earlier drops
  did. After a fabric reset alone, software treats every ladder as
  unverified: it rebuilds the books, or also resets the core.

Port budgets and constraints
============================

A budget is the time that the outside of the block takes, counted from the
mean clock arrival at the block's registers. The decoder, for example, has
the input budget from its clock edge to ``upd_valid`` and ``upd_data`` at the
block's pins, and the output budget from ``upd_ready`` at the pin to its own
capture. The block has the rest of the period, less the setup uncertainty.
Every output comes straight from a register, and every input goes into a
register of its clock.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Interface
     - Clock
     - Inputs
     - Outputs
     - Output load
   * - decoder link, ``upd_``
     - ``clk_core``
     - 435 ps
     - 435 ps
     - 4 fF
   * - trigger link, ``imp_``
     - ``clk_core``
     - 560 ps
     - 560 ps
     - 4 fF
   * - AHB-Lite, ``ahb_``
     - ``clk_fabric``
     - 1.25 ns
     - 1.25 ns
     - 8 fF
   * - scan and reset pins
     - each chain's or reset's own
     - a fifth of the period
     - a fifth of the period
     - 8 fF

A ``BUFx4_ASAP7_75t_L`` drives every input, and every output meets a
transition limit of 320 ps. In ``shift`` every port has 2.5 ns each way and
8 fF of load. The sign-off times all of these in both modes at every corner,
and all are met.

The constraints are written by mode, ``constraints/implied_pricer_func.sdc``
and ``constraints/implied_pricer_shift.sdc``, arranged by clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Setting
   * - ``func``
     - ``clk_core`` 1.2412 ns and ``clk_fabric`` 2.5 ns. ``scan_en`` and
       ``scan_mode`` 0 by case analysis
   * - ``shift``
     - both clocks 10 ns. ``scan_en`` and ``scan_mode`` 1, both resets held
       high by case analysis
   * - both
     - 37 ps setup and 8 ps hold uncertainty, 5% derate early and late (10%
       on the SRAM), one core period without clock latency on every path
       between the clocks and from each reset pin, with no hold check

The source constraints find the mean clock arrival with the sign-off
command's SDC procedures once the tree is built. The views' SDC is the same
constraints as ``write_sdc`` resolves them on the final layout, plain commands
that refer each budget to a register clock pin at the mean arrival
(``-reference_pin``), so it needs no procedure.

The Liberty models are written by ``flow/views_corner.tcl``, one corner in
each session, because with several corners loaded the timing model writer
gives the fast model the slow corner's clock to output. Each session reads
the final layout with that corner's libraries, extracts the parasitics,
reads the functional SDC without ``set_driving_cell`` (which the writer would
count into every arc) and writes the model.

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - Library
   * - ``implied_pricer_slow.lib``
     - SS, 0.63 V, 100 C
     - ``implied_pricer_slow``
   * - ``implied_pricer_typical.lib``
     - TT, 0.70 V, 25 C
     - ``implied_pricer_typical``
   * - ``implied_pricer_fast.lib``
     - FF, 0.77 V, 0 C
     - ``implied_pricer_fast``

The models leave out these items.

- The ``shift`` mode. ``scan_en`` and ``scan_mode`` are held at 0 and have
  no arcs. Shift timing at the chip needs the netlist, the SPEF and the
  ``shift`` SDC.
- Power. The models hold no leakage or internal power. The workload's figure
  above is the block's power.
- Exceptions with ``-through`` or ``-to``. The writer warns that it leaves
  them out and that the model may then be too tight. All of them lie between
  the clocks inside the block.
- The unread inputs, which have no arcs. The reset pins carry a setup arc
  only, from their bound to the synchronizers.
- The outline. The area is that of the cells, not of the L.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Every
flop is a scan flop except the synchronizer stages. No chain crosses between
the clocks, so the fabric chain is shorter than the core chains.

.. list-table:: Chains, release 1.1
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0
     - ``clk_core``
     - 1,064
   * - 1, 3 to 14
     - ``clk_core``
     - 1,065 each
   * - 2
     - ``clk_core``
     - 1,078, with release 1.1's 13 core flops at its end
   * - 15
     - ``clk_fabric``
     - 448, with release 1.1's three fabric flops at its end

Both clocks shift at 100 MHz, with ``scan_en`` and ``scan_mode`` at 1. In
functional mode both are 0. ``scan_en`` also opens every clock gate.

The chain order file lists each flop as chain, position, instance, clock and
the inversion count at that position, since the kit's scan flops invert. The
scan stage stitches the chains by location after global placement
(``flow/scan_stitch.tcl``, ``scan_chains.txt``). The clock tree stage then
orders each chain by clock leaf with the same flops and ends
(``flow/cts.tcl``), and writes ``build/layout/scan_chains_cts.txt``, which
``make views`` copies to ``implied_pricer_scan_chains.txt``. The ECO appends
its flops to chains 2 and 15 and writes the order of release 1.1
(``build/eco/final/scan_chains_cts.txt``). ``make eco-checks`` shifts a
pattern through all 16 chains of release 1.1's routed netlist in that order
and passes (22,157 bits checked). We have made no test patterns beyond that
shift.

Views
=====

``make eco-views`` builds every view of release 1.1 into ``build/eco/views``
from the ECO'd database, with the scripts below (``flow/eco_views.mk``).
``make views`` builds release 1.0's into ``build/views`` from its final
layout (``flow/views.mk``), and each file also has its own target there.
The read-back checks below run on both.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - Made by
     - Read back
   * - GDS, ``implied_pricer.gds``
     - a copy of the finish stage's GDS, with the kit's cell layouts merged
       (``scripts/gds_merge.py``)
     - the sign-off's DRC and LVS read the same file and pass
   * - LEF, ``implied_pricer.lef``
     - ``flow/views.tcl``: the router's abstract with every layer in use
       obstructed, clipped to the L, M9 less the supply pin shapes, and the
       OVERLAP polygon
     - ``flow/views_check_lef.tcl`` in a fresh session of the router and of
       OpenROAD: 288 pins against the netlist's ports and directions, the
       size against the die, obstructions over exactly the L on each of 19
       layers (on M9 less the supply pins), no obstruction over a supply pin
       on M9, V9 or Pad, the polygon against the die, no pin in the notch.
       Passes. ``make views-check-lef-cases`` runs it on three changed
       copies of the LEF, and each must fail
   * - netlists, ``implied_pricer.v`` and ``implied_pricer_pg.v``
     - ``flow/views.tcl``: without the physical-only cells, and with
       supplies
     - the first is read and linked by the LEF check. The second is not
       read back
   * - Liberty, three corners
     - ``flow/views_corner.tcl``
     - ``flow/views_check_liberty.tcl`` in OpenSTA: 288 pins with their
       directions at each corner, and the clock to output of each of 128
       outputs growing from fast to typical to slow. Passes
   * - SPEF, ``implied_pricer_slow.spef`` and the others
     - ``flow/views_corner.tcl``, OpenRCX with the kit's rules
     - read back in the same session. 94 drivers have no parasitics (see
       `Caveats`_)
   * - SDC, ``implied_pricer_func.sdc`` and ``implied_pricer_shift.sdc``
     - ``flow/views_sdc.tcl``, with both corners loaded as in the flow
     - not read back
   * - scan chain order, ``implied_pricer_scan_chains.txt``
     - a copy of the clock tree stage's file
     - ``make checks`` reads the stage's file for the shift
   * - tables of these notes, ``doc/integration_pins.rst``
     - ``make integration-pins`` (``scripts/lef_pins.tcl``) from the LEF
     - ``make integration-pins-check`` fails when the committed tables differ
       from fresh ones. ``make integration-pins-cases`` runs it on a copy of
       the LEF with one pin moved and on one with a pin's shape removed, and
       both must fail

The kit's extraction rules hold one model, so the three SPEF files carry the
same parasitics under different names.

Caveats
=======

- The kit has no drawn layout of the SRAM (``fakeram7_128x64``), so the GDS
  holds its abstract only. The SRAM also has a single typical timing view,
  used at every corner with a doubled derate. Figures that rest on the SRAM are
  estimates: timing of the paths into and out of it, its clock lead and its power, and with that the
  static drop.
- The kit's extraction rules and technology LEF give vias no resistance, so
  the SPEF and every extracted figure count none. The global-route estimate,
  which does, is up to 4.09% slower on one of the 200 worst paths
  (``runs/rc_correlation.rst``).
- The 94 drivers without parasitics in the SPEF are ``CON`` outputs of adder
  cells that drive no load and have no wire. We counted them on the second
  route's layout in a session of our own; the release layout's views report
  the same number, not traced again.
- The joint of the chip's grid to the M9 straps, by Pad to M9 vias or M9
  shapes on the pin shapes, is untried in a chip flow (see `Power`_). The LEF
  leaves Pad open over the whole L, so a chip router may take signals over
  the block on Pad.
