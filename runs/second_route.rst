Second route
============

The first whole sign-off run left one class of failure in the layout, ports that reach logic with no
buffer, and the first route left three misses of our own: the placement stage's 45 ps setup margin,
3,807 hold buffers, and SRAM clock leads outside 40 to 60 ps in four banks. This pass fixes the first
three and narrows the fourth. Made by ``make signoff SIGNOFF_FLAGS=--record`` in the working tree at
commit 7e7c2cf (layout stages at the default six threads), which was otherwise clean. The same scripts at four threads gave the same
figures to the last digit.

Causes and fixes
----------------

- Port buffers. The flow now buffers every input and output after global placement, puts each buffer on
  its pin, and locks it. Sign-off's ``port_buffers`` item passes.
- Placement margin. All ten worst paths at placement ran from ``imp_ready`` to the output arbiter's
  ``imp_data`` registers, a port path with 564 ps of input budget, and placement repaired only slew and
  capacitance. A setup repair at a 45 ps margin that touches few cells (``-few_cells``) resized 15
  cells and swapped 5 pins. Without that restriction it resized 15,563 cells for paths that already met, so we dropped it.
- Hold buffers. 88% of them sat on scan hops between flops on different clock-gate branches: the fast
  corner's clock-to-output (about 30 ps) barely covers 8 ps uncertainty, 7 ps hold and the 12 ps margin,
  so any skew between chain neighbours needs a buffer. The chains now run through one gated branch after
  another, and the tree stage orders each chain again by clock leaf (``scan_chains_cts.txt``), with the
  same flops and ends. Hold margins and the free ``scan_en`` of the layout's SDC are unchanged.
- SRAM clock lead. Each SRAM's tap now aims at 45 ps and uses a strong buffer for taps over 60 um away.
  Global route trims each lead with delay buffers and sizing, because the tree stage's wire estimate
  misses the lead by up to 30 ps.

Stages
------

Setup at SS and hold at FF in ps (``build/layout/reports/timing_*.txt``), layout view with ``scan_en``
free. Cells include 4,237 tap and end-cap cells (1,965 taps and 2,272 end caps).

===================================== ====== ======= ======== ========== ========
Stage                                 WNS    Hold    Overflow Violations Cells
===================================== ====== ======= ======== ========== ========
placement (ideal clocks, func)        +73.4  +17.0   0        .          .
tree, before repair                   +34.8  -32.2   .        .          95,506
clock tree, repaired                  +99.6  +12.0   .        .          95,892
first global route, before repair     +78.0  -28.6   0        .          95,892
global route, repaired                +92.4  +11.5   0        .          96,505
detailed route, extracted             +116.0 +5.0    .        0          96,505
===================================== ====== ======= ======== ========== ========

.. list-table:: First route against second route
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - placement WNS at SS (ideal clocks)
     - +26.3 ps
     - +73.4 ps
   * - detailed route WNS at SS, hold at FF
     - +101.4, +10.5 ps
     - +116.0, +5.0 ps
   * - hold buffers, all
     - 3,807
     - 1,031
   * - at scan inputs, at SRAM inputs
     - 2,668, 27
     - 191, 103
   * - ports with no buffer (sign-off)
     - 100
     - 0
   * - instances with taps
     - 99,673
     - 96,505
   * - utilization after placement, L, west arm, elbow, east arm
     - 53.0, 54.0, 50.3, 54.7%
     - 53.2, 54.3, 50.1, 55.3%

Clock trees
-----------

From ``scripts/clock_report.tcl`` on the routed layout, one corner per session (rising arrival at the
register clock pins, derates included).

=========== ====== ======== ========= ======== ========== ===============
Clock       Corner Min (ps) Mean (ps) Max (ps) Spread     Clock-pin slew
=========== ====== ======== ========= ======== ========== ===============
clk_core    SS     306.7    323.5     347.4    40.7       46.6
clk_core    TT     232.3    248.2     272.1    39.8       32.7
clk_core    FF     190.9    206.7     230.3    39.4       26.2
clk_fabric  SS     82.9     84.3      85.7     2.8        39.0
clk_fabric  TT     59.9     61.5      63.3     3.4        27.5
clk_fabric  FF     47.0     48.9      50.9     3.9        22.0
=========== ====== ======== ========= ======== ========== ===============

SRAM clock lead on the mean of its 202 driving registers, in ps, banks 0 to 9:

====== ===========================================================
Corner Lead
====== ===========================================================
FF     55.5, 41.2, 43.5, 44.3, 44.8, 36.7, 42.9, 45.4, 43.1, 43.0
TT     62.3, 43.8, 48.6, 51.9, 52.1, 43.0, 50.3, 56.5, 53.7, 52.3
SS     78.7, 52.0, 61.5, 68.1, 68.1, 57.3, 65.0, 77.4, 73.6, 70.2
====== ===========================================================

Nine banks of ten are inside 40 to 60 ps at FF, where SRAM hold binds. The lead scales with gate delay,
1.26 to 1.71 times from FF to SS, so a lead of 40 ps at FF is over 60 at SS in most banks. The global-route
trim steps bank 0 by more than its 12 ps window with one delay buffer. Hold repair at global route then
padded banks 1 and 5, whose leads the trim had lowered: 103 hold buffers now stand at SRAM inputs. The
miss is listed in ``signoff/pending``.

Stage margins
-------------

Measured loss from one stage to the next, in ps, against the schedule of the first route:

=================================================== =========== ============ ========== ===========
Step                                                Setup loss  Setup margin Hold loss  Hold margin
=================================================== =========== ============ ========== ===========
placement to tree, before repair                    38.6        45           .          none
clock tree to first global route                    21.6        25           40.6       12
global route to detailed route                      gain 23.6   5            6.5        3
=================================================== =========== ============ ========== ===========

The hold loss from the tree to global route, 40.6 ps, is over its 12 ps margin (8 ps in the first
route); global-route repair closed it with 613 cells. We have not traced the cause. The clock wires'
estimate at the tree stage is the likely one, since the same estimate moved the SRAM leads by up to
30 ps. The detailed route lost 6.5 ps of hold against a 3 ps margin and ended at +5.0 ps.

Sign-off
--------

The whole run of ``make signoff`` (``signoff run signoff/implied_pricer.toml -j 8 --record``, 63 minutes
with the project's checks beside it) passes every group, in both modes at every corner:

.. code-block:: text

   SIGNOFF PASS implied_pricer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No item fails, so no class of failure is left. The project's own checks in the same run:

.. code-block:: text

   PASS scan_flush: 16 chains, 445 to 1065 flops, 21757 bits checked
   PASS vt_share: SLVT is 3.85% of the instances (3.68% with taps), at most 35%
   PASS xcheck: control outputs known over 2666 core and 1323 fabric cycles from reset, 75 records
   FAIL delay_worst: +5.44 % at u_walker_offer.step_minimum[0]$_DFFE_PP_/D; 1 of 200 paths over 5 %

Each check's failure case failed as it must, and so did both cases of the placed netlist's equivalence.
The RC correlation's worst path and the SRAM clock lead stay listed in ``signoff/pending``.

Worst paths, by mode and corner:

.. code-block:: text

   setup/func/SS  0.12532 ns  u_walker_offer.u_price.reciprocal[2]$_DFF_P_/QN to u_walker_offer.u_price.product_0[43]$_DFF_P_/D
   setup/func/TT  0.2923 ns   imp_ready to u_out_arbiter.imp_data[64]$_SDFFE_PP0P_/D
   setup/func/FF  0.36175 ns  imp_ready to u_out_arbiter.imp_data[64]$_SDFFE_PP0P_/D
   hold/func/SS   0.019995 ns scan_in[0] to u_walker_offer.u_price.product_sum[52]$_DFF_P_/SI
   hold/func/TT   0.017439 ns scan_in[15] to u_ahb_regs.definition[15][3]$_DFFE_PP_/SI
   hold/func/FF   0.004394 ns g_bank[5].u_bank.move_data[60]$_DFFE_PP_/QN to g_bank[5].u_bank.u_sram.u_macro/wd_in[60]
   setup/shift/SS 0.77735 ns  u_core_reset.drive_second$_DFF_P_/QN to u_def_crossing.u_sync_core_reset.stage_first$_SDFF_PP0_/D
   setup/shift/TT 0.89865 ns  (same path)
   setup/shift/FF 0.96879 ns  (same path)
   hold/shift/SS  0.019995 ns scan_in[0] to u_walker_offer.u_price.product_sum[52]$_DFF_P_/SI
   hold/shift/TT  0.017439 ns scan_in[15] to u_ahb_regs.definition[15][3]$_DFFE_PP_/SI
   hold/shift/FF  0.004394 ns g_bank[5].u_bank.move_data[60]$_DFFE_PP_/QN to g_bank[5].u_bank.u_sram.u_macro/wd_in[60]

The worst hold path at FF ends at bank 5's SRAM, whose clock lead (36.7 ps) is the lowest.

Power and IR drop (workload run, func, TT):

.. code-block:: text

   total 64.98 mW on the run test=workload, mode func, corner TT
   annotated 100 % (at least 95), of 411880 pins
   drop/VDD 1.0079 % (at most 2), 7.05 mV at g_bank[1].u_bank.u_sram.u_macro (41.192, 162)
   drop/VSS 1.2236 % (at most 2), 8.56 mV at g_bank[4].u_bank.u_sram.u_macro (119.384, 161.616)

Other figures of the run: clock-pin slew 31.2 ps at TT, port register skew 19.7 ps against 62.1 ps,
DRC on 258 rules with no judged marker, LVS with no open among 96,154 nets, coverage 99.75% of lines and
99.49% of branches, mutants 30 of 30 and 19 of 20. The recorded figures are in ``runs/signoff.csv``.

Not done
--------

- DR-10 at SS and TT, bank 0's trim step, and the SRAM hold buffers of banks 1 and 5.
- The worst placement path is still ``imp_ready`` to ``imp_data``. A change in the output arbiter would
  shorten it, and the RTL is frozen without it, because every stage meets setup.
