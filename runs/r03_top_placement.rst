First top placement
===================

Run: the top's stages through placement (``make top-report``) on the first
placed partition (140.9 x 137 um), 4 threads, 66 s in all. This run fixed the
top's floorplan structure; its figures predate the partition's move to 147 um
height.

.. image:: images/despina_rge_place_first.png
   :width: 640

The four partitions stand in a row at x = 2, 155, 308 and 460 um, u_part1 and
u_part3 mirrored, with channels of 11.976 um, and the top region with the list
table and the eight FIFO register files at the east end. Die 663.4 x 145 um.

==========================================  =========  ============  ===========
run                                         clk_core   scan ports    GR overflow
==========================================  =========  ============  ===========
platform wire RC                            --         -355 ps       --
wires estimated on M6 and M7                -23.4 ps   -221.9 ps     --
buffers removed after global placement      +54.8 ps   -44.2 ps      5,964
bus bits spread over track heights          +52.1 ps   -44.4 ps      584
==========================================  =========  ============  ===========

Most of the top's wires run over the partitions, where only M6 and M7 are
free, so estimates use M6 and M7 RC. The timing-driven placer strung small
buffers along the partition buses (up to 90 ps a path); they are removed after
global placement and the placed netlist is buffered again. The buses left the
partitions on their north edges and crowded M6, so each bus bit now gets one
track height, the same in every channel. The scan ports, which only carry
data in shift mode, now take 100 ps of outside delay in functional mode.

A trial global route of the final placement still overflowed 584 edges and
timing fell to -205 ps on the routes, worst on ``u_part1`` list flits into the
arbiter. Routing of the top has to remove this first.
