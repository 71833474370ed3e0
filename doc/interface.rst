=====================
Despina-RGE Interface
=====================

The block ``despina_rge`` has four requester ports, a network port with a list
direction and a value direction, an AXI4-Lite register port, three clocks with
their resets, and scan ports. All requester, network and register ports are
registered inside the block, and no combinational path runs from an input port
to an output port. A transfer on a valid/ready port takes place at a rising
clock edge at which valid and ready are both high. The sender keeps valid high
and the payload stable until the transfer.

The function behind the ports, the budgets and the resets are given in
*Despina-RGE Specification*.

Both revisions of the block have the same ports. Revision 2 differs from
revision 1 in the urgent bit of lists closed by timeout and in the ``ID`` and
``STATUS`` registers, and these differences are given below beside revision
1. ``ID`` tells the revisions apart.


Top ports
=========

``K`` is the requester number, 0 to 3. The clock column names the clock that
times the port (``core`` for ``clk_core``, ``ni`` for ``clk_ni``, ``axi`` for
``clk_axi``).

========================  =====  ======  =======  ==============================================
port                      dir    width   clock    function
========================  =====  ======  =======  ==============================================
``clk_core``              in     1                core clock, 1.1 GHz, or 1.2 GHz in the
                                                  1.2 GHz grade
``clk_ni``                in     1                network clock, 1.0 GHz, asynchronous to
                                                  ``clk_core``
``clk_axi``               in     1                register clock, 550 MHz (600 MHz in the 1.2 GHz
                                                  grade), ``clk_core`` divided
                                                  by 2 outside the block, rising edges aligned
``rst_core_n``            in     1                core reset, active low, asserted
                                                  asynchronously
``rst_ni_n``              in     1                network reset, active low, asserted
                                                  asynchronously
``rst_axi_n``             in     1                register reset, active low, asserted
                                                  asynchronously
``reqK_valid``            in     1       core     request valid
``reqK_ready``            out    1       core     request ready
``reqK_addr``             in     64      core     bits 36:32 node, bits 31:0 offset, bits 63:37
                                                  zero
``reqK_barrier``          in     1       core     barrier request, address ignored
``rspK_valid``            out    1       core     response valid
``rspK_ready``            in     1       core     response ready
``rspK_data``             out    64      core     value, barrier word or 0
``rspK_error``            out    1       core     address error
``ni_lst_valid``          out    1       ni       list flit valid
``ni_lst_ready``          in     1       ni       list flit ready
``ni_lst_data``           out    128     ni       four 32-bit offsets, lane i in bits 32i+31:32i
``ni_lst_hdr``            out    24      ni       list header
``ni_val_valid``          in     1       ni       value flit valid
``ni_val_ready``          out    1       ni       value flit ready
``ni_val_data``           in     256     ni       four 64-bit values, lane i in bits 64i+63:64i
``ni_val_hdr``            in     10      ni       bits 9:2 list ID, bits 1:0 flit index
``ni_engine_id``          in     3       static   engine number on the die
``axi_awvalid``           in     1       axi      write address valid
``axi_awready``           out    1       axi      write address ready
``axi_awaddr``            in     12      axi      write byte address
``axi_wvalid``            in     1       axi      write data valid
``axi_wready``            out    1       axi      write data ready
``axi_wdata``             in     32      axi      write data
``axi_wstrb``             in     4       axi      write byte strobes
``axi_bvalid``            out    1       axi      write response valid
``axi_bready``            in     1       axi      write response ready
``axi_bresp``             out    2       axi      OKAY (00) or SLVERR (10)
``axi_arvalid``           in     1       axi      read address valid
``axi_arready``           out    1       axi      read address ready
``axi_araddr``            in     12      axi      read byte address
``axi_rvalid``            out    1       axi      read data valid
``axi_rready``            in     1       axi      read data ready
``axi_rdata``             out    32      axi      read data
``axi_rresp``             out    2       axi      OKAY (00) or SLVERR (10)
``scan_en``               in     1                scan shift enable, clock gate test enable
``test_mode``             in     1                test mode, bypasses the reset synchronizers
``scan_in``               in     20               scan chain inputs
``scan_out``              out    20               scan chain outputs
========================  =====  ======  =======  ==============================================

The ports appear in the module header in the order of the table. The AXI4-Lite
port has no protection signals. In the RTL ``scan_out`` is tied low and
``scan_in`` is unread, because the chains are stitched in the layout.


Requester port
==============

Requests
--------

A request is classified when it is accepted:

================  ==================================  ==========================================
kind              condition                           response
================  ==================================  ==========================================
index             ``req_barrier`` low,                ``rsp_data`` is the value at the address,
                  ``req_addr[63:37]`` zero            ``rsp_error`` low
address error     ``req_barrier`` low, any bit of     ``rsp_data`` is 0, ``rsp_error`` high
                  ``req_addr[63:37]`` set
barrier           ``req_barrier`` high                ``rsp_data`` is {54'b0, sequence[9:0]},
                                                      ``rsp_error`` low
================  ==================================  ==========================================

Each accepted request takes the next sequence slot of its port and receives
one response. The sequence number of the first request after a core reset is
0, and it counts modulo 1,024. Responses follow the order of acceptance. The
response of a barrier follows the responses of all earlier requests of its
port. The value of an index is lane ``i`` of the value flit that the network
returns for the list flit that carried the index in lane ``i``.

``rsp_valid`` stays high, with ``rsp_data`` and ``rsp_error`` stable, until
``rsp_ready`` is high at a clock edge. While ``rsp_valid`` is low, ``rsp_data``
and ``rsp_error`` keep the values of the last response. A core reset changes
them, and they are undefined from then until the first response after it.

Request stalls
--------------

``req_ready`` is a register, and the partition keeps a skid buffer of two
requests behind it. ``req_ready`` falls when the skid buffer starts to fill,
which happens when the request at the head of the port cannot proceed because:

* the window is full, with all 1,024 sequence slots taken
* the addressed bucket has no open half, because both halves are outstanding
* it is an address error or a barrier, and the special-slot queue holds six
  or more address errors and barriers (ingress sees this a cycle late, so a
  seventh can be taken)
* it is a barrier, and an earlier index is still in the binner's request stage
* a barrier is sweeping the buckets, for about 36 cycles after its acceptance
* the shipper closes a half in that cycle, which holds the binner for one
  cycle
* the index completes a pair whose tag macro's write buffer will hold three
  or more entries, which happens only while tag reads keep that macro busy
  and earlier pair writes go to it faster than one in three cycles
* the core logic is in reset

Indices to one bucket on consecutive cycles do not stall for any other reason.
They write a pair every second cycle, to the two tag macros in turn, so they
never raise the hold of a tag write buffer themselves.

Because ``req_ready`` reflects a stall one cycle late, up to three requests
past the one that stalls (the input register, the two skid entries) can be
accepted and wait without a sequence slot. A sequence slot is freed when its
response enters the partition's output buffer, which holds three responses.
The number of requests of one port that are accepted and not yet answered at
the port is therefore at most 1,024 + 3 + 3 = 1,030. After an index whose
bucket has no open half, at most two more requests are accepted before one of
that bucket's halves returns.


Network port
============

List flits
----------

A list carries 1 to 16 offsets to one destination node in ceil(n/4) list
flits, numbered 0 to ceil(n/4) - 1. The flits of one list are sent in order,
with no flit of another list between them. ``ni_lst_valid`` may be low between
two flits of one list. Lanes at or beyond the entry count in the last flit
carry offset 0.

========  ================  ========================================================
bits      field             value
========  ================  ========================================================
23:21     source engine     ``ni_engine_id``
20:16     destination node  the bucket of the list
15:8      list ID           {partition[1:0], bucket[4:0], half}
7:6       flit index        0 to 3
5:2       entry count       count minus 1, 0 to 15
1         last              high on the last flit of the list
0         urgent            revision 1: high for a list closed by barrier or window
                            pressure and for a replay. Revision 2: also high for a
                            list closed by timeout, so high for every list of fewer
                            than 16 entries and for a replay
========  ================  ========================================================

In revision 1 a list of fewer than 16 entries without the urgent bit was closed
by timeout. In revision 2 the header does not tell a timeout list from one
closed by barrier or window pressure, and ``Pk_TIMEOUTS`` and ``Pk_PRESSURE``
count the closes by reason. A list closed by timeout holds an entry accepted
at least ``TIMEOUT`` core cycles before the close, and the close follows
within 40 cycles of that age. Its first flit then waits for the lists ahead of
it in its ship queue (*Despina-RGE Specification*, section Shipping).

A padding flit finishes a list that a core reset cut short. It has
``ni_lst_data`` of 0 and the header of the list it finishes, with the next
flit index and ``last`` on the final flit.

Value flits
-----------

For each list flit sent, padding flits included, the network returns one value
flit with the same list ID and flit index. Lane ``i`` of the value flit holds
the value for lane ``i`` of the list flit. Lanes at or beyond the entry count
are ignored. Value flits may come after any delay and in any order with
respect to all other flits. The network discards every flit of this engine,
in both directions, in flight or queued, when ``rst_ni_n`` is asserted, and at
no other time.

``ni_val_ready`` is low while ``rst_ni_n`` is asserted and until the network
side has been flushed after it, and while the inbound FIFO holds more than 60
of its 64 entries, which covers the flits already in the port. It stays
high during a core reset, so that value flits still owed to the engine are
taken and dropped.

A value flit whose list ID is not outstanding at the top is dropped and
counted in ``STALE_DROPS``. The network's assumptions above make such a flit
an error of the network.

Engine number
-------------

``ni_engine_id`` is a static input, tied at integration to the engine's number
on the die. No reset affects it. It is placed in bits 23:21 of each list
header.


Register port
=============

The AXI4-Lite slave has 12-bit byte addresses and 32-bit data. One write and
one read can be in progress at once, and they are independent. A write waits
until ``axi_awvalid`` and ``axi_wvalid`` are both high. From the next
``clk_axi`` edge, ``axi_awready`` and ``axi_wready`` are high together for one
cycle, at the end of which the handshake takes place. The register changes and
``axi_bvalid`` rises at the following edge. A read raises ``axi_arready`` for
one cycle from the edge after ``axi_arvalid`` is seen, and ``axi_rvalid`` and
``axi_rdata`` follow at the edge after the handshake. A new write or read is
accepted only after the response of the previous one has been taken.
``axi_wstrb`` selects the bytes written.

Only word-aligned addresses are in the table. A read of an address that is not
in the register table returns 0 with SLVERR.
A write to such an address changes nothing and is answered with SLVERR. A write
to a read-only register changes nothing and is answered with OKAY.

Registers
---------

Offsets are byte addresses. ``k`` is the partition number, 0 to 3.

====================  ================  ========  ============  ======================================
offset                name              access    reset         function
====================  ================  ========  ============  ======================================
0x000                 ID                RO        by revision   identification, 0x5247_0001 in
                                                                revision 1 and 0x5247_0002 in
                                                                revision 2
0x004                 TIMEOUT           RW 15:0   2,048         age in core cycles at which an open
                                                                non-empty half closes. 0 disables
                                                                timeouts, and then ``PRESSURE``
                                                                must not be 0
0x008                 PRESSURE          RW 9:0    160           window-pressure threshold in free
                                                                sequence slots
0x00C                 STATUS            RO                      state of the engine, see below
0x010                 EVENT_CLEAR       WO                      writing 1 to bit 0 clears all event
                                                                counters
0x100 + 0x20k         Pk_INDICES        RO        0             indices accepted, without errors and
                                                                barriers
0x104 + 0x20k         Pk_LISTS          RO        0             lists shipped, replays included
0x108 + 0x20k         Pk_FLITS          RO        0             value flits received by the partition
0x10C + 0x20k         Pk_BARRIERS       RO        0             barriers accepted
0x110 + 0x20k         Pk_ERRORS         RO        0             address errors accepted
0x114 + 0x20k         Pk_TIMEOUTS       RO        0             halves closed by timeout
0x118 + 0x20k         Pk_PRESSURE       RO        0             halves closed by window pressure,
                                                                including those closed for a full
                                                                special-slot queue
0x11C + 0x20k         Pk_DUPLICATES     RO        0             value flits dropped as duplicates
0x180                 LISTS_SENT        RO        0             lists written to the outbound FIFO
0x184                 VALUES_STEERED    RO        0             value flits steered to a partition
0x188                 STALE_DROPS       RO        0             value flits dropped at the top because
                                                                their list ID was not outstanding
0x18C                 NI_RESETS         RO        0             network resets handled, one per replay
                                                                started
====================  ================  ========  ============  ======================================

Unused bits read as 0. ``EVENT_CLEAR`` reads as 0.

==========  ==============================================================
STATUS      meaning
==========  ==============================================================
0           network link up, set when the core side sees the network side
            out of reset and both FIFOs flushed
1           replay in progress, from the network reset until the replay
            pulse
2           set after a core reset until the network port has finished
            a cut list and the flush handshake and no value flit is owed
3           revision 1: reads 0. Revision 2: error summary, set when
            ``Pk_ERRORS`` of any partition or ``STALE_DROPS`` counts, and
            cleared with them
7:4         bit 4 + k is set when partition k has no open non-empty half
            and no outstanding half
==========  ==============================================================

The event counters are 32 bits wide and wrap. They count in the ``clk_core``
domain and are cleared by ``rst_core_n``, by ``rst_axi_n`` and by
``EVENT_CLEAR``. ``Pk_INDICES``, ``Pk_ERRORS`` and ``Pk_BARRIERS`` count a
request when it takes its sequence slot, which can be later than its transfer
at the port. Up to three requests transferred before a register reset or an
``EVENT_CLEAR`` can therefore still be counted after it. ``TIMEOUT`` and
``PRESSURE`` are held in the ``clk_axi`` domain and copied into the
``clk_core`` domain for the partitions.

In revision 2, STATUS bit 3 reads 1 exactly when ``Pk_ERRORS`` of some
partition or ``STALE_DROPS`` has counted since the counters were last
cleared. The bit is set at the ``clk_core`` edge at which such a counter
counts, one cycle after the event register, and it is cleared by whatever
clears the counters: ``EVENT_CLEAR`` bit 0, ``rst_core_n`` and ``rst_axi_n``.
When a clear acts at the edge at which an error would be counted, the clear
wins for the bit as for the counter, so the error is lost and the bit reads 0.
``rst_ni_n`` clears no counter, so the bit keeps its value through a network
reset. The bit stays set if a counter wraps to 0. Like ``Pk_ERRORS``, it can be
set after a clear by an address error transferred before the clear. A read
returns the bit as it stands at the edge at which it returns the counters.


Partition ports
===============

The partition ``rge_partition`` runs on one clock ``clk``, which is
``clk_core``. Each output comes from a register, and each input reaches a
register inside the partition through a short path.

======================  =====  ======  ========================================================
port                    dir    width   function
======================  =====  ======  ========================================================
``clk``                 in     1       core clock
``rst_n``               in     1       core reset from the top's synchronizer, registered once
                                       inside and used synchronously
``req_valid``           in     1       request valid
``req_ready``           out    1       request ready
``req_addr``            in     64      request address
``req_barrier``         in     1       barrier request
``rsp_valid``           out    1       response valid
``rsp_ready``           in     1       response ready
``rsp_data``            out    64      response data
``rsp_error``           out    1       address error
``lst_valid``           out    1       a list flit is on ``lst_*``
``lst_ready``           in     1       grant, one cycle
``lst_data``            out    128     four offsets
``lst_bucket``          out    5       bucket, which is the destination node
``lst_half``            out    1       half
``lst_flit``            out    2       flit index
``lst_count``           out    5       entry count, 1 to 16
``lst_last``            out    1       last flit of the list
``lst_urgent``          out    1       closed by barrier or window pressure, or a replay, and in
                                       revision 2 also closed by timeout
``val_valid``           in     1       a value flit for this partition is on ``val_*``
``val_data``            in     256     four values
``val_bucket``          in     5       bucket, from the list ID
``val_half``            in     1       half, from the list ID
``val_flit``            in     2       flit index
``val_count``           in     5       entry count, from the list table
``val_list_id``         in     8       list ID
``val_credit``          out    1       one pulse for each value queue entry freed
``rel_valid``           out    1       the half of ``rel_list_id`` is released
``rel_list_id``         out    8       list ID of the released half
``cfg_timeout``         in     16      ``TIMEOUT`` in the ``clk_core`` domain
``cfg_pressure``        in     10      ``PRESSURE`` in the ``clk_core`` domain
``cfg_replay``          in     1       one-cycle pulse that re-ships all outstanding halves
``evt_index``           out    1       one-cycle pulse per index accepted
``evt_list``            out    1       one-cycle pulse per list shipped
``evt_flit``            out    1       one-cycle pulse per value flit received
``evt_barrier``         out    1       one-cycle pulse per barrier accepted
``evt_error``           out    1       one-cycle pulse per address error accepted
``evt_timeout``         out    1       one-cycle pulse per half closed by timeout
``evt_pressure``        out    1       one-cycle pulse per half closed by window pressure
``evt_duplicate``       out    1       one-cycle pulse per value flit dropped as duplicate
``sts_idle``            out    1       no open non-empty half and no outstanding half
``sts_return_idle``     out    1       value queue, tag read, bank write queues and bank writes
                                       empty
``scan_en``             in     1       clock gate test enable
``test_mode``           in     1       test mode
``scan_in``             in     4       scan chain inputs
``scan_out``            out    4       scan chain outputs
======================  =====  ======  ========================================================

The list protocol on ``lst_*``, the value protocol on ``val_*`` and the release
on ``rel_*`` are given in *Despina-RGE Specification*, section List and value
protocols.

Inside the partition the front units (ingress, binner, shipper) and the back
units (return, scatter, reorder) meet on the following signals, which the
assertions of the testbench and the RTL use.

====================  ==============  ==========================================================
signal                direction       meaning
====================  ==============  ==========================================================
``alloc_valid``       front to back   a request was accepted, with ``alloc_seq[9:0]`` and
                                      ``alloc_kind[1:0]`` (0 index, 1 error, 2 barrier)
``head_count``        back to front   responses completed since reset, modulo 2,048, for the
                                      window check
``tag_wr_valid``      front to back   tag word write with ``tag_wr_sel`` (tag macro),
                                      ``tag_wr_addr[7:0]`` and ``tag_wr_data[31:0]``, always
                                      accepted
``ship_valid``        front to back   a list of half ``ship_half`` of bucket ``ship_bucket`` was
                                      granted, ``ship_replay`` marks a replay
``release_valid``     back to front   half ``release_half`` of bucket ``release_bucket`` is free
                                      again
``special_full``      back to front   the special-slot queue holds six or more entries, so
                                      ingress takes no further error or barrier
====================  ==============  ==========================================================


Requests that meet
==================

This section gives the outcome wherever two requests meet on one address or
one resource, or states that their order is free.

Indices to one bucket
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two indices to one bucket on consecutive cycles
     - Both are accepted without a stall, and the fill count rises by one in
       each cycle. The first index of a pair waits in the pair register and the
       second writes the pair to the macros.
   * - an index that fills a half, then an index to that bucket in the next
       cycle
     - The full half closes with the first index. The second index goes into
       the other half if it is free. If that half is outstanding, the second
       index waits and ``req_ready`` falls until the half is released.
   * - a close requested by the shipper and an index in the same cycle
     - The close takes the binner and the index waits one cycle. If the close
       was for the index's bucket, the index then goes into the other half, or
       waits as above.
   * - an odd count closed by timeout, barrier or pressure, then an index to
       that bucket
     - The padded offset pair is written to the bucket macro in the close
       cycle, and the closed half keeps its last tag until it is released. The
       index opens the other half, and the pair register does not carry the
       old offset into it.
   * - a close requested for a half that an index has just filled
     - The binner checks the request against the current state and ignores it.
       The half ships once, as full.
   * - an index whose pair write would go to a tag macro whose write buffer
       will hold three or more entries
     - The binner holds the index in its stage until the buffer has room, and
       ``req_ready`` can fall meanwhile.
   * - a close of a half with an odd count while a tag write buffer is nearly
       full
     - The close is taken in the cycle it is requested. It writes no tag, and
       the tag read of its last flit takes the last tag from the binner.

Barriers and shipping halves
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a barrier while a half of the partition is queued, being read into the
       list buffer or being sent
     - The half is not affected and ships as it would have. The barrier closes
       only the open non-empty halves.
   * - a barrier while a bucket has both halves outstanding
     - The bucket has no open half and nothing is closed. The barrier's
       response still follows the values of both halves, because their slots
       come first.
   * - a barrier sweep and a timeout or pressure close of the same half
     - The sweep and the checks share one scan, which decides one close for the
       half, with the barrier as its reason. The half closes and ships once,
       and no timeout or pressure close is counted.
   * - a barrier when all open halves are empty
     - No list is shipped. The barrier completes when all earlier slots have
       completed.
   * - two barriers on consecutive cycles
     - The second is accepted after the first one's sweep. Both take slots and
       complete in order.

Value flits and bank reads
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a bank write and a drain read of one bank in the same cycle
     - The drain read takes the bank and the write waits in the bank write
       queue. When that queue is full, the lane waits in the scatter stage, the
       value queue fills and the top runs out of credits.
   * - a value flit that carries the head slot
     - The drain takes the value from the front of its bank write queue. The
       entry is still written to the bank, but the scoreboard bit of the slot
       is not set, so the slot is answered once.
   * - two lanes of one flit to one bank
     - The lower lane enters the bank write queue first and the other follows
       in the next cycle.
   * - a flit and its duplicate on consecutive cycles
     - The masks are updated in the cycle of the first flit's tag read, so the
       duplicate is seen, its lanes are not written and it is counted in
       ``Pk_DUPLICATES``.
   * - a duplicate flit after a replay
     - Its lanes are not written, but it counts toward the shipment mask of the
       replay, and it can complete the mask and release the half.

Tag writes and tag reads
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a tag write and a tag read of one tag macro in the same cycle
     - The read takes both tag macros and the write waits in its macro's write
       buffer.
   * - a tag read while a tag write buffer is full
     - The read takes both tag macros. A tag read never waits for the
       buffers. The binner holds the writes that would overfill the buffer
       (see Indices to one bucket above).
   * - a tag read of a row whose tag write is still in a buffer
     - Not possible. A buffer drains within a few cycles of its last write, and
       the half's list must be shipped, serviced and returned before a tag read
       of its rows. The RTL asserts that it does not occur.

List IDs
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a half released and shipped again
     - The ID is reused. The release reaches the top before the grant of the
       next shipment of the half, because the half must be refilled, closed and
       read first.
   * - a new list whose count differs from the stored one
     - The list table is written before the first flit enters the outbound
       FIFO. Table writes go ahead of steering reads, so each value flit reads
       the count of its own list.
   * - a release and a grant of one ID in the same cycle at the top
     - The grant wins and the ID stays outstanding. This cannot occur, for the
       reason above.
   * - releases from several partitions in one cycle
     - All are applied.
   * - a value flit for an ID that is not outstanding
     - The flit is dropped and counted in ``STALE_DROPS``.

Register writes during traffic
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``TIMEOUT`` written while halves are open
     - The core copy changes in the next ``clk_core`` cycle and reaches the
       partitions one cycle later. Each open half is then checked against the
       new value within one scan, so a half already older than the new value
       closes within 40 cycles.
   * - ``PRESSURE`` written during traffic
     - The new threshold acts from the third ``clk_core`` cycle after the
       write.
   * - ``EVENT_CLEAR`` written while an event occurs
     - The clear acts once, at the ``clk_core`` edge after the one at which
       ``axi_bvalid`` rises, and wins over an event counted at that edge,
       which is lost. Events at every later edge are counted.
   * - a counter read while it counts
     - The read returns the counter as it stands at the ``clk_axi`` edge that
       ends the read's first cycle after the handshake. The order against an
       event in that cycle is free.
   * - a write to ``TIMEOUT`` or ``PRESSURE`` with one byte strobe
     - Only the selected byte changes, and the partitions can run for a while
       with the value of the first byte written.

Error summary in revision 2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``EVENT_CLEAR`` acting at the edge at which an address error or a
       stale drop is counted
     - The clear wins for the counter and for STATUS bit 3. The event is lost,
       the counter reads 0 and the bit reads 0. An error at any later edge
       sets the bit.
   * - address errors of several partitions and a stale drop counted at one
       edge
     - Each counter counts its event, and the bit is set once.
   * - ``rst_ni_n`` while the bit is set
     - The bit and the counters keep their values through the reset and the
       replay.
   * - ``rst_axi_n`` while the bit is set, and an error while the counters
       are held at 0 after it
     - The bit is cleared with the counters, and both read 0 when the register
       port leaves reset. An error that comes while the counters are held at
       0 is lost for both, and the first error counted after the hold sets
       the bit.
   * - ``rst_core_n`` while the bit is set
     - The bit reads 0 from the edge at which the counters read 0, and stays 0
       until an error is counted after the release.
   * - a read of ``STATUS`` at the edge at which the bit is set
     - The order is free, as for a counter read while it counts.

Ship order
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a half closed as full, then a half closed by timeout, while the
       shipper is busy
     - Revision 1: both wait in the normal queue and ship in the order of
       closing. Revision 2: the timeout half is urgent and ships first.
   * - halves closed by timeout and by window pressure in one pass of the
       scan
     - Revision 1: the pressure half ships ahead of the timeout halves.
       Revision 2: all are urgent and ship in the order of closing.
   * - a close and a replay reaching the urgent queue in the same cycle
     - The closed half enters the queue first, and the replay half follows in
       the next cycle without a close.
   * - a barrier sweep while timeout halves are queued (revision 2)
     - The barrier's halves queue behind them. The barrier still completes
       after all earlier lists have returned.

One register read and written together
--------------------------------------

A read and a write accepted in the same cycle to one register return the value
from before the write. A read accepted after the write's ``axi_bvalid`` returns
the new value. The order of a read and a write to different registers is free.
