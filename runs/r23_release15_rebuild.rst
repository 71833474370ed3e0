r23: release 1.5 rebuilt in one make signoff, and its release runs
==================================================================

Release 1.5's layouts (run r22) came from one ``make signoff`` of commit
e0e8328 and a second run for revision 2's top at 3142bb7. This run builds
every design again in a clean clone of commit cc2f1f0, which carries the
top patch, in one ``make -j3 -k signoff SIGNOFF_FLAGS=--record
PNR_THREADS=8 SIGNOFF_THREADS=4``, and then puts each configuration through
the release bars.

The layouts are r22's byte for byte (final DEFs below), so r22's pictures
stand for them:

.. image:: images/despina_rge_final_r22.png
   :alt: routed top with its four partitions (runs r22 and r23)

.. image:: images/rge_partition_final_r22.png
   :alt: routed partition of the signed-off design (runs r22 and r23)

Make signoff
------------

The make ran in 10,476 s and ended with exit 2. The eight sign-off runs
gave r22's verdicts, and ``--record`` left ``runs/signoff.csv`` unchanged,
so every figure that it holds equals r22's. Revision 2's top passed
``frozen`` in this single make, with the patch of 3142bb7.

=====================  ============  =========  ==================================
configuration          final DEF     verdict    open
                       (SHA-256)
=====================  ============  =========  ==================================
rge_partition          1367be6d      PASS       --
despina_rge            5a241510      OPEN       ``ir``
rge_partition_eco      8a0d031d      PASS       --
despina_rge_eco        5a241510      OPEN       ``frozen``, ``ir``, ``goals``
rge_partition_rev2     01007058      PASS       --
despina_rge_rev2       3adcde5b      OPEN       ``ir``
rge_partition_1200     14d93692      PASS       --
despina_rge_1200       d850768a      OPEN       ``ir``
=====================  ============  =========  ==================================

The clone stood where the specification's locked limits cannot be read, so
these runs read ``lock`` as not applicable (28 to 29 passed in place of r22's
29 to 30); the release runs below ran in the project's own checkout with
the same commit and build, and passed ``lock`` there.

Five targets of the own checks failed:

* ``clock-tree`` of the ECO design, revision 2 and the grade: the misses
  that ``signoff/pending`` lists (top registers 33.8 ps ahead of the
  partitions in the ECO design and revision 2, skew inside the grade's
  partition 53.7 ps), with r22's figures. Their fault cases failed as
  intended.
* ``bench-latency-unmatched`` and ``mutant-equivalence-fault-tag_reset``:
  their fault patches no longer applied, since the top-bench runs added for
  the RTL repairs (commit e34af56) had moved the lines that they change, so
  the fault case ended in a failed patch rather than in the check's
  failure. The same held in r22's make, whose record said wrongly that
  every own check's faulty inputs failed as before. Commit 8d5d4d7 writes
  both patches again; with them, in this build, the first fails on "no
  head-of-order value was measured at a partition port" and the second on
  "tag_wr_valid is 0 and 1 without its reset, at an edge where the return
  path is out of reset", as intended.

A failed ``clock-tree`` line stopped the recipes of ``signoff-own-eco``,
``signoff-own-rev2`` and ``signoff-own-1200``, so the steps after it did not
run in the make: the spare checks and their faults, partition loads,
banned cells, frozen macros, the partition bench of revision 2 and of the
grade, and the worst-path tables. They ran by hand afterwards in the same
clone and build, with the arguments of the recipes, and all passed: spares
kept and every fault case failing, partition loads within budget, 0 banned
instances, macros and pins unchanged, and the partition bench reading the
same head latencies as in r22 (5 idle, 14 behind three one-bank flits, 34
behind a run of tag writes). Commit 1235246 moves flat timing and the
clock tree to the end of those three recipes, so that the listed misses no
longer hide the steps after them. ``make -j1 -k signoff-own-eco
signoff-own-rev2 signoff-own-1200`` at commit f084686, in the same clone and
build, then ran every step of the three recipes in 1,874 s and ended with
exit 2 on the three ``clock-tree`` lines alone, each now last in its recipe,
with every step before them passing.

Release runs
------------

``signoff run signoff/NAME.toml -j 4 --release --out
build/signoff/release_NAME`` ran for each configuration in the project's
checkout at cc2f1f0 with the clone's build, three at a time:

=====================  ====================================================  ========
configuration          verdict                                               time
=====================  ====================================================  ========
rge_partition          SIGNOFF PASS, 30 passed                               1,101 s
despina_rge            SIGNOFF FAIL on ``ir`` alone, 29 passed               2,147 s
rge_partition_eco      SIGNOFF PASS, 31 passed                               1,150 s
despina_rge_eco        SIGNOFF FAIL on ``frozen``, ``ir`` and ``goals``, 28  2,113 s
rge_partition_rev2     SIGNOFF PASS, 31 passed                               1,356 s
despina_rge_rev2       SIGNOFF FAIL on ``ir`` alone, 30 passed               2,318 s
rge_partition_1200     SIGNOFF PASS, 31 passed                               1,398 s
despina_rge_1200       SIGNOFF FAIL on ``ir`` alone, 30 passed               2,425 s
=====================  ====================================================  ========

The release bars allow no pending row, so each top fails on the rows that
its sign-off run holds open, all of them ``tool:`` rows. Excerpts::

    SIGNOFF PASS rge_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL despina_rge (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
            fail drop/VDD: 2.9377 % (at most 2), 20.6 mV at u_part3 (499.524, 79.582)
            fail drop/VSS: 2.3091 % (at most 2), 16.2 mV at u_part3 (499.716, 79.568)
    SIGNOFF FAIL despina_rge_eco (not signed off): 28 passed; failed: frozen, ir, goals; not applicable: antenna, rebuilt, faults
            error run: frozen.start is the final layout itself
            error cells_added: this run measured no figure cells_added
    SIGNOFF FAIL despina_rge_rev2 (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL despina_rge_1200 (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Each release run passed ``lock``, ``record``, ``drc`` and ``lvs``.

Not run and open
----------------

* The tops' ``ir`` rows, the ECO top's ``frozen`` and goals rows, the
  queued head latency and the two clock-tree misses stay open in
  ``signoff/pending``, as in r22.
* No DRC draw beyond the one of each sign-off and release run.
* The fault patches are applied only by ``make signoff``, not in CI, so a
  change of the benches can leave one stale until the next release build.
* ``make signoff`` was not run whole with the reordered recipes; their own
  three targets were (above).
