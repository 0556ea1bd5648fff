========================
Implied pricer interface
========================

The implied pricer takes level updates from the market-data decoder on the
``upd_`` link, gives implied levels to the trigger block on the ``imp_`` link,
and holds its 24 strategy definitions in registers on an AHB-Lite slave. This
document gives what is seen at those ports and registers, fully enough to
verify the block from. The internal organisation and the budgets behind these
rules are in the block's specification (*Implied pricer specification*).

All cycles are ``clk_core`` cycles unless a port of the fabric clock is meant.

Top ports
=========

Timing budgets are the external delays of the specification, counted from the
mean clock arrival at the block's registers (minimum 0 in every case). Every
output comes straight from a register. Every input goes into a register of
its clock through at most the logic that its budget leaves room for, and
``imp_ready`` only enables the load of the ``imp_`` output register. The reset
value is the value that the port
holds while its domain is in reset (see `Resets at the ports`_).

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 17 7 7 11 12 20 26

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - 
     - 1.000 ns in ``func``, 10 ns in ``shift``
     - core clock, 1.000 GHz (805.66 MHz, 1.2412 ns, up to release 3.0)
   * - ``clk_fabric``
     - in
     - 1
     - 
     - 
     - 2.5 ns in ``func``, 10 ns in ``shift``
     - fabric clock, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - 
     - asynchronous, at most one core period (1.000 ns) to the synchronizer
     - core reset, active low, at least 160 core cycles
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - 
     - asynchronous, at most one core period (1.000 ns) to the synchronizer
     - fabric reset, active low, at least 16 fabric cycles
   * - ``scan_en``
     - in
     - 1
     - 
     - 
     - 0 in ``func`` and 1 in ``shift``, by case analysis
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - 
     - 0 in ``func`` and 1 in ``shift``, by case analysis
     - test mode, the reset pins drive the resets directly
   * - ``scan_in[15:0]``
     - in
     - 16
     - core (0 to 14), fabric (15)
     - 
     - 2.5 ns in ``shift``, 20% of the period in ``func``
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - core (0 to 14), fabric (15)
     - 0 in the RTL
     - 2.5 ns in ``shift``, 20% of the period in ``func``
     - scan chain outputs, tied low in the RTL and driven by each chain's
       last flop after scan insertion

.. list-table:: Decoder and trigger links
   :header-rows: 1
   :widths: 17 7 7 11 12 20 26

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Meaning
   * - ``upd_valid``
     - in
     - 1
     - core
     - 
     - in 435 ps
     - an update is presented
   * - ``upd_data[76:0]``
     - in
     - 77
     - core
     - 
     - in 435 ps
     - the update (`Update link`_)
   * - ``upd_ready``
     - out
     - 1
     - core
     - 0
     - out 435 ps, 4 fF
     - the block takes an update at this edge if ``upd_valid`` is high
   * - ``imp_valid``
     - out
     - 1
     - core
     - 0
     - out 560 ps, 4 fF
     - an implied record is presented
   * - ``imp_data[75:0]``
     - out
     - 76
     - core
     - 0
     - out 560 ps, 4 fF
     - the record (`Implied record link`_)
   * - ``imp_ready``
     - in
     - 1
     - core
     - 
     - in 560 ps
     - the trigger block takes the record at this edge

.. list-table:: AHB-Lite slave (fabric clock)
   :header-rows: 1
   :widths: 17 7 7 11 12 20 26

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - 
     - in 1.25 ns
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - fabric
     - 
     - in 1.25 ns
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - fabric
     - 
     - in 1.25 ns
     - transfer type (NONSEQ and SEQ are transfers)
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - 
     - in 1.25 ns
     - 1 for a write
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - fabric
     - 
     - in 1.25 ns
     - transfer size, only 2 (word) is served
   * - ``ahb_hburst[2:0]``
     - in
     - 3
     - fabric
     - 
     - in 1.25 ns
     - not used, every beat is taken as a single transfer
   * - ``ahb_hprot[3:0]``
     - in
     - 4
     - fabric
     - 
     - in 1.25 ns
     - not used
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - fabric
     - 
     - in 1.25 ns
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - 
     - in 1.25 ns
     - the bus's ready, an address phase is taken only when it is high
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - fabric
     - 0
     - out 1.25 ns, 8 fF
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - 1
     - out 1.25 ns, 8 fF
     - 0 extends the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0
     - out 1.25 ns, 8 fF
     - 1 for ERROR

The decoder and trigger links are driven by a ``BUFx4_ASAP7_75t_L`` outside the
block, and the same cell drives every other input. Every output meets a
transition limit of 320 ps. In ``shift`` every port has a budget of 2.5 ns in
and out, with 8 fF of load on outputs. The reset pins have no port budget and
are bounded only by the maximum delay to their synchronizers.

Update link
===========

.. list-table:: ``upd_data`` fields
   :header-rows: 1
   :widths: 15 18 67

   * - Bits
     - Field
     - Meaning
   * - 76:75
     - ``action``
     - 0 new, 1 change, 2 delete, 3 reserved
   * - 74
     - ``side``
     - 0 bid, 1 offer
   * - 73:68
     - ``contract``
     - 0 to 39
   * - 67:64
     - ``level``
     - level of the ladder, 0 is the best
   * - 63:32
     - ``price``
     - unsigned, in the exchange's price unit
   * - 31:0
     - ``qty``
     - unsigned quantity, 0 is not a level

Transfer rules:

- The block takes an update at a rising edge at which ``upd_valid`` and
  ``upd_ready`` are both high.
- ``upd_ready`` is a register and does not depend on ``upd_valid`` in the same
  cycle. When it is high, the update presented in that cycle is taken.
- The block takes at most one update every two cycles. An update whose bank
  queue is full keeps ``upd_ready`` low for every bank until that queue has
  room.
- ``upd_ready`` is low while the core is in reset, in the first cycle after it
  and during the post-reset clear.

Actions on a ladder with ``count`` filled levels (levels 0 to count - 1):

- New at level L with L <= count inserts the word at L. Levels L and below
  move down one, and when the ladder was full the old level 15 is dropped. At
  L = 15 of a full ladder this overwrites level 15.
- Change at level L < count overwrites level L.
- Delete at level L < count removes level L. Levels below it move up one and
  the last filled level becomes empty. Its price and quantity are ignored.

Updates to one ladder are applied in the order taken. An update that changes a
ladder makes every enabled strategy that covers the contract dirty on that
side, so a fresh walk follows.

Malformed updates
-----------------

A malformed update is taken like any other (the transfer completes) and then
dropped. It changes no ladder, marks nothing dirty, cancels no walk and gives
no record, and it sets ``STATUS.dropped`` (`Dropped flag`_).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Update
     - Outcome
   * - ``contract`` above 39
     - dropped
   * - ``action`` 3 (reserved)
     - dropped
   * - new or change with ``qty`` 0
     - dropped
   * - new at a level above ``count`` (a gap below it)
     - dropped
   * - change or delete at a level at or above ``count``
     - dropped
   * - new at level L <= ``count`` of a full ladder
     - taken, the old level 15 is dropped

Implied record link
===================

.. list-table:: ``imp_data`` fields
   :header-rows: 1
   :widths: 15 18 67

   * - Bits
     - Field
     - Meaning
   * - 75
     - ``side``
     - 0 bid, 1 offer
   * - 74:70
     - ``strategy``
     - definition index, 0 to 23
   * - 69:66
     - ``level``
     - index of the record within its walk, 0 to 15
   * - 65
     - ``first``
     - the first record of a walk, from which the trigger block replaces
       the strategy's book on this side
   * - 64
     - ``last``
     - the last record of a complete walk
   * - 63:32
     - ``price``
     - the implied price, a multiple of the strategy tick
   * - 31:0
     - ``qty``
     - the implied quantity

Transfer rules:

- ``imp_valid`` and ``imp_data`` come from registers. Once ``imp_valid`` is
  high, both hold until a rising edge at which ``imp_ready`` is high. Only a
  core reset withdraws a record.
- ``imp_valid`` does not wait for ``imp_ready``. ``imp_ready`` may stay low for
  any number of cycles and no record is lost.
- The records of one side come in walk order and the walks of one side never
  interleave. Records of the two sides interleave, taken in turn when both
  sides have one.

A strategy is walked on a side after each of these events, and several events
before the walk starts give one walk.

- An applied update on a contract that the strategy covers while enabled, on
  the update's side.
- A definition of the strategy reaching the core, on both sides.
- A core reset, for every strategy on both sides.

Records of a walk:

- A walk of strategy i on side s gives records with ``level`` 0, 1, 2 and so
  on, the first with ``first = 1``. A walk gives at most 16 records.
- Each record's quantity is the smallest quantity left across the legs at that
  step. It is consumed from every leg, and each leg left with nothing moves to
  its next level for the next step.
- A complete walk ends with ``last = 1`` on its 16th record, or on the first
  record at which a leg that ran out has no next level (its next level is
  empty, or it was at level 15).
- A disabled strategy, or an enabled one with an empty level 0 on some leg,
  gives one empty record with ``first = 1``, ``last = 1``, ``level = 0``,
  ``price = 0`` and ``qty = 0``.
- A cancelled walk stops without a record with ``last = 1``. Its records sent
  before the cancel stand until the fresh walk of the same strategy and side,
  which starts with ``first = 1``.
- The price of a bid record is the mean of the legs' current prices rounded
  down to the tick. The price of an offer record is the mean rounded up to
  the tick.
- An offer whose rounded price would exceed 2^32 - 1 gives a record with
  ``price = 0xFFFF_FFFF`` and ``qty = 0`` in its place. The walk goes on, and
  ``first``, ``last`` and ``level`` are as for any record.

AHB-Lite register map
=====================

The slave serves word transfers only. A transfer is an address phase with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high at a rising edge of
``clk_fabric``. IDLE and BUSY get OKAY with no wait state.

.. list-table:: Registers
   :header-rows: 1
   :widths: 18 14 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000 + 4i, i = 0 to 23
     - ``DEF[i]``
     - read, write
     - 0x0000_0000
     - definition of strategy i
   * - 0x100
     - ``ID``
     - read
     - 0x4950_0400 (the L), 0x4952_0500 (the rectangle)
     - block identity and release (`ID fields`_)
   * - 0x104
     - ``STATUS``
     - read, write
     - 0x0000_0005
     - state of the core and of the copy to it, and the two dropped flags

Every other address, and every address with ``ahb_haddr[1:0]`` not zero, is
unmapped.

ID fields
---------

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Content
   * - 31:16
     - part
     - 0x4950 for the L block ``implied_pricer``, 0x4952 for the rectangular
       cell ``implied_pricer_rect``
   * - 15:8
     - base-layer release
     - 4 for release 4.0 (the L), 5 for release 5.0 (the rectangle)
   * - 7:0
     - metal revision
     - 0 for releases 4.0 and 5.0, one more for each metal-only release on the
       same base layers

A metal-only release changes bits 7:0 only, by rewiring tie cells, and its ID
is the only value that software needs to tell it from the release that it
changes. A base-layer release raises bits 15:8 and starts bits 7:0 at 0 again.
A new layout of unchanged RTL keeps its ``ID`` (release 5.1).
The fields hold from release 2.0 on, so release 1.1's low byte is no metal
revision of release 1.0.

.. list-table:: ``ID`` by release
   :header-rows: 1
   :widths: 12 16 72

   * - Release
     - ``ID``
     - Change
   * - 1.0
     - 0x4950_0100
     - first release
   * - 1.1
     - 0x4950_0101
     - ``STATUS.dropped`` (bit 3), in an ECO on release 1.0's layout
   * - 2.0
     - 0x4950_0200
     - base-layer release with bit 3, the ``ID`` fields above and spare cells
   * - 2.1
     - 0x4950_0201
     - ``STATUS.dropped_again`` (bit 4), as a metal-only change of release 2.0
   * - 3.0
     - 0x4950_0300
     - base-layer release with bit 4 in its base layers, as release 2.1
       specifies it
   * - 4.0
     - 0x4950_0400
     - base-layer release for the 1.000 GHz core clock, with release 3.0's
       function
   * - 5.0
     - 0x4952_0500
     - the rectangular cell ``implied_pricer_rect``, with release 4.0's
       function and clock; the L stays at release 4.0 and reads 0x4950_0400
   * - 5.1
     - 0x4950_0400, 0x4952_0500
     - both cells laid out again from the same RTL, with the SRAM's setup
       and hold checks derated in the constraints

The two cells differ in ``ID`` alone. The define ``IMPLIED_PRICER_RECT``
selects the rectangle's part and base-layer fields; without it the RTL is the
L's.

Releases 1.1 and 2.0 read ``STATUS`` bit 4 as 0 and ignore it in a write.
Release 1.0 reads bits 3 and 4 as 0, and a ``STATUS`` write gets ERROR there.

.. list-table:: ``DEF[i]`` fields
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31
     - ``enable``
     - 0
     - the strategy is priced
   * - 18:16
     - ``tick_log2``
     - 0
     - the strategy tick is 2^tick_log2 price units
   * - 12:8
     - ``leg_count``
     - 0
     - number of legs, 4 to 20
   * - 5:0
     - ``first_leg``
     - 0
     - the first contract (the legs are ``first_leg`` to
       ``first_leg + leg_count - 1``)
   * - others
     - 
     - 0
     - read as 0, writes ignored

A definition is valid when ``enable`` is 0 (any field values are stored), or
when ``enable`` is 1 with ``4 <= leg_count <= 20`` and
``first_leg + leg_count <= 40``. A write of an invalid definition gets ERROR and
leaves the register unchanged.

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 12 25 63

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``core_reset``
     - the core is in reset, as seen by the fabric through its synchronizer.
       It changes for reads whose address phase ends at the third fabric
       edge after e_(a+1) and after e_(b+3) of the core reset, or later (the
       fourth where the synchronizer resolves late)
   * - 1
     - ``copy_busy``
     - a definition copy to the core is in flight (the fabric's request or
       its synchronized acknowledge is high). A read in the transfer after a
       completed definition write returns it at 1, unless the core is in
       reset
   * - 2
     - ``resend``
     - the copy of all 24 definitions after a reset is in progress. It
       falls when the copy of ``DEF[23]`` starts, and bit 1 stays high until
       that copy is acknowledged. It rises one fabric cycle after bit 0, and
       is 1 from a fabric reset on
   * - 3
     - ``dropped``
     - the core has dropped a malformed update (a row of `Malformed
       updates`_ whose outcome is "dropped") since the flag was last cleared.
       A write with bit 3 at 1 clears it
   * - 4
     - ``dropped_again``
     - a drop was reported while bit 3 was already set, so at least two drops
       came after a clear of bit 3 (`Second drop flag`_). A write with bit 4
       at 1 clears it
   * - 31:5
     - 
     - read as 0

Bits 3 and 4 clear independently, and one write can clear both. The other bits
of a ``STATUS`` write are ignored.

After a fabric reset ``STATUS`` reads 0x0000_0005 until the fabric sees the core
out of reset, two to three fabric cycles later when the core is running. Bit 2
then stays high until the copy of ``DEF[23]`` starts. Bit 3 can rise in that
time where the core held a notice through the reset, so the value can also
read 0x0000_000D. Bit 4 cannot rise in that time, because a second notice
reaches ``STATUS`` at least six fabric cycles after the first, so the value does
not read 0x0000_001D then. Later, while bit 2 is still high, a notice behind the
held one can set bit 4, and the value can then read 0x0000_001C or 0x0000_001E.

Dropped flag
------------

Every drop sets ``STATUS.dropped``, which stays set until software clears it,
because a dropped update may leave a ladder that differs from the exchange's
book. The drop's core cycle is the cycle after the update is taken on ``upd_``
for the first three rows of `Malformed updates`_ (contract, action,
quantity), which ingest judges. A new, change or delete that does not fit the
ladder's count is dropped when it reaches the head of its bank's queue with
the bank's update engine idle, which for an idle bank is the second cycle
after the update is taken.

- With no earlier notice in flight, the flag is set at the third rising edge
  of ``clk_fabric`` after the end of the core cycle that follows the drop's
  cycle. It is set at the fourth where the notice reaches the synchronizer's
  first stage too late for the first edge, through path delay or late
  resolution, which simulation does not show. A ``STATUS`` read whose
  address phase ends at that edge already returns it.
- Outside a reset of either domain (see `Resets at the ports`_), the flag is
  set no later than 19 fabric cycles (47.5 ns) after the end of the drop's
  core cycle, and never before the drop. So a ``STATUS`` read whose address
  phase ends 19 fabric cycles or more after a drop returns bit 3 at 1, unless
  a clear took effect after the flag was set for that drop. The bound is
  derived in the specification (*Bound of the flag*).
- A clear takes effect at the edge that ends the data phase of the
  ``STATUS`` write. Where a drop's notice sets the flag at that same edge,
  the flag stays set. A read in the transfer after the clear, whose address
  phase is the write's data phase, returns the cleared flag.
- A drop may set the flag twice, when it comes while an earlier drop's
  notice is in flight. Outside a reset, the flag is never set without a drop
  in the 19 fabric cycles before.
- Software clears the flag first and then rebuilds its books. A drop before
  the clear's edge is then covered by the rebuild, and a later drop sets the
  flag again. A clear written after the rebuild can erase a drop that came
  during it.

Second drop flag
----------------

``STATUS.dropped_again`` is set when a drop's notice reaches ``STATUS`` while
bit 3 is set and is not being cleared at that edge. A notice reports every drop
that came since the notice before it was raised, so bit 4 rises only when at
least two drops came since bit 3 was last cleared. Bit 4 stays set until
software clears it. Like bit 3, it is 0 after a fabric reset, a read returns its
value after the edge that ends the read's address phase, and a clear takes
effect at the edge that ends the data phase of the ``STATUS`` write.

- A notice that sets bit 4 and a clear of bit 4 at one edge leave it set.
- A notice at the edge of a clear of bit 3 keeps bit 3 set and does not set
  bit 4. The clear acts before the notice, as for bit 3 alone, so that notice
  is the first drop after the clear.
- A write with bits 3 and 4 at 1 clears both, and a notice at its edge sets
  bit 3 only.
- A core reset neither sets nor clears bit 4.

Whether two drops set bit 4 depends on whether they share a notice.

- Drops in one core cycle share a notice.
- A drop that finds no notice in flight raises its own notice at the end of the
  next core cycle, and a drop in any later core cycle goes in a later notice.
  Outside a reset of either domain, no notice is in flight 70 ns (28 fabric
  cycles) after the latest drop.
- A drop that comes while a notice is in flight waits, and every drop that
  waits behind one notice goes in the next one. Two such drops are at most
  31.0 ns (31 core cycles, 12.4 fabric cycles) apart at 1.000 GHz, and 33.7
  ns (27 core cycles, 13.5 fabric cycles) at 805.66 MHz. That window is the
  bound of the flag as derived, 43.0 ns (46.1 ns at 805.66 MHz), which the 19
  fabric cycles of `Dropped flag`_ round up, less the 12.0 ns (12.5 ns) that a
  notice takes on an idle crossing (specification, *Second drop flag*).
- A drop that comes after an earlier drop's notice has set bit 3 goes in a
  later notice.

This gives the outcome for two drops that come after the edge of a clear of
bit 3, with no other clear of bit 3 from the first drop until 19 fabric cycles
after the second, and outside a reset of either domain. Times are the ends of
the drops' core cycles.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Two drops
     - Bit 4
   * - in one core cycle
     - not set by them, since they share a notice
   * - in different core cycles, the first with no drop in the 70 ns before it
     - set within 19 fabric cycles after the second
   * - 32 core cycles or more apart (28 at 805.66 MHz)
     - set within 19 fabric cycles after the second
   * - 1 to 31 core cycles apart (1 to 27 at 805.66 MHz), the first less
       than 70 ns after an earlier drop
     - free. It is set where they have notices of their own, and not set where
       they share one

Bit 4 is never set after a single drop. A single drop here means that every
drop from 19 fabric cycles before the edge of the latest clear of bit 3 on came
in one core cycle, and that bit 4 was clear after that edge. A drop in those 19
fabric cycles may have set bit 3 before the clear. Its notice may also still be
in flight at the clear's edge and come at that edge or later, and then it is
the first drop after the clear. Either way at most one notice comes after the
clear. After a fabric reset the same holds from 19 fabric cycles before the
reset reaches the fabric's registers (e_(a+2) in `Resets at the ports`_), since
the core holds its notice through the reset.

Bit 3 at 1 with bit 4 at 0 therefore tells software of one drop, or of drops
close enough together to be reported at once.

Responses and wait states
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - Data phase
   * - read of ``DEF[i]``, ``ID`` or ``STATUS``
     - no wait state, OKAY, the register's value
   * - write of a valid definition, no copy in flight or the core in reset
     - one wait state while the data is registered and checked, then OKAY
   * - write of a valid definition while an earlier copy is in flight and
       the core is out of reset
     - the wait state, then further wait states until that copy is
       acknowledged (at most one copy round trip, about 8 fabric cycles),
       then OKAY
   * - write of an invalid definition
     - the wait state, then the two-cycle ERROR, and no copy is started
   * - write to ``STATUS``
     - no wait state, OKAY. Bit 3 at 1 clears ``STATUS.dropped`` and bit 4 at 1
       clears ``STATUS.dropped_again``
   * - write to ``ID``
     - two-cycle ERROR
   * - any transfer to an unmapped address, or with ``ahb_hsize`` other than 2
     - two-cycle ERROR

The two-cycle ERROR drives ``ahb_hresp = 1`` with ``ahb_hreadyout = 0`` in its
first cycle and ``ahb_hresp = 1`` with ``ahb_hreadyout = 1`` in its second. A
register takes a written value in the cycle the write completes with OKAY, and
a read in the next transfer returns it. Each completed definition write starts
one copy of that definition to the core.

Resets at the ports
===================

Let e_a be the first rising edge of a domain's clock after its reset pin falls,
and e_b the first edge that samples the pin high again. The domain's registers
are reset at every edge from e_(a+2) to e_(b+3). Before e_(a+2) the domain
still works, and from e_(b+4) it runs again, so a transfer whose address or
valid is presented in the cycle after e_(b+3) is taken. e_(b+3) is the fourth or
fifth edge after the pin rises. The minimum pulses are in `Top ports`_.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - Core reset alone
     - Fabric reset alone
   * - ``upd_``
     - ``upd_ready`` is 0 in reset and stays 0 for the 128-cycle clear, 133
       cycles from the pin's rise. An update taken before the reset reached
       the input register is lost
     - no effect
   * - ``imp_``
     - ``imp_valid`` is 0 in reset. A record not yet taken is withdrawn at the
       edge that resets the output register. After the clear, every
       strategy is walked on both sides, first with empty records for the
       strategies not yet copied again
     - no effect on the link, but each strategy gives an empty record on both
       sides as its disabled definition reaches the core
   * - ``ahb_``
     - served as usual, with ``STATUS.core_reset`` at 1. Definition writes
       complete without waiting for a copy. After the release all 24 definitions are
       copied again (``STATUS.resend``)
     - ``ahb_hreadyout = 1``, ``ahb_hresp = 0`` and ``ahb_hrdata = 0``. No
       address phase is taken, so a transfer in reset has no effect. All
       definitions read 0 after it
   * - ``STATUS.dropped`` and ``STATUS.dropped_again``
     - both keep their values: the core reset never sets them and never
       clears them. A drop whose notice, or the pending notice raised after
       it, the fabric has not seen when the reset reaches the core's
       registers (e_(a+2)) may be lost. That covers drops up to 43 core cycles
       (37 at 805.66 MHz)
       before e_(a+2). The reset empties every ladder, so the book that
       software rebuilds after it is not affected by those drops
     - both 0 from e_(a+2) of ``clk_fabric``, and 0 in the first cycle after
       the reset ends. A drop whose notice has not set the flag when the reset
       reaches the fabric's registers is not lost: the core holds its notice
       through the reset, and the flag is set within 19 fabric cycles after
       e_(b+4). That notice is the first after the reset, and a notice behind
       it, for drops that came while it was held, sets bit 4 as well. A drop
       whose notice set the flag before e_(a+2) is not reported again. The
       ladders keep every drop through a fabric reset, so after it the flags
       tell nothing of earlier drops: software that resets the fabric alone
       treats every ladder as unverified, and rebuilds the books or also
       resets the core
   * - ``scan_out``
     - as the chains' last flops
     - as the chains' last flops

An AHB transfer whose data phase is cut by the fabric reset completes with
OKAY and has no lasting effect, because the reset clears the definitions.

With both resets together, each for at least its minimum, ``STATUS.dropped``
reads 0 after both have ended until a drop after the core reset is reported,
and ``STATUS.dropped_again`` until a second notice after it. Every notice in
flight is withdrawn by the core reset before the fabric runs again.

At power-up both resets are low together, each for its minimum. A fabric
reset that ends before the core's first reset can leave ``STATUS.dropped`` set
from the core's power-up state.

Requests that meet
==================

Where two requests can meet on one address or resource, this is the outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - an update and a walker fetch on one bank
     - the bank's port cycles rotate over three phases, one each for the bid
       walker, the offer walker and the update engine. A walker's step fetch
       is never delayed, and the engine waits for its own phase or a free
       cycle. A fetch from the ladder under update belongs to a walk that is
       cancelled, so its data is never used
   * - two updates to one ladder
     - applied one after the other in the order taken. The second is judged
       (including the drop rules) against the ladder as the first left it.
       Each makes the covering strategies dirty when it completes, and a walk
       that starts between them is cancelled by the second
   * - updates to different banks
     - applied independently, and the order in which their walks follow is
       free
   * - an update to a ladder of a strategy being walked
     - the walk is cancelled. Records sent before the cancel stand, no record
       with ``last`` follows, and a fresh walk on the updated ladder starts
       with ``first = 1`` after the update completes
   * - updates that keep a leg of a long strategy busy
     - a skipped or cancelled strategy is protected: queued updates to its
       ladders wait (and can hold ``upd_ready`` low) until it has been walked
       to its end
   * - a definition written during its walk
     - both sides' walks of that strategy are cancelled, and a fresh walk with the
       new definition follows on both sides (an empty record if it is
       disabled)
   * - records of both sides in one cycle
     - both are kept and the sides take the link in turn. The order between
       sides is free, and the order within a side is kept
   * - two definition writes in a row
     - the second waits until the first's copy is acknowledged, and the core
       takes them in order
   * - a read of a definition while its copy is in flight
     - no wait, and the read returns the written value
   * - a definition write during the copy of all 24 after a reset
     - the write waits only for the copy in flight. Its own copy goes next,
       then the sequence goes on in index order, and the core ends with the
       written value
   * - an AHB access during the fabric reset
     - not taken (see `Resets at the ports`_)
   * - an AHB access during the core reset
     - served, and a definition write completes after its wait state and is
       copied after the core's reset ends
   * - a fabric reset during a definition copy
     - a capture that the core had started completes with the old definition,
       which is then replaced by the disabled copy
   * - a core reset during a record transfer
     - the record is either taken before the reset edge or withdrawn whole
   * - an update during the post-reset clear
     - not taken, ``upd_ready`` is 0
   * - malformed updates
     - taken and dropped (`Malformed updates`_), and ``STATUS.dropped`` is set
       (`Dropped flag`_)
   * - malformed updates in a row, one every second core cycle, and drops in
       ingest and in several banks in one cycle
     - one flag for all of them. Drops that come while a notice is in flight
       wait for the next notice, so each one is reported within the bound.
       Drops in one core cycle share a notice, and drops that wait behind one
       notice share the next one (`Second drop flag`_)
   * - two drops after a clear of bit 3
     - ``STATUS.dropped_again`` is set unless they share a notice, as in the
       table of `Second drop flag`_
   * - a drop and a ``STATUS`` clear in the same fabric cycle
     - the flag is set after the clear, because a drop's notice reaches the
       flag at least two fabric cycles after the drop
   * - a drop's notice and a clear at the same fabric edge
     - the flag stays set
   * - a notice that sets ``STATUS.dropped_again`` and a clear of bit 4 at the
       same fabric edge
     - bit 4 stays set
   * - a notice at the edge of a clear of bit 3, with bit 3 set
     - bit 3 stays set and bit 4 is not set by that notice, which is the first
       drop after the clear. A later notice sets bit 4
   * - one ``STATUS`` write with bits 3 and 4 at 1
     - both clear at its edge. A notice at that edge sets bit 3 only
   * - a ``STATUS`` write with only one of bits 3 and 4 at 1
     - that bit clears and the other keeps its value
   * - a ``STATUS`` read in the data phase of a clear
     - the read returns bits 3 and 4 as the clear leaves them
   * - a ``STATUS`` write that also sets bits other than 3 and 4
     - OKAY, and those bits are ignored
   * - an offer that rounds past 2^32 - 1
     - the record has ``price = 0xFFFF_FFFF`` and ``qty = 0``, and the walk
       goes on
