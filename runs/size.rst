Size
====

The requirements estimated about 50,000 instances before any RTL was written. The frozen RTL at
``LEG_SLOTS`` = 20 synthesizes to 84,772 standard cells and ten SRAMs (84,782 instances, 16,429
registers), and the routed block of the second route has 96,505 instances. We keep 20 slots and take
the built size as the planned one. This record gives the counts by unit and breaks the walkers' control
down by function. No logic was added or removed to reach either figure.

Commands, on the synthesized netlist of the frozen RTL (md5 ea0a2ab3, the netlist of the second route
and of its whole sign-off run) and on the routed netlist that ``make signoff`` wrote at commit 7e7c2cf:

.. code-block:: text

   tclsh flow/unit_counts.tcl build/tech build/synth/implied_pricer.v build/docs/unit_counts.txt
   tclsh flow/unit_counts.tcl build/tech build/views/implied_pricer.v build/docs/routed_unit_counts.txt
   tclsh flow/walker_parts.tcl build/tech build/synth/implied_pricer.v build/docs/walker_parts.txt

The first is ``make counts``, written to another folder.

Cells by unit
-------------

Synthesis keeps module names only as prefixes and optimizes across module borders, so a cell counts in
the unit whose name it carries. The layout's own cells have names of their own and are counted by kind.

=========================== ========== ========== ============ ==================
Unit                        Registers  Cells      Routed cells Routed, per member
=========================== ========== ========== ============ ==================
ten ladder banks, SRAMs     4,110      16,989     16,866       1,687
40 leg slots                5,640      21,472     21,461       537
walker control, both        2,178      22,612     22,371       11,186
price stages, both          1,173      8,942      8,964        4,482
trigger                     1,316      7,522      7,502        .
output arbiter              1,010      3,054      3,041        .
AHB registers               422        1,527      1,527        .
definition crossing         410        1,402      1,402        .
ingest                      162        473        471          .
top and reset synchronizers 8          789        737          .
clock tree and SRAM taps    .          .          796          .
hold buffers                .          .          1,031        .
port buffers                .          .          253          .
repair buffers              .          .          5,846        .
tap and end-cap cells       .          .          4,237        .
total                       16,429     84,782     96,505       .
=========================== ========== ========== ============ ==================

The routed netlist has 92,268 instances, and the 1,965 taps and 2,272 end caps of the floorplan
(4,237 cells of the tap master) are in the DEF only. The layout adds 7,926 cells to the netlist, and
the units hold 440 fewer cells than after synthesis.

The walkers (slots, control and price stages) are 63% of the synthesized cells. The plan put about
70% of the cells in the slots and bank engines. They are 45%, and about 50% with the slots' stage-3
cells that carry the walker's name (below).

Walker control
--------------

Each combinational cell of a walker's control, outside its slots and price stage, is given the register
groups of ``rtl/walker.v`` that its fan-out cone reaches (``flow/walker_parts.tcl``). A cell that feeds one
group counts there, and a cell that feeds several is shared, listed with the register bits that feed it.

=========================================== ================ ================ ====================
Part                                        Bid              Offer            Registers, each side
=========================================== ================ ================ ====================
stage 2, minimum of the ten bank minima     3,431            3,400            32
stage 1, pair minimum of each bank's slots  1,574            1,494            320
stage 1, price sum of each bank's slots     1,781            1,754            330
stage 3 of the slots (shared)               1,727            1,650            in the slots
slot binding and fetch addresses (shared)   747              758              in the slots
read port registers                         490              496              80
buffers of the slots' quantities (shared)   360              430              .
buffers of the step minimum (shared)        31               32               .
bank flags (ready, empty, exhaust)          303              301              30
walk definition and bank decode             262              285              20
step control and credits                    74               74               23
record pipeline and output record           469              467              254
other shared and cells into the slots       101              121              .
total                                       11,350           11,262           1,089
=========================================== ================ ================ ====================

- Stage 2 compares all 45 pairs of bank minima at once and selects the lowest, so the minimum fits one
  cycle of the three-cycle step. It is the largest part, 30% of each walker's control.
- Stage 3 is in ``rtl/leg_slot.v`` (the subtract of the step minimum, the zero test, the move of the
  next level into the current one and the fetch request that follows), but synthesis named these cells
  after the walker. Their cones start at the slots' remaining and next quantities and the step minimum,
  and end at the slots' registers, the read ports and the exhaust flags.
- The slot binding (bank offset and bound against the leg count) and the fetch addresses start at the
  walk definition and the slots' level and row registers, and end at the slots and the read ports.
- Stages 1 to 3 with their buffers are 78% of each walker's control (8,904 bid and 8,760 offer cells).
  Step control, credits and the walk definition are under 400 cells a side.

The breakdown places every cell in a part of the step, the load or the record, except the 101 and 121
cells that feed small mixes of groups. It does not show that a part could be smaller, and the RTL is
frozen.
