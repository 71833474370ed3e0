r20: 1.2 GHz speed grade, first implementation
==============================================

The 1.2 GHz grade is revision 2's RTL (``eco/rev2``, ``ID`` 0x5247_0002)
synthesized at 0.833 ns on the derived kit of the technology update and laid
out anew at both levels in release 1.3's outline, with the top's pins copied
from revision 2's top. This record covers the first implementation, built in
the working tree at the commits up to 6e3e090, with one
sign-off run of each level (``signoff run ... --record``). It is not a
release: no ``make signoff`` of a clean clone was run for the grade, and no
``--release`` run.

.. image:: images/despina_rge_1200_final.png
   :alt: routed top of the 1.2 GHz grade with its four partitions (run r20)

.. image:: images/rge_partition_1200_final.png
   :alt: routed partition of the 1.2 GHz grade (run r20)

Set-up
------

* Synthesis (``make grade-synth``) reads the derived kit's LVT and RVT
  libraries with its 90 banned cells barred: 25,550 partition cells (area
  9,013 um2) and 15,127 top cells, neither with a banned cell.
* Layout (``make grade-partition-final``, ``grade-top-final``) reads the
  derived libraries and RC rules through ``flow/grade.tcl``, with SLVT open to
  repair except for flops, clock gates and delay cells. The partition keeps
  the 132.084 um width of release 1.3 and the top its 624.618 um width.
* Constraints: ``clk_core`` 833 ps, ``clk_axi`` 1,666 ps, crossing and reset
  bounds 833 ps. The partition's top-facing buses take 480 ps outside (550 ps
  at 1.1 GHz), and the requester ports keep 420 ps.

Attempts
--------

Attempt A placed the top's pins by ``place_pins`` as the 1.1 GHz flow does.
1,035 of the 1,117 top pins came out elsewhere than in release 1.3, so the
top's floorplan now copies every signal pin's place, layer and status from
revision 2's top DEF and stops unless every port is copied. Attempt A's
partition also lost one site column: a die width given in microns was
floored by site without a tolerance (core 130.95 um against 131.004 um), and
``frozen`` failed on the outline. Both were fixed before attempt B, the one
recorded here.

A trial tree without BUFx4 (``build/rge_partition_1200_b``) cut the tree
builder's latency estimate from 400 to 425 ps to 381 to 397 ps, against 290
to 302 ps in the 1.1 GHz partition. That does not explain the deeper tree,
so the change was not kept; its routing was stopped.

Path census
-----------

The partition's 50 worst setup paths at SS in its sign-off run
(``make worst-paths WORST_LEVELS=rge_partition_1200 WORST_COUNT=50``) are all
port paths: 49 from ``val_data`` into the return entries
(``u_return.g_entry[*].data``, +20.8 to +34.0 ps) and one from ``rsp_*``
(+26.1 ps). The value return across the strip is the limiting class, which
the 480 ps outside budget sets. At the top (``WORST_LEVELS=despina_rge_1200``), the four
worst are the requester ready inputs ``rsp*_ready`` into the partitions
(+56.2 to +57.1 ps), then 43 paths into the partitions' ``val_*`` pins (from
+79.0 ps) and three into their scan inputs; no SRAM path is among the 50. The placed trial met 833 ps with 50.0 ps in
hand (``u_reorder.head_ready``), so no RTL change was made.

Results
-------

``rge_partition_1200`` reads SIGNOFF PASS (30 passed) in a run that started
before the testbench's new throughput measurement was merged, so its bench
figure (3.31) uses revision 1's method. Both runs also came before the
bench's ``head_stall``, ``stale_clear`` and ``reset_error`` cases and
``PRESSURE`` 192; ``head_stall`` misses the C32 bound at both grades (540
cycles against 290 at 1.2 GHz), so with the current bench both verdicts
carry an open bench row. ``despina_rge_1200`` fails on ``ir``
alone in its run (3.16% VDD, 2.49% VSS against 2.0%, listed as ``tool:``
rows in ``signoff/pending``). The 1.2 GHz bench figure is 3.279 indices a
core cycle (accepted 3.279, responded 3.280, 24,608 list flits, 0.820 a core
cycle) against the 3.28 ceiling of the workload's link; revision 2 at 1.1
GHz reads 3.580 the same way.

Before and after, from ``scripts/record_table.py`` on each run's report
against r19's tables (both runs wrote ``PRESSURE`` 160 in the bench, so power
at TT is that workload's):

``rge_partition_1200``:

===========================  ================  =============  ======
figure                       revision 2 (r19)  1.2 GHz (r20)  change
===========================  ================  =============  ======
verdict                      SIGNOFF PASS      SIGNOFF PASS
placed cells                 29,737            30,798         +1,061
cell area (um2)              5,333.8           5,372.2        +38.4
utilization (%)              54.89             55.09          +0.20
setup, func, SS (ps)         +23.2             +20.8          -2.4
setup, func, TT (ps)         +116.6            +117.3         +0.8
setup, func, FF (ps)         +163.8            +167.2         +3.4
hold, func, SS (ps)          +26.1             +30.5          +4.4
hold, func, TT (ps)          +18.8             +19.3          +0.5
hold, func, FF (ps)          +11.8             +10.3          -1.5
setup, shift, SS (ps)        +2542.8           +2613.1        +70.3
hold, shift, FF (ps)         +11.8             +10.3          -1.5
clock insertion (ps)         278.7             377.8          +99.1
clock skew (ps)              28.2              37.5           +9.3
power, TT (mW)               55.72             59.87          +4.15
clock power, TT (mW)         4.016             3.577          -0.439
static IR drop, command (%)  0.29              0.29           -0.00
wire length (um)             250,236           252,753        +2,517
leakage power, TT (mW)       1.063             1.067          +0.004
===========================  ================  =============  ======

``despina_rge_1200``:

===========================  ================  =============  ======
figure                       revision 2 (r19)  1.2 GHz (r20)  change
===========================  ================  =============  ======
verdict                      SIGNOFF OPEN      SIGNOFF FAIL
placed cells                 22,541            22,988         +447
cell area (um2)              3,567.7           3,582.7        +15.0
utilization (%)              87.91             87.93          +0.02
setup, func, SS (ps)         +43.8             +56.2          +12.4
setup, func, TT (ps)         +200.5            +165.8         -34.7
setup, func, FF (ps)         +275.3            +227.8         -47.5
hold, func, SS (ps)          +32.5             +28.8          -3.7
hold, func, TT (ps)          +19.7             +18.8          -0.9
hold, func, FF (ps)          +11.5             +9.4           -2.1
setup, shift, SS (ps)        +752.0            +689.2         -62.8
hold, shift, FF (ps)         +11.5             +9.4           -2.1
clock insertion (ps)         397.0             497.3          +100.3
clock skew (ps)              19.9              58.3           +38.4
power, TT (mW)               300.50            322.90         +22.40
clock power, TT (mW)         2.783             3.269          +0.486
static IR drop, command (%)  2.94              3.16           +0.22
wire length (um)             634,526           640,682        +6,156
leakage power, TT (mW)       1.184             1.209          +0.025
===========================  ================  =============  ======

The top's verdict is that of its run, made before its ``ir`` rows were
added to ``signoff/pending``; with them the same figures read SIGNOFF OPEN.
The top's clock insertion grew by 100.3 ps with the partitions' trees.

Own checks
----------

``make signoff-own-1200`` and its parts, on attempt B's layouts:

=================================  ===========================================
check                              result
=================================  ===========================================
floorplan against release 1.3      pass (580 east pins, 537 south, four
                                   partitions in place); faulty copies fail
SLVT share                         1.50% partition, 7.96% top (limit 25%)
banned cells                       0 of 81,891 and 0 of 67,767 instances
scan shift                         pass, 20 chains, 37,640 flops; faults fail
four-state reset                   pass, 44 control outputs known
flat timing, func                  setup +46.0 ps SS, hold +10.7 ps FF
flat timing, shift                 pass at SS and FF
clock tree                         **fail at SS**: 389.9 ps from each
                                   partition pin to its latest sink (limit
                                   350), skew inside each partition 51.1 ps
                                   (limit 50); TT and FF pass; insertion
                                   498.7 ps, skew 67.4 ps through the hierarchy
partition output loads             **fail**: ``u_part3/rsp_data[3]`` 5.38 fF
                                   and ``u_part1/rsp_data[54]`` 5.20 fF
                                   (budget 5 fF)
spares                             **fail**: ``u_axil_regs.axi_rdata[28]``
                                   40.3 um from a clk_axi spare flop group
                                   (limit 40)
partition bench at 0.833 ns        head latency 5 cycles idle, 10 queued (the
                                   listed miss of 1.1 GHz)
hold buffers                       1,450 partition, 982 top (goals 2,300 and
                                   1,800), ``make hold-census``
whole-die drop (``ir-die-1200``)   pass: top 1.76% VDD, 1.61% VSS; partition
                                   cells 1.04% and 1.07% (limits 2.0 and 2.5%)
=================================  ===========================================

The three failing own checks stand in ``signoff/pending``. The clock tree's
miss is the grade's largest open item: the partition's tree holds 245 BUFx4
leaf buffers where the 1.1 GHz tree held 78, and its insertion at sign-off is
377.8 ps against 278.7 ps. The derived kit changes only wire capacitance
(12% on M2 to M5) and the buffers' timing is the kit's, so the cause lies in
how the tree builder clusters this netlist's sinks. It is not yet found.

Not run
-------

A
``make signoff`` of a clean clone with all eight configurations, the release
runs, coverage and mutants of the grade beyond the sign-off runs' own, and
the power at TT under the grade's workload with ``PRESSURE`` 192.

Revision 2's die windows
------------------------

Four further DRC draws of ``despina_rge_rev2`` ran on release 1.3's
clean-clone build (``signoff run signoff/despina_rge_rev2.toml --only drc
--seed N``, seeds 20 to 23, each passing). With the sign-off run, the release
run and seed 19, ``scripts/drc_windows.py`` now finds two of the six die
windows that hold the partition's patch inside the top's instances checked
(23,10 by seeds 21 and 22, 34,10 by seed 20). Windows 5,10, 22,10, 51,10 and
52,10 are still unchecked; draws with seeds 24 to 29 were still running when
this record was written.
