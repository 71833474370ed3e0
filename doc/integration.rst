===============================
Despina-RGE Integration Notes
===============================

Despina-RGE is delivered as one hardened block, ``despina_rge``, which contains
four copies of the hardened partition ``rge_partition``. The die carries eight
engines, one beside each compute cluster, each in a strip of 580 x 145 um
between its cluster and the memory-controller row. The cluster abuts the south
edge and the memory-controller row the north edge.

The ports and registers are given in *Despina-RGE Interface*, and the function,
budgets and floorplan in *Despina-RGE Specification*.


Placement and pins
==================

==========================  ========  ======================================================
ports                       edge      position
==========================  ========  ======================================================
``req0_*``, ``rsp0_*``      south     beside ``u_part0``, x from 2 to 123 um
``req1_*``, ``rsp1_*``      south     beside ``u_part1``, x from 135 to 256 um
``req2_*``, ``rsp2_*``      south     beside ``u_part2``, x from 268 to 389 um
``req3_*``, ``rsp3_*``      south     beside ``u_part3``, x from 401 to 522 um
``clk_core``                south     middle of the strip, x from 256 to 268 um
``ni_*``, ``axi_*``         east      whole edge
clocks, resets, test        east      ``clk_ni``, ``clk_axi``, the resets and the scan ports
==========================  ========  ======================================================

Requester ports are timed with 0.36 ns outside the block, because the cluster
abuts. Network ports have 0.45 ns outside the block and AXI4-Lite ports 1.0 ns.
The block routes on M1 to M7. M8 and M9 carry its power mesh only.


Clocks
======

============  ==========  ==============================================================
clock         frequency   requirement at the block's pins
============  ==========  ==============================================================
``clk_core``  1.1 GHz     core clock of the cluster
``clk_ni``    1.0 GHz     network interface clock, with no phase relation to
                          ``clk_core``
``clk_axi``   550 MHz     ``clk_core`` divided by 2, with its rising edges aligned to
                          rising edges of ``clk_core`` at the pins
============  ==========  ==============================================================

The block times ``clk_axi`` as a clock generated from ``clk_core``, so the
divider and the two clock routes to the block must be balanced as for one
clock. In shift mode all three clocks run at 200 MHz. ``clk_core`` and
``clk_ni`` must run while any reset is asserted and released, because the
flush handshake between the two domains runs on both clocks.


Resets
======

Each reset is active low, asserted asynchronously and released synchronously
inside the block. The three resets are independent, and each can be asserted
alone at any time, in traffic. A reset pulse of any length is enough while its
clock runs, because the synchronizer holds its output low for at least two
cycles. At power-up all three are asserted with the clocks running and can be
released in any order.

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
in reset with the block. The block needs no order among the releases.

``test_mode`` bypasses the reset synchronizers for scan test and is tied low in
functional operation.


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


Power
=====

The block has one supply, VDD, and its ground, VSS, for the logic and the
macros. Its power mesh is on M8 and M9 and must be fed by the die's bump pads,
each rail's on a 50 um grid. The static IR-drop limit is 2.5% per rail for the
block, of which 0.5% is inside a partition and 2.0% at the top level. The
die's drop above the bumps is not part of these figures.


Hand-off views
==============

================  ====================================================================
view              contents
================  ====================================================================
GDS               merged layout of the block with the four partitions
LEF               abstract of the block, with pins and the M1 to M7 obstructions and
                  M8 and M9 supply pins
Liberty           timing views of the block at SS (0.63 V, 100 C), TT and FF
netlist           Verilog netlist of the top with the partition as a module, and of
                  the partition
SPEF              parasitics of the top and of the partition, per corner
SDC               constraints of the top in functional mode and in shift mode
================  ====================================================================

All views are built by the Makefile from the repository. The timing views are
written from constraints without the driving cells of the slow library, so the
cluster's own drivers apply.


The partition at the top
========================

``rge_partition`` is hardened once and placed four times, with ``u_part0`` and
``u_part2`` in R0 and ``u_part1`` and ``u_part3`` in MY, from west to east. The
top takes its LEF, its Liberty for each corner and its netlist, and its SPEF
for flat timing at sign-off. The partition takes no parameter override at the
top. Its pins and macros are not moved by the kit-update ECO, so the top's
routing to the partitions stays valid across it.