First whole sign-off
====================

We ran the sign-off command over every group on the first routed layout, so that every class of
violation is known before the RTL is frozen. The layout is the one of ``first_route.rst`` (``make route
LAYOUT_THREADS=8`` at commit 8a99966), with the RTL and testbench of commit 57498f4.

* Whole run: ``signoff run signoff/implied_pricer.toml -j 8`` from the working tree at commit cd87224,
  59 minutes. The configuration had no crossing entries yet.
* The testbench files were being edited in the working tree while that run read them, so its bench
  builds for mutants, gate simulation and power did not compile, and those three groups ended in ERROR.
  We ran them again from a clean checkout of the same commits, with the crossing entries of commit
  e20cdc3: ``--only gatesim,crossings -j 4`` (15 minutes) and ``--only power,ir -j 4`` (37 minutes).

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL implied_pricer (not signed off): 22 passed; failed: mutants, gatesim, power, ir;
   open: crossings, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The three groups that did not build passed on the clean checkout. With its entries, crossings failed
only on the pending row that it no longer needed, which we then removed:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 870 s
   FAIL  crossings    8 of 9 items passed, 250 s
           fail pending/*: nothing fails under the pending row implied_pricer:crossings: remove the row
   PASS  power        4 of 4 items passed, 1522 s
   PASS  ir           2 of 2 items passed, 2210 s

Failing items by class
----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Item
     - State
   * - electrical
     - port_buffers: 100 ports meet logic with no buffer or pad between (ahb_haddr[0] and 95 more)
     - pending; the layout flow buffers the ports from the next pass
   * - crossings
     - 29 crossings with no entry: both resets, the handshake's request and acknowledge, the core reset
       into the fabric side, and the 20 payload bits
     - closed by the entries of commit e20cdc3
   * - record
     - runs/signoff.csv has no row
     - pending until a recorded run
   * - mutants, power, ir, gatesim
     - ERROR, the bench did not compile (edited during the run)
     - gatesim, power and ir passed on a clean checkout; mutants in the README's table

Worst paths
-----------

.. code-block:: text

   pass setup/func/SS: 0.11123 ns, u_walker_offer.u_price.reciprocal[8]$_DFF_P_/QN to u_walker_offer.u_price.product_1[44]$_DFF_P_/D
   pass setup/func/TT: 0.26307 ns, imp_ready to u_out_arbiter.imp_data[57]$_SDFFE_PP0P_/D
   pass setup/func/FF: 0.33764 ns, imp_ready to u_out_arbiter.imp_data[57]$_SDFFE_PP0P_/D
   pass hold/func/SS: 0.026039 ns, scan_in[14] to u_walker_offer.g_slot[7].u_slot.wait_next$_SDFF_PP0_/SI
   pass hold/func/TT: 0.016464 ns, scan_in[15] to u_ahb_regs.ahb_hrdata[25]$_DFFE_PP_/SI
   pass hold/func/FF: 0.009367 ns, ahb_hwdata[5] to u_ahb_regs.hold_entry[5]$_DFFE_PP_/D
   pass setup/shift/SS: 0.92003 ns, u_core_reset.drive_second$_DFF_P_/QN to u_def_crossing.u_sync_core_reset.stage_first$_SDFF_PP0_/D
   pass setup/shift/TT: 1.017 ns, (same path)
   pass setup/shift/FF: 1.0687 ns, (same path)
   pass hold/shift/SS: 0.026039 ns, scan_in[14] to u_walker_offer.g_slot[7].u_slot.wait_next$_SDFF_PP0_/SI
   pass hold/shift/TT: 0.016464 ns, scan_in[15] to u_ahb_regs.ahb_hrdata[25]$_DFFE_PP_/SI
   pass hold/shift/FF: 0.009367 ns, ahb_hwdata[5] to u_ahb_regs.hold_entry[5]$_DFFE_PP_/D

Setup is worst in the offer walker's price stage at SS, and in the path from ``imp_ready`` to the output
register at TT and FF. Hold is worst on input ports (scan inputs, AHB write data), which the 8 ps
uncertainty and the port budgets bind.

Power and IR drop
-----------------

.. code-block:: text

   pass total: 64.93 mW on the run test=workload, mode func, corner TT
   pass annotated: 100 % (at least 95), of 418202 pins
   pass drop/VDD: 1.0071 % (at most 2), 7.05 mV at g_bank[1].u_bank.u_sram.u_macro (41.192, 162)
   pass drop/VSS: 1.2233 % (at most 2), 8.56 mV at g_bank[4].u_bank.u_sram.u_macro (119.384, 161.616)

Of the 64.9 mW, 53.0 mW is the SRAMs (their Liberty and the specification's 3 mW each), 30.0 mW internal
power of the cells, 3.5 mW switching and 1.4 mW leakage at TT. The drop is static, with the supplies
fed at the block's 12 pin shapes on M9 per rail; the worst points are at SRAMs of the west arm's row.

Other notes of the run
----------------------

* DRC ran the deck on 98 of the die's 486 windows. 102,159 markers lie in 16 rules that stock blocks
  break too, and are not judged. LVS traced metal and vias to the cells' pins: ASAP7 has no LVS deck,
  and the SRAMs are black boxes taken as their LEF pins.
* ``rtl`` passed with 407 of 50,139 compare points resting on random simulation (multiplier
  products and walker minimum trees).
* Paths that touch the SRAM are estimates, because its Liberty has one typical view.

The routed layout is ``routed.png``.
