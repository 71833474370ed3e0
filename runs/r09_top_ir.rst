Static IR drop at the top with the partitions in place
======================================================

The top's grid is a mesh of 1 um straps at a 4 um pitch on M8 and M9 over the
whole die, fed from bumps on a 50 um grid. Over each partition, via stacks of
two cut rows join every M8 strap to the partition's M5 straps, which are the
partition's supply pins (44 a rail at a 2.976 um pitch, each running the
partition's full height). The sign-off command reads 2.94% on VDD and 2.31% on
VSS at the top (limit 2.0%, the top's share of the specification's 2.5% per
rail), at one node in the middle of each partition, and at most 1.67% and
1.53% everywhere else.

Cause of the command's figure
-----------------------------

The command's analysis loads each partition as one instance of 55.76 mW
(79.65 mA at 0.70 V) and joins that instance to the grid at one node per pin
shape, in the middle of the shape. Its outputs (``ir/VDD.voltage.csv``,
``ir/VDD.current.csv`` and the same for VSS) show this for ``u_part0``:

==============================  ======================  ======================
u_part0                         VDD                     VSS
==============================  ======================  ======================
load nodes                      44, on M5               44, on M5
position                        y = 79.582 um, the      y = 79.568 um, the
                                middle of each strap    middle of each strap
current a node                  1.65 to 1.95 mA         1.50 to 2.09 mA
current in all                  79.65 mA                79.65 mA
rises between y = 70 and 90 um  85.7%                   89.8%
rises in the 3 rows at 74-86    70.2%                   76.9%
==============================  ======================  ======================

The 44 load nodes follow the abstract's pin shapes one for one. The position
does not follow the layout: each 145 um strap takes its whole share at its
middle, while the partition's cells draw along the whole strap, so the current
runs along M5 to the few stack rows next to the middle row (0.63 mA a stack
there). The voltage file gives the instance's node at the middle of the pins'
bounding box, 20.6 mV below VDD in ``u_part3`` and 16.2 mV above VSS.

The partition's abstract
------------------------

The abstract's supply pins are the same shapes as the partition's layout:

====================================  =========  ======  ====================
source                                layer      count   extent in y (um)
====================================  =========  ======  ====================
``rge_partition.lef``, VDD / VSS      M5         44/44   1.071-146.093 /
                                                         1.057-146.079
final DEF, SPECIALNETS and PINS       M5         44/44   same
final GDS, 50/0 and pin layer 50/251  M5         88      same, all 88 equal
====================================  =========  ======  ====================

An abstract written again from the final DEF with ``write_abstract_lef
-bloat_occupied_layers``, as the flow writes it, has the same supply pins
byte for byte. Nothing is merged or clipped, so the abstract's generation is
left as it is. The command's ir check, run alone on the current top with that
abstract (``signoff run --only ir``, 4 minutes), reads 2.94% and 2.31% again,
with the same voltage at every partition's node to the microvolt. The point
load comes from the command's model of a hardened block, and extra pin shapes
would only move it.

Whole-die analysis
------------------

``make ir-die`` (``scripts/ir_die.tcl``) builds the die flat in one session.
It reads the top's final DEF, removes the four partition instances, and puts
in their place the partition's powered cells and its routed grid (rails, M5
straps, vias and macro connections) from the partition's final DEF, at each
instance's location and orientation (R0 or MY). The top's own cells, macros,
mesh and via stacks stay as routed. The sources are the bump points of
``signoff/despina_rge_bumps.toml``, and the layer resistances are those of the
command's run. Each instance carries its power from the sign-off power runs
(``power/instances.tsv`` of both levels) with the specification's macro
figures added (2.5 mW a 256x64, 1.5 mW a 256x32, 1.2 mW a two-clock macro).
These add up to the reports' 55.76 mW a partition and 301.50 mW in all, and
the script stops if they do not. It also fails on a rail that is not solved
or not connected. One run takes 5 minutes and 3.6 GB on 4 threads.

From ``ir_die.rpt``::

    loaded: 301.50 mW on 171941 instances, at 0.70 V
    VDD top      worst 11.69 mV (1.67%) at u_fifo_ram3.u_macro (619.35 134.40)
    VDD u_part2  worst 6.69 mV (0.96%) at u_part2/u_tag_ram1.u_macro (295.37 100.80)
    VSS top      worst 10.74 mV (1.53%) at u_fifo_ram7.u_macro (619.35 20.35)
    VSS u_part2  worst 6.87 mV (0.98%) at u_part2/u_tag_ram0.u_macro (295.37 58.32)
    ir die: PASS, the top's nodes within 2.0% and the partitions' cells within 2.5% on both rails

============================================  =============  =============  =======
worst drop                                    VDD            VSS            limit
============================================  =============  =============  =======
command, at the partitions' load nodes        2.94%          2.31%          2.0%
command, at the top's other nodes             1.67%          1.53%          2.0%
``make ir-die``, the top's cells and macros   1.67%          1.53%          2.0%
``make ir-die``, any partition cell           0.96%          0.98%          2.5%
former stand-in, ``u_part3`` alone            1.00%          0.95%          2.0%
============================================  =============  =============  =======

At the top's own cells and macros the whole-die figures are within 0.06 mV
of the command's (11.66 and 10.68 mV there), so the two analyses build the
top's part of the grid alike. With the cells in place, the stacks over
``u_part0`` carry at most 0.27 mA (VDD) and 0.29 mA (VSS) each, and the band
between y = 70 and 90 um carries 18% and 23% of the current (a run with the
solver's current file). The worst partition cells are SRAM pins in the
partitions' macro columns. The drop at a partition's M5 pins lies between
the bumps and its cells, so it is below the cells' 0.98% and within the top's
2.0% share. The grid therefore needs no change.

With the via stacks over the partitions kept only between y = 76 and 86 um
(``tests/cases/ir_die_middle_stacks.tcl``), the same script reads 7.80% (VDD)
and 6.23% (VSS) at the partitions' cells and 3.14% and 2.84% at the top's,
and fails (``make ir-die-faults``).

Not checked
-----------

The partitions' cell powers come from the partition's own bench run, as the
command counts them at the top, and not from the top's workload. The FIFO
register files and the list table carry Liberty power and the
specification's figures, so the top's figures are estimates. The drop at the
partitions' pin level is not read out, since the solver reports only
instance nodes. Current density is not judged.
