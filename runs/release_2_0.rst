Release 2.0
===========

Release 2.0 is the base-layer release after release 1.1's ECO. Release 1.1's change is part of the
sources, ``ID`` carries a metal revision from tie cells, the block carries spare cells, and it was laid
out anew through the same stages, constraints and margin schedule. The pins, pin order, outline,
layers and limits are release 1.0's. Release 2.0 is commit c2417d8; its flow and layout are those of
commit 724e2a9, whose recording run wrote ``runs/signoff.csv``:

.. code-block:: text

   724e2a9  make signoff SIGNOFF_FLAGS=--record   SIGNOFF PASS implied_pricer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   c2417d8  make signoff SIGNOFF_FLAGS=--release  SIGNOFF PASS implied_pricer: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   c2417d8  (release run)                        PASS record 19 of 19 items passed; make exit 0

Each ran in a clone of its own, with the layout at its default six threads.
The recording run's clone was made at a2c6299 and pulled forward, and make rebuilt what each commit
changed, from its content stamps. The release run's clone was made at 180ddb0 and built from an empty
folder, then pulled to 724e2a9, where make rebuilt the tree stage onwards, and to c2417d8, whose commits
since 724e2a9 change documents and records only. Both builds gave the same routed DEF
(md5 415c767c). The release run took 74 minutes beside a CI run. Its record check found the
recorded figures again, and every project check of ``make signoff`` passed, the spare table's
included.

What changed
------------

- Release 1.1's patches are folded into ``rtl/``, ``tb/``, the reference model and ``tests/unit``. The
  ECO's sign-off configuration left the tree, and ``signoff/implied_pricer.toml`` gained the drop
  crossing and the two drop faults.
- ``ID`` reads 0x4950_0200, its bits 7:0 from ``revision_tie`` (8 tie pairs, ``dont_touch`` from the
  RTL and from the layout's first stage on).
- 934 spare cells and 62 input ties in 62 groups (``flow/spare_cells.tcl``), placed after the scan
  stage's first global placement and fixed; the spare flops are on the free clock trees and the chains.
- The floorplan places the pins from a table of release 1.0's DEF (``flow/pins_release_1_0.txt``).
  Without it the pin placer moved ten of the trigger and AHB pin groups for the new netlist.
- The clock tree stage and the global-route stage were reworked (``clock_lead.rst``): SRAM leads near
  50 ps at FF with no hold cell on any path into an SRAM, the clock report at every pin of the clock
  network, the slow clock buffers sized.
- The placement's setup margin rose from 59 to 74 ps, and the tree's first figure is taken after its
  electrical repair (``margin_schedule.rst``).
- The bench catches the planted faults of DR-13 and DR-15 in its resets run.

Before and after
----------------

Release 1.1's column is from ``eco_release_1_1.rst`` (its layout is release 1.0's placement with the
ECO). Release 2.0's layout figures are from ``build/layout/reports`` of the recording run's build, and
its sign-off figures from that run.

================================== ============================== ==================================
Figure                             Release 1.1                    Release 2.0
================================== ============================== ==================================
Synthesized cells, registers       85,182, 16,449                 85,191, 16,449
Routed instances without fill      104,206                        104,885
Spares, input ties, revision ties  none                           934, 62, 16
Spares by kind                     none                           inv, buf, nand2, nor2 124 each;
                                                                  aoi21, oai21, xor2, mux, flop,
                                                                  tie_high, tie_low 62 each;
                                                                  fabric flop 4
Utilization at the start           51.6%                          51.7%
Placed: west arm, elbow, east arm  55.7, 51.5, 56.7%              55.5, 52.6, 56.3%
Setup SS / TT / FF, func (ps)      +93.3 / +278.5 / +360.0        +107.5 / +279.3 / +355.8
Hold SS / TT / FF, func (ps)       +23.3 / +13.7 / +9.7           +28.2 / +18.3 / +11.3
Setup SS, shift (ps)               +672.9                         +957.5
Hold FF, shift (ps)                +9.7                           +11.3
TNS, every mode and corner         0                              0
Flow's extracted route (ps)        +83.4 / +9.6 (ECO route)       +96.1 / +11.5
Power at TT (workload)             65.11 mW                       65.19 mW
Spares' own power at TT            none                           103.0 uW (``make spare-power``)
IR drop VDD, VSS                   1.01%, 1.22%                   1.01%, 1.22%
SRAM lead at FF, banks 0 to 9      42.0 to 51.4 ps                47.2 to 54.9 ps
Hold cells on paths into SRAMs     15 (bank 0)                    0
Clock-pin slew at TT (sign-off)    43.6 ps                        32.4 ps
Clock-network slew, worst at TT    57.5 ps by the old report,     42.9 ps at
                                   which missed buffer pins       ``clkbuf_0_u_walker_bid_u_price_``
                                                                  ``_00552__double/A``
Clock-network slew, worst at SS    not reported                   61.8 ps, same net
RC correlation: capacitance, mean, release 1.0: +1.39, +1.25,     +1.58, +0.81, +3.09%
worst path                         +4.09%; not run on 1.1
Stage losses (setup, hold): place  release 1.0: 56.1; 1.8, 4.8;   44.0; 0.6, 8.0; -7.6, 1.1 ps
to tree; tree to global route;     -13.6, 1.1 ps
global to detailed route
Scan chains (flops)                448 to 1,078                   452 to 1,070, 16,501 in all
CI (``bash .ci/run``)              16.5 min                       15.0 min (c2417d8)
================================== ============================== ==================================

Sign-off
--------

The recording run, ``make signoff SIGNOFF_FLAGS=--record`` at 724e2a9, took 59 minutes beside an
up-to-date build:

.. code-block:: text

   SIGNOFF PASS implied_pricer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   failed: spare-table-check

Every group of the sign-off command passed. Of the project checks, only ``spare-table-check`` failed:
``doc/spare_cells.csv`` had been written from a layout whose pins the placer had moved, and the unit
groups follow the first global placement, so 323 lines differed. The table was written again from the
run's layout (8ec8158); the release run's check passes on it.

Worst paths, by mode and corner:

.. code-block:: text

   setup/func/SS  0.1075 ns  u_walker_bid.g_slot[13].u_slot.active$_SDFFE_PP0P_ to u_walker_bid.bank_partial[131]$_SDFF_PP0_
   setup/func/FF  0.3558 ns  imp_ready to u_out_arbiter.imp_data[7]$_SDFFE_PP0P_
   hold/func/SS   0.0282 ns  scan_in[15] to u_ahb_regs.definition[13][8]$_DFFE_PP_
   hold/func/FF   0.0113 ns  u_out_arbiter.g_buffer[0].entry[5][75]$_DFFE_PP_ to u_out_arbiter.g_buffer[0].entry[1][70]$_DFFE_PP_
   setup/shift/SS 0.9575 ns  u_core_reset.drive_second$_DFF_P_ to u_def_crossing.u_sync_core_reset.stage_first$_SDFF_PP0_

Power, IR drop and clocks (workload run, func, TT):

.. code-block:: text

   total 65.19 mW on the run test=workload, mode func, corner TT
   annotated 100 % (at least 95), of 428515 pins
   drop/VDD 1.0071 % (at most 2), 7.05 mV at g_bank[1].u_bank.u_sram.u_macro (41.192, 162)
   drop/VSS 1.2229 % (at most 2), 8.56 mV at g_bank[4].u_bank.u_sram.u_macro (119.384, 161.616)
   slew/func/TT 32.418 ps (at most 60), u_walker_offer.step_minimum[1]$_DFFE_PP_/CLK; 0 of 16515 pins over
   port_skew/func/TT/clk_core 0.012528 ns (at most 0.06206)

Power and drop rest on the SRAM's abstract and typical-only view, so they are estimates. DRC ran 258
rules with no judged marker, LVS passes, the crossings check passes with the chain fix of 724e2a9, and
``equiv`` and ``rtl`` pass. Bench 16 of 16, coverage 99.765% of lines and 99.517% of branches, mutants
30 of 30 and 20 of 20, gate-level simulation 24 of 24, and faults 17 of 17, DR-13 and DR-15 now by the
bench run resets.

Project checks of the recording run (``build/signoff/release/*.log``):

.. code-block:: text

   PASS scan_flush: 16 chains, 452 to 1070 flops, 21835 bits checked
   PASS vt_share: SLVT is 1.33% of the instances (1.27% with taps), at most 35%
   PASS xcheck: control outputs known over 2666 core and 1323 fabric cycles from reset, 75 records
   PASS sram_lead: 10 SRAMs lead by 47.2 to 54.9 ps at fast, within 40 to 60
   PASS integration_pins: doc/integration_pins.rst is the table of build/views/implied_pricer.lef (288 signal and 2 supply pins)
   PASS stage_margins: 4 stages at or above their margins, the route at or above zero
   pass delay_worst: +3.09 % at u_walker_bid.g_slot[8].u_slot.remaining[27]$_DFFE_PP_/D; 0 of 200 paths over 5 %
   PASS revision_turn: the turned netlist equals the RTL with revision 0x01
   pass revision_turn case: the turned netlist differs from the RTL as it stands

Every case of those checks failed as it must (scan flush, SLVT share, four-state, utilization, RC
correlation 2, placed-netlist equivalence 2, stage margins 11, pin tables 2, LEF 3, SRAM lead 2, spare
table 1).

Spare cells
-----------

From ``build/layout/reports/spare_cells.txt`` and the floorplan and scan check of the recording run's
build:

.. code-block:: text

   check: spare inv          124 in 62 groups (plan 124), farthest standard cell 21.4 um away
   check: spare flop          62 in 62 groups (plan 62), farthest standard cell 21.4 um away
   check: spare fabric_flop    4 in  4 groups (plan 3), farthest clk_fabric register 17.5 um away
   check: 934 spares and 62 input ties in 62 groups
   check: revision VALUE 8'h00, 8 of 8 tie pairs abutted

Every kind reaches every standard cell within 21.4 um. The spares' own power at TT is 103.0 uW, 98.6 of
it in the 62 core spare flops, which are clocked in every cycle, against 65.19 mW for the block.
The 66 spare flops lengthen the scan by 66 bits.

Not done
--------

- The recording run's own checks failed on the stale spare table, as above; the release run is the one
  in which every project check passed.
- The clock-network slew at SS is 61.8 ps at the bid price stage's clock-gate output, over 60; sign-off
  judges 60 ps at TT register clock pins, where the worst is 32.4 ps.
- SRAM input hold is left to the lead and sign-off; the flow's hold repair no longer sees it.
- The ECO flow was not run on this release. No metal-only change has used a spare cell; ``make
  revision-turn`` checks only the edit and the equivalence of a revision bit's turn, not its routing.
- The spares' power was measured on its own (``make spare-power``), not by the workload, since their
  inputs are tied.
- The RC correlation's worst path failed at +5.35% on the layout with moved pins, and the cause of those
  five paths was not traced.
