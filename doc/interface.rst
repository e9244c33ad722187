Centralia-RSE interface
=======================

Centralia-RSE keeps the part of the register stack that the core's working file has no room for. This
document gives what you see at every port and register of the block, fully enough to build a partner or a
testbench from it. Internal stages appear only where they fix a latency that you can observe.

Terms
-----

A *register* is 65 bits: 64 data bits and the deferred-exception bit (NaT). A *position* is a logical stack
slot, counted by a 16-bit number that rises towards younger frames. Every position in use stays within
32,768 of position 0, so positions never wrap. The store slot of position ``p`` is ``p[10:0]``, in bank
``p[2:0]`` at row ``p[10:3]``. A *group* is four positions ``4k`` to ``4k+3``. A spill beat always belongs
to one group, and a fill beat to four consecutive positions. A *tag* is the 5-bit checkpoint tag of the
branch/frame port.

Cycle ``c`` is the clock period that ends with rising edge ``c+1`` of ``clk``. A signal *presented in cycle
c* is sampled at edge ``c+1``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous to everything
   * - ``rse_ready``
     - out
     - 1
     - the block accepts transfers on ``wf_``, ``l2_`` and ``br_``
   * - ``pclk``, ``presetn``
     - in
     - 1
     - APB clock (100 MHz, asynchronous to ``clk``) and its reset
   * - ``wf_spill_valid``, ``wf_spill_ready``
     - in, out
     - 1
     - spill channel handshake (working file to block)
   * - ``wf_spill_mask``
     - in
     - 4
     - lanes that carry a register
   * - ``wf_spill_tag``
     - in
     - 20
     - tag of each lane, bits ``5i+4:5i``
   * - ``wf_spill_commit``
     - in
     - 4
     - lane's tag has retired
   * - ``wf_spill_data``
     - in
     - 260
     - lane ``i`` is bits ``65i+64:65i`` as ``{nat, data}``
   * - ``wf_fill_valid``, ``wf_fill_ready``
     - out, in
     - 1
     - fill channel handshake (block to working file)
   * - ``wf_fill_mask``, ``wf_fill_tag``, ``wf_fill_commit``, ``wf_fill_data``
     - out
     - 4, 20, 4, 260
     - as on the spill channel
   * - ``l2_req_valid``
     - out
     - 1
     - one request, taking one request credit
   * - ``l2_req_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``l2_req_addr``
     - out
     - 43
     - address bits 47:5 of a 32-byte beat
   * - ``l2_req_mask``
     - out
     - 4
     - slot enables of a write, slots wanted by a read
   * - ``l2_req_data``
     - out
     - 256
     - slot ``i`` is bits ``64i+63:64i``, at byte ``8i`` of the beat
   * - ``l2_req_credit``
     - in
     - 1
     - one request credit returned
   * - ``l2_rsp_valid``, ``l2_rsp_data``, ``l2_rsp_error``
     - in
     - 1, 256, 1
     - one read response, in request order
   * - ``l2_rsp_credit``
     - out
     - 1
     - one response credit returned
   * - ``br_valid``, ``br_op``, ``br_sof``, ``br_sol``, ``br_tag``
     - in
     - 1, 2, 7, 7, 5
     - one branch/frame event
   * - ``br_mispredict``, ``br_mispredict_tag``
     - in
     - 1, 5
     - mispredict of a live tag
   * - ``br_retire``, ``br_retire_tag``
     - in
     - 1, 5
     - retire of the oldest live tag
   * - ``apb_psel`` .. ``apb_pslverr``
     - 
     - 
     - 32-bit APB with a 12-bit address, on ``pclk``
   * - ``mbist_en``
     - in
     - 1
     - collars on their BIST side, static in each mode
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - result of the last BIST run
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - scan test controls, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - scan chains

The working-file port is on the north edge, the L2 channel on the south edge, and the rest on the west
edge. Every port is registered next to its pins, except that ``wf_fill_mask``, ``wf_fill_valid`` and
``wf_fill_commit`` pass one gate after their register. The branch/frame inputs are decoded in the cycle
after their register. The gate therefore applies a retire or a mispredict to the beat on the fill port from
the second cycle after it is presented (see Discard rule).

Reset and clock domains
-----------------------

The core domain holds everything but the APB slave. ``rst_n`` is synchronized inside the block, so the core
domain enters reset two to three cycles after ``rst_n`` falls and leaves it two to three cycles after
``rst_n`` rises. ``rse_ready`` rises in the first cycle in which the core domain has left reset and
``mbist_en`` is low, and falls within three cycles of ``rst_n`` falling or ``mbist_en`` rising. While
``rse_ready`` is low the block accepts nothing: ``wf_spill_ready`` is low, ``wf_fill_valid``,
``l2_req_valid`` and ``l2_rsp_credit`` are low, and branch/frame events, retires and mispredicts are
ignored. The front end, the working file and the L2 must send nothing until they see ``rse_ready`` high.
Because the L2 is reset with ``rst_n``, both credit counters start from their parameters (below) with no
credit pulses.

The payload of a channel is defined only while its valid is high: ``wf_fill_data`` and the other fill
fields with ``wf_fill_valid``, ``l2_req_addr``, ``l2_req_data`` and the other request fields with
``l2_req_valid``, and ``apb_prdata`` with ``apb_pready``. At other times, and after reset, these outputs
can be unknown in simulation. ``scan_out`` is defined only while ``scan_en`` is high.

A reset of the core domain alone clears all store, front-end and checkpoint state, the L2 port and every
core-domain register (setup values return to their reset values). The store's contents are not cleared, but
nothing refers to them afterwards. An APB access to a core-domain register that finds the core domain in reset
completes with ``apb_pslverr`` and changes nothing. An access that completes without ``apb_pslverr`` was
performed, before or after a core reset that overlaps it, so write the setup values again once
``CORE_STATUS[0]`` is set after a core reset.

A reset of the APB domain alone (``presetn`` low) resets only the APB slave. It aborts the access in
progress: a write that the core side has already taken completes there, and one that it has not taken is
dropped. No setup value changes otherwise. The first access after ``presetn`` rises is served normally.

Stack model
-----------

The block follows the front end's view of the stack in its *front-end state*:

.. list-table::
   :header-rows: 1

   * - name
     - meaning
   * - ``bof``
     - first position of the current frame
   * - ``sof``, ``sol``
     - size of the current frame and of its locals
   * - ``top_fe``
     - lowest position held by the working file once all work ordered so far is done
   * - ``top_fe_addr``
     - backing-store address of ``top_fe``

The working file holds positions ``[top_fe, bof + sof)``, at most ``WF_SIZE`` of them (an APB setup value
from 128 to 255). At reset every field is 0.

The *store state* records work that has been done: ``top`` (lowest position held by the working file),
``dirty`` (positions at or above it are not yet in the backing store) and ``bottom`` (lowest position held
in the on-die store). Positions ``[bottom, top)`` are in the store, and ``top - bottom`` is at most 2,048.
Positions ``[0, dirty)`` are in the backing store in L2. Whenever ``top`` moves down, ``dirty`` and
``bottom`` are clamped to at most ``top``. When ``top`` moves below ``bottom``, every outstanding fill read
is cancelled.

Branch/frame port
-----------------

An event is presented with ``br_valid`` high for one cycle, at most one a cycle. ``br_op`` selects it:

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - event
     - ``br_op``
     - effect on the front-end state, in order
   * - branch
     - 0
     - writes checkpoint ``br_tag``; nothing else
   * - call
     - 1
     - writes checkpoint ``br_tag``; ``bof += sol``; ``sof, sol = br_sof, br_sol`` (the callee's frame);
       then the spill rule
   * - return
     - 2
     - writes checkpoint ``br_tag``; ``sof, sol = br_sof, br_sol`` (the frame returned to);
       ``bof -= br_sol``; then the fill rule
   * - frame marker
     - 3
     - ``sof, sol = br_sof, br_sol``; then the spill rule. It writes no checkpoint.

A checkpoint holds the front-end state from before its event. Fill rule: if ``bof < top_fe``, the block
orders a fill of ``[bof, top_fe)`` and sets ``top_fe = bof``. Spill rule: if ``bof + sof - top_fe`` exceeds
``WF_SIZE``, the block orders a spill of ``[top_fe, bof + sof - WF_SIZE)`` and moves ``top_fe`` to its end.
``br_sof`` is at most 127 and ``br_sol`` at most ``br_sof``, so one event orders at most one spill or one
fill.

Tags
~~~~

Branches, calls and returns allocate tags in order: ``br_tag`` must be the next tag, one above the last one
allocated (modulo 32). The first tag after a core reset is 0. At most 32 tags are live. A frame marker
allocates no tag. It carries the tag of the newest allocated branch (the tag one below the next tag to
allocate, so 31 before the first), which it uses only for cancellation. A retire (``br_retire``) names the
oldest live tag and frees it. Work of a retired tag is *committed*: it is older than every live tag and no
mispredict cancels it. The *age* of a live tag is its distance above the oldest live tag.

Mispredict
~~~~~~~~~~

A mispredict of live tag ``T`` restores the front-end state from checkpoint ``T`` and cancels every
uncommitted order, store access and fill lane whose tag has an age at or above that of ``T``, that is the
event of ``T`` itself and everything after it. L2 reads are not cancelled, because what they bring is valid
backing-store content: it is written into the store as background fill, unless a spill has overtaken it or
``top`` has moved below ``bottom``. Tags ``T`` and above are freed, so the next tag to allocate is ``T``.
Older work goes on. The restored state is in use four cycles after the mispredict is presented, and the
front end must present no event in the cycle of a mispredict or in the cycle after it.

Once no older order is left, the block sets ``top`` to the restored ``top_fe``. The working file must
therefore keep the registers that it spilled recoverable until the spilling event's tag retires, because
after a mispredict it is again said to hold them.

In one cycle, a retire is applied before a mispredict, and a mispredict before an event, which is dropped
because it is younger than the mispredicted tag.

Working-file port
-----------------

Both channels use valid/ready. A beat transfers at the edge where valid and ready are both high. Valid never
waits for ready, and a beat, once presented, stays unchanged until it transfers, with two exceptions: at a
retire the sender raises the commit bit of lanes of the retired tag, and at a mispredict the sender clears
the mask bits of the lanes that it discards and may drop valid on a beat left empty. Ready may fall at any
time.

Each beat carries up to four registers of four consecutive positions, and lane ``i`` holds the position whose
low two bits are ``i``. A spill beat holds positions of one group, so lane ``i`` holds ``4k+i``. A fill beat
holds the four positions below the point that the fill stream has reached (see Fill stream). Positions are
not on the port: both sides derive them from the order of the stream.

Spill stream
~~~~~~~~~~~~

The working file sends the registers of each spill order in program order, each order in rising positions.
Registers of consecutive orders share a beat when they are consecutive positions of one group, so a run of
calls moves four registers a cycle. The working file may also split them over more beats and leave cycles
between beats. Each lane carries the tag of its order's event and its commit bit. A register may be presented
from the second cycle after its event, and not before every earlier fill of its position has delivered it. The
block checks every lane against its orders. A lane that matches no order, or whose tag differs from the
order's, is dropped and logged as protocol error 1.

A spill beat can wait inside the block, in a buffer of four beats behind the input register, before its
registers are written into the store. You see the following reasons only as back-pressure, once that buffer
is full, and in ``TOP``, which moves when the registers are written:

* A hold rule. A spill to position ``q`` waits while a live checkpoint older than the spilling event holds
  a ``top_fe`` above ``q``, because the write would destroy a register that the checkpoint exposes again.
  Younger checkpoints are ignored, and committed lanes are never held.
* The store is full and no register is clean. The oldest clean registers are dropped as needed. With none
  clean, the spill waits until background spill has cleaned some, which it does whatever the water marks
  say.
* An earlier fill order is still being served, because orders are carried out in program order.

Fill stream
~~~~~~~~~~~

The block sends the registers of each fill order in program order, each order from its highest position
down. Registers of consecutive orders share a beat when their positions continue, that is when an order's
highest position lies just below the lowest position of the order before it, so a stream of returns moves
four registers a cycle whatever their frame sizes and alignment. A fill order of an event after a
mispredict never shares a beat with a fill order of an event before that mispredict.

Let ``s`` be one above the highest position that the stream has still to send: the top of the oldest fill
order that is not yet complete, less the registers of that order already received. A fill beat holds positions
``s-4`` to ``s-1``, and lane ``i`` holds the one of them whose low two bits are ``i``, which is
``s-1 - ((s-1-i) mod 4)``. The mask marks the positions sent, and they always run down from ``s-1`` without a
gap, apart from lanes removed by the discard rule. A beat stops short of four lanes where the order ends and
no younger order continues it, where the store does not yet hold the next position (it lies below ``bottom``),
or where a mispredict separates the orders. A younger order continues a beat only if the block knows it before
it reads that beat from the store. A return presented in the cycle after a return whose frame is in the store
and that meets no other work is in time, and so is one presented at least eight cycles before the block shows
that beat. Each cycle that a mispredict or back-pressure on ``wf_fill_ready`` holds that beat up adds one
cycle to the lead. Another return can find the beat already read, and then starts a new beat. The working file
keeps ``s`` from its own fill orders, so it knows the position of every lane without a position on the port.

For example, ``top_fe`` is 245 (``4k+1`` with ``k`` = 61) and a return orders a fill of positions 239 to
244:

======  =====  ==============  ==============  ==============  ==============  ======
beat    ``s``  lane 0          lane 1          lane 2          lane 3          mask
======  =====  ==============  ==============  ==============  ==============  ======
first   245    244 (``4k``)    241 (``4k-3``)  242 (``4k-2``)  243 (``4k-1``)  1111
second  241    240 (``4k-4``)  237, not sent   238, not sent   239 (``4k-5``)  1001
======  =====  ==============  ==============  ==============  ==============  ======

A return whose frame is in the store and that meets no other work delivers its four highest registers, or its
whole frame when it holds fewer, in its first beat, which it shows in cycle ``c+6`` when it is presented in
cycle ``c``. Background spill and fill don't delay it. If part of the order lies below ``bottom``, the block
first reads it from L2 into the store, and the beats follow when it arrives. Such a read of position ``q``
waits while a live checkpoint older than the return holds a ``top_fe`` above ``q + 2048``. A parity error in a
register read for the fill sets that register's NaT bit as delivered.

The block's fill output queue absorbs every beat in flight when ``wf_fill_ready`` falls, so ready may be
held low for any time.

Discard rule
~~~~~~~~~~~~

Both sides see a mispredict of ``T`` presented in cycle ``c`` at edge ``c+1``. A lane that is not committed
and whose tag's age is at or above ``T``'s is then discarded on both sides: a receiver drops such a lane of
a beat that transfers after the mispredict, and a sender removes it from a beat still waiting. Ages are
taken after a retire of the same cycle. A retire in cycle ``c`` commits the lanes of its tag in the same
way.

The block registers the branch/frame port before it decodes it, so it applies a mispredict or a retire to
its fill beats one cycle later than the working file must apply it to its spill beats:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - channel (sender)
     - first beat that the sender presents without the discarded lanes, and with the commit bit set on
       every lane of the retired tag
     - transfers in which the receiver drops a discarded lane, and counts a lane of the retired tag with
       its commit bit low as committed
   * - spill (working file)
     - cycle ``c+1``
     - edge ``c+1``
   * - fill (block)
     - cycle ``c+2``
     - edges ``c+1`` and ``c+2``

No discarded lane therefore transfers at edge ``c+2`` or later on the spill channel, or at edge ``c+3`` or
later on the fill channel. The block does this with the gate after its fill register. If the working file
presents its spill beat straight from a register, it needs a gate of its own.

L2 channel
----------

Requests
~~~~~~~~

A request is presented with ``l2_req_valid`` high for one cycle and takes one request credit. The block
starts with ``L2_REQUEST_CREDITS`` (8 by default), and each ``l2_req_credit`` pulse returns one. A credit
returned in cycle ``c`` can be used from cycle ``c+2``. More pulses than requests are logged as protocol
error 7. The L2 serves requests in order, returns read responses in request order, and answers a read
behind an earlier write to the same address with the written data. At most ``L2_MAX_READS`` (16) reads are
outstanding.

Writes carry the slots given by ``l2_req_mask``. A read asks for the whole beat, and its mask names the
slots that the block will use.

A background-spill write can wait in the block for request credits while ``dirty`` falls below its
positions and they are filled and spilled again. It then carries the older values when it leaves, and a
later write of the same slots follows it with the newer ones. The block reads a slot only once ``dirty``
has passed it again, so the newer write is ahead of that read in request order.

Responses
~~~~~~~~~

The L2 may present a response (``l2_rsp_valid`` for one cycle) only while it holds a response credit. It
starts with ``BUFFER_DEPTH`` credits (a parameter of the block, 4 by default, from 2 to 6), and the block
returns one with an ``l2_rsp_credit`` pulse in the cycle after it moves the response from its fill buffer
into the store. A response with no outstanding read or no credit is logged as protocol error 6 and dropped,
and it changes no other state. A response with no outstanding read still uses its credit, which the block
returns as for any dropped response, and a response with no credit returns none.
``l2_rsp_error`` marks a beat whose data can't be trusted: every register taken from it gets its NaT bit
set, and if the beat holds a collection word, every register of that group filled with that word gets its
NaT bit set too. The error is logged in ``ERROR_STATUS``. Responses to reads that were cancelled, because a
spill overtook them or ``top`` moved below ``bottom``, are dropped when they arrive, and their credits still
return.

Backing-store format
~~~~~~~~~~~~~~~~~~~~

Registers sit in 8-byte slots at rising addresses from ``BSP_BASE``, which is aligned to 512 bytes. Every
slot whose address bits 8:3 are all ones holds the collection word of the 63 registers below it: bit ``s``
is the NaT bit of the register in slot ``s`` of the group, and bit 63 is 0. Position ``p`` therefore lies
at byte address ``BSP_BASE + 8 (p + floor(p / 63))``, and a 32-byte beat holds four registers, or three and
a collection word in its last slot.

Background spill writes the oldest dirty registers to L2 and advances ``dirty``. It runs while
``top - dirty`` exceeds ``HIGH_WATER`` and background work is enabled, and whenever a spill waits for room.
A group's collection slot is written with the beat that carries it, with the NaT bits of all 63 registers of
the group. When ``dirty`` moves back into a group whose collection word is already in memory, the block
takes that word again (from its own copy or by a read) before it writes any more of the group.

Background fill reads registers below ``bottom`` from L2, highest first, and lowers ``bottom`` as they are
written into the store. It runs while ``top - bottom`` is below ``LOW_WATER``, ``bottom`` is above 0 and
background work is enabled. Where the store's size binds, it stops at the last beat that fits, up to three
registers short of 2,048. A fill that enters a group reads its collection word first, unless the group is the
one being spilled, whose word is not yet in memory and is taken from the spill's copy. A fill takes the
collection word again after ``dirty`` moves down. A background fill to position ``q`` waits while any live
checkpoint holds a ``top_fe`` above ``q + 2048``. If a spill needs a slot that an outstanding background fill
will write, the block cancels every outstanding background-fill read and keeps ``bottom`` above them.

The block moves at most one 32-byte beat a cycle in each direction. With the working-file port idle it
sustains one beat a cycle of background spill or fill against an L2 with a 14-cycle round trip.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a spill beat and a fill beat in one cycle
     - Both channels transfer. The store serves one beat a cycle in program order of the orders, so a fill
       of positions that an earlier spill writes delivers the spilled values.
   * - retire and mispredict of one tag in one cycle
     - The retire is applied first, so the tag is no longer live. The mispredict is ignored and logged as
       protocol error 4.
   * - an event in the cycle of a mispredict
     - The event is dropped.
   * - a frame marker whose tag retires in the same cycle
     - Its work is committed.
   * - an L2 response for a read cancelled in the same cycle
     - The response is dropped and its credit returns.
   * - two spills of one position
     - The later one wins in the store and in L2.
   * - an APB write during BIST
     - Setup registers are written as usual. ``BIST_CONTROL`` is ignored while a run is busy.
   * - an APB access while the core domain is in reset
     - Completes with ``apb_pslverr`` and changes nothing.
   * - a parity error on a register of a beat that carries a collection word
     - The register's NaT bit is set in the collection word written with that beat.
   * - ``l2_rsp_error`` on a beat that carries a collection word
     - Every register of that group filled with that word gets its NaT bit set.
   * - a parity error in a checkpoint read at a mispredict
     - The state is restored as read, and the error is logged with the tag in ``PARITY_INFO``.

Registers
---------

APB uses a 12-bit byte address and 32-bit registers at word addresses. An unmapped or misaligned address
completes with ``apb_pslverr``, and a write to a read-only register completes without ``apb_pslverr`` and
changes nothing. ``ID`` and ``CORE_STATUS`` live in the APB domain and always answer. The others live in the
core domain, are reset only by ``rst_n``, and are reached through a request/acknowledge handshake with held
data, so ``apb_pready`` stays low for a few cycles of each clock. After a core reset, wait for
``CORE_STATUS[0]`` before you access them, because the handshake answers with ``apb_pslverr`` until the APB
slave has seen the reset and the core domain has left it.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 67

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5253_4501
   * - 0x004
     - ``CORE_STATUS``
     - RO
     - [0] core domain out of reset, and its last reset seen by the APB slave
   * - 0x010
     - ``WF_SIZE``
     - RW
     - [7:0] working-file size in registers. Bit 7 always reads 1. Reset 0x80.
   * - 0x014
     - ``BSP_BASE_LO``
     - RW
     - [31:9] backing-store base address bits 31:9. Bits 8:0 read 0. Reset 0.
   * - 0x018
     - ``BSP_BASE_HI``
     - RW
     - [15:0] base address bits 47:32. Reset 0.
   * - 0x01C
     - ``HIGH_WATER``
     - RW
     - [11:0] background spill runs while ``top - dirty`` exceeds it. Reset 512.
   * - 0x020
     - ``LOW_WATER``
     - RW
     - [11:0] background fill runs while ``top - bottom`` is below it. Reset 256.
   * - 0x024
     - ``CONTROL``
     - RW
     - [0] background work enabled, reset 1. [1] parity poison armed: writing 1 arms it, and the block
       clears it when the next working-file spill beat is written into the store. That beat's lowest valid
       lane is stored with its low-macro parity bit inverted.
   * - 0x028
     - ``ERROR_STATUS``
     - RW1C
     - [0] parity error, [1] L2 response error, [2] protocol error, all sticky. [15:8] parity errors seen,
       saturating at 255, cleared with bit 0. [19:16] code of the first protocol error since bit 2 was cleared
       (0 while there is none).
   * - 0x02C
     - ``PARITY_INFO``
     - RO
     - [10:0] store slot of the first parity error since ``ERROR_STATUS[0]`` was cleared. [16] the error was
       in the checkpoint store, and [4:0] hold the tag. [31] valid.
   * - 0x030
     - ``BIST_CONTROL``
     - WO
     - [0] start a run. Ignored unless ``mbist_en`` is high and no run is busy.
   * - 0x034
     - ``BIST_STATUS``
     - RO
     - [0] busy, [1] done, [2] fail. [28:16] cycles of the last run.
   * - 0x038
     - ``BIST_FAIL``
     - RO
     - [4:0] first failing macro: bank ``b``'s low macro is ``2b`` and its high macro ``2b+1``, the
       checkpoint macros are 16 (low) and 17 (high). [15:8] its address. [31] valid.
   * - 0x03C
     - ``BIST_FAIL_MAP``
     - RO
     - [17:0] bit ``m`` set when macro ``m`` failed in the run, so far during a run. Reset 0.
   * - 0x040
     - ``TOP_FE``
     - RO
     - [15:0] front-end ``top_fe``
   * - 0x044
     - ``TOP``
     - RO
     - [15:0] store-state ``top``. It equals ``TOP_FE`` once every ordered spill and fill has been written
       or read, which can take until the checkpoints that hold a spill's write have retired.
   * - 0x048
     - ``DIRTY``
     - RO
     - [15:0] ``dirty``
   * - 0x04C
     - ``BOTTOM``
     - RO
     - [15:0] ``bottom``
   * - 0x050
     - ``TAGS``
     - RO
     - [4:0] oldest live tag (the next tag while none is live), [12:8] next tag, [21:16] live count

BIST registers
~~~~~~~~~~~~~~

A BIST run and its result use the fields below. Every field but ``CORE_STATUS[0]`` lives in the core
domain and returns to its reset value on a core reset. ``CORE_STATUS[0]`` reads 0 from at most three
``pclk`` cycles after the core domain enters reset, however short the reset, until the core domain is out of
reset and the APB slave has seen that reset. It is not reset by ``presetn``.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 8 8 51

   * - offset
     - register
     - bits
     - access
     - reset
     - field
   * - 0x004
     - ``CORE_STATUS``
     - [0]
     - RO
     - 0
     - Core domain out of reset. Wait for it before you write ``BIST_CONTROL``.
   * - 0x030
     - ``BIST_CONTROL``
     - [0]
     - WO
     - 0
     - Start. Writing 1 starts a run if ``mbist_en`` is high and no run is busy, and is ignored otherwise.
       Reads return 0.
   * - 0x034
     - ``BIST_STATUS``
     - [0]
     - RO
     - 0
     - Busy. High from the start until the last result has been compared. Falls without setting done if
       ``mbist_en`` falls during the run.
   * - 0x034
     - ``BIST_STATUS``
     - [1]
     - RO
     - 0
     - Done. Set when a run ends and held until the next start. Also on ``mbist_done``.
   * - 0x034
     - ``BIST_STATUS``
     - [2]
     - RO
     - 0
     - Fail. Set when any macro failed in the run and held until the next start. Also on ``mbist_fail``.
       It is 1 exactly when ``BIST_FAIL_MAP`` is not 0 in the same cycle. During a run the two are read
       by separate APB accesses, so the map can gain its first bit between them. Outside a run both hold.
   * - 0x034
     - ``BIST_STATUS``
     - [28:16]
     - RO
     - 0
     - Cycles of the run, counted while busy. Cleared at the start.
   * - 0x038
     - ``BIST_FAIL``
     - [4:0]
     - RO
     - 0
     - First failing macro. Bank ``b``'s low macro is ``2b`` and its high macro ``2b+1``, and the checkpoint
       macros are 16 (low) and 17 (high). The first failure is the first in time. Where several macros
       fail in the same cycle, the lowest number is kept, so a macro whose failing cell shows only in a
       later March element is not named even when its address is lower.
   * - 0x038
     - ``BIST_FAIL``
     - [15:8]
     - RO
     - 0
     - Address of the first failure (0 to 255 in a bank macro, 0 to 31 in a checkpoint macro).
   * - 0x038
     - ``BIST_FAIL``
     - [31]
     - RO
     - 0
     - Valid. Set with the first failure of a run and cleared at the start. ``BIST_STATUS[2]`` reads the
       same bit.
   * - 0x03C
     - ``BIST_FAIL_MAP``
     - [17:0]
     - RO
     - 0
     - Fail map. Bit ``m`` is set when macro ``m``, numbered as in ``BIST_FAIL[4:0]``, fails at any address
       of the run. The first failure of a run sets its bits at the same edge as ``BIST_FAIL[31]``. Bits
       are cleared at the start and held until the next start. A read during a run returns the macros that
       have failed so far.

Unlisted bits read 0. The pins ``mbist_done`` and ``mbist_fail`` are ``BIST_STATUS[1]`` and
``BIST_STATUS[2]``, and ``mbist_en`` must stay static for the whole run.

Read ``BIST_FAIL_MAP`` once ``BIST_STATUS[1]`` is set to see every failing macro of the run. A test
program can then decide repair or binning from one run, where ``BIST_FAIL`` alone would need a run for each
failing macro. ``BIST_FAIL_MAP`` is new in release 1.2. In release 1.1 offset 0x03C is unmapped, and an
access to it completes with ``apb_pslverr``.

Protocol errors
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - code
     - cause
   * - 1
     - a spill lane with no matching order, or with another tag than its order
   * - 2
     - an event that would overflow its order queue (eight spill orders or sixteen fill orders
       outstanding)
   * - 3
     - a retire of a tag that is not the oldest live tag
   * - 4
     - a mispredict of a tag that is not live
   * - 5
     - a tag that is not the next one (branch, call, return) or not the newest (frame marker), or a 33rd
       live tag
   * - 6
     - an L2 response with no outstanding read or no response credit
   * - 7
     - more request credits returned than taken

An event that would overflow its order queue is dropped whole, with no checkpoint and no tag. An event
with a wrong tag is logged as protocol error 5 and carried out with the tag that it should have had, except
a 33rd live tag, which drops the event. The front end keeps at most eight spill orders and sixteen fill
orders outstanding. An order is outstanding from its event until its last register has crossed the
working-file port or it has been cancelled.

Memory BIST
-----------

With ``mbist_en`` high, every collar takes its macro from the BIST controller, and ``rse_ready`` is low.
Writing 1 to ``BIST_CONTROL[0]`` starts a run of March C- (ten operations a word) over all 18 macros at the
full clock, in three groups so that at most eight macros are active in a cycle: banks 0 to 3, banks 4 to 7,
then the two checkpoint macros. A run takes at most 6,500 cycles. ``mbist_done`` and
``BIST_STATUS[1]`` rise when it ends, and ``mbist_fail`` and ``BIST_STATUS[2]`` say whether any macro
failed, with the first failing macro and address in ``BIST_FAIL`` and every failing macro in
``BIST_FAIL_MAP``. The outputs and registers hold until the next start or a core reset. A run destroys the
store and the checkpoints, so leave BIST mode through a core reset.

Scan
----

``test_mode`` high puts the block in scan test: every collar passes its macro's write data to the read side,
so capture never sees a macro output, and both resets follow their pins. ``scan_en`` selects shift. The
block has 12 chains, ``scan_in[i]`` to ``scan_out[i]``, balanced within 5%. Both are low in functional use
and in BIST.
