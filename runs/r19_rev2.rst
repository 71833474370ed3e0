r19: release 1.3, revision 2 as a metal-only functional ECO
=============================================================

Revision 2 changes two functions of the block after its base layers are
frozen: a list closed by timeout ships as an urgent list, and STATUS bit 3
becomes a sticky error summary, with ``ID`` reading 0x5247_0002. Both are
made on the final databases of the kit-update ECO (release 1.2, run r18)
from the spare cells that release 1.1 placed, in the metal and via layers
alone. No cell is added, removed, moved or resized, the fill included. The
RTL on main stays at b6bde37, and revision 2's RTL, model and testbench are
the patches in ``eco/rev2``, which ``make rev2-source`` applies to a copy in
``build/rev2/src``.

Release 1.3 is commit 788cb94. One ``make signoff SIGNOFF_FLAGS=--record``
ran in a clean clone, then ``signoff run --release`` for each configuration
in its own ``--out`` and one further DRC draw of each revision-2
configuration, all in that clone (below). The clone was made at bf49ed9 and
fast-forwarded to 788cb94 while the revision-1 sign-off runs were going,
before any revision-2 target began; the two commits between change
``eco/rev2/bench.patch`` (the error summary's ``EVENT_CLEAR`` in traffic) and
``tools/README.rst``, neither an input of revision 1. The commits after
788cb94 add the CI step's derived kit, the record table's option, the
picture target, this record and the documents; none of them is an input of
a layout or of a sign-off run.

Finding the difference
----------------------

The revision-2 RTL was synthesized as revision 1 is (``make rev2-synth``),
and the changed registers were found from the RTL change and its netlist:
``u_shipper.enq_urgent`` in the partition, and ``u_reset_ctrl.status[3]``,
``u_axil_regs.axi_rdata[0]`` and ``axi_rdata[1]`` at the top. Each one's
fan-in cone in the kit-update ECO netlist was traced to registers and ports
by hand, and the patch changes the fewest pins of it:

* ``enq_urgent`` takes ``!closed_valid | close_valid & closed_reason[1]``
  through one AO21, whose A1 input is the reason's upper bit. That input
  becomes the OR of both reason bits, a NAND2 of the two registers'
  inverted outputs, so every close but a full one is urgent.
* ``status[3]``, which revision 1 held at 0 through a tie cell, takes
  ``!clear & (status[3] | event_q[4] | event_q[12] | event_q[20] |
  event_q[28] | event_q[34])``. The events come from the event registers'
  inverted outputs (two NAND2 and an OAI22 used as a NAND2 with its second
  inputs left tied), an OR2 joins them, and an OA22 with one input left
  tied ANDs in ``!clear`` from the AND2 that forms it ahead of the
  inverters which feed the counters' clock enables. ``!clear`` already
  holds the synchronized core reset, so the register keeps its reset.
* Read data bit 0 is ``(low_words | counter terms) & word_data &
  read_pending`` in the netlist, where ``word_data`` is the inverse of an
  AO332 of the other low words' data. A NOR2 of that AO332's output and
  the word-0 select (an AND3 that the ID's upper bits already read) now
  drives the AO32's ``word_data`` input, so word 0 reads 0 in bit 0.
* Read data bit 1's register takes an AO22 of its old next state (both B
  inputs) and ``read_pending & word 0``, so word 0 reads 1 in bit 1.

The patch is a script of netlist edits at each level
(``flow/partition/rev2_patch.tcl``, ``flow/top/rev2_patch.tcl``), written
against the parts of the netlist that it rests on: each gate it rewires is
found from a named register and checked for its cell type and inputs, so a
rebuilt layout that differs stops it. ``spare NAME`` takes a spare of
``spares.txt`` and checks that it is still tied and unused; ``join_pin``
moves one pin to a net. The first version used the wide ``low_words`` net
and ``read_pending``'s long copy, whose wires reach M5 and M7; the second
takes ``read_pending`` from its copy beside the bit 1 register and word 0
from the AND3, which keeps the top's wires below M5.

Spares used
-----------

The patch step prints each used spare with its distance, for each net it
joins, to the nearest other pin of that net (the spare's own reach). Each
was chosen as the free spare of its kind nearest the pins it joins; at the
top the status register's gates sit in the group beside the register, and
the read-path gates in the group beside the AND3 of word 0.

``rge_partition`` (group g09, at 49.1, 91.3 um; the four partition
instances of the die carry it four times):

=====================  ====================  =====================================================  ========
spare                  role                  pins, net, distance (um)                               in all
=====================  ====================  =====================================================  ========
``spare_g09_nand2_1``  closed_reason[1] or   A ``_08391_`` 13.3, B ``_08390_`` 13.5,                40.6
                       closed_reason[0]      Y ``rev2_urgent_reason`` 13.7
=====================  ====================  =====================================================  ========

``despina_rge`` (groups g03, g06, g07 and g10 of the top region):

======================  ===========================  ===========================================================  ========
spare                   role                         pins, net, distance (um)                                     in all
======================  ===========================  ===========================================================  ========
``spare_g03_nand2_0``   errors of partitions 0, 1    A ``_03419_`` 7.5, B ``_03427_`` 37.6,                       114.9
                                                     Y ``rev2_errors_low`` 69.9
``spare_g06_nand2_0``   errors of partitions 2, 3    A ``_03435_`` 1.3, B ``_03443_`` 2.1,                        48.0
                                                     Y ``rev2_errors_high`` 44.5
``spare_g10_oai22_0``   stale drop or bit held       A1 ``_03449_`` 30.8, B1 ``_03530_`` 7.2,                     39.9
                        (NAND2, A2 and B2 tied)      Y ``rev2_stale_or_held`` 1.9
``spare_g10_or2_0``     any error                    A ``rev2_errors_low`` 69.9, B ``rev2_errors_high`` 44.5,     118.4
                                                     Y ``rev2_errors`` 4.0
``spare_g10_oa22_0``    STATUS bit 3 next state      A1 ``rev2_errors`` 4.0, A2 ``rev2_stale_or_held`` 1.9,       44.7
                        (B2 tied)                    B1 ``_06176_`` (not clear) 32.3,
                                                     Y ``rev2_status_error`` 6.5
``spare_g07_nor2_0``    read data bit 0, word data   A ``_06407_`` 13.7, B ``_07282_`` (word 0) 1.4,              27.8
                                                     Y ``rev2_word_data`` 12.7
``spare_g07_ao22_0``    read data bit 1 next state   A1 ``net14553`` (read_pending) 27.5, A2 ``_07282_`` 2.4,     116.7
                                                     B1 and B2 ``_06466_`` 29.2, Y ``rev2_rdata1`` 28.4
======================  ===========================  ===========================================================  ========

``make check-spares SPARES_USED=1`` reads each final folder's
``spares_used.txt`` (1 in the partition, 7 at the top), holds every spare
in use to driving logic with each input on logic or still tied, and every
other spare to its tie cell and within reach as before. Three inputs at the
top stay on their tie cells by design (the OAI22's A2 and B2, the OA22's
B2). Cells left without a load stay placed with their inputs driven: the
tie cell that held STATUS bit 3 at 0, and the inverter that drove bit 0's
word data.


Wiring
------

The patch step writes the netlist edits into the database and lists every
pin that each touched net keeps, gains and loses. ``scripts/rev2_wires.py
prune`` then takes out of each net the branches that led only to the pins
it lost, from the DEF, and fails if any kept wire still reaches a lost pin.
The route runs in a session of its own from that DEF: every other net
becomes special, its wires fixed shapes, so the router can move none of
them; the patch's nets keep their wires, and the router completes them to
their new pins. Their new wires are held to M2 and M3 in the partition and
to M2 to M4 at the top, where three branches run 40 to 100 um. The router
routes a net anew where its kept wires lie above its top layer, so its top
is the highest layer of those wires (M5 at both levels). ``splice`` puts the
routed nets back into the pruned DEF, and every other line of the DEF stays
as it was. The final step reads that DEF, writes the database, netlist, GDS
and parasitics, and checks the wiring as one layout (opens and dead ends by
metal, and the routing rules).

From ``make rev2-layouts`` (the patch, prune, route and final summaries):

===================================  ==========================  ==========================
figure                               rge_partition               despina_rge
===================================  ==========================  ==========================
nets touched (``nets_rerouted``)     5                           24
of them new                          1                           7
routing items taken out by pruning   6 (2 nets)                  47 (7 nets)
nets held as fixed shapes            30,276                      23,973
new wires held to                    M2, M3                      M2 to M4
router's top layer (kept wires)      M5                          M5
router markers, route / final check  0 / 0                       0 / 0
wiring faults (opens, dead ends)     0                           0
antenna violations                   0                           0
layers changed                       M1, V1, M2, V2, M3          M1, V1, M2, V2, M3, V3, M4
layers held (``frozen``)             M4 to M9, V3 to V9, Pad     M5 to M9, V4 to V9, Pad
===================================  ==========================  ==========================

The die holds the partition's patch four times (``u_part0`` and ``u_part2``
as drawn, ``u_part1`` and ``u_part3`` mirrored), so the die changes M1 to M4
and V1 to V3: seven masks of the 17 routing and cut layers. M1 changes
through the lower enclosures of the new V1 vias; no M1 wire is drawn. The
pictures show each level's patch, its nets over the cells with every other
wire left out (``make rev2-pictures``):

.. image:: images/rge_partition_rev2_patch.png
   :alt: the partition's patch: one NAND2 of group g09 joined to the two reason registers and the AO21 of enq_urgent

.. image:: images/despina_rge_rev2_patch.png
   :alt: the top's patch: the event registers, the status register and the read-data registers joined through groups g03, g06, g07 and g10


What failed on the way
----------------------

* The spares are ``dont_touch`` in the kit-update database, so the first
  edit stopped (ODB-0370); the patch takes each used spare and its tie net
  out of that hold.
* With only the touched nets left regular, the global router still routed
  the single-pin nets of the SRAM outputs, whose pins lie on M4 (GRT-0029):
  every net outside the patch is now made special, with or without wires.
* Routing whole touched nets again, on M2 and M3, changed M4 and M5 in the
  partition, because two of them had wires there. The wires are now kept
  and only the new branches routed.
* Pruning took a terminal of a net to be an M1 point inside a pin; the
  scan flops' pins are also drawn on M2, so the first pruning cut the tie
  net's branches to the spare flops and the router put them back on M2 and
  M3. Terminals now follow the layers that each pin is drawn on.
* Fixing the kept wires of a routed net as shapes of its own shut the
  router out of its pins (DRT-0073). Without a layer range on the patch's
  nets the router took a 37 um branch up to M7; with the range on nets
  whose wires lie above it, it routed them anew. The range on every patch
  net with the router's top at the highest kept wire gave the figures
  above.
* A sign-off run of the top in the working tree read its ``ir`` as passing,
  1.65% and 1.52%: the partition's layout had been built again after the
  partition's own run, and the top's drop analysis then put 0 W in each
  partition instance. The runs below come in order from one ``make
  signoff``, and read 2.94% and 2.31%.

Sign-off runs
-------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone built every level
from synthesis to GDS, the kit-update ECO and revision 2, and ran the
command on the six configurations and then every own check (10,461 s,
exit 0). Verdict lines::

    SIGNOFF PASS rge_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rge_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rge_partition_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge_rev2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
            fail drop/VDD: 2.9419 % (at most 2), 20.6 mV at u_part3 (499.524, 79.582)
            fail drop/VSS: 2.3126 % (at most 2), 16.2 mV at u_part3 (499.716, 79.568)

Revision 1 rebuilds with release 1.2's verdicts and figures. **Revision 2
of the partition reads SIGNOFF PASS**, and revision 2 of the top is open on
the two ``ir`` rows alone, whose reasons now quote these figures. ``equiv``
proves each level's patched netlist equal, register by register, to the
netlist synthesized from the revision-2 RTL with no undecided point, and
``rtl`` to the revision-2 RTL. ``frozen`` passes at both levels: no cell
added, removed, resized or moved, the ports, pins, pin order, outline,
clock tree and base layers as in the kit-update ECO, and every held layer
unchanged. Its figures: ``cells_added`` 0, ``cells_removed`` 0,
``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted`` 5 in the
partition and 24 at the top.

Before (the kit-update ECO of release 1.2, r18) and after, printed by
``scripts/record_table.py`` from r18's tables and this run's reports. Slack
is the worst at each corner and mode; the patch's own paths, from the final
step of ``make rev2-layouts``, have at least 206.7 ps of setup at SS (the
read data bit 1 register, through ``spare_g07_ao22_0``) and 51.5 ps of hold
at FF (STATUS bit 3, through ``spare_g10_oai22_0``) at the top, and 584.4 ps
and 70.2 ps through the partition's NAND2.

``rge_partition_rev2``:

===========================  ============  ================  ======
figure                       1.2 (r18)     revision 2 (r19)  change
===========================  ============  ================  ======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 29,737        29,737            +0
cell area (um2)              5,333.8       5,333.8           -0.0
utilization (%)              54.89         54.89             -0.00
setup, func, SS (ps)         +23.2         +23.2             -0.0
setup, func, TT (ps)         +116.6        +116.6            +0.0
setup, func, FF (ps)         +163.8        +163.8            +0.0
hold, func, SS (ps)          +26.1         +26.1             -0.0
hold, func, TT (ps)          +18.8         +18.8             +0.0
hold, func, FF (ps)          +11.8         +11.8             -0.0
setup, shift, SS (ps)        +2542.8       +2542.8           +0.0
hold, shift, FF (ps)         +11.8         +11.8             -0.0
clock insertion (ps)         278.7         278.7             +0.0
clock skew (ps)              28.2          28.2              +0.0
power, TT (mW)               55.74         55.72             -0.02
clock power, TT (mW)         4.017         4.016             -0.001
static IR drop, command (%)  0.29          0.29              -0.00
wire length (um)             250,194       250,236           +42
leakage power, TT (mW)       1.063         1.063             -0.000
===========================  ============  ================  ======

``despina_rge_rev2``:

===========================  ============  ================  ======
figure                       1.2 (r18)     revision 2 (r19)  change
===========================  ============  ================  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 22,541        22,541            +0
cell area (um2)              3,567.7       3,567.7           -0.0
utilization (%)              87.91         87.91             +0.00
setup, func, SS (ps)         +43.8         +43.8             -0.0
setup, func, TT (ps)         +201.6        +200.5            -1.1
setup, func, FF (ps)         +275.9        +275.3            -0.6
hold, func, SS (ps)          +32.5         +32.5             -0.0
hold, func, TT (ps)          +19.7         +19.7             -0.0
hold, func, FF (ps)          +11.5         +11.5             -0.0
setup, shift, SS (ps)        +752.0        +752.0            +0.0
hold, shift, FF (ps)         +11.5         +11.5             -0.0
clock insertion (ps)         396.9         397.0             +0.1
clock skew (ps)              19.9          19.9              +0.0
power, TT (mW)               300.61        300.50            -0.11
clock power, TT (mW)         2.782         2.783             +0.001
static IR drop, command (%)  2.94          2.94              +0.00
wire length (um)             634,135       634,526           +391
leakage power, TT (mW)       1.184         1.184             +0.000
===========================  ============  ================  ======

The bench of revision 2 (12 runs, the revision-1 runs changed as
``eco/rev2/bench.patch`` lists, and one run of ``error_summary``,
``urgent_order`` and ``timeout_load``) passes on the RTL and on the
netlists at both levels. ``timeout_load`` (``TIMEOUT`` 300 under full
load) measures the longest wait of a full list at 542 cycles, against the
bound of 18,911 that the bench derives from the window, with 55 lists
passing one full list and 614 requests outstanding at most on one port;
throughput stays at 3.60 indices a cycle (3.56 and 3.35 interleaved).
Coverage is 100% of lines and branches at both levels; mutants are caught
at 96.7% (control 100%) in the partition and 100% (control 85%) at the top,
as in revision 1. No drawn mutant fell on a line that revision 2 changed,
in the mutant runs of both configurations or in one further draw at the
top (``--seed 2``, 30 of 30 caught, control 17 of 20), so those lines rest
on the new runs and on ``equiv``. The four-state reset check simulates the RTL, so the
reset of the reused STATUS bit 3 register in the layout, which comes
through the counters' clear, rests on ``equiv`` and the gate-level bench.

Own checks of revision 2
------------------------

From ``make signoff-own-rev2`` in the same run:

====================================================  ====================  ====================
own check                                             kit-update ECO (r18)  revision 2 (r19)
====================================================  ====================  ====================
flat timing, func, SS setup (partitions / top)        +28.8 / +34.5 ps      +27.7 / +34.5 ps
flat timing, func, FF hold (partitions / top)         +12.1 / +12.4 ps      +12.1 / +12.4 ps
flat timing, shift, SS and FF                         pass                  pass
clock insertion through the hierarchy, SS             412.3 ps              412.3 ps
skew over every sink, SS                              48.3 ps               48.3 ps
skew inside a partition, SS                           38.4 ps               38.4 ps
spread of the four partition clock pins, SS           9.9 ps                9.9 ps
top registers from the partitions' mean, SS           11.1 ps               11.1 ps
whole-die drop, top's nodes (VDD / VSS)               1.66% / 1.53%         1.66% / 1.53%
whole-die drop, partition cells (VDD / VSS)           0.96% / 0.98%         0.96% / 0.98%
partition output loads, worst (budget 35)             31.9 fF               31.9 fF
scan shift through 20 chains                          --                    pass, 37,640 flops
four-state reset, RTL                                 pass (revision 1)     pass, 44 outputs
spares (partition / top)                              352 / 754, pass       1 / 7 in use, pass
banned instances                                      0 / 0                 0 / 0
macros and pins against the kit-update ECO            --                    unchanged
partition bench, head latency (idle / queued)         5 / 10 cycles         5 / 10 cycles
====================================================  ====================  ====================

Each check also ran on its faulty input and failed there, the new ones
too: ``make rev2-wires-faults`` (the pruning stops on an unreadable net
list, the splice on a net left without wires) and the spares check with a
tied spare listed in use. The partition's own bench on revision 2 adds
``urgent_order``, and its workload run at a small ``TIMEOUT`` closes 580 of
959 lists by timeout, all urgent. In flat timing the partitions' worst setup at
SS falls by 1.1 ps (28.8 to 27.7 ps, path not traced), and ``clk_axi``'s
from 248.3 to 206.7 ps, on the new read path of data bit 1.

Hand-off views
--------------

``make views-rev2`` in ``make signoff`` wrote the checksum lists, printed
here by ``scripts/manifest_table.py``. Each LEF holds the same lines as the
kit-update ECO's, in another order (the supply pins come first, since the
database is read from the DEF), so its checksum differs; the netlists, the
parasitics and the timing models change with the patch.

``build/rge_partition_rev2/views``:

=======================  ==========  ================================================================
file                     bytes       SHA-256
=======================  ==========  ================================================================
rge_partition.func.sdc   2,247       e0e3caf49ccb29c5e2b84305a1ead143f69af70646686a3f8746319c28287a88
rge_partition.gds        47,243,284  464b99a5c21bb9f1d88a9334ddad6e956617f9530dc3868583dbf3576485c32d
rge_partition.lef        99,133      b8ac8eb45fb10ea8f23d520089435dcb7d9ed5430e7325a75655c54a5dd3b45f
rge_partition.shift.sdc  1,304       4cdd26397d934c7f18c754a86563f269bd42d2db25e3f6dd34632285256865b4
rge_partition.v          4,181,523   74067d9f484d9fbd156909d0851e85bcf59d8e03ad60a606ecba40f9e8efb25e
rge_partition_FF.lib     1,709,729   f855bbb5ed2d535a10b9da48ed987b31d980756c827841fb09807f1c626d470e
rge_partition_FF.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_FF.spef    46,079,647  0688b32e43403e7eecfd8a87204b02c995a502832dfbac178cfa2676b11bc376
rge_partition_SS.lib     1,731,388   b4076641375f6e6ac09a01ab3aafd5abc49ac92b7d7b10c0e6c5c2ae6b3da1f3
rge_partition_SS.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_SS.spef    46,079,647  c68014cf3a44b8e0becb01cc136f79f7b0600bba035d1466f038a390c53b0085
rge_partition_TT.lib     1,687,135   7e86bdb502bd28c996fec33f1e286446ee9d72c447ffd49603eb704e50102386
rge_partition_TT.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_TT.spef    46,079,643  c5842413b67dd4e36cf783f77c6d5af2f95c3d968dc007a3c2ce54f84c87c76d
=======================  ==========  ================================================================

``build/despina_rge_rev2/views``:

=====================  ==========  ================================================================
file                   bytes       SHA-256
=====================  ==========  ================================================================
despina_rge.func.sdc   5,178       fdae820a3c0338b61bdcab2368103c78783bec11b5a88b61ce699e46560b30ce
despina_rge.gds        93,122,746  7e2cb13ba8f74f35993ced56518257021501d841a3c3e1d4c30f5789f73a91dd
despina_rge.lef        190,018     6a4d4deeb3e8412d33709e3667d745fdc60e57c8d0c483a921bff124601a1d99
despina_rge.shift.sdc  3,787       6a9678dfeb548f279f577134ffdcca15460e8ce8c245a15b09286e5101ff7199
despina_rge.v          3,063,075   a3ac4b28d246be6c1a61f7c4cfcb66df733db891528a2a9820ed853214aca93f
despina_rge_FF.lib     2,833,474   e68df9ee3f976ac7d89791f5b643fa83046ef1ed747349f652542cda144dc3f0
despina_rge_FF.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_FF.spef    56,076,251  7fd66b2c3a1824cf08d0a40c728f3fda664fcb52be3006b22bfbb551757d76f8
despina_rge_SS.lib     2,909,735   8399d22355e1cb87932108ce992701c324b3dbef1c467e69442ad1036dd72aec
despina_rge_SS.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_SS.spef    56,076,211  8709075438efa9403dbfa2dfcce739cc111511c89e1d22e07ac7cd6476010fe2
despina_rge_TT.lib     2,895,850   f292a6d8081da0243147873a164e6762b3eee57d33f68611b3ae9b79fc6f813a
despina_rge_TT.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_TT.spef    56,076,211  8709075438efa9403dbfa2dfcce739cc111511c89e1d22e07ac7cd6476010fe2
=====================  ==========  ================================================================

DRC windows of the patch
------------------------

The command checks a sample of each die's windows in a draw (42 of 210 in
the partition, 202 of 1,008 at the top). ``scripts/drc_windows.py`` finds
the windows that hold patched wires or vias, from the routing items that
differ between the kit-update ECO's DEF and revision 2's (at the top with
the partition's patch placed in each instance), and the windows that each
draw checked, from the clips it left. Draws: the sign-off run of ``make
signoff``, the release run, and one further draw with ``--seed 19``.

``rge_partition_rev2``, 2 of 210 windows (9.43 by 9.80 um) hold the patch:

=======  ======================  ======================  ======================================
window   x (um)                  y (um)                  checked by
=======  ======================  ======================  ======================================
5,9      47.2 to 56.6            88.2 to 98.0            seed 19
5,10     47.2 to 56.6            98.0 to 107.8           sign-off run, release run, seed 19
=======  ======================  ======================  ======================================

``despina_rge_rev2``, 28 of 1,008 windows (9.91 by 9.69 um), 22 of them with
the top's patch and 6 with the partition's patch in the four instances
(printed by the script)::

    28 of 1008 windows (9.91 x 9.69 um) hold patched wires or vias, from 870 changed routing items
    window 57,0 at x 565.1 to 575.0 um, y 0.0 to 9.7 um: sign-off run, release run, seed 19
    window 57,1 at x 565.1 to 575.0 um, y 9.7 to 19.4 um: sign-off run, release run, seed 19
    window 57,2 at x 565.1 to 575.0 um, y 19.4 to 29.1 um: sign-off run, release run, seed 19
    window 57,3 at x 565.1 to 575.0 um, y 29.1 to 38.8 um: sign-off run, release run, seed 19
    window 58,3 at x 575.0 to 585.0 um, y 29.1 to 38.8 um: sign-off run, release run, seed 19
    window 57,4 at x 565.1 to 575.0 um, y 38.8 to 48.4 um: sign-off run, release run, seed 19
    window 58,4 at x 575.0 to 585.0 um, y 38.8 to 48.4 um: sign-off run, release run, seed 19
    window 59,4 at x 585.0 to 594.9 um, y 38.8 to 48.4 um: sign-off run, release run, seed 19
    window 59,5 at x 585.0 to 594.9 um, y 48.4 to 58.1 um: sign-off run, release run, seed 19
    window 57,6 at x 565.1 to 575.0 um, y 58.1 to 67.8 um: sign-off run, release run, seed 19
    window 58,6 at x 575.0 to 585.0 um, y 58.1 to 67.8 um: sign-off run, release run, seed 19
    window 59,6 at x 585.0 to 594.9 um, y 58.1 to 67.8 um: sign-off run, release run, seed 19
    window 60,6 at x 594.9 to 604.8 um, y 58.1 to 67.8 um: sign-off run, release run
    window 58,7 at x 575.0 to 585.0 um, y 67.8 to 77.5 um: sign-off run, release run, seed 19
    window 59,7 at x 585.0 to 594.9 um, y 67.8 to 77.5 um: sign-off run, release run, seed 19
    window 60,7 at x 594.9 to 604.8 um, y 67.8 to 77.5 um: seed 19
    window 58,8 at x 575.0 to 585.0 um, y 77.5 to 87.2 um: sign-off run, release run, seed 19
    window 59,8 at x 585.0 to 594.9 um, y 77.5 to 87.2 um: sign-off run, release run, seed 19
    window 60,8 at x 594.9 to 604.8 um, y 77.5 to 87.2 um: seed 19
    window 61,8 at x 604.8 to 614.7 um, y 77.5 to 87.2 um: sign-off run, release run, seed 19
    window 58,9 at x 575.0 to 585.0 um, y 87.2 to 96.9 um: sign-off run, release run, seed 19
    window 59,9 at x 585.0 to 594.9 um, y 87.2 to 96.9 um: sign-off run, release run, seed 19
    window 5,10 at x 49.6 to 59.5 um, y 96.9 to 106.6 um: unchecked
    window 22,10 at x 218.1 to 228.0 um, y 96.9 to 106.6 um: unchecked
    window 23,10 at x 228.0 to 237.9 um, y 96.9 to 106.6 um: unchecked
    window 34,10 at x 337.1 to 347.0 um, y 96.9 to 106.6 um: unchecked
    window 51,10 at x 505.6 to 515.6 um, y 96.9 to 106.6 um: unchecked
    window 52,10 at x 515.6 to 525.5 um, y 96.9 to 106.6 um: unchecked
    22 checked, 6 unchecked

Every window of the top's patch was checked by at least one draw, and both
windows of the partition's patch were checked in the partition's own runs.
The six windows that hold the partition's patch inside the top's four
instances (5,10; 22,10; 23,10; 34,10; 51,10; 52,10) were checked by no draw
of the top, so the partition's wires against the top's own shapes there are
unchecked. The sign-off and release runs draw the same windows. Every draw
passed (``drc`` 3 of 3 items, no marker outside the stock rules).


Release runs and further DRC draws
----------------------------------

Once ``make signoff`` had ended, in the same clone: ``signoff run CONFIG
--release -j 8 --out build/release/CONFIG``, one at a time, and beside them
``signoff run CONFIG --only drc --seed 19 -j 3 --out build/drc_seed19/CONFIG``
for the two revision-2 configurations.

=====================================  ===========================  =======
run                                    result                       time
=====================================  ===========================  =======
``--release`` rge_partition_rev2       SIGNOFF PASS, 31 passed      845 s
``--release`` despina_rge_rev2         SIGNOFF FAIL: ir; 30 passed  1,327 s
``--release`` rge_partition            SIGNOFF PASS, 30 passed      665 s
``--release`` rge_partition_eco        SIGNOFF PASS, 31 passed      571 s
``--release`` despina_rge              SIGNOFF FAIL: ir; 29 passed  979 s
``--release`` despina_rge_eco          SIGNOFF FAIL: ir; 30 passed  1,142 s
DRC draw, seed 19, rge_partition_rev2  pass                         648 s
DRC draw, seed 19, despina_rge_rev2    pass                         1,971 s
=====================================  ===========================  =======

Last lines of the release runs::

    SIGNOFF PASS rge_partition_rev2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL despina_rge_rev2 (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rge_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rge_partition_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL despina_rge (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL despina_rge_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Under the release bars nothing may stay open, so the tops fail there on the
two ``ir`` rows alone, in all three designs; the partition is signed off in
all three.

Open and not checked
--------------------

* The top is not signed off: the command's ``ir`` reads 2.94% and 2.31% on
  revision 2 (tool rows of ``signoff/pending``); the whole-die stand-in
  passes.
* Six DRC windows of the die that hold the partition's patch inside the
  top's instances were checked by no draw (listed above).
* The pressure threshold of revision 2 does not cover a head half queued
  behind up to 31 timeout halves (design review, row C32); the bench does
  not drive that case.
* No drawn mutant fell on a line that revision 2 changed; ``timeout_load``
  holds the wait to a loose bound (18,911 against 542 cycles); same-cycle
  clears of a stale drop, and an event meeting ``rst_core_n``, are not
  driven by a test.
* The SRAM and register-file views are typical only, as before.


