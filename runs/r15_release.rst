r15: release 1.0.1
==================

Release 1.0.1 is commit dfa4b18. All runs below were made in one clean clone
of dfa4b18 on 8 threads, one whole sign-off run at a time; DRC draws and
``--only`` runs of other work ran beside them with 3 threads each.

Changes since release 1.0 (d147f9b):

* The locked limits without the goal ``bench_partition_head_latency_cycles``,
  copied unchanged into ``signoff/``; its four pending rows are gone. The
  specification's 8-cycle bound at the partition's ports stays a project
  figure (``make partition-bench`` and the top's bound monitors), and the
  queued-head latency of 10 cycles stands in ``signoff/pending`` under the
  project key ``partition_head_latency_queued`` as a miss of that bound.
* The derived kit finds buffers and inverters by Liberty function and takes
  the weakest SLVT ones by max_capacitance: 90 banned cells (84 AOI and OAI
  of five or more inputs, ``HB1xp67`` to ``HB4xp67``, ``INVxp33`` and
  ``INVxp67`` in SLVT), where 1.0 banned ``BUFx2`` as the weakest SLVT buffer.
  The banned-instance check fails on a planted ``HB1xp67_ASAP7_75t_SL``
  (r07).
* The specification's Floorplan, Routing layers and Power grid sections as
  built.
* A test or an equivalence run for each mutant survivor of release 1.0
  (design review, rows C10 to C13; ``make mutant-equivalence``).

None of these changes the RTL, the constraints or the layout scripts, so the
layouts are those of release 1.0: the GDS and every hand-off view have the
SHA-256 of r14 (below), and the figures of r10 to r13 hold.

Runs
----

===================================================  ===================================================  ========
run                                                  result                                               time
===================================================  ===================================================  ========
``make -k signoff SIGNOFF_FLAGS=--record``           exit 0; four verdicts below, every own check passed  11,062 s
``signoff run`` rge_partition (in make signoff)      SIGNOFF PASS, 29 passed                              1,103 s
``signoff run`` despina_rge (in make signoff)        SIGNOFF OPEN: ir; 28 passed                          1,940 s
``signoff run`` rge_partition_eco (in make signoff)  SIGNOFF PASS, 30 passed                              1,017 s
``signoff run`` despina_rge_eco (in make signoff)    SIGNOFF OPEN: ir; 29 passed                          1,752 s
``signoff run --release`` rge_partition              SIGNOFF PASS, 30 passed (record among them)          1,091 s
``signoff run --release`` rge_partition_eco          SIGNOFF PASS, 31 passed (record among them)          1,027 s
``signoff run --release`` despina_rge                SIGNOFF FAIL: ir; 29 passed (record among them)      1,777 s
``signoff run --release`` despina_rge_eco            SIGNOFF FAIL: ir; 30 passed (record among them)      1,749 s
===================================================  ===================================================  ========

Times of the runs inside ``make signoff`` run from the first to the last file
of each run's folder. ``make signoff`` took longer than release 1.0's 5,434 s
because other work shared the machine: the top DRC draws below, ``--only``
runs of the next release's layouts, and, during its own checks, the release
runs of this table, which began once its four verdicts were in.

Own checks in the same ``make signoff``, each also run on its faulty input,
where it failed: no banned cell of the 90 in either ECO level (0 of 83,585
and 0 of 69,218 instances; the planted ``HB1xp67_ASAP7_75t_SL``, AOI221,
OAI33 and SLVT inverter each fail), macros and partition pins unchanged by the
ECO, flat timing and the clock through the hierarchy at both designs, the
whole-die drop (``make ir-die``, ``make ir-die-eco``), partition output
loads, scan shift through all 20 chains, the latency benches, the
synchronizer jitter runs, the surviving mutants' equivalence runs and their
patched copies, cell counts by class and the worst-path tables.

The figures of the four runs equal those of r10 to r13 to the last digit
given there (setup +34.5, +65.0, +28.9 and +36.6 ps; hold +10.4, +7.7, +13.9
and +12.8 ps; power 55.8, 301.1, 56.1 and 302.6 mW; 31,945, 23,615, 32,797
and 24,728 placed cells; IR 0.29%, 2.95%, 0.30% and 2.96%), and the
``--record`` runs wrote ``runs/signoff.csv`` unchanged. The mutant draw gives the
partition 96.7% of all mutants and 100% of the control mutants caught, and
the top 100% and 85%.

Both partition configurations read **SIGNOFF PASS**: the partition is signed
off, in the signed-off design and in the kit-update ECO. The tops' ``levels``
check passes. The tops read SIGNOFF OPEN on ``ir`` alone, the two rows of
``signoff/pending`` whose reason starts with ``tool:`` (2.95% VDD and 2.32%
VSS at the nodes where the command loads each partition, 2.96% and 2.33% in
the ECO design; the whole-die analysis stands in, r09, r11, r13). **The top
is therefore not signed off.** A release run applies the release bars, under
which nothing may stay open, so the tops read SIGNOFF FAIL there on those
rows.

Last lines of the four release runs' logs::

    SIGNOFF PASS rge_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS rge_partition_eco: 31 passed; not applicable: antenna, rebuilt, levels
    FAIL  ir           0 of 2 items passed, 731 s
    SIGNOFF FAIL despina_rge (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    FAIL  ir           0 of 2 items passed, 696 s
    SIGNOFF FAIL despina_rge_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

DRC on further draws
--------------------

Each whole run judges a random fifth of the windows (202 of 1,008 at the
top). Further draws of the tops ran with ``signoff run CONFIG --only drc
--seed N -j 3``, each in its own ``--out``:

===============  ====  ======  =======  =====================================
configuration    seed  result  time     layout
===============  ====  ======  =======  =====================================
despina_rge      13    pass    4,940 s  earlier build, same GDS
despina_rge      14    pass    4,990 s  earlier build, same GDS
despina_rge      15    pass    3,086 s  this clone
despina_rge_eco  13    pass    4,970 s  earlier build, same GDS
despina_rge_eco  14    pass    3,259 s  this clone
despina_rge_eco  15    pass    2,931 s  this clone
===============  ====  ======  =======  =====================================

The earlier draws ran in a working build made between commits cd8761b and
dfa4b18, whose GDS had the SHA-256 of this release's (r14), under a heavier
load than the rest. With r14's, each top
configuration has had six draws of 202 of its 1,008 windows, all passing.
Draws can repeat windows, so they are not a full cover.

Hand-off views
--------------

``make views-extras`` and ``make views-eco`` in ``make signoff`` wrote the
checksum lists; the tables below are printed from them by
``scripts/manifest_table.py``. Every file has the size and SHA-256 of r14.

Partition, signed-off design (``build/rge_partition/views``):

=======================  ==========  ================================================================
file                     bytes       SHA-256
=======================  ==========  ================================================================
rge_partition.func.sdc   2,247       e0e3caf49ccb29c5e2b84305a1ead143f69af70646686a3f8746319c28287a88
rge_partition.gds        47,762,040  956c5648c192027b48b10d2b2e3b047d41e55e0283d34eb1923cec7758d868c7
rge_partition.lef        99,133      301cbde319fc4176f6a0a17d835afe1b215b13616b68c6901be95340a615df2f
rge_partition.shift.sdc  1,304       4cdd26397d934c7f18c754a86563f269bd42d2db25e3f6dd34632285256865b4
rge_partition.v          4,335,740   05e8daf1f01999d0698dd649e4fd7082922da033e281e8cdafc01347242042f9
rge_partition_FF.lib     1,703,474   49510a418a737ab4976709c8e357b93ef699955d72a01a54223c65d854423a38
rge_partition_FF.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_FF.spef    44,447,924  f81ec132f080e4c4b2f9a25b67e689f07e54869e2ed6554e7d0212d12ef19975
rge_partition_SS.lib     1,714,604   ed440e414501aa9f973817dfd7b7f8fbe1fcce28c550dee84cf467093f9a18f2
rge_partition_SS.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_SS.spef    44,447,819  4ce4e3ee09933f72cd127a7e2f508cb62d426f54a0876079847ba69bf0424782
rge_partition_TT.lib     1,699,977   26fb732980ab266f0e0761d22cef51c69d0126265273302f626c51b4325b6416
rge_partition_TT.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_TT.spef    44,447,824  e879c32fec5f76ad900a6cbcba0713ed755ce2fe2f855a5246a52454e0d52730
=======================  ==========  ================================================================

Top, signed-off design (``build/despina_rge/views``):

=====================  ==========  ================================================================
file                   bytes       SHA-256
=====================  ==========  ================================================================
despina_rge.func.sdc   5,178       fdae820a3c0338b61bdcab2368103c78783bec11b5a88b61ce699e46560b30ce
despina_rge.gds        94,174,004  2ef220adbae02c6c2805e35a4856a7ad673ffa6d9c79ffbad13a46f51d6b544a
despina_rge.lef        190,018     e2c38324192438ac01dad563ae826a796e98dba8bc402bd6051d441f4694a5d5
despina_rge.shift.sdc  3,787       6a9678dfeb548f279f577134ffdcca15460e8ce8c245a15b09286e5101ff7199
despina_rge.v          3,131,734   2fd1d2b32e711e99f34f11e1c43cc97530d6b30722605ff556330280dc91b083
despina_rge_FF.lib     2,838,096   9dc7bf518e8a87a930cbc936d5ebf0113303759aa3665041541892c0f48cb6d2
despina_rge_FF.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_FF.spef    56,133,618  a6d90dbc35fad786cd99eba56a5797f70ad6412e668fdb0a0ce04ba6a8a6a45b
despina_rge_SS.lib     2,915,655   8251513143c9cff1de0a3161f166594b8a56e221e7560470582cee9ffd6f17b6
despina_rge_SS.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_SS.spef    56,133,571  1ecdf04e6f6b00bab1a02f53e7745cf43fb181d90b994b2ab4243fab448405b4
despina_rge_TT.lib     2,864,394   594bd7b4daf7e98c92710e09aeaeda11dc106ba3ed4036f05c66cae41512fd0e
despina_rge_TT.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_TT.spef    56,133,571  36d87ce42bf62cef065e4c9cf1ab9b0a6672c1f38e9b6c60b36219d90d41e8fd
=====================  ==========  ================================================================

Partition, ECO design (``build/rge_partition_eco/views``):

=======================  ==========  ================================================================
file                     bytes       SHA-256
=======================  ==========  ================================================================
rge_partition.func.sdc   2,247       e0e3caf49ccb29c5e2b84305a1ead143f69af70646686a3f8746319c28287a88
rge_partition.gds        48,122,162  3fd9e19ef80abb6da02c27becb5f88327f2a815e611db818e72d0b7a7a305fa8
rge_partition.lef        99,133      301cbde319fc4176f6a0a17d835afe1b215b13616b68c6901be95340a615df2f
rge_partition.shift.sdc  1,304       4cdd26397d934c7f18c754a86563f269bd42d2db25e3f6dd34632285256865b4
rge_partition.v          4,399,760   0b41ec1cec7f6a9173698d9ce120f06a2b14b0b5dabe15c7b90746c90dd17fbf
rge_partition_FF.lib     1,703,781   806e7e50dff48db01b5949baad31858ca4d4bc4182cb4e32803426f116d51803
rge_partition_FF.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_FF.spef    46,159,867  23240918c809a0440d22f09ac365a0eaec0412be52e570ee6ecd26180f118ecf
rge_partition_SS.lib     1,718,002   7420d093fbee29a42240fa1a1bdf03224151c21e0a6acdf7733717541aa9126d
rge_partition_SS.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_SS.spef    46,159,766  db92d719bd6664d6d2f0b529c25cb4158e5882eba910869bd3a35281d3b0eb1a
rge_partition_TT.lib     1,687,921   1ccacfabfa30b71c9d978bf7f6af1c7a45347b1282c5d15e768afad1547e3d8b
rge_partition_TT.sdc     2,183       b97c7874982dde240866c749d14f01a726708c41ae9d64cb55fbc23a7f3c19b5
rge_partition_TT.spef    46,159,815  a3b82b85e6be701498079ed7c609a681dc80b3d232fc9c99a312ac595b988115
=======================  ==========  ================================================================

Top, ECO design (``build/despina_rge_eco/views``):

=====================  ==========  ================================================================
file                   bytes       SHA-256
=====================  ==========  ================================================================
despina_rge.func.sdc   5,178       fdae820a3c0338b61bdcab2368103c78783bec11b5a88b61ce699e46560b30ce
despina_rge.gds        95,084,492  ee64c1e9449d3722c5d0784d43338886db134819c795d71b36b02ae86d43ba90
despina_rge.lef        190,018     e2c38324192438ac01dad563ae826a796e98dba8bc402bd6051d441f4694a5d5
despina_rge.shift.sdc  3,787       6a9678dfeb548f279f577134ffdcca15460e8ce8c245a15b09286e5101ff7199
despina_rge.v          3,219,658   12da621d6d8f1f71addd1f0680c06fbaf5dd8d26dc7e11682cfd8f6a13b936ec
despina_rge_FF.lib     2,828,918   9c60b76deef3bf0467641c667f37ddb614f75fae3a9a6a8d867a44e4ad6a1a3c
despina_rge_FF.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_FF.spef    57,262,121  c1b834cc4161d43bc8984297ff068f6bc81c2e82f83bd946daf26bb599276403
despina_rge_SS.lib     2,903,444   baae3bbc701af0a048ecc1fe52103a5c3792a889d2d3674fbc46fc97bcd76784
despina_rge_SS.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_SS.spef    57,262,073  6f998a2b54f01adbaeef41939fda284128d5f293aa50ed83d73352633dc45523
despina_rge_TT.lib     2,845,979   6ef55d796f0b1620e810fb15520ca17ce20ea2ace29a49c9fbaf62afa2517c9e
despina_rge_TT.sdc     5,114       f5acf0366b2cb7e7571694523fb70b873ca6b090b8e4a233832e7253a45432a7
despina_rge_TT.spef    57,262,073  3d6966f9b2b6e04fd6278487dfc8397f9434a7909848d9d18d145ce08199bb92
=====================  ==========  ================================================================
