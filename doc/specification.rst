==========================
Despina-RGE Specification
==========================

Despina-RGE is the remote gather aggregation engine of the graph-analytics
accelerator. It collects 64-bit values for four requesters from the 32 nodes
of a partitioned global address space. Each requester has a partition,
which sorts the requested offsets by destination node, sends each group to the
network as one list, and returns the values to the requester in request order.
The top arbitrates the lists of the four partitions onto the network
interface, steers returned values back to their partition and holds the
AXI4-Lite registers. The die carries eight engines, one per compute cluster.

The block is built on the ASAP7 kit for a core clock of 1.1 GHz at the SS
corner (0.63 V, 100 C). It is planned at about 111,000 placed cells and 41
SRAM macros.

Two revisions are specified. Revision 1 is release 1.2. Revision 2 changes
two functions of it in the metal and via layers alone, with spare cells that
are already on the die (see Spare cells): a half closed by timeout ships as
an urgent list, and STATUS bit 3 becomes a sticky summary of errors. The ID
register names the revision. Where the revisions differ, both are given, and
everything else holds for both. The RTL of revision 2 is that of revision 1
with the patches in ``eco/rev2`` applied.

The ports, the registers and the outcome of collisions at the ports are
given in *Despina-RGE Interface*. Clocks, resets and the views handed to chip
integration are described in *Despina-RGE Integration Notes*.


Function
========

Requests
--------

A requester presents a 64-bit global address. With ``NUM_BUCKETS`` at 32,
address bits 36:32 name the destination node and bits 31:0 the offset on that
node. A request is one of three kinds:

* An index, which asks for the value at one address.
* An address error, an index with any of bits 63:37 set. It is not sent to the
  network and completes with ``rsp_error`` asserted.
* A barrier, marked by ``req_barrier``. Its address is ignored.

Each accepted request takes the next slot of the partition's sequence
window of 1,024 slots and receives one response. Responses leave in the order
in which the requests were accepted. The sequence number is 10 bits wide and
counts accepted requests from 0 after a core reset, modulo 1,024.

``req_ready`` is a register. The request port therefore has a two-entry skid
buffer behind its input register, which holds the requests that arrive while a
stall reaches the port.

Binning
-------

Each partition keeps one bucket per destination node. A bucket has two halves
of 16 entries, and one of them is open to new indices at a time. The bucket
state holds the open half, the fill count and the outstanding flag of each
half, and the cycle and sequence number of the open half's first entry. The
fill count is read, incremented and written back in one cycle, so indices to
one bucket on consecutive cycles do not stall.

Offsets are stored in pairs. The first index of a pair waits in the bucket's
pair register, which holds its offset and tag. The second index writes the
64-bit word {odd offset, even offset} to bucket macro ``h`` at row
{bucket, pair}, where ``h`` is the half and ``pair`` the pair number 0 to 7.
In the same cycle the 32-bit tag word {odd tag, even tag} goes to tag macro
``pair[0]`` at row {bucket, half, pair[2:1]}. A tag is {6'b0, sequence}. The
split of pairs between the two tag macros lets one cycle read the four tags of
one list flit, two from each macro.

Tag writes do not take the tag macros directly. Each tag macro has a write
buffer of four entries, and a tag read, which uses both macros, always has
priority over both buffers. A buffer writes its oldest entry in each cycle
without a tag read. A pair write reaches its buffer in the cycle after the
binner takes it, so a buffer that will hold three or more entries raises a
hold for its macro. While the hold is raised, the binner takes no index whose
pair write would go to that macro, and the index waits in the index stage. A
close makes no tag write (see below), so the hold never delays a close. The
return path starts a tag read in at most two cycles of three, so a held buffer
writes at least one entry in three cycles and a buffer of four entries drains
within 12 cycles. A tag read is not compared with the buffers. The shortest round trip
of a list, from the close of its half to its first value flit at the tag read
with no network delay, is about 20 cycles, so a tag read does not find its tag
still in a buffer. An assertion in the RTL checks this. The pipeline model,
which allows a tag read in every cycle, needs forwarding from the buffers
instead (see Protocol rules from model checking).

The hold costs index rate only where one tag macro takes pair writes faster
than the tag reads leave it free. Indices to one bucket on consecutive cycles
write a pair every second cycle, to the two macros in turn, so each macro
takes one write in four cycles and its buffer never reaches the hold.

A half closes when it reaches 16 entries or for one of the reasons listed under
Shipping. A close requested by the shipper takes the binner for one cycle, and
an index waiting in the binner moves on in the next cycle. When a half closes
with an odd count, its last offset is written to the bucket macro as a padded
pair (offset 0 in the odd lane) in that cycle, and the pair offset register
serves the next half. The last tag is not written to a tag macro. The pair tag
register is kept for each half, and the closed half's register holds that tag
until the half is released. The tag read of the flit that holds the last entry
(flit ``count[3:2]``) takes the tag from this register in place of the even
lane of tag macro ``count[1]``, and reads the odd lane as 0. A close therefore
never waits for a tag write buffer, and a barrier's sweep or a run of timeout
closes adds no tag writes to those of the indices. After a close the shipper
and a later replay read only the bucket macros.

On a close the bucket opens its other half if that half is free. Otherwise the
bucket has no open half, and an index to it holds ``req_ready`` low until a
half of that bucket is released.

Shipping
--------

A half is closed and queued to ship for one of five reasons:

=================  ==========================================================
reason             condition
=================  ==========================================================
full               the half holds 16 entries
timeout            the first entry of a non-empty open half is ``TIMEOUT``
                   core cycles old
barrier            a barrier closes all non-empty open halves of the
                   partition
window pressure    the free slots of the window are fewer than ``PRESSURE``,
                   or an address error or barrier at the head of the port
                   waits on a full special-slot queue, and the open half
                   whose first entry is the head of the order is closed
replay             after a network reset, the outstanding halves that had
                   been sent are queued again
=================  ==========================================================

The shipper examines one bucket a cycle in a continuous scan, which serves the
timeout and window-pressure checks and the barrier sweep. Only one
window-pressure close is pending at a time, until the half it closed has been
granted.

A closed half waits in one of two ship queues. The shipper takes the next half
from the urgent queue whenever that queue is not empty, and from the normal
queue otherwise. Each queue keeps the order in which halves entered it, at
their close or, for a replay, when the replay scan reaches them. The list
flits of a half from the urgent queue carry the urgent bit, which allows a
remote node to serve them first. The revisions differ in the queue of a half
closed by timeout:

======  ======================================  ======================================
queue   revision 1                              revision 2
======  ======================================  ======================================
urgent  barrier, window pressure and replay     barrier, window pressure, timeout and
        halves, in order of closing             replay halves, in order of closing
normal  full and timeout halves, in order of    full halves, in order of closing
        closing
======  ======================================  ======================================

A half closed by timeout holds requests that have waited at least ``TIMEOUT``
cycles, so revision 2 ships it as it ships a half closed by barrier or window
pressure. In revision 2 a list of fewer than 16 entries is therefore always
urgent, and a list of 16 entries is urgent only when it is replayed.

The shipper takes the next half from a queue once the list before it has
been presented to the top, so besides the halves ahead of it in its queue, a
queued half waits for at most two lists already taken by the shipper.

The shipper reads the ceil(n/2) words of a half of n entries from its bucket
macro, one read a cycle, and collects them in a 512-bit list buffer. A write
and a read of one bucket macro in the same cycle are resolved in favour of the
write, and the read is retried. The two bucket macros are read and written in
the same cycle when the halves differ. Once the list buffer holds the whole
list the shipper asks the top for a grant, and after the grant it sends the
ceil(n/4) list flits in consecutive cycles. It starts reading the next half at
the grant, because the reads refill the buffer no faster than the flits leave
it. Lanes of the last flit at or beyond n carry offset 0.

The list ID is {partition, bucket, half}, 8 bits. Each half therefore has one
fixed ID, and an ID is in use from the grant of the half's list until its
release.

Return
------

The network returns one value flit for each list flit. The top checks that the
flit's list ID is outstanding, reads the entry count of the list from the list
table and forwards the flit on the value bus. The ID names the partition, and
the bus carries the bucket, half, flit index and entry count with the data.

In the partition a value flit enters a value queue of four entries, for which
the top holds credits. From the queue the flit reads row {bucket, half, flit}
of both tag macros, which gives the sequence number of each lane (lanes 0 and 1
from tag macro 0, lanes 2 and 3 from tag macro 1). Each lane with 4f + i < n,
for flit ``f``, lane ``i`` and count ``n``, is sent through the 4x4 crossbar to
the write queue of bank sequence[1:0]. Each bank has a write queue of two
entries, and when two lanes want one bank the lower lane goes first. The write
to row sequence[9:2] of the bank sets the scoreboard bit of the slot. The queue
entry, and with it a credit, is freed when all lanes of the flit have entered a
bank write queue.

Each half keeps two 4-bit masks of flits:

* The received mask records the flits taken since the list was first shipped.
  A flit whose bit is already set is a duplicate. Its lanes are not written,
  and it is counted.
* The shipment mask records the flits taken since the latest shipment of the
  half, replays included, and is cleared at each shipment.

A first shipment clears both masks, and a replay clears only the shipment
mask. The half is released by the flit that completes the shipment mask for
all ceil(n/4) flits. The partition then frees the half and reports the list ID
to the top, which marks the ID free. Release on the shipment mask keeps a
replayed half in use until all flits of the replay have arrived, so no
replayed flit can be taken for a later list that reuses the ID.

Reorder
-------

The scoreboard holds one valid bit per slot of the window. The head pointer
walks the slots in sequence order. A slot completes when its scoreboard bit is
set, when its value is at the front of its bank's write queue, or when it is
the next entry of the special-slot queue. That queue records address errors
and barriers at acceptance, as (sequence, kind) in order, in eight entries.
The queue signals full at six entries. The signal reaches ingress a cycle
late, so ingress can take a seventh error or barrier before it stops. The entries complete in
sequence order, so they can all wait for the head's value. An error or barrier
held at the port by a full queue therefore raises window pressure, which
closes the head's half when nothing else would, for instance with timeouts off.

For a value slot the drain reads the head's bank, presents the value on the
response port and clears the bit. The drain has priority over writes at the
bank's port. The scoreboard bit of a slot is set in the cycle after its bank
write. When the head's value is still at the front of its bank write queue, the
drain takes it from the queue. The entry is written to the bank in the same
cycle, but its scoreboard bit is not set, so the slot is not answered twice. An
address error completes with data 0 and ``rsp_error`` asserted. A barrier
completes with the word {54'b0, sequence}, where sequence is the barrier's own
slot. Behind the response register a skid buffer of two entries holds the
values already read while ``rsp_ready`` is low.

Barriers
--------

A barrier is accepted once all earlier indices have left the request stage of
the binner, and takes a sequence slot. The shipper then sweeps the 32 buckets
and closes all non-empty open halves. Ingress accepts nothing further until
the sweep is done, which takes about NUM_BUCKETS + 4 = 36 cycles, whatever the
tag reads and tag writes do, since a close writes no tag (see Binning). Because the
barrier completes in order, its response follows the responses of all earlier
requests of the port, and therefore the return of all lists that held an
earlier index. A barrier does not wait for lists of other partitions.

The top bench's ``barrier_tag`` test sweeps 32 one-entry halves while the
return path reads the tags of 68 returning flits and the binner writes pairs
to tag macro 0, with the barrier 6 to 20 cycles after the flits start to
return. It fails when ``req_ready`` stays low for more than 40 cycles after
the barrier is taken, and prints the longest time as
``barrier_tag_ready_low_cycles``.

Window and pressure threshold
-----------------------------

The free slots of the window are 1,024 minus the requests accepted and not yet
responded. When no slot is free, ``req_ready`` is low. Window pressure starts
when the free slots fall below ``PRESSURE`` (reset value 160). The threshold
covers one round trip of the head's list at the target rate. The round trip at
the target rate is estimated below in core cycles, with the workload's network
model, which returns a list's first value flit 100 network cycles after its
last list flit.

=============================================================  ===========
step                                                           core cycles
=============================================================  ===========
close, up to eight bucket macro reads, grant request           10
wait for the grant behind the other three partitions           12
grant to the last list flit in the top's register              6
outbound FIFO write, pointer synchronizer, network-side read   5
four list flits on the network port                            5
network service (100 network cycles)                           110
four value flits on the network port                           5
inbound FIFO write, pointer synchronizer, core-side read       4
steering and value bus register                                3
partition return path to the response register                 8
total                                                          168
=============================================================  ===========

At 0.8 indices a cycle per partition a round trip of about 170 cycles consumes
136 slots. The threshold of 160 slots covers 200 cycles, which leaves 30
cycles for a window-pressure half that waits behind a list already in the
shipper and for the head's drain.

In revision 2 the half of the head can also wait behind halves closed by
timeout, which now share its queue. The head is the oldest request without a
response, so the head's half is older than every other open half. When any
half has reached ``TIMEOUT``, the head's half has therefore reached it too,
and the scan closes it in the same pass, by window pressure or by timeout.
The timeout halves ahead of it are those closed earlier in that pass, whose
first entries came in the 31 cycles after the head: at most one for each of
the other 31 buckets, each of at most 15 entries and four list flits. The top
grants a partition again no sooner than three cycles after the last flit of
its previous list, so the 31 lists take at least 31 x 7 = 217 cycles when the
partition ships alone. When each of the other three partitions sends a list
of four flits between two of them, the link carries 31 x 16 = 496 flits
first, which takes 546 core cycles, 17.6 cycles a list.

The values of these lists return more slowly than the lists leave. Each list
of the pass holds fewer than 16 entries, so its grant writes the list table,
and table writes go ahead of the steering's reads (see Top pipelines). The
arbiter grants a list of four flits at most once in four cycles, so while
such lists are granted back to back the steering reads at least three value
flits in four cycles, and 16 value flits take up to 64 / 3 = 21.3 core cycles
against the 17.6 cycles of the link. The partition writes the four lanes of a
value flit in about four cycles even when they fall in one bank, as they do
here because the entries of a bucket were accepted 32 slots apart, so the
steering sets the pace.

When the other three partitions make the same pass, the four passes carry
4 x 32 x 4 = 512 flits. If the others start d cycles earlier, the arbiter
grants them at most d flits before this partition's first grant, at one flit
a cycle, and after it at most one list of four flits each between two of its
lists. The k-th list of the partition then ends at flit
min(d + 16k, 384 + 4k) of the four passes. The first list of the four passes
is released at most one round trip (168 cycles) after its close, d cycles
before this partition's first close, and the steering takes each further
flit in at most 4/3 cycles. The k-th list is therefore released at most
168 - d + 4/3 min(d + 16k, 384 + 4k) cycles after the first close of this
partition's pass. The largest value over d is 168 + 128 + 17.3k cycles, and
for the last list, k = 32, it is 168 + 683 = 851 cycles. The bound takes the
return path as empty when the passes start, as it is after a slow phase of
all four requesters. A backlog of short lists from other traffic adds to it.

The window limits how much of this wait can fall after pressure starts. With
m timeout halves ahead, the head's bucket and those m buckets hold at most 15
entries each in their open halves and 30 in all in their other halves (the
requests of those 31 cycles), and every other bucket at most 32. At most
15 (m + 1) + 30 + 32 (31 - m) = 1,037 - 17m requests are then waiting, so the
free slots fall below 160 no sooner than 17m - 172 cycles after the pass, at
one request a cycle. The head's list, the partition's (m + 1)-th, is released
at most 313 + 17.3m cycles after the pass, which is at most 485 + 0.3m cycles
after pressure starts, or 313 + 17.3m cycles where m is 10 or less and
pressure can already be active at the pass. The largest is about 495 cycles,
for m = 31. The threshold allows for a head's list that starts its round trip
30 cycles after pressure starts, so 160 slots do not cover this case. The 160
free slots last at least 160 cycles, so the full window can hold
``req_ready`` low for up to about 495 - 160 = 335 cycles.

The same burst can hold ``req_ready`` low for longer on a single bucket. When
the pass closes a half, the bucket's other half opens and takes the burst's
indices to that bucket. If 16 of them arrive before the closed half is
released, the open half closes full, and the next index to the bucket holds
``req_ready`` low until the closed half is released (see Binning). No request
is accepted meanwhile, so the window does not fill. The stall is longest on
the bucket whose half is the partition's last list of the pass. That half is
either the last that the pass closes, or a half that a burst index fills to
16 entries during the pass, which then waits in the normal queue until every
timeout half of the pass has been taken. It is released at most 851 cycles
after the first of the 32 halves closes, and it closes itself no sooner than
one cycle after that. The other half fills no sooner than 16 cycles after
it, so ``req_ready`` can stay low for up to 851 - 18 = 833 cycles. This is the
longest stall of the case. It needs 16 of the first indices of the burst to
reach the bucket that ships last, while uniformly spread indices reach a
given bucket once in 32 cycles, so most bursts stall for much less.

Both stalls need the halves to reach ``TIMEOUT`` before the free slots fall
below ``PRESSURE``. At the target rate the free slots fall below 160
about (1,024 - 160) / 0.8 = 1,080 cycles after the head is accepted, so with
the reset ``TIMEOUT`` of 2,048 cycles pressure closes the head's half first
and no timeout half is queued ahead of it. The case arises only when a
requester takes fewer than 864 requests in the 2,048 cycles after the head,
below 0.42 indices a cycle, and then bursts while the other partitions keep
the link busy. No request is lost and the responses stay in order, so the
case costs throughput only, and it is accepted as a risk. In revision 1 a
pressure half went ahead of the timeout halves of its pass, but a head's half
closed by timeout waited in the normal queue behind them and every full half
queued before it, where pressure could not reach it.

When all four requesters burst at one index a cycle, they offer 4 indices a
cycle, above the link's 3.64. Once the lists of the pass have returned, the
window holds them to the link's rate. Those later stalls are flow control and
are not bounded here.

Timeouts
--------

``TIMEOUT`` (reset value 2,048 core cycles) bounds the time an index waits in
an open half on light traffic. The age of a half is measured from its first
entry with a 16-bit cycle counter. Two bits per bucket keep the age from
wrapping. The scan sets the first when it sees bit 15 of the age and the second
at its next visit with bit 15 clear, and from then on the half counts as older
than any ``TIMEOUT``. A new first entry clears both. A half closes at most 40
cycles after its age reaches ``TIMEOUT``. The scan visits each bucket once in 32 cycles and the
close takes three more, so the design needs at most 35. A value of 0 disables
timeouts. A half that does not fill then closes only by window pressure or a
barrier, so a requester that stops sending ends with a barrier to receive its
last responses. Under uniform traffic at the target rate a half fills in 640 cycles
(standard deviation about 160), so halves fill long before 2,048 cycles and
window pressure covers the slow tail.

The close does not wait for the tag write buffers, because it writes no tag
(see Binning). The top bench's ``timeout_tag`` test closes a one-entry half
by timeout (``TIMEOUT`` 400) while 68 flits return and the binner writes 31
pairs to tag macro 0, with the flits returning 4 to 44 cycles before the half
comes of age. It fails when the half's list leaves more than 400 + 40 + 17 +
4 = 461 cycles after its index, 17 being the time from the close of a
one-entry half to its list flit on an idle network port, and prints the
longest time as ``timeout_tag_list_cycles``.

A half closed by timeout ships after the halves ahead of it in its queue and
the at most two lists that the shipper has already taken. In revision 1 that
is every urgent half and the normal halves closed before it, and in revision
2 the urgent halves closed before it.

Wait of a full list
-------------------

In revision 1 a full half waits for the halves queued before it in the normal
queue, at most 63, and for urgent halves, which are few: one pressure half at
a time, the halves of a barrier sweep, during which ingress stops, and the
replay after a network reset. In revision 2 timeout halves join the urgent
queue and can keep it busy while the normal queue waits, most of all with a
small ``TIMEOUT``. The window then bounds the wait, and the queue no longer
does.

A full half F keeps its 16 slots in the window until its values return, and
the head cannot pass the first of them before then. While F waits, at most
1,024 - 16 = 1,008 further requests are accepted. Once the window is full the
requester stalls and no half receives a new entry, so after the open halves
have closed and shipped no new urgent half appears, and F ships. The lists
that go ahead of F are the other 63 halves that were open or queued when F
closed, of at most four flits each, and the lists of the later requests, at
most one for each request and at most one flit for each of them. That is at
most 1,071 lists of 63 x 4 + 1,008 = 1,260 flits. With a list of four flits
from each of the other three partitions between two lists of this partition,
the link carries at most 1,260 + 12 x 1,071 = 14,112 flits before F's grant,
which takes about 15,500 core cycles (14 us) when the network takes a flit in
every network cycle.

The bound needs lists of one entry, which arise only with a ``TIMEOUT`` far
below the fill time of a half (640 cycles at the target rate). With the reset
``TIMEOUT`` of 2,048 cycles at the target rate practically no half closes by
timeout (see Throughput), and a full list waits as in revision 1.


Partition and top
=================

The block has two levels. The partition ``rge_partition`` is hardened once and
placed four times at the top (``u_part0`` to ``u_part3``, west to east). It
takes no parameter override at the top. The top ``despina_rge`` holds the
arbiter, the steering, the two-clock FIFOs, the network port, the registers
and the reset control.

=======================  =====================================================
partition unit           function
=======================  =====================================================
``rge_ingress``          request kinds, sequence allocation, window check,
                         barrier handling
``rge_binner``           bucket state, pair registers, bucket and tag macro
                         writes, odd-count padded pair
``rge_shipper``          close reasons, ship queue, list buffer, grant protocol
``rge_return``           value queue and credits, tag read and tag write
                         buffers, half masks, release
``rge_scatter``          4x4 crossbar from the lanes to the banks, bank write
                         queues
``rge_reorder``          scoreboard, head pointer, special-slot queue, drain,
                         response port
=======================  =====================================================

=======================  =====================================================
top unit                 function
=======================  =====================================================
``rge_list_arbiter``     round-robin grant of whole lists, header fields, list
                         table write, outstanding ID map
``rge_value_steer``      inbound FIFO read, stale-ID drop, list table read,
                         value bus and credits, ID release
``rge_async_fifo``       two-clock FIFO of 64 entries with Gray-coded pointers
                         and the flush handshake (``u_fifo_out``,
                         ``u_fifo_in``)
``rge_ni_port``          network port registers, engine ID, owed count,
                         padding flits, stale value drop
``rge_axil_regs``        AXI4-Lite slave, registers and event counters
``rge_reset_ctrl``       reset synchronizers, sequencing between domains,
                         replay pulse, status
=======================  =====================================================

Each macro stands behind a wrapper (``rge_sram_256x64``, ``rge_sram_256x32``,
``rge_fifo_ram_64x64``). The kit's Verilog model of fakeregfile_64x64 has the
wrong ports, so the project carries models of all three kit macros.

==========================================  ==================  ============================================
instance                                    kit macro           contents
==========================================  ==================  ============================================
``u_bucket_ram0``, ``u_bucket_ram1``        fakeram_256x64      half 0 and half 1 of each bucket, 8 words of
                                                                two offsets per half
``u_tag_ram0``, ``u_tag_ram1``              fakeram7_256x32     tags of entry pairs 0, 2, 4, 6 and of pairs
                                                                1, 3, 5, 7
``u_bank0`` to ``u_bank3``                  fakeram_256x64      values, bank sequence[1:0], row
                                                                sequence[9:2]
``u_list_table`` (top)                      fakeram7_256x32     entry count of each list ID
``u_fifo_ram0`` to ``u_fifo_ram2`` (top)    fakeregfile_64x64   outbound FIFO, 128-bit payload and 21 header
                                                                bits
``u_fifo_ram3`` to ``u_fifo_ram7`` (top)    fakeregfile_64x64   inbound FIFO, 256-bit payload and 10-bit
                                                                header
==========================================  ==================  ============================================

The partition has 8 macros and the top 9, so the block has 41.

Partition pipelines
-------------------

Every partition output comes from a register, and every input reaches a
register inside the partition through a short path, so no combinational path
crosses the strip. The value queue entries serve as the input register of the
value bus, and ``rsp_ready`` acts on the response register and its skid buffer
directly.

The request path takes a request into the input register, classifies it and
allocates its slot, and passes an index to the binner's request stage. There
the bucket state is updated, and in the next cycle the bucket and tag macro
writes are made. The list path reads the bucket macro with one cycle of read
latency, fills the list buffer and drives the list flits from an output
register.

The return path, from a value flit on the partition's ``val_*`` pins to its
value on ``rsp_data``, starts with four stages for each flit:

#. The value flit is written into a value queue entry.
#. The duplicate check runs and the tag read address goes to both tag macros.
#. The tag data gives the lane sequence numbers.
#. The lanes pass the scatter register and enter the bank write queues.

A value that is the head of the order when it reaches the front of its bank
write queue leaves by the first column below, and a value that becomes the head
after its bank write by the second.

=====  ==================================  ==================================
stage  head value                          later value
=====  ==================================  ==================================
5      taken from the front of the write   bank write
       queue
6      response register                   scoreboard set
7                                          head ready, drain read of the bank
8                                          bank read data
9                                          response register
=====  ==================================  ==================================

The head value is on ``rsp_data`` in stage 6, two cycles inside the latency
bound. Flits ahead of it can delay it beyond the bound (see Latency).

Top pipelines
-------------

A list flit leaves the partition's output register, crosses the strip on M6
and M7 and is captured in the top's input register for that partition. The
arbiter forwards the granted partition's register into the outbound FIFO's
write register, adding the list ID and the other header fields. On the network
side the macro's output register holds the head entry, and the flit moves into
the ``ni_lst_*`` output register, where the engine number is added.

A value flit is captured in the network port's register and written into the
inbound FIFO. On the core side the steering stage reads the FIFO head and the
list table in the same cycle, checks that the ID is outstanding, and drives
the value bus from a register in the top region. The bus runs along the strip
with one valid per partition and is captured in each partition's value queue.

Each list needs the entry count in the list table. The table is written two
cycles after the grant, for each list of fewer than 16 entries and for a
16-entry list whose entry does not already hold 16. A 256-bit map records
which entries hold 16. Table writes go ahead of steering reads, and the first
flit of the list enters the outbound FIFO after its table write, so each value
flit reads the count of the list it belongs to. The arbiter grants a list only
when the outbound FIFO, with the flits already granted, will have room for all
of its flits.


List and value protocols
========================

List protocol
-------------

The partition raises ``lst_valid`` with flit 0 of a list on ``lst_*`` once the
list buffer holds the whole list, and keeps flit 0 there. The top grants by
driving ``lst_ready`` high for one cycle, only while it sees flit 0 of a list
that has not been granted. If the partition's input register captures
``lst_ready`` high at edge E, flit k is on the partition's pins in the cycle
that ends at edge E + 1 + k, with ``lst_valid`` high throughout. After the last
flit, flit 0 of the next list can follow at once and waits for its own grant,
or ``lst_valid`` falls.

The top therefore holds flit k of the granted list in its input register 2 + k
cycles after the cycle in which its ``lst_ready`` register was high. Until two
cycles after the last flit, that register still shows flits of the granted
list, so the top does not grant the same partition again before then. It can
grant another partition so that its flit 0 arrives right behind the last flit
of the previous list, with no idle cycle at a change of grant.

Value protocol
--------------

The top sends a value flit to a partition by holding its ``val_valid`` high for
one cycle, and only while it holds a credit for that partition. Each partition
starts with four credits after reset, one for each entry of its value queue.
Each ``val_credit`` pulse returns one credit.

When all flits of the latest shipment of a half have arrived, the partition
pulses ``rel_valid`` with the half's list ID and the top marks the ID free.


Resets
======

Each of the three resets is asserted asynchronously and released through a
two-stage synchronizer in its own clock domain. Only the synchronizers have
flip-flops with an asynchronous reset. All other state is reset synchronously,
because the kit's scan flip-flops have no reset pin. ``test_mode`` bypasses the
synchronizers.

The network and register ports gate their ready and valid outputs with the
synchronized reset, so they fall at the assertion. The partitions take the
core reset through one register stage after the synchronizer and gate
``req_ready`` and ``rsp_valid`` with that register. The requester ports
therefore close at the first ``clk_core`` edge after the assertion, the edge
at which the partition logic enters reset. No port accepts a transfer while
the logic behind it is in reset. A request transferred at that first edge was
taken before the reset and is lost with the other requests in flight.

The domains meet in a four-phase flush handshake through two-stage
synchronizers. The core side raises a flush request and stops writing the
outbound FIFO and reading the inbound FIFO. The network side stops reading and
writing its ends, clears its pointers for three cycles and acknowledges. The
core side then clears its pointers for three cycles and drops the request,
and the network side drops the acknowledgement and resumes. Neither side
clears a pointer while the other side can still use it.

Core reset alone
----------------

``rst_core_n`` resets the partitions, the core-side logic of the top and the
event counters. The core side raises the flush request from the reset, and the
FIFO pointers of both sides are cleared by the handshake. The network port is
not reset.

========================  ====================================================
port                      during the core reset and after it
========================  ====================================================
``req*_ready``            low from the first ``clk_core`` edge after the
                          assertion until the partition leaves reset
``rsp*_valid``            low over the same interval
``ni_lst_valid``          finishes a list already started with padding flits,
                          then low until the owed count is zero
``ni_val_ready``          high, so that value flits still owed are taken and
                          dropped
AXI4-Lite                 transfers continue, and the counters and STATUS
                          read 0
========================  ====================================================

On the flush request the network port first completes a list it has started
on ``ni_lst_*`` with padding flits, and then takes part in the handshake. It
keeps an owed count (list flits sent minus value flits taken), drops all
value flits while the count is non-zero, and sends no new list before the count
is zero. STATUS bit 2 shows this state (*Despina-RGE Interface*, section
Registers).

Requests in flight are lost. All accepted requests without a response are
discarded, and the requester must treat the reset as the end of its traffic.
After the release the sequence restarts at 0, and a request in the first cycle
with ``req_ready`` high is accepted.

Network reset alone
-------------------

``rst_ni_n`` resets the network port and the owed count. ``ni_lst_valid`` and
``ni_val_ready`` fall at once.

The network side keeps its FIFO pointers through the reset and raises a flush
request toward the core. Holding them keeps the core from reading a stale
inbound entry against a pointer that has already been reset. The core side, on
the synchronized request:

#. Stops steering and stops writing the outbound FIFO. The list in progress is
   abandoned, and its remaining flits from the partition are discarded.
#. Runs the flush handshake once the network side has left reset, which
   clears both sides' pointers.
#. Waits until all partitions report an empty return path
   (``sts_return_idle``) and the steering stage and value bus are empty.
#. Frees all list IDs.
#. Pulses ``cfg_replay`` to all partitions and resumes. Each partition queues
   the halves that had been sent and are still outstanding as urgent lists.

========================  ====================================================
port                      during the network reset and after it
========================  ====================================================
``ni_lst_valid``          low until the replayed lists reach the port
``ni_val_ready``          low until the network side has finished the
                          handshake
``req*_ready``            follows the window and the buckets, and requests
                          are accepted throughout
``rsp*_valid``            responses continue for values already returned
AXI4-Lite                 unaffected, and STATUS bit 3 of revision 2 keeps
                          its value, because no counter is cleared
========================  ====================================================

Requests in flight complete in order with correct values. Flits of the old
shipment that had already arrived set the received mask, so the replayed copies
of those flits are dropped as duplicates, and the half is released only when
every flit of the replay has arrived.

Register reset alone
--------------------

``rst_axi_n`` aborts the AXI4-Lite transfer in progress and returns all
registers to their reset values. ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid`` and ``axi_rvalid`` fall at the assertion. The event counters
are held at 0 until two ``clk_core`` cycles after the synchronized release,
and STATUS bit 3 of revision 2 with them.
Traffic continues under the reset values of ``TIMEOUT`` and ``PRESSURE``, and
requests in flight complete in order with correct values. The source engine
number in the list header comes from the static input ``ni_engine_id`` and is
not affected by any reset.


Budgets
=======

Throughput
----------

Each network link carries one flit per network cycle, four indices a flit, so
at most 4 x 0.909 = 3.64 indices per core cycle. The target of 3.2 indices a
core cycle in aggregate therefore needs 88% link occupancy and full lists. Each
partition must sustain 0.8 indices a cycle. On uniformly spread destinations a
bucket receives 0.8 / 32 = 0.025 indices a cycle, so a half of 16 entries
fills in 640 cycles on average, with a standard deviation of about
sqrt(16) / 0.025 = 160 cycles.

The window holds 1,024 / 0.8 = 1,280 cycles of requests. The oldest slot waits
for its half to fill and for one round trip. With the slowest of the 32 open
halves about two standard deviations late (960 cycles) and a round trip of 170
cycles, the oldest slot returns after about 1,130 cycles, inside the window.
Window pressure handles the rarer later halves.

The arbiter moves one list flit per core cycle into the outbound FIFO, which
is 10% above the link rate, and a granted list leaves without gaps. The value
bus carries one flit per core cycle for all four partitions, against 0.8 value
flits a cycle at the target rate.

Revision 2 changes the queue of timeout halves alone, and at the target rate
such halves are rare. A half whose first entry has waited 2,048 cycles has
received fewer than 15 further entries where 51 are expected, which has a
probability below 10^-9 at 0.025 indices a cycle, and window pressure closes
the head's half about 1,080 cycles after the head is accepted in any case.
Full lists therefore carry the load in both revisions, the urgent queue
holds the pressure halves that it held in revision 1, and the bench figure of
3.60 indices a cycle, measured on revision 1, is expected to hold for
revision 2, whose benches measure it again.

Macro ports
-----------

Each macro has one port, or one write and one read port for the two-clock
macros. The loads at the target rate, per partition, are:

======================  =======================================  ============
macros                  accesses                                 per cycle,
                                                                 each macro
======================  =======================================  ============
bucket macros           0.2 word writes and 0.2 shipper reads    0.4
tag macros              0.2 tag word writes and 0.2 reads        0.4
value banks             0.2 writes and 0.2 drain reads           0.4
list table (top)        0.8 reads, writes for short lists only   0.8
======================  =======================================  ============

At the target rate lists are full, and a full list writes the table only when
its entry does not already hold 16, so table writes are rare. Each list of
fewer than 16 entries writes the table, and steering reads wait behind the
writes. Inbound flits then back up in the FIFO, which slows only traffic whose
lists are short, and such traffic is below the target rate anyway.

Latency
-------

The bound is 8 core cycles from a value flit on the partition's ``val_*`` pins
to its value on ``rsp_data``, for a flit that carries the head of the order,
meets an idle return path (no earlier flit still in the value queue or the
four flit stages), finds no other write queued for its bank and the response
register free. On such a path the head value is on ``rsp_data`` 5 cycles after
its flit is on the pins (stage 6 in Partition pipelines). Tag writes do not
change this figure, because a tag read never waits for the tag write buffers
and the binner holds the pair writes that would overfill them (see Binning).
The RTL asserts the bound (``a_head_latency``) and that such a flit reaches
the scatter stage three cycles after the pins (``a_tag_read_on_time``). The
bound starts when the flit is at the partition's pins, after its list has
shipped, and revision 2 changes neither the return path nor the reorder, so
the order of the ship queues does not enter it, and the figures measured on
revision 1 apply to revision 2.

Earlier flits delay the head value. The value queue has four entries and the
top holds four credits, so at most three flits can be ahead of the head's
flit. A flit whose four lanes share one bank holds the scatter register for
four cycles, because that bank's write queue takes one write a cycle. Behind
three such flits the head value takes 14 cycles, and behind three flits whose
lanes are spread over the four banks it takes 6. The head's own lane does not
wait in a bank write queue. It is lane 0 of its flit, since any lane before it
would hold an earlier sequence number that is still unanswered, and a write
queue holds at most one entry while no drain read is due. The response
register is free, because every earlier response has left. Runs of tag writes
add nothing to these figures.

The testbenches measure the latency at the partition's ports from the cycle
the flit is taken at ``val_*`` to the cycle its value is on ``rsp_data`` with
``rsp_valid``. They print the longest time of a head value on an idle return
path as ``partition_head_latency_cycles`` and behind earlier flits as
``partition_head_latency_queued_cycles``. A run in which no head value meets
an idle return path fails. The partition bench's ``queued_head`` run (``make
partition-bench``) drives the cases below. Each run passes the head's tag
read, and its start is swept against the head's flit. A run of 32 pair writes
comes from a second index to each of the 32 buckets and keeps tag macro 0 busy
while the head's tag read is due. A run of timeout closes comes from one-entry
halves, with indices to the same buckets opening their other halves, and a
run of barrier closes from a barrier whose sweep closes 32 one-entry halves.
These two are seen at ``evt_timeout`` and at the bucket macros' padded word
writes, on both sides of the head's tag read. The run fails above 14 cycles
behind earlier flits and above 8 on an idle return path.

=================================================  ==================================================  ======
case                                               printed as                                          cycles
=================================================  ==================================================  ======
three flits ahead, lanes spread over four banks    ``partition_head_latency_queued_spread_cycles``     6
three flits ahead, four lanes in one other bank    ``partition_head_latency_queued_one_bank_cycles``   14
three flits ahead, four lanes in the head's bank   ``partition_head_latency_queued_head_bank_cycles``  14
three flits ahead and a run of 32 pair writes      ``partition_head_latency_queued_run_cycles``        14
idle return path, a run of 32 pair writes          ``partition_head_latency_idle_run_cycles``          5
idle return path, a run of timeout closes          ``partition_head_latency_timeout_run_cycles``       5
idle return path, a barrier's run of closes        ``partition_head_latency_barrier_run_cycles``       5
=================================================  ==================================================  ======

The top bench's ``tag_run`` test drives a run of 32 pair writes from the
requester port while the network returns three flits of another list and then
the head's flit, with the return's start swept over nine indices of the
run. It holds the head value to one network cycle and 12 core cycles from
``ni_val_*`` to ``rsp_data`` (13.1 core cycles at 1.1 GHz), which is the
latency run's bound without its allowances for earlier flits, and prints the
longest time as ``head_latency_tag_run_cycles``.

``make partition-bench-rev2`` and ``make partition-bench-sim`` give the same
figures. The SRAM stages assume the kit's macro clock-to-output of 218 ps and
setup of 50 ps, which come from a typical-only model, derated by 10%. These
timing figures are estimates.

Size
----

==============================  =========  ==============================
item                            estimate   basis
==============================  =========  ==============================
partition cells                 25,000     first synthesis to confirm
partition flip-flops            6,000      pair registers 1,024, scoreboard
                                           1,024, value input and pipeline
                                           1,000, list buffer 512, pair tag
                                           registers of both halves and write
                                           buffers 896,
                                           state and control the rest
top cells                       11,000     first synthesis to confirm
block cells                     111,000    4 x 25,000 + 11,000
macros                          41         4 x 8 + 9
==============================  =========  ==============================

Placement adds clock tree, hold, repair and port buffers, the scan-enable tree
and tie cells to the synthesized cells, and the clock-tree stage adds the
spare cells (see Spare cells). The planned placed counts below are taken from
the routed layouts of both levels with spares and the hold repair of run r18
(the counts by class in runs r08, r16, r17 and r18), and leave out fill,
decap, taps and macros.

==============================  =========  ==============================
item                            placed     synthesized
==============================  =========  ==============================
partition cells, function       29,350     24,967
partition spare cells           352        --
top cells, function             21,750     15,059
top spare cells                 754        --
block cells                     141,400    114,900
==============================  =========  ==============================

Hold buffers are the largest added class after the repair buffers of
placement: 1,243 in a partition and 852 at the top (r18). Most of the
partition's serve its input ports, whose budget counts from the registers'
mean clock arrival with no hold delay outside, so that the derates on the
whole clock insertion stand as skew; the rest serve the SRAM inputs, which
need 50 ps of hold at every corner, and shift paths between clock leaves. To
keep them few, the scan chains are walked leaf by leaf once the tree is built,
each SRAM's clock comes 5% of the registers' mean arrival early, and the hold
repair uses delay cells first and adds nothing to endpoints that meet the
margin. The kit-update ECO adds hold buffers on top of these counts (see
Kit-update ECO).

The bucket count moves the size most. It is planned at 32. The bucket and tag
macros hold 2 x NUM_BUCKETS x 8 words, so the kit's 256-word macros bound the
count to between 16 and 32. A first synthesis above the estimate at 32 moves
it down, and one below it leaves the count at 32 and corrects the estimate.

Timing at the partition boundary
--------------------------------

The period is 0.909 ns with 27 ps of setup uncertainty.

==========================  ==================================================
ports                       budget outside the partition
==========================  ==================================================
``req_*``, ``rsp_*``        0.36 ns of the top's port budget plus the top's
                            wire and port buffer, taken as 0.06 ns until
                            measured, so 0.42 ns, leaving 0.46 ns from pin to
                            register inside
``lst_*``, ``val_*``,       0.55 ns for the top's register, repeaters and the
``rel_*``, ``cfg_*``,       wire along the strip, leaving 0.33 ns from pin to
``evt_*``, ``sts_*``        register inside
==========================  ==================================================

The far partition's north pins are 447 to 538 um of M6 or M7 from the top
region in the layout of release 1.0. With a repeater in each channel the wire
and repeaters were estimated at about 0.39 ns for 400 um, which with the top
register's clock-to-output stays inside the 0.55 ns. The routed top meets its
port budgets with the slack given in run r11.

Clock tree
----------

``clk_core`` reaches all registers and macros at both levels with an insertion
delay of at most 595 ps and a skew of at most 100 ps. The budget is split
between the levels:

=======================================================  ===========
segment                                                  limit
=======================================================  ===========
trunk from ``clk_core`` to each partition's ``clk`` pin  200 ps
inside a partition, insertion                            350 ps
inside a partition, skew                                 50 ps
spread of the four partition ``clk`` pins                20 ps
top's own registers against the partitions' mean         30 ps
=======================================================  ===========

Insertion adds up to 200 + 350 = 550 ps, 45 ps inside the limit. The worst
skew between two registers is 50 + 20 + 30 = 100 ps.

IR drop
-------

Static IR drop is limited to 2.5% per rail. The drops of the two levels add,
so 0.5% is given to a partition and 2.0% to the top. The macros are taken at
2.5 mW per 256x64, 1.5 mW per 256x32 and 1.2 mW per two-clock macro, so 18 mW
per partition and 11.1 mW at the top, 83.1 mW in all. These powers are
estimates. The sources of the analysis are the bump pads described under
Floorplan.

SLVT cells
----------

SLVT is limited to 25% of the cells at each level. Flip-flops and clock
buffers are LVT.


1.2 GHz speed grade
-------------------

The 1.2 GHz grade is revision 2's function synthesized and laid out anew on
the kit-update ECO's derived kit, in the outline, pins, pin order and layers
of the 1.1 GHz grade, so that a die takes either grade. Its RTL and reset
values are revision 2's. ``clk_core`` runs at 1.2 GHz (0.833 ns) at SS, with
hold also at FF, ``clk_axi`` at 600 MHz divided by two from it, and
``clk_ni`` at 1.0 GHz as before. Scan shift stays at 200 MHz. Uncertainty,
OCV and the I/O delays in ns are those of the 1.1 GHz grade, and the bound
for the clock-domain crossings is the shorter period, 0.833 ns. SLVT is
used by slack within the 25% limit. Every figure in this section is an
estimate until the grade's release run measures it.

The figures that depend on the clock ratio or on time in ns are:

==========================================  ==================  ==================
figure                                      1.1 GHz             1.2 GHz
==========================================  ==================  ==================
link ceiling, indices per core cycle        4 x 0.909 = 3.64    4 x 0.833 = 3.33
link occupancy at 3.2 indices a cycle       88%                 96%
workload ceiling (4 of 256 network cycles   3.58                4 x 0.833 x 252 /
held back), indices per core cycle                              256 = 3.28
arbiter rate against the link               1.10                1.20
half fill time at 0.8 indices a cycle       640 cycles, 582 ns  640 cycles, 533 ns
round trip of the head's list               168 cycles          210 cycles
window (1,024 slots) in cycles of requests  1,280               1,280
oldest slot's return (960 + round trip)     1,130 cycles        1,170 cycles
``PRESSURE`` written by software            160 (reset value)   192
``TIMEOUT`` written by software             2,048 (reset)       2,048 (reset)
stall of row C32 on one bucket              833 cycles          875 cycles
stall of row C32 on a full window           335 cycles          378 cycles
wait of a full list, revision 2 bound       15,500 cycles       16,900 cycles
``clk_axi`` period                          1.818 ns            1.666 ns
==========================================  ==================  ==================

The target of 3.2 indices a core cycle needs 96% of the link and 97.6% of
the workload's ceiling, so the throughput margin is thin at 1.2 GHz.

The arbiter still moves one flit a core cycle, now 20% above the link rate.
The outbound FIFO therefore fills by up to 4 - 4 / 1.2 = 0.7 flits for each
list of four flits, and the arbiter grants only when the FIFO has room for
the whole list, as at 1.1 GHz. The inbound FIFO is written at most once a
network cycle and read once a core cycle, 1.2 times faster, so it backs up
only behind list table writes for short lists.

Round trip. Network time is in ns, so the network service of 100 network
cycles takes 120 core cycles, the four flits at each network port about 6,
and the synchronizer steps 6 and 5. The grant wait grows with occupancy:
the queueing factor rho / (1 - rho) is 7.3 at 88% and 24 at 96%, so the 12
cycles at 1.1 GHz become about 40. The round trip is then 10 + 40 + 6 + 6 +
6 + 120 + 6 + 5 + 3 + 8 = 210 core cycles, against 168.

Pressure threshold. At 0.8 indices a cycle a round trip of 210 cycles takes
168 slots. Keeping the 30 cycles of margin of the 1.1 GHz grade, the
threshold must cover 240 cycles, so ``PRESSURE`` = 0.8 x 240 = 192. The
register resets to 160, so software writes 192 for this grade. Pressure then
starts (1,024 - 192) / 0.8 = 1,040 cycles after the head is accepted.

Timeout. ``TIMEOUT`` counts core cycles, so its reset value of 2,048 gives
1.71 us, still about three fill times of a half, and still well above the
1,040 cycles at which pressure closes the head's half at the target rate.
Software leaves the reset value.

Row C32 at 1.2 GHz. The 31 timeout lists ahead of the head's half carry
31 x 16 = 496 flits, which take 496 ns, 595 core cycles, or 19.2 cycles a
list. The steering still reads at least three value flits in four core
cycles while these lists are granted, so it sets the pace, and the k-th list
of the pass is released at most 210 + 128 + 17.3k cycles after the pass
starts. The free slots fall below 192 no sooner than
17m - 13 - 192 = 17m - 205 cycles after the pass, so the head's list is
released at most 355 + 17.3m - (17m - 205) = 560 + 0.3m cycles after
pressure starts, 570 cycles for m = 31 (and 355 + 17.3m <= 563 for m <= 12,
where pressure is already active at the pass). The 192 free slots last at
least 192 cycles, so the full window can hold ``req_ready`` low for up to
570 - 192 = 378 cycles. The partition's last list of the pass is released at
most 210 + 683 = 893 cycles after the pass starts, so a bucket whose other
half fills first can hold ``req_ready`` low for up to 893 - 18 = 875 cycles.
The case needs a requester below (1,024 - 192) / 2,048 = 0.41 indices a
cycle, then a burst.

Full-list wait. The 14,112 flits of the revision-2 bound take 14.1 us at one
flit a network cycle, about 16,900 cycles at 1.2 GHz.

Port budgets at 0.833 ns, with 27 ps of setup uncertainty:

==========================  ===============  ===============================
ports                       outside          inside, pin to register
==========================  ===============  ===============================
``req_*``, ``rsp_*``        0.42 ns          0.386 ns (0.46 ns at 1.1 GHz)
``lst_*``, ``val_*``,       0.48 ns          0.326 ns (0.33 ns at 1.1 GHz)
``rel_*``, ``cfg_*``,
``evt_*``, ``sts_*``
==========================  ===============  ===============================

The requester ports keep 0.42 ns outside because the top's port budget of
0.36 ns is in ns and does not scale, and 0.06 ns of top wire and buffer is
added to it. The top-facing buses take 0.48 ns in place of 0.55 ns, because
0.55 ns would leave 0.256 ns inside, less than the ``val_valid`` path of run
r10. The return bus must then cross the strip to the far partition, 447 to
538 um, in 0.48 ns with the top register's clock-to-output, where 400 um took
about 0.39 ns at 1.1 GHz. It needs repeaters in each channel on M6 and M7 and
may need SLVT repeaters.

SRAM stages. The macros' clock-to-output of 218 ps and setup of 50 ps come
from a typical-only model and are derated by 10%, to 240 ps and 55 ps. Of
0.806 ns after uncertainty, a read stage leaves 0.566 ns to the next
register and a write stage 0.751 ns for the logic in front of the macro.
These are estimates. The head latency stays 6 cycles in the RTL against the
8-cycle bound, which is counted in core cycles and is therefore 0.83 ns
shorter in time.


Floorplan
=========

The die is a strip of 624.618 x 155 um (96,816 um2), with an aspect ratio of
4:1. The compute cluster abuts the south edge and the memory-controller row the
north edge. The partitions stand in a row with channels between them, and the
top's logic and macros sit at the east end. The floorplan stage derives both
outlines from the synthesized netlists, the partition's first and then the
top's. The figures in this section are those of the netlists and routed
layouts of release 1.0 (runs r10 and r11). Sign-off holds a partition to at
most 19,500 um2 and the block to at most 97,000 um2.

==========  ===================  ==============================================
region      x (um)               contents
==========  ===================  ==============================================
u_part0     1.968 to 134.052     partition, R0
channel     134.052 to 146.052   top repeaters, clock branch to u_part0 and
                                 u_part1, power grid
u_part1     146.052 to 278.136   partition, MY
channel     278.136 to 290.112   clock trunk from ``clk_core``, top repeaters,
                                 power grid
u_part2     290.112 to 422.196   partition, R0
channel     422.196 to 434.196   top repeaters, clock branch to u_part2 and
                                 u_part3, power grid
u_part3     434.196 to 566.280   partition, MY
top region  566.280 to 624.618   FIFO macros, list table, arbiter, steering,
                                 network port, registers
==========  ===================  ==============================================

The width adds up to 1.968 + 4 x 132.084 + 12 + 11.976 + 12 + 58.338 =
624.618 um. The partitions are set out from x = 2 um with 12 um channels, and
each origin is moved west by less than one M5 track (0.048 um) where needed, so
that the partition pins lie on the top's tracks. The row therefore starts at
1.968 um, and the middle channel is 11.976 um wide.

The partitions stand from y = 6 um to 153 um, and 2 um are left above them, so
the die is 6 + 147 + 2 = 155 um high. The band below the partitions holds the
top's port buffers for the requester ports.

Partition outline
-----------------

A partition is 132.084 x 147 um, 19,416 um2. The floorplan takes the cell area
of the synthesized netlist, with each flip-flop counted as the scan flip-flop
that replaces it after the floorplan. It adds 6% for taps, ties and placement
repair, adds the macros and divides by the 53% utilization target to get the
core area. The core height is fixed by the strip, and the width is rounded up
to whole sites of 0.054 um. The margins are 1.08 um, except 0.92 um at the
north edge.

==============================================  ============================
item                                            value
==============================================  ============================
8,452 flip-flops, as scan flip-flops            3,081 um2
16,515 other cells                              1,698 um2
scan cell area                                  4,779 um2
with 6% for taps, ties and repair               5,066 um2
macros, 6 x 702.24 + 2 x 351.12                 4,916 um2
cells and macros                                9,982 um2
core area at 53%                                18,834 um2
core height, 147 - 1.08 - 0.92                  145.00 um
core width, 18,834 / 145 rounded up to sites    129.924 um (2,406 sites)
outline, 129.924 + 2 x 1.08 by 147              132.084 x 147 um
==============================================  ============================

The macros are fakeram_256x64 (16.72 x 42 um) and fakeram7_256x32
(8.36 x 42 um). Nearly every flip-flop becomes an SDFHx1 of 0.3645 um2, and
the other cells take 0.103 um2 on average. The height of 147 um keeps the strip
at 4:1 with four partitions of this area.

At the end of placement the cells, taps and macros fill 53.0% of the core
(9,975 um2). The clock tree, hold buffers and repair raise this to 55.7% in the
routed layout (run r10). The outline is frozen at this size, so that a change
of the RTL keeps the block's outline and pins, and the RTL of release 1.6
fills the routed core to 55.5% (run r24).

Macros inside a partition
-------------------------

The kit macros have all their signal pins on their west edge, on M4. Each macro
keeps R0 or MY, so that its horizontal M4 supply pins cross the partition's
vertical M5 straps. The macros stand in four columns of two. Each column is
2 x 42 um tall with a 0.096 um gap between its macros, 84.1 um in all, and is
centred in the core height of 145 um, which leaves 30.45 um of rows above and
below it.

==================  =====  ==============  ===================================
column              side   orientation     pins face
==================  =====  ==============  ===================================
tag macros          west   MY              the pin channel of the west group
bucket macros       west   MY              the logic in the middle
banks 2 and 3       east   R0              the pin channel of the east group
banks 0 and 1       east   R0              the logic in the middle
==================  =====  ==============  ===================================

The columns are listed from the core edge inwards. The two columns of a group
are 10 um apart, with a 2 um halo on each side and a 6 um pin channel of rows,
which gives the required 5 um of rows in front of a pin edge for hold buffers.
The tag macros stand outermost because they have fewer pins to bring out
through the channel. The west group is 8.36 + 10 + 16.72 = 35.08 um wide and
the east group 16.72 + 10 + 16.72 = 43.44 um. With the 2 um halo of each group
this leaves 47.4 um of full-height rows between the groups for the binner,
shipper, return and reorder logic. The banks sit on the east side near the
scatter and drain logic.

Top region
----------

The top region is sized in the same way as the partition, at 55% utilization
over the top's core height of 155 - 2 x 1.08 = 152.84 um. The top's netlist
has 2,438 um2 of cells counted as scan cells (3,904 flip-flops and 11,155 other
cells). With the 6% allowance and the nine macros (2,224 um2) this gives
4,808 um2, which needs 57.2 um of width east of the partitions. The die width
is rounded up to whole sites, and the top region as built is 58.338 um wide,
57.258 um of it inside the core margin.

The nine macros stand in two columns from the east edge of the core inwards,
all in R0, so that their pin edges face west toward the logic or the pin
channel between the columns.

============  ========================================================  ========
column        macros, north to south                                    height
============  ========================================================  ========
east edge     inbound FIFO, ``u_fifo_ram3`` to ``u_fifo_ram7``          142.0 um
inner         outbound FIFO, ``u_fifo_ram0`` to ``u_fifo_ram2``, then   127.6 um
              ``u_list_table``
============  ========================================================  ========

The register files are 8.36 x 28 um and the list table 8.36 x 42 um. The
macros of a column stand 0.5 um apart, and each is moved down onto the M4
track pitch, so the inbound column takes 142.0 um of the 152.84 um core height.
The two columns, the 10 um between them and the 2 um halo in front of the
inner column take 28.8 um of the width. With the 2 um halo along u_part3 this
leaves rows 26.46 um wide for the arbiter, the steering stage, the network
port, the registers and the reset control. Global placement may fill only 5% of
the channels and of the band below the partitions, which are kept for
repeaters and port buffers.

Pins
----

The requester pins (``req_*``, ``rsp_*``) and ``rst_n`` are on the south edge
of each partition, 135 pins on M5. The top-facing buses (``lst_*``, ``val_*``,
``rel_*``, ``cfg_*``, ``evt_*``, ``sts_*``) and the test pins are on the north
edge, where the top's buses pass overhead. The scan input and output of each
chain lie over that chain's quarter of the core width. The north edge carries
480 pins on M5, 470 of the buses and 10 of test. They are placed at least two
tracks (0.096 um) apart and 0.24 um (five tracks) apart on average, between
x = 2.0 and 117.7 um of the 132.084 um edge. The ``clk`` pin is on the east
edge on M4, between 2 and 12 um above the bottom edge (at 11.9 um), toward the
channel of its clock branch.

At the top, each requester port is on the south edge beside its partition, 134
pins on M5 each. The network ports, the AXI4-Lite ports, ``clk_ni``,
``clk_axi``, the resets, ``ni_engine_id`` and the test ports are on the east
edge on M4, 578 pins along its 155 um. The edge is set out in bands of its
height. ``ni_val_*`` takes the band from 2% to 50%, next to the inbound FIFO,
the register, clock, reset, engine ID and test pins the band from 50% to 66%,
and ``ni_lst_*`` the band from 66% to 98%. ``clk_core`` is on the south edge at
the middle of the partition row (x = 284.124 um), in the clock trunk channel.

Mirroring ``u_part1`` and ``u_part3`` puts the ``clk`` pins of ``u_part0`` and
``u_part1`` in one channel and those of ``u_part2`` and ``u_part3`` in another.
The trunk from ``clk_core`` then runs 144 um to the middle of each of the two
branch channels, and the tree is symmetric.

Routing layers
--------------

Partitions route on M1 to M5. The top routes on M1 to M7 and carries its buses
over the partitions on M6 and M7, with repeaters only in the channels and the
top region. M8 and M9 carry power only. The value bus is one 256-bit bus with
its 21 steering bits, and each partition has its own valid and credit. Over the
partition next to the top region the buses need 968 horizontal wires in the
top's netlist:

==================================================  =====
bus                                                 wires
==================================================  =====
value data and steering, common to the partitions   277
value valid and credit, two per partition           8
list buses with their grants and credits            580
releases                                            36
events                                              32
status                                              8
configuration, common to the partitions             27
==================================================  =====

At the M6 pitch of 0.064 um they take 62 um of tracks, 42% of the partition's
147 um height. Each bus bit keeps one height along the strip, and its repeaters
stand at that height in every channel. The heights fill 60% of the M6 tracks in
a band under the north edge, and the bits that reach farthest west lie nearest
the pins. In the routed layout the band holds 825 heights in 88.0 um, and 828
M6 wires cross the middle of ``u_part3``, 816 of them above y = 60 um.

Power grid
----------

A partition has M1 and M2 rails in its rows and M5 straps, which are its
supply pins and cross the M4 supply pins of its macros. The straps are 0.12 um
wide, in VDD and VSS pairs at a pitch of 2.976 um, 44 straps of each rail.
Tap cells stand 25 um apart in a checkerboard, every 50 um along a row and
offset by 25 um in the next row, and every row ends in a tap cell at both ends.

The top has rails and M5 straps in its own rows, at half the partition's strap
pitch (1.488 um), because repeaters crowd the 7.9 um rows of the channels. Over
the whole die it has a mesh on M8 and M9 of 1.0 um straps at a 4.0 um pitch
(155 M9 and 38 M8 straps of each rail), joined to its own M5 straps and to the
partitions' M5 straps by via stacks through M6 and M7. The via stacks use a cut
pitch of 0.078 um from M5 to M8, and the M8 to M9 vias 0.114 um, to meet the
via spacing rules. A stack over a partition has two rows of cuts, because a
full stack under a 1 um M8 strap closes about fifteen M6 tracks that the
partition buses need. A stack in the top's own rows has four rows, for the
current of the FIFO register files at the east edge.

The sources of the IR-drop analysis are the bump pads. Each rail has 39 pads of
16 um on a 50 um grid over the die, 13 columns of three. The two rails share
the columns (x = 12.5 um plus multiples of 50 um) and are offset by half a
pitch in y, so that both rails have a column of pads over the FIFO register
files at the east edge. Every M9 strap of a rail under one of its pads is a
source point, at the pad's middle and at both its ends, which gives 468 source
points a rail. The drop is analysed at the TT supply of 0.70 V, where the
limits are 14.0 mV at the top and 3.5 mV inside a partition. The first
estimate of the drop takes the macro powers of the IR-drop budget alone, because the logic has no power
figures before the workload's activity is known.

Spare cells
-----------

Both levels carry spare cells in the base layers, so that a functional fix
after tape-out can be made in the metal layers alone. The spares stand in
groups. A group holds the gates below and, where registers are near, four
flip-flops on one clock. Every input of the group, the D, SI and SE pins of the
flip-flops included, is tied to the group's own tie-low cell, and every output
is left open. No pin needs a tie-high.

=========================  =====  ================================================
master                     count  note
=========================  =====  ================================================
``TIELOx1_ASAP7_75t_L``    1      drives every input of the group
``INVx2_ASAP7_75t_L``      2
``BUFx2_ASAP7_75t_L``      2
``NAND2x1_ASAP7_75t_L``    2
``NOR2x1_ASAP7_75t_L``     2
``AND2x2_ASAP7_75t_L``     1      smallest AND2 of the kit
``OR2x2_ASAP7_75t_L``      1      smallest OR2 of the kit
``AO22x1_ASAP7_75t_L``     2      the second is the 2:1 select, with an inverter on
                                  its select, because the kit has no mux cell
``OA22x2_ASAP7_75t_L``     1      the kit has no OA22x1
``AOI22x1_ASAP7_75t_L``    1
``OAI22x1_ASAP7_75t_L``    1
``XOR2x1_ASAP7_75t_L``     1
``XNOR2x1_ASAP7_75t_L``    1
``SDFHx1_ASAP7_75t_L``     4      the design's scan flip-flop, in no scan chain
=========================  =====  ================================================

The mix covers the changes that a block like this one needs after tape-out: an
inverted or buffered signal, a missing term in an enable or a select (NAND,
NOR, AND, OR and the two-level AND-OR and OR-AND gates of four inputs), a
parity or compare bit (XOR, XNOR), a 2:1 select, and a register added to a
pipeline or a state machine. The gates are LVT, as the flip-flops and clock
buffers are. The inverters and buffers are x2, so that one can drive a new
net across a quarter of the partition, and the logic gates take the
smallest drive of the kit that the flow's repair may use. The xp drives are
barred from the flow's repair, and none of the spares is on the kit update's
ban list (AOI and OAI cells of five or more inputs, the weakest SLVT buffers
and inverters; see Kit-update ECO), so the kit-update ECO never replaces one
and the same spares serve both configurations.

Groups are placed on a grid of columns and rows over each area. A grid point
that falls on a macro or its halo moves to the nearest point where the whole
group clears it, so at the partition the middle rows of the outer columns
stand in the pin channels.

=============================  ======  ====================================
area                           groups  grid
=============================  ======  ====================================
partition core                 16      4 x 4, pitch 32.5 x 36.2 um
top region                     18      3 x 6, pitch 19.1 x 25.5 um
each channel at the top        3       one column
band below the partitions      8       one row, pitch 70.7 um
=============================  ======  ====================================

The flip-flops of a group take the clock of most of the registers that lie
nearer to that group than to any other. A group with no register nearer to it
has no flip-flops, and each clock has flip-flops in at least two groups. The
flip-flops join the ungated clock net before the tree is built, so the tree
builder balances them with the other registers.

A change of about 30 gates and 8 flip-flops must find its spares inside any
quarter of a partition's core, and inside the top region, so the spares must
meet these rules at every level:

* Each quarter of the partition core holds at least 30 spare gates and
  8 spare flip-flops.
* The top region holds at least 30 spare gates in each quarter and 8 spare
  flip-flops on each of ``clk_core``, ``clk_ni`` and ``clk_axi``.
* No functional cell lies more than 40 um (x plus y, between cell centres)
  from a group, and no register more than 40 um from a group with
  flip-flops on its own clock.

Each tie cell drives every input of its group, 40 pins, or 52 where the
group has flip-flops, over wires of at most 4 um. The flip-flops' D, SI and SE
pins are tied low, and their QN outputs are open. The kit's scan flip-flop has
no reset pin: a spare flip-flop taken into use gets its reset through a gate
on D, as every register of the design takes its synchronous reset. It stays
off the scan chains unless the change also restitches them. To join a chain,
its SI and SE are taken off the tie cell and connected to the QN of the
nearest chain flip-flop on the same clock and to that chain's scan enable,
and the pin that QN drove is moved to the spare's QN, all in metal. The chain
then grows by one flip-flop, and the scan shift check traces it as any other.

A spare flip-flop hangs on an ungated leaf of its clock's tree from the
start. A later change then adds no clock sink and keeps the tree that was
signed off. A tied clock is no option, because every check of unclocked
registers would fail on it. The clock tree therefore carries 64 more sinks
in a partition (0.8% of its 8,452 registers) and 112 to 124 more at the top, as
the top's placement gives registers near a few groups more or less (112 in
r17, 124 in r18). In run r16 the partition's clock power
at TT rose by 0.30 mW (3.66 to 3.96 mW) while its skew at SS fell from 33.4
to 30.5 ps, the tree being built anew with the added sinks; at the top, the
clock power of the top's own tree fell by 0.08 mW and its skew rose from
23.6 to 31.3 ps, and the skew over every sink of the block fell from 44.1 to
40.5 ps (runs r15 and r16).

At the top the flip-flops are planned by clock. A fix in the network port
needs a ``clk_ni`` flip-flop and one in the registers a ``clk_axi``
flip-flop, and the scan chains never mix clocks, so each group's flip-flops
stand on the clock of the registers nearest to it.

The spares take 1.2% of a partition's placed cells (352 of 29,717) and about
1% of its cell area, and 3.3% of the top's placed cells (754 of 22,512) and
about 2.8% of its cell area, because the top's groups must also cover the
channels and the band. The die and the partition outline are unchanged, and
the routed utilization of a partition rises by about 0.3 points (runs r16 to
r18 give the figures of the built layouts).

The clock-tree stage creates the spares, after placement and before the tree,
and lists them in ``spares.txt`` beside its database, one line a cell::

    instance master kind group clock x_um y_um

``kind`` is ``gate``, ``flop`` or ``tie``. ``clock`` is the clock port of a
flip-flop and ``-`` otherwise, and the coordinates are the cell's origin in um.
Instances are named ``spare_gNN_KIND_I`` and the tie cell ``spare_gNN_tielo``.
The spares are locked after legalization. Every later stage holds them with
dont_touch, so that no repair uses, resizes, moves or removes them, and stops
if one is missing, resized or moved. The final stage copies the list into
``final/``, and so does the kit-update ECO. The placed netlist that the
equivalence check compares has no spares.

Revision 2 is made with these spares on the kit-update ECO's layouts of both
levels. No cell is added, removed, moved or resized. Spare gates are joined
to the logic by new wires on M1 to M3 in the partition and on M1 to M4 at the
top, and the wires that they replace are cut.
In the partition the gates set the urgent flag of the ship queue for a
timeout close. At the top the patch changes the ID value, and spare gates
form the OR of the five error event registers and the set and clear of STATUS
bit 3. The bit is held in the register of the status word that revision 1 kept at 0 (``u_reset_ctrl.status[3]``), which
already exists in the layouts as a scan flip-flop on an ungated ``clk_core``
leaf in a top chain. There its D input is tied low and it has no reset term,
so the gates that drive D take the counters' clear, which is asserted
throughout the synchronized core reset, and the bit is reset through it. No
spare flip-flop is used, so the clock tree and the scan chains keep their
sinks and order. The sign-off configurations of revision 2 hold the base
layers, the clock tree, the pins, the outline and every layer that the patch
does not change (M4 to M9 and V3 to V9 in the partition, M5 to M9 and V4 to V9
at the top) to the kit-update ECO's layouts, and check the patched
netlists for equivalence with the netlists synthesized from the revision-2
RTL.


Clocking
========

=============  =========  ======================  ============================
clock          frequency  source                  relation
=============  =========  ======================  ============================
``clk_core``   1.1 GHz    port                    reference
``clk_ni``     1.0 GHz    port                    asynchronous to ``clk_core``
``clk_axi``    550 MHz    port, divided outside   generated from ``clk_core``,
                          from ``clk_core``       divide by 2, rising edges
                                                  aligned
=============  =========  ======================  ============================

The modes are ``func`` and ``shift``. In shift mode all three clocks run at
200 MHz (5 ns). Setup uncertainty is 27 ps on ``clk_core`` and ``clk_axi`` and
30 ps on ``clk_ni``. Hold uncertainty is 8 ps. Hold is checked at the FF corner
as well.

Paths between ``clk_core`` and ``clk_axi`` are timed as synchronous. A
one-cycle ``clk_axi`` pulse lasts two ``clk_core`` cycles, so core logic that
acts on it detects its edge or is idempotent. The AXI4-Lite ports are timed
against ``clk_axi`` at the port.

Crossings between ``clk_core`` and ``clk_ni`` pass only through the two FIFOs
and the reset sequencing synchronizers. In both directions they are bounded by
a maximum delay of 0.909 ns, the shorter of the two periods, measured without
clock latency, and their hold checks are false paths. The bound keeps the bits
of a Gray-coded pointer in order. A bound of one destination period
(1.0 ns) against a source period of 0.909 ns would let a later pointer change
overtake an earlier one.

Wide register groups that load rarely are clocked through ``rge_clock_gate``,
which wraps the kit's ICG cell. Its test enable is ``scan_en``. Such groups are
the pair registers, the list buffer, the value queue entries, the counters and
the configuration copies. A gated group still resets correctly, because reset
forces the enable.


Test
====

The block is full scan with the kit's scan flip-flops. Chains do not mix
clocks, and macros are outside the chains. Flip-flops with an asynchronous
reset, which exist only in the synchronizers, stay out of the chains, and no
chain ends on a synchronizer's first stage. ``test_mode`` bypasses the reset
synchronizers, and ``scan_en`` enables shifting and opens all clock gates.

==========================  ========  ==============  ========================
chains                      count     scan ports      length (estimate)
==========================  ========  ==============  ========================
``clk`` in each partition   4 each    0 to 15         about 1,500
``clk_core`` at the top     2         16, 17          first synthesis
``clk_ni`` at the top       1         18              first synthesis
``clk_axi`` at the top      1         19              first synthesis
==========================  ========  ==============  ========================

Partition k drives top chains 4k to 4k + 3. A load of a 1,500-flop chain at
200 MHz takes 7.5 us. The flip-flops are swapped for scan flip-flops after the
floorplan and stitched by location after the first global placement, both by
scripts on the database. Once the clock tree is built, each chain is walked
again clock gate by clock gate and leaf by leaf, keeping its flip-flops, ports
and end cell, so that few shift paths cross between clock leaves. In the RTL
``scan_out`` is tied low and ``scan_in`` is unread. A scan shift simulation
flushes all chains.


Kit-update ECO
==============

After the first sign-off the foundry's late release bans some cells and raises
wire capacitance. ``make kit-eco`` derives the changed kit from the installed
one into ``build/kit_eco``, and nothing of it is kept in the repository:

* The ban list, found in the Liberty. It holds 90 cells: the AOI and OAI cells
  of five or more input pins (AOI221 in two sizes, AOI222, AOI311, AOI32,
  AOI321, AOI322, AOI33, AOI331, AOI332, AOI333 and the OAI cells of the same
  shapes, 21 types) in the L, R, SL and SRAM flavours, and the weakest SLVT
  buffers and inverters. Buffers and inverters are found by their Liberty
  function (one input, function ``A`` or ``!A``), and the weakest by drive,
  the output's max_capacitance. That gives the four delay buffers
  HB1xp67_ASAP7_75t_SL to HB4xp67_ASAP7_75t_SL and the inverters
  INVxp33_ASAP7_75t_SL and INVxp67_ASAP7_75t_SL, all six at 23.04 fF.
* Liberty of every corner and flavour with the banned cells marked dont_use.
  They stay in the files so that the signed-off databases still link.
* The flow's layer RC and the extraction rules with the capacitance of M2 to
  M5, to ground and coupling, multiplied by 1.12 and the other layers
  unchanged. ``make kit-eco`` compares the derived files with the kit's layer
  by layer and fails on any other ratio.

=====  ========================  ========================
layer  capacitance, kit (fF/um)  capacitance, derived
=====  ========================  ========================
M2     0.1845                    0.2067
M3     0.1540                    0.1724
M4     0.1894                    0.2122
M5     0.1716                    0.1922
=====  ========================  ========================

The ECO is a stage on each signed-off routed database (``make eco``), the
partition first and then the top on the partition's ECO views. It replaces each
banned instance by allowed cells of the same function, legalizes only the
changed cells with macros and pins fixed, repairs on parasitics extracted with
the derived rules until each corner meets the margins of the base flow (12 ps
of hold, the base setup margin, and slew with 10% to spare), routes the
changed nets incrementally, fills and streams the GDS and views. The base
flow, RTL and constraints are unchanged, so ``make`` still rebuilds the
signed-off design. The 25% SLVT limit bounds the drive that can be added, so
the repair sizes and buffers and leaves the threshold alone.

Each ECO sign-off configuration has the same limits as the first sign-off,
uses the derived corners and carries a frozen table that keeps the ports, pin
shapes, pin order, outline and clock tree of the signed-off layout. Two
results are measured by own checks (``make check-banned check-frozen-macros``):

======================================  ==========  ====================
result                                  target      measured
======================================  ==========  ====================
banned instances at every level         0           0 (r12, r13)
partition pins and macro placements     unchanged   unchanged (r12, r13)
======================================  ==========  ====================


Protocol rules from model checking
==================================

The return protocol was model-checked in Murphi before the RTL of the return
path, the reorder and the steering stage was written. Two models cover it,
each at the smallest size at which requests collide:

* model/murphi/protocol.m models the messages: requests, halves, lists,
  delivery by the network in any order, the network reset with its replay, the
  core reset with the owed value flits, and releases. A message that a state
  does not expect is an error.
* model/murphi/return_pipe.m models the partition's return pipeline cycle by
  cycle: the value queue, the tag read with the tag write buffers and their
  priority, the bank write queues, the scoreboard, the head-of-order bypass,
  the drain, both half masks and the release.

Both models check ownership (a list ID or a half is not reused while a flit of
it is due), data (every value lands in a free slot of its half, once), order
(responses in sequence order, a barrier only after all earlier slots) and
deadlock. Deadlock detection stands in for a liveness property. A rule that
ends all further resets can fire from any state, so a half that is never
returned fills the window and leaves a state with nothing to do. The models
are run by ``make model`` with the Rumur model checker, whose C output is
compiled at -O2 with -mcx16.

===============  ====================================  =========  ===========
model            size checked                          states     time
===============  ====================================  =========  ===========
protocol.m       1 partition, 2 buckets of 2 halves,   2,848,914  41 s
                 lists of 1 or 2 flits of 2 lanes,
                 3 slots, inbound FIFO 1, value
                 queue 2, up to 2 core resets and
                 1 network reset
return_pipe.m    1 bucket of 2 halves, lists of 1 or   6,047,574  213 s
                 2 flits of 2 lanes, 3 slots, 2
                 banks, value queue 2, tag write
                 buffers of 2, bank write queues of
                 2, special-slot queue 1, 1 network
                 reset
===============  ====================================  =========  ===========

Times are for two threads. Larger sizes (4 slots, 2 network resets in one run,
or a true liveness property) ran past five minutes and were cut down to these.

Rules
-----

The design follows these rules, which the models check:

#. A half is released only when all flits of its latest shipment have
   arrived, as recorded by the shipment mask. Release on the received mask
   lets a replayed half go while a replayed flit is still in the network.
#. A duplicate value flit is not written, but it sets its bit in the shipment
   mask. Otherwise a replayed half whose flit had arrived before the reset is
   not released.
#. The masks are read and updated in one pipeline stage, so flits of one half
   on consecutive cycles see each other's updates.
#. The head value taken from a bank write queue does not set its scoreboard
   bit. Otherwise the bit of an answered slot stays set and a later request
   that reuses the slot is answered with the old value.
#. After a core reset the network port drops every value flit while its owed
   count is non-zero, and sends no list flit before the count is zero and a
   cut list has been finished with padding flits. The arbiter can grant in the
   meantime, and the granted lists wait in the outbound FIFO.
#. The replay starts only after the value queue, tag stage and bank write
   queues of all partitions are empty, and it queues again all halves that
   are outstanding at that moment. A half released during the wait is not
   replayed.
#. A network reset abandons the list in progress. Its half was already
   granted, so it is outstanding and is replayed.
#. A released half becomes the open half of its bucket at once if the bucket
   has no open half.
#. In any legal run no value flit with a free list ID reaches the steering
   stage, so ``STALE_DROPS`` stays 0. The arbiter asserts that it does not grant
   an ID that is still outstanding.

One point of the built design differs from the pipeline model:

* The model forwards a buffered tag write to a tag read of the same row. With
  a tag read in every cycle, which the model allows, a write can wait in a
  buffer that is not full while its half ships and returns (counterexample
  p1). The RTL has no forwarding and relies on the rate of its tag reads and
  on the shortest round trip of a list, as described under Binning. Its
  assertion that a tag read never meets a buffered write of its row is
  exercised by the test for p1 below.

As in the RTL, a drain read goes ahead of a bank write at the bank's port, and
the write waits in its queue. Consecutive heads fall in different banks, so a
write waits at most one cycle for a drain read.

Counterexamples and tests
-------------------------

Each rule was shown to matter by breaking it in a copy of a model, which then
failed. Each counterexample becomes a bench test.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - case
     - broken rule and failure
     - test
   * - p1
     - Tag read without forwarding, with a tag read every cycle. A tag read
       finds a row whose write is still in the buffer.
     - Keep the value bus busy with flits of other buckets of one partition
       while a half of bucket B is filled to an odd count, closed by a
       barrier and returned at once. Each response carries the value of its offset.
   * - p2
     - The bypassed head value also sets its scoreboard bit. The slot is
       marked written after it was answered.
     - One index whose value flit returns while the head waits on it, then
       1,024 more requests, holding back the flit of the request that reuses
       that slot. That slot is not answered before its own flit arrives.
   * - p3, m1
     - Release on the received mask (second review case 2). A replayed half
       is released while a replayed flit is still due.
     - A 16-entry half gets flits 1 to 3, then ``rst_ni_n``. After the replay
       the network returns flit 0 first. ``rel_valid`` follows the last
       replayed flit, ``Pk_DUPLICATES`` counts 3, and the next list of that
       half returns correct values.
   * - m2
     - No drop of owed value flits after a core reset. A flit of the old
       traffic is steered into the new.
     - ``rst_core_n`` after a list flit has left and before its value flit
       returns, which the network then returns late. The flit is dropped,
       STATUS bit 2 is set until it arrives and no list leaves before then.
       Repeat with two core resets inside one round trip.
   * - m3
     - Replay without waiting for the value queues. A half is granted again
       while a flit of it waits in a value queue.
     - Hold back the value queue of a partition by its credits and assert
       ``rst_ni_n``. ``cfg_replay`` follows the drain, and a half completed by
       the queued flit is released and not replayed.
   * - m4
     - Replay that does not queue outstanding halves. Deadlock with a full
       window.
     - ``rst_ni_n`` with a half granted and none of its flits returned. The
       half ships again with the urgent bit and its requests complete.

What the models leave out
-------------------------

protocol.m models one partition and one requester, so it has no arbitration
between partitions and no ordering of list table writes. It uses 3 slots
instead of 1,024 and lists of up to two flits of two lanes. A run holds at most
two core resets and one network reset, so a second network reset during a
replay is not checked. It has no address errors and no register reset. Timeout
and window pressure are one rule that can close any non-empty open half at any
time, and the ship queues may be served in any order, which covers the order
of both revisions. The outbound FIFO is folded into the network port, the
inbound FIFO has one entry and credits return without delay. Values are checked by ownership instead of per lane.
There is no clock-domain timing and no four-phase reset handshake.

return_pipe.m models one bucket, 3 slots and 2 banks, with a special-slot queue
of one entry. Each model lane stands for one tag word, and the pair registers
and the padded pair of an odd close are not modelled. Other buckets appear only
as a flit that takes the tag port in a cycle. It has no core reset and one
network reset, credits return without delay, and the latency bound is left to
the RTL assertion.
