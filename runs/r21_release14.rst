r21: release 1.4, the 1.2 GHz grade closed
==========================================

Release 1.4 adds the 1.2 GHz speed grade to the three designs of release 1.3.
The grade is revision 2's RTL (``ID`` 0x5247_0002) laid out anew at both
levels on the derived kit, in release 1.3's outline and with its top pins.
This record covers the grade's third layout attempt (attempt C) and the
release build: one ``make -j3 -k signoff SIGNOFF_FLAGS=--record
PNR_THREADS=8 SIGNOFF_THREADS=4`` in a clean clone of commit 7aab921, then
``signoff run --release`` of each configuration in its own folder.

.. image:: images/despina_rge_1200_final_r21.png
   :alt: routed top of the 1.2 GHz grade with its four partitions (run r21)

.. image:: images/rge_partition_1200_final_r21.png
   :alt: routed partition of the 1.2 GHz grade (run r21)

Attempt C
---------

Attempt B (run r20) met timing at both levels but missed three own checks:
the clock tree inside each partition (389.9 ps from the pin to the latest
sink at SS against 350 ps, and 51.1 ps of skew against 50), two requester
output loads (5.38 and 5.20 fF against 5 fF) and one spare flop reach
(40.3 um against 40). Each was traced to its cause on attempt B's databases,
and all fixes went into attempt C together. The RTL and the floorplan did
not change.

Clock tree. Trial trees on attempt B's placed partition, two threads each,
showed that the depth follows ``-max_skew`` and not the buffer list. At
20 ps the tree builder keeps 45 to 50 ps back for routing (its CTS-0911
message) and balances the tree in 11 to 13 levels, 400 to 425 ps from the
pin; at 30 to 50 ps it builds 8 to 10 levels, 286 to 314 ps, and the
registers lie 73 ps apart by its timer against 88. ``-no_tree_balance``,
``-may_skew 0`` and a BUFx12 ``-tree_buf`` changed nothing or made the tree
deeper. The grade's flow (``flow/grade.tcl``) sets 30 ps.

=========================  ===========  =====================  ============
``-max_skew`` (ps)         levels       latency at the          registers'
                                        builder's estimate      spread
=========================  ===========  =====================  ============
20 (attempt B), 25         11 to 13     400.3 to 424.6 ps      87.5 ps
30, 35, 40, 50             8 to 10      286.1 to 314.4 ps      73.2 ps
=========================  ===========  =====================  ============

With the shallower tree the insertion inside the partition fell to 291 ps,
but the skew inside it read 54.1 ps: the registers spread from 354.7 to
396.8 ps at SS and the earliest SRAM clock arrived at 342.8 ps. The SRAM
clocks are fed from the ungated net that brings each macro nearest its aim,
the registers' mean arrival less an advance of 5%. With fewer levels the
nets near each macro offer fewer arrival steps, and the best of the twelve
nearest feeds left the macros up to 15 ps either side of the aim; 36
candidate feeds gave no closer aim. The grade's advance is therefore 3%,
which moves the SRAM clocks 7 ps later. Setup into the SRAMs gains those
7 ps and the read paths lose them; neither is among the 50 worst paths.

Hold after routing. The first attempt-C partition left detailed routing at
+1.9 ps of hold (11.1 ps at global route), and its routed stage ran no
repair round because nothing failed. Flat timing reads hold inside a block
up to 6 ps worse than the block alone, so the grade's routed stage now runs
a repair round when hold is under 6 ps (``eco_hold_floor``). The round added
13 to 19 hold buffers and restored 12.3 ps.

Requester output loads. The top's pins keep release 1.3's places, and the
top's port buffer of ``rsp3_data[3]`` stood 15 um along the band from the
partition pin, so the partition drove that wire on the derived kit's heavier
M4. The grade's top moves the port buffer of every partition output over
4 fF on extracted wires under its pin (12 outputs), at its routed stage.

Spare reach. Spare flop groups take the clock of most registers near them,
which left the register clock's two groups in the north half of the east
region and ``u_axil_regs.axi_rdata[28]`` 40.3 um from the nearer. A register
farther than 36 um from every group of its clock now takes the nearest group
that another clock can spare (one group moved from ``clk_core`` to
``clk_axi``, 17.0 um from the register). The 1.1 GHz designs set no reach
and are unchanged.

The three new settings apply only where ``flow/grade.tcl`` is read. The six
layouts of release 1.3 rebuilt in the release build are byte-identical to
release 1.3's (final DEFs compared by SHA-256).

Head stall of row C32
---------------------

The bench's ``head_stall`` case had measured up to 451 cycles at 1.1 GHz and
540 at 1.2 GHz against the specification's 200 and 290. Traces of the
revision-2 bench showed that these stalls are not window stalls: the window
held 680 to 880 requests and pressure took no part. A bucket whose other
half filled during the timeout pass held ``req_ready`` low until the pass's
half of that bucket returned, as the specification's binning rules state.
The derivation had covered only the head's own list, and had taken the
return side as fast as the link, while the list table writes of these short
lists hold the steering to three value flits in four cycles. The RTL was
read against the specification (pressure, timeout scan, urgent queue,
arbiter, table priority, bucket back-pressure) and matches it. The
specification now derives the stall on one bucket (833 cycles at 1.1 GHz,
875 at 1.2 GHz) and the stall on a full window (335 and 378 cycles), and
the bench holds the longest stall to the first. A directed one-round run
that sends the first 20 burst indices to the bucket that ships last reached
769 and 773 cycles (design review, row C32). Back-to-back timeout closes
also keep an index waiting in the binner for the whole pass (27 cycles
seen), where the specification describes a single close.

Revision 2's die windows
------------------------

Four further DRC draws of ``despina_rge_rev2`` ran on release 1.3's
clean-clone build (``signoff run signoff/despina_rge_rev2.toml --only drc
--seed N``, seeds 24 to 27, each passing), which brings the draws of that
layout to eleven with the sign-off run, the release run and seeds 19 to 23.
``scripts/drc_windows.py`` over all eleven finds windows 5,10 (seed 26),
23,10 (seeds 21, 22 and 27), 34,10 (seed 20) and 52,10 (seed 26) checked.
Windows 22,10 and 51,10 were checked by no draw, and the draws stopped at
the ten that release 1.4 set as the limit.

Release build
-------------

``make -j3 -k signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
SIGNOFF_THREADS=4`` ran in a clean clone of commit 7aab921. ``make signoff``
now builds the layouts first in the order of their starting points, then
runs the eight sign-off runs three at a time (each top after its
partition, whose report it reads), then the own checks one after another.
Two earlier starts in the same clone were stopped within the first hour on
faults of this schedule: revision 2's rules name the ECO's databases by
absolute path, which make could not tie to the rules that write them, and
the grade partition's run reached its ``frozen`` check before revision 2's
partition existed (SIGNOFF FAIL on ``frozen`` alone). The third start
reused the layouts already built, which are byte-identical to release 1.3's
and to the working tree's grade, and ran every sign-off run and own check.

=====================  ============  ==========================================
configuration          verdict       open, and figures
=====================  ============  ==========================================
rge_partition          SIGNOFF PASS  29 passed; +27.0 / +8.1 ps
despina_rge            SIGNOFF OPEN  ``ir``; +48.8 / +8.7 ps
rge_partition_eco      SIGNOFF PASS  30 passed; +23.2 / +11.8 ps
despina_rge_eco        SIGNOFF OPEN  ``ir``; +43.8 / +11.5 ps
rge_partition_rev2     SIGNOFF PASS  30 passed; +23.2 / +11.8 ps
despina_rge_rev2       SIGNOFF OPEN  ``ir``; +43.8 / +11.5 ps
rge_partition_1200     SIGNOFF PASS  30 passed; +55.4 / +3.7 ps
despina_rge_1200       SIGNOFF OPEN  ``ir``; +9.8 / +11.1 ps
=====================  ============  ==========================================

Slack is setup at SS and hold at FF in functional mode. The top's ``ir``
rows were tried again and read as before: 2.93% and 2.30% in the signed-off
design, 2.94% and 2.31% in the ECO, 2.98% and 2.34% in revision 2 (whose
bench workload now runs 30,000 cycles, which raised its power at TT from
300.5 to 304.5 mW) and 3.18% and 2.50% in the grade, each at the middle node
of ``u_part3``.

Before and after, from ``scripts/record_table.py`` on the grade's reports
against revision 2's tables of r19 (as quoted in r20's record):

``rge_partition_1200``:

===========================  ================  =============  ======
figure                       revision 2 (r19)  1.2 GHz (r21)  change
===========================  ================  =============  ======
verdict                      SIGNOFF PASS      SIGNOFF PASS
placed cells                 29,737            30,169         +432
cell area (um2)              5,333.8           5,310.5        -23.3
utilization (%)              54.89             54.76          -0.13
setup, func, SS (ps)         +23.2             +55.4          +32.2
setup, func, TT (ps)         +116.6            +137.4         +20.8
setup, func, FF (ps)         +163.8            +175.5         +11.7
hold, func, SS (ps)          +26.1             +27.0          +0.9
hold, func, TT (ps)          +18.8             +15.9          -2.9
hold, func, FF (ps)          +11.8             +3.7           -8.1
setup, shift, SS (ps)        +2542.8           +2651.5        +108.7
hold, shift, FF (ps)         +11.8             +3.7           -8.1
clock insertion (ps)         278.7             272.7          -6.0
clock skew (ps)              28.2              40.9           +12.7
power, TT (mW)               55.72             60.17          +4.45
clock power, TT (mW)         4.016             3.398          -0.618
static IR drop, command (%)  0.29              0.25           -0.04
wire length (um)             250,236           253,568        +3,332
leakage power, TT (mW)       1.063             1.068          +0.005
===========================  ================  =============  ======

``despina_rge_1200``:

===========================  ================  =============  ======
figure                       revision 2 (r19)  1.2 GHz (r21)  change
===========================  ================  =============  ======
verdict                      SIGNOFF OPEN      SIGNOFF OPEN
placed cells                 22,541            23,043         +502
cell area (um2)              3,567.7           3,640.6        +72.9
utilization (%)              87.91             87.99          +0.08
setup, func, SS (ps)         +43.8             +9.8           -34.0
setup, func, TT (ps)         +200.5            +142.7         -57.8
setup, func, FF (ps)         +275.3            +219.7         -55.6
hold, func, SS (ps)          +32.5             +32.9          +0.4
hold, func, TT (ps)          +19.7             +19.1          -0.6
hold, func, FF (ps)          +11.5             +11.1          -0.4
setup, shift, SS (ps)        +752.0            +677.8         -74.2
hold, shift, FF (ps)         +11.5             +11.1          -0.4
clock insertion (ps)         397.0             394.8          -2.2
clock skew (ps)              19.9              37.4           +17.5
power, TT (mW)               300.50            324.27         +23.77
clock power, TT (mW)         2.783             3.230          +0.447
static IR drop, command (%)  2.94              3.18           +0.24
wire length (um)             634,526           642,935        +8,409
leakage power, TT (mW)       1.184             1.199          +0.015
===========================  ================  =============  ======

The partition gained 32.2 ps of setup at SS, most of it from the shorter
tree (272.7 ps of insertion against 377.8 in r20), and its 50 worst paths at
SS (``make worst-paths``) are now inside the partition: 26 from the
binner's open halves to the shipper's half states (from +61.4 ps), 9 port
paths (``lst_*`` outputs from +55.4 ps, ``val_valid`` into the return
entries' clock gates from +60.7 ps, two ``rsp_ready``) and no SRAM path. Its
hold at FF reads +3.7 ps on ``val_data`` inputs into the return entries,
whose input delay counts from the register that the sign-off command takes
as the mean arrival; the flow's own timing read +12.3 ps on the same layout,
and the gap was not traced further. Flat timing, with the top's real
drivers, reads +12.3 ps of hold at FF.

At the top the four worst paths are the requester ready inputs, +9.8 ps on
``rsp1_ready`` to +35.4 ps (+56.2 ps in r20). The hold repair made the port
buffer of ``rsp1_ready`` a delay cell (HB4xp67, 90.7 ps at SS) against the
hold requirement that the partition's timing view gives at ``rsp_ready``.
The path passes and was left as routed. The next paths are an SRAM read into
the value steering (+71.9 ps) and the lists into the arbiter (+113.1 ps).

Hold buffers, counted by ``scripts/cell_classes.tcl`` on the final
databases, are 1,085 in the partition (168 on scan inputs, 501 on
functional loads, 416 on macro inputs) and 1,119 at the top, against the
goals of 2,300 and 1,800. The same script counts 1,602 and 1,055 on r20's
layouts; r20's record gave 1,450 and 982 from another count. SLVT stands at
1.76% of the partition's cells (530) and 4.87% of the top's (1,123), against
1.50% and 7.96% in r20.

Own checks of the grade
-----------------------

``make signoff-own-1200``, inside the release build:

=================================  ===========================================
check                              result
=================================  ===========================================
floorplan against release 1.3      pass; the faulty copies (a moved pin, a
                                   moved partition) fail
SLVT share                         1.76% partition, 4.87% top (limit 25%)
banned cells                       0 of 90 banned cells used at either level
scan shift                         pass, 20 chains; faults fail
four-state reset                   pass, 44 control outputs known
flat timing, func                  setup +22.9 ps SS, hold +12.3 ps FF
flat timing, shift                 pass at SS and FF
clock tree                         pass at SS, TT and FF: insertion 396.2 ps
                                   and skew 57.5 ps at SS through the
                                   hierarchy; inside each partition at most
                                   293.0 ps after the pin and 38.2 ps of
                                   skew (limits 595, 100, 350 and 50 ps)
partition output loads             pass: requester outputs at most 3.77 fF
                                   (budget 5), top-facing at most 31.41 fF
                                   (budget 35)
spares                             pass; faults fail
partition bench at 0.833 ns        head latency 5 cycles (117 samples, 116
                                   on an idle return path), workload and
                                   ``urgent_order`` pass
whole-die drop (``ir-die-1200``)   pass: top 1.77% VDD, 1.62% VSS; partition
                                   cells 1.04% and 1.07% (limits 2.0 and 2.5%)
hand-off views                     both levels, 14 files each with
                                   ``manifest.txt`` (size and SHA-256)
=================================  ===========================================

The own checks of the other three designs passed as in release 1.3, and the
whole-die drops read 1.66% and 1.53% at the top's nodes in the signed-off
design and the ECO, 1.67% and 1.53% in revision 2.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 3 --out build/release/NAME``
ran for each configuration in the same clone, two to four at a time:

=====================  ==================================  ==========
configuration          verdict                             time
=====================  ==================================  ==========
rge_partition          SIGNOFF PASS, 30 passed             1,475 s
despina_rge            SIGNOFF FAIL on ``ir`` alone, 29    3,186 s
rge_partition_eco      SIGNOFF PASS, 31 passed             1,587 s
despina_rge_eco        SIGNOFF FAIL on ``ir`` alone, 30    3,154 s
rge_partition_rev2     SIGNOFF PASS, 31 passed             1,812 s
despina_rge_rev2       SIGNOFF FAIL on ``ir`` alone, 30    about 3,450 s
rge_partition_1200     SIGNOFF PASS, 31 passed             1,708 s
despina_rge_1200       SIGNOFF FAIL on ``ir`` alone, 30    about 3,450 s
=====================  ==================================  ==========

The release bars allow no pending row, so each top fails on the two ``ir``
rows that its sign-off run holds open. The times of the last two are from
the logs' start and end, since their status lines were lost when their
batch script was stopped to start the next batch early.

One further DRC draw of each grade configuration ran in the release clone
(``signoff run signoff/NAME.toml --only drc --seed 30 -j 2``): both pass,
801 s for ``rge_partition_1200`` and 2,794 s for ``despina_rge_1200``.

Not run and open
----------------

* The top's ``ir`` rows stay open in all four designs, with the whole-die
  analysis standing in.
* The grade's ``--early`` run of the top and the floorplan comparison are
  not in CI: the first needs the placed partition's views, the second
  revision 2's routed layouts. CI places the grade's partition and runs its
  ``--early`` check (``ci-grade``).
* Coverage and mutants of the grade were judged only by its sign-off and
  release runs, at the configurations' bars.
* The top's thinnest path, ``rsp1_ready`` at +9.8 ps behind a delay cell,
  was left as routed.
* The partition's hold at FF in its sign-off run (+3.7 ps) and the flow's
  reading (+12.3 ps) differ, and the cause was not traced.
