========
Releases
========

The repository holds two hard cells built from one set of sources: the L
block ``implied_pricer`` and, from release 5.0, the rectangular derivative
``implied_pricer_rect``. Each release below builds from its own commit, in a
checkout of its own, and its sign-off is judged there. The run records are in ``runs/``.

After release 5.1
=================

Commit dc31969 raises the placement setup margin from 74 to 82 ps, for the 81.0 ps that release 5.1's L
lost from placement to the tree, and 319a290 makes the SRAM lead trim finer, so that the new placement's
leads stay within 40 to 60 ps. Both cells' layouts at 319a290 meet every stage margin. A release run in
a fresh clone of 319a290 signed off both (SIGNOFF PASS for each, every project check passing, ``make``
exit 0). The record is ``runs/layouts_319a290.rst``.

Release 5.1, the SRAM's derated checks
======================================

Release 5.1 is commit 4aec1ee. It lays out both cells again from release 4.0's RTL (the L) and release
5.0's (the rectangle), whose ``ID`` values they keep, with three changes: both SDCs derate the SRAM's
setup and hold checks by 10% (``-cell_check``), as the specification states, which changes the
synthesized netlists; the SRAM clock lead is aimed at 53 ps; and the global-route stage repairs setup to
38 ps, so that the route keeps the 45 ps kept for a metal ECO. Its L is signed off at that commit: its
release run gave SIGNOFF PASS, and every project check of the L passed in it. Its rectangle is not
signed off: the same run was stopped before the rectangle's unit benches, clock-slew check and power and
area reports had ended, and the recording run before it had failed a power and area case of the
rectangle, which 4aec1ee mends.

The record of the release is ``runs/release_5_1.rst``.

Release 5.0, the rectangular cell
=================================

Release 5.0 is commit 0a8430f; the commits after it change documents and the script of the README's
picture. It adds the rectangular cell ``implied_pricer_rect`` and keeps the L at
release 4.0, whose final DEF it builds again (md5 302f143d). ``make signoff SIGNOFF_FLAGS=--release`` in
a fresh clone of that commit, with an empty build folder, builds both cells and judges the L and then the
rectangle. It took 81 minutes and ended ``SIGNOFF PASS implied_pricer: 30 passed`` and ``SIGNOFF PASS
implied_pricer_rect: 30 passed`` (not applicable: frozen, antenna, rebuilt, levels), with the record
check passing 21 of 21 on each, the L's 28 and the rectangle's 4 planted faults caught and every goal
met. Every project check of both cells passed but the rectangle's RC correlation (worst path +5.68%
against 5%), so ``make`` ended with exit 2 and the rectangle is not signed off; the miss stands in
``signoff/pending``. The L is signed off at this commit as at release 4.0.

Its recording run, ``make signoff SIGNOFF_FLAGS=--record`` at 3a93e05 (whose flow the release commit
keeps) in a clone with an empty build folder, took 82 minutes and ended ``SIGNOFF PASS implied_pricer:
29 passed`` and ``SIGNOFF PASS implied_pricer_rect: 29 passed`` (not applicable: frozen, antenna,
rebuilt, levels, record), with the rectangle's four planted faults caught and every project check of
both cells passing but the rectangle's RC correlation (``make`` exit 2, ``failed: rc-correlation``). It
wrote the rectangle's rows of ``runs/signoff.csv``; the L's rows did not change.

The lock gained ``signoff/implied_pricer_rect.limits.toml`` with this release, so it holds nine files,
and a checkout of release 4.0 or earlier now lacks one of them and fails ``signoff lock``.

The record of the release is ``runs/release_5_0.rst``.

Release 4.0, the L block at 1 GHz
=================================

Release 4.0 is commit 7c97a5d; the commits after it change documents, the walker's unit bench and one
spare-cell case of CI only.
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, with an empty build folder,
ended ``SIGNOFF PASS implied_pricer: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with
the record check passing 21 of 21, the 28 planted faults caught, the seven goals met and every project
check of ``make signoff`` passing (make exit 0, 47 minutes from the empty folder; the same final DEF as the
recording run, md5 302f143d; ``runs/release_4_0.rst``). The core period, both power and area goals and every target of release 1.0
and of the releases since are met, and nothing stands in ``signoff/pending``. What remains weak is listed
under *Known weaknesses* in the README.

Its recording run, ``make signoff SIGNOFF_FLAGS=--record`` at 136ebf7 (whose flow, RTL and constraints
the release commit keeps; the RTL froze at b4f63cd), wrote ``runs/signoff.csv`` and ended ``SIGNOFF PASS
implied_pricer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``. Two of its
project checks failed on inputs that the new layout had made stale, the committed spare table and the
X-check case's patch; 7c97a5d mends both, and they passed on that run's build.

What changed since release 3.0 (specification, *Release 4.0, 1 GHz speed grade*, with the baseline in
``runs/speed_grade_baseline.rst`` and the attempts in ``runs/release_4_0.rst``):

- The core clock is 1.000 ns in ``design.json`` and both SDCs, and a goal holds the signed-off
  ``period_clk_core_ns`` to 1.000. The locked bench and limits are unchanged: the bench passes at the
  new period with the same figures, and the limits' 1.2412 ns are longest values. ``ID`` reads
  0x4950_0400; the reference model differs from release 3.0's in ``ID_VALUE`` alone.
- RTL, each change from the 1.000 ns timing of release 3.0's layout: ``imp_ready`` only chooses between
  holding and loading the output register (it was 487 ps deep against the 403 ps its budget leaves);
  ingest decodes the target bank into its input register and each bank takes the update from registers
  (761 endpoints, -102.4 ps); the update engine's next state is flat (-25.9 ps); the walker's step does
  less in each of its three stages, with minima in four bank groups, match flags from stage 2 and the
  zero test read from them (-133.7 ps). No cycle of latency is added, since the locked bench fails a
  latency over 22 cycles.
- Placement repairs the whole design to its margin, since the repair of a few cells changed none at the
  new period, and synthesis works at the layout's 5% late derate.
- Built, measured and not taken, because the whole-design repair closes their paths and the area bar
  binds: a re-pipelined price stage, a reworked trigger, the review's cover vectors and a copy of the
  step minimum for each bank.
- Three goals in ``signoff/implied_pricer.toml``: the core period at most 1.000 ns, standard-cell power
  at most 110% of release 3.0's energy per cycle at 1.000 GHz (13.244 mW) and standard-cell area at most
  105% of release 3.0's (14,586.8 um2), all from release 3.0's recording run.
- The specification's crossing and reset figures in core cycles are derived again at 1.000 ns, and the
  review of the release's plan is in ``doc/design_review.rst`` (DR-56 to DR-61).

Results of release 4.0
----------------------

Release 4.0's figures come from the recording run, ``make signoff SIGNOFF_FLAGS=--record`` at 136ebf7 in a
clone of its own that was built from an empty folder, which wrote the ``implied_pricer`` rows of
``runs/signoff.csv``; the release run at 7c97a5d built the same final DEF, and its record check found the
21 recorded figures again. Release 3.0's, in brackets where they differ, are from its
recording run at 963db7a (``runs/release_3_0.rst``). ``runs/release_4_0.rst`` has the whole
before-and-after table, with release 4.0's layout timed and powered at 1.2412 ns as well.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Core period
     - 1.000 ns at SS (the signed-off ``period_clk_core_ns``)
     - 1.000 ns (1.2412)
   * - Standard-cell power
     - at most 110% of release 3.0's energy per cycle at 1.000 GHz, on the locked workload (13.244 mW)
     - 11.647 mW, 87.9% of the bar (9.700 at 805.66 MHz); the block 69.90 mW at TT with the SRAMs'
       58.25 mW (62.70, 53.00)
   * - Standard-cell area
     - at most 105% of release 3.0's 13,892.2 um2 (14,586.8 um2)
     - 14,290.6 um2, 98.0% of the bar (13,892.2)
   * - Setup, func
     - 1.000 ns at SS, 5% OCV, 37 ps uncertainty; every corner; 45 ps kept at SS for a metal ECO
     - sign-off +73.9 ps at SS, +197.8 at TT, +240.4 at FF (+81.5, +247.1, +333.5 at 1.2412 ns); TNS 0 in
       every mode and corner
   * - Hold, func
     - 8 ps uncertainty, at SS and FF
     - sign-off +9.8 ps at FF, +18.4 ps at TT and +30.4 ps at SS (+9.7, +13.8, +23.1)
   * - Scan shift at 100 MHz
     - setup and hold met
     - sign-off setup +593 ps at SS (+931), hold +9.8 ps at FF (+9.7)
   * - Dropped flags
     - bit 3 set within 19 fabric cycles of a drop; bit 4 as *Second drop flag*
     - at most 7.65 fabric cycles in the drops run (``drop_flag_fabric_cycles``; 7.95); bit 4 checked on
       every ``STATUS`` read of the 12 runs
   * - Size
     - the built size (first estimate about 50,000 instances)
     - 99,061 routed instances (96,441), 4,237 of them tap and end-cap cells and 996 spare cells and input
       ties; the RTL synthesizes to 83,405 cells and ten SRAMs (82,358)
   * - Utilization
     - 52% over the L at the start, no quarter above about 60%
     - 51.3% at the start (50.8%); 53.5%, 53.9% and 56.1% placed in the west arm, elbow and east arm
       (53.4%, 50.3%, 55.6%)
   * - Global-route overflow, router violations, DRC, LVS
     - zero; no class of DRC error beyond a stock block's
     - zero, zero; sign-off drc (258 rules) and lvs pass
   * - SRAM clock lead
     - 40 to 60 ps at FF; reported at TT and SS
     - FF 45.5 to 53.8 ps (47.5 to 54.5) with no hold cell on a path into an SRAM
   * - Clock slew
     - at most 60 ps at clock pins at TT (sign-off); at every pin of the clock network at SS and TT
     - sign-off 32.2 ps at register clock pins (36.2); every pin of the clock network at most 53.1 ps at
       SS and 41.6 ps at TT (50.7, 38.2)
   * - Port register skew
     - at most 5% of the period, 50.0 ps (62.06)
     - 16.5 ps at SS on ``clk_core`` (16.1)
   * - Scan
     - 16 chains, 15 core and 1 fabric, balanced
     - core chains of 1,064 to 1,065 flops and a fabric chain of 453, spare flops included; the shift
       through all 16 passes (21,762 bits)
   * - Spare cells
     - about 1% of the standard cells, a group of each kind within about 25 um of every cell
     - 934 in 62 groups, every cell within 21.9 um of each kind on the routed layout
   * - Clock gates
     - gates in the RTL, behind the ``clock_gate`` wrapper
     - 89, in front of 13,115 of the 16,428 registers (79.8%)
   * - SLVT share
     - at most 35% of instances
     - 6.31% of placed instances (2.95%)
   * - IR drop
     - 2% static drop a rail
     - 1.11% on VDD, 1.34% on VSS (1.01%, 1.22%)
   * - RC correlation
     - within 5% in net capacitance and in delay on the 200 worst paths
     - capacitance +1.30%, mean delay +0.97%, worst path +2.79% (+0.12, +2.21, +4.89%)
   * - Stage margins
     - set from measured degradation, met at every stage, route at zero or better
     - losses: placement to tree 56.6 ps (margin 74), tree to global route 6.0 ps setup and 11.2 ps hold
       (22 and 12), global to detailed route a gain of 6.0 ps; every stage met
   * - Latency, throughput
     - 24 cycles; one level per 3 cycles a side; one update per 16 cycles
     - 22 cycles, 22.0 ns (27.3 ns); 3 cycles; 16 cycles (testbench in the sign-off command)
   * - Coverage, mutants, planted faults
     - 90% of lines and branches; 26 of 30 and 14 of 20 mutants caught
     - 99.77% of lines, 99.51% of branches; 29 of 30 and 19 of 20 caught (30 and 19); 28 of 28 planted
       faults caught

Known weaknesses of release 4.0
-------------------------------

Release 4.0's own:

- Setup at SS is +73.9 ps, against +81.5 in release 3.0 at its longer period. It is above the 45 ps that
  the plan keeps for a later metal ECO at either period.
- Placement now repairs the whole design, and much of the RTL's depth is closed by sizing rather than by
  pipelining: the price stage and the trigger keep release 3.0's logic and are the placement's and the
  route's worst paths. Their reworks were built and measured but not taken, because the area bar binds
  (``runs/release_4_0.rst``). The placement-to-tree loss grew to 56.6 ps, under the 74 ps margin.
- The design review's high finding (DR-56) is closed by the flow, not by the RTL that it proposed; its
  cover vector did not fit the floorplan check's 53% start utilization.
- A new mutant survives in the fixed draw: a term of the walker's new slot comparator
  (``equal_0[2*n + 1] & greater_0[2*n]`` stuck at 0), and the control draw's survivor is now the leg
  slot's ``stop`` in its next-request term. Neither is equivalent: the first gives a wrong minimum when two slots'
  quantities differ in bit 0 alone, the second leaves a wasted bank read after a cancel. The walker's
  unit bench has directed cases that catch both (each seen to fail with the mutant applied to a copy of
  the RTL), but the sign-off's mutant check runs the locked bench alone, so both stay survivors there.
- Hold is mended by 799 hold cells (771); mending it by sizing and clock arrival was judged in release
  3.0's plan and not tried, and the hold slack at FF is 9.8 ps.
- SLVT rose from 2.95% to 6.31% of instances, placed by the repair stages on failing paths.
- The start utilization is 51.3% against the outline's 52%, and the floorplan check fails above 53%: a
  later change that adds about 560 um2 of cells no longer fits the fixed outline.
- The unit bench of the fabric cannot show the core handshake's derived bound of 7 cycles at 1.000 ns,
  since simulation has no path delay (DR-61).
- The power goal is measured on the locked workload run as a whole; no other workload or window was
  judged. Power and the drop at the SRAM pins rest on the SRAM's abstract and single typical view, so
  they are estimates.
- A metal change to a gated register's load condition goes through its gate's enable net by spare gates,
  as the plan describes; no such change has been tried on this layout.

Carried from earlier releases:

- Registers that the workload loads with an unchanged value in most cycles still clock in every cycle in
  ``ahb_regs``, ingest and the walkers; release 3.0's plan gives the figures and why they were left.
- The spare flops clock in every cycle and lengthen the scan by 66 bits.
- Draws of the mutants with other seeds leave survivors, as release 3.0 lists: all but one equivalent,
  the open one in a comparator of the offer walker's minimum, which no run reaches.
- SRAM input hold is not repaired by the flow: it rests on the SRAM clock lead, which the tree and
  global-route stages trim on the kit's extraction rules, and on sign-off's hold check.
- The bench holds the 19-cycle bound from the drop's own cycle for every drop in ingest, and for level
  drops in a bank whose queue no hold for a protected strategy can have delayed; level drops in a bank
  whose covered ladders take a stream of updates are held to it only from 2.5 us after the take. Drops
  in ingest and several banks in one cycle are reached only by the unit bench ``drop_crossing_tb``, and
  simulation has no metastability. The bench's idle-crossing rule waits 100 ns after a reset, where a
  queued notice can still be in flight up to about 116 ns after a fabric reset ends; it never showed in
  simulation, and the bench is locked.
- The chip's joint to the M9 supply straps has not been tried in a chip flow (``doc/integration.rst``).

Closed by release 4.0: the RC correlation's worst path, +4.89% in release 3.0, is +2.79%.

Earlier releases
================

Each earlier release builds and signs off from its own commit, in a checkout of its own:

- Release 3.0 is commit 7390cb7 (``runs/release_3_0.rst``), at 805.66 MHz.
- Release 2.1 is commit 31fa3d1 (``runs/eco_release_2_1.rst``), a metal-only ECO on release 2.0's routed
  database that added ``STATUS.dropped_again``.
- Release 2.0 is commit c2417d8 (``runs/release_2_0.rst``).
- Release 1.1 is commit db19db4 (``runs/eco_release_1_1.rst``), an ECO on release 1.0's routed database
  that added ``STATUS.dropped``.
- Release 1.0 is commit 3aa86e2 (``runs/release_1_0.rst``).

.. code-block:: text

   git clone <this repository> release-3.0 && cd release-3.0 && git checkout 7390cb7
   make signoff                # builds and signs off release 3.0

   git clone <this repository> release-2.1 && cd release-2.1 && git checkout 31fa3d1
   make signoff                # builds release 2.0's database, the ECO, and signs off release 2.1
   make signoff-2.0            # in the same checkout, signs off release 2.0's database

   git clone <this repository> release-2.0 && cd release-2.0 && git checkout c2417d8
   make signoff                # builds and signs off release 2.0

   git clone <this repository> release-1.1 && cd release-1.1 && git checkout db19db4
   make signoff                # builds release 1.0's database, the ECO, and signs off release 1.1
   make signoff-1.0            # in the same checkout, signs off release 1.0's database

   git clone <this repository> release-1.0 && cd release-1.0 && git checkout 3aa86e2
   make signoff                # builds and signs off release 1.0

A checkout of release 2.1 or earlier now fails the sign-off's lock check alone, so its ``make signoff``
ends in SIGNOFF FAIL; release 3.0's passes it, since the lock holds the bench that release 3.0 keeps.
The lock holds release 2.1's bench, which this release keeps in ``tb/``. At 31fa3d1 that bench was a patch
in ``eco/`` that make applied to a copy, and ``tb/`` still held release 2.0's, so ``signoff lock`` there
reports ``2 of 8 locked files are missing or changed: tb/bench_plan.sv, tb/implied_pricer_tb.sv`` and
``LOCK FAIL``, as it does at c2417d8. At db19db4 and 3aa86e2 it reports 5 of 8 (``tb/ahb_checker.sv``,
``tb/bench_plan.sv``, ``tb/implied_pricer_tb.sv`` and the two tie cell models, which came with release
2.0). The lock compares only the locked files, and every other check reads the checkout's own sources.

The base-layer ECO flow of release 1.1 (``flow/eco.mk``, ``make eco``) stays, for a change that needs new
cells. It starts from this release's routed database and the patches in ``eco/``, and its checks and views
(``make eco-checks``, ``make eco-views``) read the ECO'd database that it copies to ``build/eco/final``.
``eco/`` holds no patch, so ``make eco-src`` stops. Release 2.1's metal-only flow is not in this checkout:
it builds from 31fa3d1.
