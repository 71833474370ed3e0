r25: release 1.7, a close writes no tag
=======================================

Release 1.7 carries one repair of the binner into all four designs: the
signed-off 1.1 GHz layout, the kit-update ECO, revision 2 and the 1.2 GHz
grade. Every layout was built anew from synthesis, revision 2 was patched
again on the new kit-update layouts, and all eight configurations were
signed off again by one ``make -j3 -k signoff SIGNOFF_FLAGS=--record
PNR_THREADS=8 SIGNOFF_THREADS=4`` in a clean clone of commit 6e42772.

.. image:: images/despina_rge_final_r25.png
   :alt: routed top with its four partitions (run r25)

.. image:: images/rge_partition_final_r25.png
   :alt: routed partition of the signed-off design (run r25)

Fault and repair
----------------

Release 1.6 held the binner's pair writes while a tag write buffer was
nearly full, so that a tag read never waits. It also refused a close whose
padded pair would go to a held tag macro. ``rge_shipper`` decided a refused
timeout or window-pressure close again only at the bucket's next scan visit,
32 cycles later, and started a barrier's sweep again over all 32 buckets. A
timeout close could therefore come a scan round past its 40-cycle bound, and
a barrier whose sweep closed 32 one-entry halves while the return path read
tags held ``req_ready`` low for about 100 cycles instead of about 36. No
hold that clears in a few cycles can mend the sweep: 32 padded pairs to one
tag macro in 36 cycles do not fit beside tag reads in two cycles of three.

A close now writes no tag. ``rge_binner`` keeps its pair tag register for
each half. A close with an odd count writes its last offset to the bucket
macro as before, and its last tag stays in the closed half's register until
the half is released, since no index can load a busy half's register.
``rge_return`` reads the count and pair tag of the flit's half from the
binner at each tag read; when the count is odd and the flit is
``count[3:2]``, the read takes the even lane of tag macro ``count[1]`` from
the registered pair tag and reads the odd lane as 0. The hold now applies
to index pair writes alone, no close is refused, ``close_refused`` is gone,
and a barrier's sweep runs once. The partition grows by 320 flip-flops and
the read port's multiplexers (32,182 cells in the flow against 30,823).

The pipeline model writes each tag at its own index and never wrote a tag at
a close, so it already matches the new close. It was not changed and was
not run again.

Tests
-----

The top bench gains two directed tests on one requester port, each swept
over the timing of the returning flits. In both, 16 indices to each of 17
nodes close full halves whose lists leave while the network keeps their 68
value flits. ``timeout_tag`` (riding on ``latency,tag_run``) ages a lone
index under ``TIMEOUT`` 400 while one index to each other node opens a
one-entry half, returns the 68 flits 4 to 44 cycles before the lone half
comes of age, and six cycles later sends a second index to each other node,
so that tag macro 0 takes 31 pair writes while the return path reads tags in
two cycles of three. The lone half's list must leave within 400 + 40 + 17 +
4 = 461 core cycles of its index. ``barrier_tag`` (riding on the pressure
run) opens a one-entry half in each of the 32 buckets, returns the 68 flits
and sends a barrier 6 to 20 cycles later, then 8 indices to buckets whose
other half is free; ``req_ready`` may be low for at most 40 cycles after the
barrier is taken. Both tests run in the bench lists of all eight
configurations. Figures of the same bench, on release 1.6's RTL (commit
c238143) and on the repaired RTL, run while the change was made through the
sign-off command's bench check (revision 2 with its RTL patch applied to
both):

==========================  ===============  ===============  ===============
worst trial, core cycles    1.1 GHz          revision 2       1.2 GHz
==========================  ===============  ===============  ===============
``timeout_tag`` (<= 461)    498, fails /     483, fails /     491, fails /
release 1.6 / 1.7           455              454              452
``barrier_tag`` (<= 40)     102, fails /     102, fails /     102, fails /
release 1.6 / 1.7           36               36               36
==========================  ===============  ===============  ===============

On release 1.6's RTL 14 to 19 of the 41 timeout trials are late, the ones in
which the close meets the hold, and all 15 barrier trials. On the repaired
RTL the lone list leaves 421 to 455 cycles after its index, 6 cycles inside
the bound at worst, and ``req_ready`` is low for 36 cycles in every barrier
trial.

The partition bench's ``timeout_run`` and ``barrier_run`` cases measure the
head latency while a run of closes passes the head's tag read. Their
stimulus check had asked for tag macro 0 writes on both sides of that read,
which came from the closes' padded pairs; it now looks for the closes
themselves (timeout closes at ``evt_timeout``, the barrier's padded word
writes at the bucket macros) and finds them at every phase. Both read 5
cycles, as in r24.

Flow changes
------------

Revision 2's partition patch. The new placement left no copy of
!closed_valid and no buffer-only copy of close_valid's QN wired on M1 to M3,
so the patch stopped (``the patch finds no copy of close_valid's QN wired on
M1 to M3``, then the same for !closed_valid). The patch now adds
close_valid & closed_reason[0] behind enq_urgent's own OR2: a spare OR2
takes that OR2's output, whose two-pin net to the flop is wired on M1 to M3,
and the NOR2 term, and drives the flop's D. The NOR2 takes a copy of
close_valid's QN behind buffers or pairs of inverters (an inverter pair of
the repaired netlist, on M3). All three spares now come from group g09.

Revision 2's top patch. The top's patch routed with three M2 line-end
markers between the A2 and B branches of group g07's AO22, where rdata1's
next value joins both B pins; swapping A1 and A2 left the same markers. The
group's second AO22, in the row below, routes clean. Release 1.6's patch
scripts stay in ``eco/rev2/release16/`` and run at commit efdcb17.

Release build
-------------

``make -j3 -k signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
SIGNOFF_THREADS=4`` ran in a clean clone of commit 6e42772 in 9,670 s
(exit 2). Every layout was built from synthesis. Seven sign-off runs ended
as below. ``despina_rge_rev2`` failed its ``frozen`` check, because the
top's patch drew four new VIA45s (``layer/M5: 4 changes: _03419_ (VIA45 new
at 574.86 60.396), ...``). ``make mutant-equivalence`` failed in every run,
because its tag reset check still compared the binner's ``write``, which now
also covers a close's bucket word, and two of its fault cases then missed
their messages. Every other own check passed and failed on its faulty
inputs.

The top patch was rewritten on short branches and revision 2's routing split
into two sessions (06b6e38, d7c69dd; see Flow changes), and the check's
binding was mended (865938f). In the same build, after a pull to 865938f:

* ``make rev2-layouts`` rebuilt revision 2. Because the flow's common
  scripts had changed, make first rebuilt the partition, the top and the
  kit-update ECO from the floorplan on; their six final DEFs came out equal
  byte for byte to those of the sign-off runs (SHA-256 compared). Their GDS
  files were rewritten with new date stamps; the hand-off views carry the
  GDS without them. Revision
  2's partition DEF is unchanged too (0f6911919cc33ec4...), and its top DEF
  is new (d717cee2315c2941...).
* ``make signoff-top-rev2 SIGNOFF_FLAGS=--record`` then failed its
  ``levels`` check alone: the rebuild had rewritten the revision-2
  partition's GDS, whose date stamps differ, so no partition run had judged
  that file. A rerun of the partition's sign-off run stopped when the disk
  filled, and emptied its folder. The GDS that the partition's run judged
  (SHA-256 f511e9d4d5eb8e1f..., from a hard-linked copy of the build taken
  before the rebuild) and that run's folder were put back, and the sign-off
  command ran again on revision 2's top as ``make signoff-top-rev2`` runs it
  (``signoff run signoff/despina_rge_rev2.toml -j 4 --record``; make itself
  would have rebuilt the top from the restored GDS's date).
* The steps of ``signoff-own-rev2`` ran one by one with its settings, the
  whole-die drop and the worst paths after the top's run, and ``make -k
  mutant-equivalence mutant-equivalence-faults`` ran whole. The spare
  check's floating-input fault had taken spare_g00_inv_0, which revision 2's
  top patch now uses, and failed for another cause; the fault takes the first
  unused spare gate since f22e379, and the spare checks of revision 2 were
  run again with it (pass, every fault failing as intended).

=====================  ============  ==========================================
configuration          verdict       open, and figures
=====================  ============  ==========================================
rge_partition          SIGNOFF PASS  28 passed; +33.0 / +1.5 ps
despina_rge            SIGNOFF OPEN  ``ir``; +71.7 / +7.6 ps
rge_partition_eco      SIGNOFF PASS  29 passed; +11.0 / +10.1 ps
despina_rge_eco        SIGNOFF OPEN  ``ir``; +66.5 / +8.6 ps
rge_partition_rev2     SIGNOFF PASS  29 passed; +11.0 / +10.1 ps
despina_rge_rev2       SIGNOFF OPEN  ``ir``; +66.5 / +9.7 ps
rge_partition_1200     SIGNOFF PASS  29 passed; +31.5 / +10.5 ps
despina_rge_1200       SIGNOFF OPEN  ``ir``; +82.3 / +11.9 ps
=====================  ============  ==========================================

Slack is setup at SS and hold at FF in functional mode. The clone lies
outside the checkout's parent folder, so the ``lock`` check found no locked
limits and is not applicable, as in r23 and r24. The tops' ``ir`` rows read
2.96% and 2.32% in the signed-off design, 2.97% and 2.33% in the ECO, 3.01%
and 2.36% in revision 2 and 3.20% and 2.51% in the grade, each at the middle
node of ``u_part3``; these are ``tool:`` rows of ``signoff/pending``, whose
readings now name r25. Revision 2 changed no cell in either level; its
partition rerouted 6 nets and its top 28 (27 in the second session, 1 in the
first), on M1 to M4.

Verdict lines::

    SIGNOFF PASS rge_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rge_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS rge_partition_rev2: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS rge_partition_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN despina_rge_eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF OPEN despina_rge_rev2 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF OPEN despina_rge_1200 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record
            fail drop/VDD: 2.9556 % (at most 2), 20.7 mV at u_part3 (499.524, 79.582)
            fail drop/VSS: 2.3233 % (at most 2), 16.3 mV at u_part3 (499.716, 79.568)

Before and after, from ``scripts/record_table.py`` against the tables of r24.
The partition's setup slack at SS rose from +11.9 to +33.0 ps and its hold
slack at FF fell from +8.0 to +1.5 ps, on the input port ``cfg_pressure[1]``
to its register. The partition carries 1,359 more cells and 320 more
flip-flops, and its clock insertion rose by 28.3 ps.

``rge_partition``:

===========================  ============  ============  =======
figure                       1.6 (r24)     1.7 (r25)     change
===========================  ============  ============  =======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 30,823        32,182        +1,359
cell area (um2)              5,455.7       5,659.5       +203.8
utilization (%)              55.53         56.62         +1.09
setup, func, SS (ps)         +11.9         +33.0         +21.1
setup, func, TT (ps)         +113.0        +125.3        +12.3
setup, func, FF (ps)         +165.3        +169.4        +4.1
hold, func, SS (ps)          +22.7         +20.7         -2.0
hold, func, TT (ps)          +13.7         +9.9          -3.8
hold, func, FF (ps)          +8.0          +1.5          -6.5
setup, shift, SS (ps)        +2601.8       +2612.0       +10.2
hold, shift, FF (ps)         +8.0          +1.5          -6.5
clock insertion (ps)         294.1         322.4         +28.3
clock skew (ps)              27.0          28.9          +1.9
power, TT (mW)               56.19         55.98         -0.21
clock power, TT (mW)         4.377         4.000         -0.377
static IR drop, command (%)  0.31          0.39          +0.08
wire length (um)             255,261       275,883       +20,622
leakage power, TT (mW)       1.063         1.064         +0.001
===========================  ============  ============  =======

``despina_rge``:

===========================  ============  ============  ======
figure                       1.6 (r24)     1.7 (r25)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 22,372        22,470        +98
cell area (um2)              3,573.4       3,620.2       +46.8
utilization (%)              87.92         87.97         +0.05
setup, func, SS (ps)         +76.3         +71.7         -4.6
setup, func, TT (ps)         +238.8        +236.6        -2.2
setup, func, FF (ps)         +294.3        +311.9        +17.6
hold, func, SS (ps)          +30.0         +32.6         +2.6
hold, func, TT (ps)          +20.7         +16.8         -3.9
hold, func, FF (ps)          +3.8          +7.6          +3.8
setup, shift, SS (ps)        +755.0        +752.7        -2.3
hold, shift, FF (ps)         +3.8          +7.6          +3.8
clock insertion (ps)         402.4         426.0         +23.6
clock skew (ps)              34.9          33.4          -1.5
power, TT (mW)               302.34        301.52        -0.82
clock power, TT (mW)         2.691         2.654         -0.037
static IR drop, command (%)  2.97          2.96          -0.01
wire length (um)             631,537       635,595       +4,058
leakage power, TT (mW)       1.185         1.185         -0.000
===========================  ============  ============  ======

``rge_partition_eco``:

===========================  ============  ============  =======
figure                       1.6 (r24)     1.7 (r25)     change
===========================  ============  ============  =======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 30,831        32,197        +1,366
cell area (um2)              5,456.1       5,660.3       +204.2
utilization (%)              55.54         56.62         +1.08
setup, func, SS (ps)         +11.4         +11.0         -0.4
setup, func, TT (ps)         +111.7        +124.5        +12.8
setup, func, FF (ps)         +165.0        +167.4        +2.4
hold, func, SS (ps)          +33.0         +26.0         -7.0
hold, func, TT (ps)          +19.3         +19.1         -0.2
hold, func, FF (ps)          +11.5         +10.1         -1.4
setup, shift, SS (ps)        +2595.4       +2599.6       +4.2
hold, shift, FF (ps)         +11.5         +10.1         -1.4
clock insertion (ps)         302.8         329.5         +26.7
clock skew (ps)              28.6          30.5          +1.9
power, TT (mW)               56.42         56.23         -0.19
clock power, TT (mW)         4.445         4.069         -0.376
static IR drop, command (%)  0.31          0.40          +0.09
wire length (um)             255,265       275,897       +20,632
leakage power, TT (mW)       1.063         1.064         +0.001
===========================  ============  ============  =======

``despina_rge_eco``:

===========================  ============  ============  ======
figure                       1.6 (r24)     1.7 (r25)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 22,430        22,474        +44
cell area (um2)              3,577.1       3,620.5       +43.4
utilization (%)              87.92         87.97         +0.05
setup, func, SS (ps)         +69.9         +66.5         -3.4
setup, func, TT (ps)         +224.9        +234.0        +9.1
setup, func, FF (ps)         +292.3        +307.7        +15.4
hold, func, SS (ps)          +30.6         +34.9         +4.3
hold, func, TT (ps)          +21.0         +19.4         -1.6
hold, func, FF (ps)          +10.5         +8.6          -1.9
setup, shift, SS (ps)        +750.3        +749.2        -1.1
hold, shift, FF (ps)         +10.5         +8.6          -1.9
clock insertion (ps)         403.9         427.8         +23.9
clock skew (ps)              34.8          33.1          -1.7
power, TT (mW)               303.42        302.65        -0.77
clock power, TT (mW)         2.723         2.686         -0.037
static IR drop, command (%)  2.98          2.97          -0.01
wire length (um)             631,537       635,598       +4,061
leakage power, TT (mW)       1.185         1.185         -0.000
===========================  ============  ============  ======

``rge_partition_rev2``:

===========================  ============  ============  =======
figure                       1.6 (r24)     1.7 (r25)     change
===========================  ============  ============  =======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 30,831        32,197        +1,366
cell area (um2)              5,456.1       5,660.3       +204.2
utilization (%)              55.54         56.62         +1.08
setup, func, SS (ps)         +11.4         +11.0         -0.4
setup, func, TT (ps)         +111.7        +122.8        +11.1
setup, func, FF (ps)         +164.3        +167.4        +3.1
hold, func, SS (ps)          +33.0         +26.0         -7.0
hold, func, TT (ps)          +19.3         +18.5         -0.8
hold, func, FF (ps)          +11.5         +10.1         -1.4
setup, shift, SS (ps)        +2595.4       +2599.6       +4.2
hold, shift, FF (ps)         +11.5         +10.1         -1.4
clock insertion (ps)         302.8         329.5         +26.7
clock skew (ps)              28.6          30.5          +1.9
power, TT (mW)               57.12         56.95         -0.17
clock power, TT (mW)         4.498         4.121         -0.377
static IR drop, command (%)  0.31          0.40          +0.09
wire length (um)             255,403       275,981       +20,578
leakage power, TT (mW)       1.063         1.064         +0.001
===========================  ============  ============  =======

``despina_rge_rev2``:

===========================  ============  ============  ======
figure                       1.6 (r24)     1.7 (r25)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 22,430        22,474        +44
cell area (um2)              3,577.1       3,620.5       +43.4
utilization (%)              87.92         87.97         +0.05
setup, func, SS (ps)         +69.9         +66.5         -3.4
setup, func, TT (ps)         +225.9        +233.9        +8.0
setup, func, FF (ps)         +292.3        +307.7        +15.4
hold, func, SS (ps)          +30.6         +35.0         +4.4
hold, func, TT (ps)          +21.0         +19.5         -1.5
hold, func, FF (ps)          +10.6         +9.7          -0.9
setup, shift, SS (ps)        +750.3        +749.2        -1.1
hold, shift, FF (ps)         +10.6         +9.7          -0.9
clock insertion (ps)         404.0         427.9         +23.9
clock skew (ps)              34.8          33.1          -1.7
power, TT (mW)               307.42        306.75        -0.67
clock power, TT (mW)         2.732         2.695         -0.037
static IR drop, command (%)  3.02          3.01          -0.01
wire length (um)             631,879       635,942       +4,063
leakage power, TT (mW)       1.185         1.185         -0.000
===========================  ============  ============  ======

``rge_partition_1200``:

===========================  ============  ============  ======
figure                       1.6 (r24)     1.7 (r25)     change
===========================  ============  ============  ======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 30,890        32,271        +1,381
cell area (um2)              5,440.7       5,635.7       +195.0
utilization (%)              55.45         56.49         +1.04
setup, func, SS (ps)         +37.4         +31.5         -5.9
setup, func, TT (ps)         +127.6        +126.7        -0.9
setup, func, FF (ps)         +174.6        +170.9        -3.7
hold, func, SS (ps)          +32.4         +31.6         -0.8
hold, func, TT (ps)          +20.1         +20.1         +0.0
hold, func, FF (ps)          +9.5          +10.5         +1.0
setup, shift, SS (ps)        +2653.7       +2648.2       -5.5
hold, shift, FF (ps)         +9.5          +10.5         +1.0
clock insertion (ps)         283.4         288.3         +4.9
clock skew (ps)              31.5          37.6          +6.1
power, TT (mW)               60.73         60.54         -0.19
clock power, TT (mW)         3.839         3.581         -0.258
static IR drop, command (%)  0.30          0.26          -0.04
wire length (um)             259,159       267,582       +8,423
leakage power, TT (mW)       1.073         1.068         -0.005
===========================  ============  ============  ======

``despina_rge_1200``:

===========================  ============  ============  ======
figure                       1.6 (r24)     1.7 (r25)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 22,863        23,365        +502
cell area (um2)              3,601.1       3,621.5       +20.4
utilization (%)              87.95         87.97         +0.02
setup, func, SS (ps)         +49.1         +82.3         +33.2
setup, func, TT (ps)         +171.2        +197.5        +26.3
setup, func, FF (ps)         +236.0        +252.6        +16.6
hold, func, SS (ps)          +26.3         +32.8         +6.5
hold, func, TT (ps)          +17.9         +19.7         +1.8
hold, func, FF (ps)          +11.9         +11.9         -0.0
setup, shift, SS (ps)        +656.1        +673.5        +17.4
hold, shift, FF (ps)         +11.9         +11.9         -0.0
clock insertion (ps)         402.8         429.3         +26.5
clock skew (ps)              39.6          43.2          +3.6
power, TT (mW)               326.12        325.52        -0.60
clock power, TT (mW)         3.082         3.269         +0.187
static IR drop, command (%)  3.21          3.20          -0.01
wire length (um)             639,067       639,031       -36
leakage power, TT (mW)       1.200         1.203         +0.003
===========================  ============  ============  ======

Own checks
----------

======================  ===========  ===========  ===========  ===========
check                   signed off   ECO          revision 2   1.2 GHz
======================  ===========  ===========  ===========  ===========
scan shift, reset X     pass         pass         pass         pass
flat timing, func       +26.1 /      +2.7 /       +2.7 /       +30.8 /
(setup SS / hold FF)    +8.4 ps      +11.6 ps     +11.6 ps     +12.2 ps
flat timing, shift      pass         pass         pass         pass
clock insertion /       422.6 /      430.5 /      430.5 /      426.2 /
skew, SS (ps)           50.3         50.0         50.0         58.3
skew inside a           47.9         47.6         47.6         45.4
partition, SS (ps)
top registers against   9.8          15.5         15.5         5.1
partitions, SS (ps)
partition loads         32.6 / 1.68  32.7 / 1.74  32.7 / 1.74  31.3 / 2.91
(35 / 5 fF budgets)
whole-die drop, top     1.66 / 1.53  1.66 / 1.53  1.67 / 1.54  1.76 / 1.62
VDD / VSS (%)
banned cells, spares,   pass         pass         pass         pass
frozen macros
======================  ===========  ===========  ===========  ===========

The partition's clock tree reaches its latest register 332.6 ps after the
pin at SS in the signed-off design (limit 350, 295.1 in r24) and 340.4 ps in
the ECO, with a skew of 47.9 and 47.6 ps (limit 50): the 320 new pair tag
flip-flops deepen the tree, and both stay inside their limits. The
partition's hold slack at FF, +1.5 ps, is on the input port
``cfg_pressure[1]`` to its register; the ECO's flat setup slack at SS,
+2.7 ps, lies inside the partitions, equal to the ECO partition's worst path
in the flow (``u_scatter.head[0]`` to ``u_reorder.rsp_data[34]``). Hold
buffers, counted by ``scripts/cell_classes.tcl`` on the signed-off design:
1,309 in the partition and 919 at the top, against 2,300 and 1,800; the other
designs were not counted. SLVT stands at 0% in the 1.1 GHz designs and at
1.11% (partition) and 6.57% (top) in the grade. The ECO added 15 cells to
the partition (two of them to split banned cells) and resized 2, and added 4
at the top; the abstracts of the signed-off and ECO designs are equal byte
for byte at both levels.

The mutant draws leave 97 (the redundant stale flag, equivalent), 98 (the
binner's ``tag_wr_valid`` reset) and 107 (the network port's RUN state) at
the top, and 6 (a clock gate) in the partition. ``make mutant-equivalence``
passes every run with the mended binding, each check sees its mutant differ
in some run, and its four fault cases fail with their messages: 31 runs pass, and the four mutants
differ 4,798, 27, 8 and 36 times, never where their readers take them.

Not run and open
----------------

* No ``signoff run --release`` was run for release 1.7, and no DRC draw
  beyond the one of each sign-off run.
* The tops' ``ir`` rows and the queued head latency (14 cycles behind three
  one-bank flits) stay open in ``signoff/pending``.
* The whole ``make signoff`` was not rerun after the fixes; revision 2's
  layouts, its top's sign-off run, ``signoff-own-rev2`` and the mutant
  equivalence targets were, in the same build.
* The pipeline model does not represent pairs, and so neither the padded
  entry's tag register; it was not run for this release.
* ``timeout_tag`` catches release 1.6's fault in 14 to 19 of 41 trials only,
  and passes 6 cycles inside its bound on the repaired RTL.
* The top bench's latency run leaves the network's list gap set for the
  runs after it; the new tests set it themselves.
