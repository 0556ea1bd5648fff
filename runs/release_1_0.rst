Release 1.0
===========

Release 1.0 is commit 3aa86e2. Its flow and layout are those of commit 35d7c67, whose whole sign-off
run recorded ``runs/signoff.csv``; the release commit adds that file and records only. Both runs were
``make signoff`` in a clean checkout beside an empty build folder, with the layout at its default six
threads:

.. code-block:: text

   35d7c67  make signoff SIGNOFF_FLAGS=--record   SIGNOFF PASS implied_pricer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   3aa86e2  make signoff SIGNOFF_FLAGS=--release  SIGNOFF PASS implied_pricer: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run passed the ``record`` check, 18 of 18 figures, which compares its figures with
``runs/signoff.csv``; every figure of the two runs is the same except the RTL simulation time. The
recording run took 89 minutes, 18 of them to build synthesis, the layout and the views. Both runs
rebuilt the same layout: the synthesized netlist (md5 ea0a2ab3) and the routed DEF (md5 6db46c27) are
the same in both, and the stage reports agree to the last digit with the working tree's run of the same
scripts.

Changes since the second route
------------------------------

- Signal nets of the repair stages are held to 120 ps of slew, 48 loads and 80 um of wire
  (``flow/net_limits.tcl``, ``rc_correlation.rst``).
- The SRAM tap buffers stay beside their taps, and each lead is aimed at 50 ps at FF at the tree and
  trimmed again at global route (``clock_lead.rst``).
- The stage margins come from ``flow/margins.tcl`` (placement 59 ps; tree 22 and 12; global route 4 and
  8), hold is repaired in the functional view too, and each stage reads the constraints once parasitics
  exist (``margin_schedule.rst``).
- A clock gate or register more than 80 um from its clock driver gets a repeater halfway. The tree had
  hung the gates of banks 2 and 9 on one net over 117 um of wire, and bank 9's gate saw 76.4 ps of slew
  at TT; the worst in the network is now 57.2 ps.
- The hand-off LEF leaves the M9 supply pins reachable, and the integration notes are new.
- Fifteen planted faults, one for each review finding with a bench test and one synchronizer stage.

Stages
------

Setup at SS and hold, the worse of FF and SS, in ps (``build/layout/reports/timing_*.txt``):

===================================== ====== ======= ======== ========== ========
Stage                                 WNS    Hold    Overflow Violations Cells
===================================== ====== ======= ======== ========== ========
placement (ideal clocks, func)        +66.5  .       0        .          .
tree, before repair                   +10.4  -28.8   .        .          102,285
clock tree, repaired                  +53.5  +13.0   .        .          103,077
first global route, before repair     +51.7  +8.2    0        .          103,077
global route, repaired                +71.4  +10.5   0        .          103,385
detailed route, extracted             +85.0  +9.4    .        0          103,385
===================================== ====== ======= ======== ========== ========

Every stage meets its margin (``make stage-margins``). Cells include 4,237 tap and end-cap cells. Hold
repair added 451 buffers at the tree and 176 at global route.

Sign-off
--------

Worst paths, by mode and corner:

.. code-block:: text

   setup/func/SS  0.094853 ns u_walker_offer.step_minimum[1]$_DFFE_PP_/QN to u_walker_offer.g_slot[0].u_slot.remaining[31]$_DFFE_PP_/D
   setup/func/TT  0.27897 ns  imp_ready to u_out_arbiter.imp_data[52]$_SDFFE_PP0P_/D
   setup/func/FF  0.36035 ns  imp_ready to u_out_arbiter.imp_data[52]$_SDFFE_PP0P_/D
   hold/func/SS   0.023048 ns scan_in[15] to u_ahb_regs.definition[15][3]$_DFFE_PP_/SI
   hold/func/TT   0.01358 ns  scan_in[15] to u_ahb_regs.definition[15][3]$_DFFE_PP_/SI
   hold/func/FF   0.009599 ns scan_in[15] to u_ahb_regs.definition[15][3]$_DFFE_PP_/SI
   setup/shift/SS 0.7104 ns   u_core_reset.drive_second$_DFF_P_/QN to u_def_crossing.u_sync_core_reset.stage_first$_SDFF_PP0_/D
   setup/shift/TT 0.86136 ns  (same path)
   setup/shift/FF 0.94767 ns  (same path)
   hold/shift/SS  0.023048 ns scan_in[15] to u_ahb_regs.definition[15][3]$_DFFE_PP_/SI
   hold/shift/TT  0.01358 ns  (same path)
   hold/shift/FF  0.009599 ns (same path)

Power and IR drop (workload run, func, TT):

.. code-block:: text

   total 65.05 mW on the run test=workload, mode func, corner TT
   annotated 100 % (at least 95), of 425621 pins
   drop/VDD 1.0066 % (at most 2), 7.05 mV at g_bank[1].u_bank.u_sram.u_macro (41.192, 162)
   drop/VSS 1.2224 % (at most 2), 8.56 mV at g_bank[4].u_bank.u_sram.u_macro (119.384, 161.616)

Clocks: clock-pin slew 32.53 ps at TT over 16,429 register clock pins, port register skew 15.4 ps at SS
against 62.1 ps. DRC ran 258 rules with no judged marker, LVS found no short and no missing label, and
the router reports no violation.

Clock trees and SRAM leads
--------------------------

From ``scripts/clock_report.tcl`` on the routed layout, one corner per session (rising arrival at the
register clock pins, derates included):

=========== ====== ======== ========= ======== ========== ===============
Clock       Corner Min (ps) Mean (ps) Max (ps) Spread     Clock-pin slew
=========== ====== ======== ========= ======== ========== ===============
clk_core    SS     253.5    271.7     290.1    36.6       46.1
clk_core    TT     189.1    204.0     219.8    30.7       33.5
clk_core    FF     152.8    166.8     182.7    30.0       28.1
clk_fabric  SS     83.1     84.3      85.6     2.6        39.2
clk_fabric  TT     61.2     62.7      63.9     2.6        28.9
clk_fabric  FF     49.2     50.8      51.9     2.8        24.1
=========== ====== ======== ========= ======== ========== ===============

SRAM clock lead on the mean of its 202 driving registers, in ps, banks 0 to 9. The window, 40 to 60 ps,
applies at FF; TT and SS are reported:

====== ===========================================================
Corner Lead
====== ===========================================================
FF     41.7, 46.3, 47.7, 45.6, 51.3, 49.6, 49.2, 48.8, 48.6, 47.7
TT     45.4, 56.1, 57.3, 52.9, 65.8, 62.0, 59.8, 59.4, 59.0, 64.0
SS     55.4, 75.7, 76.2, 67.7, 93.8, 85.7, 81.3, 79.7, 79.1, 94.0
====== ===========================================================

Fifteen hold buffers stand at SRAM inputs, all at bank 0, whose lead is the lowest. The second route
had 103, in six banks.

Project checks
--------------

In the same run as the sign-off command, from ``build/signoff/*.log`` (the same lines in both runs):

.. code-block:: text

   PASS scan_flush: 16 chains, 445 to 1065 flops, 21757 bits checked
   PASS vt_share: SLVT is 2.11% of the instances (2.03% with taps), at most 35%
   PASS xcheck: control outputs known over 2666 core and 1323 fabric cycles from reset, 75 records
   pass capacitance: +1.39 % wire capacitance over 102238 signal nets (estimate 115414.4 fF, OpenRCX 113832.8 fF)
   pass delay_mean: +1.25 % mean data path delay over the 200 worst setup paths (mean absolute 1.25 %)
   pass delay_worst: +4.09 % at u_trigger.g_side[0].protected_index[1]$_DFFE_PP_/D; 0 of 200 paths over 5 %
   PASS sram_lead: 10 SRAMs lead by 41.7 to 51.3 ps at fast, within 40 to 60
   PASS stage_margins: 4 stages at or above their margins, the route at or above zero
   PASS integration_pins: doc/integration_pins.rst is the table of build/views/implied_pricer.lef (288 signal and 2 supply pins)

Each check's cases failed as they must: the scan flush, SLVT share, four-state, crowded-quarter, RC
correlation (2), placed-netlist equivalence (2), stage margin (11), pin table (2), LEF (3) and SRAM lead
(2) cases.

Equivalence
-----------

The ``rtl`` check proves 16,022 of the 16,429 registers' next states, all 112 outputs, every clock and
reset and all 740 SRAM inputs. The other 407 registers are left to random simulation, 64 runs of
20,000 cycles with no difference, because its prover gave no answer on them within its limit. They are
the partial-product registers of the two price stages (``product_0`` to ``product_4``, each a 37-bit
biased sum times one byte of the reciprocal) and a few bits of the walkers' stage-1 pair minimum.
``make equiv`` proves the same netlist equal to the RTL with no compare point open, and the ``equiv``
check proves the routed netlist equal to the synthesized one at every register, output and SRAM input.

Views
-----

``make views`` built every hand-off view in both runs, and each was read back
(``doc/integration.rst``, *Views*): the GDS, the LEF with the L and reachable supply pins, Liberty at SS,
TT and FF (one corner a session), the netlists with and without supplies, SPEF at each corner, an SDC
a mode and the scan chain order.

Not done
--------

- The supply netlist (``implied_pricer_pg.v``) and the view SDCs are not read back.
- Hold paths are not part of the RC correlation.
- The chip's joint to the M9 straps has not been tried in a chip flow.
