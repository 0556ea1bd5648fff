Release 3.0
===========

Release 3.0 is a base-layer release that recovers power and area on the block without giving up any
target. Release 2.1's change is folded into the sources (``STATUS.dropped_again`` as an ordinary
register), and ``ID`` reads 0x4950_0300 (base-layer release 3, metal revision 0). The outline, pins and
pin order (release 1.0's table), layers and locked limits are as before. The plan is in the
specification, *Release 3.0, power and area recovery*; the baseline that it works from is
``power_area_baseline.rst``.

Release 3.0's flow and layout are those of commit 963db7a, whose recording run wrote
``runs/signoff.csv``:

.. code-block:: text

   963db7a  make signoff SIGNOFF_FLAGS=--record   SIGNOFF PASS implied_pricer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
            (project checks: all passed but equiv-placed-cases; see *Sign-off*)

The recording run's clone was made at 963db7a and built from an empty folder with ``make all`` (18
minutes, layout at its default six threads), then ran ``make signoff SIGNOFF_FLAGS=--record`` (73
minutes). The first release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 212dba7 with an
empty build folder (70 minutes), ended ``SIGNOFF FAIL implied_pricer: 29 passed; failed: faults; not
applicable: frozen, antenna, rebuilt, levels``, with the record check 21 of 21. The faults group could
not run: each of its 22 items ended ``the project could not be copied: [Errno 28] No space left on
device``, since the machine's disk held the clones of the earlier trials as well; the project checks
``unit``, ``route-check-cases``, ``clock-slew`` and ``clock-slew-case`` failed with empty logs at the
same time. The trials' clones were deleted (99 GB free after), and the release run was started again in
a fresh clone of 8d6273d, whose commits since 212dba7 change documents only; that run was cut off with
its machine before it ended, and gave no verdict.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 7390cb7 (release 3.0's
commit; its commits since 212dba7 change documents only) with an empty build folder, on a new machine with
111 GB free at the start. It took 68 minutes from the empty folder (``real 67m32.513s``), built the same
final DEF as the recording run (md5 69ef717f), and make ended with exit 0:

.. code-block:: text

   SIGNOFF PASS implied_pricer: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       28 of 28 items passed, 793 s
   PASS  record       21 of 21 items passed, 0 s

Every project check passed, with the failing cases of each failing as they must; the figures of the
checks equal the recording run's (scan flush 21,834 bits, SLVT 2.95%, SRAM lead 47.5 to 54.5 ps,
clock-network slew 50.7 ps at SS and 38.2 ps at TT, RC correlation +0.12 / +2.21 / +4.89%, stage
margins met, the routed floorplan check, the spare table, the revision turn, the unit benches), and
``swap_gate_pins`` now fails the proof as it must (eqcheck exit 1). After the sign-off the power and
area reports read its report folder: 9.7000 mW of standard cells, 14,089 cells added after synthesis,
13,015 of 16,516 registers behind a gate, and 33,943 timed endpoints with none under 0 ps.

What changed and why
--------------------

- Clock gates in the RTL for the trigger's 24 leg masks and the output arbiter's 12 record entries, each
  a ``clock_gate`` open only in the cycles that load it (89 gates in all, 53 before). Cause: in the
  baseline the registers' clock pins took 6.58 of the 12.40 mW of standard-cell power, and the workload
  changed 1,310 of the trigger's 1,316 registers and 753 of the arbiter's 1,010 in under one cycle in a
  hundred, with no gate in front of them.
- Timing-driven global placement leaves the netlist alone (``-keep_resize_below_overflow 0``). Cause:
  its buffering put 5,870 cells into the baseline, 5,541 of them (396 um2) still there after routing.
- The net limits' slew bound is 160 ps in place of 120. Cause: 5,938 of the baseline placement's
  6,962 net-limit buffers were for slew, on nets that routed at a median of 47 ps; a routed run at 160
  ps passed the RC correlation.
- The tree stage's slew loop also covers the nets that clock gates drive, with a clock buffer behind
  the gate (the gate keeps its wrapper's cell). Cause: release 2.0's 61.8 ps at SS at the bid price
  stage's gate output.
- Cells with no role in an SRAM pin channel leave the channel's group before each legalization, and the
  floorplan check runs on the routed design (``make route-check``). Cause: the baseline's routed layout
  had seven repair cells in the channels.
- New project checks: clock-network slew at most 60 ps at SS and TT on the routed layout
  (``make clock-slew``), the routed floorplan check, the power and area reports
  (``tests/power_area_checks.mk``), each with failing cases. The floorplan check reports the start
  utilization against the outline's 52% and fails only above 53%.
- Release 2.1's metal-ECO flow left the tree; release 1.1's base-layer ECO flow stays.

Attempts and what each taught
-----------------------------

1. Baseline (5ecce87, ``power_area_baseline.rst``): 12.40 mW and 14,753.3 um2 of standard cells, setup
   +116.7 ps at SS. The registers' clock pins, the net-limit buffers and timing-driven placement's
   buffers are the causes to work on.
2. Clock gating inferred in synthesis (gatesyn ``set_clock_gating``, ICGx4, 8 to 32 bits a gate; a
   trial on 5ecce87 with the synthesis script changed, not committed): 475 gates for 11,135 bits, 9.61
   mW and 13,565.5 um2, setup +86.8 ps at SS, hold +10.0 ps at FF, 1,219 hold cells and 1,172 clock
   buffers against 612 and 812. It met both bars, but it placed kit clock gates outside the
   ``clock_gate`` wrapper and freed them from the kit's don't-use list, against the plan's rule
   (DR-11); the review (DR-44) made it high, and it was dropped for gates in the RTL. Its trials of gate
   size taught that ICGx1 can drive only groups of four to seven bits, each paying a whole gate's clock
   power.
3. Net limits study on the baseline's netlist (placement counts and routed runs from 5ecce87's build):
   with only the libraries' limits the routed layout failed RC correlation (+5.53% worst path, through
   INVx1 nets of 128 to 146 ps) and placement came out under its margin (+5.8 ps); at 160 ps with the
   length bound kept it passed (+1.55 / +0.92 / +2.70%) with 100,970 routed cells against 104,928.
   Three perturbed runs each of the unchanged flow and of the channel change spread setup at route
   over 79 to 130 ps, so setup differences under 30 ps between single runs are noise.
4. RTL gates with the 160 ps bound (15866ea, ``make route`` in a clean clone): routed 98,405 instances,
   14,188.9 um2 of standard cells, over the area bar of 14,023.1 by 166 um2; setup +141.7 ps at route.
   Timing-driven placement's buffers were the next cause on the list.
5. The same with placement leaving the netlist alone (15866ea with ``flow/place.tcl`` changed, as
   committed in 743839f): 96,441 instances, 13,892 um2 of standard cells and 9.70 mW (sign-off's
   placement and power groups), setup +71.9 ps at route on the flow's extraction, RC correlation +0.12
   / +2.21 / +4.89%, clock-network slew at SS 50.7 ps. Repair at placement now adds the buffers that
   the placer used to (6,417 against 6,962), but of smaller drive, and the route keeps less setup slack,
   still above the 45 ps kept for a metal ECO. This is the release's layout: the release build from an
   empty folder made the same final DEF (md5 69ef717f).

Before and after
----------------

Release 2.1's column is from its release run (``make signoff SIGNOFF_FLAGS=--release`` at 31fa3d1; its
layout is release 2.0's with the metal-only ECO), the baseline's from ``power_area_baseline.rst``, release
3.0's from the recording run at 963db7a and its build. Power is sign-off's, at TT on the locked bench's
workload run, whole; standard-cell power is ``power_mw - macro_power_mw``.

=========================================== ====================== ====================== ======================
Figure                                      Release 2.1            Baseline (5ecce87)     Release 3.0
=========================================== ====================== ====================== ======================
Standard-cell power (bar 10.973 mW)         12.192 mW              12.404 mW              9.700 mW (79.6%)
power_mw, macro_power_mw                    65.19, 53.00           65.40, 53.00           62.70, 53.00
internal, switching, leakage                30.26, 3.50, 1.43      30.40, 3.56, 1.44      28.25, 3.02, 1.43
clock, sequential, combinational            3.40, 7.05, 1.74       3.65, 7.02, 1.74       2.83, 5.27, 1.61
Register clock pins, clock tree (class)     not split              6.58, 3.61             4.80, 2.78
Power by unit: each walker                  2.31                   2.31                   2.32, 2.33
trigger, output arbiter                     1.32, 1.04             1.31, 1.04             0.38, 0.19
AHB, ingest, ten banks, top level           0.21, 0.17, 0.55, 4.22 0.21, 0.17, 0.55, 4.47 0.21, 0.17, 0.56, 3.49
Standard-cell area (bar 14,023.1 um2)       14,761.1 um2           14,753.3 um2           13,892.2 um2 (94.1%)
Synthesized cells; placed cells             84,949; 100,638        85,073; 100,681        82,358; 92,194
Clock gates                                 53                     53                     89
Registers behind a gate                     not measured           11,143 (67.5%)         13,015 (78.8%)
Cells kept after synthesis, by cause        timing-driven place    5,541 / 396 um2        none
(kept cells / um2; release 2.1 is           5,590 / 418; net       net limits 7,105 /     net limits 6,929 /
release 2.0's layout)                       limits 7,444 / 808;    765; clock tree 809 /  651; clock tree 801 /
                                            clock tree 700 / 116;  147; setup repair 939  142; hold 771 / 62;
                                            hold 673 / 56          / 72; hold 612 / 50    setup repair none
Setup func SS / TT / FF (ps)                +107.5 / +279.3 /      +116.7 / +282.8 /      +81.5 / +247.1 /
                                            +355.8                 +358.4                 +333.5
Setup shift SS (ps)                         +957.5                 +985.3                 +931.2
Hold func SS / TT / FF (ps)                 +28.3 / +18.3 / +11.3  +31.7 / not read /     +23.1 / +13.8 / +9.7
                                                                   +10.1
TNS, every mode and corner                  0                      0                      0
IR drop VDD, VSS                            1.01%, 1.22%           not run                1.01%, 1.22%
Clock-network slew FF / TT / SS (ps)        37.4 / 42.9 / 61.8     not read               34.6 / 38.2 / 50.7
Clock-pin slew at TT (sign-off)             32.4 ps                33.1 ps                36.2 ps
Port skew at SS, clk_core                   13.5 ps                9.2 ps (TT)            16.1 ps
SRAM lead at FF                             47.2 to 54.9 ps        not read               47.5 to 54.5 ps
Hold cells on paths into SRAMs              0                      0                      0
RC correlation: capacitance, mean, worst    +1.61, +0.83, +3.23%   +2.12, +1.39, +4.39%   +0.12, +2.21, +4.89%
                                            (ECO estimate)
SLVT share of instances                     1.33%                  not run                2.95%
Utilization at the start (against 52%)      51.7%                  51.7%                  50.8%
Placed: west arm, elbow, east arm           55.5, 52.6, 56.3%      not read               53.4, 50.3, 55.6%
Repair cells in SRAM pin channels (routed)  not checked            7                      0
=========================================== ====================== ====================== ======================

What each measure gained
------------------------

Each of the three layout measures was judged on a layout of its own, in the order of the attempts above:

- The RTL gates with the 160 ps slew bound (attempt 4 against the baseline): routed cells 98,405 against
  104,928 and standard-cell area 14,188.9 um2 against 14,753.3 (-564 um2, -3.8%). The two changes were
  laid out together, so their parts are not separated on a layout; synthesis alone gave 82,368 cells
  against 85,073 for the gates (the hold multiplexers of 1,872 bits), and the study of the bound on
  the baseline's netlist counted 3,153 buffers at placement against 6,962.
- Placement leaving the netlist alone (attempt 5 against attempt 4): 96,441 routed cells and 13,892.2
  um2 (-297 um2), with setup at route +71.9 against +141.7 ps on the flow's extraction.
- Power came from the gates: the trigger's standard-cell power fell from 1.31 to 0.38 mW and the
  arbiter's from 1.04 to 0.19 mW, and the top level's (the clock tree and the flow's buffers) from 4.47
  to 3.49 mW; the walkers and banks are unchanged.

The tree stage's slew loop on gate nets and the channel rule are in every layout from attempt 4 on.

Sign-off
--------

The recording run's sign-off passed every group. Worst paths by mode and corner:

.. code-block:: text

   setup/func/SS  0.0815 ns  g_bank[6].u_bank.job_row[0]$_SDFFE_PP0P_/QN to u_trigger.g_side[1].protected_index[4]$_DFFE_PP_/D
   setup/func/FF  0.3335 ns  imp_ready to u_out_arbiter.imp_data[28]$_SDFFE_PP0P_/D
   hold/func/SS   0.0231 ns  scan_in[15] to u_ahb_regs.definition[0][10]$_DFFE_PP_/SI
   hold/func/FF   0.0097 ns  u_walker_bid.bank_partial[291]$_DFF_P_/QN to g_bank[7].u_bank.update_dropped$_SDFF_PP0_/SI
   setup/shift/SS 0.9312 ns  u_core_reset.drive_second$_DFF_P_/QN to u_def_crossing.u_sync_core_reset.stage_first$_SDFF_PP0_/D

Power, drop, clocks and goals:

.. code-block:: text

   total 62.7 mW on the run test=workload, mode func, corner TT; annotated 100 % of 405744 pins
   drop/VDD 1.007 % (at most 2), 7.05 mV at g_bank[1].u_bank.u_sram.u_macro (41.192, 162)
   drop/VSS 1.2227 % (at most 2), 8.56 mV at g_bank[4].u_bank.u_sram.u_macro (119.384, 161.616)
   slew/func/TT 36.154 ps (at most 60), u_out_arbiter.g_buffer[0].g_entry[4].record[63]$_DFF_P_/CLK; 0 of 16516 pins over
   port_skew/func/SS/clk_core 0.016126 ns (at most 0.06206); 0 of 201 port registers over
   standard_cell_power_mw 9.7 (at most 10.973); standard_cell_area_um2 13892 (at most 14023)

Power and drop rest on the SRAM's abstract and typical-only view, so they are estimates. DRC ran 258 rules
with no judged marker, LVS, ``equiv``, ``rtl``, ``crossings`` and ``structure`` pass, bench 16 of 16,
coverage 99.765% of lines (850 of 852) and 99.513% of branches (409 of 411), the same two points missed
as in release 2.1, mutants 30 of 30 and 19 of 20 (the survivor is the leg slot's ``wait_current``
change, held equivalent at the ports in the specification, *Mutants*), gate-level simulation 24 of 24,
and the 28 planted faults all caught.

Project checks of the recording run (``build/signoff/release/*.log``):

.. code-block:: text

   PASS scan_flush: 16 chains, 453 to 1070 flops, 21834 bits checked
   PASS vt_share: SLVT is 2.95% of the instances (2.82% with taps), at most 35%
   PASS sram_lead: 10 SRAMs lead by 47.5 to 54.5 ps at fast, within 40 to 60
   PASS clock_slew: 18392 pins of the clock network at most 60 ps at slow, worst 50.7 ps at clkbuf_leaf_0_u_trigger__01230_/A
   PASS clock_slew: 18392 pins of the clock network at most 60 ps at typical, worst 38.2 ps
   PASS stage_margins: 4 stages at or above their margins, the route at or above zero
   pass delay_worst: +4.89 % at g_bank[0].u_bank.entry_first[57]$_DFFE_PP_/D; 0 of 200 paths over 5 %
   check_floorplan: the design meets the floorplan and scan targets (route-check on 9_final)
   PASS spare_table: doc/spare_cells.csv has the rows of build/layout/9_final.odb
   FAIL swap_gate_pins: the edit 'swap_data_gate_pins u_ahb_regs.ahb_hreadyout A1 B' can't be applied

The one failure was a case of our own placed-equivalence check that named the pins of the gate that
release 2.0's netlist had in front of ``ahb_hreadyout``; release 3.0's netlist has an AO32 there. The
case now names its pins A1 and B1 (212dba7) and fails the proof as it must (eqcheck exit 1, run on the
same netlist in a clone of the trial build). Stage losses: placement to tree 36.2 ps (margin 74), tree to
global route 18.9 ps setup and 4.6 ps hold (22 and 12), global to detailed route a 31.3 ps gain.

Reference model
---------------

The model differs from release 2.1's patched model (``tb/pricer_model.sv`` at 31fa3d1 with
``eco/bench.patch``) in ``ID_VALUE`` alone:

.. code-block:: text

   -  localparam bit [31:0] ID_VALUE = 32'h4950_0201;
   +  localparam bit [31:0] ID_VALUE = 32'h4950_0300;

The bench, its plan, the AHB checker and the cell models are the locked ones, equal to release 2.1's.

Layout
------

.. image:: routed_3_0.png
   :width: 600

``routed_3_0.png`` is ``build/layout/9_final.png`` of the recording run's build, drawn by
``scripts/layout_picture.tcl`` (``make route-picture``) and reduced to 256 colours with ImageMagick's
``convert``. The trigger (red) and the output arbiter (dark green) hold the new gates; the ten SRAMs keep
their rows along the arms' outer edges, with a spare group in each pin channel.
