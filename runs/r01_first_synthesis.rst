First synthesis and the bucket count
====================================

Run: ``make synth`` at commit 3dec765 (the RTL of b020387), slow corner, LVT
and RVT cells, 4 threads, in a clean clone. Synthesis took about 10 s for both
levels.

The first synthesis gives the cell counts that size the partition outline and
decide ``NUM_BUCKETS``.

=========================  ===============  ==================  ============
figure                     ``rge_partition``  ``despina_rge``     estimate
=========================  ===============  ==================  ============
cells (macros included)    25,150           14,160              25,000 / 11,000
registers                  8,452            3,904               about 6,000 / --
cell and macro area        8,989 um2        4,317 um2           --
SLVT cells                 0                0                   at most 25%
=========================  ===============  ==================  ============

The partition count lies 0.6% above the estimate at ``NUM_BUCKETS`` = 32, so the
bucket count stays at 32 (16 would move the count further from the estimate).
The registers are 41% over the plan's 6,000: the per-bucket first-entry time
(512) and first-entry sequence (320) that the timeout and window-pressure
rules need, per-half fill counts (320), the shipper's queue links (384), the
value queue (1,108) and the write queues (576). The top's count is 29% over
its estimate, mostly in the event counters (1,326 registers in
``u_axil_regs``) and the list arbiter (1,318).

With these counts the partition outline at 53% utilization needs about
19,300 um2 rather than the planned 16,600 um2. At the planned height of 137 um
it would be 141 um wide and the strip 663 um long, 4.6:1. The height was raised
to 147 um instead, so the partition is about 132 um wide and the die about
620 x 155 um, which keeps the 4:1 strip.

The ten worst partition paths after synthesis came from the timeout age in the
shipper (``now`` with a fanout of 36 into a ripple subtractor), the half state
decoded from the binner's open half, and the list buffer fill. None fails at
placement (see r02).
