r11: top sign-off after the closure changes
===========================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit d147f9b,
8 threads, on the partition of r10. Changes since r05: the router's noise
buffering is off, partition outputs are closed with 35 fF, the scan-enable
tree's slew is repaired with the case lifted, and a repeater is added for any
partition output over 34 fF (none was needed).

Verdict: **SIGNOFF OPEN**, 26 checks passed. Open: ``ir`` (the two
``tool:`` rows), ``goals`` (the partition-port latency goal, which the command
cannot measure), and ``levels``, which is open because the partition's own
run (r10) is OPEN for that goal. Nothing failed.

The goal ``bench_partition_head_latency_cycles`` left the locked limits for
release 1.0.1, and its pending rows with it; run r15 gives the verdicts of the
same layouts under the corrected limits.

.. image:: images/despina_rge_final.png
   :width: 700
   :alt: routed top with its four partitions

===========================================  =================  =====================
figure                                       r05 (first pass)   r11
===========================================  =================  =====================
setup slack, func, SS                        +76.6 ps           +65.0 ps
hold slack, FF                               +10.6 ps           +7.7 ps
setup slack, shift, SS                       +759.7 ps          +770.6 ps
top's own placed cells                       26,592             23,615
cells of all levels, synthesized             114,784            114,884
static IR drop, command (VDD / VSS)          2.94% / 2.31%      2.95% / 2.32%
static IR drop, whole die (make ir-die)      --                 1.67% / 1.53% at the
                                                                top's cells, 0.95% /
                                                                0.98% at partition
                                                                cells
power, TT, bench workload                    301.5 mW           301.1 mW
partition outputs over budget                1 (30 fF budget)   0 (worst 32.4 of 35 fF)
DRC, LVS, router markers                     pass, pass, 0      pass, pass, 0
coverage, lines and branches                 100%, 100%         100%, 100%
mutants caught, all and control              100%, 80%          100%, 80%
===========================================  =================  =====================

Own checks from the same ``make signoff`` (each also failed on its faulty
input in the same run):

==========================================  ===================================
check                                       result
==========================================  ===================================
flat timing, func, SS setup / FF hold       +28.4 ps (top) / +10.4 ps
flat timing, shift, SS setup / FF hold      +2,335 ps / +10.4 ps
clock insertion through the hierarchy, SS   407.4 ps (limit 595)
skew over every sink, SS / TT / FF          44.1 / 39.2 / 43.0 ps (limit 100)
skew inside a partition, SS                 31.3 ps (limit 50)
spread of the four partition clock pins     3.3 ps
top registers against the partitions' mean  -8.1 ps at SS, -20.3 ps at FF
scan shift through all 20 chains            pass, 37,640 flops
partition output loads                      0 of 940 over budget
==========================================  ===================================

Worst paths
-----------

From ``make worst-paths`` on this run's outputs (func mode; shift mode has
over 2.3 ns of setup slack and the same hold paths).

======  =====  ========  ====================================================  ====================================================  ==========  =====  ========
Corner  Check  Group     Startpoint                                            Endpoint                                              Slack (ps)  Cells  Wire (%)
======  =====  ========  ====================================================  ====================================================  ==========  =====  ========
SS      setup  clk_core  ``u_fifo_ram7.u_macro/rdata_out[4]``                  ``u_value_steer.stage_live$_DFFE_PP_/D``              65.0        12     5
SS      setup  clk_core  ``u_axil_regs.g_counter[22].count[0]$_SDFF_PP0_/QN``  ``u_axil_regs.g_counter[22].count[31]$_SDFF_PP0_/D``  71.9        20     1
SS      setup  clk_axi   ``u_reset_ctrl.status[3]$_DFF_P_/QN``                 ``u_axil_regs.axi_rdata[3]$_DFFE_PP_/D``              260.1       8      6
SS      setup  clk_ni    ``ni_lst_ready``                                      ``u_ni_port.out_valid$_SDFFE_PP0P_/D``                137.7       7      6
FF      hold   clk_core  ``rsp2_ready``                                        ``u_part2/rsp_ready``                                 7.7         1      14
FF      hold   clk_ni    ``u_ni_port.in_fifo_data[193]$_DFFE_PP_/QN``          ``u_fifo_in.write_used[0]$_DFF_P_/SI``                12.1        1      100
======  =====  ========  ====================================================  ====================================================  ==========  =====  ========

Setup goes to logic, not wire: the register file's read data passes twelve
cells to the value steer, and the 32-bit event counters carry twenty cells of
increment. The worst hold path is the requester's ready input, which reaches
the partition pin through one port buffer; it is timed against the port's 0 ps
minimum outside delay. Next to try, if hold margin is wanted there: a delay
cell after the port buffer of each ``rspN_ready``.

The flat timing of the partition paths inside the top is +57.4 ps at SS setup
against r10's +34.5 ps alone, since the top's real arrival times replace the
partition's budgets.

Not checked: DRC beyond the command's sampled windows (202 of 1,008) and the
further draws in r14; SRAM and register-file paths and power, which rest on
typical-only views.
