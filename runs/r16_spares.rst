r16: spare cells at both levels, toward release 1.1
===================================================

Release 1.1 (r17, commit 155dfe5) follows this run: it fixes the
``eco-faults`` case and the tie-net hold line listed under Not done (the line
lacked a bracket, rather than having one too many), drops the 705 buffers of
the top's ECO round, and gives the release runs, DRC draws and view
checksums.

Both levels carry spare cells for metal-only changes after tape-out, as the
specification's Spare cells section plans them. This record gives the
sign-off of both designs with the spares in place, from one clean clone of
commit 5b349c4 on 8 threads, against release 1.0.1 (r15, the same layouts
without spares).

In that clone, the layouts of both levels and both designs were built first
with ``make pnr-final pnr-views top-final top-views kit-eco eco
signoff/despina_rge_bumps.toml PNR_THREADS=8`` (643 s, exit 0) while release
1.0.1's runs held the sign-off command; ``make -k signoff
SIGNOFF_FLAGS=--record PNR_THREADS=8`` then found them up to date, ran the
sign-off command on all four configurations one at a time, and went on to
its own checks: ``make signoff`` ended after 9,960 s with every own check
passing but one, ``eco-faults`` (see Not done), so it did not exit 0. The release
runs of the two partition configurations followed the four verdicts, one at
a time, each in its own ``--out``.

====================================================  ===========================================  =======
run                                                   result                                       time
====================================================  ===========================================  =======
``make pnr-final ... eco`` (layouts of both designs)  exit 0                                       643 s
``signoff run`` rge_partition (in make signoff)       SIGNOFF PASS, 29 passed                      1,041 s
``signoff run`` despina_rge (in make signoff)         SIGNOFF OPEN: ir; 28 passed                  1,631 s
``signoff run`` rge_partition_eco (in make signoff)   SIGNOFF PASS, 30 passed                      1,044 s
``signoff run`` despina_rge_eco (in make signoff)     SIGNOFF OPEN: ir; 29 passed                  1,846 s
own checks of ``make signoff``                        one failed: ``eco-faults``, see Not done     --
``signoff run --release`` rge_partition               SIGNOFF PASS, 30 passed (record among them)  1,031 s
``signoff run --release`` rge_partition_eco           SIGNOFF PASS, 31 passed (record among them)                                    1,015 s
``signoff run --release`` despina_rge                 not run, see Not done                        --
``signoff run --release`` despina_rge_eco             not run, see Not done                        --
====================================================  ===========================================  =======

Times of the runs inside ``make signoff`` run from the first to the last file
of each run's folder. The tops are open on ``ir`` alone, the two ``tool:``
rows of r15, now at 2.96% VDD and 2.33% VSS (2.97% and 2.34% in the ECO
design); their ``levels`` check passes. The ``--record`` runs renewed
``runs/signoff.csv`` with this run's figures.

Verdict lines of the four runs in ``make signoff``, and the open IR items (each
with its ``tool:`` reason, cut here)::

    SIGNOFF PASS rge_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rge_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
            fail drop/VDD: 2.9579 % (at most 2), 20.7 mV at u_part3 (499.524, 79.582)
            fail drop/VSS: 2.3251 % (at most 2), 16.3 mV at u_part3 (499.716, 79.568)
            fail drop/VDD: 2.972 % (at most 2), 20.8 mV at u_part3 (499.524, 79.582)
            fail drop/VSS: 2.3363 % (at most 2), 16.4 mV at u_part3 (499.716, 79.568)

Own checks: besides ``make signoff``'s own, these ran in the same clone,
before it reached them, on the same layouts as make targets of their own, each with its
faulty inputs, all exit 0: ``check-spares check-spares-faults`` (both
designs), ``cell-classes cell-classes-faults``, ``pnr-check pnr-check-faults
top-check top-check-faults``, ``check-scan-top check-scan-top-faults``,
``flat-timing clock-tree flat-timing-eco`` (with their faults), ``ir-die``,
``check-banned`` and ``check-frozen-macros``. Before ``make signoff``,
``signoff run --only`` on the top (structure, equiv, lvs, rtl, crossings,
placement, design, size, grid, constrained; then gatesim, routing, macros,
clocks, exceptions) and on the partition (gatesim, clocks, exceptions, sdc)
passed with the spares in place.

What the spares are
-------------------

Groups of 17 LVT gates, four scan flip-flops where registers are near, and a
tie-low cell, as the specification's Spare cells section lists them: 16
groups (352 cells) in the partition and 35 (742 cells) at the top, with
flip-flops on ``clk_core``, ``clk_ni`` and ``clk_axi``. The tables below give
them by region.

.. image:: images/rge_partition_final_spares.png
   :width: 360
   :alt: spare groups of the partition

.. image:: images/despina_rge_final_spares.png
   :width: 700
   :alt: spare groups of the top

The maps are drawn by ``make spare-pictures`` (``scripts/spare_map.tcl``)
from each level's final DEF and spare list: grey for macros and partitions,
a yellow disc at each group's mean place, and a dot for each spare (blue
gates, red flip-flops, green tie cells). The spares stand where the list puts
them, which the script checks before drawing.

Spare counts
------------

From ``make check-spares`` on the final databases of this clone
(``build/spare_checks/LEVEL.rpt``), which reads each level's spare list and
layout. The ECO design's lists are byte for byte those of the signed-off
design, and the same check on the ECO databases gives the same counts.

=============  ======  ======  =====  ==============================  ====
level          groups  gates   flops  flops by clock                  ties
=============  ======  ======  =====  ==============================  ====
rge_partition  16      272     64     ``clk`` 64                      16
despina_rge    35      595     112    ``clk_core`` 92, ``clk_ni``     35
                                      12, ``clk_axi`` 8
=============  ======  ======  =====  ==============================  ====

==============================  ======  =========  =============================================  ===============  ====================================================
region                          groups  gates      flops                                          gate reach (um)  flop reach (um)
==============================  ======  =========  =============================================  ===============  ====================================================
partition, each quarter         4       68         ``clk`` 16                                     34.0 to 34.6     32.8 to 33.8
top, east region                18      306        ``clk_core`` 52, ``clk_ni`` 12, ``clk_axi`` 8  24.4             ``clk_axi`` 24.5, ``clk_core`` 31.3, ``clk_ni`` 27.7
top, each east quarter          3 to 6  51 to 102  12 to 24 a quarter                             18.9 to 24.4     14.7 to 31.3
top, each channel               3       51         ``clk_core`` 8, 8 and 0                        27.5 to 28.4     22.4 to 24.6
top, band below the partitions  8       136        ``clk_core`` 24                                34.4             33.5
==============================  ======  =========  =============================================  ===============  ====================================================

Reach is the largest distance (x plus y, between cell centres) from a
functional cell to the nearest group, and from a register to the nearest
group with flip-flops on its own clock; the specification bounds both at
40 um. The channel between ``u_part2`` and ``u_part3`` has no register near
enough to draw spare flip-flops, as the plan allows. The check passed at both
levels of both designs, and failed as intended on each of its faulty
inputs: a group removed (``22 listed spares are not in the layout``), a
quarter thinned (``quarter SW holds 17 spare gates, least 30``), a spare
input left floating (``spare_g00_inv_0 A is not tied to the tie cell``) and,
at the top, a ``clk_ni`` spare flip-flop moved onto a ``clk_core`` leaf.

Before and after, sign-off runs
-------------------------------

From the four ``report.json`` of each ``make signoff``, printed by
``scripts/compare_runs.py`` (1.0.1 is r15's run, the layouts of release 1.0).
Insertion and skew here are the command's, per level; the clock through the
hierarchy follows below.

``rge_partition``:

===========================  ============  ============  ======
figure                       1.0.1 (r15)   1.1 (r16)     change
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
figure                       1.0.1 (r15)   1.1 (r16)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 23,615        26,083        +2,468
cell area (um2)              3,645.5       3,858.4       +212.9
utilization (%)              88.00         88.22         +0.22
setup, func, SS (ps)         +65.0         +39.0         -26.0
setup, func, TT (ps)         +222.1        +204.9        -17.2
setup, func, FF (ps)         +301.6        +277.4        -24.2
hold, func, SS (ps)          +31.3         +36.0         +4.7
hold, func, TT (ps)          +18.0         +21.1         +3.1
hold, func, FF (ps)          +7.7          +12.1         +4.4
setup, shift, SS (ps)        +770.6        +752.9        -17.7
hold, shift, FF (ps)         +7.7          +12.1         +4.4
clock insertion (ps)         394.6         420.0         +25.4
clock skew (ps)              23.6          31.3          +7.7
power, TT (mW)               301.09        302.25        +1.16
clock power, TT (mW)         2.805         2.729         -0.076
static IR drop, command (%)  2.95          2.96          +0.01
wire length (um)             640,462       642,963       +2,502
===========================  ============  ============  ======

``rge_partition_eco``:

===========================  ============  ============  ======
figure                       1.0.1 (r15)   1.1 (r16)     change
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
figure                       1.0.1 (r15)   1.1 (r16)     change
===========================  ============  ============  ======
verdict                      SIGNOFF OPEN  SIGNOFF OPEN
placed cells                 24,728        26,099        +1,371
cell area (um2)              3,731.2       3,859.5       +128.3
utilization (%)              88.09         88.22         +0.13
setup, func, SS (ps)         +36.6         +33.6         -3.0
setup, func, TT (ps)         +200.0        +199.7        -0.3
setup, func, FF (ps)         +289.1        +272.5        -16.6
hold, func, SS (ps)          +36.8         +36.7         -0.0
hold, func, TT (ps)          +21.8         +21.7         -0.1
hold, func, FF (ps)          +12.8         +12.5         -0.2
setup, shift, SS (ps)        +767.6        +749.4        -18.2
hold, shift, FF (ps)         +12.8         +12.5         -0.2
clock insertion (ps)         396.7         422.2         +25.5
clock skew (ps)              24.2          30.9          +6.6
power, TT (mW)               302.57        303.48        +0.91
clock power, TT (mW)         2.838         2.762         -0.076
static IR drop, command (%)  2.96          2.97          +0.01
wire length (um)             641,601       642,980       +1,378
===========================  ============  ============  ======

Before and after, own checks
----------------------------

===========================================  ==================  ==================
figure (own check, this clone and r15's)     1.0.1 (r15)         1.1 (r16)
===========================================  ==================  ==================
flat timing, func, SS setup (worst, top)     +28.4 ps            +3.0 ps
flat timing, func, FF hold                   +10.4 ps            +9.4 ps
flat timing, ECO design, SS setup / FF hold  +29.2 / +14.3 ps    +9.7 / +14.3 ps
clock insertion through the hierarchy, SS    407.4 ps            399.2 ps
skew over every sink, SS                     44.1 ps             40.5 ps
trunk to ``u_part0/clk``, SS                 97.7 ps             115.9 ps
skew inside a partition, SS                  31.3 ps             30.5 ps
spread of the four partition clock pins      3.3 ps              0.4 ps
top registers from the partitions' mean      8.1 ps              1.2 ps
ECO design: insertion / skew, SS             415.6 / 51.4 ps     409.0 / 47.8 ps
whole-die drop, top's nodes (VDD / VSS)      1.67% / 1.53%       1.67% / 1.53%
whole-die drop, partition cells (VDD / VSS)  0.95% / 0.98%       0.96% / 0.98%
banned instances, ECO levels                 0 / 0               0 / 0
scan shift through 20 chains                 pass, 37,640 flops  pass, 37,640 flops
===========================================  ==================  ==================

Placed cells by class
---------------------

From ``make cell-classes`` (``build/cell_classes/LEVEL.txt``), final stage;
the spare class counts only the cells that the spare list names, and was 352
and 742 from the clock-tree stage on. The fault case, 100 planted buffers
named ``spare_g99_buf_N`` that no list holds, failed as intended (``100
cells (0.31% of the placed cells, limit 0.10%) have no class``).

``rge_partition``:

===================================================  ===========  =========  ======
class, final stage                                   1.0.1 (r15)  1.1 (r16)  change
===================================================  ===========  =========  ======
logic from synthesis, without flops and clock gates  16,167       16,145     -22
flops from synthesis                                 8,452        8,452      +0
clock gates                                          102          102        +0
clock tree buffers                                   656          658        +2
hold buffers, scan data inputs only                  629          724        +95
hold buffers, scan and functional loads              0            3          +3
hold buffers, functional loads only                  2,190        1,915      -275
hold buffers, macro inputs only                      1,000        866        -134
setup repair buffers (rebuffer, split)               1,103        1,119      +16
setup repair logic (remap, clone)                    191          205        +14
fanout repair buffers                                245          240        -5
slew repair buffers (load_slew)                      40           46         +6
capacitance repair buffers (max_cap)                 0            0          +0
long wire repair buffers (max_length, wire)          0            0          +0
port buffers (input, output)                         610          610        +0
bus repeaters                                        0            0          +0
scan enable tree                                     546          546        +0
scan chain end drivers                               2            3          +1
spare cells of the spare list                        --           352        +352
tie cells                                            12           12         +0
unclassified                                         0            0          +0
placed cells                                         31,945       31,998     +53
===================================================  ===========  =========  ======

``despina_rge``:

===================================================  ===========  =========  ======
class, final stage                                   1.0.1 (r15)  1.1 (r16)  change
===================================================  ===========  =========  ======
logic from synthesis, without flops and clock gates  11,023       11,050     +27
flops from synthesis                                 3,904        3,904      +0
clock gates                                          37           37         +0
clock tree buffers                                   158          148        -10
hold buffers, scan data inputs only                  558          1,117      +559
hold buffers, scan and functional loads              0            0          +0
hold buffers, functional loads only                  1,565        2,396      +831
hold buffers, macro inputs only                      629          836        +207
setup repair buffers (rebuffer, split)               55           312        +257
setup repair logic (remap, clone)                    69           39         -30
fanout repair buffers                                12           13         +1
slew repair buffers (load_slew)                      1,533        1,422      -111
capacitance repair buffers (max_cap)                 0            0          +0
long wire repair buffers (max_length, wire)          408          404        -4
port buffers (input, output)                         1,092        1,092      +0
bus repeaters                                        1,911        1,907      -4
scan enable tree                                     0            0          +0
scan chain end drivers                               4            4          +0
spare cells of the spare list                        --           742        +742
tie cells                                            657          660        +3
unclassified                                         0            0          +0
placed cells                                         23,615       26,083     +2,468
===================================================  ===========  =========  ======

Cost
----

* Partition: 352 spares, but only 53 more placed cells (31,998), since the
  repair of this run needed 275 fewer functional hold buffers and 134 fewer
  at the macro inputs; cell area +50 um2 (+0.9%), routed utilization 55.72%
  -> 55.99%; power +0.24 mW at TT, of which the clock +0.30 mW (64 more
  sinks); setup at SS -5.7 ps (+28.8 ps), hold at FF -1.3 ps (+9.1 ps). The
  partition's own clock insertion fell by 26 ps (299.5 -> 273.4 ps) and its
  skew by 2.9 ps.
* Top: 742 spares and 2,468 more placed cells (26,083): the top's hold
  buffers grew by 1,597 and its setup buffers by 257. Of these, the final
  stage added 705 cells (532 scan-only hold buffers) that r15's final stage
  did not need; the cause was not analysed in this run. Power +1.16 mW at TT
  (302.25 mW); setup at SS -26.0 ps (+39.0 ps), hold at FF +4.4 ps
  (+12.1 ps). Flat timing of the whole block keeps +3.0 ps of setup at SS
  (``clk_core`` at a top endpoint), where r15 kept +28.4 ps.
* Kit-update ECO design: partition +56 placed cells (32,853), setup at SS
  +28.6 ps, hold at FF +13.3 ps; top +1,371 placed cells (26,099), setup
  +33.6 ps, hold +12.5 ps, +0.91 mW. The ECO replaced the 3 banned AOI221
  of the partition as before and left every spare as it was (its spare lists
  equal the signed-off design's, and ``make check-banned`` counts 0 banned
  of 82,932 and 70,069 instances, spares included).
* The die and the partition outline are unchanged; the command's IR figure
  moves by 0.01 to 0.05 points and the whole-die drop by at most 0.01.

Checks of the command with the spares in place
----------------------------------------------

Every check of the command passed in the runs above except the top's ``ir``,
open on the same two ``tool:`` rows as in r15; among them equiv and rtl
(the final netlists, spares included, against the RTL, with no exception
that names a spare), lvs, gatesim, constrained and clocks (every spare
flip-flop is clocked), structure and sdc. The placed netlist that CI's
equivalence job compares has no spares, since they are created at the
clock-tree stage. The scan tracers and floorplan checks skip exactly the
listed spares: an ordinary flip-flop taken off its chain with its pins tied
fails them (``is in no chain with its scan input and enable tied, but is not
on the spare list``).

Not done
--------

* Release 1.1 is not made, and a clean ``make signoff`` of this commit is
  not shown. ``make signoff`` failed one own check, ``eco-faults``: its
  faulty ban list bans the design's flip-flop, and the ECO must stop with
  ``no replacement rule``; with spares in place the ECO's spare guard stops
  first (``spare spare_g00_flop_0 is a banned SDFHx1_ASAP7_75t_L``), because
  the spare flip-flops share that master. The faulty input is still
  refused, but not by the rule that the case tests, so the case stands as a
  listed miss until it bans a master that no spare uses. Because of it, the
  recipe of ``signoff-own-eco`` did not run: the ECO design's partition
  loads and worst-path tables (the ECO spare check ran separately, above).
* The spare hold step (``hold_spares`` in ``flow/common/spares.tcl``) has a
  bracket too many where it adds each tie cell's net to the dont_touch
  list, so the flow warns ``there is no net 'getName]'``; the tie nets'
  hold rests on that line. The spare check finds every spare input on its
  tie cell in every final database, but the fix and a rebuild are still to
  come.
* The release runs of the two tops were not run, so no view checksums are
  recorded for these layouts. A clean-clone ``make signoff`` of the release
  commit, its four release runs and their record are still to come.
* DRC ran on one draw of windows in each whole run (42 of 210 and 202 of
  1,008, all passing); no further draws ran on these layouts.
* The top's final stage added 705 cells (532 hold buffers on scan inputs
  alone) that r15's did not need, and the top's own setup buffers grew by
  257; the cause was not analysed in this run.
* Flat timing of the whole block keeps +3.0 ps of setup at SS, against
  +28.4 ps in r15; it passes, with little margin.
