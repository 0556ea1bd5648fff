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

The block handed over is the layout of commit 319a290, signed off there
(``runs/layouts_319a290.rst``), and a chip takes the views that ``make
views`` builds at that commit. Its RTL and constraints are release 5.1's,
which laid the block out again from release 4.0's RTL for the product's
1 GHz grade. The core clock runs at 1.000 GHz (period 1.000 ns) at SS,
0.63 V, 100 C, with 5% OCV, 37 ps setup and 8 ps hold uncertainty. Both SDCs
derate the SRAM's setup and hold checks by 10%, as they derate its delays,
and synthesis reads the same SDC, so the netlist and the layout are new
against release 4.0. The flow repairs setup to 82 ps at placement and to
38 ps at the global route, and aims the SRAM clock lead at 53 ps. The
outline, the pins and their order, the layers, the supply grid, the clocks,
the modes, the function and the tests are release 4.0's.

Release 4.0's layout was also timed and powered at 1.2412 ns, the 805.66 MHz
grade's period, by the power and slack groups of the sign-off alone. It keeps
+315.1 ps of setup at SS and the same hold, and its standard cells take 9.466
mW on the workload against release 3.0's 9.700 mW (``runs/release_4_0.rst``,
*Release 4.0 at 805.66 MHz*). These figures apply to release 4.0's layout
only; the layout of 319a290 was not timed or powered at 1.2412 ns. A chip of
that grade that takes release 4.0 uses its views with the ``func`` SDC's core
period set to 1.2412 ns.

What changes for the chip against release 4.0:

- The timing views. The netlist, the SPEF, the Liberty models and the views'
  SDC are new (see `Views`_), and the chip must time the block with them.
- The SRAM's checks. The views' SDC derates the SRAM's setup and hold checks
  by 10% (``set_timing_derate -cell_check -early 1.10`` and ``-late 1.10`` on
  ``fakeram7_128x64``), so a chip that times the block from its netlist and
  SPEF with that SDC checks 55 ps of setup and hold where the SRAM's Liberty
  gives 50 ps.
- The clock latency. The mean clock arrival at the block's registers, which
  the chip's tree must balance, is 12.6, 10.3 and 9.0 ps later than release
  4.0's on ``clk_core`` at SS, TT and FF, and 4.8, 3.5 and 2.6 ps later on
  ``clk_fabric`` (see `Clocks`_).
- The spare cells' places. The 36 grid and 6 channel groups stand where they
  stood in release 4.0; the 20 groups at the units and the 16 revision tie
  cells stand in new places (see `Spare cells and the metal revision`_).
- Power. On the workload the block takes 70.17 mW, the standard cells 11.92
  mW and 14,374.0 um2, against 69.90 mW, 11.65 mW and 14,290.6 um2 in release
  4.0. The sign-off's goals (at most 13.244 mW and 14,586.8 um2 of standard
  cells) pass.

The ``ID`` does not change: the block reads 0x4950_0400 like releases 4.0
and 5.1, so software cannot tell them apart (see `Registers for software`_).

The figures of these notes are those of the layouts of 319a290, from the
runs below, and the sections do not repeat the source. A figure of an
earlier release names its release.

.. list-table:: Sources of the figures
   :header-rows: 1
   :widths: 40 60

   * - Figures
     - Run
   * - power, static drop, sign-off timing, clock arrival, clock-pin slew,
       port register skew, DRC, LVS
     - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 319a290
       with an empty build folder (the release run), which built the final
       DEFs c67d05c5 (the L) and cad07f77 (the rectangle) and ran the
       sign-off command over every group on each (SIGNOFF PASS
       implied_pricer and implied_pricer_rect, 30 passed each; not
       applicable: frozen, antenna, rebuilt, levels): the reports
       ``build/signoff/release/report/report.json`` and
       ``build/rect/signoff/release/report/report.json`` and each group's
       logs beside them
   * - clock trees and clock-network slew, SRAM clock leads, clock gates,
       scan chains, spare cells, views and their read-back checks
     - the layout of that run's build, made by the ``make all`` that
       ``make signoff`` depends on: the reports in ``build/layout/reports``
       (``clock_route_slow.txt``, ``clock_route_typical.txt`` and
       ``clock_route_fast.txt``), the tree stage's log
       ``build/layout/logs/cts.log``, the chain file
       ``build/layout/scan_chains_cts.txt`` and the views in ``build/views``
       with their checks in ``build/views/check``, and the same under
       ``build/rect`` for the rectangle
   * - the scan shift, the turn of a revision bit, the RC correlation, the
       clock-network slew check, the SRAM clock lead check, the floorplan
       check, the table checks and the power and area reports
     - the project's checks that the same ``make signoff`` runs beside the
       sign-off command and after it, with their logs in
       ``build/signoff/release/*.log`` and their reports in ``build/dft``,
       ``build/rc``, ``build/clock_slew``, ``build/clock_lead``,
       ``build/route_check``, ``build/spare_table`` and
       ``build/power_area``
   * - release 2.1's change (`Release 2.1's change`_)
     - ``make signoff SIGNOFF_FLAGS=--record`` at commit 7ce1e67 in a clone of
       its own (SIGNOFF PASS implied_pricer-2.1, 30 groups)

Every project check of that ``make signoff`` passed on both cells, and each
of their cases failed as it must (the floorplan case of the L, for example,
with ``west_arm is 107.7% full``, ``build/dft/utilization_case/run.log``);
``make signoff`` ended with exit 0.

The outline, supply and pin tables are generated from the block's LEF (see
`Views`_).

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

The floorplan places the ``upd_`` pins by script and every other signal pin
from a table of release 1.0's pins (``flow/pins_release_1_0.txt``), so each
pin has release 1.0's place, layer and order. The tables above are
unchanged from release 2.0. Two checks of the release run show that the
LEF of 319a290 keeps the outline and the pins:
``make integration-pins-check`` passes on it, so its 288 signal and 2 supply
pins give these tables unchanged
(``build/signoff/release/integration-pins-check.log``), and the LEF check
of ``make views`` passes in the router and in OpenROAD, with 288 signal pins
against the netlist's 288 ports, 19 layers obstructed over the L, the notch
from (132.192, 89.640) and the 24 supply pin shapes on M9 clear of
obstructions (``build/views/check/lef.txt``). The pin table and the grid
script (``flow/pins_release_1_0.txt`` and ``flow/pdn.tcl``) are unchanged
since release 3.0. The floorplan and LEF scripts (``flow/floorplan.tcl`` and
``flow/views.tcl``) changed in release 5.0 to take each cell's outline from
its own settings (``flow/cells/``). The LEF was not compared byte for byte
with release 4.0's.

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

The grid, its straps and their pin shapes are release 1.0's, since
``flow/pdn.tcl`` has not changed. The 24 straps are all that the block has on
M9, and it has nothing on the Pad layer (``flow/views.tcl`` fails otherwise).
The LEF obstructs M9 over the L less the strap pin shapes and leaves Pad
unobstructed, so every strap is open from above. The chip joins VDD and VSS at
the straps, by vias from Pad (Pad runs horizontal over the vertical straps) or
by M9 shapes of its own that lie on the pin shapes. On M9 the obstruction
closes each strap at its ends, 2.151 um from the south edge and 1 um (east
arm) or 2.151 um (west arm) from the north edges, so an M9 strap of the chip
that abuts the block at its edge does not reach the block's straps. We have
not tried either joint in a chip flow.

On the bench's workload at TT (0.70 V), with ``clk_core`` at 1.000 GHz, the
sign-off gives the block 70.17 mW in all, of which the SRAMs take 58.25 mW and
the standard cells 11.92 mW (release 4.0: 69.90, 58.25 and 11.65 mW). By the
sign-off's groups the standard cells' power is 3.75 mW of clock, 6.23 mW
sequential and 1.94 mW combinational. The SRAM figure counts 3 mW for
each SRAM at full access on top of what its Liberty model gives, so the total
and the drop below are estimates.

The sign-off measures the static drop at TT with that activity. It feeds
each net at its M9 pins, so the figures run from the pins to the cells. The
chip's drop from its supply to the pins adds to them. With the
specification's 2% a rail for the whole path, the block takes more than half
of the VDD budget and two thirds of the VSS budget. The last column is 2% of
0.70 V less the block's drop.

.. list-table:: Static drop
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst point
     - Left for the chip's grid
   * - VDD
     - 1.11% (7.76 mV)
     - bank 1's SRAM, (41.192, 162) um
     - 0.89% (6.24 mV)
   * - VSS
     - 1.35% (9.42 mV)
     - bank 4's SRAM, (119.384, 161.616) um
     - 0.65% (4.58 mV)

Both worst points lie in the SRAM row along the west arm's north edge, at
the same SRAMs and points as in release 4.0, whose drops were 7.75 mV (VDD)
and 9.41 mV (VSS).

Clocks
======

``clk_core`` (1.000 GHz) and ``clk_fabric`` (400 MHz) are asynchronous to
each other, and each has its own tree in the block. Every path between them
ends in a two-flop synchronizer or in the core's capture of the definition
payload, which the handshake holds stable. The block bounds each of these
paths internally to one core period, 1.000 ns, so the chip needs no timing
between the two clocks at the block's pins and gains nothing by balancing
them.

The core tree runs through 89 clock gates, each the kit's
``ICGx1_ASAP7_75t_L`` inside the ``clock_gate`` wrapper. 53 were in release
2.0: one for each of the 40 leg slots, the 10 update engines, the two price
stages and the definition shadow. Release 3.0 adds 36, one for each of the
trigger's 24 leg masks and the output arbiter's 12 record entries, and each
opens only in the cycles that load its registers. Releases 4.0 and 5.1 and
the layouts of 319a290 keep these 89 gates. On the workload 13,115 of the 16,428 registers (79.8%) are
behind a gate, 960 of them behind the leg mask gates and 912 behind the
record entry gates (``scripts/register_gating.tcl``, in the power and area
reports). On 8 gates whose net was over the slew aim the tree stage put a
``BUFx4_ASAP7_75t_L`` behind the gate: seven of the trigger's leg mask gates
and the offer price stage's gate (release 4.0: 15 gates). In shift ``scan_en`` opens every gate.

The insertion delay below is the late rising arrival at the register clock
pins, counted from the clock pin with its driving cell, derates included
(``scripts/clock_report.tcl`` on the routed layout and its SPEF, one corner
per session). The core tree has 15,967 register clock pins and the fabric
tree 461, with the 66 spare flops among them. The ten SRAMs are clocked ahead
of their registers by design and are left out.

.. list-table:: Clock trees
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
     - 305.2
     - 316.1
     - 326.0
     - 20.8
     - 47.1
   * - ``clk_core``
     - TT
     - 224.8
     - 234.0
     - 242.8
     - 18.0
     - 34.6
   * - ``clk_core``
     - FF
     - 179.5
     - 188.3
     - 196.5
     - 17.0
     - 28.9
   * - ``clk_fabric``
     - SS
     - 83.6
     - 86.7
     - 88.8
     - 5.2
     - 42.1
   * - ``clk_fabric``
     - TT
     - 60.6
     - 63.2
     - 65.2
     - 4.7
     - 29.7
   * - ``clk_fabric``
     - FF
     - 47.7
     - 50.1
     - 52.2
     - 4.4
     - 23.7

At SS the core tree's mean arrival is 12.9 ps later than release 4.0's
(303.2 ps) and its spread 22.4 ps smaller (43.2 ps). The same report reads the slew at
every pin of the clock network: clock buffers, clock gates, register and SRAM
clock pins.

.. list-table:: Worst slew in the clock network, by kind of pin
   :header-rows: 1
   :widths: 10 16 8 8 8 50

   * - Clock
     - Pins
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Worst pin
   * - ``clk_core``
     - buffer inputs, 910
     - 48.9
     - 44.4
     - 43.4
     - ``clkbuf_0_g_bank_2__u_bank__0408_/A`` at SS,
       ``sram_clock_delay28808/A`` at TT and FF
   * - ``clk_core``
     - buffer outputs, 910
     - 47.8
     - 32.5
     - 25.2
     - ``sram_clock28797/Y`` at SS, ``sram_clock28781/Y`` at TT,
       ``clkbuf_leaf_3_u_walker_offer_g_slot_4__u_slot__0034_/Y`` at FF
   * - ``clk_core``
     - clock gate inputs, 89
     - 37.6
     - 31.0
     - 28.5
     - ``u_walker_offer.g_slot[15].u_slot.u_gate.u_icg/CLK`` at SS,
       ``g_bank[9].u_bank.u_gate.u_icg/CLK`` at TT and FF
   * - ``clk_core``
     - clock gate outputs, 89
     - 48.9
     - 33.3
     - 25.5
     - ``g_bank[2].u_bank.u_gate.u_icg/GCLK``
   * - ``clk_core``
     - register clock pins, 15,967
     - 47.1
     - 34.6
     - 28.9
     - ``u_walker_bid.g_slot[3].u_slot.next_quantity[19]$_DFFE_PP_/CLK``
   * - ``clk_core``
     - SRAM clock pins, 10
     - 36.1
     - 24.9
     - 19.0
     - ``g_bank[0].u_bank.u_sram.u_macro/clk``
   * - ``clk_fabric``
     - buffer inputs, 20
     - 40.3
     - 31.9
     - 28.7
     - ``clkbuf_leaf_7_clk_fabric/A``
   * - ``clk_fabric``
     - buffer outputs, 20
     - 41.7
     - 29.0
     - 23.0
     - ``clkbuf_leaf_9_clk_fabric/Y`` at SS and TT,
       ``clkbuf_0_clk_fabric/Y`` at FF
   * - ``clk_fabric``
     - register clock pins, 461
     - 42.1
     - 29.7
     - 23.7
     - ``u_ahb_regs.definition[0][13]$_DFFE_PP_/CLK``

The worst slew in the whole network is 48.9 ps at SS, at the input of the
core tree's buffer ``clkbuf_0_g_bank_2__u_bank__0408_`` (four more pins, at
two gate outputs and two buffers, also read 48.9 ps), and 44.4 ps at TT and 43.4
ps at FF, at the input of the SRAM delay buffer ``sram_clock_delay28808``.
Every one of the 18,476 pins is within 60 ps at SS and at TT, which ``make
clock-slew`` checks on the routed layout (``build/clock_slew``). Release 4.0
had 53.1 ps at SS, on the net from the bid price stage's gate to its first
buffer, over 18,208 pins.

The ten SRAM clocks lead the mean arrival at their driving registers by 51.4
to 56.5 ps at FF, inside the specification's 40 to 60 ps (``make
clock-lead``, ``build/clock_lead/clock_lead.txt``), and by 64.9 to 73.9 ps
at TT and 89.9 to 106.1 ps at SS. No hold buffer sits at an SRAM input
(release 4.0: 45.5 to 53.8 ps at FF).

Every port budget counts from the mean clock arrival at the block's registers,
as the sign-off computes it. The table gives that arrival at each corner,
about 7 to 9% below the late means of the table above, and the sign-off's
port register skew, the largest distance of a register on a port path from
that mean.

.. list-table:: Mean clock arrival and port register skew (sign-off)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Port registers
     - Skew (ps)
     - Bound (ps)
   * - ``clk_core``
     - SS
     - 292.2
     - 207
     - 13.2
     - 50
   * - ``clk_core``
     - TT
     - 217.4
     - 207
     - 11.2
     - 50
   * - ``clk_core``
     - FF
     - 175.8
     - 207
     - 10.1
     - 50
   * - ``clk_fabric``
     - SS
     - 78.9
     - 447
     - 2.0
     - 125
   * - ``clk_fabric``
     - TT
     - 57.9
     - 447
     - 1.8
     - 125
   * - ``clk_fabric``
     - FF
     - 46.1
     - 447
     - 1.8
     - 125

The chip's tree must therefore balance the registers that talk to the block
(the decoder, the trigger block and the AHB-Lite fabric) against the block's
clock pin plus this mean, at each corner. The mean is 12.6 ps (SS), 10.3 ps
(TT) and 9.0 ps (FF) later than release 4.0's on ``clk_core`` (279.6,
207.1 and 166.8 ps), and 4.8, 3.5 and 2.6 ps later on ``clk_fabric``
(74.1, 54.4 and 43.5 ps); a chip tree balanced for release 4.0 must take up
that difference. The spread about the mean is the block's own. The
sign-off's clocks check passes in both modes, with the clock-pin slew at TT
at 33.1 ps by its own extraction (at most 60 ps) and the port registers
within the bound, 5% of the period (50 ps on ``clk_core`` at 1.000 ns, as in
release 4.0), at every corner. Its worst port registers are
``g_bank[7].u_bank.job_row[0]`` on ``clk_core`` at every corner, and
``u_ahb_regs.definition[4][10]`` (SS and TT) and
``u_ahb_regs.definition[19][2]`` (FF) on ``clk_fabric``.

The Liberty models carry the tree as minimum and maximum clock tree path
arcs on both clock pins, which a chip's clock tree tool can read as the
pins' insertion delay. The timing model writer forms them, and they are not
the figures of the tables above. At a 20 ps input transition their rising
values are these.

.. list-table:: Liberty clock tree path arcs, rising, at 20 ps input transition
   :header-rows: 1

   * - Clock
     - SS min (ps)
     - SS max (ps)
     - TT min (ps)
     - TT max (ps)
     - FF min (ps)
     - FF max (ps)
   * - ``clk_core``
     - 175.3
     - 295.3
     - 136.2
     - 222.9
     - 113.8
     - 181.9
   * - ``clk_fabric``
     - 67.1
     - 76.7
     - 50.7
     - 58.1
     - 41.2
     - 47.5

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low. Each is asserted
asynchronously and released through a synchronizer in its own domain, so the
chip needs no synchronous release. A reset must stay low for at least 160
core cycles (``rst_core_n``) or 16 fabric cycles (``rst_fabric_n``). Both may
be low together, each for at least its own minimum, and released in either
order. At power-up both resets are low together, each for its minimum. A
fabric reset that ends before the core's first reset can leave
``STATUS.dropped`` set from the core's power-up state. The reasons are in the
specification, *Reset timing*, and the state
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

``ID`` reads 0x4950_0400 in the layout of 319a290, as in releases 4.0 and
5.1, whose RTL it keeps. Its fields tell software the part, the base-layer release and the
metal revision (interface specification, *ID fields*, which also lists the
``ID`` of every release). The bench checks every read of ``ID`` against
0x4950_0400, and it passes on the RTL and on the final netlist in the
sign-off's bench and gate-level groups. The layout's
revision ties give 0x00 (see `Metal revision`_).

.. list-table:: ``ID`` fields
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Releases 4.0, 5.1 and 319a290
   * - 31:16
     - part
     - 0x4950
   * - 15:8
     - base-layer release
     - 4
   * - 7:0
     - metal revision
     - 0, one more for each metal-only release

Release 1.0 read 0x4950_0100, release 1.1 0x4950_0101, release 2.0
0x4950_0200, release 2.1 0x4950_0201 and release 3.0 0x4950_0300. The field
split holds from release 2.0 on, so release 1.1's low byte is no metal
revision of release 1.0. A metal-only release changes bits 7:0 alone (see
`Spare cells and the metal revision`_).

``STATUS`` bit 3, ``dropped``, is set when the core drops a malformed update,
and a ``STATUS`` write with bit 3 at 1 clears it. Bit 4, ``dropped_again``,
is set when a further drop is reported while bit 3 is set, and a write with
bit 4 at 1 clears it; one write can clear both (interface specification,
*Second drop flag*). Bit 4 came in release 2.1 on metal and is in the base
layers from release 3.0. Releases 1.1 and 2.0 read it as 0. The write
completes with OKAY and no wait state, and its other bits are ignored. A write to ``ID``
gets the two-cycle ERROR. The timing and the reset rules are in the interface
specification, *Dropped flag* and *Resets at the ports*.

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
The budgets are release 3.0's in picoseconds, so at 1.000 ns the block keeps
528 ps for the ``upd_`` ports and 403 ps for the ``imp_`` ports (release 3.0
at 1.2412 ns: 769.2 and 644.2 ps). Every output comes straight from a
register, and every input goes into a register of its clock.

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
     - a fifth of the period (200 ps on ``clk_core``)
     - a fifth of the period (200 ps on ``clk_core``)
     - 8 fF

A ``BUFx4_ASAP7_75t_L`` drives every input, and every output meets a
transition limit of 320 ps. In ``shift`` every port has 2.5 ns each way and
8 fF of load. The sign-off times all of these in both modes at every
corner, and all are met. In ``func`` its worst setup slack is 89.3 ps at SS
(from the input ``upd_data[71]`` to ``u_ingest.q_offer[7]``) and its worst
hold slack 10.4 ps at FF (from ``scan_in[15]`` to the scan input of
``u_ahb_regs.definition[14][9]``), and the outputs keep at least 262.8 ps of
setup slack (SS, at ``imp_data[20]``) and 40.9 ps of hold slack (FF, at
``imp_data[53]``) to their budgets (release 4.0: 73.9, 9.8, 259.6 and 36.2
ps).

The constraints are written by mode, ``constraints/implied_pricer_func.sdc``
and ``constraints/implied_pricer_shift.sdc``, arranged by clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Setting
   * - ``func``
     - ``clk_core`` 1.000 ns and ``clk_fabric`` 2.5 ns. ``scan_en`` and
       ``scan_mode`` 0 by case analysis
   * - ``shift``
     - both clocks 10 ns. ``scan_en`` and ``scan_mode`` 1, both resets held
       high by case analysis
   * - both
     - 37 ps setup and 8 ps hold uncertainty, 5% derate early and late (10%
       on the SRAM's delays and on its setup and hold checks, 55 ps where
       its Liberty gives 50), one core period (1.000 ns) without clock latency on
       every path between the clocks and, in ``func``, from each reset pin,
       with no hold check

The source constraints find the mean clock arrival with the sign-off
command's SDC procedures once the tree is built. The views' SDC is the same
constraints as ``write_sdc`` resolves them on the final layout, plain commands
that refer each budget to a register clock pin at the mean arrival
(``-reference_pin``), so it needs no procedure. In the views' SDC of the
release run's build ``clk_core`` is 1000 ps in ``func`` and 10000 ps in
``shift``, and each bound between the clocks is 1000 ps.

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
the clocks, so the fabric chain is shorter than the core chains. The spare
flops are on the chains from the start (see `Spare cells and the metal
revision`_).

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Spare flops among them
   * - 0 and 1
     - ``clk_core``
     - 1,064 each
     - none
   * - 2
     - ``clk_core``
     - 1,064
     - 4
   * - 3
     - ``clk_core``
     - 1,064
     - 10
   * - 4
     - ``clk_core``
     - 1,064
     - 30
   * - 5
     - ``clk_core``
     - 1,064
     - 18
   * - 6 to 13
     - ``clk_core``
     - 1,064 each
     - none
   * - 14
     - ``clk_core``
     - 1,065
     - none
   * - 15
     - ``clk_fabric``
     - 453
     - 4

The chains hold 16,414 flops, as in release 4.0, whose RTL the block
keeps, and the fabric chain has 453 of them. The order of the chains is new,
and so are the chains that hold the spare flops.

Both clocks shift at 100 MHz, with ``scan_en`` and ``scan_mode`` at 1. In
functional mode both are 0. ``scan_en`` also opens every clock gate.

The chain order file lists each flop as chain, position, instance, clock and
the inversion count at that position, since the kit's scan flops invert. The
scan stage stitches the chains by location after global placement
(``flow/scan_stitch.tcl``, ``scan_chains.txt``). The clock tree stage then
orders each chain by clock leaf with the same flops and scan pins
(``flow/cts.tcl``). It ends no chain on the first distribution flop of a
reset (``drive_first``), which may feed only the second. The stage writes
``build/layout/scan_chains_cts.txt``, which ``make views`` copies to
``implied_pricer_scan_chains.txt``. ``make checks`` shifts a pattern through
all 16 chains of the routed netlist in that order.
It passes on the layout of that run's build, with 21,762 bits checked
(``build/dft/scan/run.log``). We
have made no test patterns beyond that shift.

Spare cells and the metal revision
==================================

From release 2.0 on, the block carries spare cells and a metal revision
field, so that a later fix can go in on metal and vias alone, and software
can tell such a release from the base one. The reasons for the mix and the
spread are in the specification, *Spare cells and the metal revision*.

Spare cells
-----------

The spares stand in 62 groups, each in one row, placed and fixed before the
logic was placed.

- 36 groups stand on a grid of 8 columns and 6 rows over the L. A grid point
  that falls on an SRAM or its keep-out moves to the nearest free rows.
- 6 groups stand in the SRAM pin channels, one in each.
- 20 groups stand at the units where fixes are likeliest: each bank's engine
  (10), ingest, ``ahb_regs``, the two crossings, each walker's step control
  and price stage, the trigger and the output arbiter.

Every standard cell lies within 21.3 um of a group that holds each kind, and
every ``clk_fabric`` register within 17.5 um of a fabric spare flop, centre
to centre (floorplan and scan check, on the placed and on the routed
layout, against a bound of 25 um; release 4.0: 21.3 and 21.9 um).

.. list-table:: Spares by kind
   :header-rows: 1
   :widths: 16 26 12 12 34

   * - Kind
     - Cell
     - Each group
     - In all
     - Use
   * - inv
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 124
     - polarity, AND and OR from NAND and NOR
   * - buf
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - 124
     - hold or slew fix on a rewired net
   * - nand2
     - ``NAND2x2_ASAP7_75t_L``
     - 2
     - 124
     - small function
   * - nor2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 124
     - small function
   * - aoi21
     - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 62
     - term added to a condition
   * - oai21
     - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 62
     - term added to a condition
   * - xor2
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - 62
     - compare, count and parity bits
   * - mux
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 62
     - two-input multiplexer with an inverter, or a spare flop's hold mux
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 62
     - register bit on ``clk_core``
   * - fabric flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1 in four groups
     - 4
     - register bit on ``clk_fabric``, in the groups of ``ahb_regs``, the
       two crossings and grid group g16
   * - tie_high, tie_low
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - 62 each
     - constant for a changed input

That is 934 spares. Each group also has one more ``TIELOx1_ASAP7_75t_L``, the
input tie, whose net (``spare_GROUP_tie``) ties every spare input of the
group, 62 in all. Spare outputs are open, except that a spare flop's ``QN``
drives the scan input of the next flop on its chain. Spare gates, ties and
tie nets carry ``dont_touch`` from the start, and the spare flops from the
clock tree stage's chain order on, so that no repair sizes, moves or
buffers them. They connect to the supplies like every cell and stand in the GDS, the
DEF and the netlists.

``doc/spare_cells.csv`` lists every spare, input tie and revision tie cell
with its instance name, kind, cell, place in um, orientation, group and
output net. ``scripts/spare_table.tcl`` writes it from the routed layout
(``make spare-table-doc``), and only while every spare is free and the metal
revision is 0, as in a base-layer release. ``make spare-table-check`` fails
where a row of the committed table differs from a fresh one, and ``make
spare-table-cases`` runs the script on four changed layouts (a spare removed,
one moved, one wired, a revision bit turned), each of which must fail. The
committed table is written from the routed layout of a build of ac8f4dc
(f803f0d), and ``make spare-table-check`` passes on the layout of the
release run's build (934 spares, 62 input ties and 16 revision ties,
revision 0x00), as do the four cases. Against release 4.0's table, the 673
cells of the 36 grid groups and the 6 channel groups keep the places that
they have held since release 2.0; the 323 cells of the 20 groups at the
units and the 16 revision tie cells stand in new places, and the revision
bits' nets have new names.

Metal revision
--------------

``ID`` bits 7:0 come from ``u_ahb_regs.u_revision``, which has an abutted
pair of tie cells for each bit i, ``g_bit[i].u_tie_high`` and
``g_bit[i].u_tie_low``. In a base-layer release every bit's net leaves its
tie-low cell, and the tie-high cell has no load. In the layout of 319a290
the 16 cells stand in one row by the west edge, from x 4.752 to 7.344 um at y
59.130 um (centre (6.048, 59.265) um), near the read multiplexer cells that
the bits feed, and every bit reads 0 (release 4.0: x 2.646 to 5.238 um at y
58.320 um). They and their eight nets are fixed
and under ``dont_touch``. The floorplan and scan check finds the eight pairs
abutted and loaded as the RTL's value 0x00 gives.

A metal-only change
-------------------

A metal-only change rewires cells that are already placed and keeps every
base layer of the release. It is an ECO like any other, with patches to the
RTL and the benches, an equivalence run of the rewired netlist against the
patched RTL, and a sign-off configuration whose frozen table allows no cell
added, moved or resized. Only the changed nets are routed again.

- A spare gate. Its inputs leave the group's tie net for the nets of the new
  function, and the loads move to its output.
- A spare flop. It is already a sink of the free (ungated) tree of its clock
  and on a chain of its domain, with its data input tied low and its scan
  enable on ``scan_en``. The change moves the data input from the tie net to
  the new logic and takes the value from ``QN``, which is the complement and
  also feeds the next scan input. A gated register takes the group's AO22 as
  a hold mux, with the two inverters for the enable's complement and the
  stored value. A register with a reset takes
  the reset into its data input through a NAND2 or NOR2 spare, since the
  kit's scan flops have no reset. The used spare keeps its name: the
  sign-off's equivalence pairs it with the RTL register by its behaviour.
- A revision bit. The bit's loads move from the tie-low cell's pin to the
  tie-high cell's pin of the same pair, in the abutted cell beside it, and
  both nets are routed again. ``make revision-turn`` turns bit 0 so on a
  copy of the release's routed database and proves the netlist equal to the
  RTL with the revision at 0x01, and it passes on the layout of 319a290
  (one load moved, pins 0.205 um apart).
  Release 2.1 turned the bit the same way on release 2.0's layout, and the
  router took the bit's net up to M5.

After such a change the block keeps its pins, their order, its outline, its
LEF and its clock trees, and the scan chains keep every flop in its place and
its name, so the chain order file does not change. The GDS and the netlists
are written again from the changed layout, and the timing views (Liberty
models, SPEF and the views' SDC) are regenerated, because the rewired nets
change the parasitics and the arcs. Test patterns must be made again for the
changed logic.

This checkout holds no metal-only flow. Release 2.1's flow (spares chosen by
query, a route of the changed nets with every other wire held, and the splice
of their wires into the DEF) is at its commit, 31fa3d1, and a later
metal-only change can start from it. The base-layer ECO flow of release 1.1
stays, for a change that needs new cells (``flow/eco.mk``, ``make eco``). It
starts from this release's routed database (``build/layout/9_final.odb``) and
the patches in ``eco/``, which holds none now, so ``make eco-src`` stops.

Release 2.1's change
--------------------

Release 2.1 used nine spares of release 2.0, eight of group ``ahb_regs`` and
one inverter of grid group ``g08``, and turned revision bit 0, for
``STATUS.dropped_again``. Its spare table, at commit 31fa3d1, names each used
spare with the patch cell that it became. Releases 3.0, 4.0 and 5.1 and
the layouts of 319a290 have the flag as an ordinary register of
``ahb_regs``, and all their spares are free.

Views
=====

``make views`` builds every view of the release into ``build/views`` from the
final layout, with the scripts below (``flow/views.mk``), and each file also
has its own target there. It also runs the LEF and Liberty read-back checks.
The other checks of the table have targets of their own. After an ECO, ``make
eco-views`` builds the same views into ``build/eco/views`` from the ECO'd
database that the ECO flow copies to ``build/eco/final``, each corner's
Liberty and SPEF in a session of its own, with the same read-back checks.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - Made by
     - Read back
   * - GDS, ``implied_pricer.gds``
     - a copy of the finish stage's GDS, with the kit's cell layouts merged
       (``scripts/gds_merge.py``)
     - the sign-off's LVS and DRC read the same file and pass. The DRC deck
       ran 258 rules on 98 of the die's 486 windows with no judged marker
       (106,564 markers in 14 rules that stock blocks break too are not
       judged), and the other 388 windows were not checked. LVS traced the
       metal and vias to the cells' pins, 97,726 nets with no open or short,
       and extracted no device, since the kit has no LVS deck
   * - LEF, ``implied_pricer.lef``
     - ``flow/views.tcl``: the router's abstract with every layer in use
       obstructed, clipped to the L, M9 less the supply pin shapes, and the
       OVERLAP polygon
     - ``flow/views_check_lef.tcl`` in a fresh session of the router and of
       OpenROAD: 288 pins against the netlist's ports and directions, the
       size against the die, obstructions over exactly the L on each of 19
       layers (on M9 less the supply pins), no obstruction over any of the
       24 supply pin shapes on M9, V9 or Pad, the polygon against the die,
       no pin in the notch. Passes in both. ``make views-check-lef-cases``
       runs it on three changed copies of the LEF, and each must fail
   * - netlists, ``implied_pricer.v`` and ``implied_pricer_pg.v``
     - ``flow/views.tcl``: without the physical-only cells, and with
       supplies
     - the first is read and linked by the LEF check. The second is not
       read back
   * - Liberty, three corners
     - ``flow/views_corner.tcl``
     - ``flow/views_check_liberty.tcl`` in OpenSTA: 288 pins with their
       directions at each corner, and the clock to output of each of 128
       outputs growing from fast to typical to slow (latest 344.2, 429.7
       and 588.6 ps; release 4.0: 345.8, 430.5 and 579.0 ps). Passes
   * - SPEF, ``implied_pricer_slow.spef`` and the others
     - ``flow/views_corner.tcl``, OpenRCX with the kit's rules
     - read back in the same session. 1,014 drivers have no parasitics (see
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
   * - spare and revision cells, ``doc/spare_cells.csv``
     - ``make spare-table-doc`` (``scripts/spare_table.tcl``) from the routed
       layout
     - ``make spare-table-check`` fails where a row of the committed table
       differs from a fresh one. ``make spare-table-cases`` runs the script
       on four changed layouts, and each must fail

The kit's extraction rules hold one model, so the three SPEF files carry the
same parasitics under different names. Each corner's session extracts
again, and in the release run's build the L's files differ in 404 lines
over 48 nets (slow against fast) and 376 lines over 47 nets (slow against
typical). Every net keeps its total capacitance and, within 0.4%, its total
resistance. Inside those nets single values differ by up to 166% (a node
capacitance) and 73% (a resistance), where the extractor split a wire at
other points; five of the nets (four against typical) have other node
numbers. The rectangle's files differ in 118 and 103 lines over 22 nets, in
values alone, by at most 1.0%. We compared the files with a script of our
own, which is not in the repository.

The rectangular cell
====================

``implied_pricer_rect`` (from release 5.0) is the L's design on a rectangle,
for a chip in which the decoder abuts the block's east edge. It has the L's
function, clocks, modes, port names and directions, budgets and constraints,
and the notes above hold for it except where this section says otherwise.
Its views are built by ``make views`` beside the L's (or by ``make
CELL=implied_pricer_rect views``) into ``build/rect/views``, and every view
names the cell ``implied_pricer_rect``. Its figures come from the same
release run of 319a290, which signed the rectangle off after the L, and the
layout of its build (``build/rect``).

What differs for the chip:

- The cell's name in every view: the GDS top cell, the LEF's ``MACRO`` and
  ``FOREIGN``, the netlists' module, the SPEF's ``*DESIGN``, the SDC's
  design, and the Liberty cell and library (``implied_pricer_rect_slow``
  and so on), so that a chip can load both cells. The views step renames
  them, and ``make CELL=implied_pricer_rect views-rename-check`` shows that
  each renamed view differs from the one the layout wrote in the name alone.
- ``ID`` reads 0x4952_0500 (part 0x4952, base-layer release 5).
- The outline and pins below. The ``upd_`` pins are on the east edge, where
  the decoder's pins should meet them on M4, the ``imp_`` pins on the south
  edge on M5, and every other pin on the west edge on M4, spaced 0.384 um.
- The supply straps, the drop, the clock insertion and the spare cells'
  places (``doc/spare_cells_rect.csv``), below.
- The LEF obstructs fewer layers: the abstract writer obstructs the layers
  that it finds occupied, and on the rectangle it listed 13 (no RVTN, RVTP,
  nwell, pwell, Gate or Active) against the L's 19. We have not found why
  the two lists differ. M1 to M8 are obstructed over the whole die on both,
  and M9 less the supply pin shapes.

.. include:: integration_pins_rect.rst

The tables are generated from the rectangle's LEF by ``make
CELL=implied_pricer_rect integration-pins``, and its sign-off run checks them.

On the bench's workload at TT the sign-off gives the rectangle 70.24 mW, of
which the standard cells take 11.99 mW (the L: 11.92 mW). Its static drop is
1.40% (9.81 mV) on VDD and 1.20% (8.37 mV) on VSS, both worst at bank 4's SRAM
in the north-east corner, at (213.992, 138.24) um and (213.992, 137.856) um.
That leaves the chip's grid 0.60% (4.19 mV) of VDD and 0.80% (5.63 mV) of VSS.

.. list-table:: Clock trees of the rectangle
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
     - 278.6
     - 300.7
     - 318.8
     - 40.2
     - 46.5
   * - ``clk_core``
     - TT
     - 206.4
     - 221.7
     - 236.4
     - 30.0
     - 33.8
   * - ``clk_core``
     - FF
     - 165.3
     - 178.4
     - 191.0
     - 25.6
     - 28.6
   * - ``clk_fabric``
     - SS
     - 102.5
     - 106.5
     - 108.3
     - 5.8
     - 45.1
   * - ``clk_fabric``
     - TT
     - 76.0
     - 78.9
     - 81.0
     - 5.0
     - 31.5
   * - ``clk_fabric``
     - FF
     - 60.4
     - 63.3
     - 65.6
     - 5.2
     - 24.7

The figures are measured as for the L (``scripts/clock_report.tcl`` on the
routed layout and its SPEF, one corner per session). Both clocks enter at
the middle of the west edge, and the core tree's mean insertion at SS is
15.4 ps earlier than the L's. The core tree has 15,979 register clock pins
and the fabric tree 462, with the 79 spare flops among them, and the tree
stage put no buffer behind a clock gate.

The sign-off's mean clock arrival, from which the port budgets count, is
277.6, 205.7 and 166.2 ps on ``clk_core`` at SS, TT and FF, and 98.1, 73.0
and 58.8 ps on ``clk_fabric``. The port register skew is at most 18.6 ps on
``clk_core`` (SS, at the spare flop ``spare_g00_flop_1``) and 2.0 ps on
``clk_fabric``, within the L's bounds. The ten SRAM clocks lead their
registers by 51.6 to 54.2 ps at FF. The Liberty models' clock tree path
arcs, rising at 20 ps input transition, run from 169.4 to 288.2 ps (SS),
129.0 to 216.6 ps (TT) and 104.9 to 176.5 ps (FF) on ``clk_core``, and from
85.8 to 94.9, 65.6 to 72.9 and 53.6 to 60.1 ps on ``clk_fabric``.

Caveats
=======

- The kit has no drawn layout of the SRAM (``fakeram7_128x64``), so the GDS
  holds its abstract only. The SRAM also has a single typical timing view,
  used at every corner with a doubled derate on its delays and its setup
  and hold checks. Figures that rest on the SRAM
  are estimates: timing of the paths into and out of it, its clock lead and
  its power, and with that the static drop.
- The kit's extraction rules and technology LEF give vias no resistance, so
  the SPEF and every extracted figure count none. The global-route
  estimate, which does, is up to 4.61% slower on one of the 200 worst paths
  at SS (the path to ``u_walker_bid.first_bank[3]``) and 1.19% slower on
  their mean, with 0.87% more wire capacitance over the 96,703 signal nets,
  all inside the specification's 5% (``make rc-correlation`` on the routed
  database of that run's build, ``build/rc/rc_correlation.txt``). The worst
  path is 0.39 points under the bound (release 4.0: 2.79%). On the 1,021
  clock nets, which the bound does not cover, the estimate has 12.71% more
  capacitance. Over the same paths the estimate's slack is 9.5 ps lower on
  the mean. The rectangle's estimate is up to 3.59% slower (the path to
  ``u_walker_bid.group_minimum[41]``), 1.45% on the mean, with 0.89% more
  wire capacitance over its 97,063 signal nets.
- Of the 1,014 drivers without parasitics in the SPEF, 868 are the open
  outputs of the spare gates and spare ties, 8 are the unread tie-high cells
  of the metal revision and 138 are ``CON`` outputs of full adder cells
  (``FAx1_ASAP7_75t_L``, one ``FAx1_ASAP7_75t_SL``) that drive no load
  (release 4.0: 1,005, with 129 ``CON`` outputs). None has a wire. We
  counted them with OpenSTA's ``report_parasitic_annotation`` on the views'
  netlist and typical SPEF of the release run's build; each corner's views
  log gives the same 1,014. The rectangle has 1,186: 1,036 spare outputs, 8
  revision tie-high cells and 142 full adder outputs (141 ``CON``, one
  ``SN``).
- The joint of the chip's grid to the M9 straps, by Pad to M9 vias or M9
  shapes on the pin shapes, is untried in a chip flow (see `Power`_). The LEF
  leaves Pad open over the whole L, so a chip router may take signals over
  the block on Pad.
- The 66 spare flops are clocked in every cycle and add to the clock power,
  which the workload's figure includes. The spares take 0.081 mW of the
  standard cells' 11.92 mW (``scripts/power_by_class.tcl``, in the power and
  area reports).
