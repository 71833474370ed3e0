r22: release 1.5, three RTL repairs laid out at every level
===========================================================

Release 1.5 carries three repairs of the RTL into all four designs: the
signed-off 1.1 GHz layout, the kit-update ECO, revision 2 and the 1.2 GHz
grade. Each was found by directed simulation of the top level from its ports,
and each has a run of the top bench that fails on release 1.4's RTL and
passes on the new one. The partition bench also drives the head-of-order
latency behind queued flits and behind a run of tag writes, whose worst case
was longer than listed. Every design was laid out anew from the repaired RTL
by one ``make -j3 -k signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
SIGNOFF_THREADS=4`` in a clean clone of commit e0e8328, and revision 2's
top was patched and signed off again at commit 3142bb7.

.. image:: images/despina_rge_final_r22.png
   :alt: routed top with its four partitions (run r22)

.. image:: images/rge_partition_final_r22.png
   :alt: routed partition of the signed-off design (run r22)

RTL repairs
-----------

Age of a half. ``rge_shipper`` took the age as the 16-bit difference of its
cycle counter and the bucket's stamp. The scan visits a bucket once in 32
cycles, and 32 divides 65,536, so every visit of a half saw the same
remainder of its age on each wrap. The age stayed at or above ``TIMEOUT``
for only 65,536 - ``TIMEOUT`` cycles per wrap, which the visits could miss
above 65,504, so a lone index was never answered. A half older than 65,536
cycles when ``TIMEOUT`` was written read its age modulo 65,536 and closed up
to ``TIMEOUT`` cycles late. Each bucket now keeps two bits. The scan sets the
first when it sees bit 15 of the age and the second at a later visit with
bit 15 clear, and a half with the second bit counts as older than any
``TIMEOUT``. The binner's stamp write (``stamp_load``) clears both, and a
visit whose stamp was written again while it was in the pipeline marks
nothing.

Requests behind a full special-slot queue. With ``TIMEOUT`` 0, an index at
the head of the order in an open half and six address errors behind it in the
special-slot queue, the seventh error held the port and a barrier behind it
never took a slot, so the half never closed and the port stopped until
software wrote a register. ``rge_ingress`` now raises the pressure signal
while an error or barrier is held by a full special-slot queue, and the
shipper closes the head's half as it does under window pressure. Such closes
count in ``Pk_PRESSURE``.

Checks that look back across a reset. ``a_tag_read_on_time``,
``a_head_latency`` and ``a_head_latency_stalled`` in ``rge_return`` look up
to eight cycles back with ``$past``, and ``disable iff`` masks only the
cycles in reset, so after a short core reset their antecedents came from
before it. They now count only after as many cycles out of reset as they
look back (``reset_age``, outside synthesis), and the bench's cover of the
head-latency antecedents follows.

The new runs of the top bench, on release 1.4's RTL (commit 58226d2) and on
the repaired RTL:

=====================  =============================================  ==========
run                    release 1.4's RTL                              repaired
=====================  =============================================  ==========
``timeout_wrap``       fails: 8 of 8 lone halves at ``TIMEOUT``        passes
                       65,535 and 7 of 8 at 65,534 never sent, 104
                       of 104 halves 98,304 cycles old not closed
                       after ``TIMEOUT`` 0 to 65,535, 8 of 8 halves
                       65,536 cycles old late after ``TIMEOUT`` 100
``error_head``         fails: none of the 10 responses of an index,    passes,
                       8 errors and a barrier after 1,000 cycles,      slowest
                       ``req_ready`` low, on each of the four ports    round 287
                                                                       cycles
``reset_head_flit``    stops on ``a_head_latency`` from a reset 8      passes,
                       cycles after the head's value flit              176 cases
=====================  =============================================  ==========

The runs ride on existing bench runs (``timeout,timeout_wrap``,
``registers,error_head``, ``reset_core,reset_head_flit``), so every
configuration keeps eleven or twelve runs. Revision 2's bench took the new
pressure closes as unexplained timeout closes in four runs (``registers``,
``reset_core``, ``reset_ni``, ``reset_axi``) until its patch counted a
pressure close as possible while seven or more errors and barriers of a port
are unanswered.

The mutants check of the top reads 30 of 30 caught over all modules and 17 of
20 in control logic. Mutant 91, which never sets a bucket's second age bit,
survived until ``timeout_wrap`` gained a group of 104 halves that are 98,304
cycles old when ``TIMEOUT`` is written, and is now caught. Mutant 97 reads
the stale flag of the first pipeline stage from the neighbouring bucket and
survives. A stamp write in the scan cycle needs an empty open half, which
the scan already reads as empty, so the flag of that stage never changes a
mark, and the mutant is equivalent; a copy of it with prints marked no half
in the bench's final sweep of every scan phase. The flag itself is therefore
redundant, one register per partition that stays in this release. Mutants 98
and 106 are in older logic and survived before.

Queued head latency
-------------------

The partition bench's new ``queued_head`` run puts three flits ahead of a
head value, with their lanes spread over the four banks, in one other bank or
in the head's bank, and adds a run of 32 tag writes to one tag macro, with
its start swept over 15 cycles (``make partition-bench``):

===================================================  ======
case                                                 cycles
===================================================  ======
three flits ahead, lanes spread over four banks      6
three flits ahead, four lanes in one other bank      14
three flits ahead, four lanes in the head's bank     14
three flits ahead and a run of 32 tag writes         34
idle return path after a run of 32 tag writes        28
===================================================  ======

A tag write buffer writes to its macro only in cycles without a tag read,
so a full buffer stays full while its macro takes a write in every cycle,
and the head's tag read waits for the end of the run. The figures miss the
8-cycle bound and are listed in ``signoff/pending``; the RTL is unchanged
for them. ``make partition-bench-rev2`` and the grade's bench read the same
figures, and ``make partition-bench-queued-bound`` fails at bounds of 33 and
27. Runs continued across a cycle without a tag write by the close of a
one-entry half were not driven.

Flow changes
------------

Outline. The partition's width followed from the netlist and the target
utilization. The repaired RTL grew the partition to 132.89 um and the die to
627.86 um, and the grade's top, which keeps release 1.3's 624.618 um and
takes revision 2's pin places, found ``axi_araddr[0]`` outside its die
(GRT-0209). The outline is now frozen at 132.084 x 147 um and
624.618 x 155 um for every design (``flow/settings.tcl``). Global routing now
prints the router's messages when it stops with an error, which it had kept
back.

Revision 2's patch. The patch finds its nets by query and stops when the
netlist around them differs. On the rebuilt layouts it stopped three times.
Synthesis put ``close_reason[1]`` on A2 of ``enq_urgent``'s AO21, so the
patch now takes whichever AND input carries it. The reason registers' QN
nets are now wired up to M5, so the NAND2 on them branched on M4, which the
frozen check of revision 2's partition keeps (``layer/M4: 1 changes:
_08391_``); the patch now ORs the true bits from the inverters on both QN
nets, wired on M1 to M3, with the spare OR2 of group g09. At the top the
layout's repair had put slew buffers into the chain from the counters'
clear to the clock enables, and ``read_pending`` reached the read data's
AO32 through other buffers; a new procedure follows a net back through
buffers and inverters and counts the inverters, and the patch checks the
polarity of each source it takes. Partition 0's error register now reaches
its counter's enable on wires up to M7, and the branch to the NAND2 of
group g03 dropped vias from M7, which revision 2's top keeps (frozen failed
on M5 to M7 and V4 to V6 for ``_03419_``); its NAND2 is now the one of group
g06 beside the register, paired with partition 2's, and group g03 takes
partitions 1 and 3.

Revision 2's RTL checksums (``build/rev2/src/rtl.txt``) now change only
with its content, so a change of the benches no longer synthesizes and lays
out revision 2 and the grade again.

Release build
-------------

``make -j3 -k signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
SIGNOFF_THREADS=4`` ran in a clean clone of commit e0e8328: every layout
from synthesis, the eight sign-off runs and the own checks, in 9,910 s
(exit 2). Its run of ``despina_rge_rev2`` failed ``frozen`` on net
``_03419_`` (new vias V4 to V6 from the M7 wire of partition 0's error
register), which the patch of 3142bb7 mends (see Flow changes). Revision 2's
top was then patched again and signed off in a copy of that build with the
commit's checkout (``make rev2-layouts``, ``make signoff-top-rev2
SIGNOFF_FLAGS=--record``, 2,584 s), and its own checks were run there
(``make signoff-own-rev2`` and the steps after its clock-tree line, below).
The grade's top, which takes revision 2's pin places, rebuilt with the same
final DEF (SHA-256 d850768a), so its run stands. Revision 2's partition
did not change.

=====================  ============  ==========================================
configuration          verdict       open, and figures
=====================  ============  ==========================================
rge_partition          SIGNOFF PASS  29 passed; +36.0 / +8.3 ps
despina_rge            SIGNOFF OPEN  ``ir``; +66.0 / +11.5 ps
rge_partition_eco      SIGNOFF PASS  30 passed; +34.4 / +11.7 ps
despina_rge_eco        SIGNOFF OPEN  ``frozen``, ``ir``, ``goals``;
                                     +61.6 / +12.0 ps
rge_partition_rev2     SIGNOFF PASS  30 passed; +34.4 / +11.7 ps
despina_rge_rev2       SIGNOFF OPEN  ``ir``; +61.6 / +12.0 ps
rge_partition_1200     SIGNOFF PASS  30 passed; +52.8 / +5.6 ps
despina_rge_1200       SIGNOFF OPEN  ``ir``; +65.1 / +10.8 ps
=====================  ============  ==========================================

Slack is setup at SS and hold at FF in functional mode. The tops' ``ir``
rows read 2.94% and 2.31% in the signed-off design, 2.95% and 2.32% in the
ECO, 2.98% and 2.34% in revision 2 and 3.20% and 2.51% in the grade, each at
the middle node of ``u_part3``. The kit-update ECO changed nothing at the
top: no cell of the top is banned, and under the derived kit the top met
every corner (setup +61.6 ps at SS, hold +12.0 ps at FF) before any repair,
so its final DEF equals the signed-off top's. The command's ``frozen`` check
refuses a start that is the final layout itself, and the goals
``cells_added``, ``cells_removed`` and ``cells_moved`` that it measures
have no figure; these are ``tool:`` rows of ``signoff/pending``. The ECO's
partition had no banned cell either; its repair added 11 cells under the
derived kit.

Verdict lines::

    SIGNOFF PASS rge_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rge_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge_eco (not signed off): 27 passed; open: frozen, ir, goals; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rge_partition_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge_rev2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rge_partition_1200: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge_1200 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
            fail drop/VDD: 3.1957 % (at most 2), 22.4 mV at u_part3 (499.524, 79.582)
            fail drop/VSS: 2.5121 % (at most 2), 17.6 mV at u_part3 (499.716, 79.568)

Before and after, from ``scripts/record_table.py`` against the tables of the
last runs that built each layout (r18 for the signed-off design and the ECO,
r19 for revision 2, r21 for the grade); release 1.4 rebuilt the first three
unchanged.

``rge_partition``:

===========================  ============  ============  ======
figure                       1.2 (r18)     1.5 (r22)     change
===========================  ============  ============  ======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 29,717        30,474        +757
cell area (um2)              5,333.1       5,415.6       +82.5
utilization (%)              54.88         55.32         +0.44
setup, func, SS (ps)         +27.0         +36.0         +9.0
setup, func, TT (ps)         +119.5        +130.0        +10.5
setup, func, FF (ps)         +166.1        +174.0        +7.9
hold, func, SS (ps)          +24.1         +27.0         +2.9
hold, func, TT (ps)          +16.7         +17.4         +0.7
hold, func, FF (ps)          +8.1          +8.3          +0.2
setup, shift, SS (ps)        +2552.5       +2602.8       +50.3
hold, shift, FF (ps)         +8.1          +8.3          +0.2
clock insertion (ps)         272.2         284.7         +12.5
clock skew (ps)              25.1          22.8          -2.3
power, TT (mW)               55.52         55.64         +0.12
clock power, TT (mW)         3.955         3.992         +0.037
static IR drop, command (%)  0.28          0.30          +0.02
wire length (um)             250,177       249,602       -575
leakage power, TT (mW)       1.063         1.064         +0.001
===========================  ============  ============  ======

``despina_rge``:

===========================  ============  ============  ======
figure                       1.2 (r18)     1.5 (r22)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 22,512        22,958        +446
cell area (um2)              3,566.0       3,658.5       +92.5
utilization (%)              87.91         88.01         +0.10
setup, func, SS (ps)         +48.8         +66.0         +17.2
setup, func, TT (ps)         +204.4        +223.6        +19.2
setup, func, FF (ps)         +278.3        +302.5        +24.2
hold, func, SS (ps)          +32.4         +33.0         +0.6
hold, func, TT (ps)          +19.6         +19.3         -0.3
hold, func, FF (ps)          +8.7          +11.5         +2.8
setup, shift, SS (ps)        +756.4        +738.7        -17.7
hold, shift, FF (ps)         +8.7          +11.5         +2.8
clock insertion (ps)         395.1         371.0         -24.1
clock skew (ps)              19.5          19.8          +0.3
power, TT (mW)               299.60        300.34        +0.74
clock power, TT (mW)         2.750         2.736         -0.014
static IR drop, command (%)  2.93          2.94          +0.01
wire length (um)             634,132       631,255       -2,877
leakage power, TT (mW)       1.184         1.186         +0.002
===========================  ============  ============  ======

``rge_partition_eco``:

===========================  ============  ============  ======
figure                       1.2 (r18)     1.5 (r22)     change
===========================  ============  ============  ======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 29,737        30,485        +748
cell area (um2)              5,333.8       5,416.0       +82.2
utilization (%)              54.89         55.32         +0.43
setup, func, SS (ps)         +23.2         +34.4         +11.2
setup, func, TT (ps)         +116.6        +129.1        +12.5
setup, func, FF (ps)         +163.8        +172.7        +8.9
hold, func, SS (ps)          +26.1         +30.9         +4.8
hold, func, TT (ps)          +18.8         +19.3         +0.5
hold, func, FF (ps)          +11.8         +11.7         -0.1
setup, shift, SS (ps)        +2542.8       +2595.9       +53.1
hold, shift, FF (ps)         +11.8         +11.7         -0.1
clock insertion (ps)         278.7         290.8         +12.1
clock skew (ps)              28.2          24.6          -3.6
power, TT (mW)               55.74         55.85         +0.11
clock power, TT (mW)         4.017         4.054         +0.037
static IR drop, command (%)  0.29          0.32          +0.03
wire length (um)             250,194       249,608       -586
leakage power, TT (mW)       1.063         1.064         +0.001
===========================  ============  ============  ======

``despina_rge_eco``:

===========================  ============  ============  ======
figure                       1.2 (r18)     1.5 (r22)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 22,541        22,958        +417
cell area (um2)              3,567.7       3,658.5       +90.8
utilization (%)              87.91         88.01         +0.10
setup, func, SS (ps)         +43.8         +61.6         +17.8
setup, func, TT (ps)         +201.6        +223.1        +21.5
setup, func, FF (ps)         +275.9        +300.9        +25.0
hold, func, SS (ps)          +32.5         +33.4         +0.9
hold, func, TT (ps)          +19.7         +19.4         -0.3
hold, func, FF (ps)          +11.5         +12.0         +0.5
setup, shift, SS (ps)        +752.0        +732.6        -19.4
hold, shift, FF (ps)         +11.5         +12.0         +0.5
clock insertion (ps)         396.9         372.3         -24.6
clock skew (ps)              19.9          20.9          +1.0
power, TT (mW)               300.61        301.33        +0.72
clock power, TT (mW)         2.782         2.769         -0.013
static IR drop, command (%)  2.94          2.95          +0.01
wire length (um)             634,135       631,255       -2,880
leakage power, TT (mW)       1.184         1.186         +0.002
===========================  ============  ============  ======

``rge_partition_rev2``:

===========================  ================  ============  ======
figure                       revision 2 (r19)  1.5 (r22)     change
===========================  ================  ============  ======
verdict                      SIGNOFF PASS      SIGNOFF PASS
placed cells                 29,737            30,485        +748
cell area (um2)              5,333.8           5,416.0       +82.2
utilization (%)              54.89             55.32         +0.43
setup, func, SS (ps)         +23.2             +34.4         +11.2
setup, func, TT (ps)         +116.6            +129.1        +12.5
setup, func, FF (ps)         +163.8            +172.7        +8.9
hold, func, SS (ps)          +26.1             +30.9         +4.8
hold, func, TT (ps)          +18.8             +19.3         +0.5
hold, func, FF (ps)          +11.8             +11.7         -0.1
setup, shift, SS (ps)        +2542.8           +2595.9       +53.1
hold, shift, FF (ps)         +11.8             +11.7         -0.1
clock insertion (ps)         278.7             290.8         +12.1
clock skew (ps)              28.2              24.6          -3.6
power, TT (mW)               55.72             56.48         +0.76
clock power, TT (mW)         4.016             4.108         +0.092
static IR drop, command (%)  0.29              0.32          +0.03
wire length (um)             250,236           249,640       -596
leakage power, TT (mW)       1.063             1.063         +0.000
===========================  ================  ============  ======

``rge_partition_1200``:

===========================  =============  ============  ======
figure                       1.2 GHz (r21)  1.5 (r22)     change
===========================  =============  ============  ======
verdict                      SIGNOFF PASS   SIGNOFF PASS
placed cells                 30,169         30,475        +306
cell area (um2)              5,310.5        5,358.6       +48.1
utilization (%)              54.76          55.02         +0.26
setup, func, SS (ps)         +55.4          +52.8         -2.6
setup, func, TT (ps)         +137.4         +132.3        -5.1
setup, func, FF (ps)         +175.5         +174.9        -0.6
hold, func, SS (ps)          +27.0          +21.7         -5.3
hold, func, TT (ps)          +15.9          +17.5         +1.6
hold, func, FF (ps)          +3.7           +5.6          +1.9
setup, shift, SS (ps)        +2651.5        +2660.0       +8.5
hold, shift, FF (ps)         +3.7           +5.6          +1.9
clock insertion (ps)         272.7          282.5         +9.8
clock skew (ps)              40.9           52.7          +11.8
power, TT (mW)               60.17          60.52         +0.35
clock power, TT (mW)         3.398          3.669         +0.271
static IR drop, command (%)  0.25           0.32          +0.07
wire length (um)             253,568        255,579       +2,011
leakage power, TT (mW)       1.068          1.066         -0.002
===========================  =============  ============  ======

``despina_rge_1200``:

===========================  =============  ============  ======
figure                       1.2 GHz (r21)  1.5 (r22)     change
===========================  =============  ============  ======
verdict                      SIGNOFF OPEN   SIGNOFF OPEN
placed cells                 23,043         23,277        +234
cell area (um2)              3,640.6        3,640.4       -0.2
utilization (%)              87.99          87.99         +0.00
setup, func, SS (ps)         +9.8           +65.1         +55.3
setup, func, TT (ps)         +142.7         +189.7        +47.0
setup, func, FF (ps)         +219.7         +245.5        +25.8
hold, func, SS (ps)          +32.9          +33.2         +0.3
hold, func, TT (ps)          +19.1          +19.7         +0.6
hold, func, FF (ps)          +11.1          +10.8         -0.3
setup, shift, SS (ps)        +677.8         +674.5        -3.3
hold, shift, FF (ps)         +11.1          +10.8         -0.3
clock insertion (ps)         394.8          432.4         +37.6
clock skew (ps)              37.4           19.0          -18.4
power, TT (mW)               324.27         325.80        +1.53
clock power, TT (mW)         3.230          3.805         +0.575
static IR drop, command (%)  3.18           3.20          +0.02
wire length (um)             642,935        640,237       -2,698
leakage power, TT (mW)       1.199          1.198         -0.001
===========================  =============  ============  ======

``despina_rge_rev2``:

===========================  ================  ============  ======
figure                       revision 2 (r19)  1.5 (r22)     change
===========================  ================  ============  ======
verdict                      SIGNOFF OPEN      SIGNOFF OPEN
placed cells                 22,541            22,958        +417
cell area (um2)              3,567.7           3,658.5       +90.8
utilization (%)              87.91             88.01         +0.10
setup, func, SS (ps)         +43.8             +61.6         +17.8
setup, func, TT (ps)         +200.5            +223.1        +22.6
setup, func, FF (ps)         +275.3            +300.9        +25.6
hold, func, SS (ps)          +32.5             +33.4         +0.9
hold, func, TT (ps)          +19.7             +19.4         -0.3
hold, func, FF (ps)          +11.5             +12.0         +0.5
setup, shift, SS (ps)        +752.0            +732.6        -19.4
hold, shift, FF (ps)         +11.5             +12.0         +0.5
clock insertion (ps)         397.0             372.3         -24.7
clock skew (ps)              19.9              20.9          +1.0
power, TT (mW)               300.50            305.24        +4.74
clock power, TT (mW)         2.783             2.779         -0.004
static IR drop, command (%)  2.94              2.98          +0.04
wire length (um)             634,526           631,623       -2,903
leakage power, TT (mW)       1.184             1.186         +0.002
===========================  ================  ============  ======

The partitions gained 9 to 11 ps of setup at SS over release 1.2's layouts
with 757 more placed cells in the same outline (utilization 55.32% against
54.88%), and the 1.1 GHz tops gained about 17 ps. The grade's top reads
+65.1 ps where release 1.4 read +9.8 ps on ``rsp1_ready``; its hold repair
no longer made that port's buffer a delay cell. The grade's partition lost
2.6 ps of setup and reads 52.7 ps of clock skew in the command's figure, and
the own check of the clock tree fails on it (below).

Hold buffers, counted by ``scripts/cell_classes.tcl`` on the final
databases (partition / top): 1,217 / 1,130 signed off, 1,228 / 1,130 in the
ECO and revision 2, 976 / 926 in the grade, against the goals of 2,300 and
1,800; no cell is left without a class. SLVT stands at 0% in the 1.1 GHz
designs and at 1.16% (partition) and 5.05% (top) in the grade.

Own checks
----------

``make signoff`` runs every own check after the sign-off runs, one target
at a time. ``make clock-tree`` failed in three designs (below), which stopped
the recipes of ``signoff-own-eco``, ``signoff-own-rev2`` and
``signoff-own-1200`` after that line; the steps after it (spares, partition
loads, banned cells, frozen macros, the partition bench and the worst paths)
were then run by hand with the same variables, revision 2's on the
re-patched layouts of 3142bb7.

======================  ===========  ===========  ===========  ===========
check                   signed off   ECO          revision 2   1.2 GHz
======================  ===========  ===========  ===========  ===========
scan shift, reset X     pass         pass         pass         pass
flat timing, func       +53.5 /      +45.4 /      +45.4 /      +58.2 /
(setup SS / hold FF)    +8.5 ps      +11.8 ps     +11.8 ps     +11.5 ps
flat timing, shift      pass         pass         pass         pass
clock insertion /       394.6 /      402.3 /      402.3 /      423.9 /
skew, SS (ps)           56.1         63.3         63.3         54.8
skew inside a           43.0         44.4         44.4         **53.7**
partition, SS (ps)
top registers against   28.8         **33.8**     **33.8**     6.2
partitions, SS (ps)
partition loads         30.7 / 1.35  30.8 / 1.45  30.8 / 1.45  32.2 / 3.15
(35 / 5 fF budgets)
whole-die drop, top     1.66 / 1.53  1.66 / 1.53  1.67 / 1.53  1.76 / 1.62
VDD / VSS (%)
banned cells, spares,   pass         pass         pass         pass
frozen macros
======================  ===========  ===========  ===========  ===========

Figures in bold fail their limits (50 and 30 ps). In the ECO design the top
registers stand 33.8 ps ahead of the partitions' mean at SS (32.3 at TT,
31.5 at FF): the ECO left the top's tree as signed off, where the balance
reads 28.8 ps, while the partitions' trees grew by about 5.5 ps on the
derived kit. The top's clock tree stage had balanced its registers against
the partitions' views within 5.4 ps at its placement estimate (384.9 ps
against 379.5 ps), and the routed layout reads them 28.8 ps apart; that gap
was not traced. Revision 2 keeps the ECO's tree. In the grade's partition the
registers alone span 372.0 to 422.9 ps at SS, so its tree, not the SRAM
clock advance, sets the 53.7 ps; TT (36.7 ps) and FF pass. Both misses are
rows of ``signoff/pending``; setup and hold pass at every corner at both
levels and through the hierarchy. The check's faulty inputs fail as before,
as do those of every other own check but two, whose fault patches no longer
applied to the top bench (r23 tells how they were mended).

Not run and open
----------------

* No ``signoff run --release`` was run for release 1.5, and no further DRC
  draw beyond the one of each sign-off run.
* The tops' ``ir`` rows, the ECO top's ``frozen`` and goals rows, the
  queued head latency and the two clock-tree misses above stay open in
  ``signoff/pending``.
* The revision-2 top's own checks and sign-off run were made in a copy of
  the release build at 3142bb7, not in the clean clone's single ``make
  signoff``.
* The grade's ``--early`` run of the top and the floorplan comparison are
  not in CI.
* The gap between the top clock tree stage's balance and the routed
  layout's, and the cause of the grade partition's wider tree, were not
  traced.
