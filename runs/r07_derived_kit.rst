Derived kit for the technology update
=====================================

The kit's late release bans every AOI and OAI cell of five or more inputs and
the weakest-drive SLVT buffers and inverters, and raises wire capacitance by
12% on M2 to M5. Both changes are derived from the installed ASAP7 platform by
``scripts/eco_kit/derive.py`` and taken by ECO on the signed-off databases of
the partition and the top. ``make kit-eco`` writes the derived kit to
``build/kit_eco``:

================  ==============================================================
file              contents
================  ==============================================================
ban_list.txt      the banned cells, one name a line
dont_use.txt      the same as set_dont_use patterns (one pattern covers every flavour of a gate)
lib/NLDM/         the kit's Liberty for SS, TT and FF, every flavour, under the kit's file names
setRC_eco.tcl     the kit's layer and wire RC with the scaled capacitances
rcx_eco.rules     the extraction rules with the scaled capacitances
rc_compare.txt    the comparison of both RC files with the kit's
================  ==============================================================

Ban list
--------

The list is queried from the typical Liberty of each flavour (LVT, RVT, SLVT
and SRAM), over the five libraries that the flow and the sign-off command read
(AO, INVBUF, OA, SEQ, SIMPLE). A gate is banned when its name starts with AOI
or OAI and its cell group has five or more pins of direction input. Buffers
and inverters of the SLVT flavour are found by their Liberty function: one
input pin, one output pin whose function is that input (``A``) or its
complement (``!A``). The weakest of each are those with the least output
max_capacitance, which is the drive that the Liberty states.

The query gives 90 cells: 21 gate types in four flavours, and six SLVT cells.

======  =============================================  ==============================
inputs  AOI                                            OAI
======  =============================================  ==============================
5       AOI221x1, AOI221xp5, AOI311xp33, AOI32xp33     OAI221xp5, OAI311xp33, OAI32xp33
6       AOI222xp33, AOI321xp33, AOI33xp33              OAI222xp33, OAI321xp33, OAI33xp33
7       AOI322xp5, AOI331xp33                          OAI322xp33, OAI331xp33
8       AOI332xp33                                     OAI332xp33
9       AOI333xp33                                     OAI333xp33
======  =============================================  ==============================

Each of these is banned in the L, R, SL and SRAM flavours (for example
AOI221x1_ASAP7_75t_L). The six SLVT cells all have 23.04 fF of
max_capacitance:

====================  ========  ==========================================
cell                  function  kind
====================  ========  ==========================================
HB1xp67_ASAP7_75t_SL  A         buffer (delay cell)
HB2xp67_ASAP7_75t_SL  A         buffer (delay cell)
HB3xp67_ASAP7_75t_SL  A         buffer (delay cell)
HB4xp67_ASAP7_75t_SL  A         buffer (delay cell)
INVxp33_ASAP7_75t_SL  !A        inverter
INVxp67_ASAP7_75t_SL  !A        inverter
====================  ========  ==========================================

The first derivation, used up to release 1.0, took buffers and inverters by
the name prefixes BUF and INV and the weakest by the drive in the name. It
banned BUFx2_ASAP7_75t_SL (92.16 fF) and INVxp33_ASAP7_75t_SL alone, and
missed the HB cells and INVxp67_ASAP7_75t_SL, which are as weak. BUFx2 is off
the list since release 1.0.1. Neither list changes a layout: the flow reads
only the LVT and RVT libraries and bars every ``xp`` cell, so no SLVT cell and
no HB cell stands in either level (``make check-vt-final``: 0% SLVT).

The banned cells stay in the derived Liberty with ``dont_use : true`` rather
than being left out. The start databases of the ECO hold banned instances,
which must still link and time before they are replaced, and the sign-off
command must still read the start layout for its [frozen] comparison. The
sign-off command ignores dont_use, so a banned cell left in a layout is caught
by ``make check-banned`` and not by timing. The derived Liberty marks 270 cell
groups (90 cells at three corners).

Capacitance
-----------

``setRC_eco.tcl`` scales the ``-capacitance`` of the M2 to M5 set_layer_rc
lines by 1.12 and leaves M1, M6, M7 and the vias as they are. The two
set_wire_rc lines (signal and clock) are scaled by 1.12 as well. The kit's
figures are blends from correlation runs, and the signal figure lies within
the range of the M2 to M5 layer figures, on which both levels route most of
their signals. The flow's own ``set_wire_rc -layers`` calls average the layer
figures, which are already scaled.

In ``rcx_eco.rules`` each table belongs to the layer named in its
``Metal N`` header (N counts the routing layers of the technology LEF from M1,
so Metal 10 is Pad). A table row holds the spacing, the coupling capacitance,
the fringe capacitance and the resistance. Both capacitance columns are scaled
in every OVER, UNDER, OVERUNDER and DIAGUNDER table of M2 to M5, which covers
the capacitance to the substrate, to the layers above and below and to
diagonal neighbours. The RESOVER tables hold spacings and resistance only and
are copied. Tables of M1 and M6 and up stay as they are, even where the other
layer is one of M2 to M5, since they describe wires on M1 and M6 and up.

``scripts/eco_kit/compare_rc.py`` reads the kit's and the derived files, and
fails when any capacitance of M2 to M5 is not 1.12 times the kit's (within
1e-6), when any other figure changed, or when a file cannot be read.
The rules columns give the sum of every capacitance entry of the layer's tables:

===========  ===========  ===========  ======  ============  ============  ======
layer        setRC kit    setRC eco    ratio   rules kit     rules eco     ratio
===========  ===========  ===========  ======  ============  ============  ======
M1           1.00000e-10  1.00000e-10  1.0000  6.671665e-03  6.671665e-03  1.0000
M2           1.84542e-01  2.06687e-01  1.1200  1.386188e-02  1.552531e-02  1.1200
M3           1.53955e-01  1.72430e-01  1.1200  1.557499e-02  1.744399e-02  1.1200
M4           1.89434e-01  2.12166e-01  1.1200  2.022400e-02  2.265088e-02  1.1200
M5           1.71593e-01  1.92184e-01  1.1200  2.071293e-02  2.319848e-02  1.1200
M6           1.76146e-01  1.76146e-01  1.0000  2.240032e-02  2.240032e-02  1.0000
M7           1.47030e-01  1.47030e-01  1.0000  1.963369e-02  1.963369e-02  1.0000
M8           (none)       (none)               1.366836e-02  1.366836e-02  1.0000
M9           (none)       (none)               1.317006e-02  1.317006e-02  1.0000
wire signal  1.73323e-01  1.94122e-01  1.1200
wire clock   1.44549e-01  1.61895e-01  1.1200
===========  ===========  ===========  ======  ============  ============  ======

In all, 6 figures of setRC and 1,807 non-zero capacitances of the rules are
scaled. Extracted by OpenROAD with each rule set, the signed-off partition's
37,160 nets hold 39.89 pF with the kit's rules and 44.68 pF with the derived
ones (1.1200 times), since the partition routes on M1 to M5 and its M1 wiring
is short. This was a one-off run (read_def of
``build/rge_partition/final/rge_partition.def``, ``extract_parasitics
-ext_model_file`` with each file, and the sum of the ``*D_NET`` totals of the
two SPEF files), not a kept check. ``make kit-eco-faults`` makes five faulty copies with
``tests/cases/eco_rc_faults.py``, and the comparison fails on each::

    FAIL rules line 2565 (M6 OVER, column 1): 6.86508e-05 became 7.68889e-05, where 1 times is due
    FAIL rules line 870 (M3 UNDER, column 2): 2.02674e-05 became 2.02674e-05, where 1.12 times is due
    FAIL rules line 1381 (M4 OVER, column 3): 0.00901823 became 0.0101004, but it is no capacitance
    rc compare: FAIL, no LayerCount, or a table without its END DIST
    FAIL setRC M5: 0.171593 became 0.171593, where 1.12 times is due

Checks on the ECO layouts
-------------------------

``make check-banned`` counts the instances of banned cells in a DEF or a
Verilog netlist of each level and fails on any. On the signed-off layouts it
fails on the partition, which holds three AOI221x1_ASAP7_75t_R instances
(remap2163 to remap2165, added by timing repair). The top holds none::

    build/rge_partition/final/rge_partition.def: 3 banned of 86941 instances
    build/despina_rge/final/despina_rge.def: 0 banned of 70371 instances
    banned cells: FAIL, 3 instances of banned cells

The committed cases ``tests/cases/eco_banned_planted.def`` and ``.v`` fail too
(``make check-banned-faults``).

``make check-frozen-macros`` compares each macro instance (the SRAMs, the
register files and, at the top, the four partition instances) by master,
location and orientation, and every pin by its shapes and place, between the
signed-off DEF and the ECO DEF of each level. ``make
check-frozen-macros-faults`` moves one macro by a site (u_bank0.u_macro in the
partition, u_part0 at the top) and one pin by a track in copies made by
``tests/cases/eco_frozen_faults.py``, and each copy fails with its own
difference.

===========================================  ==============  ==============
check                                        partition       top
===========================================  ==============  ==============
banned instances, signed-off layout          3               0
banned instances, ECO layout                 0               0
macros compared                              8               13
pins compared                                618             1,117
macro or pin differences, ECO layout         0               0
===========================================  ==============  ==============

The ECO layouts were those of 21:03, built with the derived kit.

Not checked
-----------

The sign-off command's [frozen] check could not read the partition's ECO
netlist, because three new cells and their output nets share a name
(remap2163_split0 and two more), which Verilog does not allow. With those nets
renamed in a scratch copy, ports, pins, pin order, outline and clock tree all
held (cells_added 3, cells_resized 3, cells_moved 3, nets_rerouted 20). At the
top the ECO layout was the signed-off DEF itself, which the [frozen] check
refuses to compare. No timing was run on the derived kit in this record.
