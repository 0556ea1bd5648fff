=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below comes with a
concrete failing case, and every one was found to stand. The plan carries each
fix, and no requirement was eased. The cycle-level refinement that followed
was reviewed in the same way (DR-12 to DR-15). DR-16 to DR-18 are our own,
found while writing the specification, and DR-19 to DR-22 came from the
first full pass through layout and sign-off.

Severity is high for wrong or lost output or a missed target, and medium for
a target at risk or a large cost.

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
