r14: release 1.0
================

Release 1.0 is commit d147f9b, the commit that every figure of r10 to r13
comes from. Later commits change only records, documents, and make targets
that add reports, pictures and checksums. All runs below were made in one
clean clone of d147f9b on 8 threads, one whole sign-off run at a time; the
DRC draws ran beside them with 3 or 4 threads each.

Runs
----

===================================================  ===================================================  =======
run                                                  result                                               time
===================================================  ===================================================  =======
``make -k signoff SIGNOFF_FLAGS=--record``           exit 0; four verdicts below, every own check passed  5,434 s
``signoff run`` rge_partition (in make signoff)      SIGNOFF OPEN: goals                                  --
``signoff run`` despina_rge (in make signoff)        SIGNOFF OPEN: ir, goals, levels                      --
``signoff run`` rge_partition_eco (in make signoff)  SIGNOFF OPEN: goals                                  --
``signoff run`` despina_rge_eco (in make signoff)    SIGNOFF OPEN: ir, goals, levels                      --
``signoff run --release`` rge_partition              SIGNOFF FAIL: goals; 29 passed                       540 s
``signoff run --release`` rge_partition_eco          SIGNOFF FAIL: goals; 30 passed                       616 s
``signoff run --release`` despina_rge                SIGNOFF FAIL: ir, levels, goals; 27 passed           1,074 s
``signoff run --release`` despina_rge_eco            SIGNOFF FAIL: ir, levels, goals; 28 passed           1,095 s
===================================================  ===================================================  =======

The figures of the README's status and targets tables were read from this
``make signoff`` (its four ``report.json`` files and the own checks' reports),
so the README and the run agree. Its record check renewed ``runs/signoff.csv``.

A release run applies the release bars, under which nothing may stay open, so
each configuration that ``make signoff`` left OPEN reads SIGNOFF FAIL there,
on exactly the pending rows: the partition-port latency goal at every level,
and the top's IR drop and its levels check. No other check failed in any
release run, the record check among them (figures within 2% of
``runs/signoff.csv``). **Release 1.0 is therefore not signed off**; the
README's status section gives the rows, their figures and their stand-ins.

DRC on further draws
--------------------

The drc check judges a random fifth of the windows in each run (42 of 210 in
the partition, 202 of 1,008 at the top). Further draws ran on the release
layouts with ``signoff run CONFIG --only drc --seed N``, each in its own
``--out``:

=================  ==================  =============  ==============
configuration      seeds               drc check      time each
=================  ==================  =============  ==============
rge_partition      11, 12, 13, 14, 15  pass (5 of 5)  424 to 514 s
rge_partition_eco  11, 12, 13, 14, 15  pass (5 of 5)  416 to 465 s
despina_rge        11, 12              pass (2 of 2)  1341 to 1741 s
despina_rge_eco    11, 12              pass (2 of 2)  1348 to 1693 s
=================  ==================  =============  ==============

With the draw of each whole run, each partition configuration had six draws
of 42 of its 210 windows and each top configuration three draws of 202 of its
1,008. Draws can repeat windows, so they are not a full cover of either.

Not run: three more draws for each top configuration; a top draw took 22 to
29 minutes beside the release runs, and five would not have fitted.

Hand-off views
--------------

``make views-eco`` in ``make signoff`` wrote the ECO design's views, and
``make views-extras`` the signed-off design's GDS, SDC and checksums right
after it on the same build (``make signoff`` runs it since). The views below
are listed from each
folder's ``manifest.txt``. Netlists, GDS and SPEF are not committed. The GDS is
written without date stamps: a second build of the same commit at 8 threads in
another folder gave the same SHA-256 for both levels' GDS, and for the sampled
LEF, Liberty, netlist and SPEF files.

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

