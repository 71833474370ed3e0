r13: kit-update ECO of the top
==============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit d147f9b
ran the ECO stage on the signed-off top of r11 (``make eco-top``), with the
partition's ECO views and layout of r12, then the sign-off command with
``signoff/despina_rge_eco.toml``.

Verdict: **SIGNOFF OPEN**, 27 checks passed, frozen among them. Open as in
r11: ``ir`` (the ``tool:`` rows), ``goals`` (the partition-port latency goal)
and ``levels`` (r12 is OPEN for that goal). Nothing failed.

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

The whole-die drop, flat timing and the clock through the hierarchy were run
again on the ECO levels with the derived parasitics (``make signoff-own-eco``);
their figures are in r14.

Not run: DRC on further draws of windows for the ECO top (r14 says which draws
ran).
