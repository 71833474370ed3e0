===============================
Despina-RGE Integration Notes
===============================

Despina-RGE is delivered as one hardened block, ``despina_rge``, which contains
four copies of the hardened partition ``rge_partition``. The die carries eight
engines, one beside each compute cluster. Each engine stands in a strip between
its cluster, which abuts the south edge, and the memory-controller row, which
abuts the north edge. The block is 624.618 x 155 um (96,816 um2, r25), inside
the 97,000 um2 fixed at RTL freeze.

The ports and registers are given in *Despina-RGE Interface*, and the function,
budgets and floorplan in *Despina-RGE Specification*. The figures in these
notes are those of release 1.7 (run r25) where a section names r25, and of
the earlier release named elsewhere. The
block is not signed off. The items that remain open are listed at the end of
these notes, and revision 2 of the block is described before them.


Outline and pins
================

The partitions stand in a row from west to east, with channels of 12.0,
11.976 and 12.0 um between them and the top's own logic and macros at the east
end. Every partition spans
y = 6.0 to 153.0 um.

==============  ===========  =====================
region          orientation  x (um)
==============  ===========  =====================
``u_part0``     R0           1.968 to 134.052
``u_part1``     MY           146.052 to 278.136
``u_part2``     R0           290.112 to 422.196
``u_part3``     MY           434.196 to 566.280
top region                   566.280 to 624.618
==============  ===========  =====================

The pins below are read from the block's abstract
(``build/despina_rge/views/despina_rge.lef``). Each pin is a 0.024 x 0.084 um
shape on the block's edge. Requester pins and ``clk_core`` are on M5, and the
east-edge pins on M4. Positions are pin centres in the block's coordinates.

=================================================  =====  =====  =====  ==============================
ports                                              edge   layer  pins   position (um)
=================================================  =====  =====  =====  ==============================
``req0_*``, ``rsp0_*``                             south  M5     134    x 40.428 to 113.388
``req1_*``, ``rsp1_*``                             south  M5     134    x 166.668 to 239.628
``req2_*``, ``rsp2_*``                             south  M5     134    x 328.620 to 401.580
``req3_*``, ``rsp3_*``                             south  M5     134    x 454.764 to 527.724
``clk_core``                                       south  M5     1      x 284.124
``ni_val_*``                                       east   M4     268    y 14.124 to 77.484
``axi_*``                                          east   M4     106    y 78.732 to 102.252
``clk_ni``, ``clk_axi``                            east   M4     2      y 83.436 and 92.364
``rst_ni_n``, ``rst_core_n``, ``rst_axi_n``        east   M4     3      y 85.452, 90.252 and 94.092
``scan_*``, ``test_mode``                          east   M4     42     y 77.580 to 100.044
``ni_engine_id``                                   east   M4     3      y 100.140 to 101.004
``ni_lst_*``                                       east   M4     154    y 102.348 to 119.436
=================================================  =====  =====  =====  ==============================

The block has 1,115 signal pins and the two supply pins. Each requester port
lies under its own partition. In the mirrored partitions ``u_part1`` and
``u_part3`` the response pins are west of the request pins. ``clk_core`` is in
the middle of the channel between ``u_part1`` and ``u_part2``, from which the
clock trunk runs the same length to both clock branch channels. The east edge
is set out in bands of its height: the value direction of the network port
from 2% to 50%, the register port, the other clocks, the resets and the test
ports from 50% to 66%, and the list direction from 66% to 98%. The placer
chose the order inside a band, so the ports of the middle band interleave.

The block routes its signals on M1 to M7, and M8 and M9 carry its power mesh
only. The abstract obstructs M1 to M9 over the whole outline, so no die-level
wire can cross the block.


Clocks
======

============  =========  ============  ==============  ====================================
clock         frequency  period (ns)   uncertainty,    definition at the block's pins
                                       setup / hold
============  =========  ============  ==============  ====================================
``clk_core``  1.1 GHz    0.909         27 / 8 ps       core clock of the cluster
``clk_axi``   550 MHz    1.818         27 / 8 ps       generated from ``clk_core``, divided
                                                       by 2, rising edges aligned with
                                                       those of ``clk_core``
``clk_ni``    1.0 GHz    1.000         30 / 8 ps       network clock, asynchronous to
                                                       ``clk_core`` and ``clk_axi``
============  =========  ============  ==============  ====================================

``clk_axi`` is divided from ``clk_core`` outside the block, and the block times
every path between the two as synchronous. The divider and the two clock
routes to the block must therefore be balanced as for one clock, with the
rising edges of both clocks aligned at the pins. The rising edges of
``clk_axi`` and ``clk_core`` must meet at the block's pins within 8 ps at every
corner, the hold uncertainty that the block's constraints apply between them.
Inside the block the tree of
``clk_axi`` is delayed at its root so that its registers meet the partitions'
registers.

``clk_core`` and ``clk_ni`` meet only in the two network FIFOs and the reset
handshake, both through two-stage synchronizers. These crossings are bounded
by a maximum delay of 0.909 ns without clock latency, so that the bits of a
Gray-coded pointer keep their order, and have no hold check. The die needs no
phase relation between the two clocks.

Setup and hold are checked at SS (0.63 V, 100 C) and FF in both modes, with
5% derates early and late. The list table and the FIFO register files have only
typical views and take 10% each way.

In shift mode the three clocks run at 200 MHz (5 ns) with the same
uncertainties. The constraints define each on its own port with one waveform,
so the tester must drive the three clock pins in phase.

The clock tree through the hierarchy at SS, from the own check of release
1.7 (``make clock-tree``, r25), against the limits of *Despina-RGE
Specification*, section Clock tree:

=============================================  ==========  ==============  ======
figure at SS (ps)                              signed off  kit-update ECO  limit
=============================================  ==========  ==============  ======
insertion of ``clk_core`` to its latest sink   422.6       430.5           595
skew over every sink                           50.3        50.0            100
skew inside a partition                        47.9        47.6            50
spread of the four partition ``clk`` pins      2.3         2.3             20
top registers against the partitions' mean     9.8         15.5            30
=============================================  ==========  ==============  ======

From the partition's clock pin to its latest register, by the same check,
the signed-off design reads 332.6 ps at SS, 255.1 ps at TT and 214.4 ps at
FF, and the kit-update ECO 340.4, 261.9 and 220.9 ps, against the 350 ps of
*Despina-RGE Specification*, section Clock tree. Release 1.7's partition
carries 320 more flip-flops than release 1.6's (the pair tag registers of
both halves), and its tree is 37.5 ps deeper at SS; the skew inside it is
2.1 ps under its limit.

The port budgets count from the mean arrival of each clock at the block's
registers. The final stage of the top writes the arrivals of each clock by
class of sink and corner to ``build/despina_rge/final/clocks.txt``.

Setup at SS and hold at FF from the sign-off runs of release 1.7 (r25), and
from the project's flat timing of the whole block in the functional mode:

=====================  =================  =================
timing                 signed off         kit-update ECO
=====================  =================  =================
partition              +33.0 / +1.5 ps    +11.0 / +10.1 ps
top                    +71.7 / +7.6 ps    +66.5 / +8.6 ps
flat, functional mode  +26.1 / +8.4 ps    +2.7 / +11.6 ps
=====================  =================  =================


Port budgets and loads
======================

The delays outside the block are given against the clock of each port. They
count from the mean arrival of that clock at the block's registers, as listed
under Clocks, and not from the clock pin. The cluster's registers at the
requester ports must therefore be clocked close to that arrival for the
0.36 ns to hold, and the registers of the network and of the register port
likewise.

==================================  ============  ==================  ============
ports                               clock         outside, max / min  output load
==================================  ============  ==================  ============
``req*``, ``rsp*``                  ``clk_core``  0.36 / 0 ns         5 fF
``ni_*``                            ``clk_ni``    0.45 / 0 ns         10 fF
``axi_*``                           ``clk_axi``   1.0 / 0 ns          10 fF
``scan_in``, ``scan_out`` 0 to 17   ``clk_core``  0.1 / 0 ns          5 fF
``scan_in``, ``scan_out`` 18        ``clk_ni``    0.1 / 0 ns          5 fF
``scan_in``, ``scan_out`` 19        ``clk_axi``   0.1 / 0 ns          5 fF
every port, shift mode              its domain    2.0 / 0 ns          as above
==================================  ============  ==================  ============

The requester budget is short because the cluster abuts. Every input is
driven by a BUFx4_ASAP7_75t_R in the constraints. The scan ports are held
still by the tester in functional mode, so their budget covers only the wire
to the east edge. ``ni_engine_id`` is timed with the other network inputs.

The three resets have no input delay. Each is bounded by a maximum delay of
0.909 ns from its pin, without clock latency, and has no hold check. ``scan_en`` and ``test_mode`` are held by case analysis in each
mode and are not timed.

The partition's own ports are budgeted from the top's (*Despina-RGE
Specification*, section Timing at the partition boundary). The figures below
are those of the partition's functional constraints, with a period of
0.909 ns and the same uncertainties as ``clk_core``.

========================================================================  =========  ============  ===========
partition ports                                                           direction  outside, max  output load
========================================================================  =========  ============  ===========
``req_*``, ``rsp_*``                                                      both       0.42 ns       5 fF
``rst_n``, ``lst_ready``, ``val_*``, ``cfg_*``, ``scan_in``               in         0.55 ns
``lst_*``, ``rel_*``, ``val_credit``, ``evt_*``, ``sts_*``, ``scan_out``  out        0.55 ns       35 fF
every port, shift mode                                                    both       2.0 ns        as above
========================================================================  =========  ============  ===========

The 0.42 ns of the requester ports is the top's 0.36 ns with 60 ps for the
top's wire and port buffer. The 0.55 ns of the top-facing ports covers the
top's register, its repeaters and the wire along the strip. The top's layout
flow adds a repeater next to the channel for any partition output that drives
more than 34 fF on extracted wires, and ``make partition-loads`` checks the
routed top against the 35 fF.


Resets
======

Each reset is active low, asserted asynchronously and released synchronously
inside the block. The three resets are independent, and each can be asserted
alone at any time, in traffic. A reset pulse of any length is enough while its
clock runs, because the synchronizer holds its output low for at least two
cycles. ``clk_core`` and ``clk_ni`` must run while any reset is asserted and
released, because the flush handshake between the two domains runs on both
clocks. At power-up all three resets are asserted with the clocks running and
can be released in any order.

==============  ======================================================================
reset           effect seen from outside
==============  ======================================================================
``rst_core_n``  The requester ports stop and all requests in flight are lost. The
                network port finishes a list it has started, drops value flits still
                owed and then sends new lists. The event counters are cleared.
``rst_ni_n``    The network port stops at once and the network discards the engine's
                flits. After the flush all outstanding lists are sent again. Requests
                in flight complete in order with correct values.
``rst_axi_n``   The AXI4-Lite transfer in progress is aborted and the registers return
                to their reset values. Traffic continues.
==============  ======================================================================

The requesters must treat a core reset as the end of their outstanding
requests. A request transferred at the first ``clk_core`` edge after the
assertion of ``rst_core_n`` is lost with them, so the requesters should be held
in reset with the block. The block needs no order among the releases. The
behaviour of each reset is specified in *Despina-RGE Specification*, section
Resets.

``test_mode`` bypasses the reset synchronizers for scan test and is tied low in
functional operation. While the chains shift, the tester holds all three
resets high.


Network assumptions
===================

The block relies on three properties of the network:

* For each list flit that the block sends, the network returns one value flit
  with the same list ID and flit index, after any delay and in any order with
  respect to other flits.
* When the block's network interface is reset (``rst_ni_n``), the network
  discards every flit of this engine, in flight or queued, in both directions.
* The network discards flits at no other time.

A remote node may serve urgent lists first. The source engine field of the list
header identifies the engine to which the value flits are returned.


Engine number
=============

``ni_engine_id[2:0]`` is tied at integration to the engine's number on the
die, 0 to 7, with tie cells in the die's netlist. The block treats it as a
static input in the ``clk_ni`` domain and no reset affects it. Two engines must
not have the same number.


Scan
====

The block is full scan with 20 chains. ``scan_en`` high shifts the chains and
opens every clock gate, and ``test_mode`` high bypasses the reset
synchronizers. Each chain is clocked by one clock only, and runs from
``scan_in[n]`` to ``scan_out[n]`` without inversion. The chains of partition k
leave the block on ports 4k to 4k + 3.

===============  ============  ======  ==============  ============
scan ports       clock         chains  flops a chain   stitched in
===============  ============  ======  ==============  ============
0 to 3           ``clk_core``  4       2,129 or 2,130  ``u_part0``
4 to 7           ``clk_core``  4       2,129 or 2,130  ``u_part1``
8 to 11          ``clk_core``  4       2,129 or 2,130  ``u_part2``
12 to 15         ``clk_core``  4       2,129 or 2,130  ``u_part3``
16, 17           ``clk_core``  2       1,607           top
18               ``clk_ni``    1       507             top
19               ``clk_axi``   1       111             top
===============  ============  ======  ==============  ============

The lengths were traced through the r22 layout by the top's scan shift
simulation (``make check-scan-top``, ``build/checks/scan_top/chains.log``),
which passes through all 20 chains, 37,904 flops in all. Each chain is walked
again leaf by leaf once the clock tree is built, keeping its flops, ports and
end cell. The spare flip-flops are in no chain. The longest chain sets the
load time, 2,130 shift cycles or 10.7 us at 200 MHz.

The macros and the synchronizers' flip-flops with asynchronous reset are
outside the chains, and no chain ends on the first stage of a synchronizer. Only shift is
constrained and simulated. No capture constraints and no test patterns are
delivered.


Power
=====

The block has one supply, VDD, and its ground, VSS, for the logic and the
macros. It draws 301.5 mW at TT on the bench workload, 56.0 mW of it in each
partition (r25; 302.7 mW and 56.2 mW after the kit-update ECO). These figures
are estimates, because the macros have typical-only power views. Its supply
pins are the M9 straps of its mesh. M8 carries horizontal
straps of the same width and pitch inside the block and is obstructed in the
abstract.

======  =====  ==========  =====  =====  ======================  ==================
rail    layer  direction   width  pitch  first and last centre   extent in y
======  =====  ==========  =====  =====  ======================  ==================
VDD     M9     vertical    1 um   4 um   x 6.08 to 622.08 um     1.071 to 153.909
VSS     M9     vertical    1 um   4 um   x 4.08 to 620.08 um     1.071 to 153.909
======  =====  ==========  =====  =====  ======================  ==================

Each rail has 155 straps. The mesh is fed from bump pads of 16 um on a 50 um
grid. The two rails share the pad columns and are offset by half a pitch in y,
so that both have pads over the FIFO register files at the east edge. The
grid stage of the top places them from the bump offsets of the layout
settings and writes them out, and ``make signoff/despina_rge_bumps.toml``
copies the source points for the sign-off analysis. Every M9 strap of a rail
under one of its pads is fed at the pad's middle and at both its ends.

======  ====  ===========================  ===================================
rail    pads  pad centres, x (um)          pad centres, y (um)
======  ====  ===========================  ===================================
VDD     39    12.5 to 612.5, every 50      12.5, 62.5, 112.5
VSS     39    12.5 to 612.5, every 50      37.5, 87.5, 137.5
======  ====  ===========================  ===================================

The die's bumps must land on these positions, or the drop figures below no
longer apply. Each rail has 468 source points.

The static IR-drop limit is 2.5% per rail. The drops of the two levels add, so
0.5% is given to a partition and 2.0% to the top level (*Despina-RGE
Specification*, section IR drop). The die's drop above the bumps is not part of
these figures. The analyses below run at 0.70 V and give the drop in percent
of that supply.

=========================================================  ======  ======  =====  ====
analysis                                                   VDD     VSS     limit  run
=========================================================  ======  ======  =====  ====
partition alone, sign-off command, worse rail              0.39%           0.5%   r25
top, sign-off command, at the partitions' load nodes       2.96%   2.32%   2.0%   r25
whole die (``make ir-die``), the top's cells and macros    1.66%   1.53%   2.0%   r25
whole die (``make ir-die``), the worst partition cell      0.96%   0.98%   2.5%   r25
=========================================================  ======  ======  =====  ====

After the kit-update ECO the command reads 0.40% for the partition and 2.97%
and 2.33% at the top's load nodes, and the whole-die analysis reads the same
figures as above (r25). The whole-die analysis places every partition's cells
and grid in the top's grid, with the partitions' powers from their own bench
workload and the specification's macro figures. Its worst figure at the top,
1.66% of 0.70 V, is 11.6 mV, which is 1.84% of the SS supply of 0.63 V and
still inside the top's share. The command's figure at the partitions is a
limit of its model of a hardened block and is listed as open.


Derived kit
===========

The kit-update ECO was made against a derived kit. It is built from the
installed ASAP7 platform by ``make kit-eco`` into ``build/kit_eco`` and is not
kept in the repository. It contains:

* the ban list of 90 cells, the AOI and OAI cells of five or more inputs in the
  L, R, SL and SRAM flavours, and the weakest SLVT buffers and inverters by
  Liberty function and drive (HB1xp67 to HB4xp67, INVxp33 and INVxp67, all
  ``_ASAP7_75t_SL``), with the same list as dont_use patterns (``ban_list.txt``,
  ``dont_use.txt``),
* the kit's standard-cell Liberty for SS, TT and FF with the banned cells
  marked dont_use (``lib/NLDM/``),
* the layer and wire RC and the extraction rules with the capacitance of M2 to
  M5 raised by 12% and every other figure unchanged (``setRC_eco.tcl``,
  ``rcx_eco.rules``), and their comparison with the kit's (``rc_compare.txt``).

The derivation and its checks are recorded in r07 and specified in
*Despina-RGE Specification*, section Kit-update ECO. The SRAM and register-file
views are the kit's own in both designs.

In the ECO design, the standard cells of the Liberty at each corner come from
the derived Liberty, and the SPEF is extracted with the derived rules. The
block's timing models are written with the partition's ECO models in place. The netlist,
GDS and LEF come from the ECO layouts, which were repaired on the derived kit.
The SDC files are the same as those of the signed-off design. A die that takes
the ECO views should be timed with the derived kit as well.

The ECO moved no partition pin and no macro (r25, by the frozen checks of
both levels' sign-off runs and by ``make check-frozen-macros``). At the top it
added 4 cells under the derived kit, and in the partition it added 15, two of
them to split banned cells, resized 2 and moved 2. The abstracts built for
the two designs are equal byte for byte at both levels (r25, SHA-256 of the LEFs), so the
pin map, the supply pins and the bump plan above apply to both.


Hand-off views
==============

``make views`` builds the views of the signed-off design, and ``make
views-eco`` those of the ECO design, which it first builds from the signed-off
databases. Each level has its own folder.

==================  ===================================  =======================================
design              partition                            block
==================  ===================================  =======================================
signed off          ``build/rge_partition/views``        ``build/despina_rge/views``
ECO                 ``build/rge_partition_eco/views``    ``build/despina_rge_eco/views``
==================  ===================================  =======================================

Each folder holds the files below, where ``DESIGN`` is ``rge_partition`` or
``despina_rge`` and ``CORNER`` is SS (0.63 V, 100 C), TT (0.70 V, 25 C) or FF
(0.77 V, 0 C).

=========================================  =====================================================================================
file                                       contents
=========================================  =====================================================================================
``DESIGN.gds``                             merged layout without date stamps, the block's with the four partitions in place
``DESIGN.lef``                             abstract with the signal pins, the supply pins and the obstructions
``DESIGN_CORNER.lib``                      timing model of the functional mode at the corner
``DESIGN.v``                               netlist without fill cells
``DESIGN_CORNER.spef``                     parasitics of the level's own wires at the corner
``DESIGN.func.sdc``, ``DESIGN.shift.sdc``  constraints of the functional and the shift mode
``DESIGN_CORNER.sdc``                      functional constraints from which the timing model was written, without driving cells
``manifest.txt``                           name, size and SHA-256 of every file above
=========================================  =====================================================================================

The block's netlist and SPEF hold the top level only, with each partition as an
instance of ``rge_partition``. A flat netlist or flat parasitics need the
partition's netlist and its SPEF for each of the four instances. The timing
models cover only the functional mode and are written without driving cells,
so the die's own drivers apply. Shift-mode timing at the die needs the
netlists, the SPEF and the shift constraints.

No view is committed. The netlists, GDS and SPEF are rebuilt from the
repository, and the release record lists each file of the manifests with its
size and checksum, so that a rebuilt view can be compared with the released
one. The GDS carries no date stamp and its checksum does not change with the
time of the build.


The partition at the top
========================

``rge_partition`` is hardened once and placed four times, with ``u_part0`` and
``u_part2`` in R0 and ``u_part1`` and ``u_part3`` in MY, from west to east. Its
outline is 132.084 x 147 um. Its requester pins and ``rst_n`` are on its south
edge on M5, its top-facing buses and test pins on its north edge on M5, and
its ``clk`` pin on its east edge on M4. Its supply pins are 44 M5 straps a
rail at a pitch of 2.976 um, which the top joins to its M8 straps with via
stacks.

The top takes the partition's LEF, its Liberty for each corner and its
netlist, and its SPEF for flat timing at sign-off. The partition takes no
parameter override at the top. Its pins and macros are not moved by the
kit-update ECO, so the top's routing to the partitions stays valid across it.


Revision 2
==========

Revision 2 changes two functions of the block in the metal and via layers
alone, with spare cells placed in release 1.1. Lists closed by timeout carry
the urgent bit of the list header, so a remote node that serves urgent lists
first now serves these too. The ``ID`` register reads 0x5247_0002 in place of
0x5247_0001, and STATUS bit 3 becomes a sticky error summary. Software that
uses the bit must read ``ID`` first. The function is given in *Despina-RGE
Specification*, and what is seen at the ports and registers in *Despina-RGE
Interface*.

Revision 2 is made on the layouts of the kit-update ECO design of both
levels, and is timed with the derived kit as that design is. Its ports, pins,
outline, abstract, cells and clock tree are those of the kit-update ECO
design, so the LEF of both levels, the pin map, the supply pins and the bump
plan above apply unchanged. The patch changes M1, V1, M2, V2 and M3 in the
partition, and M1 to M4 with V1 to V3 at the top. The sign-off configurations of revision 2 hold
the base layers and every other layer (M4 to M9 and V3 to V9 in the
partition, M5 to M9 and V4 to V9 at the top, and Pad) to the kit-update
ECO's layouts, so a die built with the kit-update ECO design of release 1.5
takes revision 2 with seven new masks: M1 to M4 and V1 to V3 (run r22).

The views of revision 2 are built by ``make views-rev2`` from the kit-update ECO
databases with the patch, in the folders below. Each holds the same files as
the views above, with ``manifest.txt`` listing the name, size and SHA-256 of
each. The netlists, the SPEF and the timing models change with the patch.

==========  ======================================  ========================================
design      partition                               block
==========  ======================================  ========================================
revision 2  ``build/rge_partition_rev2/views``      ``build/despina_rge_rev2/views``
==========  ======================================  ========================================

The figures of revision 2 come from its own sign-off run (r25), with those
of the kit-update ECO design beside them.

===========================================  ================================  ================================
figure                                       kit-update ECO, revision 1 (r25)  revision 2 (r25)
===========================================  ================================  ================================
masks changed                                --                                M1 to M4, V1 to V3
setup at SS / hold at FF, partition          +11.0 / +10.1 ps                  +11.0 / +10.1 ps
setup at SS / hold at FF, top                +66.5 / +8.6 ps                   +66.5 / +9.7 ps
flat timing, functional mode                 +2.7 / +11.6 ps                   +2.7 / +11.6 ps
clock insertion / skew through the           430.5 / 50.0 ps                   430.5 / 50.0 ps
hierarchy, SS
power at TT, bench workload                  302.7 mW                          306.7 mW
===========================================  ================================  ================================

1.2 GHz speed grade
-------------------

The 1.2 GHz grade is a new layout of revision 2 on the derived kit, in the
outline, pin places, pin order and layers of the 1.1 GHz grade. A die
therefore takes either grade in the same place, with the same abstract, and
the bump plan and power grid plan above apply. Its function, registers and
reset values are revision 2's.

The integrator takes the hand-off views of both levels from
``build/rge_partition_1200/views`` and ``build/despina_rge_1200/views``. Each
folder holds the same files as the views of the 1.1 GHz grade, with
``manifest.txt`` listing the name, size and SHA-256 of each.

====================================  ==================  ==================
item                                  1.1 GHz grade       1.2 GHz grade
====================================  ==================  ==================
``clk_core``                          1.1 GHz             1.2 GHz
``clk_axi``                           550 MHz             600 MHz
``clk_ni``, scan shift                1.0 GHz, 200 MHz    1.0 GHz, 200 MHz
``PRESSURE`` written by software      160 (reset value)   192
``TIMEOUT`` written by software       2,048 (reset)       2,048 (reset)
cell flavours                         LVT, RVT            LVT, RVT, SLVT
setup / hold, partition               +33.0 / +1.5 ps     +31.5 / +10.5 ps
setup / hold, top                     +71.7 / +7.6 ps     +82.3 / +11.9 ps
flat timing, func                     +26.1 / +8.4 ps     +30.8 / +12.2 ps
clock insertion / skew, SS            422.6 / 50.3 ps     426.2 / 58.3 ps
power at TT, bench workload           301.5 mW            325.5 mW
static IR drop by the command         2.96 / 2.32%        3.20 / 2.51%
====================================  ==================  ==================

Both columns are from release 1.7's build (run r25), the 1.1 GHz column for
the signed-off design. Slack is
setup at SS and hold at FF, and power uses each grade's workload and
``PRESSURE``.

Software must write ``PRESSURE`` with 192 after every register reset, since
the register resets to the 1.1 GHz grade's 160. The derivation is given in
*Despina-RGE Specification*, section 1.2 GHz speed grade. The netlists, SPEF
and timing models differ from those of the 1.1 GHz grade, and the IR figures
use macro powers of 2.73, 1.64 and 1.31 mW for fakeram_256x64,
fakeram7_256x32 and fakeregfile_64x64.

The outline, the pin places and order, the layers, the bump plan and the
power grid plan are the same in both grades, as are the abstract LEFs' pins.
The 1.2 GHz grade draws about 24 mW more at TT. Its clock insertion through
the hierarchy, 426.2 ps at SS, is close to the 1.1 GHz grade's 422.6 ps. Its timing models,
netlists and SPEF are its own and must not be mixed with the 1.1 GHz grade's.
Release 1.7 hands off these views from its clean-clone ``make signoff``
(run r25).

Open items
==========

The partition is signed off (SIGNOFF PASS in r25, in all four designs); the
top, and so the block, is not. These items stand
open in the pending list of the sign-off configurations, or are left unchecked
by the sign-off runs:

* The sign-off command reads a static drop of 2.96% on VDD and 2.32% on VSS at
  the top against the top's 2.0% (r25; 2.97% and 2.33% in the ECO design). Its
  analysis loads each partition's whole current at one node in the middle of
  each of its supply straps, which the layout does not do. The whole-die
  analysis (``make ir-die``, ``make ir-die-eco``) stands in and passes at every
  node (r25).
* The specification's 8-cycle bound of the head-of-order latency at the
  partition's ports is missed behind three earlier flits whose four lanes
  share one bank, where the head value takes 14 cycles (``make
  partition-bench``, run ``queued_head``). The pending list records this as a
  miss of the bound. On an idle return path the head value takes 5 cycles,
  also during runs of tag writes to one tag macro.
* DRC runs on a sample of windows, 42 of 210 in the partition and 202 of
  1,008 at the top in each draw. Release 1.7's layouts were checked by the one
  draw of each sign-off run (r25). No ``signoff run --release`` was run for
  release 1.7.
* The partition's hold slack at FF is +1.5 ps in the signed-off design, on
  the input port ``cfg_pressure[1]`` to its register, and the ECO's flat
  setup slack at SS +2.7 ps inside the partitions, equal to the ECO
  partition's worst path in the flow, from the scatter's head pointer to a
  response data register (r25). Both pass with little margin. Inside the partition the clock tree reaches its latest
  register 332.6 ps after the pin at SS (limit 350) with a skew of 47.9 ps
  (limit 50).
* The top bench's ``timeout_tag`` test passes 6 cycles inside its 461-cycle
  bound. On release 1.6's RTL it fails in 14 to 19 of its 41 trials only, the
  ones where the close meets the hold.
* The SRAM and register-file macros have typical-only views, so the slack of
  their paths, the power and the IR-drop figures are estimates.
* In r25's draw, mutants 98 (the binner's ``tag_wr_valid`` without its
  reset) and 107 (the network port's RUN state) at the top and 6 (a clock
  gate) in the partition survive the bench in older logic, and ``make
  mutant-equivalence`` shows that the mutants of that logic change nothing at
  the ports in functional mode (design review, rows C6, C10 and C12). Mutant
  97, in the stale flag of the age bits' first pipeline stage, is equivalent,
  and that flag is redundant (design review, row C47).
* The flow repairs hold in functional mode alone, and shift-mode hold rests
  on the sign-off command's check of the final layouts.
* In revision 2 a slow requester followed by a burst can hold ``req_ready``
  low for up to 833 core cycles at 1.1 GHz and 875 at 1.2 GHz on one bucket
  (design review, row C32; the bench reads 451 and 540 in r22). No drawn mutant fell on a line that
  revision 2 changed, and the ``timeout_load`` bound of 18,911 cycles is far
  above the 542 cycles measured (r19).
