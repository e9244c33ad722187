Centralia-RSE specification
===========================

Centralia-RSE is the register stack engine of one core of a 16-core server processor, with its on-die
register store. The core's working file holds the current frame and the frame that called it. Centralia-RSE
holds the rest of the register stack, up to 2,048 registers in a circular store on die and the remainder in
a backing store in L2 memory. It moves registers to and from the working file four at a time, and spills and
fills the backing store in the background at one 32-byte L2 beat a cycle. The block is built in ASAP7 for
an 850 MHz core clock (period 1.176 ns) and sits in a 5:1 strip between the core's execution partition to
the north and its L2 pipeline to the south. There is one instance for each core.

What you see at the ports and registers is given in the Centralia-RSE interface, which wins wherever it
differs from this document. This document describes how the block is built to meet it, and derives its
sizes and margins.

Levels and names
----------------

The design has two levels. Each level has a sign-off configuration and limits, named after its module.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 44

   * - level
     - module
     - instances
     - contents
   * - top
     - ``rse``
     - one
     - engine, crossbars, port registers, L2 write and fill buffers, checkpoint store, BIST controller,
       APB slave and registers
   * - hardened partition
     - ``rse_bank``
     - ``u_bank_0`` to ``u_bank_7``
     - one store bank: two 256x34 SRAMs with their collars, parity, request and read registers, and
       the BIST broadcast and result registers

SRAMs, clock gates and synchronizers sit behind wrappers, and each macro has a test collar.

========================  =======================================================================
module                    purpose
========================  =======================================================================
``rse_sram_256x34``       store macro (``fakeram7_256x34``), two in each bank
``rse_regfile_32x46``     checkpoint macro (``fakeregfile_32x46``), two at the top
``rse_sram_collar``       BIST and scan multiplexers and the compare beside a store macro
``rse_regfile_collar``    the same beside a checkpoint macro
``rse_reset_sync``        reset synchronizer, one for each clock domain
``rse_sync``              two-flop synchronizer for a signal that crosses between ``clk`` and ``pclk``
``rse_clock_gate``        clock gate around the kit's integrated clock gate cell
========================  =======================================================================

The RTL holds one module per file, and the file is named after the module. Shared parameters are in the
package ``rse_pkg``. The project writes behavioural models of both macros, because the kit ships no
usable model of the register file.

The block has three modes. The corners are the kit's SS (0.63 V, 100 C) for setup and hold, FF for hold,
and TT for power and IR drop.

==========  ==========  ====================  ==============================  ==========================
mode        ``clk``     ``pclk``              test controls                   use
==========  ==========  ====================  ==============================  ==========================
``func``    1.176 ns    10 ns, asynchronous   all low                         normal operation
``bist``    1.176 ns    10 ns, asynchronous   ``mbist_en`` high               memory BIST at full speed
``shift``   10 ns       10 ns, timed with     ``test_mode`` and ``scan_en``   scan shift from the tester
                        ``clk``               high
==========  ==========  ====================  ==============================  ==========================

Store organisation
------------------

The store holds 2,048 registers of 65 bits (64 data bits and the NaT bit) in eight banks. Position ``p`` is
kept in bank ``p[2:0]`` at row ``p[10:3]``, so any four consecutive positions fall in four different banks,
and one access of four registers takes four banks and eight macros. The store makes at most one such access
a cycle, read or write. A tagged event writes both checkpoint macros in the same cycle, so the functional
peak is ten macros (eight 256x34 and two 32x46, 18 mW by the requirements' figures). A spill beat holds an aligned group
(positions ``4k`` to ``4k+3``) and so takes banks 0 to 3 or banks 4 to 7. A fill beat holds four
consecutive positions from where the fill stream stands, and a background beat follows the backing-store
slots, so both can start at any position, which is why both crossbars rotate.

Each bank has two ``fakeram7_256x34`` macros, and all 68 bits of a row are used.

=======  ==================================  ==================================  ==================
macro    bit 33                              bit 32                              bits 31:0
=======  ==================================  ==================================  ==================
low      parity over bits 32:0               NaT                                 data[31:0]
high     parity over data bits 63, 61 .. 33  parity over data bits 62, 60 .. 32  data[63:32]
=======  ==================================  ==================================  ==================

Each parity bit is even: it and the bits it covers XOR to 0. Parity is checked at the read register of the
bank (stage E4). An error sets the NaT bit of the register as delivered, so that software takes a deferred
exception instead of using corrupt data, and it is logged in ``ERROR_STATUS`` and ``PARITY_INFO``. To test
this path, ``CONTROL[1]`` inverts the low parity bit of the next spill beat written into the store.

Checkpoint store
~~~~~~~~~~~~~~~~

The checkpoints sit in two ``fakeregfile_32x46`` macros, one 92-bit entry for each tag, with both clocks of
each macro tied to ``clk``. The checkpoint store takes 90 bits from the engine, writes bits 44:0 into the
low macro and bits 89:45 into the high macro, and adds an even parity bit to each half in bit 45. An entry
holds the front-end state from before its event in 77 of the 90 bits:

================  =======  ================================================================
field             bits     meaning
================  =======  ================================================================
``top_fe``        15:0     front-end top position
``bof - top_fe``  25:16    first position of the frame, as an offset above ``top_fe``
``sof``           32:26    size of frame
``sol``           39:33    size of locals
``top_fe - 1``    55:40    highest position of a fast return read (see Store access)
``seq``           62:56    sequence counter, the number of the next order (see Orders)
``seq``           69:63    second copy of the counter
``seq``           76:70    third copy of the counter
                  89:77    written as 0
================  =======  ================================================================

The backing-store address of ``top_fe`` is not stored. The engine derives the slot of any position ``p``
from the position alone, as ``p + floor(p / 63)`` slots above ``BSP_BASE``. ``bof`` is stored as an offset,
which is at most 255 because the working file holds ``[top_fe, bof + sof)`` and at most ``WF_SIZE``
registers after each call and frame marker, and a return only lowers ``bof``. ``top_fe - 1`` is stored so
that a return presented in the first cycle allowed after a mispredict can take the fast return read, which
starts before the restored ``top_fe`` reaches its register. A restore takes the entry as read even after a
parity error, so the counter is written three times and restored as the bitwise majority of the copies. A
single-bit error, the kind that parity detects, then leaves the counter as it was written.

A flop copy of ``top_fe`` for each of the 32 tags (512 flops) serves the hold rules, because those compare
against every live checkpoint in the same cycle.

Backing-store format
~~~~~~~~~~~~~~~~~~~~

The slot layout and the address of a position are given in the Centralia-RSE interface, section
Backing-store format. Every 64th slot holds the collection word of the NaT bits of the 63 registers below
it, so a 32-byte beat carries four registers, or three and the collection word.

The engine keeps two collection-word registers, each with the number of its group:

* the spill copy, which gathers the NaT bits of the group being written by background spill and goes out
  with the beat that carries the collection slot, and
* the fill copy, which holds the collection word of the group being read by background fill and supplies
  the NaT bit of each register taken from that group.

The slot is computed without a divider. With ``q = p[15:6]`` and ``r = p[5:0]``, and ``q + r`` written as
``64y + z``, the slot of ``p`` is ``p + q + y + (y + z >= 63)`` above ``BSP_BASE``. This equals
``p + floor(p / 63)`` for every 16-bit ``p``, which was checked over all 65,536 values. The slot of the
lowest fill read is found over two cycles, the partial sum (``fill_slot_part``) first and the final add in
the next cycle. After a cancel, background and demand fill therefore restart one cycle later.

A decision to load the fill copy arrives late in the cycle and would drive all 63 bits. Both sources of the
word are therefore copied in every cycle, and the chosen one is written into the fill copy one cycle after
the decision. Until then the word reads as the pending value, so no reader sees the delay, and nothing
changes at the ports.

Engine
------

The engine follows the branch/frame port in program order. Its state, the event rules and the tag rules are
defined in the Centralia-RSE interface, sections Stack model and Branch/frame port. This section describes
how the engine carries them out.

Front-end and store state
~~~~~~~~~~~~~~~~~~~~~~~~~

The front-end state (``top_fe``, ``bof``, ``sof``, ``sol``) is updated at E1 by each event, and each tagged
event writes the state from before it into its checkpoint entry. The store state (``top``, ``dirty``,
``bottom``) trails it as work completes. Positions are 16-bit counters. All live pointers and checkpoints
then compare without ambiguity, including 32 returns of 127 registers that span 4,064 positions.

The front end keeps ``bof - top_fe`` as a 10-bit offset beside the 16-bit pointers, so that the spill and
fill tests of an event work on short sums and the update loop fits in one cycle. It also registers
``top_fe - 1`` in every cycle for the fast return read.

Whenever ``top`` moves down, ``dirty`` and ``bottom`` are clamped to at most ``top``. A register that goes
back to the working file can be changed there before it is spilled again. Its old copy in L2 or in the
store is then no longer valid.

Orders
~~~~~~

An event that needs work places a spill or fill order in one of two queues, one for spills and one for
fills. At most eight spill orders and sixteen fill orders are outstanding, each limit of its own, and the
front end drops an event that would need one more, as the Centralia-RSE interface describes under Protocol
errors. An order holds its range of positions, its tag, a commit bit and a 7-bit sequence number, which
the front end takes from a counter, and the sequence numbers keep program order between the two queues.
Orders are carried out in program order. A fill of positions that an earlier spill writes therefore
delivers the spilled values. The spill queue keeps its orders in program order from its first entry and
shifts completed orders out, so that the lane match reads the four oldest orders straight from registers.

Two sequence numbers are compared by their difference modulo 128, which orders them correctly while they lie
fewer than 64 apart. Each checkpoint keeps the counter, and a mispredict restores it together with ``top_fe``,
so the numbers of cancelled orders are given out again. Committed orders come before every live checkpoint, so
a restore never gives out their numbers. The orders that are left therefore hold consecutive numbers up to one
below the counter, however many orders have been placed and cancelled. Only orders that are not yet carried
out at the store take part in a compare. These are the youngest orders, because orders are carried out in
program order, and there are at most 40 of them:

=====================================================================  ======
orders not yet carried out                                             at most
=====================================================================  ======
spill orders in the queue, whose last lane has not crossed the port    8
spill orders whose lanes have all crossed, in the spill buffer         16
fill orders not yet read from the store                                16
=====================================================================  ======

The spill buffer holds four beats of four lanes, so at most 16 orders wait in it alone. A pending top
repair holds the number of the first order after it, which is at most the counter. A spill compares with a
copy of the oldest unread fill order that is one cycle old. Every number in a compare therefore lies at
most 41 below the counter, and program order holds for any number of orders.

A spill beat passes three steps before the store:

#. The input register at the pins captures the port in every cycle and keeps only its valid bit behind the
   handshake.
#. In the next cycle its lanes are matched against the oldest spill orders, lanes that the mispredict of
   that cycle cancels are cleared, and the beat enters the spill buffer of four beats.
#. One cycle after entry, the 32 hold compares run on the buffer entry. The beat can't leave the buffer
   before its hold is known.

A beat of a cancelled event can cross the port at the mispredict's edge and enter the buffer before the
cancel is decoded. Its lanes are cleared a cycle later, and the empty entry is removed in the cycle after
that. Only entries that still hold lanes count as spill work, so such an entry holds back no fast return
read. An entry emptied behind a held beat is removed when it reaches the head, and it keeps the sequence
number of a cancelled order, which a later order can take again. While it is at the head and other spill
work is pending, fill orders and a pending top repair therefore wait for that one cycle. A beat whose
youngest lanes a cancel clears is marked trimmed, because its youngest-lane number is then also that of a
cancelled order.

``wf_spill_ready`` is registered, and it is high only while the buffer has room for every beat that can still
arrive. A lane can therefore cross the port while its store write is held, as the interface allows. A spill
that waits for an older fill order sees that order issued one cycle late. A new fill order is always younger
than every spill waiting in the block, so this can hold a spill for one more cycle and never lets it pass. The
beat at the head of the buffer is written at ``top``, and ``top`` advances. When the store is full, ``bottom``
advances over the oldest clean registers. When none is clean, background spill runs until it has cleaned
enough, whatever the water marks say, and the spill waits.

A fill order is served from its highest position down, one beat a cycle. A beat takes the four positions
from the highest one still to read down, whatever their alignment, and each position goes to the lane of
its low two bits. Each order keeps its highest position, and the iterator keeps the highest one still to
read, so no decrement stands in front of the lane search. The search measures each order's lowest position
and ``bottom`` as offsets below that position, in four subtractions from registers, and every lane test is
a compare of an offset with 0 to 4. The iterator packs the lanes of up to four consecutive orders into one
beat, and stops at the first position below ``bottom``. It also extends an open beat with a return that is
still in E1, and keeps the extension only if that return is accepted as a fill. An order that follows a
pending top repair never shares a beat with older orders, even when the restored ``top_fe`` makes the
positions continue, because the repair must come between them. The read crossbar gives each lane of a fill
read the bank of its position, and each lane of a background read the bank of its slot.

The fill limit is sixteen because an order stays outstanding until its last register has crossed the port,
about ten cycles after its return is presented. With eight, a return that the limit held back arrived after
the beat that it shares with the order before had been read, so those positions went out in two beats, and a
stream of short returns moved 3.941 registers a cycle. The fill queue keeps its orders in place. The four
orders at the iterator are copied into window registers, so the lane search starts from flops and not from
a 16-way read. For each advance of zero to four orders, the next window is prepared from the window, the
four orders behind it and the order being pushed, and the advance of the cycle only picks one. A cancel
counts the cancelled orders in place, from the cancel candidates before the mispredict masks them, and
moves the tail back by their number, because they form a suffix of the queue.

If part of an order lies below ``bottom``, the queue asks for a demand fill, the engine reads that part
from L2 into the store through the fill buffer, and ``top`` moves down as the registers are sent. The
demand request is registered, so the L2 read starts one cycle after the queue finds the order below
``bottom``, and a request is dropped in the cycle of a cancel, which may have removed its order.

The fill port is driven from a pair of output registers through a 2:1 multiplexer whose select comes from
a flop, and a queue of four beats stands behind the pair. A beat is loaded only into an output register
that is already free, so ``wf_fill_ready`` reaches the pointer and the valid flags but no data enable. The
mask, commit and valid bits also pass the gate that applies the registered mispredict and retire (see
Checkpoints and mispredicts). A macro read can't be held, so every read for the working file reserves a
place in the queue or the pair when it is issued. A place freed by a transfer counts as free one cycle
later.

Store access
~~~~~~~~~~~~

The store takes one access a cycle. The top registers each access (valid, write, row, data and poison for
every bank) in store request flops that drive the banks through wire alone, because the stage from E1 to E2
already carries about 300 um of wire. An access is chosen in this order:

#. an access deferred by a fast return read
#. a fill read for the working file
#. a spill write
#. a write of an L2 response from the fill buffer
#. a background-spill read

No spill write or fill read starts in the cycle of a mispredict, so that the lanes it cancels never need to be
found in front of the request flops. Only writes carry data, and a spill write that is ready and has room
always wins over a write from the fill buffer, so the write data is chosen without the grant. Each source of
write data is spread over the eight banks before that choice, and the write crossbar steers only the valid,
write, row and poison bits of an access.

The fast return read keeps the return latency at six cycles. A return in the branch port register (E0),
with no order work pending and room in the fill output queue, loads the four positions ``top_fe - 4`` to
``top_fe - 1`` into the store request flops at the edge that moves the return into the event registers
(E1). The four banks and their rows come from the registered ``top_fe - 1`` alone: a bank at or below
bit 2:0 of ``top_fe - 1`` takes the row of ``top_fe - 1``, and the others the row below it, by an 8-bit
decrement. During a restore ``top_fe - 1`` comes from the checkpoint entry instead. At E0 each of the four
positions is also judged against ``bottom``, from one 17-bit difference of ``top_fe - 1`` and
``bottom``. A write from the fill buffer that waits in the deferred request register has already lowered
``bottom``, but it reaches the banks after the fast read. While the register holds such a write, each
position is therefore also judged against the ``bottom`` from before it, by a second difference in
parallel. The read is speculative. In E1 the return's size, capped at four, picks the lanes and the
judgement, and it is ``sol - offset`` of the front end, a 7-bit difference of two registers. The read is
kept only if the event is accepted as a fill and every position that it delivers lies at or above
``bottom``. Otherwise its data is dropped and the order is served like any other.

A fast read of three registers or fewer leaves lanes of its beat unused, and the positions below them lie
in the banks that it has read. The beat therefore stays open for one cycle. A return in E1 in that cycle,
which is the next event and so continues the positions, adds its lanes to the beat as the beat passes from
the first to the second read stage, as far as the four positions and ``bottom`` allow, and its order is
taken as a fast one from there. The extension is refused in the cycle of a mispredict, of a restore and
while a top repair is pending. An access chosen in the same cycle as a fast read waits in a deferred request
register until a cycle without one, and no other access starts while it waits. A fast read needs no spill
or fill order pending, so only a write from the fill buffer or a background-spill read is ever deferred. A pending
top repair is folded into a fast read, because it would have set ``top`` to the same restored ``top_fe``.

Background spill and fill
~~~~~~~~~~~~~~~~~~~~~~~~~

Background spill writes the oldest dirty registers to L2 and advances ``dirty``. It reads the four
positions that make up the next backing-store beat, inserts the spill copy of the collection word where the
beat carries the collection slot, and sends the beat through the L2 request buffer, in which it reserves an
entry when its store read starts. It runs while ``top - dirty`` exceeds ``HIGH_WATER`` and ``CONTROL[0]`` is
set, and also whenever a spill waits for room.

Background fill reads registers below ``bottom`` from L2, highest first, and lowers ``bottom`` as each beat
is written into the store. It runs while ``top - bottom`` is below ``LOW_WATER``, ``bottom`` is above 0 and
``CONTROL[0]`` is set. On entering a group, it reads the group's collection word into the fill copy first.
The group being spilled is the exception: its collection slot is not yet in memory, so the fill takes the
spill copy instead, and waits while background spill still has a beat of that group in flight. Demand fill
uses the same reads.

Background work uses the store only in cycles that the working-file orders leave free. It reaches one
beat a cycle while the working-file port is idle.

Checkpoints and mispredicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Branches, calls and returns each write checkpoint ``br_tag``. A frame marker writes no checkpoint. It
carries the newest branch's tag, which marks its work for cancellation, and that checkpoint stays as the
branch wrote it.

The age of a tag is its distance above the oldest live tag (modulo 32). Each order, store access and fill
lane carries the tag of its event. The front end turns a mispredict into a vector of cancelled tags with two
compares a tag, against the mispredicted tag and the oldest live tag. At a mispredict of tag ``T``:

#. E0: the mispredict is registered at the west edge, in the branch port register.
#. E1: the retire and mispredict decisions are registered. They are taken from the branch port register
   on the tag state that the event registers take at the same edge, so the vector of cancelled tags leaves
   a flop. The fill port's gate has its own copy of that vector.
#. E2: the checkpoint entry ``T`` is read. Every uncommitted order, store access and fill lane whose age is
   at or above that of ``T`` is cancelled, whether it is queued, in the store pipeline or in the fill
   output queue.
#. E3: the front-end state and the sequence counter are restored from the entry, and tags ``T`` and above
   are freed.

A mispredict of the tag that the previous cycle's event allocated is valid, because the decision sees that
allocation. Work of older events goes on. The cancel covers the work of ``T`` itself. A mispredicted call or
return therefore loses its spill or fill, on both sides of the working-file port. Reads outstanding at L2
carry no tag and are not cancelled by a mispredict (see L2 reads and their cancel).

Committed work
~~~~~~~~~~~~~~

A retire frees the oldest live tag. Work of a retired tag is committed, counts as older than every live
tag, and no mispredict cancels it. The engine sets the commit bit of the orders of the retired tag, and both
working-file channels carry a commit bit for each lane. Without these bits a retired tag would be taken for
the youngest once the tag numbers wrap, and a mispredict would cancel committed work. A frame marker
presented while no tag is live is committed at once.

Top repair after a mispredict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cancelled work may already have moved ``top``, for example a wrong-path spill that has been written into the
store. At E3 the engine records the restored ``top_fe`` and the restored sequence counter, which is the number
that the next order takes. It sets ``top`` to the restored ``top_fe`` once no older spill or fill order is
left, which can be at once, and clamps ``dirty`` and ``bottom`` as usual. Cancelled work can have moved
``top`` only when all older work was done, so no repair is needed while older work is pending. The repair
writes absolute positions, and a later mispredict replaces a repair that is still pending. A pending repair is
held from a later mispredict's cycle until that mispredict's restore, because the later cancel can remove the
orders that held the repair a cycle before the restore replaces it, and the old value must not apply in
between.

A spill beat can carry the last lanes of an order before a pending repair and the first lanes of an order
after it. Its positions are contiguous, so the restored ``top_fe`` is where the older lanes end, and the
repair would change nothing between them. The beat is written as one store access, and the repair is
folded into it and dropped, so that it can't lower ``top`` below the younger lanes afterwards. The spill
buffer keeps the sequence number of each beat's youngest lane for this test. A trimmed beat is never
folded, because the lanes left in it all come before the repair that its cancel records.

After a cancelled spill the working file is again said to hold those registers, which is why it keeps
spilled registers recoverable until the spilling tag retires. After a cancelled fill the registers are
still in the store, because reads never destroy store contents.

Hold rules
~~~~~~~~~~

A store write could destroy a register that a live checkpoint would expose again after a mispredict. Two
rules prevent this, using the flop copies of ``top_fe``:

* A spill to position ``q`` is held while a live checkpoint older than the spilling event holds a
  ``top_fe`` above ``q``. Younger checkpoints are ignored, because their branches can't retire before the
  spill completes, and waiting on them would deadlock. Committed lanes are never held. The compares run on
  the spill buffer entry, one cycle after the beat enters.
* A fill read of position ``q`` from L2 is held while ``q + 2048`` is below the highest live checkpoint
  top. The engine takes that maximum in a tree of three register stages and joins it with the front-end
  top of this cycle and of the four cycles before, to cover checkpoints written meanwhile. The bound can
  only be too high, so a fill can be held up to about three cycles longer after the checkpoint that held
  it retires or is cancelled.

The second rule serves background fill and demand fill alike. For a demand read it takes every live
checkpoint, where the interface names only those older than the return, and it still can't wait on a
younger one for good. A younger checkpoint can lie above the return's ``bof`` only through spill orders
that follow the return. Each raises ``top_fe`` by at most 127, and at most eight can be outstanding behind
it, so every younger top stays within ``bof + 1,016``, below ``q + 2048``.

L2 reads and their cancel
~~~~~~~~~~~~~~~~~~~~~~~~~

L2 fill reads, demand or background, carry no tag, and a mispredict never cancels them, because the data
that they bring is valid backing-store content. They are cancelled instead whenever ``bottom`` moves by
anything but a fill write:

* a spill raises ``bottom`` over the oldest clean registers, or needs a slot that an outstanding read
  will write,
* a top repair raises ``bottom``, or
* ``top`` moves below ``bottom`` and the clamp lowers ``bottom``.

A cancel takes every outstanding fill read, so that ``bottom`` never passes a gap, and the engine keeps
``bottom`` above them. Each read carries the 2-bit epoch of its issue, and a cancel advances the epoch at the
next edge. A response of a cancelled read is dropped by the epoch compare in the cycle after the cancel, and
from then on by a flag that the cancel sets on its fill-buffer entry. A read issued in the cycle of a cancel
carries the old epoch and is dropped in the same way. The credit of a dropped response returns as usual. New
fill reads wait until every cancelled read has come back, so that an epoch is never reused while a read of it
is outstanding.

Collection word after ``dirty`` moves back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``top`` moves down, the clamp can move ``dirty`` back into a group whose collection word is already in
memory. The registers of that group below ``dirty`` are not spilled again, but the collection slot written
later must still carry their NaT bits. When background spill next runs, and before it writes any more of the
group, the engine reloads the spill copy, from the fill copy when it holds that group and otherwise by an L2
read of the group's collection slot. Background spill waits while that read is outstanding. If ``dirty``
moves back within the group that is being spilled, the spill copy is still correct and is kept.

The fill copy must also be taken again after ``dirty`` moves down. A register that has gone back to the
working file can be filled from L2 again only after ``bottom`` has risen over it. That move cancels the
fill reads and drops the word that they use, so the next fill into the group takes its word again from
memory or from the spill copy. The engine also keeps the fill copy equal to a collection word that
background spill rewrites.

Errors
~~~~~~

The engine reports at most one parity error a cycle. A store read reports its lowest failing lane, and a
checkpoint error that meets a store error is reported in the next cycle. When several lanes of one read
fail, ``ERROR_STATUS[15:8]`` therefore counts one. Of several protocol errors in one cycle, the lowest code
is reported.

Known limits
~~~~~~~~~~~~

* A request credit returned in cycle ``c`` is counted at edge ``c+2`` and can carry a request presented in
  cycle ``c+3``, one cycle later than the interface allows. The limit of 16 outstanding reads counts a read
  from the cycle in which its request is sent.
* After a mispredict, ``top_fe`` is restored at edge ``c+4``. The store's ``top`` follows once older work
  is done, at edge ``c+6`` at the earliest when a cancelled spill has moved it.

Protocol models
---------------

Two Murphi models check the ordering and replay rules between the engine, the working file and the L2. The
message model takes every transfer as one atomic step, so that it explores every interleaving. The
pipeline model steps the engine one cycle at a time, with the checkpoint table, the hold rules and the
stalls and bypasses that the interface states. Both run at the smallest sizes at which requests collide,
and ``make model`` runs them outside continuous integration. Their sizes, invariants and run times are in
the Protocol models document.

The models found six faults in the rules as first written. Each forced a rule that now stands in the
Centralia-RSE interface, and each counterexample is a directed case of the testbench's second review run,
listed in the Centralia-RSE design review.

.. list-table::
   :header-rows: 1
   :widths: 6 32 30 32

   * - case
     - counterexample
     - rule forced (interface section)
     - how the engine meets it
   * - M1
     - A return orders position ``p`` filled and the next call spills ``p`` again. The working file
       presents ``p`` before the fill of ``p`` has reached it.
     - The working file presents a spill register only after every earlier fill of its position has
       delivered it (Spill stream).
     - The fill order is older, so the engine serves it first, and the spill beat waits in the spill
       buffer.
   * - M2
     - A call with a reused tag completes its spill, and a mispredict of an older tag cancels it. No
       order is left that shows ``top`` has moved.
     - Once no older order is left, ``top`` is set to the restored ``top_fe`` (Mispredict).
     - The repair waits on sequence numbers, not on cancelled orders (see Top repair after a
       mispredict).
   * - M3
     - A fill read is outstanding when a repair lowers ``top`` below ``bottom``. Its late response lands
       below a gap, on a register that the working file holds again.
     - When ``top`` moves below ``bottom``, every outstanding fill read is cancelled (Stack model).
     - Every move of ``bottom`` other than a fill write cancels all fill reads.
   * - M4
     - The fill copy of a collection word is kept while a register of its group returns, changes its NaT
       bit, is spilled, dropped from the full store and filled again with the old NaT bit.
     - A fill takes the collection word again after ``dirty`` moves down (Backing-store format).
     - The register can be filled again only after ``bottom`` has risen over it, which drops the fill's
       word.
   * - M5
     - Three returns take a position from L2 into the slot of a position that the first return's
       checkpoint still exposes. Its mispredict leaves three positions in two slots.
     - A demand read of ``q`` waits while an older live checkpoint holds a ``top_fe`` above ``q + 2048``
       (Fill stream).
     - The demand read shares the background-fill bound (see Hold rules).
   * - P1
     - A wrong-path fill beat enters the output register at the mispredict's edge and transfers one edge
       later, after the working file has discarded its lanes.
     - The fill mask, valid and commit bits pass one gate after their register (Ports, Discard rule).
     - The gate takes a vector of cancelled tags that the front end registers one cycle after the branch
       port register, and the working file drops such lanes for one more edge (Discard rule).

Where the interface was silent, the models made these choices:

* Cancelling a fill read cancels every fill read issued after it, because reads go highest first.
* A spill that needs a slot of an outstanding fill read cancels the reads before it drops the oldest clean
  register.
* A fill enters the group being spilled only once its older reads have landed, and then takes a snapshot of
  the spill copy. A word read from L2 replaces the fill copy when its response moves into the store.
* Background spill waits while the reload of a collection word is outstanding, and may take the fill copy of
  the same group instead of a read.
* A frame marker presented while no tag is live is committed at once.
* The spill of a frame marker is never held by the checkpoint of its own tag, because only frame markers,
  which don't lower ``top_fe``, can lie between that branch and the marker.
* A return meets its latency only because its first beat is read in the cycle of the front-end update,
  which the fast return read does.

The models leave out the following, so these points rest on the testbench alone:

* The message model has no clock, so every transfer and store access is atomic. It has no NaT values,
  parity errors or ``l2_rsp_error``, and its partners never break the protocol.
* The pipeline model has no L2, background work, store capacity or register data, and it shares the
  functions that apply an event, a retire and a mispredict with its reference.
* Neither model has APB, BIST, scan, clock crossings, bank mapping or position wrap.
* The pipeline model takes the branch/frame port at E1 and has no branch port register. That register
  delays the branch/frame inputs alike, so the model's results hold one cycle later at those pins, and its
  return latency of 5 cycles counts from E0. The spill channel is not delayed, and the working file still
  acts on the mispredict at the pins. The model was not run again with the register, so the one-cycle
  window in which a spill beat of a cancelled event can enter the spill buffer rests on the testbench.
* At these sizes the background-fill hold and the spill hold never act in the message model. The spill
  hold is checked for deadlock only.
* M5 needs three tags and was found in a larger run that exceeds the time limit of ``make model``. With
  the rule in place that run found no error in the states that it reached, which is no proof.

Pipelines and latency budgets
-----------------------------

Stage numbers count rising edges of ``clk``. E0 is the edge that registers the request at the pins. Each
stage has one full cycle, wire included.

.. list-table::
   :header-rows: 1
   :widths: 10 13 19 15 11 15 17

   * - path
     - E0
     - E1
     - E2
     - E3
     - E4
     - E5
   * - return fill
     - branch port register
     - event registers, and the store request flops loaded with the four positions below ``top_fe``
     - bank request register
     - macro read
     - bank read register, parity check
     - read crossbar and fill output register, ``wf_fill_valid`` high
   * - mispredict
     - branch port register
     - decision registers, and the cancel vector for the fill port's gate
     - checkpoint read, work of ``T`` and younger cancelled
     - front-end state restored
     -
     -

The results against the requirements are below. The measured column is filled from the testbench's
sustained and latency runs.

==============================  ===========  ===========  ==============================
latency without contention      required     planned      measured
==============================  ===========  ===========  ==============================
return, first four registers    6 cycles     6 cycles     at simulation, see the README
mispredict, top restored        5 cycles     4 cycles     at simulation, see the README
==============================  ===========  ===========  ==============================

The branch port register takes the cycle that the return path had spare, so the return meets its
requirement with no cycle to spare. The register is there because the branch/frame inputs used to pass the
front end's decode logic on the way to their registers. Those paths read tag state that the placer put
anywhere from the west edge to the central column, and routed builds that did not change them ranged from
-176 to +6.4 ps of setup slack. Wrong-path lanes leave the fill port from the second cycle after the
mispredict's edge, through the gate after the fill register, and stop inside the block at E2.

The other paths are not bound by a latency requirement. Each step is registered.

=================  ==========================================================================================
path               stages
=================  ==========================================================================================
spill              working-file input register, lane match into the spill buffer, hold compare on the
                   buffer entry, write crossbar and store request flops, bank request register, macro write
background spill   store request flops, bank request register, macro read, bank read register, read
                   crossbar and collection-word insert, L2 request buffer, L2 request register
background fill    L2 response register, fill-buffer entry, collection-word extract, write crossbar and
                   store request flops, bank request register, macro write
=================  ==========================================================================================

Stage timing
~~~~~~~~~~~~

A cycle is 1,176 ps, and 1,141 ps remain after the setup uncertainty of 35 ps. The longest stages are wire
stages across the strip. The estimates below are for the SS corner.

=====================  ==========================================================  ==============
stage                  path                                                         estimate
=====================  ==========================================================  ==============
E1 to E2               store request flops to the request register of bank 7,      665 ps
                       wire only, about 300 um
E4 to E5               read register of the farthest bank through an 8-to-1        750 ps
                       rotation to the fill register, about 170 um
=====================  ==========================================================  ==============

The bank's constraints split both stages at its pins. The top gets 750 ps outside the bank, which is the
estimate plus 85 ps of margin for E1 to E2, and the bank keeps 391 ps (1,141 less 750) from pin to register
and from register to pin. The ports are registered next to their pins, so the input and output delays of
the requirements leave 671 ps at the working-file port, 551 ps at the L2 channel, 501 ps at the branch/frame
port and 5.5 ns at APB. Every fill port output spends part of its 671 ps in the 2:1 multiplexer of the
output pair, and the mask, valid and commit bits also in the gate after it.

The first placement of the top missed the clock on engine paths of 30 to 45 logic stages, not on wire. The
store request flops, the fast return read, the offset in the front-end loop, the cancel vector by compares,
the shifted spill queue and the hold compares on the buffer entry were added to shorten them, and port and
buffer data registers capture in every cycle so that no wide enable sits on those paths. Later placements
still missed on shorter engine paths, which these changes shortened:

* the fill output pair, so that ``wf_fill_ready`` drives no data enable
* the cancel vector registered a cycle after the branch port, and spill lane matches on precomputed
  compares
* the three-stage maximum of the background-fill hold
* the registered head of the fill buffer with its one-hot data pointer
* the write data spread over the banks before the grant
* the fill iterator without a decrement, and the registered demand fill request
* local copies of the setup values (see Setup values)
* the fill slot over two cycles, and the fill copy of the collection word loaded a cycle after its decision
* the branch port register at E0, and the window registers and in-place cancel count of the sixteen-order
  fill queue

Placed timing is given in the run records and the README.

L2 buffers and credits
----------------------

The L2 request buffer holds ``BUFFER_DEPTH + 1`` beats and the fill buffer ``BUFFER_DEPTH`` beats. The
request buffer carries reads as well as writes, so that the L2 sees every request in the block's order, and
a read waits there behind earlier writes. Both directions of the L2 channel use credits. The L2 grants
request credits (``L2_REQUEST_CREDITS``), and the block grants response credits, one for each fill-buffer
entry. Both counters start from their parameters at reset, with no credit pulses, so that neither side can
lose a credit while the other is still in reset. Reads are issued while request credits last, up to
``L2_MAX_READS`` (16) outstanding, which covers an L2 round trip of 14 cycles at one beat a cycle.

A response passes the response register next to the pins and is written into a free fill-buffer entry. When
the entry is read into the store, its credit goes back to the L2. A response with no outstanding read also
takes an entry, marked to be dropped, so that its credit returns in the same way. The entry gets empty
information instead of that of the read-tracking head, which belongs to an earlier read, so the engine
counts no returned fill read when it pops the entry. A response with no credit is not stored. The flags and information of the head
entry are kept in a register of their own, because the engine decodes them in front of its store
arbitration, and the head's data is read through a one-hot pointer. With an L2 that can present a response in
the cycle after it receives a credit, one response credit goes round this loop:

========  ==========================================================================
cycle     step
========  ==========================================================================
``c``     ``l2_rsp_credit`` is presented, because an entry left for the store
``c+1``   the L2 presents a response on ``l2_rsp_*``
``c+2``   the response is in the response register and is written into the free entry
``c+3``   the entry is read into the store
``c+4``   ``l2_rsp_credit`` is presented again
========  ==========================================================================

A credit therefore comes round every four cycles, and sustaining one beat a cycle takes four credits. The
request buffer has a loop of about the same length, from the store read that reserves an entry, through the
store read pipeline, to the L2 request that frees it. The store request flops in front of the banks add one
cycle to that loop, which is why the request buffer holds one beat more. This gives ``BUFFER_DEPTH = 4``.

The requirements accept any depth from 2 to 6, and the RTL takes any depth in that range as a parameter.
Below 4, background fill reaches at most ``BUFFER_DEPTH / 4`` beats a cycle (0.5 at 2, 0.75 at 3), and
background spill stalls in the same way as soon as the L2 holds back request credits. Depths of 5 and 6
absorb an L2 that takes one or two more cycles to answer a credit, and cycles in which the working-file port
takes the store. Each entry holds a 256-bit beat, and the depth moves the cell count more than any other
parameter.

The engine's other buffers have fixed depths:

=================  =================================  =====================================================
buffer             depth                              holds
=================  =================================  =====================================================
spill buffer       4 beats, behind the input          matched spill beats that wait for the store or a
                   register                           hold rule
fill output queue  4 beats, behind the pair of        every read in flight when ``wf_fill_ready`` falls
                   output registers
L2 request buffer  ``BUFFER_DEPTH + 1`` beats         background-spill writes and fill reads, in request
                                                      order
fill buffer        ``BUFFER_DEPTH`` beats             L2 responses, one for each response credit
=================  =================================  =====================================================

Each step of ``BUFFER_DEPTH`` adds about 600 registers and 1,100 to 2,100 cells at the top. Depth 2 would
bring the block nearest to the planned 48,000 cells, but it carries only half a beat a cycle of L2 reads,
which a simulation of the sustained workload at depth 2 confirmed (0.500 beats a cycle). ``BUFFER_DEPTH``
therefore stays at 4, and the planned size is corrected instead (see Cells and area). The counts at every
depth are in the run record Buffer depth and cell count, and the sustained figures at depth 4 are in the
README.

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

``clk`` clocks the whole block except the APB slave, which runs on ``pclk``. ``pclk`` is asynchronous to
``clk`` in ``func`` and ``bist``. In ``shift`` both run at 10 ns from the tester and are timed together.
Clock gates are ``rse_clock_gate`` instances, also enabled by ``scan_en`` so that shift reaches the
flops behind them. In each bank the request and read registers are gated with their valid bits. In the
engine, the wide registers and array entries that load under a condition are gated with that condition in
place of a hold multiplexer, because the library has no flip-flop with an enable:

=================================  ======================================  =====================================
unit and group                     bits                                    gate enable
=================================  ======================================  =====================================
L2 port, request queue entry       5 x 304 (write, address, mask, data)    ``(!queue_full | send)`` and the
                                                                           tail is the entry
L2 port, read tracking entry       16 x 40                                 ``send & head_read`` and the track
                                                                           tail is the entry
L2 port, fill buffer data          4 x 256                                 ``store_response`` and the buffer
                                                                           tail is the entry
L2 port, fill buffer flags         4 x 41 (error, information)             as the data, or ``!rst_n``
fill output, queue entry data      4 x 260                                 the tail is free and is the entry
fill output, queue entry tag       4 x 24 (tag, last)                      as the data, or ``!rst_n``
fill orders, order entry           16 x 61                                 ``push`` without a cancel and the
                                                                           tail is the entry, or ``!rst_n``
fill orders, group register        63                                      the group is empty or issues, or
                                                                           ``!rst_n``
front end, checkpoint top          32 x 16                                 ``ckpt_wr_en`` for the tag, or
                                                                           ``!rst_n``
front end, stack state             56 (``bof``, ``sof``, ``sol``,          ``restore_read | accepted``, or
                                   ``top_fe``, ``offset``)                 ``!rst_n``
spill input, buffer entry          4 x 288 (group, sequence, last, data)   not full and the tail is the entry
spill input, buffer entry tags     4 x 20                                  as the entry, or ``!rst_n``
=================================  ======================================  =====================================

A group with a synchronous reset has ``!rst_n`` in its gate's enable, so that the reset still acts. Every
enable is computed from registers, the synchronized reset and the static ``mbist_en``, and none from a port
of the working file, the L2 channel or the branch port, since a gate checks its enable a gate and a tree
before the registers behind it are clocked. Port registers stay on the free clock.

Resets
~~~~~~

Each clock domain has an active-low reset that passes through an ``rse_reset_sync``. The synchronizer
samples the raw reset twice, and its output resets the domain's flops synchronously, because the kit's scan
flops have no asynchronous reset. The clock must therefore run while a reset is asserted. The core domain
enters reset two to three cycles after ``rst_n`` falls and leaves it two to three cycles after ``rst_n``
rises. In ``test_mode`` both resets follow their pins.

=====================  ============================================================================
reset                  effect
=====================  ============================================================================
``rst_n`` alone        Clears the front-end and store state, the order queues, the tags, the L2 port
                       and its credit counters (to their parameters), and all core-domain registers,
                       setup values and BIST results included. The store and checkpoint macros keep
                       their contents, but nothing refers to them afterwards. ``rse_ready`` is low.
``presetn`` alone      Resets the APB slave only. The access in progress is aborted. A write that the
                       core side has already taken completes there, and one that it has not taken is
                       dropped. No setup value changes, and the engine is not disturbed.
=====================  ============================================================================

No port accepts a transfer while the logic behind it is in reset. ``rse_ready`` rises in the first cycle
in which the core domain is out of reset and ``mbist_en`` is low. While it is low, ``wf_spill_ready``,
``wf_fill_valid``, ``l2_req_valid`` and ``l2_rsp_credit`` are low, and branch/frame events, retires and
mispredicts are ignored. An APB access to a core-domain register while the core domain is in reset
completes with ``apb_pslverr`` and changes nothing.

The APB slave learns of every core reset, however short, through a reset flag. A core reset blocks the core
domain's answers and sets the flag, or, while the APB slave's taken flag from an earlier reset is still up,
sets it as soon as the taken flag has fallen. The core domain clears the flag, and stops blocking, only in a
cycle in which it sees the taken flag high and the request low, so a taken flag left from an earlier reset
never ends the handshake of a new one. The taken flag reaches the core domain through a synchronizer that the
core reset leaves running. When the APB slave sees the flag, it ends a request that still waits for its
acknowledge with ``apb_pslverr`` and drops it. One cycle after its request is low it raises the taken flag,
and it keeps the request low until the reset flag clears. ``CORE_STATUS[0]`` reads 1 while neither flag is set
and three cycles have passed since the taken flag fell, the time that the flag of a reset which came meanwhile
takes to reach the slave. A request launched after a core reset began and before the APB slave saw it is
therefore never performed, one launched after that is served, and a request that was high when the core reset
ended is never answered. A request that the core answered before the reset began was performed, and the reset
undoes a write.

Setup values
~~~~~~~~~~~~

The engine keeps local copies of ``WF_SIZE``, ``BSP_BASE``, ``HIGH_WATER``, ``LOW_WATER`` and
``CONTROL[0]``, so a new value takes effect one core cycle after the register changes. ``CONTROL[1]``
acts directly from the register.

Crossings
~~~~~~~~~

Every signal that crosses between ``clk`` and ``pclk`` passes an ``rse_sync`` or is data held stable under
a synchronized request or acknowledge.

==================================  =============  ==========================================================
crossing                            direction      scheme
==================================  =============  ==========================================================
APB access to a core-domain         ``pclk`` to    request level through ``rse_sync``, address and write data
register                            ``clk``        held in ``pclk`` registers while the request is high
acknowledge and read data           ``clk`` to     acknowledge level through ``rse_sync``, read data in a
                                    ``pclk``       ``clk`` register that loads only when the core answers
core reset flag                     ``clk`` to     level through ``rse_sync``, held until the APB slave has
                                    ``pclk``       taken it
reset taken                         ``pclk`` to    level through ``rse_sync``, held until the reset flag
                                    ``clk``        clears
``rst_n``, ``presetn``              pin to domain  ``rse_reset_sync``
``mbist_en``, ``test_mode``         pin to both    not synchronized, held static in each mode
==================================  =============  ==========================================================

The handshake has four phases, and a new request waits until the last acknowledge has fallen. The read
data and error have no reset, so a core reset leaves them as they are, and the core answers again only
after the APB slave has dropped the request that they answer. The held data settles long before the
synchronized request or acknowledge arrives, so the constraints bound each crossing path by one core period
instead of timing it as a synchronous path. ``mbist_en`` is set by case analysis in
each mode, and the block is taken out of BIST mode through a core reset.

Memory BIST
-----------

The BIST controller sits at the west end and is started over APB. It runs March C- on all 18 macros at the
full core clock:

======  ==========================  ==========
step    elements                    operations
======  ==========================  ==========
1       any order: write 0          1
2       up: read 0, write 1         2
3       up: read 1, write 0         2
4       down: read 0, write 1       2
5       down: read 1, write 0       2
6       any order: read 0           1
======  ==========================  ==========

The controller broadcasts the valid, write, row, data polarity and check bits down the strip. Each bank
registers them once, drives both collars from that register, compares the read word locally against the
expected polarity and returns one fail flag a macro through a register. BIST address and data therefore
reach each bank in one registered hop. The controller knows the depth of this pipeline and records the
first failing macro and address.

Release 1.2 adds the fail map (``BIST_FAIL_MAP``). The controller's result register captures the fail
flags of the banks and the checkpoint store, one bit a macro, in the cycle after their compare. The map is
18 flops beside that register, and while the run is busy each map bit takes the OR of itself and its result
bit. The first-failure record takes the same register under the same condition, so the first failure of a
run sets ``BIST_STATUS[2]`` and its map bits at the same edge, and a start or a core reset clears both.
``BIST_STATUS[2]`` is therefore 1 exactly when the map is not zero.

The map needs no timing exception. Each map flop is fed from the result register through two gates on the
core clock (the set term and the clear at a start or reset), a single-cycle path. Its APB read passes the core-domain read multiplexer into the held
response register (``reg_rdata``), like every other register. The APB side holds the address while the
synchronized request is high, in the crossing that the constraints already bound by one core period (see
Crossings), so no multicycle or false path is added.

The run goes in three groups so that no more than eight macros are active in a cycle, as the requirements
ask because the grid is sized for the functional peak. Eight 256x34 macros take 16 mW, which is below the
functional peak of a store access with both checkpoint writes (18 mW, see Store organisation).

==================  ========================  =====  =====================  ======
group               macros                    words  operations per word    cycles
==================  ========================  =====  =====================  ======
banks 0 to 3        8 of 256x34               256    10                     2,560
banks 4 to 7        8 of 256x34               256    10                     2,560
checkpoints         2 of 32x46                32     10                     320
total                                                                       5,440
==================  ========================  =====  =====================  ======

The controller issues one operation a cycle with no gap between groups. After the last operation it waits
for the result pipeline (broadcast register, bank register, macro, result register), so a run takes 5,445
cycles against the limit of 6,500. The count of the last run is in ``BIST_STATUS[28:16]``, and the figure
from the BIST simulation is in the README.

Scan
----

The block has 12 scan chains, balanced within 5%, built from the kit's scan flops. Each bank declares its
scan ports in its RTL and carries a segment of about 157 flops, which the top stitches into the 12
chains together with the top's flops. Lockup latches are placed where a chain passes from one clock to the
other. Chain lengths are measured at scan insertion, see the README. ECO 1 (release 1.2) adds the 18 flops
of the BIST fail map as scan flops to the chain nearest them.

In ``test_mode`` each collar disables its macro and passes the macro's write data to the read side, so that
capture never sees a macro output. The collars add multiplexers on the macro inputs and comparators on the
outputs, but no register on any functional path.

Partition and floorplan
-----------------------

Bank
~~~~

Each ``rse_bank`` is about 26 x 48 um (25.92 x 48.06 um, on the site and M5 track grid). Its two macros
(8.93 x 42.0 um each) stand upright, the low one at the west edge mirrored and the high one at the east
edge, so that their pin edges face a central channel of 8.06 um. The channel holds the collars, parity
logic, request and read registers, and the hold buffers on the 88 macro inputs. The bank routes signals on
M1 to M5. Its write-side pins are on its north edge and its read-side pins on its south edge, both on M5. On
both edges the low half of the word is at the west and the high half at the east, so that each bit enters
the channel beside its collar. The bank's grid ends in M5 straps, which are its supply pins, so the top can
route and strap over it on M6 and M7.

Strip
~~~~~

The top is laid out west to east as:

#. the west end, with the branch/frame, APB, clock and test pins, the engine, the checkpoint macros, the
   BIST controller, the APB slave and the reset synchronizers
#. banks 0 to 3
#. the central datapath column
#. banks 4 to 7

In the planned outline the west end is 43.2 um wide and the central column 82.08 um. On the outline that
the synthesized design sets (see Outline at RTL freeze), the west end keeps 43.2 um and the central column
is 124.416 um wide. The bank row lies on the strip's centre line
with the banks upright and abutted. The checkpoint macros stand one above the other near the west edge,
mirrored so that their pins face east towards the engine.

The central column holds the working-file input and fill registers under the north pins, the L2 request
register, request buffer, fill buffer and response registers over the south pins, and both crossbars between
them. Its pins stay in the centre third of each long edge. Buses to the banks run east-west in the bands
above and below the bank row and over the banks on M6.

=====  ==================================================  ================
edge   pins                                                layers
=====  ==================================================  ================
north  working-file port, centre third                     M5, M7
south  L2 channel, centre third                            M5, M7
west   branch/frame port, APB, clocks, resets, scan, BIST  M4, M6
=====  ==================================================  ================

The pin order along each edge is given in the Centralia-RSE integration notes, section Pin order.

Layers and power
~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry power only. The top grid has the cell rails, sparse M5 and M6
straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins. The static IR-drop limit of 3%
is shared out between the levels, because their drops add: 2% at the top and 1% inside each bank. At the
TT corner's 0.70 V that is 14 mV and 7 mV. Macro power for IR drop is 2.0 mW for each 256x34 and 1.0 mW for
each 32x46, as the requirements state, 34 mW for all 18.

Clock tree
~~~~~~~~~~

``clk`` enters at the west edge on the strip's centre line. A trunk of BUFx16f nodes, at most 70 um apart,
runs along that line to a hub midway between the outermost taps, and from the hub one branch runs west and
one east. Where a bank row covers the centre line, the nodes stand just north of the banks. Each region has
a tap for its registers (the west end, the bands of each bank row and the central column), and each bank row
has one more tap for the clock pins of its four banks. The clock gates of each region, or of each band of
a bank row, hang on a gate tap of their own, fed from the same trunk node as the register tap. A gate
whose registers reach into further regions (the registers of a wide word follow their pins along the
strip) is copied once for each such region, with the same enable and test enable, and each copy stands at
the centre of its region's registers. The tree builder builds below the register and gate taps and behind
every gate.

Once the trees stand, each tap is padded with buffers until its registers reach the latest tap at the slow
corner. A gate tap is measured at the registers behind its gates, so that gated and free registers are
clocked together. A bank tap counts each bank's own clock latency from its timing view, so that the bank's registers
and the top's registers see the same edge. The two outermost taps sit at the ends of branches of equal
length, so the pads of the nearer taps stay short and the balance also holds at the fast corner. All
nets and buffers of the clock networks are kept out of timing repair.

Memories are clocked with the registers next to them. The checkpoint macros, and the SRAMs inside each
bank, are taken off the clock before the tree is built. Each is then hung on a leaf buffer of its own beside
the nearest register leaf, sized so that its clock arrives about 25 ps before those registers. The lead
gives the macro inputs part of their 50 ps hold time out of setup slack. ``pclk`` has its own tree and is
padded to the latency of ``clk``, because scan shift times the two clocks together.

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

The cell estimate is about 1,000 cells a bank (8,000 in all) and 40,000 at the top, 48,000 together. At
about 0.11 um2 a cell that is about 5,300 um2 of standard cells. The macros add 16 x 375.1 um2 for the
store and 2 x 102.1 um2 for the checkpoints, 6,205 um2 in all.

The 52% starting utilization is counted flat, as the standard cells of all levels plus all 18 macros over
the top's core area at the first placement. For ``N`` cells the core area is

   A = (0.11 N + 6,205) / 0.52 um2,

and the 5:1 outline is ``sqrt(5 A)`` by ``sqrt(A / 5)``. At 48,000 cells that gives about 22,100 um2 and a
strip of about 333 x 66.5 um, set as 332.64 x 66.42 um on the site and row grid. The sign-off utilization
figure counts each bank as a whole block, so it reads about 66% at the top and about 69% inside a bank.
These per-level figures are expected values, not targets, and a script of the project measures the flat
figure.

The synthesized design is larger than this estimate. At ``BUFFER_DEPTH`` 4 the top synthesizes to 51,672
cells, 11,735 of them registers, with each bank counted as one cell. A bank has 680 cells (159 registers, two
SRAMs and two clock gates), so the block has 51,672 - 8 + 8 x 680 = 57,104 cells in all, 19% over the planned
48,000. Most of the difference is in the engine's registers, which the plan did not count apart from its
average cell of 0.11 um2. The first synthesis of the complete RTL had 9,380 of them, and the timing rounds
added about 2,350, mostly the store request flops, the deferred access and the larger fill output and L2
request buffer. The measured count replaces the planned one, because no legal ``BUFFER_DEPTH`` comes near
48,000 without losing L2 throughput (see L2 buffers and credits). The register stage at the branch/frame pins
and the sixteen fill orders, made after the RTL freeze, bring the top to 57,245 cells with 12,550 registers
(the sign-off command's count, with each bank as one cell) and the block to 57,245 - 8 + 8 x 623 = 62,221
cells, 30% over the planned 48,000, where the sign-off command counts 623 cells in a bank. The fill beats
of four consecutive positions (release 1.1) bring the top to 57,248 cells with 12,615 registers, and the
block to 61,872 cells by the sign-off command's count of all levels. Release 1.2 adds the 18 flops of the
BIST fail map and their logic to the routed top of release 1.1 by ECO 1, so the counts and the outline
here stay those of release 1.1. The run record of ECO 1 gives the cells added.

=================================  ================  ====================================================
figure                             planned           measured
=================================  ================  ====================================================
cells, one bank                    1,000             623
cells, top                         40,000            57,248 with the eight banks as cells
cells, all levels                  48,000            61,872
starting utilization               52%               52.0% at RTL freeze, 54.8% for the current RTL
core outline                       333 x 66.5 um     375.516 x 75.06 um, derived in Outline at RTL freeze
=================================  ================  ====================================================

The specification's limits set the planned size of the top at 80,000 cells and of a bank at 2,000, and
sign-off holds the synthesized count of each level to at most 1.5 times that. These settings bound the
count and are not the estimate.

Floorplan margins
~~~~~~~~~~~~~~~~~

The margins of the planned outline follow. The bank row is 48 um high in a strip 66.5 um high, which leaves a
band of about 9 um above and below it for the buses. Eight banks take 207.36 um of the 332.64 um length, which
leaves 125.28 um for the west end and the central column together. The central column gets the larger share
(82.08 um), because it holds both crossbars and the L2 buffers, and the west end gets 43.2 um. With the column
between 146.88 and 228.96 um, the centre of the farthest bank is about 132 um from the centre of the column.
The wire from its read register east-west and then north to the fill register is about 170 um, which is the
wire of the E4 to E5 estimate. The bank channel is about 8 um wide, the bank's width less two macros.

The working-file port has 580 pins and the L2 channel 565. In the centre third of a 333 um edge, 111 um,
that is one pin every 0.19 um. Alternated between M5 (0.048 um pitch) and M7 (0.064 um pitch), each layer
carries a pin every 0.38 um, on every eighth M5 track and every sixth M7 track. The west edge carries 149
pins over 66.5 um on M4 and M6.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit f1f10e0. Synthesized from it with the constraints and scripts of commit
dfdc7c1, the two levels give these areas, with the macros counted at their abstracts' size:

============================================  ==========
area                                          um2
============================================  ==========
top cells (52,114 with the banks as cells)    7,726.5
cells of the eight banks (8 x 90.6)           725.2
18 macros (16 x 375.1 and 2 x 102.1)          6,205.2
total                                         14,656.9
core area at 52%                              28,186.4
============================================  ==========

At 5:1 that is 375.41 x 75.08 um. On the row and site grid it is 375.516 x 75.06 um (278 rows of 6,954
sites), 28,186.2 um2, an aspect ratio of 5.00 and 52.0% of the synthesized area. The die and the core are
the same rectangle.

This is the outline in use. The bank row takes 8 x 25.92 um on the centre line, with bands of 13.5 um above
and below it for the buses. Of the 168.156 um left, the west end keeps the planned 43.2 um, and bank 7 ends
the macro halo of 0.54 um short of the east edge, so that the neighbour to the east meets no bank metal
within the halo of the boundary. The central column gets the remaining 124.416 um, 288 steps of 0.432 um, so
that banks 4 to 7 stay on the 0.432 um grid of sites and M5 tracks that their pins need. Every macro then
keeps at least its halo inside the block: the banks 13.5 um from the long edges and 0.54 um from the east
edge, and the checkpoint macros 2.16 um from the west edge. The column lies between 146.88 and 271.296 um,
and the centre of the farthest bank is about 153 um from the centre of the column,
which adds about 21 um to the wire of the E4 to E5 estimate, and the wider bands add about 4 um to its
run north. The centre third of a long edge, from 125.2 to 250.3 um, is 125.2 um long. It covers the column's
west 103.5 um and the east 21.7 um of bank 3, so about a sixth of the port pins and their registers sit
above and below bank 3, and the column's east 21.0 um has none. The column is not centred on the strip
because the west end keeps its planned width. The centre third is 125.2 um,
one pin every 0.216 um on the north edge and every 0.43 um on each of M5 and M7, and the west edge carries
its 149 pins over 75.06 um.

The outline counts the synthesized cells only. For the current RTL, whose synthesized cells grew with the
branch port register, the sixteen fill orders and the fill beats of four consecutive positions, the same sum
is 54.8% of the core. Scan flops, port buffers
and the placer's repair then add about a fifth to the top's cell area, so the first placement reads 60.8%
flat in ``route_6``, and the routed top uses
the room that the outline leaves in the bands east of the column. The floorplan check holds the starting
utilization, the synthesized cells of both levels and the 18 macros over the core, at 52% within 3 points,
and reports the flat figure of the placed design for information. It also holds every macro of the top at
least its halo (``MACRO_PLACE_HALO``) inside the die on every side.

An earlier outline of 410.4 x 82.08 um (33,685.6 um2) applied the 52% rule to the area after placement
repair. That area counted about 21,000 cells of port buffers and repair, most of them repeaters that the
router's own crosstalk cures put on the nets into and over the banks, and measured against the synthesized
design it was 43.5%. The record runs/cells_by_stage.rst shows where layout adds cells and how those repeaters
were removed.

The three fixes made since the freeze, each for a failing random run, changed the synthesized top from
52,114 to 51,931 cells, counted as in the table. The outline above is not derived again for them.

Timing margins
~~~~~~~~~~~~~~

The worst stage estimate, 750 ps from E4 to E5, leaves about 390 ps of the 1,141 ps cycle on the planned
outline. On the outline in use the wire of that stage grows by about 25 um, and the broadcast from E1 to E2
reaches bank 7 over about 340 um instead of 300 when its source stands at the west end, which by the
estimate above takes about 95 ps more than its 85 ps margin. The routed top is the measure of both: in
``route_6`` every path meets setup at SS with the clock of 1.176 ns, and the worst paths into and out of the
banks keep about 100 ps (flat timing across both levels, runs/outline.rst). The return latency has no cycle
spare and the mispredict one. The BIST run has 1,055 cycles spare against 6,500.
SLVT cells are held to at most 25% of cells. The flow loads only the LVT and RVT libraries, so SLVT stays at
0%.
