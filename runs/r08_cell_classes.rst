Placed cells by class
=====================

The partition grows from 24,942 cells at synthesis to 36,327 placed cells at the
final stage, and the top's own logic from 15,059 to 26,592. This record counts
every cell of each level by the step that put it in, at placement, after the
clock tree, after detailed routing and at the final stage, and takes out two
classes that neither the function nor timing asks for.

Counting
--------

``make -f tools/cell_classes.mk cell-classes`` runs ``scripts/cell_classes.tcl``
on ``place/place.odb``, ``cts/cts.odb``, ``route/route.odb`` and
``final/LEVEL.odb`` of each level, reading the databases with the router, and
writes one table a level to ``build/cell_classes/LEVEL.txt``. A cell is
classed by its master first (macro, fill, decap, tap or end cap, tie, clock
gate), then by the name that the step gave it, and else as synthesis logic when
its name stands in the level's synthesized netlist. A hold buffer is classed by
the pins that its output reaches through any further buffers: scan data inputs
(SI) alone, macro inputs alone, other pins, or SI and other pins.

Placed cells are all cells but fill, decap, taps, end caps and macros, which is
how the sign-off figure ``placed_cells`` counts them (36,327 and 26,592, equal
to the final column). The check fails on a database that it cannot read, and
when more than 0.1% of the placed cells have no class. Both failures are shown
by ``make -f tools/cell_classes.mk cell-classes-faults``::

    FAIL /work/main/tests/cases/cell_classes_truncated.odb: ORD-0054
    FAIL 100 cells (0.27% of the placed cells, limit 0.10%) have no class; by name: spare_buffer_N 100

Partition (``build/rge_partition``):

===================================================  ======  ======  ======  ======
class                                                 place     cts   route   final
===================================================  ======  ======  ======  ======
logic from synthesis, without flops and clock gates   16194   16119   16101   16101
flops from synthesis                                   8452    8452    8452    8452
clock gates                                             102     102     102     102
clock tree buffers                                        0     695     695     695
hold buffers, scan data inputs only                       0    3128    4894    4894
hold buffers, scan and functional loads                   0       1      13      13
hold buffers, functional loads only                       5    1845    2102    2102
hold buffers, macro inputs only                           0    1265    1255    1255
setup repair buffers (rebuffer, split)                 1120    1029    1052    1052
setup repair logic (remap, clone)                       101     153     175     175
fanout repair buffers                                   256     238     232     232
slew repair buffers (load_slew)                          78      74      82      82
capacitance repair buffers (max_cap)                      0       0       0       0
long wire repair buffers (max_length, wire)               0       0       0       0
port buffers (input, output)                              0     610     610     610
bus repeaters                                             0       0       0       0
scan enable tree                                        546     546     546     546
scan chain end drivers                                    4       4       4       4
tie cells                                                12      12      12      12
unclassified                                              0       0       0       0
fill                                                      0       0       0   18799
decap                                                     0       0       0   28727
taps and end caps                                      3080    3080    3080    3080
macros and partitions                                     8       8       8       8
placed cells                                          26870   34273   36327   36327
===================================================  ======  ======  ======  ======

Top (``build/despina_rge``), without the partitions' own cells:

===================================================  ======  ======  ======  ======
class                                                 place     cts   route   final
===================================================  ======  ======  ======  ======
logic from synthesis, without flops and clock gates   11013   10999   10994   10994
flops from synthesis                                   3904    3904    3904    3904
clock gates                                              37      37      37      37
clock tree buffers                                        0     176     176     177
hold buffers, scan data inputs only                       0     712     810     810
hold buffers, scan and functional loads                   0       4       4       4
hold buffers, functional loads only                       0     729    1150    1150
hold buffers, macro inputs only                           0     705     843     843
setup repair buffers (rebuffer, split)                    0     251     251     251
setup repair logic (remap, clone)                        82      92      99      99
fanout repair buffers                                    22      11      11      11
slew repair buffers (load_slew)                        1519    1416    4268    4268
capacitance repair buffers (max_cap)                      0       0       0       0
long wire repair buffers (max_length, wire)             390     394     393     393
port buffers (input, output)                           1092    1092    1092    1092
bus repeaters                                          1900    1900    1900    1900
scan enable tree                                          0       0       0       0
scan chain end drivers                                    4       4       4       4
tie cells                                               655     655     655     655
unclassified                                              0       0       0       0
fill                                                      0       0       0   12813
decap                                                     0       0       0   25076
taps and end caps                                      5877    5877    5877    5877
macros and partitions                                    13      13      13      13
placed cells                                          20618   23081   26591   26592
===================================================  ======  ======  ======  ======

The names that the repair steps gave here are ``rebuffer``, ``remap``,
``fanout``, ``load_slew``, ``max_length`` and ``hold``. No ``split``,
``clone``, ``wire`` or ``max_cap`` cell was found. No cell was left without a
class.

Scan shift hold buffers
-----------------------

The partition has 4,894 hold buffers whose only loads are scan data inputs, one
for every 1.7 scan flops. The chains were stitched by place alone, so that
consecutive flops often hang under different clock gates. A gated branch
reaches its flops up to 30 ps after its neighbour, and a shift path from
``QN`` to ``SI`` with no logic cannot absorb that at FF::

    u_shipper.g_word[6].word_q[29]$_DFF_P_/CLK   176.1   (behind u_shipper.g_word[6].u_gate)
    u_shipper.g_word[4].word_q[29]$_DFF_P_/CLK   205.6   (behind u_shipper.g_word[4].u_gate)
    clock-to-QN 31.0, hold buffer 15.6, slack +22.5 ps

The hold repair after the tree stopped at its buffer limit (6,187 buffers), and
the repair on global routes added the rest.

The fix orders each chain by clock gate. Within each half of a chain the gates
are visited in the serpentine order of their centres, and each gate's flops in
the serpentine order of their places (``flow/partition/scan_stitch.tcl``). Chain lengths (2,113 flops) and ports
stay as they were. The trial ran in a scratch build from the
scan stitch to the final stage, and an unchanged copy of the flow, run the same
way, reproduced the base's global route exactly.

===================================================  ======  ======  ======  ======
class                                                 place     cts   route   final
===================================================  ======  ======  ======  ======
logic from synthesis, without flops and clock gates   16303   16189   16164   16164
flops from synthesis                                   8452    8452    8452    8452
clock gates                                             102     102     102     102
clock tree buffers                                        0     581     581     581
hold buffers, scan data inputs only                       0     573     769    1528
hold buffers, scan and functional loads                   0       0       0       0
hold buffers, functional loads only                      16    1723    1821    1917
hold buffers, macro inputs only                           0     840     840     844
setup repair buffers (rebuffer, split)                 1131    1034    1174    1174
setup repair logic (remap, clone)                         0      82     100     100
fanout repair buffers                                   283     261     256     256
slew repair buffers (load_slew)                          76      74      87      87
capacitance repair buffers (max_cap)                      0       0       0       0
long wire repair buffers (max_length, wire)               0       0       0       0
port buffers (input, output)                              0     601     601     601
bus repeaters                                             0       0       0       0
scan enable tree                                        546     546     546     546
scan chain end drivers                                    4       4       4       4
tie cells                                                12      12      12      12
unclassified                                              0       0       0       0
fill                                                      0       0       0   17505
decap                                                     0       0       0   30028
taps and end caps                                      3080    3080    3080    3080
macros and partitions                                     8       8       8       8
placed cells                                          26925   31074   31509   32368
===================================================  ======  ======  ======  ======

===========================  =========  =========  =========  =========
figure                       base GR    trial GR   base       trial
                                                   final      final
===========================  =========  =========  =========  =========
placed cells                 36,327     31,509     36,327     32,368
hold buffers on SI only      4,894      769        4,894      1,528
all hold buffers             8,264      3,430      8,264      4,289
setup, SS (ps)               +22.6      +16.3      +40.0      +28.8
hold, FF (ps)                +9.6       +0.4       +6.7       +13.7
register skew, SS (ps)       ..         ..         29.6       35.0
utilization                  ..         ..         57.7%      55.8%
===========================  =========  =========  =========  =========

The trial's final database has 3,959 cells fewer (10.9%). It costs 11.2 ps of
setup at SS, which still leaves +28.8 ps, and the register clock came 38 ps
later at SS (mean 342.6 ps against 304.5 ps), because the placement and tree
changed with the chains. The engineering change round that the base did not
need (one round here) added 759 scan hold buffers on extracted wires.

Noise buffers at the top
------------------------

The top's slew repair buffers rise from 1,416 after the tree to 4,268 after
routing. On global routes the router's ``repair_design`` found a single slew
violation, yet inserted 2,867 buffers in 2,320 nets, for 2,331 nets that run
into or over the partitions and that it gave sharper edges.

These buffers guard nets over the partitions against coupling noise, which no
sign-off limit asks for (the partitions route no higher than M5, and the
sign-off checks slew, capacitance and timing). The router's own setting that
ends these cures goes in a hook under ``tools/``, which the top's route stage
sources. The trial ran the top's route stage to global routing from the base's
clock tree database, in a scratch build.

==================================  =========  =========
figure at global route              base       trial
==================================  =========  =========
placed cells                        26,591     23,860
slew repair buffers                 4,268      1,456
hold buffers                        2,807      2,889
setup, worst (ps)                   +63.0      +53.9
hold, worst (ps)                    +11.6      +11.0
==================================  =========  =========

The top loses 2,731 cells (10.3%) for 9.1 ps of setup.

After the recoveries
--------------------

Both changes went into the flow, together with the 35 fF budget of the
partition's top-facing outputs and the scan-enable repair (r10, r11). The
counts of the layouts that ``make signoff`` built at commit d147f9b, final
stage:

===================================================  =========  =========  =========  =========
class                                                partition  partition  top        top
                                                     r04        r10        r05        r11
===================================================  =========  =========  =========  =========
logic from synthesis, without flops and clock gates  16,101     16,167     10,994     11,023
flops and clock gates from synthesis                 8,554      8,554      3,941      3,941
clock tree buffers                                   695        656        177        158
hold buffers, scan data inputs only                  4,894      629        810        558
hold buffers, other functional loads                 2,115      2,190      1,154      1,565
hold buffers, macro inputs only                      1,255      1,000      843        629
setup repair buffers and logic                       1,227      1,294      350        124
slew, fanout and long-wire repair buffers            314        285        4,672      1,953
port buffers                                         610        610        1,092      1,092
bus repeaters                                        0          0          1,900      1,911
scan-enable tree, chain end drivers                  550        548        4          4
tie cells                                            12         12         655        657
placed cells                                         36,327     31,945     26,592     23,615
===================================================  =========  =========  =========  =========

The block holds 4 x 31,945 + 23,615 = 151,395 placed cells, against 171,900
in the first pass and 111,000 in the plan. The specification's Size section
now plans 32,000 a partition and 23,600 for the top's own cells. The
kit-update ECO adds 852 cells a partition and 1,113 at the top (r12, r13).

Not run
-------

The top's own chains were not stitched by clock gate, although 558 of its
hold buffers drive SI pins alone. Other classes were read but not changed: the
1,000 hold buffers into the partition's SRAM inputs, which the SRAMs' hold
needs, the 546 scan-enable buffers, the port buffers (610 and 1,092), and the
top's 657 tie cells, one a load.
