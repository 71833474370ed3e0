Partition placement on the designed floorplan
=============================================

Run: ``make pnr-report`` in a clean clone of commit 3dec765 (the CI flow),
8 threads. Floorplan 1 s, power grid 1 s, scan swap and stitch 3 s, placement
with timing repair 9 s.

.. image:: images/rge_partition_place.png
   :width: 320

Tag and bucket macros stand as two columns on the west side (MY, pins facing
east into the logic), the four value banks as two columns on the east side
(R0, pins facing west), each with 2 um halos and a 6 um pin channel. Requester
pins are on the south edge, the buses to the top on the north edge and
``clk`` low on the east edge.

Report lines (``build/rge_partition/report/summary.txt``)::

    core 130.03 x 144.99 um, 18853 um2
    utilization 52.8 % (cells, taps and macros over the core)
    flops 8452: scan 8452, asynchronous 0
    threshold voltage: LVT 10660, RVT 16302, SLVT 0 (0.0 %)
    setup at SS: WNS 78.5 ps, TNS 0.0 ps

The worst path runs from ``u_binner.open_half`` through the shipper's half-state
decode into ``u_shipper.half_state`` (17 levels, 775 ps of 853 ps). Timing is
with ideal clocks, 5% derates and 27 ps of setup uncertainty.

================================  =============  =============
figure                            first trial    this run
================================  =============  =============
outline                           140.9 x 137    132 x 147
utilization                       52.8%          52.8%
WNS / TNS at SS                   +57 / 0 ps     +78.5 / 0 ps
scan chains                       4, 2,095-2,096  4, 2,113
================================  =============  =============

The first trial used the RTL of 05:32, before the return path was complete.
The check ``make pnr-check`` passes all groups and ``make pnr-check-faults``
fails, as it must, on the faulty copy. ``signoff run --early`` on the placed
DEF passes lock, placement (taps), sdc, constrained and exceptions. Not run:
clock tree, routing, hold.
