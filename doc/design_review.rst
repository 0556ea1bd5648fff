=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below comes with a
concrete failing case, and every one was found to stand. The plan carries each
fix, and no requirement was eased. The cycle-level refinement that followed
was reviewed in the same way (DR-12 to DR-15). DR-16 to DR-18 are our own,
found while writing the specification, and DR-19 to DR-22 came from the
first full pass through layout and sign-off. The plan for release 1.1, the
dropped flag, was reviewed in the same way before its bench and its ECO were
written, by a reviewer who had no part in the change and read only the
requirements and the plan for it (DR-23 to DR-29). Each finding was checked
against the plan and stands; the fixes are all in the specifications, and
the RTL needed none.
The plan for release 2.0's spare cells and metal revision, and for the fold
of release 1.1 into the sources, was reviewed the same way before the
layout work (DR-30 to DR-35). Release 2.1, the second drop flag as a
metal-only ECO, was reviewed while its first ECO runs were made, by a
reviewer with no part in it who read the requirements, the interface
specification and the plan of the change and its ECO, with the first runs'
reports (DR-36 to DR-41); their tests are release 2.1's and stay in its
commit, 31fa3d1, since its metal-ECO flow left the tree with release 3.0.
No finding was high. The reviewer's own bench of
the crossing with the flag equations, an exhaustive check of the patch cells
against the equation, and a DEF comparison found the logic and the rerouted
nets sound.
Release 3.0's power and area recovery plan was reviewed the same way, by a
reviewer with no part in it who read the requirements, the specification
and the recovery plan and worked cases on the baseline layout and on a first
trial layout with clock gating inferred in synthesis (DR-42 to DR-55). Three
findings were high: the area bar's arithmetic, the start utilization in a
fixed outline, and the inferred gates outside the wrapper, which the release
then dropped for gates in the RTL.

Release 4.0's plan for the 1 GHz grade was reviewed the same way, before the
first layout with its measures, by a reviewer with no part in it who read the
requirements, the specification, the plan of the release, its baseline record,
the constraints, the locked limits and the bench's parameters, and timed
release 3.0's routed layout and one placed unit trial at 1.000 ns (DR-56 to
DR-61). One finding was high: the trigger's done test shares its start and end
with the busy test and cannot leave its cycle without a 23rd cycle of latency.

The plan of release 5.0's rectangular derivative was reviewed the same way
by a reviewer with no part in it, who read the requirements, the L's
floorplan section and the derivative's section, and worked its sizes, rows,
pins and distances (DR-62 to DR-69). The review ran after the trial
placement that sized the outline and while the first route ran; its fixes
went into the plan before the runs that count. No finding was high.

Severity is high for wrong or lost output or a missed target, medium for a
target at risk or a large cost, and low for a statement that is wrong or
unclear but does no harm.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A new at level 0 of contract 2 starts a shift. A strategy on contracts
       2 to 5 is taken in that cycle, reads levels 0 and 1 before the move and
       level 2 after it, and publishes one level twice
     - high
     - the ladder is busy from the cycle before the first write to the last,
       and the trigger skips and the walker cancels any strategy with a leg on it
     - bench run shifts, with this case; planted fault ``dr01_walk_not_cancelled_on_busy_leg``
   * - DR-2
     - ``imp_ready`` low for 12 cycles fills a two-entry buffer while two
       steps are still in the price pipeline. Both are lost, one with ``last``
     - high
     - credits: a step starts only with a buffer entry reserved, six entries
       a side
     - bench run backpressure; planted fault ``dr02_step_without_credit``
   * - DR-3
     - A 4-leg pack with one leg emptied every step: fetch, read and capture
       before the next step starts give 5 cycles a level, 7 when the other
       walker wants the same bank
     - high
     - fixed three-cycle port rotation per bank, steps aligned to the
       walker's own cycle, a fetched level needed only by the next stage 3
     - bench run throughput, ``level_interval_cycles``; planted fault ``dr03_step_waits_for_next_level``
   * - DR-4
     - A new best bid makes the engine read 15 and write 16 words before the
       strategy is dirty, about 50 cycles to the first record
     - high
     - circular ladders with a head pointer, so a level-0 new or delete is one
       write and a head step, and other shifts move the shorter side
     - bench run latency, ``top_latency_cycles``; planted fault ``dr04_new_moves_levels_below``
   * - DR-5
     - With 12 bank-bound slots a 12-leg bundle on contracts 5 to 16 cannot be
       loaded
     - medium
     - build 20 slots. With fewer, the walker would first get a read multiplexer for its
       upper slots first
     - first synthesis at 20 slots, cell count recorded
   * - DR-6
     - Offer legs 100, 100, 100, 101 with tick 4 give 100 instead of 104,
       and four legs at 0xFFFF_FFF0 with tick 128 wrap past 2^32
     - high
     - offers divide the sum plus ``n * tick - 1``, then truncate, with a defined
       overflow record
     - unit bench of the price stage, bench run prices; planted fault ``dr06_offer_rounds_down``
   * - DR-7
     - Software writes definitions 0 and 1 with the core in reset. The
       second write waits for the whole reset and the bus deadlocks
     - high
     - four-phase handshake. The fabric abandons a copy and completes writes
       while the core is in reset, and copies all 24 after it
     - bench runs resets and ahb; planted fault ``dr07_write_waits_for_core``
   * - DR-8
     - At 52% over the L the arms start near 60% and grow past 65% after
       repair. Five SRAMs across an arm leave 4.8 um channels for 137 nets
     - medium
     - utilization over the L, no quarter above about 60%, mirrored SRAM
       pairs on channels of at least 8 um holding only wrapper registers
     - per-quarter utilization at placement, zero global-route overflow
   * - DR-9
     - A write with ``leg_count = 21`` completes OKAY, because the ready is
       already high when the data arrives and a combinational check needs
       2,687 ps of a 2,500 ps period
     - medium
     - every definition write takes one wait state, then OKAY or ERROR
     - bench run ahb, with out-of-range writes; planted fault ``dr09_write_without_wait_state``
   * - DR-10
     - SRAM hold of 63 ps against 34 to 47 ps of flop clock-to-output at FF
       leaves all 730 SRAM inputs short, and the kit bars its hold buffers
     - medium
     - each SRAM clocked 40 to 60 ps early at FF by a skew target (DR-19)
     - FF hold after the clock tree, count of buffers at SRAM pins
   * - DR-11
     - The kit's don't-use list holds the scan flops and clock gates, and the
       set-up may only tighten it
     - high
     - they stay barred from the optimizer and are placed only by the scan
       stage and the ``clock_gate`` wrapper
     - the set-up's own check, seen to fail on a loosened list
   * - DR-12
     - Sustained updates keep one of a 20-leg bundle's legs busy most of the
       time, so its walks are always skipped or cancelled
     - medium
     - a skipped or cancelled strategy is protected: updates to its ladders
       wait until it has been walked to its end
     - bench run starvation; planted fault ``dr12_updates_not_held``
   * - DR-13
     - A fabric reset clears the request and the payload on one edge while
       the core is capturing, and the core loads a corrupt definition
     - high
     - the payload register is not reset and is reloaded only while the
       synchronized acknowledge is low, and the minimum fabric reset outlasts any
       pending capture
     - bench run resets, in each cycle of a transfer; planted fault ``dr13_payload_reset_by_fabric`` (caught by tb_fabric only)
   * - DR-14
     - Reset assertion reaches synchronous-reset flops at different edges,
       and an output record that was already taken is corrupted
     - high
     - two ordinary flops after each synchronizer, and only their output is
       distributed. Their cycles count in the minimum reset length
     - bench run resets in mid-traffic; planted fault ``dr14_reset_without_distribution`` (caught by the crossing check)
   * - DR-15
     - A walk starts during the post-reset clear and publishes ladder
       contents from before the reset
     - high
     - all 80 ladders count as busy until every bank has finished its clear
     - bench run resets, with walks pending; planted fault ``dr15_walk_during_clear`` (caught by trigger_tb only)
   * - DR-16
     - The latency budget of 20 cycles leaves out the busy cycle before the
       first write, the ``upd_done`` cycle and the wait for the walker's own
       port cycle, and the price stage took a fifth register stage after
       trial synthesis. A level-0 change on a bundle with two legs in one
       bank takes 22 cycles
     - medium
     - none, because 22 meets the target of 24. The trigger counts
       ``upd_done`` in its own cycle to win one cycle back, and at most one
       more stage fits on this path
     - bench run latency, ``top_latency_cycles``; planted fault ``dr16_done_update_not_counted``
   * - DR-17
     - A core reset shorter than the fabric's synchronizer can miss is not
       seen by the fabric. The shadow stays all disabled and nothing is
       copied again
     - high
     - a specified minimum core reset of 160 core cycles, far above the
       6 cycles that the fabric needs to see it
     - bench run resets at the minimum length; planted fault ``dr17_core_reset_unseen``
   * - DR-18
     - A protected strategy holds the head of a bank's queue. When that queue
       fills, ``upd_ready`` falls for every bank for up to one walk
     - medium
     - none, because the hold ends with the walk or an output stall. The
       sustained figure is measured
     - bench run workload, ``update_interval_cycles``; planted fault ``dr18_hold_kept_after_walk``
   * - DR-19
     - The second route's SRAM clock leads are 36.7 to 55.5 ps at FF and 52.0
       to 78.7 ps at SS. A lead scales with gate delay, 1.26 to 1.71 times
       from FF to SS, so a lead of 40 ps at FF becomes 50 to 68 ps at SS
     - medium
     - the 40 to 60 ps window applies at FF, where SRAM hold binds. At TT
       and SS the lead is reported, and setup at the SRAM inputs is judged by
       sign-off
     - the FF window check of ``scripts/clock_report.tcl`` in
       ``make signoff``, and its failing case
   * - DR-20
     - One of the second route's 200 worst setup paths is 5.44% slower with
       the global-route estimate than extracted. The excess sits on long,
       heavily loaded nets, where the estimate's via resistance dominates (a
       repair inverter with 62 loads and 137 ps of estimated slew at SS)
     - medium
     - fanout, slew and wire-length limits on signal nets in every repair
       stage (120 ps, 48 loads, 80 um). The set-up's R and C stay at or above
       the kit's
     - ``make rc-correlation``
   * - DR-21
     - The stage margins were set from the first route and no script held a
       run to them. The second route lost 40.6 ps of hold from the clock tree
       to global route against a 12 ps margin, and no check failed
     - medium
     - the schedule derived again from the measured losses, kept in one
       file that the stages and a check read
     - ``make stage-margins``, with cases that must fail
   * - DR-22
     - Hold falls from +12.0 ps after the tree's repair to -28.6 ps at the
       first global route of the second route. Legalization had pulled the
       ten SRAM tap buffers into their channels, which hung long tap wires
       on the root's nets and slowed the tree by 36 ps after the taps and the
       port budgets were chosen
     - medium
     - tap buffers kept beside their taps, and the constraints read once
       parasitics exist at each stage
     - hold loss from the tree to global route in ``make stage-margins``
   * - DR-23
     - A drop sets the flag and ``seen`` at 7.0 ns, and a fabric reset reaches
       the fabric's registers at 9.5 ns and clears both. The core still sees
       the one-cycle ``seen`` and lowers its notice, so after the reset the
       flag reads 0, while the ladder that the drop left stays. One fabric
       cycle earlier, the same drop is reported again after the reset
     - medium
     - the fabric reset clears the flag, as asked. The interface
       specification now says that after a fabric reset the flag tells
       nothing of earlier drops, and software treats every ladder as
       unverified (rebuild, or also reset the core)
     - bench run drops, the flag at 0 in the first read after each fabric
       reset; the rule for software in the integration notes
   * - DR-24
     - The reset tests are placed only in each cycle of a definition
       transfer. No run resets either domain in each cycle of the notice
       handshake (about 18 core cycles, longer with ``pending`` set) or checks
       the outcomes of *Resets at the ports* for it
     - medium
     - each reset alone and both together, at the minimum, in every core
       cycle of a notice handshake, with and without a drop waiting, with
       the flag checked against *Resets at the ports*
     - bench run drops; unit bench ``drop_crossing_tb``, resets at random
       points of the handshake
   * - DR-25
     - The bound, "no drop is lost" and "never set without a drop" are stated
       without the resets. A fabric reset held from -10 to 240 ns over a drop
       at 0 gives a read of 0 at 250 ns and a set with no drop before it. A
       core reset at 14.0 ns clears a drop waiting in ``pending`` behind a
       notice that the fabric saw at 11.24 ns, which the list of lost drops
       left out (up to 37 core cycles, not "the last few")
     - low
     - each statement holds outside a reset of either domain, and the core
       reset's row names drops behind a seen notice, up to 37 core cycles
       before e_(a+2)
     - bench run drops and ``drop_crossing_tb`` check the bound and the
       no-set rule only outside resets
   * - DR-26
     - Software reads the flag set by drop A, drop B sets it again while
       software rebuilds, and the clear written after the rebuild erases B.
       No order was given
     - low
     - software clears first and rebuilds after it, stated in the interface
       specification and the integration notes
     - none; a rule for software
   * - DR-27
     - "The fourth edge where the first stage resolves late" leaves out path
       delay: a notice that reaches the first stage 0.8 ns after its rise,
       past a fabric edge 0.3 ns after it, is set at the fourth edge with no
       metastability
     - low
     - the fourth edge is given for a notice that reaches the first stage
       too late for the first edge, by path delay or late resolution
     - none; the bound already covers it
   * - DR-28
     - The claim that two core edges sample a one-cycle ``seen`` leaves 17.6
       ps of margin on a 2.5 ns pulse, and the limit given for slower cores
       (T_c < T_f / 2) was wrong: one clean edge is all that is needed
     - low
     - the rule is stated as one core edge inside the pulse clear of the
       sampling window
     - none; a miss only reports a drop again
   * - DR-29
     - The worst case was worded as a drop in the cycle after a notice was
       raised, which waits 44.89 ns. The worst is a drop in the cycle that
       ends as the notice rises, 46.14 ns, which the table's figure gives
     - low
     - the wording follows the table
     - ``drop_crossing_tb``, the measured worst against ``9T_f + 6T_c``
   * - DR-30
     - The RTL's ``dont_touch`` ends at synthesis. In the layout, repair
       replaces the eight loaded revision ties with ties of its own and
       deletes the eight unread ones, so the first metal-only release has
       nothing to turn, and the ID still reads right
     - high
     - the revision cells and their nets get ``dont_touch`` as soon as the
       netlist is read, and the stage stops unless it finds all 16
     - floorplan and scan check: 16 revision cells in 8 abutted pairs, the
       loaded cell of each as ``VALUE`` gives, with a case that must fail
   * - DR-31
     - Turning bit 0 (0x4950_0201) is one short jumper, but the next
       equivalence run fails at ``ahb_hrdata[0]`` against the unchanged RTL,
       the benches fail on the ID, and nothing shows that the change was
       metal-only
     - medium
     - the plan names the metal-only release's patches (``VALUE``, the
       model's and ``tb_fabric``'s ID), its equivalence run against the
       patched RTL and a frozen table that allows no cell added, moved or
       resized; the interface gives the field split
     - release 2.1's sign-off (``signoff/implied_pricer_2_1.toml``): the
       patches in ``eco/``, ``equiv`` and ``rtl`` on the patched sources, and
       a frozen table with no cell added, removed, moved or resized
   * - DR-32
     - A spare flop used for a gated register with a reset needs a hold mux,
       a reset term and the enable and reset nets, and under its spare name
       the equivalence run cannot pair it with the RTL's register
     - medium
     - the plan gives the recipe. The ECO script was to rename the used spare
       to the register's RTL name; release 2.1 showed that the sign-off pairs
       it by behaviour, so it keeps its name (DR-37)
     - release 2.1's ``equiv`` and ``rtl`` checks with the spare's own name
   * - DR-33
     - Grid groups that fall on the SRAM rows move out of them, and cells in
       the pin channels are then 25.1 to 28.3 um from the nearest group
     - medium
     - a group in each of the six channels, inside the channel's region; the
       distance is measured on the placed cells. On the built layout the
       channel cells were 13.8 to 19.4 um from a group without their own
       (the moved grid groups and the bank groups stand near them), and 11.3
       to 11.9 um with it
     - floorplan and scan check: the largest distance from a standard cell to
       each kind, at most 25 um, and a group in every channel, with cases of
       a removed grid group and of removed channel groups that must fail
   * - DR-34
     - The plan's counts did not add up (56 groups, 899 cells, 59 flops, 13
       places of release 1.1's flops), and its power cost compared two whole
       layouts
     - low
     - counts taken from the built layout; the spares' own power is reported
     - the flow's spare report; the release record
   * - DR-35
     - The bench plan still expected ID 0x4950_0101, the freeze commit was
       named as the last change to ``rtl/``, release 1.1's ID read as a metal
       revision of 1.0, and *Mutants* described release 1.1's patched RTL
     - low
     - wording fixed; the field split holds from release 2.0 on
     - bench run ahb on the new ID; a mutant draw on release 2.0's RTL
   * - DR-36
     - The patch file (9 cells, 21 nets), the plan (10 cells, 22 nets) and
       the sign-off configuration (nine cells, at most 21 nets) described two
       netlists, and the first reports quoted were of the 10-cell one. With
       the plan's patch the ``nets_rerouted`` goal fails, 22 against 21
     - medium
     - one patch, the 9-cell one: plan, configuration and record give its
       cells, its 21 nets and its figures
     - ``make eco-metal`` and the sign-off's ``frozen`` and ``goals`` in the
       release run
   * - DR-37
     - The plan said eqcheck could not pair a flop stored as the complement.
       The runs show that no form of the netlist reaches a verdict in our
       eqcheck job (exit 2), under the spare's name or the register's, and
       ``eco-equiv-routed`` was dropped from ``make signoff`` without a word.
       DR-32's rename was dropped too
     - low
     - the plan and the record say that our proof of the routed netlist ends
       without a verdict and is not run, that the sign-off's ``equiv`` and
       ``rtl`` are the proof, and why no rename is made
     - the sign-off's ``equiv`` and ``rtl`` in the release run
   * - DR-38
     - The ECO report had no case that makes it fail, and its test of other
       nets' wires can fail only if the edit or the splice goes wrong
     - medium
     - cases that move a held clock wire, move a filler and give the checker
       a marker, each of which the report must fail; cases of a faulty patch
       for the edit
     - ``make eco-metal-report-cases``, ``make eco-spares-cases``
   * - DR-39
     - The queries check cell names, not which pin of an AND-OR term carries
       the signal (AO332 C1 and C2, AO32 A1 and A3 are alike), and two patch
       cells on one output, or a misspelt net, pass the edit
     - low
     - each query checks the other input of its term, the read value's pin
       is held apart from the update condition, and every patch net must
       have one driver and a load
     - ``make eco-spares-cases``: a cell that is no spare kind, two drivers,
       a misspelt net
   * - DR-40
     - The plan said that spares stand outside every compare point and that
       turning a bit is a 0.3 um jumper on M1 and M2; DR-31 and DR-32 still
       said "not run"; the configuration said ID and STATUS are read only
     - low
     - reworded for release 2.1: the used spares reach ``ahb_hrdata[4]``, the
       turned bit's net is routed again up to M5, and the review states follow
     - none; wording
   * - DR-41
     - The interface specification still read bits 31:4 of ``STATUS`` as 0,
       bit 3 as the only bit a write clears, and the ID of release 2.0
     - low
     - the bit 4 field, its write and its reset rows, the requests that meet
       at a clear's edge and the ID of release 2.1
     - bench runs drops, random and resets on the patched sources
   * - DR-42
     - Release 3.0's area bar took the SRAMs' area off ``cell_area_um2``,
       which never held them (``utilisation_pct`` is that area with the taps
       and the SRAMs over the core): the bar read 10,592 um2 against a
       standard-cell area of 14,761 um2; the baseline's area was stated
       the same way
     - high
     - the bar is ``cell_area_um2`` at most 95% of release 2.1's, 14,023.085
       um2, stricter than the request's wording; power is a goal on the
       formula ``power_mw - macro_power_mw``, which sign-off's goals accept
     - ``goals`` in the release run
   * - DR-43
     - Fewer cells in the outline fixed at RTL freeze start placement below
       52% (47.9% in the inferred-gating trial), and the floorplan check
       failed on it
     - high
     - the outline stays, as the release asks; the check reports the start
       utilization against 52% and fails only above 53%, where the outline
       would be too small
     - ``make layout-check`` and ``make route-check`` on the release layout;
       the crowded-quarter case still fails the check
   * - DR-44
     - Clock gating inferred in synthesis put 475 kit gates outside any
       ``clock_gate`` wrapper and freed a gate from the kit's don't-use list;
       the tree stage then sized two wrapper gates to ICGx2, also barred
     - high
     - inference is not used; the 36 new gates are ``clock_gate`` instances in
       the RTL, the kit's list stays whole, and the tree stage buffers a
       gate's net instead of sizing the gate
     - the set-up's don't-use check (DR-11); sign-off's ``equiv`` and ``rtl``
       in the release run
   * - DR-45
     - The trial's scan stage moved every gate's test enable to ``scan_en``
       before checking that none was tied, so its check could not fail
     - medium
     - no rewiring: the wrapper ties the test enable to ``scan_en`` in the RTL
     - scan flush on the release layout; case ``chain_7_gate_test_enable_tied_low``
       fails it (``make scan-flush-gate-case``)
   * - DR-46
     - Spare reach failed in the trial: a fabric register 27.7 um from the
       nearest fabric spare flop, over 25 um
     - medium
     - the reach of each spare kind is checked on every release layout by
       the floorplan check, after placement and on the routed design
     - ``make layout-check`` and ``make route-check`` on the release layout
   * - DR-47
     - Sign-off's equiv, rtl, crossings, gatesim and structure had not run on a
       gated netlist
     - medium
     - the gates are RTL wrappers, as the 53 before; the whole release run
       judges them
     - the release run
   * - DR-48
     - The tree puts a large buffer behind most gates and stacks gates in
       series, adding clock buffers, latency and hold cells (trial: 1,172
       clock buffers and 1,219 hold cells against 812 and 612)
     - medium
     - no gate sits behind another in the new groups (the leg masks and
       record entries are on the free tree); the release record gives
       clock buffers, latency, skew and hold cells against the baseline
     - ``runs/release_3_0.rst``, the cells-by-cause report
   * - DR-49
     - In the trial ``imp_ready`` and ``upd_valid`` ended at clock gates, whose
       early clock then sets the port budget
     - low
     - no port reaches a new gate's enable: the trigger's come from its
       pending definition registers, the arbiter's from its push and write
       pointer
     - sign-off's port budgets (``sdc``, ``slack``) in the release run
   * - DR-50
     - "IR drop can only fall" did not follow: the hottest 10 um tile drew 11%
       more in the trial, and drop was not run
     - low
     - the claim is dropped; drop per rail is measured
     - ``ir`` in the release run
   * - DR-51
     - "Setup slack of the same order as release 2.1" is no bar, and a metal
       change to a gated register's load condition was not planned
     - medium
     - routed setup at SS of at least 45 ps; the plan says how a metal change
       reaches a gate's enable through spare gates
     - the release run's ``setup_slack_func_SS_ns``; no ECO dry run was made
   * - DR-52
     - Sizing down every buffer and inverter of x4 or more with 300 ps of
       routed slack took hold at FF from 10.0 to 5.7 ps and put 75 pins over
       the kit's 320 ps slew; the net-limit measure was judged on the
       ungated design only
     - medium
     - downsizing is not taken; the 160 ps slew bound is judged again by RC
       correlation on the release layout
     - ``make rc-correlation`` on the release layout
   * - DR-53
     - The channel-region rule did not say where the gates of channel
       registers go
     - medium
     - the new gates sit in the trigger and the output arbiter, outside the
       channels; the bank gates are as before and outside the channels
     - ``make route-check`` on the release layout, with its three cases
   * - DR-54
     - The plan did not show that the workload exercises what the saving
       claims
     - low
     - the trial's activity: the largest savings come from walks and record
       pushes, not idle phases; power over the busy windows alone was not
       measured
     - none; the workload is the locked bench's whole run
   * - DR-55
     - A placeholder and stale text in the plan: 53 gates, gates only
       through the wrapper while the trial inferred them, larger gates
       proposed
     - low
     - the plan is brought to the adopted measures
     - none; wording
   * - DR-56
     - The bank's ``job_row`` starts both the busy and the done test, which end
       at the trigger's offer and protection registers. Taking the busy test
       out of the round-robin leaves the done path, which must keep its cycle
       (``dr16_done_update_not_counted`` is the 23-cycle version): on release
       3.0's layout at 1.000 ns ``upd_done`` alone reaches ``offer_strategy``
       at -96.6 ps and ``job_row`` at -161.2 ps
     - high
     - the expected gain is withdrawn; the registered cover vector reached
       +120.4 ps in a trial but took the start utilization to 53.1%, and a
       one-hot row register in the trigger reached +80.0 ps for 41 um2, so
       the trigger keeps release 3.0's logic and placement repairs the whole
       design to its margin, which these paths then meet (+135.9 ps in the
       first placement with that repair and release 3.0's trigger)
     - bench run latency (22 cycles) with the dr16 fault failing it, and
       ``make stage-margins`` on the release layout
   * - DR-57
     - Sharing the minimum tree's levels between stages 1 and 2 only moves
       slack: the offer walker's two stages were 192.6 ps short together, and
       stage 1's price partial sum (-106.8 ps) had no measure
     - medium
     - less logic in both stages: stage 1 finds the minimum of four bank
       groups with a flag for each slot that holds it, stage 2 compares four
       group minima and flags the slots that hold the step's minimum, and
       stage 3 reads its zero test from that flag; the partial price sum is
       a prefix adder written out
     - the placement's walker paths by stage; bench runs throughput and
       workload, every record against the model, ties included
   * - DR-58
     - The expected gains left every class below the 74 ps placement margin,
       and three classes (bank partials -106.8, port requests -72.1, one
       trigger path -35.2 ps) had no measure
     - medium
     - each measure aims at the margin at placement; the walker's port
       requests are written at the load from its own decode and the
       partials as in DR-57; the RTL fell short, so placement repairs the
       whole design to its margin
     - ``make stage-margins`` on the release layout
   * - DR-59
     - A prepared output register behind the arbiter's gates puts
       ``imp_ready`` on a gate's enable (against DR-49); loaded from the
       buffer it adds a 23rd cycle
     - medium
     - no register is added: the next record and its side come from
       registers already there, and ``imp_ready`` only chooses between
       holding and loading the output register, through one OR and its
       buffer tree; buffer depth and credits stay 6
     - bench runs latency, backpressure and the alternation check; sign-off
       ``slack`` on the ``imp_ready`` paths
   * - DR-60
     - The SRAM lead was said to cost no share of the period; it comes off
       the paths into the SRAM pins (52 to 79 ps at SS), which had +135.3 ps
       at 1.000 ns, not the read side's 650 ps
     - low
     - the risk is stated for the input side, and the release record gives
       the worst SRAM input slack at SS
     - sign-off ``slack`` at SS on the release layout; the clock report's
       leads
   * - DR-61
     - Figures in core cycles were derived at 1.2412 ns: the shared-notice
       window is 31 core cycles at 1.000 ns, not 27, drops lost to a core
       reset go back 43 cycles, not 37, and the core handshake needs 7
       cycles, not 6; targets, constraints and the interface still gave
       805.66 MHz
     - low
     - derived again at T_c = D = 1.000 ns in the specification and the
       interface, with the 805.66 MHz figures beside them; the 160-cycle core
       reset still covers 152
     - ``drop_crossing_tb`` at 1.000 ns and the bench at 1.000 ns; the unit
       bench of the fabric cannot show the 7-cycle bound, since simulation
       has no path delay
   * - DR-62
     - The rectangle's SRAM row was given as 123.55 um long from x = 96.77
       um; five 16.72 um SRAMs and three 13.824 um channels make 125.07 um,
       so the row would overrun the core's east edge by 1.5 um, or the
       channels would be 13.32 um
     - medium
     - the plan gives the snapped row in die coordinates: 96.768 to 222.352
       um, 0.128 um inside the core's east edge, with 13.824 um channels
       (13.952 um between pin edges); the flow snaps each SRAM from the east
     - the floorplan report; the floorplan check's rows, orientations and
       8 um channel rules with their rectangle cases
   * - DR-63
     - All ten SRAMs, the engines, the ingest and the slots lie east of the
       rows' start: 18,371 um2 of core against the L arms' 21,820 um2, so at
       the L arms' fill the east quarters would reach 61 to 71%
     - medium
     - the slots and engines of the west-most banks are not bounded and
       spread west; if a quarter is above about 60% once placed the rows
       move west. The first placement gave north-west 53.7%, south-west
       51.9%, south-east 58.5% and north-east 57.5%, so the rows stay
     - ``make CELL=implied_pricer_rect layout`` (utilization report and
       floorplan check), the quarter case ``north_west_crowded``
   * - DR-64
     - The outline is derived after the RTL's freeze and is not a locked
       figure, so a later change could move it unseen
     - medium
     - the locked limits bound the die to 34,590.8 um2; the outline is
       frozen in the derivative's settings before the first route (core
       146.88 um high), and the floorplan check holds the rectangle, its
       1.5 : 1 ratio, its grids, the pin sides and the rows
     - the floorplan check's rectangle cases in CI; the planted fault
       ``rect_outline_grown`` against the LEF check; the sign-off goal
       ``die_area_um2``
   * - DR-65
     - The core tree's reach was given as about 220 um; from the clock pin
       at mid height on the west edge to bank 4's pin edge it is about 257
       um Manhattan (about 304 um on the L)
     - low
     - the figures are corrected; the SRAM clock lead is built by the same
       tree script and measured
     - ``make clock-lead`` and the clock report on the derivative's layout
   * - DR-66
     - A slot was said to sit at most about 50 um from its bank's pins; across
       the 103.68 um band and along the bank's slice it can be 75 to 90 um
     - low
     - the figure is corrected; it is about the L's 85 um
     - sign-off ``slack`` on the derivative's layout
   * - DR-67
     - The channels were said to hold only wrapper cells and input
       registers, while a spare group is placed in each channel
     - low
     - each channel's spare group is a member of its exclusive region, as on
       the L, and the plan says so
     - the floorplan check's channel membership rule
   * - DR-68
     - The L's section says the quarters are measured at the start of
       placement; the flow measures the outline at the start and the
       quarters once placed
     - low
     - the L's text is corrected; both cells use the same measure
     - the utilization reports of both cells
   * - DR-69
     - The diagram put the rows' start at W/3 (73.4 um) against 96.8 um in
       the text, and left out ``def_crossing``
     - low
     - the diagram is corrected
     - none; wording
