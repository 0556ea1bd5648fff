Trial placement
===============

The first whole netlist of the block, synthesized at 805.66 MHz and placed on the L floorplan. Made by
``make ci`` in a clean clone of commit 5fac726 (synthesis, cells by unit, early sign-off on the
synthesized netlist, equivalence, floorplan, power grid, scan swap and stitch, placement and the
floorplan check). The clone's netlist has the same md5 (ea0a2ab3) as the working tree's, and gave the
same slack.

Result
------

* Worst func setup slack after detailed placement at SS, with ideal clocks, 5% OCV and 37 ps
  uncertainty: +26.3 ps, TNS 0. The target was -62 ps or better.
* Global route of the placed design: no overflow after five extra iterations. The tightest spot is the
  inner corner (133 um, 86 um), at 117% of what detailed routing can fill; 0.3% of the die is above 100%.
  The map is ``placed_congestion.png``.
* Equivalence of the synthesized netlist with the RTL: proved (registers matched by the prover, not one
  to one).
* Early sign-off on the synthesized netlist and, from the working tree, on the placed DEF: sdc,
  constrained and exceptions pass in both modes; taps pass on the placed DEF.

.. figure:: placed.png

   Placed block, units in colour.

Cells by unit
-------------

From ``build/synth/unit_counts.txt``. The leg slots and banks are listed by group.

=========================== ========= ========== ============
Unit                        Cells     Registers  Area (um2)
=========================== ========= ========== ============
ten ladder banks            16,989    4,110      5,958.5
40 leg slots                21,472    5,640      3,323.2
walker control, both        22,612    2,178      2,683.8
price stages, both          8,942     1,173      1,356.2
trigger                     7,522     1,316      989.9
output arbiter              3,054     1,010      518.3
AHB registers               1,527     422        222.7
definition crossing         1,402     410        215.3
ingest                      473       162        76.4
top and reset               789       8          51.4
total                       84,782    16,429     15,396.0
=========================== ========= ========== ============

The total includes the ten SRAMs' 3,611.5 um2. The plan estimated about 50,000 instances; the netlist
has 84,782 cells, under the limits' ceiling of 100,000.

LEG_SLOTS stays at 20. The 40 slots are 25% of the cells (537 each); 12 slots would save about 8,600
cells (10%), but bank-bound slots below 20 cannot load every bundle that fits them (DR-5), and a read
multiplexer for the upper slots would take back part of the saving. The count above the estimate comes
mostly from the walkers' control (22,612 cells) and the trigger (7,522 cells, of whose registers 960
hold a coverage bit for each strategy and contract), not from the slots.

Utilization
-----------

=============== ==================
Region          Utilization
=============== ==================
L at start      51.6%
L placed        53.0%
west arm        54.0%
elbow           50.3%
east arm        54.7%
=============== ==================

Core 255.7 um x 170.6 um, L area 32,730 um2. SRAM pin channels 13.95 um.

Scan: 16,419 scan flops in 15 clk_core chains of 1,064 to 1,065 flops and one clk_fabric chain of 445.

Ten worst paths
---------------

From ``build/layout/reports/place_func_worst.txt`` (ps).

======= ====== ====== ====== ====== ========================================================
Slack   Start  Logic  Buffer Wire   Path
======= ====== ====== ====== ====== ========================================================
26.3    564.2  331.7  222.9  31.1   imp_ready -> u_out_arbiter.imp_data[47]
47.1    564.2  313.1  224.0  27.6   imp_ready -> u_out_arbiter.imp_data[63]
51.5    564.2  310.2  222.9  27.5   imp_ready -> u_out_arbiter.imp_data[33]
51.8    564.2  309.2  224.3  26.4   imp_ready -> u_out_arbiter.imp_data[52]
62.1    564.2  341.1  190.5  18.2   imp_ready -> u_out_arbiter.imp_data[57]
63.0    564.2  297.4  223.9  27.6   imp_ready -> u_out_arbiter.imp_data[46]
63.2    564.2  298.5  213.6  30.7   imp_ready -> u_out_arbiter.imp_data[58]
63.2    564.2  293.5  223.9  31.3   imp_ready -> u_out_arbiter.imp_data[44]
63.3    564.2  293.9  223.4  31.4   imp_ready -> u_out_arbiter.imp_data[49]
63.6    564.2  301.8  213.6  27.7   imp_ready -> u_out_arbiter.imp_data[45]
======= ====== ====== ====== ====== ========================================================

Logic dominates every one. The trigger link's ready selects the 76-bit output data and passes its
reset gate, not only the load enable; it is the first candidate for an RTL change. The worst
register-to-register paths are the offer price stage's partial products (reciprocal to product), +89 to
+129 ps, also logic.

Not checked here
----------------

* No clock tree: slack is with ideal clocks, and hold is not timed.
* No extraction: parasitics are estimated from placement.
* The testbench was not run on this netlist.
