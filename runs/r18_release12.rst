r18: release 1.2, hold repair recovered at both levels
======================================================

Release 1.1 (r17) placed 17,676 hold buffers in the block: 3,508 in each
partition and 3,644 at the top. This run finds where they came from, with a
hold census around every hold repair of both levels, changes the flow at
the causes, and rebuilds both designs. The RTL stays frozen at b6bde37, and
the testbench, the limits, the port budgets, the outline, the pins, the
macro places and the spare plan are unchanged.

Release 1.2 is commit 1d19982. One ``make signoff SIGNOFF_FLAGS=--record``
ran in a clean clone of it, then ``signoff run --release`` for each
configuration in its own ``--out`` and one further DRC draw of each, all in
that clone (below). The commits after 1d19982 add the record table script,
the renewed ``runs/signoff.csv``, this record and the documents; none of
them is an input of a layout or of a sign-off run.

Changes
-------

Each is its own commit, in this order; the trials that judged them are
below.

* ``make hold-census`` and ``make hold-census-shift`` (commits bea1926 to
  77dfc7f, 1ce6736, 687638e): every hold repair of both levels writes the
  worst hold path to each endpoint under the flow's margin, one JSON report
  a corner, and the cells that it adds with the endpoints that they drive,
  and saves its database as the repair found it; the shift-mode census times
  that database with the shift constraints. ``scripts/hold_census.py`` breaks
  each check into launch and capture clock arrival, the pessimism credit on
  the shared clock path, the library hold time, the uncertainty and the data
  delay, and sums up by endpoint kind and cause. The census changes no
  layout: with it, release 1.1's flow gives r17's view checksums.
* Scan chains walked again leaf by leaf once the tree is built (0472e9e,
  ``reorder_chains_by_leaf`` in ``flow/common/scan.tcl``), at both levels.
* Hold repair with the LVT delay cells first and buffers barred, and a
  second pass with buffers where endpoints stay under the margin (d48055c,
  ``repair_hold`` in ``flow/common/kit.tcl``).
* The router's hold repair keeps to the endpoints under the margin
  (77b473d, ``tools/repair_hook.tcl``).
* Each SRAM's clock aims 5% of the registers' mean arrival early (523371a at
  8%, 5b321a1 at 5%, ``macro_clock_advance``).
* The top's ECO stage leaves its clock trim out, with a message, where no
  branch of ``clk_core`` feeds the top's registers alone (70c4097); it does
  not trigger in this layout.
* The kit-update ECO repairs hold as the flow now does, and sets the derived
  kit's bans again whenever buffers are freed (5e43f74, b53e5f7).

The 12 ps hold margin is unchanged. No correlation of the flow's hold with
the command's and with flat timing was measured for a lower one, so none was
tried. The 8 ps hold uncertainty, the derates, the port budgets and the
locked limits are as before.

Hold census of release 1.1
--------------------------

``runs/census/r17.txt`` (generated; the flow of 2ba3fb8 with the census
added, whose views equal r17's) gives, for each repair, the endpoints under
the margin before it by corner, mode, kind and cause, the mean parts of
their hold checks, the worst paths, and the cells that the repair added.
At FF, where almost all endpoints lie, before the clock-tree stage's repair
(times in ps; "skew" is capture less launch arrival after the pessimism
credit; slack = data - skew - hold - uncertainty):

=========  ========================  =====  =====  ======  ======  ====  ====  ======  =========  =========
level      kind                      ends   < 0    credit  skew    hold  data  slack   same gate  same leaf
=========  ========================  =====  =====  ======  ======  ====  ====  ======  =========  =========
partition  scan data input           489    78     -14.3   13.0    6.0   33.0  +6.0    74%        0%
partition  functional data input     1,223  1,207  0.0     24.9    5.2   21.1  -16.9   23%        2%
partition  SRAM input                391    314    -10.8   21.8    50.0  68.9  -10.9   1%         0%
top        scan data input           489    17     -25.7   10.1    6.8   33.0  +8.2    38%        0%
top        functional data input     356    122    -1.9    51.2    6.2   66.8  +1.4    93%        14%
top        register-file input       487    401    -13.1   8.3     50.0  56.5  -9.8    100%       0%
=========  ========================  =====  =====  ======  ======  ====  ====  ======  =========  =========

The uncertainty is 8.0 ps throughout. The shift-mode census of the same
databases gives the same rows at the clock-tree stage (``cts_shift``); its
route-stage rows come from a fresh global route of the saved database and
are not the flow's own wires.

What makes each kind's buffers needed:

* **Partition inputs (the port budget).** 1,220 of the 1,223 functional
  endpoints start at input ports. Their budget counts from the registers'
  mean clock arrival with ``-min 0``, the most that the limits allow; the
  launch is the reference pin's early arrival (5% early derate) and the
  capture a register's late one, and the timer gives no pessimism credit
  between a reference pin's clock path and the capture path (0.0 ps), so
  the whole insertion's derates count as skew (24.9 ps at FF). Against
  21.1 ps of data delay through the input buffer, each port path needs
  some 29 ps. This is what the budget asks for, whatever the top delivers
  (flat timing reads these endpoints with the top's own wires). It stays.
* **SRAM inputs (the SRAM's hold window and its clock).** The views ask
  50 ps of hold at every pin, and each SRAM was clocked at the registers'
  mean arrival by a buffer of its own on a long wire, whose late derate left
  21.8 ps of skew after the credit. Clocking the SRAMs earlier eases it.
* **Scan data inputs (the chain order).** Every shift path under the
  margin runs between flops on two leaves (0% on one leaf), three in four
  under one clock gate: the partition's chains were ordered by gate and the
  top's by place alone. The unshared part of the tree and its derates give
  13 ps of skew against 33 ps of clock-to-output, and 411 of the 489 were
  under the margin only, not under 0.
* **Top functional inputs (the clock tree).** The worst are the register
  block's configuration registers behind its configuration clock gate,
  launched from ungated registers of the delayed ``clk_axi`` root (55 ps of
  skew, no credit); 234 of the 356 were under the margin only. They stay.
* **Top register files (their hold window).** The same 50 ps window; the
  tree builder clocks them with the registers, and they stay so.
* **The repair itself.** The router's hold repair pads endpoints that meet
  the margin narrowly, and took BUFx2 and BUFx4 cells although the delay
  cells were free: of the partition's 3,508 hold buffers 24 were delay cells.
  At the top's route stage the census found 49 endpoints under the margin
  (all at FF, all with slack of 4 to 12 ps, 68 ps of deficit summed); the
  repair put 1,612 cells in front of 630 endpoints, 47 of the 49 among
  them. 849 of those cells stood behind the 256 ``rsp*_data`` outputs,
  about three a bit, where six outputs were under the margin: that is the
  some 30 cells an endpoint of r17, and padding, not need. At the
  partition's route stage it was 764 cells for 193 endpoints, all with
  slack of 0 to 12 ps.

The flat setup loss of r17 has the same cause: its worst path, +9.6 ps at
SS, runs from ``u_part3/rst_q`` to the output ``req3_ready`` through three
of those hold buffers at the top (99 ps at SS).

Trials
------

Each trial rebuilt both levels from the same netlists to views in a
worktree of its own, on 8 threads for the partition and 4 for the top as
``make`` sets them. Hold buffers are those of the final stage by ``make
cell-classes``; setup and hold are the flow's own, after its ECO stage on
extracted wires, at the worst corner (times in ps). At the top the flow
times the partitions by their views against the port budgets and reads
setup lower than the command does (r17: +14.5 against +39.0 ps).

=====  ==============================================  =========  =========  ===========  ===========
trial  change                                          hold bufs  hold bufs  setup        hold
                                                       partition  top        partition    partition
                                                                             / top        / top
=====  ==============================================  =========  =========  ===========  ===========
r17    release 1.1                                     3,508      3,644      31.2 / 14.5  9.4 / 11.0
A      repair keeps to the endpoints under the margin  2,872      2,100      22.2 / 74.1  6.0 / 10.8
B      chains walked leaf by leaf                      3,099      2,665      16.2 / 17.6  11.4 / 11.4
C      A and B                                         2,465      1,535      34.3 / 64.2  8.9 / 6.1
D      C, delay cells (LVT and RVT) first              1,229      --         43.3 / --    0.9 / --
E      D, SRAM clocks 8% early                         1,046      730        22.5 / 66.3  3.0 / 10.0
F      E with LVT delay cells alone                    1,088      906        35.1 / 59.6  8.6 / 7.1
G      E with the second pass of buffers               1,046      729        22.5 / 68.3  3.0 / 9.1
H      F with the second pass, SRAM clocks 6% early    1,172      --         14.5 / --    6.8 / --
I      the commits to b53e5f7, SRAM clocks 6% early    --         --         14.5 / 67.5  6.8 / 2.4
J      the commits to b53e5f7, SRAM clocks 5% early    1,243      852        28.6 / 40.5  8.3 / 9.5
=====  ==============================================  =========  =========  ===========  ===========

* D and H stopped in the top's ECO stage: ``clk_core`` asked for a trim of
  the top's registers (36.0 and 16.5 ps) where no branch fed them alone.
  70c4097 leaves the trim out there; H's top then reached GDS.
* E: the partition's worst setup path is an input (``val_bucket[2]`` to
  ``flit_bucket[2]``) with an RVT HB3 and two HB1 of 143 ps at SS; LVT delay
  cells (F) take less at SS for the same delay at FF, and the partition kept
  35.1 ps. At the top's clock-tree stage, delay cells alone left hold at
  -14.7 ps in E (register-file inputs at the end of long wires); the route
  stage mended it. The second pass (G) covers such a case, and does not run
  in F's layout.
* E, F: flat timing passed at SS and FF (setup +35.4 and +39.6 ps); the
  skew inside a partition in ``make clock-tree`` was 46.5 and 48.0 ps of
  50 at SS. F was first taken (commits to b53e5f7, whose working build gave
  F's view checksums), but its kit-update ECO design read 52.3 ps of skew
  inside a partition at SS, over the 50 ps limit.
* H and I (6%) left the partition 14.5 ps of setup on the flow's extracted
  wires, and 45.0 ps of skew inside a partition at SS (I; 48.5 ps after the
  ECO). J (5%) reads 33.9 ps, and 38.4 ps after the ECO, with 28.6 ps of
  setup. The SRAM's feed is chosen among a few clock nets, so its arrival,
  and with it the skew, moves in steps with the advance.

J was taken (5b321a1); the scan fault case was mended after it (1d19982,
below). Each trial ran to GDS, since a
whole build of both levels took about four minutes; the global-route
figures that the route stage prints before detailed routing (setup / hold,
partition then top, ps) were: r17 21.8 / 5.1 and 28.7 / 10.3; A 10.7 / 8.7
and 57.6 / 11.5; B 12.2 / 12.0 and 39.2 / 11.6; C 12.0 / 10.8 and 59.5 /
12.1; D 22.9 / 8.8 and 47.4 / 11.5; E 12.5 / 10.3 and 66.6 / 11.7; F 18.6 /
11.2 and 47.9 / 11.8; H 1.4 / 10.5 and 61.7 / 10.2, with no overflow in
any.

The partition's clock pin, as its views give it to the top (the clock tree
paths at a pin slew of 20 ps; earliest, mean and latest sink, ps):

======  =======================  =======================  =========================
corner  1.1 (r17)                this run                 this run, kit-update ECO
======  =======================  =======================  =========================
SS      247.7 / 269.4 / 291.0    239.2 / 262.3 / 285.3    244.7 / 270.0 / 295.3
TT      192.7 / 210.1 / 227.6    188.0 / 204.6 / 221.2    192.5 / 210.3 / 228.0
FF      156.8 / 173.9 / 191.0    155.3 / 170.2 / 185.1    158.8 / 174.7 / 190.7
======  =======================  =======================  =========================

The mean moved 7.1 ps earlier at SS and 3.7 ps at FF, and the spread of
the views' tree widened by 2.8 ps at SS (43.3 to 46.1 ps). The top was rebuilt on these
views, and its census below and its hold buffers are those of that build;
``make clock-tree`` reads the four partition pins within 9.8 ps of each
other at SS (r17: 0.4 ps; limit 20) and the top's registers 5.5 ps from the
partitions' mean (limit 30).

Hold census of this run
-----------------------

``runs/census/r18.txt`` (generated). At FF before the clock-tree stage's
repair:

=========  ========================  =====  =====  ======  ======  ====  ====  ======  =========  =========
level      kind                      ends   < 0    credit  skew    hold  data  slack   same gate  same leaf
=========  ========================  =====  =====  ======  ======  ====  ====  ======  =========  =========
partition  scan data input           174    21     -15.0   12.4    5.9   32.2  +5.9    29%        0%
partition  functional data input     1,225  1,208  0.0     24.9    5.2   21.2  -16.9   23%        2%
partition  SRAM input                335    170    -10.2   14.1    50.0  66.4  -5.7    1%         0%
top        scan data input           63     4      -27.3   10.7    6.7   32.6  +7.1    32%        2%
top        functional data input     304    78     -0.3    25.8    6.5   40.9  +0.7    91%        3%
top        register-file input       481    413    -14.1   7.4     50.0  55.8  -9.6    100%       0%
=========  ========================  =====  =====  ======  ======  ====  ====  ======  =========  =========

The clock-tree stage's repair added 1,084 cells in the partition (HB3 377,
HB1 296, HB2 256, HB4 155; 1,573 endpoints behind one, 164 behind two) and
807 at the top; the route stage's added 54 in the partition, for 183
endpoints under the margin, and 11 at the top, for 10. The chains change
leaves 595 times in the partition (1,858 before) and 149 times at the top
(1,224 before). The partition's input ports are still most of its
endpoints under the margin: their need comes from the port budget, and the
delay cells serve each with one cell where two or three buffers stood.
The shift-mode census (``cts_shift``) gives the same rows within a few
endpoints.

Hold buffers and placed cells
-----------------------------

``make cell-classes`` on a working build whose layouts equal the clean
clone's (trial J with 1d19982's scan fault case; views' checksums compared
below), final stage; the ECO design's counts from the same script on the
ECO levels' final databases (``make cell-classes CLASS_LEVELS="rge_partition_eco
despina_rge_eco" CLASS_STAGES=final`` with each level's design named):

=======================================  ===========  =========  ===========  =========
class, final stage                       1.1 (r17)    this run   1.1 (r17)    this run
                                         partition    partition  top          top
=======================================  ===========  =========  ===========  =========
hold buffers, scan data inputs only      724          194        585          73
hold buffers, functional loads only      1,915        618        2,310        586
hold buffers, macro inputs only          866          431        749          193
hold buffers, scan and functional        3            0          0            0
hold buffers in all                      3,508        1,243      3,644        852
placed cells                             31,998       29,717     25,378       22,512
spare cells                              352          352        742          754
ECO design: hold buffers in all          --           1,260      --           881
ECO design: placed cells                 32,853       29,737     25,989       22,541
=======================================  ===========  =========  ===========  =========

The block's hold buffers fall from 17,676 to 5,824 (4 x 1,243 + 852), its
placed cells from 153,370 to 141,380. The top carries 12 more spare
flip-flops (124; ``clk_core`` 104, ``clk_ni`` 12, ``clk_axi`` 8): three more
groups now have registers nearest to them, which is the plan's rule ("where
registers are near, four flip-flops"); gates and groups are as before, and
``make check-spares`` passes. The kit-update ECO's own hold repair, after
its 12% rise of capacitance, adds 17 hold buffers in the partition and 29
at the top, and sizes 41 and 82 cells. Before commit 5e43f74 it repaired
with buffers free and padded endpoints that met the margin: on trial F's
layouts that took 830 buffers in the partition, for 23 endpoints under the
margin (none under 0, the worst at +9.5 ps at FF), and 578 at the top (r17:
855 and 611 more placed cells than the signed-off design). The ECO design's
partition has 3 cells that the class script leaves unclassified (limit 0.1%
of the placed cells; not looked into).

Sign-off of this run
--------------------

One ``make -k signoff SIGNOFF_FLAGS=--record PNR_THREADS=8`` in a clean
clone of 1d19982 (/var/cache, empty build): 6,301 s, exit 0. It built both
levels from synthesis to GDS with their views, derived the late kit, ran the
ECO stage on each signed-off database, ran the sign-off command on the four
configurations one at a time, and then every own check, each also on its
faulty inputs, where each failed as intended. Beside it ran, in its first
hour only, the census, class counts, pictures and some own checks of trial
J's build and two power-only runs on r17's rebuild, of 1 to 4 threads. An earlier
clone of 687638e had been stopped during its top run, when the kit-update
ECO design of that layout failed ``make clock-tree`` (trial F, above).

======================================  =====================================================  =======
run                                     result                                                 time
======================================  =====================================================  =======
``make -k signoff SIGNOFF_FLAGS=...``   exit 0; four verdicts below, every own check passed    6,301 s
``signoff run`` rge_partition           SIGNOFF PASS, 29 passed                                604 s
``signoff run`` despina_rge             SIGNOFF OPEN: ir; 28 passed                            1,157 s
``signoff run`` rge_partition_eco       SIGNOFF PASS, 30 passed                                572 s
``signoff run`` despina_rge_eco         SIGNOFF OPEN: ir; 29 passed                            1,154 s
======================================  =====================================================  =======

Times of the runs inside it run from the first to the last file of each
run's folder. Verdict lines and the open IR items::

    SIGNOFF PASS rge_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rge_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN despina_rge_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
            open drop/VDD: 2.9313 % (at most 2), 20.5 mV at u_part3 (499.524, 79.582)
            open drop/VSS: 2.3043 % (at most 2), 16.1 mV at u_part3 (499.716, 79.568)
            open drop/VDD: 2.9427 % (at most 2), 20.6 mV at u_part3 (499.524, 79.582)
            open drop/VSS: 2.3133 % (at most 2), 16.2 mV at u_part3 (499.716, 79.568)

Both partition configurations read **SIGNOFF PASS**. The tops read
SIGNOFF OPEN on ``ir`` alone, the two ``tool:`` rows of ``signoff/pending``,
tried again with the command's version 1.6d; **the top is not signed off**,
as in every release. The ``--record`` runs renewed ``runs/signoff.csv``
(cell area fell past the record check's 2%: 5,541.4 to 5,333.1 um2 in the
partition).

Release runs and further DRC draws
----------------------------------

Once ``make signoff`` had ended, in the same clone: ``signoff run CONFIG
--release -j 8 --out build/release/CONFIG``, one at a time, and beside them
``signoff run CONFIG --only drc --seed 18 -j 3 --out build/drc_seed18/CONFIG``,
two at a time.

=====================================  ================================================  =======
run                                    result                                            time
=====================================  ================================================  =======
``--release`` rge_partition            SIGNOFF PASS, 30 passed (record among them)       724 s
``--release`` rge_partition_eco        SIGNOFF PASS, 31 passed (record among them)       685 s
``--release`` despina_rge              SIGNOFF FAIL: ir; 29 passed (record among them)   1,131 s
``--release`` despina_rge_eco          SIGNOFF FAIL: ir; 30 passed (record among them)   1,121 s
DRC draw, seed 18, rge_partition       pass                                              439 s
DRC draw, seed 18, rge_partition_eco   pass                                              436 s
DRC draw, seed 18, despina_rge         pass                                              2,033 s
DRC draw, seed 18, despina_rge_eco     pass                                              2,011 s
=====================================  ================================================  =======

Last lines of the release runs::

    SIGNOFF PASS rge_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rge_partition_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL despina_rge (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL despina_rge_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Under the release bars nothing may stay open, so the tops fail there on
the two ``ir`` rows alone, as in release 1.1; the partition is signed off in
both designs. Draws can repeat windows, so they are not a full cover.

Before and after, sign-off runs
-------------------------------

From the ``report.json`` of each run and the tables of r17's record, printed
by ``scripts/record_table.py``. r17's leakage is not in its record; a
``signoff run --only power`` on a rebuild of r17's layouts (same view
checksums) read 1.063 mW for the partition, whose total, 56.03 mW, equals
r17's; the same run of r17's top read a total of 78.06 mW, not r17's
302.16 mW, so its leakage is not used.

``rge_partition``:

===========================  =================  ===================  ======
figure                       1.1 (r17)          1.2 (r18)            change
===========================  =================  ===================  ======
verdict                      SIGNOFF PASS       SIGNOFF PASS
placed cells                 31,998             29,717               -2,281
cell area (um2)              5,541.4            5,333.1              -208.3
utilization (%)              55.99              54.88                -1.11
setup, func, SS (ps)         +28.8              +27.0                -1.8
setup, func, TT (ps)         +123.1             +119.5               -3.6
setup, func, FF (ps)         +170.5             +166.1               -4.4
hold, func, SS (ps)          +29.7              +24.1                -5.6
hold, func, TT (ps)          +17.4              +16.7                -0.7
hold, func, FF (ps)          +9.1               +8.1                 -1.0
setup, shift, SS (ps)        +2559.3            +2552.5              -6.8
hold, shift, FF (ps)         +9.1               +8.1                 -1.0
clock insertion (ps)         273.4              272.2                -1.2
clock skew (ps)              30.5               25.1                 -5.4
power, TT (mW)               56.03              55.52                -0.51
clock power, TT (mW)         3.959              3.955                -0.004
static IR drop, command (%)  0.34               0.28                 -0.06
wire length (um)             249,185            250,177              +992
leakage power, TT (mW)       not in the record  1.063
===========================  =================  ===================  ======

``despina_rge``:

===========================  =================  ===================  ======
figure                       1.1 (r17)          1.2 (r18)            change
===========================  =================  ===================  ======
verdict                      SIGNOFF OPEN       SIGNOFF OPEN
placed cells                 25,378             22,512               -2,866
cell area (um2)              3,805.6            3,566.0              -239.6
utilization (%)              88.16              87.91                -0.25
setup, func, SS (ps)         +39.0              +48.8                +9.8
setup, func, TT (ps)         +205.6             +204.4               -1.2
setup, func, FF (ps)         +278.7             +278.3               -0.4
hold, func, SS (ps)          +28.8              +32.4                +3.6
hold, func, TT (ps)          +18.7              +19.6                +0.9
hold, func, FF (ps)          +10.5              +8.7                 -1.8
setup, shift, SS (ps)        +752.9             +756.4               +3.5
hold, shift, FF (ps)         +10.5              +8.7                 -1.8
clock insertion (ps)         419.7              395.1                -24.6
clock skew (ps)              31.3               19.5                 -11.8
power, TT (mW)               302.16             299.60               -2.56
clock power, TT (mW)         2.727              2.750                +0.023
static IR drop, command (%)  2.96               2.93                 -0.03
wire length (um)             641,959            634,132              -7,827
leakage power, TT (mW)       not in the record  1.184
===========================  =================  ===================  ======

``rge_partition_eco``:

===========================  =================  ===================  ======
figure                       1.1 (r17)          1.2 (r18)            change
===========================  =================  ===================  ======
verdict                      SIGNOFF PASS       SIGNOFF PASS
placed cells                 32,853             29,737               -3,116
cell area (um2)              5,605.7            5,333.8              -271.9
utilization (%)              56.33              54.89                -1.44
setup, func, SS (ps)         +28.6              +23.2                -5.4
setup, func, TT (ps)         +120.5             +116.6               -3.9
setup, func, FF (ps)         +166.9             +163.8               -3.1
hold, func, SS (ps)          +36.0              +26.1                -9.9
hold, func, TT (ps)          +21.7              +18.8                -2.9
hold, func, FF (ps)          +13.3              +11.8                -1.5
setup, shift, SS (ps)        +2547.9            +2542.8              -5.1
hold, shift, FF (ps)         +13.3              +11.8                -1.5
clock insertion (ps)         279.9              278.7                -1.2
clock skew (ps)              32.6               28.2                 -4.4
power, TT (mW)               56.29              55.74                -0.55
clock power, TT (mW)         4.023              4.017                -0.006
static IR drop, command (%)  0.34               0.29                 -0.05
wire length (um)             249,730            250,194              +464
leakage power, TT (mW)       not in the record  1.063
===========================  =================  ===================  ======

``despina_rge_eco``:

===========================  =================  ===================  ======
figure                       1.1 (r17)          1.2 (r18)            change
===========================  =================  ===================  ======
verdict                      SIGNOFF OPEN       SIGNOFF OPEN
placed cells                 25,989             22,541               -3,448
cell area (um2)              3,851.3            3,567.7              -283.6
utilization (%)              88.21              87.91                -0.30
setup, func, SS (ps)         +33.6              +43.8                +10.2
setup, func, TT (ps)         +200.9             +201.6               +0.7
setup, func, FF (ps)         +273.9             +275.9               +2.0
hold, func, SS (ps)          +36.7              +32.5                -4.2
hold, func, TT (ps)          +21.7              +19.7                -2.0
hold, func, FF (ps)          +12.5              +11.5                -1.0
setup, shift, SS (ps)        +749.4             +752.0               +2.6
hold, shift, FF (ps)         +12.5              +11.5                -1.0
clock insertion (ps)         421.9              396.9                -25.0
clock skew (ps)              30.9               19.9                 -11.0
power, TT (mW)               303.46             300.61               -2.85
clock power, TT (mW)         2.762              2.782                +0.020
static IR drop, command (%)  2.97               2.94                 -0.03
wire length (um)             642,740            634,135              -8,605
leakage power, TT (mW)       not in the record  1.184
===========================  =================  ===================  ======

Release 1.2's goals, on these runs and the own checks below: hold buffers
1,243 in the partition (goal 2,300) and 852 at the top (goal 1,800); setup at
SS +27.0 ps in the partition, +48.8 ps at the top and +38.4 ps in flat timing
(goal +20 ps; ECO design +23.2, +43.8 and +28.8 ps); hold at or above zero at
every corner and mode at each level and flat; power at TT 55.52 mW a
partition (r17 56.03) and 299.60 mW for the block (302.16), ECO design 55.74
and 300.61 mW (56.29, 303.46). All are met, so ``signoff/pending`` gains no
row.

Own checks
----------

====================================================  ====================  ====================
own check, this run                                   signed-off design     kit-update ECO
====================================================  ====================  ====================
flat timing, func, SS setup (partitions / top)        +38.4 / +40.1 ps      +28.8 / +34.5 ps
flat timing, func, FF hold (partitions / top)         +8.7 / +9.7 ps        +12.1 / +12.4 ps
flat timing, shift, SS and FF                         pass                  pass
clock insertion through the hierarchy, SS             401.5 ps              412.3 ps
skew over every sink, SS                              43.7 ps               48.3 ps
skew inside a partition, SS                           33.9 ps               38.4 ps
spread of the four partition clock pins, SS           9.8 ps                9.9 ps
top registers from the partitions' mean, SS           5.5 ps                11.1 ps
whole-die drop, top's nodes (VDD / VSS)               1.66% / 1.53%         1.66% / 1.53%
whole-die drop, partition cells (VDD / VSS)           0.96% / 0.98%         0.96% / 0.98%
partition output loads, worst (budget 35)             31.8 fF               31.9 fF
scan shift through 20 chains                          pass, 37,640 flops    --
spares (partition / top)                              352 / 754, pass       the same, pass
banned instances                                      --                    0 / 0
====================================================  ====================  ====================

Hand-off views
--------------

``make views-extras`` and ``make views-eco`` in ``make signoff`` wrote the
checksum lists; the tables below are printed from them by
``scripts/manifest_table.py``. The working build whose census and class
counts this record gives has the same checksums for the signed-off design.

``build/rge_partition/views``:

=======================  ==========  ================================================================
file                     bytes       SHA-256
=======================  ==========  ================================================================
rge_partition.func.sdc   2,247       e0e3caf49ccb29c5e2b84305a1ead143f69af70646686a3f8746319c28287a88
rge_partition.gds        47,239,630  9dcef6ef012e744763568f3f7330f1d34677c12efadfe2eb9d2f820e9cd4bd15
rge_partition.lef        99,133      301cbde319fc4176f6a0a17d835afe1b215b13616b68c6901be95340a615df2f
rge_partition.shift.sdc  1,304       4cdd26397d934c7f18c754a86563f269bd42d2db25e3f6dd34632285256865b4
rge_partition.v          4,179,734   ac025ae4981e4fdac1480ff7846e291b23a619452481cfc67733a9e5576ab055
rge_partition_FF.lib     1,711,050   2824cf0b51d23e535b4ad5bdccc938b4678daaa39c24706c4550ac2173f18758
rge_partition_FF.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_FF.spef    44,312,823  8c60a5b70f51c41b06f1d8cf8108b080246337d3d90f2978d079fc97982390b6
rge_partition_SS.lib     1,725,974   83bf58bbcb3297bc1b56b11f7f6c9796b7c4960d0371905cb04010a43d384cea
rge_partition_SS.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_SS.spef    44,312,822  fbc4d6f01143e124d002b432a8f7ae95696a219c686336b679fab05ac356a565
rge_partition_TT.lib     1,677,700   9d89c4f5dcb738ece33f0e0d1523a8e2ad5561f6ec1d8534de8b6d0460db49cc
rge_partition_TT.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_TT.spef    44,312,822  5f833869c2475a4f11c78ffac6fa123ffd7963a811acef9be8834072003bfa87
=======================  ==========  ================================================================

``build/despina_rge/views``:

=====================  ==========  ================================================================
file                   bytes       SHA-256
=====================  ==========  ================================================================
despina_rge.func.sdc   5,178       fdae820a3c0338b61bdcab2368103c78783bec11b5a88b61ce699e46560b30ce
despina_rge.gds        93,086,104  5c7231e36115c96dca5ae68f3304d667e60be3059664bab68c38bb3db26c376c
despina_rge.lef        190,018     e2c38324192438ac01dad563ae826a796e98dba8bc402bd6051d441f4694a5d5
despina_rge.shift.sdc  3,787       6a9678dfeb548f279f577134ffdcca15460e8ce8c245a15b09286e5101ff7199
despina_rge.v          3,060,281   d8604d2e05a4c1a22c84a8043049ae5dd056b738e3f662345e7bc9a3e1f5d299
despina_rge_FF.lib     2,829,991   64c205512055be5ff502d8f8c5b31676c002e071ec23e3e80d0f01bb3d06df59
despina_rge_FF.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_FF.spef    55,258,665  08497eb03c410e7c07470238594a5a11cfa28359b871326db03472df3aae6cb3
despina_rge_SS.lib     2,904,690   3411ec0f05e904bbb5bfba91a91dd7773a86eb05b0eddacdc28fcf4da3d0339d
despina_rge_SS.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_SS.spef    55,258,621  ff07df3e59bb79fe1e6edebcb9c6e2f573096b953dc86fd24a1ad6902dfc13e8
despina_rge_TT.lib     2,912,867   608c0c056436518bf2d0bf5641735f9088874b18438407cbb907b4465d472f5d
despina_rge_TT.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_TT.spef    55,258,621  ff07df3e59bb79fe1e6edebcb9c6e2f573096b953dc86fd24a1ad6902dfc13e8
=====================  ==========  ================================================================

``build/rge_partition_eco/views``:

=======================  ==========  ================================================================
file                     bytes       SHA-256
=======================  ==========  ================================================================
rge_partition.func.sdc   2,247       e0e3caf49ccb29c5e2b84305a1ead143f69af70646686a3f8746319c28287a88
rge_partition.gds        47,238,758  d31d3431daeec8a496b7d600c08f3b302d01f73e0cd390cc0899e6cf4440c9e2
rge_partition.lef        99,133      301cbde319fc4176f6a0a17d835afe1b215b13616b68c6901be95340a615df2f
rge_partition.shift.sdc  1,304       4cdd26397d934c7f18c754a86563f269bd42d2db25e3f6dd34632285256865b4
rge_partition.v          4,181,470   bc2f78182178177a7f6e94645841dd6d038f9a6083bf1725ef13a51b50392426
rge_partition_FF.lib     1,709,728   297d83750060b08acbf408bd978306e09733aeaad4cd203f30caad7ba68e5c3f
rge_partition_FF.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_FF.spef    45,834,098  5689193b955067b36211d16e12f871f212b12f8a7b6d23cf4019a5f56ae9b1dd
rge_partition_SS.lib     1,731,387   9da249b9f119cb14ba5c39cc31f3cbfb4b28e6dcd96ebe07995a2610695c244c
rge_partition_SS.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_SS.spef    45,834,096  05ac6fcc894a8aa6c802df9d54e446eca956787ecc74ad31b96e32a230cd85fc
rge_partition_TT.lib     1,687,136   a20192ca904f56bc33eeaf35c43c9500c51be1bfe09032b868b681a5d055fe69
rge_partition_TT.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_TT.spef    45,834,090  19c17a0cea67198f3b21b7d3dec2b625d6434f28c3e2e61b4e59489504d41b2f
=======================  ==========  ================================================================

``build/despina_rge_eco/views``:

=====================  ==========  ================================================================
file                   bytes       SHA-256
=====================  ==========  ================================================================
despina_rge.func.sdc   5,178       fdae820a3c0338b61bdcab2368103c78783bec11b5a88b61ce699e46560b30ce
despina_rge.gds        93,100,128  6eac29def063c4d5136ac9af1e513f37669f86fb116f7e5a4e3afbd1b082f4cd
despina_rge.lef        190,018     e2c38324192438ac01dad563ae826a796e98dba8bc402bd6051d441f4694a5d5
despina_rge.shift.sdc  3,787       6a9678dfeb548f279f577134ffdcca15460e8ce8c245a15b09286e5101ff7199
despina_rge.v          3,062,794   4846293609a649fe64d3b4e01c937491b13de9100d214a337ab3c3bf0bd72540
despina_rge_FF.lib     2,833,456   5c2734d844a09616a82a07369f1cfd7047c986a91bcd718223a072f78dd79b52
despina_rge_FF.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_FF.spef    56,027,601  2f3fbe48451afd5b43f4e8ea5c2343c69832bebdfe4e1ec96282165708780586
despina_rge_SS.lib     2,909,701   52cccf9f59d84c3fa48bbebdaffc3c70d3322e8e4000e220ea696ab48e2df4af
despina_rge_SS.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_SS.spef    56,027,561  6e84a7d2931e12dd643c864fe5351e1b66b3f19f1f5e07e77d5f0319a69e80a1
despina_rge_TT.lib     2,896,010   dda3f5f34de497ffa5bc8bdd4d9161371466dbc316fae99a36a172e255349487
despina_rge_TT.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_TT.spef    56,027,561  6e84a7d2931e12dd643c864fe5351e1b66b3f19f1f5e07e77d5f0319a69e80a1
=====================  ==========  ================================================================



Layouts
-------

.. image:: images/rge_partition_final_r18.png
   :width: 300
   :alt: routed partition of this run

.. image:: images/despina_rge_final_r18.png
   :width: 700
   :alt: routed top of this run

.. image:: images/despina_rge_eco_final_r18.png
   :width: 700
   :alt: routed top of this run after the kit-update ECO

Drawn by ``make run-pictures RUN_PICTURES_TAG=_r18`` from the final DEFs of
the working build of b53e5f7 (signed-off design as at 687638e), whose views
have the clean clone's checksums.

Not done, and weaknesses
------------------------

* The top is not signed off: ``ir`` stays open on its two ``tool:`` rows.
* The partition's input ports keep most of its hold buffers (1,225
  endpoints under the margin at FF before the clock-tree repair): their
  budget counts from the registers' mean arrival with ``-min 0`` and the
  timer gives no pessimism credit against a reference pin; the budgets are
  the limits' and were not changed.
* The top's register files keep their 50 ps hold window with the tree
  builder's clock (193 hold buffers); no earlier clock was tried there.
* The flow repairs hold in functional mode alone. The shift-mode census of
  the route stage, on a fresh global route of the saved database, shows 360
  partition endpoints under the margin at FF, 45 of them under 0, on those
  wires; the command's shift-mode hold on the final layouts is +8.1 and
  +8.7 ps.
* The 12 ps margin stays without a measured per-endpoint correlation. The
  worst hold of the flow and of the command on the same final layouts agree
  within 1 ps (partition +8.3 and +8.1 ps, top +9.5 and +8.7 ps), and flat
  timing reads the partitions' endpoints at +8.7 ps; this is no correlation
  of every endpoint, and no lower margin was tried.
* The SRAM's clock feed is chosen among a few nets, so the skew inside a
  partition moves in steps with the advance (33.9 ps at 5%, 45.0 at 6%, 48.0
  at 8%, and 4 to 5 ps more after the ECO).
* The partition's setup on the flow's wires moved between 14.5 and 43.3 ps
  over trials whose changes did not touch its setup paths; each setting was
  judged on one build.
* The top's trim change (70c4097) was exercised on trial H alone; r18's
  layout asks for no trim.
* The top's spare flip-flops follow the placement (742 in r17, 754 here).
* The ECO design's partition has 3 cells without a class (not looked into).
* ``doc/integration.rst`` still gives the clock arrivals, insertion and
  power of r11 and r13; it is to take the release's figures.
* DRC runs on sampled windows; SRAM and register-file views are typical
  only; the queued-head latency miss (10 cycles against 8) stands as in
  r15.

