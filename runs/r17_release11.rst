r17: release 1.1, spare cells at both levels
============================================

Release 1.1 is commit 155dfe5. It carries the spare cells of r16 at both
levels and both designs, with three changes since r16 (commit 5b349c4):

* The spare hold step (``hold_spares`` in ``flow/common/spares.tcl``) lacked
  one opening bracket on the line that adds each tie cell's net to the
  dont_touch list, so it held no tie net and the flow warned ``there is no
  net 'getName]'``; each tie net is now held from repair. No repair had
  touched a tie net in r16, and the partition's layout came out the same as
  r16's (same DEF content, same sign-off figures).
* The ECO fault case (``tests/cases/kit_eco_flop_ban.txt``) bans the
  drive-2 scan flip-flop ``SDFHx2_ASAP7_75t_L``, of which the functional
  logic has 88 and the spares none, in place of ``SDFHx1_ASAP7_75t_L``,
  which the spare flip-flops share. The ECO's spare guard then passes and
  the swap stops where the case expects, ``no replacement rule for
  SDFHx2_ASAP7_75t_L``; ``make eco-faults`` passes again.
* The top's ECO stage (``flow/top/eco.tcl``) repairs hold in a round only
  where hold fails. A round starts on any failing check; in r16 a setup miss
  of 0.8 ps at ``rsp1_valid`` after detailed routing started one, and its
  hold repair took 705 buffers to lift the worst hold from 11.0 ps back to
  the flow's 12 ps margin. Hold was lifted to that margin at global route
  already; now the round sizes five cells for setup and adds no buffer, and
  the flow reads 11.0 ps of hold after it.

All runs below were made in one clean clone of 155dfe5 on 8 threads, one
whole sign-off run at a time. The commits after 155dfe5 add the hold census
(``make hold-census``), the worst-path tables' file output, the pictures'
names and this record; none of them is an input of a layout or of a sign-off
run.

Runs
----

===================================================  ========================================================  ========
run                                                  result                                                    time
===================================================  ========================================================  ========
``make -k signoff SIGNOFF_FLAGS=--record``           exit 0; four verdicts below, every own check passed       13,164 s
``signoff run`` rge_partition (in make signoff)      SIGNOFF PASS, 29 passed                                   1,408 s
``signoff run`` despina_rge (in make signoff)        SIGNOFF OPEN: ir; 28 passed                               2,047 s
``signoff run`` rge_partition_eco (in make signoff)  SIGNOFF PASS, 30 passed                                   1,052 s
``signoff run`` despina_rge_eco (in make signoff)    SIGNOFF OPEN: ir; 29 passed                               2,159 s
``signoff run --release`` rge_partition              SIGNOFF PASS, 30 passed (record among them)               1,235 s
``signoff run --release`` rge_partition_eco          SIGNOFF PASS, 31 passed (record among them)               1,165 s
``signoff run --release`` despina_rge                SIGNOFF FAIL: ir; 29 passed (record among them)           2,339 s
``signoff run --release`` despina_rge_eco            SIGNOFF FAIL: ir; 30 passed (record among them)           2,293 s
===================================================  ========================================================  ========

``make signoff`` built both levels and both designs from synthesis to GDS,
ran the sign-off command on the four configurations one at a time, and then
every own check. Times of the runs inside it run from the first to the last
file of each run's folder. The release runs began once its four verdicts
were in, beside its own checks, and DRC draws of 3 threads ran beside both
(below), so the times are longer than r16's.

Own checks in the same ``make signoff``, each also run on its faulty inputs,
where it failed as intended: the spare check at both levels of both designs
(a group removed, a quarter thinned, a floating input, a ``clk_ni`` spare on
a ``clk_core`` leaf), the scan tracers and floorplan checks (an ordinary
flip-flop off its chain), the cell counts by class (100 unlisted cells named
like spares), the ECO's fault case (``no replacement rule for
SDFHx2_ASAP7_75t_L``), no banned cell of the 90 in either ECO level (0 of
82,932 and 0 of 69,932 instances, spares included), macros and partition
pins unchanged by the ECO, flat timing and the clock through the hierarchy
of both designs, the whole-die drop of both designs, partition output loads
of both designs, scan shift through all 20 chains (37,640 flip-flops), the
latency benches, the synchronizer jitter runs, the surviving mutants'
equivalence runs and their patched copies, and the worst-path tables.

Verdicts
--------

Both partition configurations read **SIGNOFF PASS**, in ``make signoff``
and under the release bars: the partition is signed off, in the signed-off
design and in the kit-update ECO. The tops read SIGNOFF OPEN on ``ir``
alone, the two rows of ``signoff/pending`` whose reason starts with
``tool:``, tried again here with the command's version 1.6d: 2.96% VDD and
2.33% VSS at the nodes where the command loads each partition (2.97% and
2.34% in the ECO design), where the whole-die analysis reads 1.67% and 1.53%
at the top's cells and at most 0.96% and 0.98% at partition cells. Their
``levels`` check passes. **The top is therefore not signed off.** Under the
release bars nothing may stay open, so the tops read SIGNOFF FAIL there on
those rows alone.

Verdict lines of the four runs in ``make signoff``, then the last lines of
the release runs, and the open IR items (each with its ``tool:`` reason,
cut here)::

    SIGNOFF PASS rge_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rge_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rge_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rge_partition_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL despina_rge (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL despina_rge_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults
            fail drop/VDD: 2.9577 % (at most 2), 20.7 mV at u_part3 (499.524, 79.582)
            fail drop/VSS: 2.3251 % (at most 2), 16.3 mV at u_part3 (499.716, 79.568)
            fail drop/VDD: 2.972 % (at most 2), 20.8 mV at u_part3 (499.524, 79.582)
            fail drop/VSS: 2.3363 % (at most 2), 16.4 mV at u_part3 (499.716, 79.568)

Compared with the README of 155dfe5, which gave r16's figures: the verdicts
are the same, the partition's figures are equal, and the top differs by the
ECO round's buffers alone (25,378 placed cells against 26,083, hold at FF
+10.5 ps against +12.1 ps, setup +39.0 ps in both), as the change to the ECO
stage intends; the README now gives this run's figures. The ``--record``
runs renewed ``runs/signoff.csv`` with this run's figures.
The mutant draw gives the partition 96.7% of all mutants and 100% of the
control mutants caught, and the top 100% and 85%, as in r15.

Layouts
-------

.. image:: images/rge_partition_final_r17.png
   :width: 300
   :alt: routed partition of release 1.1

.. image:: images/despina_rge_final_r17.png
   :width: 700
   :alt: routed top of release 1.1

.. image:: images/despina_rge_eco_final_r17.png
   :width: 700
   :alt: routed top of release 1.1 after the kit-update ECO

Drawn by ``make run-pictures RUN_PICTURES_TAG=_r17`` from the final DEFs of
a working build of 155dfe5 on 8 threads, whose four final DEFs have the
content of this clone's (only their header lines differ). The spares stand
where r16's maps show them: the spare lists of both levels equal r16's byte
for byte (``runs/images/rge_partition_final_spares.png`` and
``runs/images/despina_rge_final_spares.png``).

Spares
------

``make check-spares`` on the final databases of both designs, in ``make
signoff``: partition 352 spares in 16 groups (272 gates, 64 flip-flops on
``clk``, 16 tie cells), top 742 in 35 groups (595 gates, 112 flip-flops:
``clk_core`` 92, ``clk_ni`` 12, ``clk_axi`` 8; 35 tie cells), counts and
reach by region as in r16 (gate reach at most 34.6 um, flip-flop reach at
most 33.8 um, limit 40 um). Every spare input is on its group's tie cell,
every output is open, no spare flip-flop is in a chain, and each is clocked
from its listed clock port through buffers alone. The ECO design's lists
equal the signed-off design's.

Before and after, sign-off runs
-------------------------------

From the ``report.json`` of each run, printed by ``scripts/compare_runs.py``:
1.0.1 is r15's run (release 1.0.1, no spares), 1.1 this one.

``rge_partition``:

===========================  ============  ============  ======
figure                       1.0.1 (r15)   1.1 (r17)     change
===========================  ============  ============  ======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 31,945        31,998        +53
cell area (um2)              5,491.4       5,541.4       +50.0
utilization (%)              55.72         55.99         +0.27
setup, func, SS (ps)         +34.5         +28.8         -5.7
setup, func, TT (ps)         +117.2        +123.1        +5.8
setup, func, FF (ps)         +159.2        +170.5        +11.3
hold, func, SS (ps)          +29.0         +29.7         +0.7
hold, func, TT (ps)          +18.4         +17.4         -1.0
hold, func, FF (ps)          +10.4         +9.1          -1.3
setup, shift, SS (ps)        +2574.1       +2559.3       -14.8
hold, shift, FF (ps)         +10.4         +9.1          -1.3
clock insertion (ps)         299.5         273.4         -26.1
clock skew (ps)              33.4          30.5          -2.9
power, TT (mW)               55.79         56.03         +0.24
clock power, TT (mW)         3.663         3.959         +0.296
static IR drop, command (%)  0.29          0.34          +0.05
wire length (um)             249,301       249,185       -116
===========================  ============  ============  ======

``despina_rge``:

===========================  ============  ============  ======
figure                       1.0.1 (r15)   1.1 (r17)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 23,615        25,378        +1,763
cell area (um2)              3,645.5       3,805.6       +160.1
utilization (%)              88.00         88.16         +0.17
setup, func, SS (ps)         +65.0         +39.0         -26.0
setup, func, TT (ps)         +222.1        +205.6        -16.5
setup, func, FF (ps)         +301.6        +278.7        -22.9
hold, func, SS (ps)          +31.3         +28.8         -2.5
hold, func, TT (ps)          +18.0         +18.7         +0.7
hold, func, FF (ps)          +7.7          +10.5         +2.8
setup, shift, SS (ps)        +770.6        +752.9        -17.7
hold, shift, FF (ps)         +7.7          +10.5         +2.8
clock insertion (ps)         394.6         419.7         +25.1
clock skew (ps)              23.6          31.3          +7.7
power, TT (mW)               301.09        302.16        +1.07
clock power, TT (mW)         2.805         2.727         -0.077
static IR drop, command (%)  2.95          2.96          +0.01
wire length (um)             640,462       641,959       +1,497
===========================  ============  ============  ======

``rge_partition_eco``:

===========================  ============  ============  ======
figure                       1.0.1 (r15)   1.1 (r17)     change
===========================  ============  ============  ======
verdict                      SIGNOFF PASS  SIGNOFF PASS
placed cells                 32,797        32,853        +56
cell area (um2)              5,555.7       5,605.7       +50.0
utilization (%)              56.06         56.33         +0.27
setup, func, SS (ps)         +28.9         +28.6         -0.4
setup, func, TT (ps)         +113.6        +120.5        +6.9
setup, func, FF (ps)         +156.3        +166.9        +10.6
hold, func, SS (ps)          +38.0         +36.0         -2.0
hold, func, TT (ps)          +22.3         +21.7         -0.6
hold, func, FF (ps)          +13.9         +13.3         -0.6
setup, shift, SS (ps)        +2564.5       +2547.9       -16.6
hold, shift, FF (ps)         +13.9         +13.3         -0.6
clock insertion (ps)         306.8         279.9         -26.8
clock skew (ps)              33.1          32.6          -0.5
power, TT (mW)               56.07         56.29         +0.22
clock power, TT (mW)         3.726         4.023         +0.297
static IR drop, command (%)  0.30          0.34          +0.05
wire length (um)             249,808       249,730       -78
===========================  ============  ============  ======

``despina_rge_eco``:

===========================  ============  ============  ======
figure                       1.0.1 (r15)   1.1 (r17)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 24,728        25,989        +1,261
cell area (um2)              3,731.2       3,851.3       +120.1
utilization (%)              88.09         88.21         +0.13
setup, func, SS (ps)         +36.6         +33.6         -3.0
setup, func, TT (ps)         +200.0        +200.9        +0.9
setup, func, FF (ps)         +289.1        +273.9        -15.2
hold, func, SS (ps)          +36.8         +36.7         -0.1
hold, func, TT (ps)          +21.8         +21.7         -0.2
hold, func, FF (ps)          +12.8         +12.5         -0.2
setup, shift, SS (ps)        +767.6        +749.4        -18.2
hold, shift, FF (ps)         +12.8         +12.5         -0.2
clock insertion (ps)         396.7         421.9         +25.2
clock skew (ps)              24.2          30.9          +6.6
power, TT (mW)               302.57        303.46        +0.89
clock power, TT (mW)         2.838         2.762         -0.076
static IR drop, command (%)  2.96          2.97          +0.01
wire length (um)             641,601       642,740       +1,139
===========================  ============  ============  ======

Against r16, the partition configurations are the same to the last digit
given. The top has 705 placed cells fewer (25,378), the buffers of r16's ECO
round: setup is unchanged (+39.0 ps at SS), hold at FF is 10.5 ps (12.1 in
r16), at SS 28.8 ps (36.0), and power 0.09 mW lower. The top of the ECO
design has 110 placed cells fewer (25,989), since the kit-update ECO repairs
hold to its own margin either way; its slack is r16's.

Before and after, own checks
----------------------------

===========================================  ==================  ==================
figure (own check, this clone and r15's)     1.0.1 (r15)         1.1 (r17)
===========================================  ==================  ==================
flat timing, func, SS setup (worst, top)     +28.4 ps            +9.6 ps
flat timing, func, FF hold                   +10.4 ps            +9.4 ps
flat timing, ECO design, SS setup / FF hold  +29.2 / +13.2 ps    +9.7 / +12.7 ps
clock insertion through the hierarchy, SS    407.4 ps            399.2 ps
skew over every sink, SS                     44.1 ps             40.5 ps
trunk to ``u_part0/clk``, SS                 97.7 ps             115.9 ps
skew inside a partition, SS                  31.3 ps             30.5 ps
spread of the four partition clock pins      3.3 ps              0.4 ps
top registers from the partitions' mean      8.1 ps              1.2 ps
ECO design: insertion / skew, SS             415.6 / 51.4 ps     409.0 / 47.8 ps
whole-die drop, top's nodes (VDD / VSS)      1.67% / 1.53%       1.67% / 1.53%
whole-die drop, partition cells (VDD / VSS)  0.95% / 0.98%       0.96% / 0.98%
partition output loads, worst (budget 35)    32.4 fF             30.8 fF
banned instances, ECO levels                 0 / 0               0 / 0
scan shift through 20 chains                 pass, 37,640 flops  pass, 37,640 flops
===========================================  ==================  ==================

Flat timing of the whole block keeps +9.6 ps of setup at SS on a top
endpoint of ``clk_core`` (r16: +3.0 ps), against +28.4 ps in r15; the
sign-off command's own worst setup path at the top is the 32-bit counter
increment of ``u_axil_regs`` (+39.0 ps, 20 cells), as in r16.

Placed cells of the top by class
--------------------------------

From ``make cell-classes`` (``build/cell_classes/despina_rge.txt``), final
stage; r15's and r16's columns are those of r16's record. The partition's
classes equal r16's.

===================================================  ===========  =========  =========
class, final stage                                   1.0.1 (r15)  r16        1.1 (r17)
===================================================  ===========  =========  =========
logic from synthesis, without flops and clock gates  11,023       11,050     11,050
flops from synthesis                                 3,904        3,904      3,904
clock gates                                          37           37         37
clock tree buffers                                   158          148        148
hold buffers, scan data inputs only                  558          1,117      585
hold buffers, functional loads only                  1,565        2,396      2,310
hold buffers, macro inputs only                      629          836        749
setup repair buffers (rebuffer, split)               55           312        312
setup repair logic (remap, clone)                    69           39         39
fanout repair buffers                                12           13         13
slew repair buffers (load_slew)                      1,533        1,422      1,422
long wire repair buffers (max_length, wire)          408          404        404
port buffers (input, output)                         1,092        1,092      1,092
bus repeaters                                        1,911        1,907      1,907
scan chain end drivers                               4            4          4
spare cells of the spare list                        --           742        742
tie cells                                            657          660        660
unclassified                                         0            0          0
placed cells                                         23,615       26,083     25,378
===================================================  ===========  =========  =========

Classes with no cell in any column (scan-enable tree, capacitance repair,
hold buffers on both kinds of load) are left out.

Where the top's hold buffers come from
--------------------------------------

Against r15 the top still has 1,763 more placed cells, of which 742 are
spares, 892 hold buffers and 257 setup repair buffers. ``make hold-census`` (``flow/top/hold_census.tcl``)
takes a build's clock-tree database through the route stage's steps up to
its hold repair, counts the endpoints under the flow's 12 ps hold margin,
then runs that repair as the flow does and sorts the cells that it adds by
the endpoints that they drive (through buffers). It was run with 4 threads
on r15's build and on a working build of 155dfe5 (same DEFs as this clone);
its repair matches the route logs (919 and 1,612 buffers, against 915 at 8
threads in r15 and 1,612 here). Excerpts (``build/hold_census/*/hold_census.txt``)::

    r15:  FF: 34 endpoints under the margin, deficit summed 31 ps
          the repair adds 919 cells; by the endpoints they drive:
             442  data input      17  logic      131  macro or partition
             276  port            53  scan input
          output ports behind an added cell: rsp0_data 75, rsp1_data 75, rsp2_data 52, rsp3_data 52
    r17:  FF: 49 endpoints under the margin, deficit summed 68 ps
          the repair adds 1612 cells; by the endpoints they drive:
             533  data input      20  logic       93  macro or partition
             885  port            81  scan input
          output ports behind an added cell: rsp0_data 257, rsp1_data 259, rsp2_data 166, rsp3_data 167

No endpoint is under the margin at SS or TT in either. The spares' layouts
have 15 more endpoints under the margin at FF, and the repair adds some 700
more cells, most of them in front of the four ``rsp*_data`` output buses,
which partition outputs drive through the top; the partition's own clock
insertion fell by 26 ps with the spares (299.5 to 273.4 ps), so its outputs
launch earlier. Why the repair adds some 30 cells an endpoint under the
margin (ports with slack under the margin: 6) was not analysed further;
this is the largest part of the spares' cost at the top and is listed below.

DRC on further draws
--------------------

Each whole run judges a random fifth of the windows (42 of 210 in a
partition, 202 of 1,008 at the top); whether a release run draws other
windows than the run in ``make signoff`` was not checked. Further
draws ran with ``signoff run CONFIG --only drc --seed N -j 3``, each in its
own ``--out``, on a working build of 155dfe5 whose final DEFs have this
clone's content:

=================  ====  ======  =======
configuration      seed  result  time
=================  ====  ======  =======
rge_partition      16    pass    1,061 s
rge_partition_eco  16    pass    869 s
despina_rge        16    pass    3,749 s
despina_rge        17    pass    3,864 s
despina_rge_eco    16    pass    3,675 s
despina_rge_eco    17    pass    3,708 s
=================  ====  ======  =======

Besides the draws of ``make signoff`` and of the release runs, which all
passed, each partition configuration has had one further draw on these
layouts and each top configuration two, all passing. Draws can repeat windows, so they are not a full
cover.

Hand-off views
--------------

``make views-extras`` and ``make views-eco`` in ``make signoff`` wrote the
checksum lists; the tables below are printed from them by
``scripts/manifest_table.py``.

``build/rge_partition/views``:

=======================  ==========  ================================================================
file                     bytes       SHA-256
=======================  ==========  ================================================================
rge_partition.func.sdc   2,247       e0e3caf49ccb29c5e2b84305a1ead143f69af70646686a3f8746319c28287a88
rge_partition.gds        48,087,468  1e0a838769146aef1f5515c3ba0f8c1163767a3c2411c7f58db9f76c28c6d24a
rge_partition.lef        99,133      301cbde319fc4176f6a0a17d835afe1b215b13616b68c6901be95340a615df2f
rge_partition.shift.sdc  1,304       4cdd26397d934c7f18c754a86563f269bd42d2db25e3f6dd34632285256865b4
rge_partition.v          4,347,584   1afcc8ccb015d3962461b6a2d41bee81d3cfd4c78c214807fd316b94c918fdd9
rge_partition_FF.lib     1,711,398   c1759386ec3b5baa9045597a4c0ccf593b0d1d900d44df98dde68aa78824fab2
rge_partition_FF.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_FF.spef    44,715,197  171549e2b35c201542f5ebed60629fb1728308b2754551e82806391df8ab2d49
rge_partition_SS.lib     1,709,093   101182ff4acc6a97e49180ac11b3d68586510f920dd86316bed04ae195b0c3cc
rge_partition_SS.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_SS.spef    44,715,147  8f12d1710d833133f3d818da190101269d87743a02640184363ef85eb6924278
rge_partition_TT.lib     1,667,855   eed8546b529cb3cc19e779c53f8c18e50b132e7df5a34df2bfee49b08f4c1f8f
rge_partition_TT.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_TT.spef    44,715,193  9a83f96dab9b6e6998a4a5617b8101d5d9f5ac8c8ca8c90dade84e4acae4b4b8
=======================  ==========  ================================================================

``build/despina_rge/views``:

=====================  ==========  ================================================================
file                   bytes       SHA-256
=====================  ==========  ================================================================
despina_rge.func.sdc   5,178       fdae820a3c0338b61bdcab2368103c78783bec11b5a88b61ce699e46560b30ce
despina_rge.gds        95,756,812  00c34e0ec4593e145d574202ff6dd5abb2a1b52ece5130c641f9fc68266e4d33
despina_rge.lef        190,018     e2c38324192438ac01dad563ae826a796e98dba8bc402bd6051d441f4694a5d5
despina_rge.shift.sdc  3,787       6a9678dfeb548f279f577134ffdcca15460e8ce8c245a15b09286e5101ff7199
despina_rge.v          3,284,614   7c7eb698917d6b4f615cd749abb8b5383d8ade122609166f713bd0e9f60d0d31
despina_rge_FF.lib     2,836,999   6c5c660e1e0f092d648bca92ca65f3fdd36c8e11cffd396487cd593ddbfadddb
despina_rge_FF.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_FF.spef    57,390,288  fbd12632b8df7d761f3c30fd811dbf1511257b8fde6fe1526b9ee3b0bea1273b
despina_rge_SS.lib     2,857,125   7003931f83e987a879c5dae3c733185b673defcfefc363dbcb6b468b7397ee6d
despina_rge_SS.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_SS.spef    57,390,290  3617228b1e631452ebe3862d679718fb2bb0c817da512e98ed9fe131b81d3cee
despina_rge_TT.lib     2,899,454   827bbab65baf94173b54ec5ff09a81b9b90be63babb1a00dc3cc84fb0b8aaf98
despina_rge_TT.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_TT.spef    57,390,289  a467dc2a269dc1da46b540d7ce3097960e95c4f1e34551e881c50227259d3f69
=====================  ==========  ================================================================

``build/rge_partition_eco/views``:

=======================  ==========  ================================================================
file                     bytes       SHA-256
=======================  ==========  ================================================================
rge_partition.func.sdc   2,247       e0e3caf49ccb29c5e2b84305a1ead143f69af70646686a3f8746319c28287a88
rge_partition.gds        48,451,188  ca2b4409fae9a04fc117e9f70adde80e11b4024babf9e452956377c6536b9608
rge_partition.lef        99,133      301cbde319fc4176f6a0a17d835afe1b215b13616b68c6901be95340a615df2f
rge_partition.shift.sdc  1,304       4cdd26397d934c7f18c754a86563f269bd42d2db25e3f6dd34632285256865b4
rge_partition.v          4,411,767   2d6f16cc3152c0e86168ccf9958568cc69b8f7e268310cfcd44f39b2bddf0331
rge_partition_FF.lib     1,702,735   da18c846dab804a994b8625334f0f72b06beb975f231677a036d1b5f12b4a822
rge_partition_FF.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_FF.spef    46,364,602  103d957ec6e1c12a97e2bc30249c655364a78fc100b610e5795c855799579e3c
rge_partition_SS.lib     1,704,411   6728c9155f75d053fbf761474ccb97a3e9d7db65a374fa2415b552e73dad3f9a
rge_partition_SS.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_SS.spef    46,364,506  13e073bdee83a3af6aee1572f2812a5f898f3d2f1bd51c23199c38ed4b3b4706
rge_partition_TT.lib     1,674,123   780aa004a9e50faf1a6044e36c268a37b02412182c5a8430ed434dea2a722627
rge_partition_TT.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_TT.spef    46,364,556  3527b76a3e97b04ba140345860254fbbeac878f757b0b99d77c18b64e0f673eb
=======================  ==========  ================================================================

``build/despina_rge_eco/views``:

=====================  ==========  ================================================================
file                   bytes       SHA-256
=====================  ==========  ================================================================
despina_rge.func.sdc   5,178       fdae820a3c0338b61bdcab2368103c78783bec11b5a88b61ce699e46560b30ce
despina_rge.gds        96,430,030  63168f5cbf12173fa7dbdd5af2c0cf1ed9b59ec8540b6c090b86374c9b1ca482
despina_rge.lef        190,018     e2c38324192438ac01dad563ae826a796e98dba8bc402bd6051d441f4694a5d5
despina_rge.shift.sdc  3,787       6a9678dfeb548f279f577134ffdcca15460e8ce8c245a15b09286e5101ff7199
despina_rge.v          3,332,883   8c297ade46008b4a097f6db1b7cd1b49643e305ff682e0b85b746fb6dcb1db3e
despina_rge_FF.lib     2,841,312   e48566228ed9cbeea2355f6f4c53e0e97da3356d3cdc870adeaf3e4762e1be0e
despina_rge_FF.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_FF.spef    58,427,816  5390b70ee5f5b31602e9164b0fa5e53a7b84f06d781b98ed96bd069b84d0e3c4
despina_rge_SS.lib     2,852,259   5deace75cc1c4f933a493a1ad27275caf60119e074a418795f174c2ad9b8b1d0
despina_rge_SS.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_SS.spef    58,427,818  6a3f714c186a383e6024679241a83d9ba9e76f91915441ae93422052156f7450
despina_rge_TT.lib     2,901,745   d49854413444d77e7fd4ae37885257ec5ad104cbb153ebbad1e4475005dc9fcb
despina_rge_TT.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_TT.spef    58,427,821  94cd2bf153668465dfee8ed771632d2e9cb504015962efc5c33e4020786b2c9d
=====================  ==========  ================================================================


Cost of the spares, release 1.1 against 1.0.1
---------------------------------------------

* Partition: 352 spares and 53 more placed cells (31,998), since the repair
  needed fewer functional and macro-input hold buffers; cell area +50 um2
  (+0.9%), routed utilization 55.72% to 55.99%; power +0.24 mW at TT, of
  which the clock +0.30 mW (64 more sinks); setup at SS +34.5 to +28.8 ps,
  hold at FF +10.4 to +9.1 ps. Its own clock insertion fell by 26 ps and its
  skew by 2.9 ps. Kit-update ECO design: +56 placed cells (32,853), setup
  +28.6 ps, hold +13.3 ps, +0.22 mW.
* Top: 742 spares and 1,763 more placed cells (25,378): 892 more hold
  buffers and 257 more setup buffers (see above); cell area +160 um2,
  utilization 88.00% to 88.16%; power +1.07 mW at TT (302.16 mW); setup at
  SS +65.0 to +39.0 ps, hold at FF +7.7 to +10.5 ps. ECO design: +1,261
  placed cells (25,989), setup +33.6 ps, hold +12.5 ps, +0.89 mW.
* Whole block: flat timing setup at SS +28.4 to +9.6 ps, hold at FF +10.4
  to +9.4 ps; clock insertion through the hierarchy 407.4 to 399.2 ps, skew
  44.1 to 40.5 ps; whole-die drop unchanged; the command's IR figure at the
  top moves by 0.01 points.
* The die, the partition outline, the pins and the macros are unchanged.

Not done, and weaknesses
------------------------

* The top is not signed off: ``ir`` stays open on its two ``tool:`` rows
  (above), as in every release.
* The top's route-stage hold repair adds some 700 cells more than in r15,
  mostly in front of the ``rsp*_data`` outputs, for 15 more endpoints under
  the margin; why it adds so many cells an endpoint was not analysed
  further, and no change was made for it.
* Flat timing of the whole block keeps +9.6 ps of setup at SS, against
  +28.4 ps in r15; it passes, with less margin.
* In ``make signoff``, the top's worst-path table (``make worst-paths``) came
  out with names repeated at its 4,096th and 8,192nd bytes, written through
  the tool's standard output; the script now writes the table to its file,
  and a second run on this clone's sign-off results gave a clean table with
  the same rows. The tables of this clone's ``make signoff`` itself were not
  made again.
* DRC still runs on sampled windows; the SRAM and register-file views are
  typical only; the queued-head latency miss (10 cycles against 8) stands as
  in r15.
