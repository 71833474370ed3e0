r24: release 1.6, the tag read no longer waits for tag writes
=============================================================

Release 1.6 carries one repair of the return path into all four designs:
the signed-off 1.1 GHz layout, the kit-update ECO, revision 2 and the
1.2 GHz grade. Every layout was built anew from the repaired RTL, revision 2
was patched again on the new kit-update layouts, and all eight
configurations were signed off again by one ``make -j3 -k signoff
SIGNOFF_FLAGS=--record PNR_THREADS=8 SIGNOFF_THREADS=4`` in a clean clone of
commit efdcb17.

.. image:: images/despina_rge_final_r24.png
   :alt: routed top with its four partitions (run r24)

.. image:: images/rge_partition_final_r24.png
   :alt: routed partition of the signed-off design (run r24)

Fault and repair
----------------

``rge_return`` started a tag read only when neither tag write buffer was
full, and a buffer wrote to its macro only in a cycle without a tag read.
During a run of pair writes to one tag macro each tag read added an entry to
that macro's buffer, three reads filled it, and from then on the full buffer
wrote one entry and took one in every cycle of the run, so the next tag read
waited until two cycles after the run's last write. One pair per bucket gives
a run of 32 cycles, and runs continued across the closes of one-entry
halves. Release 1.5 listed the result as a miss: 34 cycles behind three
flits and 28 on an idle return path, against the 8-cycle bound from the
partition's pins.

The tag read now always goes first. Each buffer raises a hold for its macro
when it will hold three or more entries. A pair write reaches its buffer in
the cycle after the binner takes it, so with the hold no buffer overflows
whatever the tag reads do (``a_buffer_overflow``). ``rge_binner`` holds an
index whose pair write would go to a held macro in its stage, and refuses a
close whose padded pair would. ``rge_shipper`` starts a barrier's sweep
again on a refused close, and a refused timeout or window-pressure close is
decided again at the bucket's next scan visit, 32 cycles later. A timeout
close can therefore come 32 cycles later than the 40-cycle figure for each
refusal, which the interface now states. ``a_tag_read_on_time`` holds
without its condition on full buffers. The pipeline model follows the new
arbitration (``make model``: return_pipe.m 6,047,574 states in 213 s, no
error).

Tests
-----

The partition bench's ``queued_head`` run now holds the idle-path cases to
the 8-cycle bound and the queued cases to 14, and adds a run of timeout
closes of one-entry halves, each followed by indices to the same bucket, and
a barrier whose sweep closes 32 one-entry halves. The top bench gains
``tag_run`` (riding on ``latency``), which drives a run of 32 pair writes
from the requester port while the network returns three flits of another
list and then the head's flit, and holds the head value to one network cycle
and 12 core cycles from ``ni_val_*`` to ``rsp_data``.

Figures of ``make partition-bench`` in this run's ``make signoff``
(revision 1; ``make partition-bench-rev2`` reads the same for revision 2 and
at 0.833 ns for the grade), and of the same bench on a copy of release 1.5's
RTL (commit e0c25d7) with the new testbench, run while the change was made:

=================================================  ============  ============
``queued_head`` case (longest over the sweep)      release 1.5   release 1.6
=================================================  ============  ============
three flits ahead, lanes spread / one bank / the   6 / 14 / 14   6 / 14 / 14
head's bank
three flits ahead and a run of 32 pair writes      34, fails     14
idle return path, a run of 32 pair writes          28, fails     5
idle return path, a run of timeout closes          28, fails     5
idle return path, a barrier's run of closes        28, fails     5
=================================================  ============  ============

The run's notes show that each sweep meets the writes at every phase::

    idle_run: phases -12 to 2 took 5 5 5 5 5 5 5 5 5 5 5 5 5 5 5 cycles, longest first at phase -12
    idle_run: the head's tag read met tag writes on both sides at phases 111111111111111
    idle_run: the run's 32 indices took up to 17 cycles more than one a cycle
    timeout_run: the first pass of the scan closed 15 to 23 of the 32 one-entry halves

The last line shows refused timeout closes asked again on the next pass.
The top bench's ``tag_run`` reads 11.0 to 12.1 core cycles over its sweep
(bound 13.1) and on release 1.5's RTL 30.8 to 33.0. ``make
partition-bench-queued-bound`` fails at bounds of 13 and 4, as it must.
The latency run on the top bench now allows the partition 5 cycles instead
of 9 and reads 13.2 core cycles against 19.1. The throughput goal holds:
3.628 indices a cycle on the signed-off design's bench, 3.583 on revision 2's
and 3.284 on the grade's, and back-to-back indices to one bucket never raise
the hold (two macros in turn, one write in four cycles each).

Revision 2's partition bench failed its workload run on the repaired RTL
(``P0_PRESSURE reads 1, expected 0 to 0``): a window-pressure close raised by
a full special-slot queue, which its patch had not counted in the partition
bench as the top bench does. The bench patch now counts a pressure close as
possible while seven or more errors and barriers of the port are
unanswered, and the run passes; with that rule switched off it fails as
before.

Flow changes
------------

Scan reorder. The grade's placement repair put an INVx1 and a CKINVDCx20
between two flops of a scan chain, and the chain walk after the clock tree,
which took only BUF and INV cells, stopped the grade partition's clock-tree
stage (``chain 3: 0 scan data pins after _01083_``). The walk now also takes
CKINVDC and HB cells.

Revision 2's partition patch. Synthesis now builds enq_urgent's D input as an
OR2 of !closed_valid and a NOR2 of the reason's upper bit QN and close_valid's
QN, so the patch, written for an AO21, stopped. The OR2's !closed_valid input
now takes an OR2 (spare group g09) of !closed_valid and close_valid &
closed_reason[0], a NOR2 (group g05) of a buffered copy of close_valid's QN and
the lower bit inverted back by a spare inverter (g09). Three earlier tries
failed the frozen check: moving the NOR2's pin off the upper bit's QN pruned a
branch that came down from M4, and branches added to close_valid's inverted
copy and to evt_timeout's D input were joined to their M5 wires by new vias.
The patch takes copies of close_valid's QN and of !closed_valid that are wired
on M1 to M3, found by walking their buffer trees.

Revision 2's routing session. A patch net that only lost pins and is wired
above the patch's layers is now held with its pruned wires, so that its wires
do not raise the router's top layer for the new nets (the partition's 37 um
new net had gone up to M5). A trial that capped the router's top layer at the
patch's showed that the router then removes kept vias above it.

Revision 2's top patch. Word 0 of the register read (``_07282_`` in this
layout) runs on an M5 spine past spare group g07, and the NOR2 and AO22 pins
in the group's upper rows were joined to it by new VIA45s. Word 0 now enters
the group once, at the spare buffer of its lowest row beside the spine's M4
stub, and the buffer feeds both gates.

Release build
-------------

``make -j3 -k signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
SIGNOFF_THREADS=4`` ran in a clean clone of commit efdcb17 in 9,395 s (exit
2). Every layout was built from synthesis, all eight sign-off runs ended as
below, and every own check passed. Two fault cases of the own checks no
longer failed, which stopped ``signoff-own-rev2`` and ``signoff-own-1200``:
the late-partition fault of the flat timing left the grade at +3.1 ps, and
the splice fault cut a net of the old partition patch that no longer exists.
Both were mended in eec0ddc, and ``make -j1 -k signoff-own-rev2
signoff-own-1200`` then ran whole in the same build with the mended files
(1,108 s, exit 0). The 1.1 GHz design's and the ECO's flat-timing faults ran
with the old fault and failed as intended; the new fault was run by hand on
the 1.1 GHz design and fails at -160.3 ps.

=====================  ============  ==========================================
configuration          verdict       open, and figures
=====================  ============  ==========================================
rge_partition          SIGNOFF PASS  28 passed; +11.9 / +8.0 ps
despina_rge            SIGNOFF OPEN  ``ir``; +76.3 / +3.8 ps
rge_partition_eco      SIGNOFF PASS  29 passed; +11.4 / +11.5 ps
despina_rge_eco        SIGNOFF OPEN  ``ir``; +69.9 / +10.5 ps
rge_partition_rev2     SIGNOFF PASS  29 passed; +11.4 / +11.5 ps
despina_rge_rev2       SIGNOFF OPEN  ``ir``; +69.9 / +10.6 ps
rge_partition_1200     SIGNOFF PASS  29 passed; +37.4 / +9.5 ps
despina_rge_1200       SIGNOFF OPEN  ``ir``; +49.1 / +11.9 ps
=====================  ============  ==========================================

Slack is setup at SS and hold at FF in functional mode. The clone lies
outside the checkout's parent folder, so the ``lock`` check found no locked
limits to compare and is not applicable in all eight runs, as in r23. The
tops' ``ir`` rows read 2.97% and 2.33% in the signed-off design, 2.98% and
2.34% in the ECO, 3.02% and 2.37% in revision 2 and 3.21% and 2.52% in the
grade, each at the middle node of ``u_part3``; these are ``tool:`` rows of
``signoff/pending``. This time the kit-update ECO changed the top (58 cells
added, 115 resized, 222 nets rerouted; the partition 8 added and 5 resized),
so the ECO top's ``frozen`` check and its goals ran and passed, and their
``tool:`` rows were taken out of ``signoff/pending``. Revision 2 changed no
cell (0 added, removed, resized or moved) and rerouted 9 nets in the
partition and 25 at the top, with no change on M4 to M9 in the partition or
M5 to M9 at the top.

Verdict lines::

    SIGNOFF PASS rge_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rge_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS rge_partition_rev2: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS rge_partition_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN despina_rge_eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF OPEN despina_rge_rev2 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF OPEN despina_rge_1200 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
            fail drop/VDD: 2.9663 % (at most 2), 20.8 mV at u_part3 (499.524, 79.582)
            fail drop/VSS: 2.3319 % (at most 2), 16.3 mV at u_part3 (499.716, 79.568)

The mutant draws read 100% overall and 80% (16 of 20) in control logic at the
top, and 96.7% and 95% in the partition, with full line and branch coverage.
The top's survivors are 96 (the redundant stale flag, equivalent), 97, 105
and 109 (the binner's ``tag_wr_valid`` reset, the network port's RUN state
and the flush request synchronizer's second stage, each shown equivalent at
the ports by ``make mutant-equivalence``, which passed in this run); the
partition's are 6 (a clock gate, also covered there) and 93, which holds
bit 5 of the sweep counter's decrement at 0, equivalent because the counter
never exceeds 32 (by reasoning, no check).

Before and after, from ``scripts/record_table.py`` against the tables of r22.
The partition's setup slack at SS fell from +36.0 to +11.9 ps. Its worst path
now runs from the input port ``val_data[61]`` to the value queue's entry
register ``u_return.g_entry[2].data[61]`` under the port budget, not through
the changed binner logic; why that path lost slack in the new placement was
not traced.

``rge_partition``:

===========================  ============  ============  ======
figure                       1.5 (r22)     1.6 (r24)     change
===========================  ============  ============  ======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 30,474        30,823        +349
cell area (um2)              5,415.6       5,455.7       +40.1
utilization (%)              55.32         55.53         +0.21
setup, func, SS (ps)         +36.0         +11.9         -24.1
setup, func, TT (ps)         +130.0        +113.0        -17.0
setup, func, FF (ps)         +174.0        +165.3        -8.7
hold, func, SS (ps)          +27.0         +22.7         -4.3
hold, func, TT (ps)          +17.4         +13.7         -3.7
hold, func, FF (ps)          +8.3          +8.0          -0.3
setup, shift, SS (ps)        +2602.8       +2601.8       -1.0
hold, shift, FF (ps)         +8.3          +8.0          -0.3
clock insertion (ps)         284.7         294.1         +9.4
clock skew (ps)              22.8          27.0          +4.2
power, TT (mW)               55.64         56.19         +0.55
clock power, TT (mW)         3.992         4.377         +0.385
static IR drop, command (%)  0.30          0.31          +0.01
wire length (um)             249,602       255,261       +5,659
leakage power, TT (mW)       1.064         1.063         -0.001
===========================  ============  ============  ======

``despina_rge``:

===========================  ============  ============  ======
figure                       1.5 (r22)     1.6 (r24)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 22,958        22,372        -586
cell area (um2)              3,658.5       3,573.4       -85.1
utilization (%)              88.01         87.92         -0.09
setup, func, SS (ps)         +66.0         +76.3         +10.3
setup, func, TT (ps)         +223.6        +238.8        +15.2
setup, func, FF (ps)         +302.5        +294.3        -8.2
hold, func, SS (ps)          +33.0         +30.0         -3.0
hold, func, TT (ps)          +19.3         +20.7         +1.4
hold, func, FF (ps)          +11.5         +3.8          -7.7
setup, shift, SS (ps)        +738.7        +755.0        +16.3
hold, shift, FF (ps)         +11.5         +3.8          -7.7
clock insertion (ps)         371.0         402.4         +31.4
clock skew (ps)              19.8          34.9          +15.1
power, TT (mW)               300.34        302.34        +2.00
clock power, TT (mW)         2.736         2.691         -0.045
static IR drop, command (%)  2.94          2.97          +0.03
wire length (um)             631,255       631,537       +282
leakage power, TT (mW)       1.186         1.185         -0.001
===========================  ============  ============  ======

``rge_partition_eco``:

===========================  ============  ============  ======
figure                       1.5 (r22)     1.6 (r24)     change
===========================  ============  ============  ======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 30,485        30,831        +346
cell area (um2)              5,416.0       5,456.1       +40.1
utilization (%)              55.32         55.54         +0.22
setup, func, SS (ps)         +34.4         +11.4         -23.0
setup, func, TT (ps)         +129.1        +111.7        -17.4
setup, func, FF (ps)         +172.7        +165.0        -7.7
hold, func, SS (ps)          +30.9         +33.0         +2.1
hold, func, TT (ps)          +19.3         +19.3         +0.0
hold, func, FF (ps)          +11.7         +11.5         -0.2
setup, shift, SS (ps)        +2595.9       +2595.4       -0.5
hold, shift, FF (ps)         +11.7         +11.5         -0.2
clock insertion (ps)         290.8         302.8         +12.0
clock skew (ps)              24.6          28.6          +4.0
power, TT (mW)               55.85         56.42         +0.57
clock power, TT (mW)         4.054         4.445         +0.391
static IR drop, command (%)  0.32          0.31          -0.01
wire length (um)             249,608       255,265       +5,657
leakage power, TT (mW)       1.064         1.063         -0.001
===========================  ============  ============  ======

``despina_rge_eco``:

===========================  ============  ============  ======
figure                       1.5 (r22)     1.6 (r24)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 22,958        22,430        -528
cell area (um2)              3,658.5       3,577.1       -81.4
utilization (%)              88.01         87.92         -0.09
setup, func, SS (ps)         +61.6         +69.9         +8.3
setup, func, TT (ps)         +223.1        +224.9        +1.8
setup, func, FF (ps)         +300.9        +292.3        -8.6
hold, func, SS (ps)          +33.4         +30.6         -2.8
hold, func, TT (ps)          +19.4         +21.0         +1.6
hold, func, FF (ps)          +12.0         +10.5         -1.5
setup, shift, SS (ps)        +732.6        +750.3        +17.7
hold, shift, FF (ps)         +12.0         +10.5         -1.5
clock insertion (ps)         372.3         403.9         +31.6
clock skew (ps)              20.9          34.8          +13.9
power, TT (mW)               301.33        303.42        +2.09
clock power, TT (mW)         2.769         2.723         -0.046
static IR drop, command (%)  2.95          2.98          +0.03
wire length (um)             631,255       631,537       +282
leakage power, TT (mW)       1.186         1.185         -0.001
===========================  ============  ============  ======

``rge_partition_rev2``:

===========================  ============  ============  ======
figure                       1.5 (r22)     1.6 (r24)     change
===========================  ============  ============  ======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 30,485        30,831        +346
cell area (um2)              5,416.0       5,456.1       +40.1
utilization (%)              55.32         55.54         +0.22
setup, func, SS (ps)         +34.4         +11.4         -23.0
setup, func, TT (ps)         +129.1        +111.7        -17.4
setup, func, FF (ps)         +172.7        +164.3        -8.4
hold, func, SS (ps)          +30.9         +33.0         +2.1
hold, func, TT (ps)          +19.3         +19.3         +0.0
hold, func, FF (ps)          +11.7         +11.5         -0.2
setup, shift, SS (ps)        +2595.9       +2595.4       -0.5
hold, shift, FF (ps)         +11.7         +11.5         -0.2
clock insertion (ps)         290.8         302.8         +12.0
clock skew (ps)              24.6          28.6          +4.0
power, TT (mW)               56.48         57.12         +0.64
clock power, TT (mW)         4.108         4.498         +0.390
static IR drop, command (%)  0.32          0.31          -0.01
wire length (um)             249,640       255,403       +5,763
leakage power, TT (mW)       1.063         1.063         +0.000
===========================  ============  ============  ======

``despina_rge_rev2``:

===========================  ============  ============  ======
figure                       1.5 (r22)     1.6 (r24)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 22,958        22,430        -528
cell area (um2)              3,658.5       3,577.1       -81.4
utilization (%)              88.01         87.92         -0.09
setup, func, SS (ps)         +61.6         +69.9         +8.3
setup, func, TT (ps)         +223.1        +225.9        +2.8
setup, func, FF (ps)         +300.9        +292.3        -8.6
hold, func, SS (ps)          +33.4         +30.6         -2.8
hold, func, TT (ps)          +19.4         +21.0         +1.6
hold, func, FF (ps)          +12.0         +10.6         -1.4
setup, shift, SS (ps)        +732.6        +750.3        +17.7
hold, shift, FF (ps)         +12.0         +10.6         -1.4
clock insertion (ps)         372.3         404.0         +31.7
clock skew (ps)              20.9          34.8          +13.9
power, TT (mW)               305.24        307.42        +2.18
clock power, TT (mW)         2.779         2.732         -0.047
static IR drop, command (%)  2.98          3.02          +0.04
wire length (um)             631,623       631,879       +256
leakage power, TT (mW)       1.186         1.185         -0.001
===========================  ============  ============  ======

``rge_partition_1200``:

===========================  ============  ============  ======
figure                       1.5 (r22)     1.6 (r24)     change
===========================  ============  ============  ======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 30,475        30,890        +415
cell area (um2)              5,358.6       5,440.7       +82.1
utilization (%)              55.02         55.45         +0.43
setup, func, SS (ps)         +52.8         +37.4         -15.4
setup, func, TT (ps)         +132.3        +127.6        -4.7
setup, func, FF (ps)         +174.9        +174.6        -0.3
hold, func, SS (ps)          +21.7         +32.4         +10.7
hold, func, TT (ps)          +17.5         +20.1         +2.6
hold, func, FF (ps)          +5.6          +9.5          +3.9
setup, shift, SS (ps)        +2660.0       +2653.7       -6.3
hold, shift, FF (ps)         +5.6          +9.5          +3.9
clock insertion (ps)         282.5         283.4         +0.9
clock skew (ps)              52.7          31.5          -21.2
power, TT (mW)               60.52         60.73         +0.21
clock power, TT (mW)         3.669         3.839         +0.170
static IR drop, command (%)  0.32          0.30          -0.02
wire length (um)             255,579       259,159       +3,580
leakage power, TT (mW)       1.066         1.073         +0.007
===========================  ============  ============  ======

``despina_rge_1200``:

===========================  ============  ============  ======
figure                       1.5 (r22)     1.6 (r24)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 23,277        22,863        -414
cell area (um2)              3,640.4       3,601.1       -39.3
utilization (%)              87.99         87.95         -0.04
setup, func, SS (ps)         +65.1         +49.1         -16.0
setup, func, TT (ps)         +189.7        +171.2        -18.5
setup, func, FF (ps)         +245.5        +236.0        -9.5
hold, func, SS (ps)          +33.2         +26.3         -6.9
hold, func, TT (ps)          +19.7         +17.9         -1.8
hold, func, FF (ps)          +10.8         +11.9         +1.1
setup, shift, SS (ps)        +674.5        +656.1        -18.4
hold, shift, FF (ps)         +10.8         +11.9         +1.1
clock insertion (ps)         432.4         402.8         -29.6
clock skew (ps)              19.0          39.6          +20.6
power, TT (mW)               325.80        326.12        +0.32
clock power, TT (mW)         3.805         3.082         -0.723
static IR drop, command (%)  3.20          3.21          +0.01
wire length (um)             640,237       639,067       -1,170
leakage power, TT (mW)       1.198         1.200         +0.002
===========================  ============  ============  ======

Own checks
----------

======================  ===========  ===========  ===========  ===========
check                   signed off   ECO          revision 2   1.2 GHz
======================  ===========  ===========  ===========  ===========
scan shift, reset X     pass         pass         pass         pass
flat timing, func       +29.2 /      +19.5 /      +17.3 /      +34.2 /
(setup SS / hold FF)    +9.2 ps      +12.1 ps     +12.1 ps     +12.1 ps
flat timing, shift      pass         pass         pass         pass
clock insertion /       410.6 /      421.4 /      421.4 /      409.0 /
skew, SS (ps)           52.6         62.5         62.5         63.2
skew inside a           37.0         39.9         39.9         30.7
partition, SS (ps)
top registers against   9.3          16.7         16.7         12.9
partitions, SS (ps)
partition loads         32.0 / 1.29  32.0 / 1.38  32.0 / 1.38  32.1 / 3.46
(35 / 5 fF budgets)
whole-die drop, top     1.66 / 1.53  1.66 / 1.53  1.67 / 1.54  1.76 / 1.62
VDD / VSS (%)
banned cells, spares,   pass         pass         pass         pass
frozen macros
======================  ===========  ===========  ===========  ===========

The two clock-tree misses of release 1.5 (33.8 ps between the top's and the
partitions' registers in the ECO and revision 2, 53.7 ps inside the grade's
partition) are gone on the new layouts, and their project rows were taken
out of ``signoff/pending``; no change of the clock flow was made for them, so
their cause stays untraced. Hold buffers, counted by
``scripts/cell_classes.tcl`` on the signed-off design: 1,412 in the
partition and 792 at the top, against 2,300 and 1,800; the other designs
were not counted. SLVT stands at 0% in the 1.1 GHz designs and at 2.94%
(partition) and 4.93% (top) in the grade.

Not run and open
----------------

* No ``signoff run --release`` was run for release 1.6, and no DRC draw
  beyond the one of each sign-off run.
* The tops' ``ir`` rows and the queued head latency (14 cycles behind three
  one-bank flits) stay open in ``signoff/pending``.
* A refused timeout close comes 32 cycles later per refusal; no bench run
  measures the worst lateness.
* The whole ``make signoff`` was not rerun after eec0ddc; the two own-check
  targets it stopped were.
* Pressure closes were not driven as a run of tag writes, since one is
  pending at a time.
