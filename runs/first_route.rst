First route
===========

The trial netlist taken through the clock tree, global route, detailed route and fill to a GDS, to learn
each stage's loss of slack and set the stage margins. Made by ``make route LAYOUT_THREADS=8`` in a clean
clone of commit 8a99966 (after ``make ci``), which reproduced the working tree's figures exactly. A
partial sign-off run then read the routed DEF.

Stages
------

Setup at SS and hold at FF, with the SDC's 5% OCV and uncertainty; figures in ps from
``build/layout/reports/timing_*.txt``. Cells include 4,237 taps.

==================================== ======== ====== ========= ========= ========== ======== =========
Stage                                WNS      TNS    Hold      Overflow  Violations Cells    Area (um2)
==================================== ======== ====== ========= ========= ========== ======== =========
placement (ideal clocks)             +26.3    0      not timed 0         .          95,257   .
tree, before repair                  -10.6    -10.6  -44.4     .         .          95,995   17,478.1
clock tree, repaired                 +90.1    0      +12.0     .         .          98,914   17,726.1
first global route, before repair    +85.8    0      +4.0      0         .          98,914   17,726.1
global route, repaired               +85.8    0      +9.9      0         .          99,673   17,794.6
detailed route, extracted            +101.4   0      +10.5     .         0          99,673   17,794.6
==================================== ======== ====== ========= ========= ========== ======== =========

Stage margins
-------------

The loss from each stage to the next was measured over four runs of the same placement; the schedule
takes the largest loss, rounded up. The tree and global-route margins are the repair targets in the
stage scripts.

=================== ============ ===========
Stage               Setup margin Hold margin
=================== ============ ===========
placement           45 ps        none
clock tree          25 ps        12 ps
global route        5 ps         3 ps
detailed route      0            0
=================== ============ ===========

The placement stage misses its own margin (+26.3 ps against 45 ps); repair after the tree recovered it
in every run (+67 to +84 ps).

Clock tree
----------

============= ================== =============== ================== ===============
Clock         Insertion, SS (ps) Spread, SS (ps) Insertion, FF (ps) Spread, FF (ps)
============= ================== =============== ================== ===============
clk_core      267 to 310         43              158 to 193         35
clk_fabric    80 to 83           3               47 to 51           3
============= ================== =============== ================== ===============

The SRAMs' clock pins come off the net before the tree is built and are hung on early taps of the
register tree afterwards. Their lead over the registers that drive them at FF, banks 0 to 9: 40.6, 54.1,
53.5, 47.2, 69.0, 43.1, 57.4, 35.2, 32.0 and 27.3 ps. Banks 7 to 9, at the far end of the east arm, fall
short of 40 ps and take all 27 hold buffers at SRAM inputs; bank 4 is over 60. The worst clock slew is
46.5 ps at SS.

Partial sign-off on the routed DEF
----------------------------------

``signoff run signoff/implied_pricer.toml --only timing,placement,macros,grid,routing,antenna,size,structure``
on the working tree's routed layout, equal to the clean clone's:

* slack passes in both modes at every corner. Func: setup +111.2 ps at SS, hold +9.4 ps at FF.
  Shift: setup +920 ps at SS, hold +9.4 ps at FF.
* size, placement, grid, macros, parasitics, corners and routing pass; antenna is not applicable.
* electrical fails one item: 100 ports reach logic with no buffer between (``port_buffers``). The
  flow does not buffer the ports yet.
* structure failed on 25 unread AHB inputs (burst, protection, the low bit of HTRANS and the reserved
  bits of a definition write); they are now listed under ``[[allow]]`` with their reason.

Not run: the testbench, gate simulation, coverage, mutants, equivalence of the routed netlist, crossings,
power, IR drop, DRC and LVS. The SRAM has no drawn layout in the kit, so the GDS carries its abstract
only.
