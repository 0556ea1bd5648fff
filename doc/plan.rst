=============================
Implied pricer specification
=============================

The design
==========

The implied pricer turns the outright order books of 40 quarterly interest-rate
futures into implied price levels for packs and bundles. A strategy is a run of
4 to 20 consecutive contracts, and up to 24 of them are defined over AHB-Lite.
The market-data decoder sends level updates on the ``upd_`` link. We keep a
16-level bid ladder and a 16-level offer ladder for every contract in ten
single-port SRAMs and apply each update by read-modify-write. When a ladder
changes, every enabled strategy that covers that contract is marked dirty on
that side. One walker per side then walks the strategy's legs level by level.
Each step takes the smallest quantity left across the legs, consumes it from
every leg and moves on the legs that ran out. The price of a step is the mean
of the legs' current prices, rounded down to the strategy tick for a bid and up
for an offer. The walk's levels leave on the ``imp_`` link for the trigger
block. A malformed update is dropped, and ``STATUS.dropped`` tells software
that a ladder may no longer match the exchange's book. ``STATUS.dropped_again``
tells it that the drops were reported more than once.

The core logic runs on ``clk_core`` at 1.000 GHz from release 4.0 (805.66 MHz
up to release 3.0). The AHB-Lite slave and the
master copy of the definitions run on ``clk_fabric`` at 400 MHz, which is
asynchronous to the core. The block is one flat level, ``implied_pricer``, on
ASAP7, with ten ``fakeram7_128x64`` macros.

What the ports and registers show is specified in the interface
specification (*Implied pricer interface*). This document gives the internal
organisation, the budgets, the floorplan, clocks, resets and test, and the
verification plan.

Targets
-------

These are the block's targets. The port budgets are in the interface
specification, section *Top ports*.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target
   * - Core clock
     - 1.000 GHz (1.000 ns) at SS, 0.63 V, 100 C, with 5% OCV, from
       release 4.0; 805.66 MHz (1.2412 ns) up to release 3.0
   * - Fabric clock
     - 400 MHz (2.5 ns), asynchronous to the core
   * - Scan shift
     - both clocks at 100 MHz (10 ns)
   * - Clock uncertainty
     - 37 ps for setup, 8 ps for hold
   * - Corners
     - setup and hold at SS, hold also at FF
   * - Latency
     - at most 24 core cycles from a change at a leg's top level to the
       first implied level, without contention
   * - Walk throughput
     - one implied level every three cycles on each side, both sides at
       once, for 4 to 20 legs with at most one leg advancing per step
   * - Update throughput
     - one update every 16 cycles sustained, spread across contracts
   * - Size
     - about 50,000 placed instances and ten SRAMs, the requirements'
       estimate; missed (*Size*)
   * - Vt mix
     - LVT unrestricted, SLVT at most 35% of instances
   * - Static IR drop
     - at most 2% per rail, with 3 mW for each SRAM at full access
   * - Layers
     - signals on M1 to M7, M8 and M9 for power only
   * - Utilization
     - 52% over the L-shaped outline at the start of placement
   * - Flow
     - a setup margin for every stage from this block's measured
       degradation, routing closed at zero slack or better, and global-route
       parasitics within 5% of extraction (total net capacitance and delay
       of the 200 worst paths)
   * - Technology set-up
     - generated from the installed kit at build time, and only tightening
       it

Units and pipeline
==================

The data flows from the decoder through ingest into the banks, from the banks
into the two walkers, and from the walkers' price stages through the output
arbiter to the trigger block. Definitions enter on the fabric clock and cross
into a shadow copy in the core.

::

   upd_ --> ingest --> ladder_bank x10  (SRAM, port arbiter, update engine)
                        |  read data          | busy, done      ^ hold
                        |                     v                 |
                        |                  trigger -------------+
                        |                     | offer, cancel   ^
                        v                     v                 | shadow
                  walker bid, walker offer (20 slots each)      | definitions
                        | records (price_stage inside)          |
                        v                                       |
                   out_arbiter --> imp_                         |
                                                                |
   ahb_ --> ahb_regs (fabric) --> def_crossing (both clocks) ---+
               ^
               | STATUS.dropped
   ingest, ladder_bank x10 --> drop_crossing (both clocks)

.. list-table:: Units
   :header-rows: 1
   :widths: 20 14 12 54

   * - Module
     - Instances
     - Clock
     - Job
   * - ``ingest``
     - 1
     - core
     - input register on ``upd_``, drops, decode of contract to bank and
       row, dispatch to the bank's queue
   * - ``ladder_bank``
     - 10 (``g_bank[b].u_bank``)
     - core
     - the SRAM of contracts b, b + 10, b + 20, b + 30, the port arbiter,
       the update queue of two entries and the update engine
   * - ``trigger``
     - 1
     - core
     - dirty bits, busy tracking, protection, selection of the next
       strategy per side, cancel, and the shadow definitions' use
   * - ``walker``
     - 2 (``u_walker_bid``, ``u_walker_offer``)
     - core
     - load, step control and minimum tree over ``LEG_SLOTS`` leg slots
   * - ``leg_slot``
     - 20 per walker
     - core
     - one leg's current and next level and its remaining quantity
   * - ``price_stage``
     - 1 per walker
     - core
     - sum, offer bias, reciprocal multiply, tick truncation
   * - ``out_arbiter``
     - 1
     - core
     - output buffers with credits, round-robin onto ``imp_``
   * - ``ahb_regs``
     - 1
     - fabric
     - AHB-Lite slave, master copy of the 24 definitions, ID and STATUS
   * - ``def_crossing``
     - 1
     - both
     - four-phase copy of definitions into the core's shadow, core reset
       seen by the fabric
   * - ``drop_crossing``
     - 1
     - both
     - four-phase notice of dropped updates from the core to
       ``STATUS.dropped``
   * - wrappers
     - 
     - 
     - ``ladder_sram``, ``clock_gate``, ``sync_2ff``, ``reset_sync``, the
       only modules that hold kit cells

Every register has a synchronous reset from its domain's distributed reset,
because the kit's scan flops have no asynchronous reset. Only the first two
stages of ``reset_sync`` are cleared asynchronously.

Size
----

``LEG_SLOTS`` is 20. The requirements allow 12 to 20, but slots are bound to
banks, so fewer slots could not load every bundle that fits them (DR-5). The
throughput target holds for bundles of up to 20 legs only with 20 slots, and
12 slots would save about 10% of the cells at the cost of a read multiplexer
for the upper slots at the inner corner. We keep 20, and the block misses the
requirements' estimate of about 50,000 placed instances.

.. list-table:: Synthesized cells by unit (frozen RTL)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Registers
     - Share of cells
   * - 40 leg slots
     - 21,472
     - 5,640
     - 25%
   * - walker control, both
     - 22,612
     - 2,178
     - 27%
   * - price stages, both
     - 8,942
     - 1,173
     - 11%
   * - ten ladder banks, with the SRAMs
     - 16,989
     - 4,110
     - 20%
   * - trigger
     - 7,522
     - 1,316
     - 9%
   * - output arbiter
     - 3,054
     - 1,010
     - 4%
   * - AHB registers and definition crossing
     - 2,929
     - 832
     - 3%
   * - ingest, reset synchronizers and top
     - 1,262
     - 170
     - 1%
   * - total
     - 84,782
     - 16,429
     - 

The routed block of the second route had 96,505 instances: the netlist's
92,268, of which the layout added 7,926 (repair, hold, port and clock
buffers), and 4,237 tap and end-cap cells. The signal-net limits of DR-20 add
buffers, and the release layout has 103,385 instances with the same 4,237
tap and end-cap cells.

Release 2.0's RTL, with the dropped flag and the revision ties, synthesizes
to 85,191 standard cells, ten SRAMs and 16,449 registers (``make counts`` gives
them by unit).
Its routed block has 104,885 instances, of which 4,237 are tap and end-cap
cells and 996 the spare cells with their input ties (*Spare cells and the
metal revision*).

Release 3.0's RTL synthesizes to 82,358 standard cells and ten SRAMs (the
sign-off's ``synth_cells``). Its routed block has 96,441 instances, with the
same 4,237 tap and end-cap cells and 996 spare cells and input ties: the 36
clock gates take the hold multiplexers of 1,872 register bits, and the flow
adds fewer buffers (*Release 3.0, power and area recovery*).

Release 4.0's RTL synthesizes to 83,405 standard cells and ten SRAMs at
1.000 ns. Its routed block has 99,061 instances, with the same 4,237 tap and
end-cap cells and 996 spare cells and input ties; 16,013 cells are added after
synthesis, 799 of them hold cells (*Release 4.0, 1 GHz speed grade*).

Release 5.1 synthesizes with the SRAM's derated checks to 83,445 standard
cells (the L) and 83,484 (the rectangle), and routes to 99,775 and 100,113
instances. The signed-off layouts of 319a290, from the same netlists, route
to 99,571 and 99,667 instances.

The first estimate of about 50,000 instances (8,000 to 10,000 um2 of cells)
came before the cycle-level design and was not split by unit. The walkers
hold 63% of the built cells. Each carries 32-bit quantities and prices for 20
legs through the three-stage step, and the minimum compares every pair of
slots in a group of neighbouring banks at once in stage 1 and every pair of
group minima at once in stage 2. The walker control is
larger than its 20 slots because the slots' subtract and advance were
optimized across the module border and carry the walker's name. The run
record *Size* breaks each walker's control down by the register groups that
its cells feed, with the commands that make the breakdown.

Ingest
------

The input register takes an update when ``upd_valid`` and ``upd_ready`` are
both high. On the way in, ingest finds the bank (contract mod 10) and row
(contract div 10) in a 40-entry table and judges the malformed kinds that it
can judge alone (a contract above 39, the reserved action, a new or change
with zero quantity). In the next cycle a malformed update is dropped, and any
other is offered to its bank from registers: one offer bit per bank, with the
fields on wires shared by all banks. The bank writes the update into its
queue at the edge that ends that cycle when the queue has room, and the
update leaves the input register at the same edge.

- ``upd_ready`` is a register. It is high when the input register will be
  empty in the next cycle and no clear is running, so ingest takes at most one
  update every two cycles.
- An update stays in the input register while its bank's queue is full. The
  queue's full flag is a register of the bank that already counts a write at
  its own edge, so ingest and the bank judge room from the same flag.
  ``upd_ready`` then stays low and updates for every bank wait.

Ladder banks and the update engine
----------------------------------

Each bank holds eight ladders (four contracts, two sides) of 16 words. Every
ladder is a circular buffer with a 4-bit head pointer and a 5-bit level count,
both in registers of the bank's engine. Level L of a ladder is the word at
``(head + L) mod 16``. Every word outside the filled levels is kept empty, so
a walker that reads past the last level reads an empty word.

The queue holds two entries in order. An update is decided from the cycle
after its write into the queue, so one that reaches an empty queue while the
engine is idle is decided in the second cycle after it is taken. Both entries
are checked at once and the read pointer picks the result. At the decision
the engine drops an update that the ladder's count rules out (a new above the
level count, a change or delete at or above it) without any access. It does
not start an update whose ladder is held by the trigger, and that entry and the
one behind it wait. Otherwise it applies the update as follows.

- A change overwrites its level with one write.
- A new at level 0 decrements the head and writes the new word at the new
  head. When the ladder was full, this drops the old level 15.
- A delete at level 0 writes an empty word at the old head and increments the
  head.
- A new or delete at level L from 1 to 15 moves the shorter side of the ladder
  by one word. A new at L moves the upper side (levels 0 to L - 1, head - 1)
  when ``L <= min(count, 15) - L``, else the lower side. A delete at L moves
  the upper side (head + 1) when ``L <= count - 1 - L``, else the lower side.
  The engine then writes the new word, or the empty word at the freed end.
- A new at level 15 of a full ladder overwrites level 15, and a delete of the
  last level writes one empty word. Both are single writes.

Moving a word takes a read, a cycle in which the SRAM output is captured
straight into the engine's move register, and a write one word along. Each
access needs its own port grant. With 16 levels and the shorter side chosen,
no update moves more than 7 words.

The ladder is busy from the cycle after the decision to the cycle of its final
write. The first write comes at least one cycle after busy rises, so every
read up to the cycle in which busy rises sees the old ladder. The head and the
count change at the end of the final write. In the next cycle the engine
pulses ``upd_done`` with the ladder's row and side, and busy is low in that
cycle, so two jobs always have a cycle without busy between them. The next
entry can be decided in that same cycle, with the new head and count.

After a core reset every bank runs its clear. ``clear_active`` is 1 in reset,
and the bank writes the empty word to addresses 0 to 127 in the 128 cycles
after reset, then drops ``clear_active``. No job starts and no walker is
granted the port while it is high. All heads and counts start at zero.

Trigger and selection
---------------------

The trigger keeps a 40-bit leg mask for each strategy, rewritten from the
shadow definition in the cycle after its ``def_update`` (all zero when the
strategy is disabled). A strategy is busy on a side when a bank shows a busy
ladder of that side on one of its legs. It also keeps a dirty bit for each
strategy and side (24 x 2). A bit is set by

- ``upd_done`` on contract c and side s, for every enabled shadow definition
  with ``first_leg <= c < first_leg + leg_count``, on side s only,
- a ``def_update`` of the strategy, on both sides,
- the core reset, on all 48.

The bit is cleared when the walker takes the strategy, and a set in the same
cycle wins.

Each side's offer is a register, computed only while that side's walker is not
walking and no clear runs. A candidate is dirty (an ``upd_done`` counts in its
own cycle), has no busy leg, and had no ``def_update`` in this or the previous
cycle. The protected strategy goes first if it is a candidate. Otherwise the
offer is the first candidate after the last one taken, in round-robin order from strategy 0 after reset. An idle
walker takes the offer in the cycle it appears. The offer comes one cycle
after ``upd_done`` and three cycles after ``def_update`` (the mask is
rewritten first). It is withdrawn in a cycle with a cancel and in the cycle
after a take.

The trigger raises ``walk_cancel`` in the cycle after any cycle in which the
side is walking (from the cycle of the take) and a leg of the walked strategy
is busy, or the strategy has a ``def_update``. The cancel therefore covers a
busy rise in the very cycle of the take. It stays high while the condition
holds, and the walker acts on its first cycle. The cancelled strategy is made
dirty again by the event that cancelled it, so a fresh walk follows.

Protection of skipped and cancelled strategies
----------------------------------------------

Under sustained updates a long bundle could be skipped or cancelled on every
try, since one of its twenty legs is busy most of the time. We protect it.
Each side has at most one protected strategy. It is the strategy whose walk was
cancelled by a busy ladder (a cancel by a new definition does not protect), or
the first dirty candidate (in round-robin order) that was skipped for a busy
leg while the walker was looking, if the side has none.

- One cycle after protection is set, the trigger raises ``hold_mask`` (bit
  ``side * 40 + contract``) for every leg of the protected strategy.
- A bank does not start a queued update whose ladder is held. An update that
  is already running finishes, and the queue keeps its order.
- The protected strategy is offered first as soon as none of its legs is busy,
  and is walked to its end. A cancelled protected walk keeps its protection.
- Protection ends when its walk ends without a cancel, on a ``def_update`` of
  the strategy, and while the walker waits for an output credit. It is not
  set while the walker waits for a credit. ``hold_mask`` falls one cycle
  later.

A held update waits for at most one walk on each side, and a walker that waits
for a credit releases its hold, so the hold cannot deadlock.

Walkers and leg slots
---------------------

Slots are bound to banks. Slot k reads bank ``k mod 10`` only. A strategy of
consecutive contracts with at most 20 legs has at most two legs in any bank.
For bank b and a strategy from contract f with n legs, the bank's first
contract is ``c0 = f + ((b - f) mod 10)``. Slot b takes c0 when
``c0 < f + n``, and slot b + 10 takes ``c0 + 10`` when ``c0 + 10 < f + n``.
Each bank's read data therefore goes to two slots of each walker and no
crossbar is needed. The two slots of a bank and their pair logic form the
walker's bank group, placed beside the bank.

A walk runs in three parts.

- Load. The walker takes the offered strategy (``walk_take``) and binds its
  slots in the next cycle. Every active slot then reads level 0 into its
  current level and level 1 into its next level, up to four reads a bank.
  The reads use consecutive cycles while the port is free, level 0 of both
  slots first and the lower slot first.
- Steps. The first step starts in the walker's first own port cycle after
  every current level has been captured. Each step gives one record.
- End. The walk ends after 16 records, after a step in which an advancing
  leg has no next level (its next level is empty, or it was at level 15),
  or when it is cancelled. The record of the last step carries ``last``.

A disabled strategy, or one with an empty level 0 on some leg, gives a single
empty record instead of a walk. It takes a credit and passes through the price
pipeline like any record. A step starts only when the walker holds an output
credit for its record and every active slot is ready, which means that its next
level is valid, or its fetch is in flight or granted in that cycle.

The step recurrence (remaining quantity, minimum, subtract) is three register
stages, fixed by the requirement, so one level takes three cycles. The price of
a step is computed alongside it from the legs' current prices at that step,
and its pipeline runs on after the step's stage 3.

.. list-table:: Walker step and price stage (cycle t is stage 1, the walker's own port cycle)
   :header-rows: 1
   :widths: 11 13 76

   * - Cycle
     - Where
     - Work, registered at the end of the cycle
   * - t (S1)
     - bank groups
     - minimum of the remaining quantities in each of four minimum groups
       (the slots of banks 0-1, 2-4, 5-6 and 7-9), every pair of slots of a
       group compared at once, and a flag for each slot that holds its
       group's minimum. Partial price sum of the two slots of a bank (33
       bits), ready and empty tests. The fetch requested in the previous
       stage 3 is the bank's access of this cycle.
   * - t + 1 (S2)
     - elbow
     - minimum m of the four group minima from comparators in parallel, a
       copy of m for each group, the flag for each slot that its quantity
       equals m (its own flag and its group's minimum equal to m), and the
       step decision (all ready, credit
       held, not final, not cancelled). Price stage 1 reduces the ten partial
       sums to carry-save form and forms the offer bias. The word fetched
       for a slot that advanced in the previous step is on the bank's read
       data and is captured as its next level.
   * - t + 2 (S3)
     - slots
     - every active slot subtracts m, and a slot flagged equal to m (zero left) advances
       (current takes next) and requests its level + 2 for the next step's
       stage 1. The record is committed unless cancelled. Price stage 2
       forms the biased sum X (37 bits) and looks up the reciprocal.
   * - t + 3
     - elbow
     - end-of-walk test (an advancing slot without a next level sets
       ``last``), and price stage 3, five products of X with one byte of the
       reciprocal each
   * - t + 4
     - elbow
     - price stage 4, the shifted products reduced to carry-save form
       (74 bits)
   * - t + 5
     - elbow
     - price stage 5, the carry-propagate sum shifted right by 41, tick
       truncation and the offer overflow test
   * - t + 6
     - elbow
     - record assembly (the empty and overflow records force their fields)
   * - t + 7
     - ``out_arbiter``
     - record written into its side's buffer
   * - t + 8
     - ``out_arbiter``
     - buffer head moved into the ``imp_`` output register, if it is empty or
       ``imp_ready`` is high
   * - t + 9
     - port
     - ``imp_valid`` high with the record

Two advances in one bank hold the next step (*Throughput budgets*). Were
``LEG_SLOTS`` below 20, a strategy with a leg on a missing upper slot would
give the empty record, a defined outcome rather than a wrong price. Only 20 is
built and tested.

Price stage
-----------

The price stage computes the mean of the current prices of the active legs,
rounded to the tick ``2^t`` (``t = tick_log2``), for each step.

- S is the sum of the current prices (37 bits).
- Bids use ``q = floor(S / n)``. Offers use ``q = floor((S + n * 2^t - 1) / n)``,
  a bias of at most 2,559.
- The price is q with its low t bits cleared. This rounds bids down and offers
  up to the tick.
- An offer whose rounded price exceeds 2^32 - 1 gives a record with the price
  ``0xFFFF_FFFF`` and quantity 0, and the walk goes on.

The division is a multiply by ``R(n) = ceil(2^41 / n)``, at most 40 bits,
from a table of 17 entries (n = 4 to 20), followed by a shift right by 41.
Let ``e(n) = R(n) * n - 2^41``, so ``0 <= e(n) < n``. X is the biased sum (S
for a bid, ``S + n * 2^t - 1`` for an offer). For ``X = q * n + r`` the product is ``X / n + X * e(n) / (n * 2^41)``, and its floor is q whenever
``r + X * e(n) / 2^41 < n``. That holds for every remainder when
``X * e(n) < 2^41``. The largest biased sum is
``X_max(n) = n * (2^32 - 1) + n * 2^7 - 1``, and the table shows that
``X_max(n) * e(n) / 2^41`` stays below 0.5 for every n. The quotient is
therefore exact for every sum in range and every leg count. A shift of 40 fails
this bound for some n, so 41 is the smallest common shift. The product is
below 2^74.

.. list-table:: Reciprocal table
   :header-rows: 1
   :widths: 10 35 10 45

   * - n
     - R(n)
     - e(n)
     - X_max(n) * e(n) / 2^41
   * - 4
     - 549,755,813,888
     - 0
     - 0.000
   * - 5
     - 439,804,651,111
     - 3
     - 0.029
   * - 6
     - 366,503,875,926
     - 4
     - 0.047
   * - 7
     - 314,146,179,365
     - 3
     - 0.041
   * - 8
     - 274,877,906,944
     - 0
     - 0.000
   * - 9
     - 244,335,917,284
     - 4
     - 0.070
   * - 10
     - 219,902,325,556
     - 8
     - 0.156
   * - 11
     - 199,911,205,051
     - 9
     - 0.193
   * - 12
     - 183,251,937,963
     - 4
     - 0.094
   * - 13
     - 169,155,635,043
     - 7
     - 0.178
   * - 14
     - 157,073,089,683
     - 10
     - 0.273
   * - 15
     - 146,601,550,371
     - 13
     - 0.381
   * - 16
     - 137,438,953,472
     - 0
     - 0.000
   * - 17
     - 129,354,309,151
     - 15
     - 0.498
   * - 18
     - 122,167,958,642
     - 4
     - 0.141
   * - 19
     - 115,738,066,082
     - 6
     - 0.223
   * - 20
     - 109,951,162,778
     - 8
     - 0.313

A script in the unit tests reads the shift, the table and the product width
from the RTL and checks this bound. It fails on a table with one entry raised
or lowered by one. The bench's run prices and an exhaustive test over leg
count, tick and remainder at both ends of the price range check the rounding
against the reference model.

The multiply is pipelined, never a multicycle path, and takes one input every
three cycles.

Output arbiter
--------------

Each side has an output buffer of six entries (``OUT_DEPTH``). A walker holds
six credits after reset and spends one at the step decision (stage 2). It gets
the credit back in the cycle after its entry leaves the buffer, or in stage 3
when a cancel drops the step. No record already in the price pipeline can
therefore be lost, however long ``imp_ready`` stays low. The arbiter takes the
two sides in round-robin order onto the output register, which loads when it
is empty or when ``imp_ready`` is high. The next record and its side are chosen
from the buffer registers before ``imp_ready`` arrives, so ``imp_ready`` passes
one gate and its buffer tree to the load enable of the output register and the
buffer pointers, and the buffer depth and credit count are unchanged.

With ``imp_ready`` high a credit spent at the decision in t + 1 counts again
at the end of t + 9, a round trip of nine cycles. At most three steps of one
walk then hold credits at three cycles a step, and six credits never stall a
walk.

Definitions and the crossing
----------------------------

``ahb_regs`` holds the master copy of the 24 definitions on the fabric clock.
``def_crossing`` copies each written definition into the core's shadow copy by
a four-phase request and acknowledge handshake, with both levels through
``sync_2ff``.

- The payload (index and 15-bit entry) sits in a fabric register that is not
  reset. It is reloaded only while the synchronized acknowledge is low, so it
  is stable whenever the core may capture it.
- The core captures the payload when its synchronized request rises, writes
  the shadow entry, pulses ``def_update`` with the index for the trigger and
  raises the acknowledge.
- A write waits for an earlier copy in flight, but only while the core is out
  of reset. The core reset is synchronized into the fabric domain. While it
  is asserted, the fabric abandons any copy, returns its request to idle and
  completes writes without waiting.
- After a core reset ends, the fabric copies all 24 definitions again. After a
  fabric reset, all definitions are disabled and the fabric copies all 24
  disabled definitions to the core. These copies go in index order. A bus
  write that completes between two of them is copied next, and the sequence
  then goes on.

A copy on an idle crossing writes the shadow entry about 3.8 ns after the
request rises. The fabric sees the crossing busy for 7 fabric cycles
(17.5 ns), so copies can follow one every 8 fabric cycles (20 ns).

Dropped updates and their notice
--------------------------------

``STATUS.dropped`` (interface specification, *Dropped flag*) tells software
of malformed updates that were dropped. A dropped update may leave a ladder that differs from the exchange's
book, so software must learn of every drop.

- Ingest and each bank register a one-cycle pulse, ``update_dropped``, in the
  cycle after a drop. Ingest drops in the cycle after it takes an update, and
  a bank when the update reaches the head of its queue with the engine idle.
  The bank's pulse register runs on the free core clock, because the engine
  clock can stop in the cycle after a drop.
- ``drop_crossing`` takes the OR of the eleven pulses. With no notice in
  flight, the next core edge raises ``notice``, a level that enters the
  fabric through ``sync_2ff``. A drop while a notice is in flight sets
  ``pending``, and the next notice starts as soon as the last one is
  complete. Outside a reset no drop is lost, and drops in a row share a
  notice.
- The fabric registers the synchronized notice as ``seen``, which returns
  to the core through a second ``sync_2ff`` as the acknowledge. The rise of
  the notice (the synchronized level high with ``seen`` still low) sets the
  flag. The core lowers ``notice`` on the acknowledge, and raises no new one
  until the acknowledge has fallen: a four-phase handshake, as for the
  definitions.
- ``ahb_regs`` holds the flag. A ``STATUS`` write is registered in its
  address phase and takes ``ahb_hwdata[3]`` in its only data cycle. The
  flag's next value is ``drop_seen | (dropped & ~clear)``, so a set and a
  clear at one edge leave it set. Reads return that next value in bit 3, so
  the transfer after a clear reads the cleared flag, as for every register.
  Bit 4 counts a second notice (*Second drop flag*).
- We did not use a toggle. After a core reset alone the core's toggle would
  restart at 0 while the fabric's copy could be 1, which reads as a notice.
  With the handshake only a rising notice sets the flag, and a core reset
  only lowers the notice.

The resets act on the notice as follows.

- A core reset clears ``notice``, ``pending`` and the acknowledge
  synchronizer, and leaves the flag as it is. A notice that the fabric has
  not yet seen is withdrawn, and so is ``pending`` behind a notice that was
  seen, so drops up to 43 core cycles at 1.000 ns (37 at 1.2412 ns, the
  worst case below) before the
  reset can go unreported. The reset empties every ladder, which software
  rebuilds after it in any case. The fabric lowers ``seen`` within
  D + 4T_f (11.24 ns) of the withdrawal, well inside the minimum reset, and
  the 128-cycle clear lets no drop in before then. The acknowledge
  synchronizer is reset with the core, so a core reset far below the
  minimum could let a new notice meet a stale acknowledge and end early;
  the unit bench shows that loss with an 8-cycle reset at T_c = 0.625 ns.
- A fabric reset clears ``seen``, the notice synchronizer and the flag. The
  core keeps its notice high and unanswered through the reset, and the
  fabric sees it once the reset ends, so a drop that has not yet set the flag
  is reported after the reset. A notice that set the flag before the reset
  reached the fabric's registers is answered, because ``seen`` is high for at
  least one fabric period, so one core edge samples it clear of the sampling
  window while T_c is less than T_f minus that window. The core then lowers
  it, and that drop is not reported again. The fabric reset clears a flag
  that the ladders still stand behind, so software that resets the fabric
  alone must treat every ladder as unverified (DR-23).
- With both resets, the core reset reaches the core's registers (within
  3T_c of its pin's fall) before the fabric runs again (at least 3T_f after
  its pin's rise), so every notice is withdrawn and the flag reads 0 after
  both.
- Neither minimum reset length grows. The notice waits through either reset,
  and a stale acknowledge only delays the next notice.

Bound of the flag
-----------------

We use D and the periods of *Reset timing*, with one edge more for a first
stage that resolves late: a level that changes at t0 is at the output of the
second stage by ``t0 + D + 3T``, and the register behind it acts by
``t0 + D + 4T``. Times count from the end of the drop's core cycle, when its
pulse register rises. The worst case is a drop in the cycle that ends as an
earlier drop's notice rises, which must wait for that whole handshake. A
reset of either domain suspends the bound (interface specification,
*Resets at the ports*).

.. list-table:: From a drop to the flag
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - ns
     - Fabric cycles
     - Core cycles
   * - with no notice in flight: the notice rises at the next core edge,
       T_c, and sets the flag, D + 4T_f
     - 12.48
     - 4.99
     - 10.06
   * - worst case: the notice in flight is seen and ``seen`` rises,
       D + 4T_f
     - 11.24
     - 4.50
     - 9.06
   * - the acknowledge reaches the core, which lowers the notice, D + 4T_c
     - 6.21
     - 2.48
     - 5.00
   * - the low notice reaches the fabric, which lowers ``seen``, D + 4T_f
     - 11.24
     - 4.50
     - 9.06
   * - the low acknowledge reaches the core, which raises the pending
       notice, D + 4T_c
     - 6.21
     - 2.48
     - 5.00
   * - that notice sets the flag, D + 4T_f
     - 11.24
     - 4.50
     - 9.06
   * - worst case sum, 5D + 12T_f + 8T_c
     - 46.14
     - 18.45
     - 37.17

At T_c = D = 1.000 ns the worst case sum is 43.0 ns (17.2 fabric cycles, 43
core cycles). The specified bound is 19 fabric cycles (47.5 ns) at both
grades. In the bench, with no wire
delay and no metastability, each crossing takes at most 3T of its receiving
clock, so the flag comes within ``T_c + 3T_f`` (3.5 fabric cycles) on an
idle crossing and within ``9T_f + 6T_c`` (12.0) in the worst case.

The bound is ``13T_c + 12T_f`` at other clock ratios, since D is one core
period. With the fabric at 400 MHz it is 15.3 fabric cycles for a core four
times as fast as the fabric (T_c = 0.625 ns), 18.5 at the specified clocks
and 25 for a core as slow as the fabric. The fabric-reset rule above holds
while one core edge falls inside a one-period ``seen`` clear of the sampling
window. A core too slow for that could miss it and report the drop a second
time after the fabric reset, which is harmless.

Drops come at most once every two core cycles from ingest, and every bank can
drop in the same cycle. Each drop either raises a notice or sets ``pending``,
which only a new notice clears, so the rate of drops changes only how many
share a notice.

Second drop flag
----------------

Release 2.1 adds ``STATUS.dropped_again`` in bit 4 (interface specification,
*Second drop flag*). It is a register of ``ahb_regs`` beside the flag, reset by
the fabric reset only, and built from spare cells on release 2.0's layout
(*Release 2.1, a metal-only ECO*).

.. code-block:: text

   dropped_again_clear = status_write_phase & ahb_hwdata[4]
   dropped_again_next  = (drop_seen & dropped & ~dropped_clear) | (dropped_again & ~dropped_again_clear)

Reads return ``dropped_again_next``, as they return ``dropped_next`` in bit 3.

- The set takes ``dropped``, the flag before the edge, so only a notice after
  the one that set the flag sets bit 4.
- ``~dropped_clear`` masks the set at the edge of a clear of bit 3. The clear
  acts before a notice at its edge, which leaves bit 3 set, so that notice is
  the first drop after the clear. Without the mask, bit 4 would count it as a
  second drop against a flag that the clear has just taken away, and software
  that cleared bit 3 would see bit 4 rise after a single drop.
- A set wins over a clear of bit 4 at the same edge, as for bit 3, and the two
  clears are independent.

Bit 4 is therefore set by the second notice after a clear of bit 3, and which
drops share a notice follows from ``drop_crossing``.

- ``launch = idle & (pending | drop)``. A drop pulse that finds the crossing
  idle raises the notice at the end of its cycle, together with every other
  pulse of that cycle, since ``drop`` is their OR. Drops in one core cycle
  always share a notice.
- A pulse while the crossing is busy sets ``pending``, which the next launch
  clears. Every drop from the cycle after one launch up to the next launch goes
  in that next notice, and a drop after a launch never goes in an earlier one.
- From one launch to the next the crossing is busy for at most rows 2 to 5 of
  *Bound of the flag*, 4D + 8T_f + 8T_c = 34.89 ns. The first drop that waits
  ends its cycle at a launch, and the last one has its pulse sampled at the
  next launch, one core period after its cycle ends. Drops that share a notice
  in this way are at most 4D + 8T_f + 7T_c = 33.65 ns apart, 27.1 core cycles
  or 13.5 fabric cycles. That is the bound, 46.14 ns, less the first row of its
  table, 12.48 ns, the time that a notice takes on an idle crossing. Drops 28
  core cycles or more apart never share a notice. At T_c = D = 1.000 ns the
  crossing is busy for at most 32.0 ns and drops that share a notice are at
  most 31.0 ns apart, 31 core cycles, so drops 32 core cycles or more apart
  never share one.
- A drop that waits is raised within 34.89 ns, and its own handshake takes at
  most as long again, so the crossing is idle 69.8 ns (28 fabric cycles) after
  the latest drop. A drop after that raises its own notice, and a drop in a
  later cycle cannot share it.
- Two notices set the flag at least six fabric cycles apart. From a set edge,
  ``seen`` reaches the core through two stages and lowers ``notice`` at the
  third core edge. Three core edges can fall within one fabric period, so the
  low notice can reach the fabric's first stage at the next fabric edge, and
  ``seen`` falls two fabric edges after that. The way back is the same, and the
  new notice sets the flag at the second fabric edge after its first stage.
  With no path delay that is 1 + 2 + 1 + 2 = 6 fabric periods, and path delay
  only adds to it. So after a fabric reset bit 4 cannot rise while bit 0 is
  still high.

A reset of either domain breaks the window. A fabric reset holds a notice
while later drops wait behind it, and a core reset withdraws notices (*Dropped
updates and their notice*). The outcome is free for two drops in different core
cycles, 1 to 31 core cycles apart at 1.000 ns (1 to 27 at 1.2412 ns), where
the first came while a notice was in
flight, since the launch between them can fall on either side of the second.

Data formats
============

The bit layouts of the update, the implied record and the definition register
are in the interface specification, sections *Update link*, *Implied record
link* and *AHB-Lite register map*. Inside the block we use these formats.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Format
   * - Ladder word
     - 64 bits, ``{price[31:0], qty[31:0]}``, unsigned. ``qty == 0`` marks
       an empty level, and the levels of a ladder are contiguous from level 0
   * - SRAM address
     - 7 bits, ``{row[1:0], side, (head + level) mod 16}`` with row =
       contract div 10 and side 0 for bid
   * - Ladder state
     - per ladder in the engine, ``head[3:0]`` and ``count[4:0]`` (0 to 16)
   * - Shadow definition
     - 15 bits, ``{enable, tick_log2[2:0], leg_count[4:0], first_leg[5:0]}``,
       and the table holds entry i at bits ``[15*i +: 15]``
   * - Copy payload
     - 20 bits, ``{index[4:0], entry[14:0]}``
   * - Queue entry
     - ``{action[1:0], side, row[1:0], level[3:0], price[31:0], qty[31:0]}``

Latency budget
==============

The latency runs from the cycle in which an update at level 0 (new, change or
delete) is accepted, ``upd_valid && upd_ready``, to the cycle in which
``imp_valid`` first shows a record of the resulting walk with ``first`` set.
The budget assumes no contention: the walker of that side is idle, nothing else
is queued and ``imp_ready`` is high.

.. list-table:: Latency of a change at a leg's top level
   :header-rows: 1
   :widths: 30 12 58

   * - Part
     - Cycles
     - Content
   * - Input register
     - 1
     - the update is captured on ``upd_``
   * - Dispatch
     - 1
     - the offer from registers (decode and drop judged at the input
       register), written into the bank queue at the end of the cycle
   * - Decision and busy
     - 1
     - the engine decides the update, and busy rises in the next cycle
   * - Write and head step
     - 1
     - a level-0 new, change or delete is one write (and a head step)
   * - Done
     - 1
     - ``upd_done`` in the cycle after the final write
   * - Dirty and select
     - 1
     - ``upd_done`` counts as dirty in its own cycle, the trigger offers the
       strategy in the next, and the idle walker takes it in that cycle
   * - Load
     - 4 to 7
     - from the take to the first stage 1: binding, up to four reads a bank,
       the SRAM access and capture, and the wait for the walker's own port
       cycle (4 with at most one leg a bank, 7 with two)
   * - Minimum and price stage
     - 8
     - from stage 1 to the record's entry in the output buffer (cycles t to
       t + 7 of the stage table)
   * - Output register
     - 1
     - the record moves into the ``imp_`` register, and ``imp_valid`` is high
       in the next cycle
   * - Total
     - 19 to 22
     - against 24

The worst case is 1 + 1 + 1 + 1 + 1 + 1 + 7 + 8 + 1 = 22 cycles, which leaves
two cycles. One more price stage would still fit, two would not. The budget
holds without contention, which means that no other update is queued or
running, both walkers are idle when the update is taken and ``imp_ready`` is
high. The final write then gets the port at once. With the other walker
loading on the same banks, its reads can delay this walk's load by up to four
cycles, and with a walker requesting, the final write can wait up to two
cycles for the port.

The units' own benches measured 4 cycles from the write into the queue to
``upd_done`` for all three level-0 actions, and 13 to 16 cycles from the take
to ``imp_valid`` with the other side idle, which match the table. The
top-level bench measures ``top_latency_cycles`` over new, change and delete at
level 0.

Throughput budgets
==================

Walk
----

A walker gives one record every three cycles while at most one leg advances
per step.

- A fetched level is needed only by the next step's stage 3. It is requested
  at the end of stage 3, read in the walker's own port cycle (the next
  stage 1), captured at the end of stage 2 and used in stage 3.
- Stage 1 is always the walker's own port cycle (phase 0 for bid, 1 for
  offer), so the fetch is never delayed by the other walker or the engine.
- One advance needs one access in one bank, so the step interval is three
  cycles at any leg count from 4 to 20. Advances in different banks take one
  access each, in their own banks, so the interval stays three cycles. Two
  advances in the same bank need two accesses. The second waits for a free
  port cycle and the next step is held one step, so that interval is six
  cycles, even with the engine idle.
- The two sides own different port cycles and run in parallel. The output link
  takes one record a cycle, more than the two records per three cycles that
  both walkers give together.

Updates
-------

The decoder offers one update every 16 cycles, spread across contracts, so each
of the ten banks sees one update every 160 cycles on average. Ingest takes at
most one update every two cycles. The engine needs the following port
accesses and cycles, counted from the decision to ``upd_done`` inclusive. A
grant comes at once when the port is free. When both walkers use their own
cycles in this bank, only phase 2 is left and each access waits for it.

.. list-table:: Engine cycles per update
   :header-rows: 1
   :widths: 40 14 23 23

   * - Action
     - Accesses
     - Cycles, port free
     - Cycles, phase 2 only
   * - change, new or delete at level 0, other single writes
     - 1
     - 4
     - up to 6
   * - new or delete moving k words
     - 2k + 1
     - 3k + 4
     - up to 6k + 6
   * - the most that the engine moves, k = 7
     - 15
     - 25
     - up to 48
   * - a shift of 8 words, the plan's bound
     - 17
     - 28
     - up to 54
   * - dropped by the count rules
     - 0
     - 1
     - 1

With the port free, a move of k words is the decision, the busy cycle, k
moves of three cycles (read, capture, write), the final write and
``upd_done``, so 2 + 3k + 1 + 1 = 3k + 4. With phase 2 only, the first access
comes at most four cycles after the decision, each move takes six cycles up to
the next access, and the final write and ``upd_done`` add two, so
4 + 6k + 2 = 6k + 6 at most.

Even in the worst case a bank is busy for 48 of the 160 cycles that the spread
stream leaves it, so the two-entry queue absorbs the stream. A stream that
sends every update to one bank with long shifts, while both walkers use the
bank every step, is held by ``upd_ready`` to one update per 48 cycles. That is
outside the requirement, which spreads updates across contracts. A held update
can also stop its bank's queue for one walk (see DR-18 in *Review table*). The
bench measures ``update_interval_cycles`` over a sustained stream spread across
contracts.

Bank port schedule
==================

Every bank and every walker keeps its own phase counter, 0 to 2. It is 0 in
reset and in the first cycle after it, then counts 1, 2, 0 and so on, so all
of them are in step. A port cycle is the cycle in which
the SRAM's pins carry the access. Its read data is on the bank's read data in
the next cycle and is captured at the end of that cycle.

.. list-table:: Three-cycle rotation, the same in every bank
   :header-rows: 1
   :widths: 12 22 33 33

   * - Phase
     - Owner
     - When the owner does not request
     - Use
   * - 0
     - bid walker
     - offer walker, then the engine
     - bid fetches and loads
   * - 1
     - offer walker
     - bid walker, then the engine
     - offer fetches and loads
   * - 2
     - update engine
     - bid walker, then offer walker
     - reads and writes of updates, the post-reset clear

Within one walker the lower slot of a bank (slot b) goes before the upper one
(slot b + 10). The bank grants a request in the cycle it is made, and tags the
read data in the next cycle with the side and the slot. Walker requests come
from registers and are held until granted. A walker's request in its own phase
is always granted. During the post-reset clear no walker is granted.

Technology set-up
=================

``flow/tech/generate.tcl`` writes the technology set-up into the build folder
from the installed ASAP7 platform, every time one of its inputs changes. The
flow and synthesis take the kit's views, cell lists, layers and RC from these
files.

- It evaluates the platform's ``config.mk`` with make itself, with LVT and
  SLVT in use, and takes from it the technology and cell LEFs, the Liberty
  files of the slow, fast and typical corners, the don't-use list, the tie,
  hold-buffer, tap and fill cells, the site, the GDS files, the extraction
  rules and the routing layer ranges (signals M2 to M7, clocks M4 to M7).
- It runs the platform's RC script and its track script in a safe
  interpreter that records each ``set_layer_rc``, ``set_wire_rc`` and
  ``make_tracks`` command, and writes them out unchanged.
- It adds five don't-use patterns to the kit's list: the plain flops with Q
  and no scan twin (``DFFHQx4``, ``DFFLQx4``), the latches (lockup latches
  come from the scan stage) and every SLVT flop, so that all registers are
  LVT. The kit's list, with the scan flops and clock gates, stays whole, so
  those reach the netlist only through the scan stage and the
  ``clock_gate`` wrapper (DR-11).
- It adds the clock buffer list (LVT ``BUFx4`` to ``BUFx16f``, with
  ``BUFx16f`` at the root), M8 and M9 as the power layers, and a resistance
  for M8 and M9. The RC script gives these layers none, which stops the
  grid's drop analysis, so we take the extraction rules' sheet figure at
  minimum width.

Its check, ``flow/tech/check.tcl`` (``make tech-check``), reads the kit afresh
(the same ``config.mk``, RC script, track script and extraction rules, and
every slow-corner Liberty file of LVT, RVT and SLVT) and holds the generated
files to these rules. Each rule fails with the cells, layers or values that
break it.

.. list-table:: Rules of the set-up's check
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - The set-up passes when
   * - ``variables``
     - ``tech.tcl`` sets every name that the flow reads
   * - ``dont_use_superset``
     - every cell that the kit's list bars is barred here too
   * - ``dont_use_scan_and_gates``
     - scan flops, clock gates and the flops without a scan twin stay barred
   * - ``vt``
     - only LVT and SLVT are in use, LVT first, and no free flop is SLVT
   * - ``views``
     - the LEF and Liberty lists are the kit's own for each corner, LVT
       first and the SRAM's view last
   * - ``tie_cells``
     - the tie cells are the kit's
   * - ``hold_buffers``, ``clock_buffers``
     - each listed cell is a buffer of the kit that the don't-use list leaves
       free, LVT only for the clock
   * - ``tap_site_fill``
     - tap cell, site and fill cells are the kit's
   * - ``layers``
     - signal and clock ranges stay within the kit's and at or below M7, and
       power is M8 and M9
   * - ``tracks``
     - every layer keeps a grid of the kit's offsets at the kit's pitch or a
       whole multiple of it, and has no other
   * - ``rc``
     - no layer, via or wire resistance or capacitance is below the kit's
       figure (the RC script's, and the extraction rules' for M8 and M9)

So the set-up can bar more cells, use fewer layers, coarser tracks and higher
R and C, and never the reverse. ``make tech-cases`` appends each case of
``tests/cases/tech_setup`` to a copy of the set-up and passes only when the
check fails on the rule that the case names.

.. list-table:: Loosened cases, each failing its rule
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Change to a copy of the set-up
   * - ``dont_use_superset``
     - a don't-use list without the kit's ``*xp*`` and ``ICG*`` patterns
   * - ``hold_buffers``
     - the hold buffer ``HB1xp67_ASAP7_75t_L``, which the kit bars
   * - ``clock_buffers``
     - an SLVT clock buffer
   * - ``layers``
     - signals routed up to M8
   * - ``rc``
     - M3 resistance below the kit's (0.030 against 0.0363)
   * - ``tracks``
     - M3 tracks at half the kit's pitch across the layer

Stage margins
-------------

Each layout stage repairs setup to a margin above zero, and the stages from
the clock tree on repair hold likewise. A stage's margin covers the largest
loss of slack from that stage to the next, each loss measured within one
run, that this block has shown in the runs that set the schedule and in the
final layout of every release of either cell, rounded up, and routing closes
at zero or better. The placement margin is 82 ps, for the 81.0 ps that
release 5.1's L lost from placement to the tree. The losses and the schedule
are in the run records *First route* and *Stage margin schedule*. One loss
shown is not covered: a trial floorplan of the rectangle in release 5.0,
which was dropped, lost 93.9 ps from placement to the tree (run record
*Release 5.0*). The margins are set in one file, ``flow/margins.tcl``,
which the stage scripts take as their repair targets and which
``make stage-margins`` reads to hold every stage of a run to its margin.
The global-route stage repairs setup to 38 ps, above its 4 ps margin, so
that the route keeps the 45 ps kept for a metal ECO (*Goals*): detailed
routing gained at least 7.9 ps on the global route's estimate.

Floorplan
=========

The outline is an L. Its bounding box is W by H with W : H = 1.5 : 1, and its
north-east quarter is cut out for the decoder. The three remaining quarters,
each W/2 by H/2, are the west arm (north-west), the elbow (south-west) and the
east arm (south-east). The die is the six-cornered L itself, and rows exist
only inside it. The notch also carries a hard placement blockage and routing
obstructions on M1 to M9, 0.2 um inside its edges, so it holds no cells,
signal wires or power straps of this block. The block's LEF states the L
explicitly (an overlap shape of its two rectangles, or obstructions over the
notch on every layer), because the abstract that the router writes gives only
the bounding box.

Sizes
-----

Utilization is the area of standard cells, taps and SRAMs over the area of the
L. The core's L is ``3/4 * W * H = 1.125 H^2``. The floorplan stage derives
the outline from the measured area, and the sizes follow from it.

- Height. H is the square root of (cells + scan flop growth + taps + SRAMs)
  / 0.52 / 1.125, taken to whichever neighbouring multiple of 2.16 um comes
  closer to 52%, so that both SRAM rows (21.6 um high) sit on the row grid and
  the M4 tracks. The scan flops replace the plain ones after the floorplan,
  so their extra area is counted here. The taps depend on the outline, so the
  stage works the height out twice.
- Width. W/2 is 0.75 H on a 0.432 um grid, a common step of the site and the
  M4 and M5 tracks. The core margin is 2.16 um.
- Freeze. The final RTL's area gave H = 170.64 um (79 x 2.16 um) and
  W/2 = 127.872 um, with 51.6% of the L filled at the start of placement. The
  outline below is fixed with the RTL, and ``flow/cells/implied_pricer.tcl``
  holds the frozen height, so the floorplan no longer derives it.
- Quarters. The leg slots and engines sit in the arms, so the arms fill
  faster than the elbow. The flow measures the L at the start of placement
  and each quarter once placed, and no quarter may be above about 60%
  (DR-68).
- SRAM channels. The three pin channels of an arm's SRAM row share what its
  five SRAMs (16.72 um wide each) and 2 um leave of W/2, and each must be at
  least 8 um (DR-8), which holds for W/2 of 109.6 um and more. The frozen
  outline gives 13.95 um between pin edges.

RTL freeze and outline
----------------------

Release 1.0's RTL was frozen at commit 023222c.
The first whole sign-off run on the routed layout (run record *First
whole sign-off*) called for no change to it: structure, equivalence with the RTL,
gate simulation and crossings pass, and setup and hold are met in both modes
at every corner. After freeze an RTL change needs a reason from a report, a
review or a failing test.

Release 2.0 lifts the freeze for three reasons, each named in its commit:
release 1.1's change, which went in as an ECO and is now part of the RTL, the
metal revision field of ``ID`` (*Spare cells and the metal revision*), and any
fix that a failing test or a review finding asks for. The outline, pins, pin
order, layers, limits and targets stay as release 1.0 fixed them.

.. list-table:: Outline, fixed at RTL freeze
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - die bounding box
     - 260.064 x 174.960 um (1.486 : 1)
   * - die area, the L
     - 34,590.8 um2
   * - core bounding box
     - 255.744 x 170.640 um (1.499 : 1)
   * - core area, the L
     - 32,730.1 um2
   * - notch, north-east corner of the die
     - from (132.192, 89.640) um to the die's corner

Regions, from the data flow
---------------------------

- Ingest sits at the inner corner of the L, next to the ``upd_`` pins.
- Banks 0 to 4 are in the west arm with their SRAMs in a row along its north
  edge, west to east. Banks 5 to 9 are in the east arm with their SRAMs along
  its south edge in the same order.
- The SRAMs of each row are oriented MY, R0, MY, R0, R0. Banks 0 and 1, 2 and
  3, 5 and 6, 7 and 8 face each other's pin edge (the macro's west side, M4)
  across a shared channel. Banks 4 and 9 face the back of banks 3 and 8 across
  a channel of their own. Each channel is ``floor((W/2 - 5 * 16.72 - 2) / 3)``
  wide on a 0.432 um grid, and at least 8 um.
- Each channel is an exclusive region. It holds only the SRAM's input
  multiplexers and the bank registers that drive the SRAM's pins through at
  most one buffer. This is the only placement bound of the flow.
- Each bank's engine and its four leg slots (two a side) sit in the band beside
  its SRAM, toward the arm's inner edge.
- The elbow holds both walkers' minimum-tree roots and step control, both
  price stages, the trigger and the output arbiter, with the output arbiter on
  the south edge.
- ``ahb_regs`` and ``def_crossing`` sit on the west side of the elbow.
- If an arm is still above about 60%, a bank pair moves into the elbow.

The wires that cross the inner corner are the update dispatch (low rate, and
it may be pipelined), the walkers' per-bank minimum and price partials and the
broadcast of each step's minimum. Apart from the channels, the units reach
these regions without placement bounds. Banded regions for the leg slots were
tried and dropped, because they kept other cells out of the arms and overfilled
the elbow.

::

          0                     W/2                     W
     H    +----------------------+
      S   | S0:S1  S2:S3:S4      u
      S   | bank 0-4 engines     u    notch (decoder)
      S   | and leg slots        u    no rows, cells,
      C   |      west arm        u    wires or straps
      C   |               ingest u
    H/2   +----------------------+uuuuuuuuuuuuuuuuuuuuuuu+
      A   | ahb_regs             |       east arm        |
      A   | def_crossing         |   bank 5-9 engines    |
      A   | walker roots, price  |   and leg slots       |
      A   | trigger, out_arbiter |  S5:S6  S7:S8:S9      |
     0    +------iiiiiiiiii------+-----------------------+

   S scan_   C clocks, resets   A ahb_   u upd_   i imp_
   Sn SRAM of bank n   : pin channel

The flow draws the placed block to ``runs/placed.png``.

.. figure:: ../runs/placed.png
   :width: 60%

   The placed block, as the flow draws it.

Pin plan
--------

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 24

   * - Group
     - Edge
     - Pins
     - Layer
   * - ``upd_``
     - the notch's two inner edges, from 2 um past the inner corner, at
       0.192 um pitch
     - 79
     - M4 on the vertical edge, M5 on the horizontal edge
   * - ``imp_``
     - south edge of the elbow
     - 78
     - M5
   * - ``ahb_``
     - west edge of the elbow
     - 93
     - M4
   * - clocks and resets
     - middle of the west edge
     - 4
     - M4
   * - ``scan_``
     - west edge of the west arm
     - 34
     - M4

The ``upd_`` pins end 0.072 um inside the notch's edges. The router's checker
counts the notch as an obstruction, and pins that touch it gave two spacing
markers each. The block's LEF shows them 0.072 um inside the L's edge.

Power grid
----------

- M1 rails, doubled by M2 follow-pins.
- M5 straps 0.12 um wide at 2.7 um pitch, M6 straps 0.288 um wide at 5.4 um
  pitch, M7 0.544 um wide at 5.4 um pitch.
- M8 and M9 1.6 um wide at 21.6 um pitch, with the supply pins on M9.
- Over every SRAM the M5 straps reach its M4 supply pins.
- Taps every 25 um in a checkerboard, with end caps. Rows keep 1.08 um from
  the SRAMs.

The via stacks under the M5 straps feed the rails and set most of the drop, so
M5 and M7 run at half the kit's pitch. An estimate on the placed design (an
activity of 0.1, ideal clocks, the SRAMs at their Liberty power) gave a worst
drop of 0.89% on VDD and 0.86% on VSS. It is an estimate only, since sign-off
uses the workload's activity, the clock tree and 3 mW a SRAM.

Clocking
========

``clk_core`` and ``clk_fabric`` enter on the west edge and are asynchronous to
each other. Each has its own tree.

- The core tree reaches every core register and the clock pins of the ten
  SRAMs. The fabric tree reaches ``ahb_regs`` and the fabric half of
  ``def_crossing``.
- The SRAM needs 50 ps of input hold at every corner (55 ps with its 10%
  derate), more than a flop's clock-to-output at FF. We therefore clock each
  SRAM ahead of the registers that drive it, by 40 to 60 ps at FF, where SRAM
  hold binds, as a skew target of the clock tree aimed at 53 ps, which keeps
  the tree stage's 12 ps hold margin on the SRAM inputs. The lead is taken from the
  mean clock arrival of the SRAM's driving registers. The read path, with
  about 900 ps to spare after a clock-to-output of about 240 ps, absorbs it.
  The tree and global-route stages trim each lead on estimates with the
  kit's extraction rules. Their hold repair leaves the SRAM inputs out while
  it runs, because it prices the long SRAM clock branches on the set-up's
  wire values, which put bank 7's lead 4 ps low and gave it 24 hold buffers
  that the routed layout did not need. The clock report counts hold cells
  on every path into an SRAM, and sign-off judges SRAM hold on the extracted
  layout.
- The fabric tree and the free core tree also reach the spare flops
  (*Spare cells and the metal revision*).
- A lead scales with gate delay, 1.26 to 1.71 times from FF to SS, so no
  single lead fits 40 to 60 ps at every corner. At TT and SS the lead is
  reported, and setup at the SRAM inputs is judged by sign-off (DR-19).
- Every SRAM output goes straight into a register of its own bank.
- The only paths between the clocks are the definition handshake (request,
  acknowledge, the payload qualified by the request) and the core reset into
  the fabric. Their bound is in *Constraints*.

Constraints
-----------

The constraints have two modes, arranged by clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Setting
   * - ``func``
     - ``clk_core`` 1.000 ns (1.2412 ns up to release 3.0), ``clk_fabric``
       2.5 ns, ``scan_en`` and ``scan_mode`` 0 by case analysis
   * - ``shift``
     - both clocks 10 ns, ``scan_en`` and ``scan_mode`` 1, both resets held
       high by case analysis
   * - uncertainty
     - as in *Targets*, in both modes
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAM's delays and
       its setup and hold checks, since its Liberty is a single typical view
   * - crossings and resets
     - a maximum delay of one core period (1.000 ns) without clock latency,
       and no hold check,
       between the clocks both ways and from each reset pin
   * - outputs
     - the transition limit of the interface specification, which is the
       kit's own input-pin limit
   * - port budgets
     - those of the interface specification, from the mean clock arrival

Synthesis works at SS with the layout's late derate of 5% (10% up to release
3.0, see *Release 4.0, 1 GHz speed grade*), and keeps every register with its
name and polarity.

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low. Each is asserted
asynchronously and released through a ``reset_sync`` in its own domain
(``u_core_reset``, ``u_fabric_reset``). A ``reset_sync`` has two synchronizer
stages with asynchronous clear, then two ordinary flops, and only the second
flop's output is distributed. Every register therefore sees the reset assert
and release on a clock edge. In ``scan_mode`` the pin replaces the synchronizer
output ahead of the two flops.

What each reset alone does
--------------------------

- The core reset clears every core register: ingest, the bank queues, the
  engines' heads and counts, the dirty bits (then all set), the walkers, the
  price stages, the output buffers (credits full) and the shadow definitions
  (all disabled). After it ends, each bank clears its SRAM, all ladders are
  busy until every clear has finished, and ``upd_ready`` stays low until then.
  The fabric sees the core reset, abandons a copy in flight, completes writes
  without waiting and, after the release, copies all 24 definitions again.
- The fabric reset clears ``ahb_regs`` (all definitions disabled) and the
  fabric half of ``def_crossing`` except the payload register. After it ends,
  the fabric copies all 24 disabled definitions to the core. The core keeps
  its ladders and goes on running. Each strategy is made dirty as its disabled
  definition arrives, and gives an empty record.

The state of every port during and after each reset is in the interface
specification, section *Resets at the ports*.

Reset timing
------------

We write T_c for the core period (1.2412 ns), T_f for the fabric period
(2.5 ns) and D for the specification's bound on every crossing path, one core
period (1.2412 ns). A change that leaves its source at time t0 reaches the
second stage of a synchronizer by ``t0 + D + 2T``, in the period T of the
receiving clock, and the logic behind it acts one edge later.

With e_a and e_b as in the interface specification (*Resets at the ports*),
the first distribution flop takes 0 at e_a, so the distributed reset is low
from e_(a+1) and the registers are reset from e_(a+2). A pin that is low
for P keeps the distributed reset low for ``b - a + 2 >= floor(P / T) + 2``
cycles. Every register has a synchronous reset (the copy payload has none), so
a single edge with the reset low clears every pipeline. The handshake between
the clocks is what sets the minimum length.

The core reset must keep the core's request synchronizer in reset until the
fabric has seen the reset and dropped its request. Otherwise the core could
capture a copy that the fabric has abandoned, or miss the rise of the fabric's
next request and lose that copy.

.. list-table:: ``rst_core_n``, counted from e_(a+1) of the core clock
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - ns
     - Core cycles
     - Fabric cycles
   * - the core reset reaches the fabric's second stage, D + 2T_f
     - 6.24
     - 5.03
     - 2.50
   * - the fabric drops its request at its next edge, T_f
     - 2.50
     - 2.01
     - 1.00
   * - the low request reaches the core's first stage, D
     - 1.24
     - 1.00
     - 0.50
   * - sum, 2D + 3T_f
     - 9.98
     - 8.04
     - 3.99
   * - the core samples the request again from e_(b+4), so
       ``(b + 3 - a) T_c >= 9.98 ns`` and ``b - a >= 6``
     - 7.45
     - 6
     - 2.98

A pulse of 6 core cycles keeps the distributed core reset low for at least 8
core cycles (9.9 ns), longer than a fabric period, so the fabric always sees
it. At T_c = D = 1.000 ns the sum is 2D + 3T_f = 9.5 ns, so
``(b + 3 - a) T_c >= 9.5 ns`` gives ``b - a >= 7``, and 7 core cycles are
needed. The fabric's sum below, 2D + 3T_c, is then 5.0 ns, and ``b - a >= 0``
holds.

The fabric reset must leave the core time to see the request low and drop its
acknowledge before the fabric's acknowledge synchronizer samples again.
Otherwise a stale acknowledge would end the next copy early.

.. list-table:: ``rst_fabric_n``, counted from e_(a+2) of the fabric clock
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - ns
     - Fabric cycles
     - Core cycles
   * - the request, cleared at e_(a+2), reaches the core's second stage,
       D + 2T_c
     - 3.72
     - 1.49
     - 3.00
   * - the core drops its acknowledge at its next edge, T_c
     - 1.24
     - 0.50
     - 1.00
   * - the low acknowledge reaches the fabric's first stage, D
     - 1.24
     - 0.50
     - 1.00
   * - sum, 2D + 3T_c
     - 6.21
     - 2.48
     - 5.00
   * - the fabric samples the acknowledge again from e_(b+4), so
       ``(b + 2 - a) T_f >= 6.21 ns`` and ``b - a >= 1``
     - 2.50
     - 1
     - 2.01

A capture that is under way when the fabric reset arrives takes the old
payload, because the payload is not reset and cannot change before e_(b+6),
when the fabric has seen the core ready again.

Specified minimum lengths
-------------------------

The handshake alone needs 6 core cycles at 1.2412 ns, 7 at 1.000 ns, and 1
fabric cycle. We specify each
minimum as the sum of what the reset restarts in its own domain and in the
handshake, so that a pulse of the minimum length outlasts all of it: the
synchronizer and the two distribution flops, the post-reset clear (core
only) and one copy in flight, which is one handshake round trip of 8 fabric
cycles (20 ns).

.. list-table:: Minimum length of ``rst_core_n``
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Core cycles
     - Fabric cycles
     - ns
   * - synchronizer and two distribution flops
     - 4
     - 2.0
     - 4.96
   * - post-reset clear
     - 128
     - 63.6
     - 158.87
   * - one copy in flight, 8 T_f
     - 16.1
     - 8
     - 20.00
   * - sum
     - 148.1
     - 73.5
     - 183.84
   * - specified minimum, rounded up
     - 160
     - 79.4
     - 198.59

.. list-table:: Minimum length of ``rst_fabric_n``
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Fabric cycles
     - Core cycles
     - ns
   * - synchronizer and two distribution flops
     - 4
     - 8.1
     - 10.00
   * - one copy in flight, 8 T_f
     - 8
     - 16.1
     - 20.00
   * - sum
     - 12
     - 24.2
     - 30.00
   * - specified minimum, rounded up
     - 16
     - 32.2
     - 40.00

The tables count core cycles at 1.2412 ns. At 1.000 ns the core reset's parts
are 4, 128 and 20 core cycles, 152 in all, still under the specified 160, and
the fabric reset's parts, counted in fabric cycles, do not change.

Both resets may be asserted together, each for at least its own minimum, and
released in either order. The top-level bench applies each reset at exactly
its specified minimum, alone and together, in mid-traffic and in each cycle of
a definition transfer. The unit bench of the fabric and the crossing also
tests the derived bounds (6 core cycles, 1 fabric cycle) at every core-cycle
offset of a copy. In simulation, which has no wire delay or metastability, a
core reset of one or two cycles already breaks the handshake.

The clear and the copy of all 24 definitions run after the release, and a
reset during either restarts it. The clear takes 128 cycles from e_(b+4), so
``upd_ready`` can first be high about 133 core cycles after ``rst_core_n``
rises (165 ns, 66 fabric cycles). The copies of all 24 take about 480 ns
(387 core cycles), and a strategy stays disabled in the core until its copy
arrives.

Scan and clock gating
=====================

All flops are scan flops except the two synchronizer stages of each
``sync_2ff`` and ``reset_sync``. There are 16 chains, ``scan_in[i]`` to
``scan_out[i]``.

- Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the ``clk_fabric``
  flops, so no chain crosses a clock domain.
- The flops are swapped for their scan twins after the power grid, and the
  chains are stitched after a first global placement. Each domain's flops
  are ordered along a Hilbert curve over the die, and the core's order is cut
  into 15 equal pieces.
- The 15 core chains are balanced to within 5% of each other. The fabric
  chain holds every fabric flop (445 in the trial layout, against 1,064 or
  1,065 in each core chain). It cannot be balanced with the core chains
  without a lockup latch between asynchronous clocks, so the 5% bound applies
  to the core chains.
- The scan flops invert in shift. The stitch writes a chain file with the
  inversion count at every position, which the scan shift simulation uses.
- In ``shift`` we set ``scan_en = 1`` and ``scan_mode = 1`` by case analysis
  and hold both resets high, and in ``func`` both are 0.
- The RTL declares the scan ports and ties ``scan_out`` low. The scan stage
  connects them.
- The flops of ``drop_crossing`` are scan flops too, but for the stages of its
  two synchronizers.
- The spare flops (*Spare cells*) are scan flops on the chains of their clock.

Clock gates sit behind ``clock_gate`` (test enable tied to ``scan_en``) and
gate whole register groups. There are 89 of them, 36 of them new in release
3.0 (*Release 3.0, power and area recovery*).

- One in each leg slot (40).
- One in each bank (10), for the update engine, its queue and the head and
  count table.
- One in each price stage (2).
- One in ``def_crossing`` (1), for the shadow definitions.
- One for each of the trigger's 24 leg masks (24), open in reset and in the
  cycle after the mask's definition is written.
- One for each of the output arbiter's 12 record entries (12), open when a
  record is pushed into that entry.

The gating efficiency is reported from the workload's activity.

Spare cells and the metal revision
==================================

Release 2.0 carries spare cells and a metal revision field, so that later
fixes can go in on metal and vias alone. A metal-only change rewires cells
that are already placed, and keeps every base layer of the release.

Metal revision
--------------

``ID`` bits 7:0 hold the metal revision (doc/interface.rst, *Registers*). They
come from ``revision_tie`` in ``ahb_regs`` (``u_ahb_regs.u_revision``), which
has one tie-high and one tie-low cell for each bit (``g_bit[i].u_tie_high``,
``g_bit[i].u_tie_low``). The bit's net leaves one of them, and the other has
no load. Both carry ``dont_touch`` from the RTL, so synthesis keeps the unread
cell and shares neither with any other constant.

- The layout places the eight pairs abutted, in one block next to the read
  multiplexer cells that the tie nets reach. The cells are fixed, and they
  and their nets are under ``dont_touch``, so no repair buffers the nets.
- To turn bit i, a metal-only change moves the bit's loads from the pin of
  one cell to the pin of the other cell of the pair, 0.3 um away. The router
  takes the bit's net anew, and in release 2.1 its wire climbs to M5.
- The revision counts metal-only releases of one base-layer release: 0 for
  release 2.0, 1 for release 2.1, the first metal-only release, and so on.
  The field split holds from release 2.0 on. Release 1.0 read 0x4950_0100 and
  release 1.1, which changed base layers, read 0x4950_0101.
- A metal-only release that turns a bit is an ECO like any other (DR-31). Its
  patches in ``eco/`` change ``VALUE`` of ``u_revision`` and the ID that the
  reference model and ``tb_fabric`` expect, its equivalence run proves the
  rewired netlist against the patched RTL, and its sign-off configuration
  has a frozen table that allows no cell added, moved or resized.

Spare cells
-----------

Spare cells stand in groups. A group holds one spare of each kind below,
some doubled, and one more tie-low cell that ties every spare input of the
group. Spare outputs are open, but a spare flop's output drives the scan
input of the next flop of its chain.

.. list-table:: One group
   :header-rows: 1
   :widths: 14 24 10 52

   * - Kind
     - Cell
     - Count
     - Use
   * - inv
     - ``INVx2_ASAP7_75t_L``
     - 2
     - polarity, and AND and OR from NAND and NOR
   * - buf
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - a hold or slew fix on a rewired net (the flow's hold buffer)
   * - nand2
     - ``NAND2x2_ASAP7_75t_L``
     - 2
     - any small function
   * - nor2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - any small function
   * - aoi21
     - ``AOI21x1_ASAP7_75t_L``
     - 1
     - a term added to a condition
   * - oai21
     - ``OAI21x1_ASAP7_75t_L``
     - 1
     - a term added to a condition
   * - xor2
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - compare, count and parity bits
   * - mux
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - a two-input multiplexer with one of the inverters, since the kit
       has no multiplexer cell; it also holds a spare flop's value
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a register bit on ``clk_core``; groups beside the fabric logic have
       a second one on ``clk_fabric``
   * - tie_high, tie_low
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - a constant for a changed input

The mix follows from the changes that this block has needed. Release 1.1's
change took 20 flops in 13 places (one in each bank engine, in ingest, and in
``ahb_regs`` and ``drop_crossing``) and 603 gates, most of them AND, OR and
AND-OR cells of three to eight inputs, each of which takes one or two NAND,
NOR, AOI or OAI cells and an inverter. A change of that size needs new base
layers again. The spares are sized for fixes a tenth of it: a term in a
decode or a condition, an inverted enable, a pipeline bit or a flag in one
place. Such a fix takes a flop and five to ten gates near the logic that it
changes, which is what a group and its neighbour hold.

Count and spread
~~~~~~~~~~~~~~~~

- A base grid of groups covers the L: 8 columns at W/8 and 6 rows at H/6, a
  group at each point inside the core's L, 36 in all. The nearest group is
  then at most 21.4 um from any point of the core, inside the 25 um that we
  allow from every standard cell to its nearest group of each kind.
- A grid point that falls on an SRAM, its keep-out or a pin channel moves to
  the nearest free place in the rows, so the measure is taken on the placed
  groups, not on the grid. Cells in the pin channels would then be up to
  28 um from a group (DR-33), so each of the six channels holds a group of
  its own, inside the channel's region.
- The distance is taken between centres, in a straight line. A wire to a
  spare can be up to 1.4 times as long.
- One more group stands at the centre of each unit where fixes are likeliest,
  found by querying the unit's cells after the first global placement: each
  bank's engine outside its channel (10), ingest, ``ahb_regs``, the two
  crossings, each walker's step control and price stage, the trigger and the
  output arbiter. The ``ahb_regs`` and crossing groups carry the second,
  fabric flop.
- A ``clk_fabric`` register more than 20 um from a fabric flop gets one in
  its nearest group. In release 2.0 that adds one to grid group g16, for a
  register 32 um from the other three.
- That is 62 groups (36 on the grid, 6 in the channels and 20 at the units)
  of 15 spares and one input tie, and four fabric flops: 934 spares and 62
  input ties, 1.1% of the 85,191 synthesized standard cells, and 111 um2 of
  area. The flow's report gives the count by kind of the built layout.

Spare flops on the clock tree and the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop is useful only if a metal change can clock it and keep it on a
chain. We put every spare flop on the free (ungated) tree of its clock and on
a chain of its domain from the start. Its data input is tied low and its scan
enable is ``scan_en``. A metal change then moves only the data input and the
output, and neither the tree nor the chains change.

- Cost in clock power: one clock pin and its share of a leaf for each of the
  66 spare flops, which are clocked in every cycle, unlike most registers of
  the block, which sit behind clock gates. The power of the spare instances
  themselves is given in the release record (DR-34), since a comparison of
  two whole layouts mixes it with everything else that changed.
- Cost in scan: 62 more bits over the 15 core chains and four on the fabric
  chain, shifted in every pattern.
- The other choice, a flop tied off with its clock pin low, costs nothing
  until it is used. Its use then adds a sink to a clock leaf and cuts a chain
  twice, so the tree's skew and the chain's order change in the metal change.
  We do not take it.
- A fix that needs a gated register uses a spare flop on the free tree with
  the mux spare holding its value while the enable is low. A scan flop has no
  reset, so a register that must clear in reset also takes the reset into its
  data input (a NAND2 or NOR2 spare). The enable and the reset nets are then
  wired to the group too (DR-32).
- The flop stores its data input, and ``QN`` gives the complement, as for
  every scan flop of the block. The ECO script renames the used spare to the
  RTL register's name, so that the equivalence run pairs it by name, and the
  patched RTL writes the register on the free clock with an explicit enable.

Creation and protection
~~~~~~~~~~~~~~~~~~~~~~~

- ``flow/spare_cells.tcl`` makes the groups in the scan stitch stage, after
  its first global placement, so that the spare flops are stitched by location
  with the others. It finds the units by the names of their cells, places each
  group in one row at legal sites clear of taps, SRAM keep-outs, the pin
  channels' regions and the notch, and fixes it there. The placement stage then
  places the logic around the groups. The same script places the revision
  pairs.
- Spare gates, ties and their tie nets are under ``dont_touch`` from the
  start, so no repair sizes, moves or buffers them. The tree builder and the
  tree stage's scan re-order refuse a flop under ``dont_touch``, so the spare
  flops get it right after the re-order.
  Before that they are fixed in place, and the optimizer cannot resize them
  because scan flops are on its don't-use list.
- The spares connect to the supplies like every cell, stand in the DEF, the
  GDS and the netlist written from the layout, and LVS compares them as placed
  cells. Fill goes around them.
- In the equivalence runs ``scan_en`` is held at 0. In release 2.0 the spare
  gates reach no output, and a spare flop's output reaches only a scan input,
  so the spares are outside every compare point. The spares that release 2.1
  uses are inside them, as its patch (*Release 2.1, a metal-only ECO*).
- The integration notes list every spare and revision cell, generated from the
  routed layout (*Spare cells* in the integration notes).


Release 2.1, a metal-only ECO
=============================

Release 2.1 adds ``STATUS.dropped_again`` (*Second drop flag* above) and turns the
metal revision to 1, so ``ID`` reads 0x4950_0201. It goes in on metal and vias
alone, from spare cells of release 2.0's routed and filled database, which
stays as it is and is rebuilt by make. The RTL and test changes are patches in
``eco/`` that ``make eco-src`` applies to a copy, and the layout change is a
script on a copy of the database (``flow/eco_spare.mk``).

Patch netlist
-------------

The patched RTL gives the flag's next state and its read value::

    dropped_again_next = (drop_seen & dropped & ~dropped_clear) | (dropped_again & ~dropped_again_clear)
    dropped_again      <= rst_n & dropped_again_next
    STATUS[4]          =  dropped_again_next

Release 2.0's netlist already holds most of the terms. ``drop_seen`` exists
only inside the cell that makes ``dropped``'s next state, so the patch makes
it again from the synchronized notice and ``seen``. ``dropped & ~dropped_clear``
is the complement of the AND-OR cell that feeds that same cell. The read
multiplexer of ``ahb_hrdata[4]`` (an AO32 whose first input is the bit's read
value, gated by the register's update condition) takes one more term, the
STATUS select that bit 3 already uses, ANDed with the reset-gated next
state. ``eco/dropped_again.v`` is the patch, written in the spare kinds:

.. list-table:: Patch cells
   :header-rows: 1
   :widths: 24 12 64

   * - Cell
     - Kind
     - Function
   * - ``u_drop_seen``
     - nor2
     - ``drop_seen`` from ``~notice_sync`` and ``seen``
   * - ``u_dropped_kept``
     - inv
     - ``dropped & ~dropped_clear``
   * - ``u_clear_n``
     - nand2
     - ``~dropped_again_clear`` from ``status_write_phase`` and ``ahb_hwdata[4]``
   * - ``u_again_next``
     - mux
     - ``dropped_again_next``, the AO22 that also holds the flag
   * - ``u_again_d_n``
     - nand2
     - the synchronous reset term, ``~(rst_n & next)``, the flop's data input
   * - ``u_dropped_again``
     - flop
     - the register, a fabric spare flop, whose ``QN`` is the flag
   * - ``u_again_reset_next``
     - inv
     - ``rst_n & next`` for the read
   * - ``u_read_new_4_n``, ``u_read_new_4``
     - aoi21, inv
     - release 2.0's read value of bit 4, OR the STATUS select AND ``rst_n & next``

This is the recipe of *Spare flops on the clock tree and the chains*
(DR-32). The register has no enable, so the AO22 holds it through its clear
term and no hold multiplexer is needed. The reset is the NAND2 with the
fabric reset that ``dropped`` takes. Clock, scan enable and scan input stay as
the spare flop has them, on the free ``clk_fabric`` tree and its chain, and its
``QN`` still drives the next scan input. The flop stores the complement of the
register, ``~(rst_n & next)``, so that its ``QN`` is the flag with no inverter
behind it. It is the only register of the block that is stored inverted, and
the sign-off's equivalence pairs it by its behaviour.

Release 2.0's nets that the patch joins are found from registers and ports,
and each step checks the cell that it passes:

.. list-table:: Nets of release 2.0
   :header-rows: 1
   :widths: 22 78

   * - Port of the patch
     - Found as
   * - ``notice_n``
     - ``QN`` of ``u_drop_crossing.u_sync_notice.stage_second``
   * - ``seen``
     - output of the inverter on ``QN`` of ``u_drop_crossing.seen``
   * - ``rst_n``
     - input A of the AND2 that drives ``D`` of ``u_ahb_regs.dropped``
   * - ``dropped_kept_n``
     - input B of the OAI21 at input B of that AND2
   * - ``status_write``
     - output of the inverter on ``QN`` of ``u_ahb_regs.status_write_phase``
   * - ``hwdata_4``
     - output of the input buffer of ``ahb_hwdata[4]``
   * - ``status_select``
     - input C1 of the AO332 at input A1 of the AO32 that drives ``D`` of ``u_ahb_regs.ahb_hrdata[3]``
   * - ``read_old_4``, ``read_new_4``
     - input A1 of the AO32 that drives ``D`` of ``u_ahb_regs.ahb_hrdata[4]``: it leaves the first net for the second

Spares and the edit
-------------------

``flow/eco_spares.tcl`` takes each patch cell in turn and gives it a free spare
of its kind (every input but scan and clock on the group's tie, no load on its
output) from the group nearest to the centre of the pins that its nets already
have, and from the next group where that kind is used up. A flop must also be
on the clock tree of the register that it replaces. The patch needs three
inverters and a group holds two, so the third comes from the next group. The edit
cuts each chosen spare's inputs from its group's tie, connects the patch, moves
revision bit 0's two loads to the tie-high cell of its pair, and stops if any
cell has changed master, place or orientation. No cell is added, removed,
moved or resized.

Route
-----

The router moves wires of other nets to make way, clock trunks among them,
whatever their wire type. So ``flow/eco_spare_route.tcl`` reads the edited DEF
into a session of its own, makes every other net special with its shapes as
special wires, and routes only the changed nets on M2 to M7 with release 2.0's
layer settings. ``flow/eco_splice.tcl`` then takes those nets' entries from the
scratch DEF into the edited DEF, and ``flow/eco_spare_finish.tcl`` makes the
database from it, sets ``dont_touch`` again on the spares and revision cells,
runs the router's checker, extracts and times it.

The nets that may get new wires are derived from the patch before any run:

.. list-table:: Nets rerouted
   :header-rows: 1
   :widths: 12 88

   * - Nets
     - Which
   * - 8
     - the patch's own new nets
   * - 9
     - release 2.0's nets that gain or lose a pin: the eight ports' nets, and
       the used flop's ``QN`` net, which gains the AO22
   * - 2
     - the tie nets of the two groups whose spares are used
   * - 2
     - revision bit 0's nets
   * - 0
     - others: the route holds every other wire

That is 21, the ``nets_rerouted`` goal of the sign-off configuration.
Revision bit 0's tie-low net is left with its driver alone, so it loses its
wire and is counted. The turned bit's net is routed again like the others,
and its new wire may climb above M2 (in release 2.1 it reaches M5).

Equivalence and names
---------------------

The used spare keeps its name (``spare_ahb_regs_fabric_flop_1``). The
sign-off's ``equiv`` and ``rtl`` checks pair it with ``u_ahb_regs.dropped_again``
by its behaviour, so the ECO renames nothing and the frozen table has no
exception. DR-32 had planned a rename for this; the runs showed that it is not
needed. Our own proof with eqcheck (``make eco-equiv-routed``, as release 1.1
used) reaches no verdict on this netlist, whether the flop keeps its name or
takes the register's: it ends with exit 2, no relation found between the
registers, against the patched RTL with either synthesis's hints. It is not
part of ``make signoff``, and the sign-off's checks are the proof. The patched
RTL's own synthesized netlist is proved equal to the patched RTL by eqcheck
(``make eco-equiv``).

The spare gates no longer all stand outside the compare points: the used
flop's ``QN`` and the patch reach ``ahb_hrdata[4]``.


Release 3.0, power and area recovery
====================================

Release 3.0 is a base-layer release with release 2.1's function, ``ID``
0x4950_0300 (base-layer release 3, metal revision 0). Its aim is to recover
power and area without giving up any target. The bars are stated against
release 2.1's release run (``make signoff SIGNOFF_FLAGS=--release`` at
31fa3d1) on the same locked workload:

- standard-cell power, ``power_mw - macro_power_mw``: release 2.1 65.1915 -
  52.9995 = 12.1920 mW, so at most 10.9728 mW (90%);
- standard-cell area: sign-off's ``cell_area_um2`` holds the standard cells
  only (its ``utilisation_pct`` is that area with the taps and
  ``macro_area_um2`` over the core), release 2.1 14,761.142 um2, so at most
  14,023.085 um2 (95%). Taking the SRAMs' 3,611.52 um2 off both sides first,
  as the release's request words it, would allow 14,203.661 um2; the bar
  here is the stricter one.

Both are goals of ``signoff/implied_pricer.toml``. Every target of release 1.0
stands, and release 2.0's base-layer weaknesses are to be closed: clock
network slew at most 60 ps at every clock-network pin at SS as well as TT,
no repair cell in an SRAM pin channel's region on the routed design, and RC
correlation within 5% on every layout that the release's flow makes.

Baseline
--------

The baseline is the folded design laid out by release 2.0's flow unchanged
(``runs/power_area_baseline.rst``, where every figure names its run). Its
standard-cell power is 12.40 mW on the workload (sign-off's groups: clock
3.65, sequential 7.02, combinational 1.74 mW) and its standard-cell area
14,753.3 um2. By class (``scripts/power_by_class.tcl``), the registers'
clock pins take 6.58 mW (53%), the clock tree 3.61 mW (29%), synthesized
logic 0.97 mW, the flow's added buffers 0.77 mW, the rest of the registers
0.37 mW, the spares 0.066 mW and the 53 clock gates 0.037 mW. Of the 16,450
registers 11,143 (67.5%) are behind one of the 53 wrapper gates. From
synthesis (11,989 um2 by the LEF, taps left out) to the routed layout the
cells grow by 24%: the scan swap adds 1,198 um2, the net limits 7,105
buffers (765 um2), timing-driven placement 5,541 rebuffer cells (396 um2),
the clock tree 809 buffers (147 um2), taps and end caps 124 um2, spares 111
um2, setup repair at the tree 939 cells (72 um2), hold repair 612 cells (50
um2), and sizing 311 um2. At SS after route no timed endpoint has less than
100 ps of setup slack: the walkers' adder paths are the worst (110.4 ps),
the output arbiter next (130.9 ps).

Measures
--------

Each measure below gives the baseline figure that is its cause, the saving
expected, and its risks. What each gained on a layout of its own is in the
release record.

*Clock gating in the RTL where the workload loads unchanged values
(adopted).* Cause: the registers' clock pins take 53% of the baseline's
standard-cell power, and the baseline's gating report lists 5,373 registers
outside any gate, of which the workload changes 3,508 in fewer than one
cycle in a hundred: 1,310 of the trigger's 1,316, 753 of the output
arbiter's 1,010, all 425 AHB registers on the fabric clock, about 375 in each
walker. The trigger's 24 leg masks (960 bits) change only in reset and in
the cycle after their definition is written; the output arbiter's 12 record
entries (912 bits) only when a record is pushed into them. Each gets a
``clock_gate`` of its own in the RTL, open in exactly those cycles (36 gates,
89 in all), and its hold multiplexers go. Expected: about 1.5 to 2 mW off
the registers' clock pins and the tree's leaf buffers, and some 300 um2 of
synthesized area. A first trial that inferred gates in synthesis instead
(gatesyn's clock gating, 475 kit gates) gave 9.61 mW and 13,565.5 um2, but
it placed kit clock gates outside the wrapper and freed them from the kit's
don't-use list, against the architecture's rule that clock gates come only
through ``clock_gate`` (DR-11, DR-44); it is not used. Risks and how they are
met:

- Timing at SS: the enable path ends at the gate, whose clock arrives ahead
  of its registers. The enables come from registers (the trigger's pending
  definition, the arbiter's push and write pointer), none from a port, and
  sign-off times the gating checks at every corner.
- Hold: the gate's latch holds the enable through the high phase; registers
  behind a gate see a later clock, which the tree balances against the free
  branches, and hold is repaired as before.
- Slew: a gate drives 40 or 76 registers. The tree stage's slew loop, which
  sized only buffers, now puts a clock buffer behind a gate whose net is over
  the aim; the gate keeps its wrapper's cell, since the kit bars gates of
  other drives from every optimizer.
- Scan shift: the wrapper ties the test enable to ``scan_en``, so every
  register clocks in shift; the scan flush runs through all 16 chains, and a
  case with one gate's test enable tied low must fail it.
- Equivalence: the gates are in the RTL, so eqcheck and sign-off's ``equiv``
  and ``rtl`` compare like with like, as for the 53 gates before.
- IR drop and spare reach: the release run measures drop per rail (``ir``)
  and the floorplan check measures each spare kind's reach on the routed
  design; neither is assumed.
- Headroom for the next metal ECO: routed setup at SS of at least 45 ps
  (release 2.1's own ECO cost 14.2 ps, and the flow's run-to-run noise is
  about 30 ps). A metal change to a gated register's load condition drives
  its gate's enable net through spare gates (a NAND2 and an INV for an added
  term), which the gating check at SS then bounds; taking one bit off its
  gate instead costs a spare flop and an AO22 for that bit.

*Clock-network slew at SS (adopted).* Cause: release 2.0's routed layout had
61.8 ps at the bid price stage's clock-gate output at SS, since the tree
stage's slew loop sized only buffers. The loop now covers the nets that gates
drive, by a clock buffer behind the gate (the gate keeps its wrapper's cell).
Expected: every clock-network pin within 60 ps at SS and TT, by the project's
clock report on the routed layout. Risk: one more buffer level behind such a
gate, which the tree's balancing sees.

*Repair cells out of the SRAM pin channels (adopted).* Cause: the repair
commands put a new cell in the region group of the cells that it is built
beside, so the legalizer kept it inside the channel's exclusive region; the
baseline's routed layout holds seven such cells (three ``remap``, three
``load_slew``, one ``hold``). A channel may hold the SRAM wrapper's cells,
registers that drive an SRAM input, buffers and inverters that drive only the
channel's SRAM inputs and wrapper cells (synthesis buffers, the SRAM clock
branch, hold buffers at the SRAM pins and repair buffers on the wrapper's own
nets), the channel's spare group, taps and fillers; any other cell is a
repair cell out of place. Before each legalization the flow takes such cells
out of the channel groups (``flow/channel_regions.tcl``), and the floorplan
check runs on the routed design as well as after placement
(``make route-check``, with three failing cases). Expected: none left, at no
cost that three sample runs could separate from the flow's noise of about 30
ps. Risk: a wrapper net whose repair cell moves out leaves the channel and
comes back.

*Net limits re-derived (adopted: slew bound 160 ps).* Cause: ``flow/net_limits.tcl`` holds signal
nets to 120 ps of slew, 48 loads and 80 um of wire, which cost 6,962 buffers at
placement in the baseline, 5,938 of them for the slew bound alone. On the
routed baseline the nets that slew repair drove have a median slew of 47 ps
and at most 85 ps; routed without any bound, the worst RC correlation path
ran through weak nets at 128 to 146 ps and failed the 5% bar. A bound of 160
ps with the length and fanout bounds kept adds 3,153 buffers at placement
instead of 6,962, and a routed run at 160 ps and 80 um passed RC correlation
(+1.55 / +0.92 / +2.70%). Expected: about 3,800 buffers (some 300 um2) fewer.
Risk: setup at route moved within the flow's noise in that one run, and RC
correlation rests on one run; the release run measures RC correlation on its
own layout, and a downsized or unbuffered driver into a gate's enable or an
SRAM pin is timed by sign-off at every corner.

*Timing-driven placement without its own buffering (adopted after the
first layout with the measures above, which missed the area bar by 166
um2; it came after the review).* Cause: timing-driven global placement
buffered and sized as it placed, 5,870 cells in the baseline, 5,541 of them
(396 um2) kept to the routed layout, though placement's own repair and the
later stages work to the stage margins in any case. The placer now weights
nets by timing but leaves the netlist alone (``-keep_resize_below_overflow
0``). Expected: a few hundred um2. Risk: less setup slack after route, since
repair at placement then fixes slew with smaller buffers placed after the
fact; the release layout keeps +81.5 ps at SS by sign-off, against the 45 ps
kept for a metal ECO. Repair at placement adds 6,417 buffers there, against
the 3,153 that the 160 ps bound alone gave on the placer's own netlist.

*Power recovery by sizing down where the route leaves slack (judged).*
Cause: repair sizes cells up and swaps them to faster thresholds on the
placement estimate; routed slack at SS is positive on most paths (see the
baseline's slack distribution). Expected: a small leakage and area saving.
Risk: hold at FF and slew at SS on downsized drivers: sizing down every
buffer and inverter of x4 or more with 300 ps of routed setup slack took
hold at FF from 10.0 to 5.7 ps and put 75 pins over the kit's 320 ps slew
(DR-52). Not taken.

*Hold mended by sizing and clock arrival (judged, not taken).* The
baseline's hold cells are few next to the added buffers (``runs/power_area_baseline.rst``),
and the SRAM inputs already rely on the clock lead rather than buffers.

*Fewer tree levels and gates toward their registers (partly by the first
measure).* Inferred gates are placed among their registers by the placer,
since they are ordinary cells of the netlist; the wrapper gates stay as they
are.

*The rest of the registers that load unchanged values (judged, not taken
here).* After the trigger's masks and the arbiter's entries, the AHB
registers (425, on the fabric clock, 0.20 mW of clock pins), the ingest
queue and about 375 registers in each walker remain free and mostly
unchanged. Each needs its own enable in the RTL for a smaller saving, and
the bar is met without them; they are left for a later release, with the
baseline's report as their reason.

*The spare flops' own clock power (judged, kept).* The 66 spare flops take
98.6 uW (0.8% of standard-cell power). A gate of their own would cost about
as much clock power as it saves, and a flop that a metal ECO takes must be
clocked without a base-layer change. They stay on the free tree.


Release 4.0, 1 GHz speed grade
==============================

Release 4.0 is a base-layer release for the product's faster grade, which
runs the core clock at 1.000 GHz (period 1.000 ns) to cut the pricer's
latency from 27.3 ns to 22.0 ns (22 cycles). The decoder and the trigger
block move to the same clock, and their port budgets stay in nanoseconds.
The corner is unchanged (SS, 0.63 V, 100 C, 5% OCV, 37 ps setup and 8 ps
hold uncertainty), and so are the outline, the pins and their order, the
function, the modes and the tests. ``ID`` reads 0x4950_0400 (base-layer
release 4, metal revision 0) with the revision ties at 0x00. The RTL, the
floorplan inside the outline and the flow may change, each change with its
reason from a report.

Every other target stands: setup and hold at SS, hold at FF, SLVT at most
35% of instances, IR drop 2% a rail, signals on M1 to M7, clock slew at
every clock-network pin at most 60 ps at SS and TT, the SRAM clock lead,
RC correlation within 5%, spare cells, balanced and flushed scan chains, no
repair cell in an SRAM pin channel, stage margins from measured losses, and
the coverage and mutant bars.

Fixed by the locked bench
-------------------------

The top-level bench is locked. Its run fails when the latency of an
isolated top-level update passes 22 cycles (the worst case of *Latency
budget*), and its checks assume six record buffer entries a side. The 24
cycles of the requirements therefore leave no cycle to spend here: no
stage may be added on the path from an accepted update to its first
record, and the output buffer keeps its depth. Work moves between the
existing stages, or out of the path, instead. The bench passes all 12 runs
at 1.000 ns on release 3.0's sources with its figures unchanged (level
interval 3, update interval 16, latency 22 cycles).

Goals
-----

The goals of ``signoff/implied_pricer.toml`` change with this release:

- the core period: ``clk_core`` at 1.000 ns in ``design.json`` (period and
  target) and in both SDCs, and the signed-off ``period_clk_core_ns`` at
  most 1.000;
- standard-cell power (``power_mw - macro_power_mw``) on the locked
  workload at 1.000 GHz at most 110% of release 3.0's energy per core
  cycle: 9.700 mW x 1.2412 x 1.10 = 13.244 mW (release 3.0's recording
  run at 963db7a);
- standard-cell area (``cell_area_um2``) at most 105% of release 3.0's
  13,892.2 um2, that is 14,586.8 um2, which is also under release 2.1's
  14,761.1 um2.

The headroom for the next metal ECO stays 45 ps of routed setup slack at
SS. It was set from release 2.1's own ECO (14.2 ps) and the flow's
run-to-run noise (about 30 ps), and neither scales with the period: spare
gates are as slow at 1.000 ns as at 1.2412 ns. At 1.000 ns it is 4.5% of
the period instead of 3.6%.

The release record also gives, with no bar: standard-cell power at 805.66
MHz on the same layout and workload, latency in ns, the SLVT share, hold
cells, and setup at 1.2412 ns on the same layout, which decides whether
the 805.66 MHz product can take this release.

Baseline
--------

Measured before any change (``runs/speed_grade_baseline.rst``, where each
figure names its run). Release 3.0's routed layout timed at 1.000 ns, with
nothing else changed, has a worst setup slack of -169.3 ps at SS and 1,711
failing endpoints of 33,943. The failing paths are deep logic, not wire:
97 to 99% of their delay is in cells. By class:

- update dispatch, ingest to the bank queues: 761 endpoints, worst -102.4
  ps, 21 cells with 9 to 11 buffers, worst toward the west arm's banks;
- the walkers' step (bank minimum to step minimum, step minimum to the
  slots' remaining quantities): 351 endpoints, worst -133.7 ps, 24 to 26
  cells;
- the rest of the walkers: the price stage's partial products (worst
  -155.4 ps, 22 to 26 cells, half of them SLVT already), the bank partials
  and the port requests: 393 endpoints;
- the update engine's announce to the trigger (``job_row`` to the
  protected and offered strategy): 104 endpoints, worst -169.3 ps, 24 to 29
  cells;
- ``imp_ready`` to the output register: 76 endpoints, worst -162.7 ps, 11
  cells with 5 buffers;
- inside the update engine: 25 endpoints, worst -25.9 ps.

The port budgets leave, at 1.000 ns and less the setup uncertainty, 528
ps inside for the ``upd_`` inputs and ``upd_ready`` and 403 ps for
``imp_ready`` and the ``imp_`` outputs. Release 3.0 uses 356 ps on the
``upd_`` inputs (+94.0 ps), 55 on ``upd_ready``, 92 on the ``imp_``
outputs, but 487 ps on ``imp_ready``, which is the one port group over its
share.

A trial layout of release 3.0's sources with only the period changed
shows what the flow alone does. Synthesis meets 1.000 ns by its own
estimate with 3 ps to spare. Placement's repair, which changes only the
cells of the failing paths, makes no change and leaves -105.5 ps, 179 ps
short of the placement margin, then 74 ps. The tree stage's repair then
resizes about 33,700 cells and adds 3,700, and the route closes at +43.5
ps setup and +11.2 ps hold, but the schedule of stage margins fails at
placement. The RTL must therefore take the deep paths out, so that
placement meets its margin without a design-wide resize.

Measures
--------

Each measure gives the paths it addresses, what it changes and its cost.
None adds a cycle of latency or a multicycle path. Each aims at the
placement margin of that release, 74 ps, on its own paths (DR-58), so that placement closes by
changing a few cells, as in release 3.0. The placement figures below are
each unit's own trial placement at 1.000 ns; the release record gives the
whole design's.

*Output stage with imp_ready as a select only (adopted, DR-59).* Paths:
``imp_ready`` to the 76 bits of the output register, -162.7 ps. The next
record and its side already came from the buffers ahead of ``imp_ready``,
but synthesis folded the late load enable into the record multiplexer. The
next record is now a registered choice held apart from the load, and the
buffer counts are prepared both ways, so that ``imp_ready`` passes one OR
gate and its buffer tree to each register's load choice. No register and
no gate is added: ``imp_ready`` reaches no gate's enable (DR-49), and the
buffer depth and the credits stay at six. Trial: +116.2 ps to ``imp_data``
and +82.6 ps to the buffer counts.

*Busy and done tests in the trigger (built, measured, not taken, DR-56).*
Paths: the engine's announce (``job_row``) and ``upd_done`` to the
trigger's offer and protection registers, -169.3 ps. A rework decoded the
busy and done status once into vectors by contract, made each strategy's
test an AND-OR with its leg mask and the round-robin priority a prefix OR
of three levels; it reached +1.6 ps in its trial and cost 127 um2 of
synthesized area. The done test must keep its cycle, since the latency has
no cycle to spare. The review's fix, a registered cover vector of 24
strategies in each bank, reached +120.4 ps in a trial but took the start
utilization to 53.1%, over the floorplan check's 53%. A second trial on top
of the rework had each bank send the ladder that its status will show in
the next cycle, registered one-hot in the trigger (50 registers), so that
each strategy's cover is read from those registers and the leg masks as
they stand; it reached +80.0 ps, at 41 um2 over release 3.0's trigger. None
is taken: with placement's repair over the whole design (below) these paths
have +135.9 ps at placement with release 3.0's trigger, and the area bar
binds (see *Area*).

*Dispatch decoded at the input register (adopted).* Paths: ingest to the
bank queues, -102.4 ps, 761 endpoints. The bank, row and drop are decoded
on the way into the input register, and the held update is offered to its
bank from registers, one offer bit a bank with the data on shared wires.
The bank writes it into its two-entry queue at the edge where the queue has
room, and decides it one cycle later, so that the push lands one cycle
earlier and the decision in the same cycle as before; ``upd_ready``, the
drop cycles, busy, done and the latency keep their cycles. Trial: +291.0
ps, and +92.1 ps on the port paths that now carry the decode. Cost: ingest
loses its second copy register (481 to 239 cells), each bank gains about
160 cells for checking both queue entries at once.

*Update engine's next state (adopted).* Paths: the engine's state to its
counts and head pointers, -25.9 ps. Both queue entries are checked in
parallel, the state encoding gives "uses the SRAM port" one bit, head and
count are written through a one-hot ladder select, and a job that needs no
move is found in the plan state. Trial: +89.1 ps, the worst bank path.

*Price stage rebalanced (built, measured, not taken).* Paths: reciprocal and biased sum to the
partial products, -155.4 ps, and the products to the rounded price, -108
ps. The multiply keeps its stage count. Stage 1 takes the offer bias as an
eleventh row of its carry-save tree, stage 2 adds in blocks of 12 and 13
bits with both carries in, stage 3 forms each reciprocal byte's rows and
reduces them to a carry-save pair, stage 4 reduces the ten rows to two,
and stage 5 adds in blocks of at most 14 bits with both carries in; the
carry select, tick mask and overflow run in the walker's record assembly
cycle. Every carry chain is short, because synthesis builds each add as a
ripple sized to its own estimate. The result is the same as before for
every input (the unit bench's exhaustive reciprocal check and the
reciprocal bound script). Trial: +139.6 ps. Cost: 561 flops and 253 um2
over both price stages. Not taken: with placement's repair over the whole
design the release 3.0 price stage has +131.8 ps at placement (its
products are the placement's worst paths), and the area bar binds.

*Walker step with less logic in each stage (adopted, DR-57).* Paths: bank
minimum to step minimum and step minimum to the remaining quantities,
-133.7 ps, the slots to the bank partials, -106.8 ps, and the port
requests, -72.1 ps. The recurrence stays three register stages. Stage 1
compares every pair of slots inside four groups of neighbouring banks (0
and 1, 2 to 4, 5 and 6, 7 to 9), masks inactive slots at the compare
outputs and registers each group's minimum with a flag for each slot that
holds it. Stage 2 compares the four group minima with six comparators,
registers the step's minimum once for each group and a match flag for each
slot. Equal minima are the same value, so the lower bank no longer needs
to win a tie. Stage 3 reads its zero test from the match flag, not from a
32-bit compare after the subtract. The partial price sum is a prefix adder
written out, and at a load the walker writes the read port's level and row
from its own decode. Trial with a copy of the minimum for each bank:
stage 1 +89.1, stage 2 +113.5, stage 3 +104.3, partials +116.6, port
requests +112.8 ps. The copies for each bank cost 384 registers against
one for each group, whose stage 3 had +49.7 ps in the same trial; the
release keeps one copy a group, and placement's repair closes stage 3. The partials and
the port requests were not in the reviewed plan; they came with this
measure.

*Placement's repair over the whole design (adopted, after the review's
fallback).* The first placement
with the RTL measures above (all but the registered cover vectors) had
-41.5 ps, on the new decode from ``upd_data`` to the ingest offer bits and
on the trigger's bank paths, with 108 endpoints under the margin. Placement's
repair, limited since release 3.0 to a few cells of the failing paths,
changed no cell there. On the same placement, repair over the whole design
resized 14,637 cells, took out 1,614 buffers and added 580, for 0.9% less
area, and reached +148.8 ps. Placement now repairs the whole design to its
margin, as the reviewed plan allowed if the RTL fell short.

*Area (added after the review).* The first whole layout with every RTL
measure above built (c223807) routed +92.7 ps of setup but 14,912.0 um2 of
standard cells, 325 um2 over the bar: synthesis gave 546.8 um2 more than
release 3.0's sources at 1.000 ns, of which 855 more registers took about
311 um2 (each scan flop is 0.364 um2). The cells that the flow adds after
synthesis were the same as in the trial. The release therefore keeps the
RTL measures whose paths sizing cannot mend or that cost no area (the
output stage, the dispatch, the update engine and the walker's step with
one minimum copy a group), and leaves the price stage and the trigger as in
release 3.0. Synthesis also works at the layout's late derate of 5%, not
10%: with placement repairing the whole design, the extra margin only cost
area (166 um2 routed on c223807's sources). Together these routed 14,290.6
um2 with +66.3 ps of setup in the flow's own report.

*SLVT by timing.* The repair stages pick the threshold by slack, as
before (release 3.0 2.95% SLVT, the trial 3.92%). SLVT goes only where
repair puts it on failing paths, and the project's Vt report checks the
35% on the routed layout. No cell is made SLVT by hand.

*Floorplan (judged, unchanged).* The failing paths hold 1 to 7% wire. The
west arm's banks are the dispatch's far end, and the dispatch measure takes
that path's logic out. Moving banks inside the fixed outline would change
the SRAM channels, the power grid and the pin channels for no path that the
reports blame on distance.

*Useful skew (judged, not taken).* Only the SRAM lead, which the
specification states and proves, shifts a clock on purpose. Skewing the
step's registers would move slack round the recurrence, whose three stages
are all near the limit, and would cost hold at FF and the scan shift's
hold; nothing in the baseline calls for it.

*A multicycle path on the price stage or the dispatch (rejected).* The
architecture forbids it for the multiply, and the dispatch's rate of one
update in 16 cycles does not hold in every cycle of the queue's logic.

*A pipeline stage on the latency path (rejected).* The requirements allow
24 cycles, but the locked bench fails any latency over 22.

The RTL of release 4.0 froze at b4f63cd, with the measures adopted above.
Its recording run (``make signoff SIGNOFF_FLAGS=--record`` at 136ebf7) signed
off at 1.000 ns with +73.9 ps of setup and +9.8 ps of hold, 11.647 mW and
14,290.6 um2 of standard cells (``runs/release_4_0.rst``).

Risks at the new period
-----------------------

- Hold: the same cells and corners, so hold at FF moves only with the
  faster cells on short paths; hold repair works to its margins as before,
  and the release record counts the hold cells.
- Crossings: the bound is one core period without clock latency, now
  1.000 ns, below the locked 1.2412 ns. The handshake's levels and the
  definition payload each reach one synchronizer or capture register. The
  figures in core cycles are derived again in *Reset timing*, *Bound of the
  flag* and *Second drop flag* (DR-61).
- SRAM lead: the 40 to 60 ps lead at FF is a skew in the tree, and at SS
  (52 to 79 ps) it comes off the paths into the SRAM pins, which had +135.3
  ps on release 3.0's layout at 1.000 ns. Placement times ideal clocks and
  does not see it, so the release record gives the worst SRAM input slack
  at SS (DR-60). The read path keeps about 625 ps.
- Scan shift runs at 100 MHz as before; the shift SDC uses the core period
  only for the crossing bound.
- RC correlation: more or larger repair buffers can move the worst path's
  figure, which sat at 4.89% in release 3.0; the release run measures it on
  its own layout.
- Synthesis sizes each block to its own estimate, 5% of late derate past
  the layout's; the placement margin rests on that estimate holding.

Release 5.0, rectangular derivative
===================================

Release 5.0 adds a second hard cell, ``implied_pricer_rect``, for a
placement in which the decoder abuts the block's east edge instead of
sitting in a notch. It is release 4.0's design: the same RTL, locked bench,
clocks (core at 1.000 ns), modes, ports and targets, laid out on a
rectangle. The L block stays as release 4.0 built it, and a chip can hold
both cells.

- Names. The sign-off level is ``implied_pricer_rect``
  (``signoff/implied_pricer_rect.toml``). The RTL's top module stays
  ``implied_pricer`` for simulation and sign-off, and the views step renames
  the cell to ``implied_pricer_rect`` in the GDS, LEF, Liberty, netlist and
  SPEF.
- ``ID``. The derivative reads 0x4952_0500: part 0x4952, base-layer release
  5, metal revision 0. The define ``IMPLIED_PRICER_RECT`` in
  ``designs/implied_pricer_rect.json`` selects it in ``ahb_regs`` and in the
  reference model. Without the define the RTL, its netlist and ``ID``
  (0x4950_0400) are the L's.
- Flow. The same stage scripts build both cells. What differs is held in
  one settings file per cell (``flow/cells/NAME.tcl``: the outline kind, the
  frozen height, the SRAM channel width and the pin placement), and
  ``make CELL=implied_pricer_rect`` builds the derivative in ``build/rect``.
  The L's final DEF must stay equal to release 4.0's.

Outline and sizes
-----------------

The rectangle is W by H with W = 1.5 H and no notch. Utilization is the area
of standard cells, taps and SRAMs over the core, W * H = 1.5 H^2. From
release 4.0's netlist the floorplan stage measures 11,873.3 um2 of cells,
1,191.8 um2 of scan flop growth, 3,611.5 um2 of SRAMs and an estimate of
117.5 um2 of taps, so 16,794.1 um2 in all.

- Height. H = sqrt(16,794.1 / 0.52 / 1.5) = 146.7 um, taken to the nearer
  multiple of 2.16 um: 146.88 um (68 x 2.16 um), so that both
  SRAM rows sit on the row grid and the M4 tracks.
- Width. W = 1.5 H on a 0.432 um grid: 220.32 um.
- Utilization at the start of placement: 16,794.1 / (220.32 * 146.88) =
  51.9%.
- Die. With the 2.16 um core margin the die is 224.64 x 151.20 um =
  33,965.6 um2, under the L's 34,590.8 um2.
- Quarters. Each quarter is 110.16 x 73.44 um; no quarter may be above about
  60% once placed.

The outline is derived by the floorplan stage and is frozen in
``flow/cells/implied_pricer_rect.tcl`` (core height 146.88 um) before the
first route. The locked limits bound the die area to the L's 34,590.8 um2;
the floorplan check in CI holds the outline's shape, its 1.5 : 1 ratio, the
pin sides and the SRAM rows, as it holds the L's (DR-64).

Regions, from the data flow
---------------------------

The decoder sits against the east edge, so updates arrive there and the
banks go as close to it as their count allows.

- Ingest sits at the middle of the east edge, next to the ``upd_`` pins.
- Banks 0 to 4 have their SRAMs in a row along the north edge and banks 5
  to 9 along the south edge. Both rows start at the east edge and run west,
  in the order and orientations of the L's east arm (MY, R0, MY, R0, R0 from
  west to east). Pairs face each other's pin edge across a shared channel,
  and the east-most bank of each row faces the back of its neighbour across
  a channel of its own. Each channel keeps the L's width, 13.824 um (13.952
  um between pin edges), at least 8 um (DR-8). Snapped to the 0.432 um grid
  from the east end, a row is 125.58 um long: in die coordinates it runs
  from x = 96.768 um (bank 0 or 5) to 222.352 um, 0.128 um inside the core's
  east edge (DR-62).
- Each channel is an exclusive region that holds only the SRAM's input
  multiplexers, the registers that drive the SRAM's pins and the channel's
  own spare group, which is a member of the region, as on the L (DR-67).
- Each bank's engine and its four leg slots (two a side) sit in the band
  between the rows, beside their SRAM. The band is 103.68 um high, so a
  slot can sit up to about 75 to 90 um from its bank's pins (across the
  band and along the bank's slice), about as far as on the L (85 um), and
  no inner corner gathers the read data (DR-66). The ten banks' read data to the forty slots runs
  north and south across the band, and the walkers' per-bank minimum and
  price partials run west along it.
- The west 94.6 um of the core (to die x = 96.768 um), beside the SRAM
  rows, holds both walkers'
  minimum-tree roots and step control, both price stages, the trigger and
  the output arbiter, with the output arbiter at the south edge next to the
  ``imp_`` pins.
- ``ahb_regs`` and ``def_crossing`` sit at the west edge next to the
  ``ahb_`` pins.
- The bank region east of x = 96.768 um holds the ten SRAMs, the engines,
  the ingest and most of the slots, so its quarters fill faster than the
  west ones. The slots and engines of the west-most banks spread west of the
  rows without bounds. If a quarter is still above about 60% once placed,
  the rows move west (DR-63).

::

          0            96.8 um                                W
     H    +----------------+-----------------------------------+
      S   |                | S0 : S1  S2 : S3 : S4             |
      S   | trigger        | bank 0-4 engines, leg slots       |
      C   | price stages   |                                   u
      C   | walker roots   |        leg slots, walker          u
      A   | def_crossing   |        partials      ingest       u
      A   | ahb_regs       | bank 5-9 engines, leg slots       |
      A   | out_arbiter    | S5 : S6  S7 : S8 : S9             |
     0    +------iiiii-----+-----------------------------------+

   S scan_   C clocks, resets   A ahb_   u upd_   i imp_
   Sn SRAM of bank n   : pin channel

First placement
---------------

The first placement of the rectangle (the release's flow, ``make
CELL=implied_pricer_rect layout``, with ``scripts/unit_area.tcl`` on its
``5_place.odb``) put the units as planned, except that the trigger went to
the north-west corner beside the offer price stage, and the bid price stage
took the south edge under the output arbiter. The rectangle was 51.9% full
at the start of placement and 55.4% once placed, with 53.7% in the
north-west, 51.9% in the south-west, 58.5% in the south-east and 57.5% in the
north-east quarter.

.. list-table:: Placed area by unit, first placement
   :header-rows: 1

   * - Unit
     - Area (um2)
     - Centre (um)
   * - ladder banks (engines and wrappers)
     - 2,894.6
     - (152.4, 76.6)
   * - bid walker: slots, control, price stage
     - 2,000.1, 1,324.6, 770.4
     - (110.8, 70.8), (101.7, 71.9), (50.8, 25.8)
   * - offer walker: slots, control, price stage
     - 2,007.3, 1,328.3, 733.3
     - (135.5, 81.3), (121.9, 81.7), (31.4, 90.3)
   * - trigger
     - 956.8
     - (48.3, 118.6)
   * - output arbiter
     - 456.2
     - (42.7, 45.8)
   * - AHB registers and crossings
     - 509.3
     - (19.4, 64.5)
   * - ingest
     - 46.8
     - (198.8, 77.3)
   * - cells added by placement, spares, taps
     - 1,031.0, 132.0, 112.6
     - 
   * - SRAMs
     - 3,611.5
     - (158.2, 75.6)

Pin plan of the derivative
--------------------------

Each group is centred on its point, one pin every 0.384 um (every eighth
track), so that each pin has free tracks beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 24

   * - Group
     - Edge and centre
     - Pins
     - Layer
   * - ``upd_``
     - east edge, at H/2 (between the bank rows)
     - 79
     - M4
   * - ``imp_``
     - south edge, midway between the west edge and the south bank row
     - 78
     - M5
   * - ``ahb_``
     - west edge, at H/4
     - 93
     - M4
   * - clocks and resets
     - west edge, at H/2
     - 4
     - M4
   * - ``scan_``
     - west edge, at 3H/4
     - 34
     - M4

Signals use M1 to M7; M8 and M9 carry power only. The port budgets are the
L's: 435 ps for ``upd_``, 560 ps for ``imp_`` and 1.25 ns for ``ahb_``.

Power, clocks and spares
------------------------

- Power grid. The L's grid (*Power grid*) over the whole rectangle: M1 and
  M2 rails, M5 straps at 2.7 um, M6 and M7 at 5.4 um, M8 and M9 at 21.6 um
  with the supply pins on M9, and the M5 straps dropped onto each SRAM's M4
  supply pins. With no notch every strap runs the full width or height.
- Clocks. Both clocks enter at the middle of the west edge. The tree script
  is the L's: its buffers, SRAM clock taps and bounds find their nets and
  pins by query, and the SRAM clock lead (40 to 60 ps at FF) is built the
  same way. The core tree's longest reach, from the clock pin at the middle
  of the west edge to the pin edge of bank 4 or 9, is about 257 um
  (Manhattan), against about 304 um on the L (DR-65).
- Spares. The base grid of 8 x 6 points over the core gets a group at all
  48 points (36 on the L, whose notch takes 12), plus one group in each SRAM
  channel and one at each unit where fixes are likeliest, as on the L. The
  revision ties are placed as on the L.

Targets and goals
-----------------

Every target of release 4.0 holds, with the locked limits of
``signoff/implied_pricer_rect.limits.toml`` (the L's, plus the die area at
most 34,590.8 um2). The goals of ``signoff/implied_pricer_rect.toml`` are
the core period at most 1.000 ns, standard-cell power at most 12.229 mW
(105% of release 4.0's 11.647 mW on the same workload) and standard-cell
area at most 15,005.1 um2 (105% of release 4.0's 14,290.6 um2). Stage
margins are the L's (``flow/margins.tcl``) unless this outline's measured
losses call for more. The rectangle's first layout lost 41.4 ps of setup from
placement to the tree (the margin was then 74), 5.0 ps of setup and 7.3 ps
of hold from the tree to global route (margins 22 and 12), and gained 8.2 ps
from global to detailed route, so the L's schedule holds for it (``make
CELL=implied_pricer_rect stage-margins``).

Verification plan
=================

The testbench is self-checking and works at the top level. It is written from
this specification and the interface specification, not from the RTL,
around a transaction-level reference model in SystemVerilog. It checks every record on ``imp_`` against the model and every
AHB response against the register rules. It has at most 12 runs, under 40
seconds together, each with a watchdog.

Reference model
---------------

The model is transaction level and knows no cycle of the RTL.

- It applies every accepted update to its 80 ladders, with the drop rules of
  the interface specification, and keeps each ladder's recent versions.
- It keeps the definition registers and the values that the core's copy may
  hold while a copy or the copy of all 24 is under way.
- For each walk seen on ``imp_`` it takes, for every leg, the ladder versions
  that the walk may have read. They are those written within a window before
  the walk's first record, which grows with any output stall before it. The
  records must equal the model's walk over one choice of versions, or a strict
  prefix of it for a cancelled walk.
- It keeps the trigger block's book for each strategy and side, built from the
  records by the ``first`` rule. Once the traffic stops and no record comes for
  a while, every book must equal the book that the final ladders and
  definitions give, so every strategy owed a walk must have had one.
- A core reset empties its ladders, and updates not yet written are lost.
  After it every definition is copied again.

Bench figures
-------------

Each figure is measured by a monitor in the bench, on the run that prints it,
as a line ``FIGURE name value``. The sign-off holds each to its goal under the
name ``bench_`` followed by the figure's name.

.. list-table::
   :header-rows: 1
   :widths: 27 58 15

   * - Figure
     - Definition
     - Goal
   * - ``level_interval_cycles``
     - the largest number of cycles between two successive records of one walk
       on one side, taken over walks of 4 to 20 legs in which no step advanced
       more than one leg and ``imp_ready`` stayed high, while both sides were
       walking
     - at most 3
   * - ``update_interval_cycles``
     - the number of cycles per accepted update, over a sustained stream
       offered at one update every 16 cycles and spread across contracts
     - at most 16
   * - ``top_latency_cycles``
     - the largest latency as defined in *Latency budget* over the run
     - at most 24
   * - ``drop_flag_fabric_cycles``
     - the largest number of fabric cycles from the end of a drop's core
       cycle to the end of the address phase of the first ``STATUS`` read
       that returns the flag, with ``STATUS`` read in every cycle and no
       clear in between. The drops run prints it, and the latency run holds
       its own drops to the same goal
     - at most 19

Runs
----

The bench has eleven tests, selected by ``+test=NAME``, in twelve runs: random
also runs with a second seed, and resets with a short, randomly initialised start.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - a built book and random strategies, a sustained stream at one update
       every 16 cycles spread across contracts (with 3% malformed), then a
       throughput and a latency phase. It prints ``update_interval_cycles``
       and gives the activity for power.
   * - throughput
     - walks of 4 and 20 legs on both sides at once over the same banks, with
       one advance per step, ``level_interval_cycles``
   * - latency
     - isolated new, change and delete at level 0 on legs of enabled
       strategies, ``top_latency_cycles``, then malformed updates, which must
       give no record, with ``STATUS`` read in every fabric cycle
   * - shifts
     - updates at every level on legs of strategies being walked, and the
       half-moved ladder case of DR-1
   * - backpressure
     - ``imp_ready`` low for 1 to 20 cycles at every phase of a walk, then at
       random
   * - prices
     - leg counts 4 to 20, every tick, remainders, the top of the range and
       offer overflow
   * - ahb
     - register map (``ID`` 0x4950_0300), sizes, errors, wait states, the
       ``STATUS`` write's OKAY with no wait state and the ``ID`` write's
       ERROR, and writes during the core reset, with the AHB-Lite protocol
       checker
   * - resets
     - each reset alone and both together, at the specified minimum, in
       mid-traffic and in each cycle of a definition transfer, an AHB access
       in the first cycle after the fabric reset ends, and AHB writes during
       the fabric reset, which must take no effect. The fabric reset is placed
       so that its registers are first reset at each fabric edge from the
       wait state of a write of ``DEF[1]`` to 12 edges after the write ends,
       while ``DEF[0]`` is enabled and its copy done (``STATUS`` bits 2 to 0
       read 0). Strategy 0 must then be walked with that definition until
       the reset ends (DR-13)
   * - starvation
     - sustained updates on the legs of a 20-leg strategy, whose walks must
       still complete
   * - random
     - everything at random, with definition changes, stalls and resets
   * - drops
     - ``STATUS.dropped``: each malformed class sets the flag, at the edge of
       *Dropped flag* when the crossing is idle and within the bound in every
       case; the clear; a clear in the drop's fabric cycle and at the edge
       where the notice arrives; drops every second core cycle; a core reset
       alone in mid-traffic with the flag set and with it clear; a fabric
       reset alone with a notice in flight; a read in the first cycle after
       each reset ends; both resets at their minimum, alone and together,
       from a random start and in each cycle of the notice's handshake, with
       and without a drop waiting behind it (DR-24); level drops on banks 5
       to 9 while a strategy walks on contracts 30 to 33 under updates.
       ``STATUS.dropped_again``: two drops far apart, two core cycles apart on
       an idle crossing and in one core cycle, two drops across a clear, a
       clear of each bit alone and of both, a notice at the edge of a clear of
       bit 4 and at the edge of a clear of bit 3 with the flag set, two drops
       waiting behind one notice with a clear between the notices, and a core
       and a fabric reset with both flags set. It prints
       ``drop_flag_fabric_cycles``

Every run also fails when a figure passes its goal, or when a latency passes
22 cycles, the worst case of *Latency budget* without contention. Every run
with a core reset fails when ``imp_valid`` is high after the reset and before
``upd_ready`` first rises, since every ladder is busy until the post-reset
clear ends (DR-15).

The model takes the core's definitions to stay as they were through a
fabric reset, until the copies that follow its release. A strategy whose
last write came before a ``STATUS`` read with bits 2 to 0 at 0 is walked
only with that definition while the fabric is in reset. A definition write
cut by the reset may have started its copy, so the model also accepts its
value.

The drops run and the latency run read ``STATUS`` in every fabric cycle, so
each drop is held to the bound of *Dropped flag* from its core cycle. The
bench knows that cycle for every drop in ingest (the cycle after the take).
For a drop by the level rule it is the second cycle after the take when the
bank is idle. The bench takes a bank to be idle when no update was applied
to it for 200 cycles, and none of its updates in the last 2,000 cycles was
on a contract that an enabled definition covered, nor did a definition
newly cover one of its contracts in that time, because only such an update
can be held for a protected strategy. Other level drops are held to the
bound from 2.5 us after the take. The workload and random runs have such
drops (16 of 36 and 40 of 82), because their strategies cover every bank
under a stream of updates. A level drop taken two cycles after a change on an
idle bank, with no strategy enabled and no walk open, is decided in the
change's ``upd_done`` cycle, the third after its own take (*Throughput
budgets*, four cycles for a single write with the port free). The drops run
takes an update in ingest two cycles later, which drops in that same cycle.

Every ``STATUS`` read of every run holds bit 4 to the same flag model. The
model takes two drops to have notices of their own when the second comes after
the first's notice can last have set the flag, when the first found the
crossing idle (no drop in the 100 ns before it and no reset pin low in the
150 ns before it) and the second is in a later core cycle, or when they are
more than 4D + 8T_f + 7T_c apart with no reset near either (*Second drop
flag*).

- Bit 4 must read 1 once the second of two such drops can last have been
  reported, unless a clear of bit 3 could fall between their notices or a
  clear of bit 4 after the second.
- It must read 0 when no notice can have come, since the latest clear of bit 4
  or fabric reset, at an edge without a clear of bit 3 and after another notice
  since the latest clear of bit 3, for a drop in an earlier core cycle.
- Every other read is free, since drops may have shared a notice or a notice
  may have come on either side of a clear. The bench accepts both values
  there, and counts in its log the first such read after the last notice of
  each case, printing the first 40 (68 cases in the drops run).

The drops run's directed checks of bit 4 also fail where the flag model left
the value free, so the model is exact at each of them.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 in control logic. The
checks below were added for survivors of earlier draws, each at the ports.

- Full output buffers on both sides must drain alternately, one record a
  cycle (throughput).
- With every strategy dirty, walks follow the round-robin order from a
  chosen last strategy (throughput).
- A deep walk takes every leg through all 16 levels (throughput).
- A lone 20-leg strategy under a dense stream is protected on both sides
  (starvation).
- A dense stream with cancels on 24 strategies of 20 legs (throughput).
- Quantities over the whole 32-bit range (prices), a complete walk after each
  update on an enabled strategy (latency), and a 700-cycle output stall
  during a dense stream (backpressure).
- While ``STATUS.resend`` reads 1 after a core reset, strategy 23 gives only
  empty records (ahb), for the clock gate enable of the shadow table in
  ``def_crossing``.
- No record after a core reset until ``upd_ready`` rises at the end of the
  clear, in every run with a core reset. It also catches the trigger's
  offer during the clear, a survivor of the draw with seed 3 on release
  1.1's patched RTL.

On release 4.0's RTL the default draw leaves two survivors, and neither is
equivalent at the walker's ports, but the locked bench checks neither case, so
both stay survivors of that draw. One decides bits 1 and 0 of the compare of
the offer walker's slots 17 and 19 without the equality of bit 1: when slot
17's quantity exceeds slot 19's only in bit 0, the walker takes slot 17's as
the step's quantity. The other keeps slot 18's ``want_next`` through ``stop``: after a
cancel or a finish while the slot still waits for its level 1 read, the walker
requests that read on bank 8 with no walk active. ``walker_tb`` now checks
both cases: every ordered pair of slots, with quantities that differ only at
bit 0 and then only at one of the bits 2 to 30, against the first record's
quantity; a 20-leg walk cancelled 0 to 23 cycles after its take, with no read
request after the cancel; and no read request from the second idle cycle after
any walk. With either change applied to a copy of the RTL the bench fails on
seeds 1 to 4, and it passes on the RTL as written.

On release 3.0's RTL the default draw catches 30 of 30 and 19 of 20. Its one
survivor is the leg slot's ``wait_current`` without ``~load`` (slot 0 of the
bid walker), the first of the three changes below that we hold equivalent at
the ports; the sign-off's proof settled it in release 2.0's draw and does not
in this one, so it counts as a survivor, and no check at the ports can catch
it. Coverage misses the same two points as in release 2.1 (the case default
at ``ladder_bank.v`` line 438 and the scan-mode arm of ``reset_sync``), out
of fewer branch points, since the leg masks' write loop became one gated
register each (99.765% of lines and 99.513% of branches, against 99.766% and
99.520%).

On release 2.0's RTL the default draw catches 30 of 30 and 20 of 20, with a
clock gate's scan enable and the ``wait_current`` change below proved
equivalent and one SRAM enable during the clear set aside. The draw with seed
2 catches 29 of 30 and 19 of 20. Its two survivors are two of the three below,
which survived the draws with seeds 1 and 2 since release 1.0. We hold each of
them equivalent at the ports for every input that keeps to the interface
specification, for the reasons given. A probe in a copy of the bench, not part
of it, counted the cycles in which each change would act, over the twelve
runs.

- A leg slot's ``wait_current`` without ``~load``. It differs only in a load
  cycle with a granted level-0 read, which needs ``want_current`` at 1 in a
  load cycle. A load follows a take, a take needs the walker idle, and every
  walk ends with ``stop`` (a finish raises it one cycle later, a cancel in
  its own cycle), which clears ``want_current`` by the take cycle at the
  latest. The probe never saw ``want_current`` at 1 in a load cycle, and
  the sign-off's proof showed the mutant equivalent in the default draw.
- The core reset lost on the first stage of the request synchronizer. The
  stage then samples ``request`` during the core reset, which matters only
  if the request is high at the last edge of the reset. The fabric drops
  the request within about four fabric cycles of seeing the core reset and
  raises it again only after it sees the core out of reset, so after a core
  reset of the specified 160 cycles it is low at that edge. The probe saw
  the request high during a core reset in 99 cycles, but at the last edge
  only at the first edge of the randomly initialised run, before any reset
  had acted. Only a core reset of a few cycles could show the mutant, and
  the ports' behaviour for a pulse below the minimum is not specified, so no
  check at the ports can follow from the specification. The unit bench
  ``tb_fabric``, which tests the derived bound of 6 core cycles, also passes
  with this change (tried on a copy), since simulation has no path delay.
- A leg slot's ``wait_next`` ignoring ``stop``. In a stop cycle with a
  granted level-1 read, the slot then takes that read into its next-level
  registers and sets ``next_valid``. ``stop`` leaves the slot inactive, an
  inactive slot counts as ready and feeds neither the minimum nor the sum,
  and the next load clears ``next_valid`` and rewrites the registers with its
  own read before a step can use them. The probe saw this cycle 5,105 times
  with every run passing.

The draw with seed 3 catches 28 of 30 and 17 of 20. Of its five survivors,
four are equivalent for the reasons below, and one stays open.

- The constant 10 read as 11 in the offer walker's row of the first leg. Only
  a first leg of 10 differs, and the walker then binds bank 10 of row 0,
  which gives every bank the same offset and row as bank 0 of row 1.
- An offer slot's ``last_fetch`` stuck at 0 in the clear of
  ``next_quantity``. It differs only after a leg has advanced to level 15,
  and that level can run out at the earliest in the 16th step, whose record
  ends the walk in any case.
- The bid walker ignoring ``bank_rd_valid`` for an upper slot's read of bank
  8. The bank sets the upper slot's read valid only together with
  ``bank_rd_valid``.
- The price stage's ``out_valid`` without its reset. The record pipeline's
  keep flags are reset, and the first step after the reset shifts a 0 into
  ``out_valid`` before its own keep flag arrives.
- One two-bit group of a comparator in the offer walker's minimum, decided
  without the equality of the group above it. This changes the minimum for
  two bank minima that are equal above that group, smaller in its upper
  pair and larger in its lower pair. No run reaches that pattern in the
  compare that the mutant changes. Quantities of random magnitude in the
  prices run did not catch it either (tried, and not kept), so it is a
  listed survivor without a test.

On release 2.1's patched RTL and bench the three draws give the same results,
30 of 30 and 20 of 20 by default, with the same clock gate's scan enable and
``wait_current`` change proved equivalent and the same SRAM enable set aside,
29 of 30 and 19 of 20 with seed 2, and 28 of 30 and 17 of 20 with seed 3, each
with the survivors above. No mutant of these draws falls in the second drop
flag. We planted faults there instead, in a copy of the patched sources
(``tests/cases/faults/eco``), and the drops run catches each of them: a set at
the edge of a clear of bit 3, a clear of bit 3 that also clears bit 4, a clear
that wins over a set, a set by the first notice, bit 4 kept through a fabric
reset, a read of the register instead of its next value, ``STATUS`` bit 5 set,
and a drop that raises two notices. The ahb run catches a revision left at 0,
and ``tb_fabric`` catches each fault of ``ahb_regs`` among them as well.

Unit benches
------------

Each unit also has a bench of its own under ``tests/unit``, run outside the
sign-off's bench.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bench
     - Content
   * - ``price_stage_tb``
     - the cases of DR-6, every leg count, tick and remainder at the bottom,
       middle and top of the price range, and random sums, for bids and
       offers, against an exact division
   * - ``reciprocal_bound.tcl``
     - reads the shift, the reciprocal table and the product width from the
       RTL and checks the exactness bound of *Price stage*
   * - ``walker_tb``
     - both walkers and the output arbiter on a model of the ten banks with
       the port rules and random engine traffic, every record against a
       direct walk, the step interval, cancels, stalls of 1 to 20 cycles and
       the latency without contention
   * - ``out_arbiter_tb``
     - full rate, a lone record, random load and back-pressure
   * - ``ladder_bank_tb``
     - one bank with its SRAM model, every fill, action and level, random
       updates with walker reads and hold bits, the grant rule, the busy
       window, the access count of every job and the clear
   * - ``trigger_tb``
     - a cycle model of the dirty, offer, cancel and protection rules,
       compared every cycle, and a walk owed to every strategy after the
       traffic stops
   * - ``ingest_tb``
     - random and malformed updates, queue back-pressure, the clear and a
       reset in mid-traffic
   * - ``tb_fabric``
     - the AHB slave and the crossing with an AHB-Lite checker, every register
       rule, both drop flags against a cycle model with each case of *Second
       drop flag* (a notice at a clear of either bit and of both, a clear of
       each bit alone, a read at the set edge and in a clear's data phase,
       each reset with both flags set), and each reset at its minimum and at
       the derived bounds in every cycle of a copy
   * - ``drop_crossing_tb``
     - the drop notice alone at core periods of 0.625, 1.2412 and 2.5 ns
       against the 2.5 ns fabric: drops at random and every second cycle,
       the set time against ``T_c + 3T_f`` on an idle crossing and
       ``9T_f + 6T_c`` in any case, no drop left unreported, no set without a
       drop, and each reset alone and both together at random points of the
       handshake

Other checks outside the bench are a scan shift simulation through every chain
and a four-state simulation in which no control output is unknown after
reset.

Review table
============

Every finding of the design review has a test or run that covers it. The state
column gives the latest result of that test or run, with the commit that it
ran on. The failing cases, severities and fixes are in the design review record
(*Design review*).

.. list-table::
   :header-rows: 1
   :widths: 8 37 40 15

   * - Id
     - Finding
     - Covered by
     - State
   * - DR-1
     - a walk that starts during a ladder shift reads a half-moved ladder
     - bench run shifts, with the directed case; planted fault ``dr01_walk_not_cancelled_on_busy_leg``
     - passes (57498f4)
   * - DR-2
     - records in the price pipeline are lost under output back-pressure
     - bench run backpressure; planted fault ``dr02_step_without_credit``
     - passes (57498f4)
   * - DR-3
     - the step start rule and the bank arbiter give 5 to 7 cycles per level
     - bench run throughput, ``level_interval_cycles``; planted fault ``dr03_step_waits_for_next_level``
     - 3 cycles, passes (57498f4)
   * - DR-4
     - new and delete at level 0 take about 50 cycles against 24
     - bench run latency, ``top_latency_cycles``; planted fault ``dr04_new_moves_levels_below``
     - 22 cycles, passes (57498f4)
   * - DR-5
     - fewer than 20 bank-bound slots cannot load bundles that fit them
     - the first synthesis at 20 slots, cell count recorded (*Size*)
     - 84,772 standard cells and ten SRAMs at 20 slots; kept at 20
       (5fac726)
   * - DR-6
     - offers round one tick too low and wrap at the top of the range
     - unit bench price_stage_tb and bench run prices; planted fault ``dr06_offer_rounds_down``
     - passes (57498f4)
   * - DR-7
     - the AHB bus is held while the core is in reset
     - bench runs resets and ahb; planted fault ``dr07_write_waits_for_core``
     - passes (57498f4)
   * - DR-8
     - the arms are far denser than 52% and the SRAM channels too narrow
     - per-quarter utilization at placement, global-route overflow
     - 55.7, 51.5 and 56.7%, no overflow (35d7c67)
   * - DR-9
     - an AHB ERROR on bad write data needs a wait state
     - bench run ahb; planted fault ``dr09_write_without_wait_state``
     - passes (57498f4)
   * - DR-10
     - SRAM input hold at FF would need about 1,000 hold buffers
     - FF hold after the clock tree, count of buffers at SRAM pins
     - 15 buffers at SRAM inputs, all at bank 0; every bank in 41.7 to
       51.3 ps at FF (35d7c67); window corrected by DR-19
   * - DR-11
     - the kit's don't-use list bars scan flops and clock gates
     - the technology set-up's check, seen to fail on a loosened list
     - passes, six loosened cases fail (5fac726)

Second review
-------------

The cycle-level refinement of the plan was reviewed in the same way. Its four
findings are settled in the sections above, and the table gives their coverage.

.. list-table::
   :header-rows: 1
   :widths: 8 37 40 15

   * - Id
     - Finding
     - Covered by
     - State
   * - DR-12
     - under sustained updates long bundles are skipped or cancelled on every
       try and never priced
     - bench run starvation; planted fault ``dr12_updates_not_held``
     - passes (57498f4)
   * - DR-13
     - a fabric reset during a definition copy can load a corrupt definition
     - bench run resets, with the fabric reset at each edge of a definition
       write and a copied strategy kept through it, and the unit bench
       tb_fabric; planted fault ``dr13_payload_reset_by_fabric`` (caught by
       the bench run resets and by tb_fabric)
     - passes; the planted fault fails the bench run resets (a2c6299)
   * - DR-14
     - reset assertion reaching synchronous-reset flops at different times
       can corrupt an accepted output record
     - bench run resets in mid-traffic, and the sign-off's reset crossing
       rule; planted fault ``dr14_reset_without_distribution`` (caught by the crossing check)
     - bench passes (57498f4); crossings 8 of 8 (35d7c67)
   * - DR-15
     - walkers can publish pre-reset ladder contents during the post-reset
       clear
     - every bench run with a core reset (no record before ``upd_ready``
       rises at the end of the clear), and the unit bench trigger_tb;
       planted fault ``dr15_walk_during_clear`` (caught by the bench run
       resets and by trigger_tb)
     - passes; the planted fault fails the bench run resets (a2c6299)

Findings of our own
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 37 40 15

   * - Id
     - Finding
     - Covered by
     - State
   * - DR-16
     - the latency budget leaves out cycles of the engine and the load and a
       price stage, and the worst case is 22 of 24
     - bench run latency, ``top_latency_cycles``; planted fault ``dr16_done_update_not_counted``
     - 22 cycles, passes (57498f4)
   * - DR-17
     - a core reset too short for the fabric to see leaves every shadow
       definition disabled and no copy is sent
     - bench run resets at the minimum length, and the unit bench
       tb_fabric at the derived bound; planted fault ``dr17_core_reset_unseen``
     - passes (57498f4)
   * - DR-18
     - a held update blocks its bank's queue and, when the queue fills, the
       whole ``upd_`` link, for up to one walk
     - bench run workload, ``update_interval_cycles``; planted fault ``dr18_hold_kept_after_walk``
     - 16 cycles, passes (57498f4)
   * - DR-19
     - no single SRAM clock lead fits 40 to 60 ps at every corner
     - the FF window check of ``scripts/clock_report.tcl`` in
       ``make signoff``, and its failing case
     - ten banks 41.7 to 51.3 ps at FF; its two cases fail (35d7c67)
   * - DR-20
     - long, heavily loaded signal nets put a worst path over the RC
       correlation's 5%
     - fanout, slew and wire-length limits in the repair stages,
       ``make rc-correlation``
     - worst path +4.09%, none of 200 over 5% (35d7c67)
   * - DR-21
     - no check holds a run to the stage margin schedule
     - the schedule derived again, ``make stage-margins`` and its cases
     - every stage at or above its margin; eleven cases fail (35d7c67)
   * - DR-22
     - hold falls by 40.6 ps from the clock tree to global route, against a
       12 ps margin
     - tap buffers kept beside their taps, hold loss in
       ``make stage-margins``
     - loss 4.8 ps, against 12 (35d7c67)
   * - DR-23
     - a fabric reset clears a flag that the ladders still stand behind
     - bench run drops (the flag at 0 in the first read after each fabric
       reset), the rule for software in the integration notes
     - passes (6e8b1df)
   * - DR-24
     - no reset test in each cycle of the notice handshake
     - bench run drops, each reset and both over every cycle of a
       handshake, with and without a drop waiting; unit bench
       ``drop_crossing_tb``
     - passes (6e8b1df)
   * - DR-25
     - the bound and the no-loss rules stated without the resets
     - bench run drops and ``drop_crossing_tb``, which hold the bound and the
       no-set rule outside resets
     - passes (6e8b1df)
   * - DR-26
     - no order given for the clear and the rebuild
     - none; a rule for software in the interface specification and the
       integration notes
     - stated
   * - DR-27
     - the fourth edge left out path delay
     - none; wording, within the bound
     - stated
   * - DR-28
     - the one-cycle ``seen`` rule rested on two core edges
     - none; wording, a miss only reports a drop again
     - stated
   * - DR-29
     - the worst case was worded one core cycle early
     - ``drop_crossing_tb``, the measured worst against ``9T_f + 6T_c``
     - 26.24 ns against 29.95 at T_c = 1.2412 ns, passes (8b02048)
   * - DR-30
     - the layout's repair replaces or deletes the revision ties
     - floorplan and scan check of the revision pairs, with its case
     - 8 of 8 pairs abutted and loaded as ``VALUE`` gives, passes; the cases
       fail (180ddb0)
   * - DR-31
     - turning a revision bit needs patches and checks that were not named
     - ``make revision-turn`` for the edit and its equivalence; the first
       metal-only ECO's sign-off for its routing and frozen table
     - the turn of bit 0 passes and differs from the unturned RTL
       (180ddb0); release 2.1 turned it on metal, with ``frozen`` 12 of 12
       and ``equiv`` and ``rtl`` passing (7ce1e67)
   * - DR-32
     - a used spare flop needs a hold mux, a reset term and a name that the
       equivalence run can pair
     - the first metal-only ECO's equivalence run
     - release 2.1: the spare keeps its name, and ``equiv`` 6 of 6 and
       ``rtl`` 7 of 7 pass (7ce1e67)
   * - DR-33
     - cells in the SRAM pin channels are over 25 um from a group
     - floorplan and scan check of the spares' reach, with its case
     - 21.4 um at most for every kind, passes; the cases fail (180ddb0)
   * - DR-34
     - the spare counts did not add up, and the power cost compared layouts
     - the flow's spare report and the release record
     - 934 spares and 62 input ties in 62 groups, as the plan gives
       (180ddb0); the spares' own power is not measured
   * - DR-35
     - stale ID, freeze commit and mutant wording after the fold
     - bench run ahb; a mutant draw on release 2.0's RTL
     - passes; 30 of 30 and 20 of 20 mutants caught (a2c6299)
   * - DR-36
     - the patch, the plan and the configuration described two netlists
     - ``make eco-metal``, the sign-off's ``frozen`` and ``goals``
     - nine spares, 21 nets rerouted, no cell changed, passes (7ce1e67)
   * - DR-37
     - our eqcheck reaches no verdict on the ECO'd netlist, and the rename
       was dropped without a word
     - the sign-off's ``equiv`` and ``rtl``; stated in this plan and the
       release record
     - ``equiv`` 6 of 6, ``rtl`` 7 of 7 (7ce1e67)
   * - DR-38
     - the ECO report had no failing case
     - ``make eco-metal-report-cases`` and ``make eco-spares-cases``
     - held clock wire moved and filler moved fail as they must; the
       checker case passed with a miscount of the report's lines, fixed in
       65663e3; the edit's three cases fail (7ce1e67)
   * - DR-39
     - the queries took a term's pins on trust, and a faulty patch could pass
       the edit
     - the queries' checks of the other input, one driver and a load on
       every patch net; ``make eco-spares-cases``
     - three cases fail as they must (7ce1e67)
   * - DR-40
     - stale statements on spares, the revision turn and the review states
     - wording
     - stated
   * - DR-41
     - the interface specification read release 2.0's ``STATUS`` and ``ID``
     - bench runs drops, random and resets on the patched sources
     - bench 16 of 16 (7ce1e67)
