r10: partition sign-off after the closure changes
=================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit d147f9b,
8 threads. The partition now stitches its scan chains clock gate by clock gate,
closes its top-facing and scan outputs with 35 fF, and repairs the scan-enable
tree's slew with the case analysis lifted.

Verdict: **SIGNOFF OPEN**, 28 checks passed. The only open item is the goal
``bench_partition_head_latency_cycles``, which the command cannot measure
(``signoff/pending``); ``make partition-bench`` stands in with 5 cycles.

The goal ``bench_partition_head_latency_cycles`` left the locked limits for
release 1.0.1, and its pending rows with it; run r15 gives the verdicts of the
same layouts under the corrected limits.

.. image:: images/rge_partition_final.png
   :width: 400
   :alt: routed partition

====================================  =================  =================
figure                                r04 (first pass)   r10
====================================  =================  =================
setup slack, func, SS                 +42.1 ps           +34.5 ps
hold slack, FF                        +8.3 ps            +10.4 ps
setup slack, shift, SS                +2,583 ps          +2,574 ps
synthesized cells                     24,942             24,967
placed cells (no fill, taps)          36,327             31,945
utilization, routed                   57.7%              55.7%
static IR drop, worst rail            0.20%              0.29% (VSS)
power, TT, bench workload             55.8 mW            55.8 mW
clock insertion, skew (SS)            --                 299 ps, 33.4 ps
DRC, LVS, router markers              pass, pass, 0      pass, pass, 0
coverage, lines and branches          100%, 100%         100%, 100%
mutants caught, all and control       96.7%, 95%         96.7%, 95%
====================================  =================  =================

The drc check ran on 42 of the 210 windows. Five further draws on this layout
(``signoff run ... --only drc --seed N``, seeds 11 to 15, one --out each) are
listed in r14.

Worst paths
-----------

From ``make worst-paths`` on this run's outputs. The wire column is the net
delay's share of the data path, counted from the launching pin.

=====  ======  =====  ============================================  ===================================================  ==========  =====  ========
Mode   Corner  Check  Startpoint                                    Endpoint                                             Slack (ps)  Cells  Wire (%)
=====  ======  =====  ============================================  ===================================================  ==========  =====  ========
func   SS      setup  ``val_valid``                                 ``u_return.g_entry[3].u_entry_gate.u_icg/ENA``       34.5        4      5
func   SS      setup  ``val_flit[1]``                               ``u_return.flit_index[1]$_DFFE_PP_/D``               34.9        5      1
func   SS      setup  ``val_data[161]``                             ``u_return.g_entry[3].data[161]$_DFF_P_/D``          35.8        6      2
func   FF      hold   ``u_return.scatter_seq[33]$_DFF_P_/QN``       ``u_scatter.g_bank[3].g_entry[0].row[1]$_DFF_P_/D``  10.4        2      11
func   FF      hold   ``u_reorder.valid_map[293]$_SDFF_PP0_/QN``    ``u_reorder.valid_map[539]$_SDFF_PP0_/SI``           10.5        1      100
shift  SS      setup  ``rsp_ready``                                 ``u_reorder.g_skid[1].u_skid_gate.u_icg/ENA``        2574.1      4      9
=====  ======  =====  ============================================  ===================================================  ==========  =====  ========

The setup margin goes to the value port's input budget (0.55 ns outside, so
0.33 ns inside), not to wire: the first paths are four to six cells from the
``val_*`` pins to the value queue and its clock gates. Next to try, if margin
is needed: register the value port's valid and index bits before the clock
gates' enables, which costs the head-of-order path one cycle of its three
spare (the figure is 5 against 8).

Not checked here: flat timing and the partition inside the top, which r11's
own checks cover; SRAM paths rest on typical-only views with a 10% derate.
