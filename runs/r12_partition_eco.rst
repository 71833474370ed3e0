r12: kit-update ECO of the partition
====================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit d147f9b
built the derived kit (``make kit-eco``, run r07) and ran the ECO stage
(``make eco-partition``) on the signed-off partition of r10, then the sign-off
command with ``signoff/rge_partition_eco.toml``: the same limits, the corners
SS, TT and FF with the derived Liberty and extraction rules, and a frozen
table whose start is r10's layout.

Verdict: **SIGNOFF OPEN**, 29 checks passed, frozen among them. As in r10 the
only open item is the partition-port latency goal, which the command cannot
measure.

The goal ``bench_partition_head_latency_cycles`` left the locked limits for
release 1.0.1, and its pending rows with it; run r15 gives the verdicts of the
same layouts under the corrected limits.

.. image:: images/rge_partition_eco_final.png
   :width: 400
   :alt: partition after the ECO

The signed-off layout held three banned cells, all ``AOI221x1_ASAP7_75t_R``
left by the router's timing repair (``remap2437`` to ``remap2439``). The swap
step made each an ``AOI211x1_ASAP7_75t_R`` fed by an ``AND2x2_ASAP7_75t_R`` that
takes the input pair with the most setup slack. On the derived parasitics the
layout met every check but the base flow's margins: FF hold stood at 10.7 ps
against the flow's 12 ps. The repair round added 849 hold buffers and resized
66 cells, which brought FF hold to 14.3 ps, and kept every slew 10% under its
limit. Detailed routing of the changed nets left no violation.

==============================  ========================  ========================
figure                          r10 (kit)                 r12 (derived)
==============================  ========================  ========================
banned instances                3                         0
cells added / removed           --                        852 / 0
cells resized / moved           --                        69 / 2
nets rerouted                   --                        1,833
setup slack, func, SS           +34.5 ps                  +28.9 ps
setup slack, func, TT / FF      +117.2 / +159.2 ps        +113.6 / +156.3 ps
hold slack, SS / TT / FF        +29.0 / +18.4 / +10.4 ps  +38.0 / +22.3 / +13.9 ps
setup slack, shift, SS          +2,574 ps                 +2,564 ps
placed cells                    31,945                    32,797
SLVT share                      0%                        0%
power, TT, bench workload       55.8 mW                   56.1 mW
static IR drop, worst rail      0.29%                     0.30%
clock insertion, skew (SS)      299 ps, 33.4 ps           307 ps, 33.1 ps
pins, pin order, outline, tree  --                        unchanged (frozen)
macro placements                --                        unchanged (own check)
verdict                         OPEN                      OPEN
==============================  ========================  ========================

The frozen figures come from the command; banned instances and the macro and
pin comparison from ``make check-banned check-frozen-macros``, which fail on
r10's layout (three banned instances) and on a copy with one moved macro or
one moved pin.

Worst paths
-----------

From ``make worst-paths`` on this run's outputs, func mode:

======  =====  =====  =============================================  ==============================================  ==========  =====  ========
Corner  Check  Group  Startpoint                                     Endpoint                                        Slack (ps)  Cells  Wire (%)
======  =====  =====  =============================================  ==============================================  ==========  =====  ========
SS      setup  clk    ``val_valid``                                  ``u_return.g_entry[3].u_entry_gate.u_icg/ENA``  28.9        4      5
SS      setup  clk    ``val_data[161]``                              ``u_return.g_entry[3].data[161]$_DFF_P_/D``     30.3        6      2
FF      hold   clk    ``u_shipper.g_word[6].word_q[33]$_DFF_P_/QN``  ``u_shipper.g_word[6].word_q[46]$_DFF_P_/SI``   13.9        1      100
FF      hold   clk    ``u_return.g_entry[2].data[236]$_DFF_P_/QN``   ``u_return.g_entry[2].data[108]$_DFF_P_/SI``    14.0        1      100
======  =====  =====  =============================================  ==============================================  ==========  =====  ========

The setup paths are r10's, 5.6 ps slower on the derived wires; the worst hold
paths are now shift paths at the 12 ps margin plus the repair's step.

Not run: DRC on further draws of windows for this layout (r14 lists what ran).
Next to try, if the kit moves again: the 849 hold buffers are the cost of the
12 ps margin, which flat timing uses; a smaller margin would keep most of
them out.
