Speed grade baseline for release 4.0
====================================

Release 4.0 runs the core clock at 1.000 ns. Before any change we timed release 3.0's routed layout at
that period, and laid out release 3.0's sources once with the period as the only change. Both tell the
plan (specification, *Release 4.0, 1 GHz speed grade*) what the RTL must do and what the flow already
does.

.. code-block:: text

   7390cb7  make signoff SIGNOFF_FLAGS=--release      release 3.0's release run, empty build folder; its
                                                     build/layout/8_route.odb and 8_route.spef are timed below
   this commit's scripts on that build, with constraints/implied_pricer_func.sdc of 7390cb7 changed in one
   line (set core_period 1000.0), at four threads:
            laypnr -exit scripts/slack_by_unit.tcl    (SLACK_DATABASE, SLACK_SPEF, SLACK_SDC, SLACK_REPORT)
            laypnr -exit scripts/worst_paths.tcl      (PATHS_COUNT 20, then 1711: every failing endpoint)
            laypnr -exit scripts/port_paths.tcl
   3d23d5e  with design.json's clk_core period and target and both SDCs' core_period at 1.000 ns:
            make layout-finish LAYOUT_THREADS=6       in a clean clone, empty build folder (4 min 55 s)
            signoff run signoff/implied_pricer.toml --only placement,power,parasitics,slack,clocks,electrical
            --out build/signoff/trial                 SIGNOFF PARTIAL implied_pricer: 6 passed
            VT_INPUT=build/layout/9_final.odb laypnr -exit scripts/vt_share.tcl

All times are at SS in the func mode with the SDC's derates and the detailed-route stage's extraction.
Both new scripts stop with an error on a bad input: given the power and area case
``tests/cases/power_area/slack_sdc_without_clocks.sdc`` in place of the SDC, ``worst_paths.tcl`` ends with
"no timed path" and ``port_paths.tcl`` with "no timed path for upd\_ inputs", each with exit status 1.

Release 3.0's layout at 1.000 ns
--------------------------------

The worst setup slack is -169.3 ps, the total negative slack -76,570 ps, and 1,711 of 33,943 timed
endpoints fail (at 1.2412 ns the same layout had +81.5 ps by sign-off). No failing path starts at an SRAM
output or ends at an SRAM input (worst +135.3 ps) or at a clock gate's enable (worst +89.4 ps). By unit
(``slack_by_unit.tcl``, every timed endpoint):

.. code-block:: text

   group            endpoints  over_100   over_20  0_to_20   under_0   worst_ps
   g_bank[0]              904       669       690        3       211     -102.4
   g_bank[1]              904       670       674        1       229      -96.3
   g_bank[2]              904       670       693       64       147      -38.2
   g_bank[3]              904       671       754        1       149      -35.2
   g_bank[4]              904       672       831       57        16      -20.0
   g_bank[5]              904       840       904        0         0       51.6
   g_bank[6]              904       904       904        0         0      134.6
   g_bank[7]              904       860       901        1         2      -12.7
   g_bank[8]              904       710       890        1        13      -33.4
   g_bank[9]              904       713       867       18        19      -62.2
   ports                  128       128       128        0         0      197.5
   u_ahb_regs             850       850       850        0         0      594.4
   u_def_crossing         815       815       815        0         0      469.7
   u_ingest               326       310       326        0         0       94.0
   u_out_arbiter         2034      1950      1958        0        76     -162.7
   u_trigger             2656      1970      2538       13       105     -169.3
   u_walker_bid          8990      7932      8520      104       366     -140.2
   u_walker_offer        9012      8065      8536       98       378     -155.4
   all                  33943     29491     31871      361      1711     -169.3

A bank's failing endpoints are the ends of paths from ingest; a path is counted at its endpoint's unit.
Every failing path, by its cause (``worst_paths.tcl`` with a count of 1,711; depth counts the cells after
the launching register or port):

.. code-block:: text

   class                                      endpoints  worst_ps  depth   buffers  wire share
   engine's announce to the trigger                 104    -169.3  19-29   6.7      1-3%
   imp_ready to the output register                  76    -162.7   9-12   4.4      2-4%
   price stage, to the partial products and
     from them to the rounded price                 248    -155.4  18-34   1-9      0-2%
   walker step (bank minimum, step minimum,
     remaining quantity)                            351    -133.7  18-27   5.2      1-4%
   walker, slots to the bank partials               100    -106.8  21-27   2-6      1-2%
   update dispatch, ingest to the bank queues       761    -102.4  18-25   9.8      2-7%
   walker, port requests (port_level, port_row)      45     -72.1  15-20   2-7      2-5%
   inside the update engine (state to counts)        25     -25.9  17-19   8.0      up to 8%
   trigger to trigger                                 1     -35.2  17      4        2%

The failing paths are deep logic: 93 to 100% of each path's delay is in cells. The 20 worst, one path an
endpoint:

.. code-block:: text

   rank  slack depth buffers cell_% wire_% vt_cells          start -> end
     1  -169.3   28     7      98     2    SLVT 3, LVT 25    g_bank[6].u_bank.job_row[0] -> u_trigger.g_side[1].protected_index[4]
     2  -162.7   11     5      97     3    SLVT 2, LVT 9     imp_ready -> u_out_arbiter.imp_data[63]
     3  -161.2   25     8      97     3    SLVT 6, LVT 19    g_bank[6].u_bank.job_row[0] -> u_trigger.g_side[0].offer_strategy[1]
     4  -160.0   11     4      97     3    SLVT 3, LVT 8     imp_ready -> u_out_arbiter.imp_data[28]
     5  -159.5   25     8      98     2    SLVT 6, LVT 19    g_bank[6].u_bank.job_row[0] -> u_trigger.g_side[0].offer_strategy[2]
     6  -158.5   11     5      96     4    SLVT 2, LVT 9     imp_ready -> u_out_arbiter.imp_data[41]
     7  -156.2   27     7      98     2    SLVT 2, LVT 25    g_bank[6].u_bank.job_row[0] -> u_trigger.g_side[1].protected_index[3]
     8  -155.4   24     4      99     1    SLVT 15, LVT 9    u_walker_offer.u_price.reciprocal[4] -> u_walker_offer.u_price.product_0[44]
     9  -155.3   27     6      98     2    SLVT 2, LVT 25    g_bank[6].u_bank.job_row[0] -> u_trigger.g_side[1].protected_index[1]
    10  -155.2   25     5      99     1    SLVT 16, LVT 9    u_walker_offer.u_price.reciprocal[4] -> u_walker_offer.u_price.product_0[43]
    11  -154.2   29     8      98     2    SLVT 6, LVT 23    g_bank[6].u_bank.job_row[0] -> u_trigger.g_side[1].protected_index[2]
    12  -151.1   24     7      97     3    SLVT 5, LVT 19    g_bank[6].u_bank.job_row[0] -> u_trigger.g_side[0].offer_strategy[0]
    13  -150.8   24     8      97     3    SLVT 5, LVT 19    g_bank[6].u_bank.job_row[0] -> u_trigger.g_side[0].offer_strategy[3]
    14  -150.5   11     5      97     3    SLVT 2, LVT 9     imp_ready -> u_out_arbiter.imp_data[56]
    15  -149.7   26     4      99     1    SLVT 13, LVT 13   u_walker_offer.u_price.reciprocal[18] -> u_walker_offer.u_price.product_2[44]
    16  -149.5   25     9      97     3    SLVT 5, LVT 20    g_bank[6].u_bank.job_row[0] -> u_trigger.g_side[0].offer_strategy[4]
    17  -149.4   11     5      97     3    SLVT 2, LVT 9     imp_ready -> u_out_arbiter.imp_data[48]
    18  -148.7   25     3      99     1    SLVT 12, LVT 13   u_walker_offer.u_price.reciprocal[10] -> u_walker_offer.u_price.product_1[44]
    19  -148.5   11     5      97     3    SLVT 2, LVT 9     imp_ready -> u_out_arbiter.imp_data[62]
    20  -147.3   11     5      98     2    SLVT 2, LVT 9     imp_ready -> u_out_arbiter.imp_data[29]

None of the 20 is inside the walker's three-cycle step; its worst, bank_minimum[231] to step_minimum[11]
of the offer walker, is 40th at -133.7 ps (24 cells, 7 buffers), and step_minimum to a slot's remaining
quantity follows at -131.5 ps (26 cells).

Port paths
----------

The port budgets are fixed in ns, so at 1.000 ns the share left inside shrinks by 241 ps. Less the 37 ps
of setup uncertainty, ``upd_valid`` and ``upd_data`` (input delay 435 ps) and ``upd_ready`` (output delay
435 ps) keep 528 ps inside, and ``imp_ready`` and the ``imp_`` outputs (560 ps) keep 403 ps, from which
the 5% late derate and the capture register's setup time still come. What release 3.0's layout uses
(``port_paths.tcl``, the worst path of each group):

.. code-block:: text

   group          paths   slack   inside    left  depth  worst path
   upd_ inputs       79    94.0    356.3   528.0      9  upd_valid -> u_ingest.held_data[39]
   upd_ready          1   359.3     55.1   528.0      2  u_ingest.upd_ready -> upd_ready
   imp_ready         92  -162.7    487.2   403.0     11  imp_ready -> u_out_arbiter.imp_data[63]
   imp_ outputs      77   197.5     92.3   403.0      3  u_out_arbiter.imp_data[1] -> imp_data[1]
   ahb_ inputs      446   536.0    645.4  1213.0     20  ahb_hwdata[0] -> u_def_crossing.payload[7]
   ahb_ outputs      34  1060.8     61.0  1213.0      2  u_ahb_regs.ahb_hrdata[10] -> ahb_hrdata[10]

Only ``imp_ready`` is over its share: it reaches the 76 bits of the output register through the
arbiter's hand-over logic, 11 cells with 5 buffers. The ``upd_`` inputs go straight into registers and
keep 94 ps.

A trial layout with the period alone changed
--------------------------------------------

Synthesis met 1.000 ns by its own estimate with 3 ps to spare (82,279 cells, area 15,260.5 against
82,368 and 15,144.3 at 1.2412 ns); its latest path is the offer price stage's reciprocal to product_0.
The stages, in the flow's own reports:

.. code-block:: text

   stage          cells  area_um2   setup    hold   (release 3.0 at 1.2412 ns)
   place              -         -  -105.5       -   (+95.4)
   tree           95067   17659.3  -150.5   -33.0   (+59.2)
   cts            98760   18093.4   +39.7   +13.0   (+59.2)
   groute_first   98760   18093.4   +29.7    +4.3   (+40.3)
   global_route   99172   18118.3   +21.5   +11.9   (+40.6)
   detail_route   99172   18118.3   +43.5   +11.2   (+71.9)

Placement's repair, which changes only the cells of the failing paths (``-few_cells``), made no change:
1,132 endpoints were under its 74 ps margin, 192 of them under zero, and the worst, ``imp_ready`` to
``imp_data[8]``, stayed at -115.5 ps. The tree stage's repair, which sizes across the design, resized
33,710 cells, removed 1,356 buffers and inserted 4,524 (+2.2% area), and reached +41.3 ps. So the flow
alone closes the period after the tree, but ``make stage-margins`` fails at placement, 179.5 ps short of
its 74 ps margin:

.. code-block:: text

   FAIL place setup: -105.5 ps (layout -105.5, func -105.5), margin 74 ps
   pass cts setup: +39.7 ps (layout +39.7, func +39.7), margin 22 ps
   pass global_route setup: +21.5 ps (layout +21.5, func +21.5), margin 4 ps
   pass detail_route setup: +43.5 ps (layout +43.5, func +43.5), margin 0 ps, route closes at 0 or better
   pass detail_route hold: +11.2 ps (layout +11.2, func +11.2), margin 0 ps, route closes at 0 or better

The sign-off's checks on that layout all passed. Its figures, against release 3.0's recording run:

.. code-block:: text

                                       trial at 1.000 ns    release 3.0 at 1.2412 ns
   setup SS / TT / FF (ps)             +57.6 / +154.2 / +201.6    +81.5 / +247.1 / +333.5
   hold SS / TT / FF (ps)              +30.1 / +20.1 / +10.8      +23.1 / +13.8 / +9.7
   shift setup SS (ps)                 +737.6                    +931.2
   power_mw, macro_power_mw            70.459, 58.256            62.700, 53.000
   standard-cell power (mW)            12.203                    9.700
   cell_area_um2                       14,383.2                  13,892.2
   placed cells                        94,925                    92,194
   SLVT share (vt_share.tcl)           3.92% (3,720)             2.95% (2,724)
   clock-pin slew, port skew (ps)      33.2, 8.9                 36.2, 16.1

Against release 4.0's bars, that trial would pass the standard-cell power (12.203 against 13.244 mW) and
area (14,383.2 against 14,586.8 um2) goals and setup with +57.6 ps, but not the stage margins. The work
left for the RTL is to take the deep paths out, so that placement meets its margin by changing a few
cells, and to do it without a cycle more, since the locked bench fails a latency over 22 cycles.
