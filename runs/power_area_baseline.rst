Power and area baseline for release 3.0
=======================================

The baseline is the folded design (release 2.1's function in the sources, ``ID`` 0x4950_0300) laid out
by release 2.0's flow unchanged. It gives the causes that the recovery plan (specification, *Release
3.0, power and area recovery*) works from.

.. code-block:: text

   5ecce87  make route                        in a clean clone, empty build folder, layout at six threads
   5ecce87  signoff run signoff/implied_pricer.toml --only placement,power,parasitics,slack,clocks,electrical
            --out build/signoff/base          SIGNOFF PARTIAL implied_pricer: 6 passed
   5370d99  make -f Makefile -f tests/power_area_checks.mk power-area POWER_AREA_BUILD=<that build>
            (the four reports below, run on that build and sign-off folder)

The layout reached the routed, filled database in about 20 minutes (104,928 routed instances against
release 2.0's 104,885). The sign-off's checks above all passed: setup at SS +116.7 ps (release 2.1
+107.5), hold at FF +10.1 ps (+11.3), clock-pin slew 33.1 ps, port skew 9.2 ps.

Release 2.1's figures, the bars' reference
------------------------------------------

From release 2.1's release run (``make signoff SIGNOFF_FLAGS=--release`` at 31fa3d1, its report.json):

.. code-block:: text

   power_mw 65.1915   macro_power_mw 52.9995   standard cells 12.1920 mW   90%: 10.9728 mW
   cell_area_um2 14761.142   macro_area_um2 3611.520   standard cells 11149.622 um2   95%: 10592.141 um2

Power on the workload
---------------------

Sign-off's figures (run test=workload, whole, mode func, corner TT), in mW:

.. code-block:: text

   power_mw 65.4037   internal 30.3995   switching 3.5618   leakage 1.4424
   clock 3.6462   sequential 7.0168   combinational 1.7409   macro 52.9999
   standard cells (power_mw - macro_power_mw) 12.4038

By class (``scripts/power_by_class.tcl``; the register clock-pin part is the register's internal power
with only its clock pin toggling, a modelled split; the classes add up to the sign-off's three groups
exactly):

.. code-block:: text

   class                instances   total mW   share
   registers, clock pin     16450     6.5816   53.06%
   clock tree                 841     3.6093   29.10%
   synthesized logic        67884     0.9676    7.80%
   flow's added cells       13845     0.7657    6.17%   (load_slew 0.472, rebuffer 0.228, max_length 0.040)
   registers, the rest      16450     0.3703    2.99%
   spares                     996     0.0657    0.53%   (the 66 spare flops 0.0648)
   clock gates                 53     0.0369    0.30%
   hold cells                 612     0.0068    0.05%

By unit, of the standard cells' 12.40 mW: each walker 2.31, trigger 1.31, output arbiter 1.04, AHB
registers 0.21, ingest 0.17, each bank 0.05 to 0.06, and 4.47 at top level (the clock tree and the flow's
buffers). Register clock-pin power by unit: each walker 1.745, trigger 1.293, output arbiter 0.973, AHB
registers 0.204, ingest 0.157 mW.

Cells and area added after synthesis
------------------------------------

By the LEF's cell sizes, taps included and macros left out (``scripts/cells_by_cause.tcl``), from
synthesis's 11,989.4 um2 to the routed 14,876.8 um2 (+24.1%). The cause of each cell is read from its
name and the stage where it first appears; the placement stage's ``rebuffer`` cells are counted as
timing-driven placement buffers, since that stage's repair_design logged 6,962 buffers (all the
``load_slew`` and ``max_length`` cells) and its setup repair none.

.. code-block:: text

   cause (stage)                                 added   kept in the routed layout
   scan swap of 16,436 flops (scan_swap)            -    +1198.2 um2 by master change
   net limits (place 6962, tree 497, groute 112)  7571    7105 cells  764.6 um2
   timing-driven placement buffers (place)        5870    5541 cells  395.5 um2
   taps and end caps (floorplan)                  4237    4237 cells  123.6 um2
   spares and their input ties (scan stitch)       996     996 cells  110.8 um2
   clock tree (tree)                               809     809 cells  147.0 um2
   setup repair at the tree (rebuffer 579, remap 360)  939  939 cells  72.2 um2
   hold repair (tree 430, global route 182)        612     612 cells   50.0 um2
   port buffers (place)                            260     260 cells   22.7 um2
   SRAM clock branches and doubled buffers (tree)   32      32 cells    7.1 um2
   sizing: place +12.7, tree +340.8, global route -42.7 um2

Registers by clock gating
-------------------------

Traced from each register's clock pin in the routed database, with the workload's activity
(``scripts/register_gating.tcl``): 11,143 of 16,516 registers (67.5%, the spare flops counted) are behind
one of the 53 wrapper gates. The banks' gates pass 6 to 8% of the cycles, the leg slots' 6 to 23%, the
price stages' 52%, the shadow definitions' 0.6%.

.. code-block:: text

   unit             registers  gated  gated%   free   free, Q changes in under 0.5 / 0.1 / 0.01 of cycles / never
   each bank              412    397    96.4     15      13 / 13 / 9 to 11 / 0 to 1
   each walker          ~4495   3405    75.8   1089    1087 / 1069 / ~375 / ~230
   trigger               1316      0     0.0   1316    1316 / 1316 / 1310 / 637
   output arbiter        1010      0     0.0   1010    1010 / 965 / 753 / 320
   AHB registers          425      0     0.0    425     425 / 425 / 425 / 173
   ingest                 163      0     0.0    163     163 / 161 / 50 / 46
   definition crossing    410    360    87.8     50      50 / 50 / 47 / 0
   spares                  66      0     0.0     66      66 / 66 / 66 / 66
   all                  16516  11143    67.5   5373    5349 / 5266 / 3508 / 1706

Setup slack at SS after route
-----------------------------

Every endpoint of mode func at the slow corner on the flow's own extraction (``scripts/slack_by_unit.tcl``;
sign-off, on its own extraction, gives +116.7 ps):

.. code-block:: text

   unit             endpoints  over 400  over 200  over 100  over 50  over 20  under 0   worst ps
   walker bid            8993      6925      8706      8993     8993     8993        0      111.4
   walker offer          9009      7433      8716      9009     9009     9009        0      110.4
   output arbiter        2022      1931      1946      2022     2022     2022        0      130.9
   trigger               2632      1544      2614      2632     2632     2632        0      167.5
   banks (each)           904   671-738       904       904      904      904        0  204.8-296.4
   ingest                 326       278       326       326      326      326        0      344.6
   all                  33907     26829     33233     33907    33907    33907        0      110.4

So no endpoint has less than 100 ps. Of the 33,907, 16,502 are scan inputs (func mode times them along
the chains); without them 17,405 endpoints remain, 10,327 over 400 ps. The 53 clock gates' enables have
367.7 ps or more.
