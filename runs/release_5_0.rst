Release 5.0, the rectangular cell
=================================

Release 5.0 adds ``implied_pricer_rect``, release 4.0's design on a rectangle for a chip in which the
decoder abuts the block's east edge (specification, *Release 5.0, rectangular derivative*). The L block
``implied_pricer`` stays release 4.0. Both cells come from one set of RTL, bench, constraints and stage
scripts; what differs is in ``flow/cells/`` and, for ``ID``, the define of
``designs/implied_pricer_rect.json``.

What was built
--------------

- The stage scripts read the outline kind, the frozen core height, the SRAM channel width and the pin
  placement from a settings file for each cell, and ``make CELL=implied_pricer_rect`` builds the
  rectangle in ``build/rect``. The L's branch of every script runs the commands it ran before.
- The rectangle's floorplan: core 220.32 x 146.88 um (1.5 : 1), die 224.64 x 151.20 um = 33,965.6 um2,
  banks 0 to 4 along the north edge and 5 to 9 along the south edge from the east end, ``upd_`` pins on
  the east edge, ``imp_`` on the south edge, the rest on the west edge. The outline was derived by the
  floorplan stage from release 4.0's netlist for 52% and then frozen in the settings.
- Checks for the rectangle: the floorplan, utilization, pin-table and LEF checks hold its outline, pin
  sides, rows and area, each new rule with a failing case; the views step renames the cell in every view,
  and a rename check shows that each renamed view differs in the name alone.
- Sign-off configuration ``signoff/implied_pricer_rect.toml`` with the locked limits of its name and four
  planted faults: its ``ID`` field, its outline grown past the L's area, a ``upd_`` pin moved off the east
  edge, and a LEF whose ``FOREIGN`` keeps the old name.

The L stays release 4.0
-----------------------

The L's netlist is byte-identical to release 4.0's (md5 85fdb723), and its final DEF is release 4.0's,
md5 302f143d, in every build of this release to the route: the first (``make layout-finish`` at 0405dee) and the
recording and release runs below.

Layouts of the rectangle
------------------------

1. First layout (0405dee, ``make CELL=implied_pricer_rect route``, six threads): placement +120.4 ps,
   tree +79.0, global route +75.7, route +83.9 ps setup and +10.8 ps hold in the layout's timing, no
   global-route overflow and no router violation; 99,549 instances. The same DEF again (md5 5e51c3fc)
   after the outline was frozen at 9ab07da. A whole sign-off of it passed every group but the record,
   which had no row yet. Its RC correlation (``make CELL=implied_pricer_rect rc-correlation``) failed:

   .. code-block:: text

      pass capacitance: +0.30 % wire capacitance over 96898 signal nets
      pass delay_mean: +1.45 % mean data path delay over the 200 worst setup paths
      FAIL delay_worst: +5.68 % at u_out_arbiter.g_buffer[1].read_pointer[0]$_SDFFE_PP0P_/D; 7 of 200 paths over 5 %

   The seven paths start at ``imp_ready`` and take about 200 ps, so 11 ps of estimate is 5.7%. Most of it
   lies on two nets of the output arbiter: the select inverter's net (fanout 8, 65 um, 37 um of it on
   M7; 14.97 fF estimated against 12.67 fF extracted) and the next state's net to the read pointer (55
   um; 9.12 against 7.40 fF). The arbiter had come apart: its output registers sat at the ``imp_`` pins
   on the south edge (y 3 to 11 um) and its select logic 55 um north beside the price stages, where the
   L keeps the whole arbiter within 31 um of its pins.
2. A region of 40 x 28.08 um at the south edge under the ``imp_`` pins for the arbiter (c270ca2): the
   arbiter's paths left the worst, but an ingest port path came to +5.97% (1 of 200 over 5%, on a slew
   repair buffer's net, 15.09 against 12.23 fF), and setup fell to +59.1 ps at the route (placement
   +123.8, tree +60.5).
3. The same region twice as high, 40 x 56.16 um (559969a): the RC correlation passed (worst +2.94%,
   mean +1.11%), but placement (+118.0) to tree (+24.1) lost 94 ps against the 74 ps margin, and the
   route kept +40.2 ps, under the 45 ps kept for a metal ECO.

The first layout is the only one that meets every timing target and stage margin, so it is kept
(a6731be), and the RC correlation of the rectangle stays open in ``signoff/pending`` with its best figure,
+5.68%. The kit's extraction gives no via resistance and the estimate's per-layer capacitance is the kit's
worst case, so sparse upper-layer wires are estimated high; on the L the worst 200 paths are long internal
ones, where this stays under 3%, while the rectangle's better slack brings short port paths into them.

Sign-off
--------

The recording run, ``make signoff SIGNOFF_FLAGS=--record`` at 3a93e05 in a clone with an empty build
folder (82 minutes), and the release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
0a8430f with an empty build folder (81 minutes), each built both cells and judged the L, then the
rectangle. The release run's verdicts:

.. code-block:: text

   PASS  faults       28 of 28 items passed, 492 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS implied_pricer: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 133 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS implied_pricer_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   failed: rc-correlation

Every project check of the L passed, and every one of the rectangle's but its RC correlation, which
failed with the recording run's figures (+5.68%, 7 of 200 paths over 5%); ``make`` ended with exit 2.
The recording run gave the same verdicts, with 29 groups passed and the record not applicable. Both runs
built the L's final DEF with md5 302f143d, release 4.0's, and the rectangle's with md5 5e51c3fc, the
first layout's. The rectangle's goals, as its report (``report.json``) gives them:

.. code-block:: text

   die_area_um2 33966 (at most 34591)
   period_clk_core_ns 1 (at most 1)
   standard_cell_power_mw 11.887 (at most 12.229)
   standard_cell_area_um2 14412 (at most 15005)

Against release 4.0
-------------------

The L's column is release 4.0's recording run at 136ebf7; the rectangle's is release 5.0's recording run at
3a93e05 (the release run gave the same). Power is sign-off's
at TT on the locked workload; standard-cell power is ``power_mw - macro_power_mw``.

=========================================== ========================== ==========================
Figure                                      ``implied_pricer``         ``implied_pricer_rect``
=========================================== ========================== ==========================
Die (um), area (um2)                        L in 260.064 x 174.960     224.64 x 151.20
                                            box, 34,590.8              33,965.6
Utilization at the start; placed            51.3%; 54.5%               51.9%; 55.4%
Standard-cell power (goal)                  11.647 mW (13.244)         11.887 mW (12.229)
power_mw, macro_power_mw                    69.90, 58.25               70.14, 58.25
clock, sequential, combinational (mW)       3.46, 6.25, 1.93           3.63, 6.25, 2.00
switching, leakage (mW)                     3.57, 1.47                 3.67, 1.48
Standard-cell area (goal)                   14,290.6 um2 (14,586.8)    14,412.0 um2 (15,005.1)
Synthesized cells; placed instances         83,405; 94,814             83,465; 95,676
Routed wire (um); vias                      628,352; 1,014,438         657,330; 1,015,359
Wire on M2 to M7 (mm)                       96.4, 160.0, 138.2,        91.5, 186.5, 138.0,
                                            99.8, 87.8, 46.1           111.1, 94.9, 35.3
Wire capacitance at SS                      101.1 pF                   107.7 pF
Setup func SS / TT / FF (ps)                +73.9 / +197.8 /           +84.2 / +174.2 /
                                            +240.4                     +222.9
Setup shift SS (ps)                         +593.0                     +620.0
Hold func SS / TT / FF (ps)                 +30.4 / +18.4 / +9.8       +26.5 / +19.4 / +10.4
Core clock arrival at SS (mean)             279.6 ps                   284.4 ps
Clock skew; port skew at SS                 38.4; 16.5 ps              31.3; 17.2 ps
Clock-pin slew at TT (sign-off)             32.2 ps                    33.0 ps
IR drop VDD, VSS                            1.11%, 1.34%               1.40%, 1.19%
SLVT share of instances                     6.31%                      7.11%
Scan chains; bits flushed                   1,064 to 1,065, 453;       1,064 to 1,065, 453;
                                            21,762                     21,750
Spares and input ties                       934 + 62, 62 groups        1,114 + 74, 74 groups
RC correlation: capacitance, mean, worst    +1.30, +0.97, +2.79%       +0.30, +1.45, +5.68%
=========================================== ========================== ==========================

Where the rectangle gains and loses
-----------------------------------

- Setup at SS is 10.3 ps better, but not because of the outline: the worst path of both layouts lies
  inside the bid price stage's multiplier (``biased_sum`` to ``product``), which neither outline
  stretches, and differences under about 30 ps between layouts are the flow's noise
  (``release_3_0.rst``). TT and FF setup are 16 to 24 ps worse.
- It routes 4.6% more wire. The bank nets, above all the read data to the forty leg slots, grow by
  20.7 mm: both SRAM rows sit in the east 57% of the width beside the decoder, while the slots and the
  walkers spread over the whole width. The offer walker's control nets grow by 6.4 mm, the bid
  walker's shrink by 10.1 mm, and the clock nets grow by 1.9 mm (``scripts/wire_by_unit.tcl``, below).
  With 6.5% more wire capacitance, switching and clock power rise, and the standard cells take 0.24 mW
  (2.1%) more. The die is 1.8% smaller.
- The rectangle's netlist, with its own ``ID``, synthesizes to 60 more cells than the L's, and the
  layout adds 180 more spare cells (74 groups, since the rectangle's grid has no notch) and more repair
  buffers: 121 um2 (0.85%) more standard-cell area.
- The SRAM row along the north edge is the drop's worst point on VDD, at bank 4 in the north-east corner
  (9.80 mV); the L's worst points are in its west arm's row.

.. list-table:: Routed wire by the unit that drives it (um), ``scripts/wire_by_unit.tcl``
   :header-rows: 1

   * - Unit
     - L
     - Rectangle
   * - banks
     - 154,749
     - 175,438
   * - bid walker: control, slots, price stage
     - 88,048, 42,796, 28,145
     - 77,922, 43,632, 26,799
   * - offer walker: control, slots, price stage
     - 84,006, 41,850, 20,804
     - 90,379, 44,184, 23,187
   * - trigger, output arbiter, ingest
     - 43,820, 14,792, 27,058
     - 45,500, 15,735, 29,309
   * - clock nets
     - 29,177
     - 31,115
   * - ports, AHB and crossings, resets, other
     - 22,946, 16,146, 6,724, 8,335
     - 23,584, 16,143, 7,173, 8,229
   * - total
     - 629,395
     - 658,328

What was not done or stays open
-------------------------------

- The RC correlation of the rectangle, above, after three layouts.
- The rectangle was not judged at 805.66 MHz.
- The rectangle's LEF obstructs 13 layers where the L's obstructs 19; the abstract writer chose them, and
  we have not found why the lists differ. Every routing layer is obstructed on both.
