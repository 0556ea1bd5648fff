Release 4.0
===========

Release 4.0 is a base-layer release for the product's faster grade: the core clock runs at 1.000 GHz
(1.000 ns) at SS, 0.63 V, 100 C, with release 3.0's function, outline, pins and pin order, layers, modes,
bench and locked limits. ``ID`` reads 0x4950_0400 (base-layer release 4, metal revision 0). The plan is
in the specification, *Release 4.0, 1 GHz speed grade*; the baseline that it works from is
``speed_grade_baseline.rst``.

Release 4.0's RTL froze at b4f63cd, and its flow, RTL and constraints are those of 136ebf7, whose
recording run wrote ``runs/signoff.csv``:

.. code-block:: text

   136ebf7  make signoff SIGNOFF_FLAGS=--record   SIGNOFF PASS implied_pricer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
            (project checks: all passed but checks and spare-table-check; see *Sign-off*)

The recording run's clone was made at 136ebf7 and built from an empty folder by ``make signoff
SIGNOFF_FLAGS=--record`` alone (60 minutes, layout at its default six threads). Its sign-off passed; two
project checks failed on inputs that the new layout had made stale: the committed spare table
(``doc/spare_cells.csv``, whose spares now stand in other places) and the X-check case's patch, which no
longer applied to the output arbiter. 7c97a5d writes the table again from that run's layout (``make
spare-table-doc``) and remakes the patch; ``make checks`` and ``make spare-table-check`` then passed on
that build.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 7c97a5d (release 4.0's
commit) with an empty build folder, started with 87 GB free. It took 47 minutes from the empty folder
(``real 47m11.671s``), built the same final DEF as the recording run (md5 302f143d), and make ended with
exit 0:

.. code-block:: text

   SIGNOFF PASS implied_pricer: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       28 of 28 items passed, 568 s
   PASS  record       21 of 21 items passed, 0 s

Every project check passed, with the failing cases of each failing as they must; the figures of the
checks equal the recording run's (scan flush 21,762 bits, SLVT 6.31%, SRAM lead 45.5 to 53.8 ps,
clock-network slew 53.1 ps at SS and 41.6 ps at TT, RC correlation +1.30 / +0.97 / +2.79%, stage
margins met, the routed floorplan check, the spare table, the revision turn, the unit benches). After the
sign-off the power and area reports read its report folder: 11.6470 mW of standard cells, 16,013 cells
added after synthesis, 13,115 of 16,428 registers behind a gate, and 33,806 timed endpoints with none
under 0 ps.

What changed and why
--------------------

- The core period is 1.000 ns in ``design.json`` (period and target) and in both SDCs. The crossings'
  bound is one core period, so 1.000 ns; the locked limits' 1.2412 ns is a longest value.
- The output arbiter chooses the next record and its side from registers, and ``imp_ready`` only picks
  between holding and loading the output register and the buffer counts. Cause: ``imp_ready`` reached the
  76-bit output register through 11 cells, -162.7 ps at 1.000 ns on release 3.0's layout, and used 487
  ps of the 403 ps that its 560 ps budget leaves inside.
- Ingest decodes the bank, row and drop into its input register and offers the update to its bank from
  registers; each bank writes its two-entry queue from the shared wires and decides one cycle later,
  with both entries checked at once. Cause: the dispatch into the bank queues failed 761 endpoints, worst
  -102.4 ps (21 cells, 9 to 11 buffers toward the west arm's banks).
- The update engine's next state is written flat (one-hot ladder select, a state bit for the SRAM port,
  the no-move test in the plan state). Cause: -25.9 ps from its state to its counts.
- The walker's step keeps its three stages with less logic in each: a minimum in each of four bank
  groups with a flag for the slots that hold it, a four-way compare in stage 2 with a match flag for
  each slot, the zero test of stage 3 read from that flag, the partial price sum as a written-out prefix
  adder, and the read port's level and row written at a load from the walker's own decode. Cause: the
  step's -133.7 ps (351 endpoints), the partials' -106.8 ps and the port requests' -72.1 ps.
- Placement repairs the whole design to its 74 ps margin, not a few cells of the failing paths. Cause:
  the first placement with the RTL measures had 108 endpoints under the margin (-41.5 ps worst) and the
  limited repair changed no cell; the whole repair reached +148.8 ps with 0.9% less area on the same
  placement.
- Synthesis works at the layout's 5% late derate in place of 10%. Cause: with placement repairing the
  whole design, the extra margin cost 166 um2 of routed cells (attempt 5).
- Specification and interface: targets, constraints and clock rows at 1.000 ns, and the crossing and
  reset figures in core cycles derived again (DR-61); the crossing's unit bench runs at 1.000 ns too.
- Review findings DR-56 to DR-61 (``doc/design_review.rst``).

Not taken, though built and measured: the price stage's re-pipelined multiply (+139.6 ps at placement in
its trial, 561 registers and 253 um2), the trigger's reworked busy and done tests (+1.6 ps, 127 um2), the
review's cover vector in each bank (+120.4 ps, start utilization 53.1%), one-hot row registers in the
trigger (+80.0 ps, 41 um2 over release 3.0's trigger) and a copy of the step minimum for each bank (384
registers). With the whole-design repair at placement, release 3.0's price stage and trigger meet the
placement margin (+131.8 and +135.9 ps), and the area bar binds.

Attempts and what each taught
-----------------------------

Each attempt is ``make layout-finish LAYOUT_THREADS=4`` (or ``make layout``) in a build folder of its
own, judged on the flow's stage reports and the routed standard-cell area; the last is the release's.

1. Trial, release 3.0's sources with the period alone changed (3d23d5e, ``speed_grade_baseline.rst``):
   route +43.5 ps, 14,383.2 um2, but placement -105.5 ps against its 74 ps margin, since placement's
   repair of a few cells made no change. The RTL must take the deep paths out.
2. Every unit's measure on its own (the output arbiter, the trigger's rework, the dispatch and the
   engine, the price stage, the walker's step), each in a placement of its own at 1.000 ns: every class
   reached the margin except the trigger's bank paths (+1.6 ps) and the walker's stage 3 with one
   minimum copy a group (+49.7 ps).
3. All of them together (placement of b25a2d1's sources): -41.5 ps at placement on the new decode from
   ``upd_data`` into ingest and -6.1 ps on the trigger's bank paths; 108 endpoints under the margin,
   none changed by placement's limited repair. Repair over the whole design, tried on that placement,
   reached +148.8 ps.
4. With that repair (c223807): placement +142.6, tree +77.3, route +92.7 ps setup and +11.2 ps hold,
   but 14,912.0 um2, 325 um2 over the bar. Synthesis gave 546.8 um2 more than release 3.0's sources at
   1.000 ns, 855 more registers among it (about 311 um2 as scan flops); the cells that the flow adds
   after synthesis were as in the trial.
5. Area recovery by the flow, each on c223807's sources: recovering power and area at placement down
   to its margin (``repair_timing -recover_power``) left 14,489 um2 placed but the tree stage sized it
   back, and the route came to 14,970 um2 and +35.2 ps; the same at the tree stage with a 60 ps margin
   changed no cell, since that stage's repair already sizes for area; synthesis at the layout's 5%
   derate routed 14,746 um2 and +58.1 ps. Only the last is kept.
6. The price stage and the trigger as in release 3.0 (c223807's flow): 14,570.6 um2 and +62.7 ps, 16 um2
   under the bar.
7. Attempt 6 with one minimum copy a group and synthesis at 5% (b4f63cd): placement +131.8, tree +75.2,
   cts +65.6, global route +60.3, route +66.3 ps setup and +10.7 ps hold, 14,290.6 um2. This is the
   release's layout; the recording run at six threads made the same stage reports.

Setup differences under about 30 ps between single runs are the flow's noise (``release_3_0.rst``), so
attempts were judged on their paths and on area, which repeats.

Before and after
----------------

Release 3.0's column is from its recording run at 963db7a and its build (the release run at 7390cb7 gave
the same); release 4.0's from its recording run at 136ebf7 and its build. Power is sign-off's, at TT on
the locked bench's workload run, whole; standard-cell power is ``power_mw - macro_power_mw``. The 805.66
MHz column times and powers release 4.0's routed layout at 1.2412 ns (see *Release 4.0 at 805.66 MHz*).

=========================================== ====================== ====================== ======================
Figure                                      Release 3.0            Release 4.0            Release 4.0 at
                                            (1.2412 ns)            (1.000 ns)             1.2412 ns
=========================================== ====================== ====================== ======================
Standard-cell power                         9.700 mW               11.647 mW (bar 13.244) 9.466 mW
power_mw, macro_power_mw                    62.70, 53.00           69.90, 58.25           62.46, 53.00
internal, switching, leakage                28.25, 3.02, 1.43      34.86, 3.57, 1.47      28.11, 2.89, 1.47
clock, sequential, combinational            2.83, 5.27, 1.61       3.46, 6.25, 1.93       2.81, 5.08, 1.58
Register clock pins, clock tree (class)     4.80, 2.78             5.69, 3.40
Power by unit: each walker                  2.32, 2.33             2.82, 2.81
trigger, output arbiter                     0.38, 0.19             0.48, 0.25
AHB, ingest, ten banks, top level           0.21, 0.17, 0.56, 3.49 0.21, 0.12, 0.68, 4.21
Standard-cell area (bar 14,586.8 um2)       13,892.2 um2           14,290.6 um2 (98.0%)
Synthesized cells; placed cells             82,358; 92,194         83,405; 94,814
Routed instances (taps and end caps 4,237)  96,441                 99,061
Registers; behind a gate                    16,516; 13,015 (78.8%) 16,428; 13,115 (79.8%)
Clock gates                                 89                     89
Hold cells                                  771                    799
Setup func SS / TT / FF (ps)                +81.5 / +247.1 /       +73.9 / +197.8 /       +315.1 / +439.0 /
                                            +333.5                 +240.4                 +481.6
Setup shift SS (ps)                         +931.2                 +593.0                 +834.2
Hold func SS / TT / FF (ps)                 +23.1 / +13.8 / +9.7   +30.4 / +18.4 / +9.8   +30.4 / +18.4 / +9.8
TNS, every mode and corner                  0                      0
Latency, isolated top-level update          22 cycles, 27.3 ns     22 cycles, 22.0 ns
IR drop VDD, VSS                            1.01%, 1.22%           1.11%, 1.34%
Clock-network slew SS / TT (ps)             50.7 / 38.2            53.1 / 41.6
Clock-pin slew at TT (sign-off)             36.2 ps                32.2 ps
Port skew at SS, clk_core                   16.1 ps (bar 62.1)     16.5 ps (bar 50.0)
Core clock arrival at SS (mean)             284.7 ps               279.6 ps
SRAM lead at FF                             47.5 to 54.5 ps        45.5 to 53.8 ps
Hold cells on paths into SRAMs              0                      0
RC correlation: capacitance, mean, worst    +0.12, +2.21, +4.89%   +1.30, +0.97, +2.79%
SLVT share of instances                     2.95%                  6.31%
Utilization at the start (against 52%)      50.8%                  51.3%
Placed: west arm, elbow, east arm           53.4, 50.3, 55.6%      53.5, 53.9, 56.1%
Stage losses (ps): place to tree; tree to   36.2; 18.9 / 4.6;      56.6; 6.0 / 11.2;
GR, setup / hold; GR to route, setup        -31.3                  -6.0
Scan chains: flops, bits flushed            1,069 to 1,070, 453;   1,064 to 1,065, 453;
                                            21,834                 21,762
Spares and input ties                       934 + 62 in 62 groups  934 + 62 in 62 groups
Coverage lines, branches                    99.765%, 99.513%       99.773%, 99.509%
Mutants all, control                        30 of 30, 19 of 20     29 of 30, 19 of 20
=========================================== ====================== ====================== ======================

The routed setup slack at SS, +73.9 ps, is above the 45 ps kept for the next metal ECO, which the plan
keeps at 1.000 ns. The placement-to-tree loss, 56.6 ps, is the largest measured at this period and still
under the placement margin of 74 ps; the tree's first figure, +75.2 ps, is above the tree's margin of 22
ps before its own repair.

Release 4.0 at 805.66 MHz
-------------------------

Release 4.0's routed layout was timed and powered at 1.2412 ns, the 805.66 MHz grade's period, by the
sign-off's power and slack groups, with its own --out, in a clone of 136ebf7 whose ``design.json`` and SDCs
alone were set back to 1.2412 ns and whose build folder was the recording run's (the same final DEF as
the release run):

.. code-block:: text

   signoff run signoff/implied_pricer.toml --only power,slack --out <folder of its own>   (8.7 minutes)
   SIGNOFF PARTIAL implied_pricer (not signed off): 2 passed
   total 62.46 mW on the run test=workload, mode func, corner TT
   period/clk_core: the workload test=workload runs clk_core at 1.242 ns, and the mode func signs it off at 1.2412 ns
   setup/func/SS 0.31514 ns, u_walker_bid.u_price.biased_sum[17]$_DFF_P_/QN to u_walker_bid.u_price.product_2[39]$_DFF_P_/D
   hold/func/FF 0.009756 ns, u_walker_offer.last_index[0]$_DFF_P_/QN to u_walker_offer.rec_data[65]$_DFF_P_/SI

Standard-cell power at 805.66 MHz is 62.463 - 52.997 = 9.466 mW, 2.4% under release 3.0's 9.700 mW on the
same workload: the clock tree and registers take less (clock 2.81 against 2.83 mW, sequential 5.08
against 5.27) and leakage is 1.47 against 1.43 mW. Setup at SS is +315.1 ps against release 3.0's +81.5,
and hold is the same as at 1.000 ns. The 805.66 MHz product can therefore take release 4.0, so one set of
base layers serves both grades. Only the power and slack groups were run at 1.2412 ns; the other checks
of the sign-off judged the layout at 1.000 ns, whose constraints are the tighter ones for timing (the
crossings' bound of one core period, the port skew's 5% of it), and the locked bench's other runs were
not repeated at 1.2412 ns in this run (release 3.0's sources passed them at that period).

Sign-off
--------

The recording run's sign-off passed every group. Worst paths by mode and corner:

.. code-block:: text

   setup/func/SS  0.0739 ns  u_walker_bid.u_price.biased_sum[17]$_DFF_P_/QN to u_walker_bid.u_price.product_2[39]$_DFF_P_/D
   setup/func/TT  0.1978 ns  imp_ready to u_out_arbiter.g_buffer[1].count[2]$_SDFF_PP0_/D
   setup/func/FF  0.2404 ns  imp_ready to u_out_arbiter.g_buffer[0].count[2]$_SDFF_PP0_/D
   hold/func/SS   0.0304 ns  u_def_crossing.u_sync_acknowledge.stage_first$_SDFF_PP0_/QN to u_def_crossing.u_sync_acknowledge.stage_second$_SDFF_PP0_/D
   hold/func/FF   0.0098 ns  u_walker_offer.last_index[0]$_DFF_P_/QN to u_walker_offer.rec_data[65]$_DFF_P_/SI
   setup/shift/SS 0.5930 ns  u_core_reset.drive_second$_DFF_P_/QN to u_def_crossing.u_sync_core_reset.stage_first$_SDFF_PP0_/D
   output_setup/func/SS 0.2596 ns  u_out_arbiter.imp_data[13]$_SDFFE_PP0P_/QN to imp_data[13]

Power, drop, clocks and goals:

.. code-block:: text

   total 69.9 mW on the run test=workload, mode func, corner TT; annotated 100 % of 415373 pins
   period/clk_core: the workload test=workload runs clk_core at 1 ns, and the mode func signs it off at 1 ns
   drop/VDD 1.1077 % (at most 2), 7.75 mV at g_bank[1].u_bank.u_sram.u_macro (41.192, 162)
   drop/VSS 1.3441 % (at most 2), 9.41 mV at g_bank[4].u_bank.u_sram.u_macro (119.384, 161.616)
   slew/func/TT 32.239 ps (at most 60), u_walker_offer.g_slot[6].u_slot.level[1]$_SDFFE_PP0P_/CLK; 0 of 16428 pins over
   port_skew/func/SS/clk_core 0.016543 ns (at most 0.05), u_out_arbiter.imp_data[69]$_SDFFE_PP0P_/CLK at 0.2631, mean 0.2796
   period_clk_core_ns 1 (at most 1); standard_cell_power_mw 11.647 (at most 13.244); standard_cell_area_um2 14291 (at most 14587)

Power and drop rest on the SRAM's abstract and typical-only view, so they are estimates. DRC ran 258 rules
with no judged marker, LVS, ``equiv``, ``rtl``, ``crossings`` and ``structure`` pass (``rtl`` notes that
403 of 49,983 compare points, in the price stages' product registers, rest on 20,000 random cycles), bench
16 of 16 (level interval 3, update interval 16, latency 22 cycles, drop flag 7.65 fabric cycles),
coverage 99.773% of lines (880 of 882) and 99.509% of branches (405 of 407), gate-level simulation 24 of
24, the 28 planted faults all caught, goals 7 of 7. Mutants: 29 of 30 and 19 of 20. The survivors are a
term of the walker's new slot comparator (``rtl/walker.v``, ``equal_0[2*n + 1] & greater_0[2*n]`` stuck
at 0) and the leg slot's ``stop`` stuck at 0 in its next-request term (``rtl/leg_slot.v``); see *Known
weaknesses* in the README.

Project checks of the recording run (``build/signoff/release/*.log``), with the two stale inputs mended:

.. code-block:: text

   PASS scan_flush: 16 chains, 453 to 1065 flops, 21762 bits checked
   PASS vt_share: SLVT is 6.31% of the instances (6.04% with taps), at most 35%
   PASS sram_lead: 10 SRAMs lead by 45.5 to 53.8 ps at fast, within 40 to 60
   PASS clock_slew: 18208 pins of the clock network at most 60 ps at slow, worst 53.1 ps at clkbuf_0_u_walker_bid_u_price__00552_/A
   PASS clock_slew: 18208 pins of the clock network at most 60 ps at typical, worst 41.6 ps at clkbuf_5_1__f_clk_core/A
   PASS stage_margins: 4 stages at or above their margins, the route at or above zero
   pass capacitance: +1.30 % wire capacitance over 96341 signal nets (estimate 108014.3 fF, OpenRCX 106628.8 fF)
   pass delay_worst: +2.79 % at u_walker_offer.g_slot[7].u_slot.remaining[31]$_DFFE_PP_/D; 0 of 200 paths over 5 %
   cells_by_cause: 11863.1 um2 synthesized, 14414.2 um2 routed, 16013 cells added after synthesis still in the routed design
   register_gating: 16428 registers, 13115 behind clock gates (79.8%), 3313 free, 3289 of them with Q toggling in under half the cycles
   slack_by_unit: 33806 timed endpoints, 0 under 0 ps, 33701 over 100 ps, worst 66.3 ps

The reference model
-------------------

``tb/`` equals the lock but for the reference model, which differs from release 3.0's in ``ID_VALUE``
alone (``git diff 7390cb7 -- tb/``):

.. code-block:: text

   -  localparam bit [31:0] ID_VALUE = 32'h4950_0300;
   +  localparam bit [31:0] ID_VALUE = 32'h4950_0400;

The layout
----------

.. image:: routed_4_0.png
   :width: 600

The routed layout of the recording run, cells coloured by unit: the ten SRAMs along the outer long edges
of the two arms, the leg slots between them, and the price stages, trigger, output arbiter and AHB
registers in the elbow.
