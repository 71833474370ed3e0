r13: kit-update ECO of the top
==============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit d147f9b
ran the ECO stage on the signed-off top of r11 (``make eco-top``), with the
partition's ECO views and layout of r12, then the sign-off command with
``signoff/despina_rge_eco.toml``.

Verdict: **SIGNOFF OPEN**, 27 checks passed, frozen among them. Open as in
r11: ``ir`` (the ``tool:`` rows), ``goals`` (the partition-port latency goal)
and ``levels`` (r12 is OPEN for that goal). Nothing failed.

The goal ``bench_partition_head_latency_cycles`` left the locked limits for
release 1.0.1, and its pending rows with it; run r15 gives the verdicts of the
same layouts under the corrected limits.

.. image:: images/despina_rge_eco_final.png
   :width: 700
   :alt: top after the ECO

The top held no banned cell. On the derived parasitics the signed-off layout
kept positive slack everywhere, but setup at SS fell to 5.3 ps against the
top's 15 ps margin and FF hold stood at 8.7 ps against 12 ps. One repair round
added 1,113 cells (hold buffers, and repeaters on nets whose slew came within
10% of the limit) and resized 92. No start cell moved.

The buses to the partitions cross them on M6 and M7, which the update leaves
alone, and drop to M5 and M4 only at the partition pins and in the channels.
Their worst setup slack at SS from the flow's own timing:

=============  =============================  ================
bus            signed-off layout, derived RC  after the ECO
=============  =============================  ================
u_part0 val_*  141.1 ps                       140.8 ps
u_part0 lst_*  167.4 ps                       167.2 ps
u_part1 val_*  170.5 ps                       170.2 ps
u_part1 lst_*  187.6 ps                       187.4 ps
u_part2 val_*  217.6 ps                       217.1 ps
u_part2 lst_*  236.6 ps                       236.7 ps
u_part3 val_*  256.6 ps                       256.5 ps
u_part3 lst_*  370.9 ps                       370.4 ps
=============  =============================  ================

The limiting paths are the top's own logic, not the buses, so no bus was
buffered again.

===================================  ==================  ==================
figure                               r11 (kit)           r13 (derived)
===================================  ==================  ==================
banned instances                     0                   0
cells added / removed                --                  1,113 / 0
cells resized / moved                --                  92 / 0
nets rerouted                        --                  2,317
setup slack, func, SS / TT / FF      +65.0 / +222.1 /    +36.6 / +200.0 /
                                     +301.6 ps           +289.1 ps
hold slack, SS / TT / FF             +31.3 / +18.0 /     +36.8 / +21.8 /
                                     +7.7 ps             +12.8 ps
setup slack, shift, SS               +770.6 ps           +767.6 ps
top's own placed cells               23,615              24,728
SLVT share                           0%                  0%
power, TT, bench workload            301.1 mW            302.6 mW
static IR drop, command (VDD / VSS)  2.95% / 2.32%       2.96% / 2.33%
clock insertion, skew (SS)           395 ps, 23.6 ps     397 ps, 24.2 ps
pins, pin order, outline, tree       --                  unchanged (frozen)
macro and partition placements       --                  unchanged (own
                                                         check)
verdict                              OPEN                OPEN
===================================  ==================  ==================

Worst paths
-----------

From ``make worst-paths`` on this run's outputs, func mode:

======  =====  ========  ============================================  ============================================  ==========  =====  ========
Corner  Check  Group     Startpoint                                    Endpoint                                      Slack (ps)  Cells  Wire (%)
======  =====  ========  ============================================  ============================================  ==========  =====  ========
SS      setup  clk_core  ``rsp1_ready``                                ``u_part1/rsp_ready``                         36.6        2      2
SS      setup  clk_axi   ``u_reset_ctrl.status[3]$_DFF_P_/QN``         ``u_axil_regs.axi_rdata[3]$_DFFE_PP_/D``      239.5       8      6
SS      setup  clk_ni    ``ni_lst_ready``                              ``u_ni_port.out_valid$_SDFFE_PP0P_/D``        131.3       7      6
FF      hold   clk_core  ``u_value_steer.val_data[130]$_DFFE_PP_/QN``  ``u_value_steer.val_data[121]$_DFFE_PP_/SI``  14.2        1      100
FF      hold   clk_ni    ``u_ni_port.in_fifo_data[231]$_DFFE_PP_/QN``  ``u_ni_port.owed[10]$_SDFFE_PP0P_/SI``        12.8        1      100
======  =====  ========  ============================================  ============================================  ==========  =====  ========

The hold repair put its delay on the requesters' ready inputs, which were the
worst hold paths of r11 (7.7 ps), and those became the worst setup paths:
+36.6 ps against the 0.36 ns input budget. Next to try, if setup margin is
wanted back there: one delay cell sized for the hold alone in place of the
repair's chain on each ``rspN_ready``.

Own checks on the ECO levels, with the derived parasitics, from the same
``make signoff`` (the whole-die drop was run by ``make ir-die-eco`` on the
same build after it, since the target was added later):

==========================================  ========================================
check                                       result
==========================================  ========================================
flat timing, func, SS setup / FF hold       +29.2 ps / +13.2 ps
flat timing, shift                          pass
clock insertion through the hierarchy, SS   415.6 ps (limit 595)
skew over every sink, SS / TT / FF          51.4 / 45.2 / 47.7 ps (limit 100)
skew inside a partition, SS                 31.7 ps (limit 50)
whole-die drop, top's cells (VDD / VSS)     1.67% / 1.53% (limit 2.0%)
whole-die drop, partition cells             0.95% / 0.98% (limit 2.5%)
partition output loads                      0 of 940 over, worst 32.4 fF
banned instances, both levels               0 (``make check-banned``)
macros and partition pins                   unchanged (``make check-frozen-macros``)
==========================================  ========================================

Not run: DRC on further draws of windows for the ECO top (r14 says which draws
ran).
