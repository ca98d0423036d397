Antisana-SKR specification
==========================

Antisana-SKR (``skr``) resolves signature memory keys for one direction of a 2x400 Gb/s RDMA
SmartNIC. A request names a key, a wire offset and a length. The block splits the request at block
and page edges, maps each piece from wire offsets to memory offsets, resolves the underlying keys
down to direct keys, translates pages, and emits one segment pair (a data segment and a guard
segment) per piece. The NIC carries two instances, one per direction.

It is one flat block in ASAP7, clocked at 900 MHz (SS, 0.63 V, 100 C), with about 86,000 standard
cells and 16 SRAM macros. Ports, registers and the ordering rules seen from outside are in the
interface description. Floorplan, power grid, clock and scan plans are in the physical design notes.

Keys and layouts
----------------

Every key names a 128-bit key context. A context is one of three kinds.

* A direct key maps its own byte offsets to physical memory through a page list.
* A signature key describes a protected layout over one or two underlying keys. Only data bytes
  travel on the wire, while memory holds the data together with a guard for every block.
* Any other kind code is an invalid key.

A signature key names a layout descriptor. The layout gives the block size (512 B or 4 KiB), the
guard size (8 B or 16 B) and where the guards live.

* Interleaved: each block is followed by its guard in the data key, so the stride is block plus
  guard.
* Separate: blocks are packed in the data key (stride equals block size), and the guard of block
  ``b`` lies at ``b x guard`` in the guard key.

For wire byte ``x`` of a signature key, with block index ``b = x / block`` and in-block offset
``o = x % block``:

* data memory offset = ``b x stride + o`` in the data key,
* guard memory offset = ``b x stride + block`` in the data key (interleaved), or ``b x guard`` in
  the guard key (separate).

Strides are sums of two powers of two (512, 520, 528, 4096, 4104, 4112), so the multiply is a shift
and an add.

The data key of a signature key may itself be a signature key (level 2). The guard key of a
separate layout must be a direct key. The data key of a level-2 key, and its guard key, must be
direct. Resolution is therefore at most two signature levels deep.

Direct keys and translation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A direct key has a start offset (a multiple of 16 B below the page size), a length in bytes, a
page size (4 KiB to 2 MiB, as a shift of 12 to 21) and a page list base. Memory offset ``m`` of the
key is at key address ``a = start + m``. Its page is ``a >> shift`` and its translation identifier
is ``page_list + (a >> shift)``, modulo 2^32. A translation entry gives a 40-bit frame number in
4 KiB units, so

  physical address = ``frame x 4096 + (a mod 2^shift)``

Physical addresses are 52 bits and are carried zero-extended in 64-bit fields. The sum is formed
in full, so a large page whose frame is not aligned to it near the top of the range can give bit 52;
the block does not check page alignment of frames. A key address range
``[a, a + n)`` is inside the key when ``m + n`` is at most the key length.

Because the start offset is a multiple of 16 and every guard is aligned to its own size, a guard
never crosses a page edge.

Formats
-------

All fields are little-endian bit ranges of the bus or word named.

Request, ``req_data[127:0]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ===============================================
bits       field        meaning
=========  ===========  ===============================================
127:112    tag          returned in every pair of the request
111:80     key          the key the wire offset is relative to
79:16      offset       wire offset in bytes
15:0       length       bytes, 1 to 65,535; 0 gives an error pair
=========  ===========  ===============================================

Key context, 128 bits
~~~~~~~~~~~~~~~~~~~~~

The kind sits in bits 127:126: 0 invalid, 1 direct, 2 signature, 3 invalid.

Direct key:

=========  ============  ================================================
bits       field         meaning
=========  ============  ================================================
127:126    kind          1
125:121    page_shift    12 to 21; any other value makes the key invalid
120:89     page_list     translation identifier of the key's page 0
88:49      length        key length in bytes (40 bits)
48:32      start         start offset in 16 B units (17 bits)
31:0       reserved      ignored
=========  ============  ================================================

The start offset must be below the page size. A larger value makes the key invalid.

Signature key:

=========  ============  ================================================
bits       field         meaning
=========  ============  ================================================
127:126    kind          2
125:94     layout        layout descriptor identifier (32 bits)
93:62      data_key      underlying data key
61:30      guard_key     guard key of a separate layout, else ignored
29:0       wire_size     wire size in 4 KiB units
=========  ============  ================================================

Layout descriptor, 64 bits
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  ================================================
bits       field         meaning
=========  ============  ================================================
0          block_4k      block size: 0 is 512 B, 1 is 4 KiB
1          guard_16      guard size: 0 is 8 B, 1 is 16 B
2          separate      0 interleaved, 1 separate guard key
63:3       reserved      ignored
=========  ============  ================================================

Translation
~~~~~~~~~~~

A translation fill carries the frame number in payload bits 51:0. A frame of 2^40 or more (an
address at or above 2^52) is an error, handled as a fill with an error status.

Miss, ``miss_data[39:0]``
~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  ================================================
bits       field         meaning
=========  ============  ================================================
39:38      kind          0 key context, 1 layout descriptor, 2 translation
37:36      epoch         epoch of the miss tag
35:32      index         index of the miss tag (16 outstanding at most)
31:0       identifier    key, layout identifier or translation identifier
=========  ============  ================================================

Fill, ``fill_data[159:0]``
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  ================================================
bits       field         meaning
=========  ============  ================================================
159:158    kind          as in the miss; 3 is dropped and counted
157:156    epoch         as sent in the miss
155:152    index         as sent in the miss
151:144    status        0 success, any other value an error
143:128    reserved      ignored
127:0      payload       context, layout (bits 63:0) or frame (bits 51:0)
=========  ============  ================================================

Payload bits that the kind does not use are ignored. A fill whose kind differs from the kind of
its outstanding miss is dropped and counted.

Segment pair, ``pair_data[191:0]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  ================================================
bits       field         meaning
=========  ============  ================================================
191:176    tag           the request's tag
175:168    reserved      0
167:164    error         0 none, else the error code below
163:162    level         0 direct request key, 1 or 2 signature levels
161        guard_data    the data segment holds outer-level guard bytes
160        last          last pair of the request
159:96     data_addr     physical address of the data segment
95:32      guard_addr    physical address of the guard segment
31:16      data_len      bytes in the data segment
15:0       guard_len     bytes in the guard segment, 0 if none
=========  ============  ================================================

Every pair other than an error pair carries the request's depth in ``level`` (0, 1 or 2), the
separate level-1 guard pair of a level-2 request included. A pair with ``guard_len`` 0 has
``guard_addr`` 0. An error pair has ``last`` set, and level, ``guard_data``, both addresses and
both lengths zero.

Error codes:

====  =================  ==========================================================
code  name               cause
====  =================  ==========================================================
1     invalid_key        a context of kind 0 or 3, or a direct key with a bad shift or start
2     nesting            a signature key where a direct key is required
3     out_of_bounds      a range beyond its key's wire size or length
4     fill_error         a fill with an error status, or a frame at or above 2^40
5     bad_length         a request length of 0
====  =================  ==========================================================

Splitting
---------

A request is walked in wire-offset order. The walk produces pieces, and each piece becomes one
pair. Pairs of one request leave in the order of the walk, and the last carries ``last``. Pairs of
different requests may interleave.

Request on a direct key (level 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wire offset is the memory offset. The range is split at the key's page edges. Every pair has
``guard_len`` 0.

One signature level (level 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each block touched by the request gives the part of its data that the request covers, split at the
data key's page edges. Every piece is a pair. The guard of the block (all of it, even when the
request covers part of the block) rides on the last piece of that block, and the other pieces have
``guard_len`` 0.

Two signature levels (level 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Level 1 is walked as above, but its data and guard ranges are offsets in the wire space of the
level-2 key. The walk produces, for each level-1 block, its data range and then its level-1 guard.

* A level-1 data range, and an interleaved level-1 guard, are resolved through the level-2 layout:
  split at level-2 block edges and at the level-2 data key's page edges. Pieces of a level-1 guard
  carry ``guard_data`` = 1.
* A separate level-1 guard lies in a direct key. It gives one pair of its own, with
  ``guard_data`` = 1 and ``guard_len`` 0.
* Each level-2 guard rides on the last piece, within the request, whose data lies in that level-2
  block. Other pieces have ``guard_len`` 0.

A level-1 guard lies inside one level-2 block, because blocks are multiples of 16 B and guards are
aligned.

Bounds
~~~~~~

The request's own range is checked against its key before any pair is sent: ``offset + length``,
summed without wrapping, must be at most the wire size (signature key) or the length (direct key). Otherwise the request
gives one error pair.

Ranges in underlying keys are checked piece by piece. A piece is outside when its data range passes
the length of its direct key, when the guard it carries passes the length of its key, or, at level
2, when the level-1 range it comes from (the part of a block's data that the request covers, or the
block's whole guard) passes the wire size of the level-2 key, even if the piece itself lies below
it. The first piece that is outside is replaced by an ``out_of_bounds`` pair, pairs already sent
stand, and the request ends. A piece whose data or guard translation fails ends the request the same
way with a ``fill_error`` pair. Bounds are judged before translation.

Resolution faults
~~~~~~~~~~~~~~~~~

A request of length 0 gives a ``bad_length`` pair and no lookup. Otherwise the contexts are
resolved in this order, and the first fault in the order decides the code, whatever the order in
which lookups complete:

1. the request's key C0: ``fill_error``, then ``invalid_key``, then the bounds of the request's own
   range (``out_of_bounds``);
2. the layout of C0 (``fill_error``);
3. the data key C1 (``fill_error``, ``invalid_key``);
4. the guard key C2 of a separate layout (``fill_error``, ``invalid_key``, ``nesting`` if it is a
   signature key);
5. for a level-2 C1, its layout, then its data key C3, then its guard key C4, each as above, with
   ``nesting`` for a signature key in C3 or C4.

A request with a resolution fault gives exactly one pair, the error pair.

Worked examples
~~~~~~~~~~~~~~~

In the examples every direct key has start 0, a 4 KiB page, and the frame of page ``p`` is ``F + p``
so that a physical address reads as ``F x 4096`` plus the key address. Addresses are key addresses.

1. 512 B blocks, 8 B interleaved guards, offset 0, length 1,024. Stride 520.
   Pairs: (data 0, 512; guard 512, 8), (data 520, 512; guard 1032, 8, last).
2. 512 B blocks, 8 B interleaved guards, offset 3,584, length 1,024 (blocks 7 and 8). Block 7 data
   is at 3,640 to 4,151 and crosses the page edge at 4,096. Pairs: (3640, 456; no guard),
   (4096, 56; guard 4152, 8), (4160, 512; guard 4672, 8, last).
3. 4 KiB blocks, 16 B interleaved guards, offset 100, length 200. Stride 4,112. Pairs:
   (100, 200; guard 4096, 16, last). The guard lies on page 1, so the data and the guard use two
   translations.
4. 512 B blocks, 16 B separate guards, offset 1,000, length 100. Block 1 (offset 488 of it).
   Pairs: (data 1000, 24; guard 16 in the guard key, 16), then block 2 (1024, 76; guard 32, 16,
   last).
5. 4 KiB blocks, 8 B separate guards, offset 8,192, length 4,096. One block, one page.
   Pairs: (8192, 4096; guard 16, 8, last).
6. Level 2. Both levels use 512 B blocks with 8 B interleaved guards. Offset 0, length 512.
   Level 1 gives data 0 to 511 and guard 512 to 519 in the level-2 wire space. Level 2 maps the
   data to 0 to 511 with its guard at 512, and the level-1 guard to 520 to 527 with its guard at
   1,032. Pairs: (0, 512; guard 512, 8), (520, 8, guard_data; guard 1032, 8, last).
7. Level 2, level 1 with 4 KiB blocks and 16 B separate guards, level 2 with 512 B blocks and 8 B
   interleaved guards. Offset 0, length 1,024. Level 1 gives data 0 to 1,023 of the level-2 wire
   space and its guard at 0 in the level-1 guard key. Pairs: (0, 512; guard 512, 8),
   (520, 512; guard 1032, 8), then the level-1 guard: (guard key 0, 16, guard_data, last).
8. Level 0. Direct key with 4 KiB pages, offset 4,000, length 9,000. Pairs: (4000, 96),
   (4096, 4096), (8192, 4096), (12288, 712, last).

Pipeline
--------

Edges are counted from the request's handshake (``req_valid && req_ready``). Every macro input
comes from a register or one level of logic after one, and every macro output is registered in
the cycle it is read.

====  ======  ==========================================================================
edge  stage   work
====  ======  ==========================================================================
0     IN      request in the input register, slot allocated
1     K1      the lookup arbiter drives the KCC; the eight KCC macros capture the set index
2     W1      tags compared, way selected, context registered beside the KCC
3     K2, L   underlying key and layout lookups captured, both from the W1 register
4     W2      underlying context and layout registered
5     D       contexts and request written into the lane (``go``)
6     SP      the lane sets up its loop and sizes its first piece from its own registers
7     RM      the oldest offering request's piece taken by a registered pick; key addresses,
              translation identifiers, in-page offsets, bounds
8     PT      PTC banks capture up to two translation indices
9     PA      translations compared, frames chosen, a miss raised for the lane
10    OUT     physical addresses summed, pair in the output register, ``pair_valid`` high
11            pair accepted
====  ======  ==========================================================================

For a signature key over one direct key, all hits and no contention, the first pair is accepted
11 cycles after the request, within the bound of 12. The plan's 10 cycles grew by one when the
lane's inputs were registered at ``go`` for placed timing.

Throughput
~~~~~~~~~~

The KCC has one port and the remap datapath is shared, so the block does one key lookup and one
pair per cycle. A single-block request over one direct key takes two lookups, so a new request
every two cycles, and three cycles with a separate guard key, whatever the PTC banks of its data
and guard translations. Multi-block requests give one pair per cycle from the lanes.

Lookups and lanes
~~~~~~~~~~~~~~~~~

The lookup arbiter gives the KCC port to, in order: fills and invalidations, queued second-level
lookups (K2), lookups for lanes that resolve further keys, replays of parked requests, then new
requests. A 2-entry queue holds W1 results that wait for K2 and L, so a fill that takes the port at
edge 3 can't overwrite them, and no new K1 is issued while the queue is full.

A lookup is issued at K1 only when the free miss tags, counted before the edge, exceed the tags
that the lookups already in K1, W1, the W1 queue and K2 can still claim (two for a first lookup or a
queued W1 result, one for each K2, layout or lane lookup, and one for a waiting translation miss).
A free count below those claims fails every check, so no allocation ever finds the tags empty.
Replays go before new requests so that a parked request is not overtaken without end.

A request takes its lane at the W1 stage of its first lookup. A first lookup that finds no lane
free there goes back to its slot to be repeated (on a hit) or parks (on a miss). The lane copies
each context and layout as it is read, so a later fill or invalidation can't change what a started
request uses. It is released when the last pair of its request passes PA. A single-block request
holds its lane from edge 2 to edge 9, and a new request comes every 2 cycles, so up to 5 lanes
are busy and ``LANES`` is 5. A request with a separate guard key starts in its lane in the cycle
that the guard key's context arrives at W, as an interleaved request starts with its data key. Its
lane is then free early enough for five lanes to take one such request every three cycles, also
when its data and guard translations share a PTC bank.

Resolution
~~~~~~~~~~

A request collects at most five contexts and two layouts: its own key, its layout, the data key
and the guard key, and for a level-2 data key that key's layout, data key and guard key. Each is a
lookup on the KCC or the LDC port. The lane waits while a lookup misses. Its fill is forwarded to
the lane as it is written into the cache, so the lane never reads the cache again for it.

A miss on a request's first lookup parks the request in its slot, and the lane is released, with
one exception: if no other lane is waiting on a first-lookup miss, the lane is kept and waits for
the forwarded fill like any other miss. The request that keeps its lane finishes whatever is evicted, so requests whose keys all fall in
one KCC set still finish. A parked request replays
from its first lookup when the fill for its tag arrives.

Page translation
~~~~~~~~~~~~~~~~

Each lane keeps its last data translation and its last guard translation within a request, and reads
the PTC for the first piece of each request and when a piece enters a new page. Two equal indices in
one cycle are read once. The four PTC banks are interleaved by the low two bits of the translation
identifier, so two reads proceed together unless they fall in the same bank. A piece whose data
and guard translations fall in one bank waits one cycle in RM for the second read.

Every step carries its lane and a sequence number. A translation miss, seen at PA, cancels the
younger steps of that lane in SP, RM and PT, and restores the lane's loop state from the copy kept
for the missing step. The lane waits for the forwarded fill and then repeats the step, while the
other lanes go on. The lane keeps the translation that the fill returns but none that the missing
step read, so the repeat reads the PTC again for the other translation. It misses again if a fill
has since written that entry (an identifier equal in bits 9:0, its own fill included).

The sequencer grants a lane's translation miss only when the free tags exceed what the lookups in
flight can still claim, so that a new tag could be taken for it in that cycle. A lane whose identifier is already outstanding may therefore stay ungranted for some cycles.
It keeps asking, and it takes the forwarded fill by identifier either way, so no second miss is sent.
No translation miss is granted in a cycle in which a layout lookup misses, so a translation miss
raised in that cycle takes its tag in a later cycle than the layout miss.

A lane resumes at a fixed edge after its fill. Take a lane whose translation miss was accepted at
``miss_*`` and which waits for the fill, and a successful translation fill for that miss accepted
at edge f (``fill_valid && fill_ready``). The repeated step's pair is then accepted at edge f + 8,
provided that no other lane offers a step from f to f + 8, ``pair_ready`` stays high and the
repeated step misses no other translation. This holds for every lane. Unlike the other figures
here, this one was taken from the RTL after freeze, with level-0 requests, and not from the plan.
So were the rule above on layout misses and the order in which tags are taken and drained (Misses
and fills).

Misses and fills
----------------

There are 16 miss tags. A miss tag is an index (4 bits) and the epoch (2 bits) in force when it was
allocated. A tag is free, send-pending, outstanding or orphaned.

* A lookup that misses looks for an outstanding or send-pending tag of the same kind and
  identifier. If one exists it waits on that tag, so one miss is sent for each missing item however
  many requests wait on it. Otherwise it allocates the free tag of lowest index, which becomes
  send-pending. Misses raised in one cycle take free tags in the order key, layout, translation.
* Send-pending tags move into the miss output register and its two-entry skid buffer in rotating
  order. The next tag moved is the first send-pending tag above the index moved last, wrapping
  round to index 0. Misses leave in the order they were moved, so no tag waits without bound
  behind others that are freed and allocated again. One tag is moved in every cycle in which the
  register and the buffer have room, which they always have while each miss is accepted as soon as
  it is offered. Each send-pending tag becomes outstanding once its miss is accepted at the port
  (``miss_valid && miss_ready``). A low ``miss_ready`` delays misses but never stalls a fill.
* A fill whose tag index is outstanding, with the current epoch and the tag's kind, is taken. With
  success status its payload is written into the cache (or, for a translation, the PTC), forwarded
  to every lane waiting on the tag, and every slot parked on the tag is woken. With an error status
  nothing is cached, and every lane and slot waiting on the tag ends its request with one
  ``fill_error`` pair. No second miss is sent. The tag becomes free. A parked slot that takes the
  error gets a lane at replay priority, without a lookup, to send its pair.
* Any other fill is dropped and counted: a tag that is free or send-pending, a wrong kind, or an
  old epoch. A fill for an orphaned tag is dropped, counted and frees the tag.

A lookup that read a set before a fill was written into it, and missed, compares its item with
the fills taken since it read the set. If one matches, it takes that fill's data as a hit and
sends no miss. A matching fill with an error status ends the request with one ``fill_error`` pair,
and no miss is sent.

Fills never wait behind lookups, lanes or the output ports. ``fill_ready`` is low only during reset
and the sweep after it.

Core reset and epochs
~~~~~~~~~~~~~~~~~~~~~

The epoch advances at each core reset. At a core reset every outstanding or send-pending tag becomes
orphaned and keeps its index until its fill returns, so a fill sent before a core reset is never
taken as the answer to a miss sent after it, however long it takes. A fill accepted at the first
two edges after ``rst_n`` falls still answers its tag, outstanding or orphaned, which is freed. A send-pending tag whose miss was never sent is freed at once. A miss still in the miss output
register or skid buffer has not been sent, so it is dropped and its tag is freed. The tag record is cleared, and the epoch set to 0, only when both
resets are asserted together. The integration notes require context fetch to be flushed then.

Clocks, resets and modes
------------------------

``clk`` is the 900 MHz core clock (period 1.111 ns). ``cfg_clk`` runs at 450 MHz (2.222 ns) and is
divided from the same root, rising at every other ``clk`` rising edge. The two are timed together,
so the few paths between them need no synchroniser. The configuration registers reach the core
through one narrow registered interface.

Each reset is synchronised on both edges by two flip-flops in its own domain, and all logic then
uses synchronous reset. Every handshake output (``req_ready``, ``fill_ready``, ``miss_valid``,
``pair_valid``, and the ``csr_*`` ready and valid outputs) is gated by the output of the same
synchroniser flop that drives the domain's reset, so it changes only after a clock edge and falls
at the first edge at which the logic sees its reset. A transfer can therefore still complete at
the first two edges of the domain's clock after its reset pin falls, and none after them. An
AXI4-Lite access accepted at those two edges after ``cfg_rst_n`` falls may get no response, since
the reset ends it.

Each reset pin must stay low for at least three cycles of its own clock. Both resets are together
when both pins are low at the same time for at least four ``cfg_clk`` cycles. Otherwise ``rst_n``
must be high while ``cfg_rst_n`` is low and at the first two ``clk`` edges after ``cfg_rst_n``
rises.

* ``rst_n`` alone: the core is reset. Requests in flight are dropped and give no pair. The core
  leaves reset at the second ``clk`` edge after ``rst_n`` rises, when the release has passed the
  synchroniser, and then sweeps the cache valid bits for 256 cycles. So ``req_ready`` and
  ``fill_ready`` are low and no miss or pair is offered at the first 258 edges after ``rst_n``
  rises, and ``fill_ready`` is high at edge 259. The epoch advances and outstanding tags become
  orphaned as above. The configuration registers keep their values. Counters in the core are cleared.
* ``cfg_rst_n`` alone: the AXI4-Lite port and the configuration registers return to their reset
  values, and the core sees that as register writes. Traffic goes on.
* Both together: as both of the above, and the miss tag record and the epoch are cleared.

An AXI4-Lite access to a core-side register while the core is in reset or sweeping gets SLVERR.

Modes
~~~~~

``func`` holds ``scan_en`` and ``test_mode`` at 0. In ``shift``, ``scan_en`` and ``test_mode`` are
1 and both clocks run at 100 MHz. There are eight scan chains. Chain 7 holds the ``cfg_clk``
registers and chains 0 to 6 the ``clk`` registers, so no chain changes clock. The reset
synchronisers are bypassed by ``test_mode``, and no chain ends on a synchroniser's first stage.
Clock gates are ``skr_clock_gate`` instances whose test enable is ``scan_en``.

Clock gating
~~~~~~~~~~~~

Most registers of the block load only in a small share of cycles, so wide register groups sit
behind clock gates. A gate closes in every cycle in which none of its registers loads, and the
registers behind it keep their value exactly as they would with a hold multiplexer. Each gate's
enable is the group's load condition or a wider condition that contains it. Where the gate enable
is wider, the register keeps its own load condition as well, so its value is the same in every
cycle. The block's function at the ports and at every register is the same as without the gates.

The gate enable is taken from flops or from shallow logic behind them wherever the exact load
condition depends on a port input late in the cycle or on the translation compare, because the
gate's clock pin sits ahead of its registers in the tree and its enable has less time than their
data. The cache hits of the KCC and LDC are registered, so enables built from them are shallow.

The shares below were measured on the testbench's workload run (9,811 ``clk`` cycles) by
simulating the synthesised netlist with a counter on every flop and every clock net (``make
enable-duty``). The open share is the mean share of cycles in which a group's gates pass a clock
edge.

================  =====================================  =====  =====  =====  ===============================
unit              registers                              flops  gates  open   gate enable
================  =====================================  =====  =====  =====  ===============================
``skr_lane``      loop state, request tag, level, error  1,780  5      0.25   a kill, ``go`` in IDLE, one of
                  code and miss identifier (each lane)                        OUTER_INIT, GUARD_INIT and
                                                                              SETUP, RUN with the lane's step
                                                                              picked, or ASK and WAIT with a
                                                                              fill hit
``skr_seq``       lane request copy and its keys (each   1,020  5      0.11   the lane reserved, or its outer
                  lane)                                                       or inner context saved
``skr_seq``       miss tag kind, epoch and identifier    576    4      0.01   a miss in this cycle and a free
                  (4 tags a gate)                                             tag among the four
``skr_seq``       slot miss tags (4 slots a gate)        256    16     0.03   a first lookup done on one of
                                                                              the four slots
``skr_seq``       replay buffer                          270    1      0.88   a word in the buffer, or a slot
                                                                              read back
``skr_seq``       fill registers (F1)                    169    1      0.01   a fill taken
``skr_seq``       lane lookup registers, key and layout  73     2      0.00   a key or layout request of any
                                                                              lane
``skr_seq``       kept request end                       44     1      0.00   a lane kept on a first-lookup
                                                                              miss
``skr_kcc``       pseudo-LRU bits (16 sets a gate)       768    16     0.06   an update to one of the 16 sets
``skr_ptc``       last translations (each lane)          400    5      0.14   a fill taken by the lane, or a
                                                                              valid step of the lane in PA
``skr_pair_out``  skid buffer (each entry)               576    3      0.00   a pair written into the entry
``skr_fill_in``   fill port register and tag select      176    1      0.01   a fill accepted
``skr_req_in``    request head word                      128    1      0.78   a request accepted or one in the
                                                                              skid
``skr_req_in``    request skid word                      128    1      0.15   a request written into the skid
``skr_miss_out``  output register and skid buffer        120    1      0.01   a miss offered, or one in the
                                                                              buffer
================  =====================================  =====  =====  =====  ===============================

The gates of the fill and request port words sample ``fill_valid`` and ``req_valid`` at their
enables. They are clocked ahead of the port registers, which keep to the mean clock arrival, so
the port budget of those two inputs also binds at the gate enables, where the slack is reported
with the port paths.

The five lane context banks (318 flops each) and the CSR registers (392 flops) were gated before
these, so 8,466 of the 12,054 flops are behind gates. The pair output register, the request and
translation pipeline registers (PT, PA, the lane restore copies) and the K1, W1 and K2 queue
registers load in most cycles and stay on the ungated tree.

At reset and in shift, the gates behave as follows.

* No gated register has a reset of its own, and none is read before the logic that needs it
  loads it. A gate is closed while its enable is low during reset, and its registers keep
  whatever they held.
* The enables come from registers that reset clears, or from ports that the reset gate holds
  off. From an unknown start, those registers are cleared at the third ``clk`` edge after
  ``rst_n`` falls, so every enable is known from that edge on. Until then the gated registers,
  which hold no reset value, may take unknown values.
* In ``shift`` the test enable (``scan_en``) opens every gate, so each chain shifts at every
  edge. Back in ``func`` the gate follows its enable again from the first edge at which
  ``scan_en`` is low.
* The gate latches its enable while ``clk`` is low. A register loaded in the cycle in which its
  gate closes takes its value at that edge, and holds it from the next.

Units
-----

==================  ======================================================  ===================
module              function                                                macros
==================  ======================================================  ===================
``skr_req_in``      request input register and skid buffer
``skr_fill_in``     fill input register, tag check, fill routing
``skr_miss_out``    miss output register and skid buffer
``skr_seq``         64 request slots, lookup arbiter, parking and replay,   two ``skr_rf_64x64``
                    miss tags, resolution
``skr_kcc``         key context cache: 4 ways, 256 sets, tree pseudo-LRU    four ``skr_sram_256x128``,
                                                                            four ``skr_sram_256x32``
``skr_ldc``         layout descriptor cache: 512 entries, direct mapped      two ``skr_sram_256x64``
``skr_lane``        split loop, one step per cycle (``LANES`` copies)
``skr_remap``       shared remap datapath: offsets, addresses, bounds
``skr_ptc``         page translation cache: 1,024 entries, four banks,      four ``skr_sram_256x64``
                    two reads per cycle
``skr_pair_out``    pair output register and skid buffer
``skr_csr``         AXI4-Lite registers and counters
==================  ======================================================  ===================

The planned size of each unit is its cell count at synthesis with five lanes (run p12). The
requirements estimated about 48,000 cells for the block. The sequencer and each lane came out at
about twice their first estimates, with no function added or cut.

==================  ===========
module              cells
==================  ===========
``skr_req_in``      1,300
``skr_fill_in``     700
``skr_miss_out``    600
``skr_seq``         23,300
``skr_kcc``         6,000
``skr_ldc``         300
``skr_lane``        7,500 each, 37,500 for five
``skr_remap``       5,100
``skr_ptc``         6,200
``skr_pair_out``    3,100
``skr_csr``         2,100
block               86,200
==================  ===========

KCC: a key's set is ``key[7:0]`` and its tag ``key[31:8]``. Each tag word holds a valid bit (bit
31) and the tag (bits 23:0). A fill writes the way chosen by the set's pseudo-LRU bits unless the
key is already present, in which case that way is rewritten.

Each set keeps three pseudo-LRU bits, and no access to one set changes the bits of another. The pair
bit chooses between ways 0 and 1 and ways 2 and 3, and one bit in each pair chooses a way in it. The
victim is the way that the pair bit and then that pair's bit point to. An access to way w points the
pair bit at the pair without w and the bit of w's pair at the other way of that pair. A lookup that
hits and a fill that writes both count as accesses. An invalidation leaves the bits unchanged. The
sweep after a core reset points every bit at way 0, so the first fills of a set take ways 0, 2, 1
and 3 in that order. A hit whose bits would be written in the same cycle as a fill's is not
recorded, so a hit counts for certain only when no fill reaches the cache within a few cycles of its
lookup. This rule was taken from the RTL after freeze, since the ports show it only through which
key a later fill evicts.

LDC: an identifier's bank is ``layout[0]``, its word ``layout[8:1]``, and the word holds a valid
bit (63), the tag ``layout[31:9]`` (bits 62:40) and the layout (bits 2:0).

PTC: a translation identifier's bank is ``id[1:0]``, its word ``id[9:2]``, and the word holds a
valid bit (63), the tag ``id[31:10]`` (bits 62:41) and the frame (bits 39:0).

Sequencer register files hold the 128-bit request of each slot, in two 64-bit halves.
