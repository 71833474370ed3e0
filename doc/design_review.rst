=========================
Despina-RGE Design Review
=========================

Each finding below is a case worked through the plan that fails, with its
severity, the change made to the plan or the reason for none, and the test or
run that covers it. R1 to R11 concern the first plan, S1 to S4 the revised
plan, C1 to C30 the first full pass, C31 to C46 revision 2 and the 1.2 GHz
grade, and C47 to C52 the repairs after release 1.4. The status column shows
whether the covering test has been run and names the run. "Bench" means the eleven runs of the top-level testbench on the
RTL, run by ``make ci`` at the commit that carries this table.

The bench runs are named after their plusargs (``workload``, ``interleave4``,
``interleave32``, ``ordering``, ``timeout,timeout_wrap``, ``pressure,barrier_tag``,
``latency,tag_run,timeout_tag``, ``registers,error_head``, ``reset_core,reset_head_flit``,
``reset_ni``, ``reset_axi``). A run with several names runs those tests one
after the other. The protocol
models are model/murphi/protocol.m and model/murphi/return_pipe.m.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Three indices to one bucket and a barrier. Tags were written per pair,
       so the third tag was never written, and its offset stayed in the pair
       register, where the next index to the bucket overwrote it. The value
       landed in a stale slot and the drain and the barrier hung.
     - serious
     - An odd half writes its last offset and tag as a padded pair in the
       close cycle, with ingress held for that cycle. The shipper and the
       replay read only the macros.
     - ``ordering``
     - passes (bench, ``ordering``)
   * - R2
     - Tag writes took about 40% of cycles and won the tag port, so the head
       flit's tag read slipped past the 8-cycle bound. A cyclic-stride request
       pattern sends 32 writes in a row to one tag macro.
     - serious
     - Tag reads go first. Each tag macro has a four-entry write buffer, and a
       full buffer takes the port for one cycle, which the latency budget
       bounds.
     - ``latency``, RTL assertion of the bound, return_pipe.m
     - passes (bench, ``latency``; RTL assertion held in every run)
   * - R3
     - A half's eight words sit in one single-port macro, two per list flit,
       and whole lists are granted, so list flits left at half rate and the
       engine was capped near 2.0 indices a cycle.
     - serious
     - The shipper collects the whole list in a 512-bit buffer before it asks
       for a grant, and the arbiter changes grant without an idle cycle.
     - ``workload``, RTL assertion of consecutive flits
     - passes (bench, ``workload`` 3.60 indices a cycle; RTL assertion held)
   * - R4
     - A one-index list of partition 0 got ID 0, returned and was freed.
       Partition 1's next list got ID 0 again, its flit hit the cached entry
       and went to partition 0, and partition 1 hung.
     - serious
     - The list ID now names partition, bucket and half, so steering needs no
       cache (S4). The partition comes from the ID itself.
     - ``ordering``, protocol.m
     - passes (bench, ``ordering``; protocol.m passes)
   * - R5
     - The west macro column was 168 um tall in a 132 um partition, and the
       15,312 um2 outline left 0.064 um2 for each logic cell.
     - serious
     - Bucket, tag and bank macros stand as two columns of two each, and
       macros keep R0 or MY. The outline was recomputed from the first
       synthesis (25,150 cells, 8,452 registers): 132 x 147 um at 53%, and
       the die about 620 x 155 um, still 4:1.
     - floorplan run with the floorplan check in CI
     - passes (runs r01 and r02; the check fails on its faulty copy)
   * - R6
     - A network reset reset only the network sides of the FIFOs. The core
       sides kept stale entries, the network resent flits already sent, and
       stale values set the half masks, so the replayed flits were dropped as
       duplicates.
     - serious
     - The core side flushes both FIFOs and abandons the list in progress,
       the network side stays in reset until the flush is done, and then the
       IDs are freed and the outstanding halves replayed.
     - ``reset_ni``, protocol.m
     - passes (bench, ``reset_ni``; protocol.m passes)
   * - R7
     - Two core resets within one network round trip brought a one-bit
       generation back to its old value, and owed flits of the first era were
       taken into new halves.
     - serious
     - The generation bit is removed. The network port counts the value flits
       owed and, after a core reset, drops value flits and sends no list until
       the count is zero.
     - ``reset_core``, protocol.m
     - passes (bench, ``reset_core``; protocol.m passes)
   * - R8
     - A core reset cut a list in the middle on the network port, and the
       network was left with a list that never ended.
     - serious
     - The network port finishes a started list with padding flits before the
       flush.
     - ``reset_core``, with the network model checking list framing
     - passes (bench, ``reset_core``)
   * - R9
     - Crossings bounded by one destination period allowed 1.0 ns against a
       0.909 ns source period, so a later Gray pointer change could overtake
       an earlier one.
     - minor
     - Both directions are bounded by 0.909 ns without clock latency, with
       hold as a false path, and the bound is a locked limit of the top.
     - sign-off timing and crossing checks of the top
     - early constraint check passes (CI); whole sign-off run not yet made
   * - R10
     - A window-pressure threshold of 64 slots is shorter than one round trip
       of 145 to 170 cycles, so each firing stalled the requester and shipped
       a run of partial lists.
     - minor
     - The threshold is one round trip of indices, 160 slots, and it ships the
       half that holds the head of the order.
     - ``pressure``, ``workload`` with the count of pressure closes
     - passes (bench, ``pressure``, 4 pressure closes)
   * - R11
     - With the flits of several lists interleaved, every steering lookup
       missed and the single-port list table needed one access a cycle.
     - minor
     - First a four-entry cache, then replaced by the fix of S4.
     - ``interleave4``
     - passes (bench, ``interleave4``, 3.56 indices a cycle)
   * - S1
     - The source engine number had no source that survives a register reset.
       Taken from a register, ``rst_axi_n`` alone would set it to 0 in
       traffic, and engine 5's values would go to engine 0.
     - serious
     - A static input ``ni_engine_id[2:0]``, tied at integration and affected
       by no reset.
     - ``reset_axi`` with a non-zero engine number, checking the header
     - passes (bench, ``reset_axi`` with engine 5)
   * - S2
     - A 16-entry half had received flits 1 to 3 when ``rst_ni_n`` was
       asserted and was replayed. Flit 0 came first, the mask was full, the
       half was released and its ID reused, and the replayed flits 1 to 3 of
       the old list were taken as values of the new list.
     - serious
     - A second mask per half records the flits since the latest shipment,
       cleared at every shipment, and the half is released only when it is
       full. The first mask still drops duplicates.
     - ``reset_ni`` with out-of-order return after the replay, protocol.m,
       return_pipe.m
     - passes (bench, ``reset_ni``; both Murphi models pass, and fail when
       the release uses the old mask)
   * - S3
     - A network reset set the network-side write pointer to 0 while the core,
       not yet stopped, compared it with 37, saw the FIFO non-empty and read a
       stale entry.
     - serious
     - The network side holds its pointers until the core acknowledges that it
       has stopped reading and writing, and then both sides reset them. A
       core reset uses the same handshake with the sides exchanged.
     - ``reset_ni``, ``reset_core``
     - bench runs pass in zero delay and with the synchronizer model that
       settles late (C6); the network side clearing its pointers at once
       still survives, since the core's link falls two cycles before a stale
       entry could be sent, against one cycle of skew
   * - S4
     - With more than four lists interleaved every lookup missed the cache,
       reads first starved the allocation writes, and a returning flit could
       read the previous entry of a reused ID.
     - serious
     - The list ID is {partition, bucket, half}, so no cache is needed. The
       table holds the entry count. A record of the entries that hold 16 lets
       a full list skip its write; every other list writes. Writes go first,
       and a list's first flit enters the FIFO after its write.
     - ``interleave32``
     - passes (bench, ``interleave32``, 3.35 indices a cycle)

Review of the first full pass
-----------------------------

C1 to C8 come from a review of the sign-off records, constraints, flow
scripts and layout pictures of the first full pass (partition r04, top r05,
flat timing r06), C9 from the rebuilt runs, C10 to C13 from the survivors
of the sign-off mutants check of release 1.0, and C14 to C16 from
the locked limits, the derived kit and the specification as corrected for
release 1.0.1, C17 to C21 from the spare cells, C22 and C23 from
the spares' sign-off runs r16 and r17, and C24 to C30 from the hold census
and the trials of run r18. Each row names the
test or run added for it. The runs r10
to r13 are the whole sign-off runs of both levels and of their ECO, made by
``make signoff`` at the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The locked limits gained the outline fixed at RTL freeze (die area at
       most 19,500 um2 for the partition and 97,000 um2 for the top) and the
       partition-port latency goal, so the lock check failed at both levels.
     - serious
     - The limits files were copied unchanged.
     - sign-off lock and goals checks
     - lock passes; die area 19,416 and 96,816 um2 (r10, r11)
   * - C2
     - The command reads 2.94% VDD and 2.31% VSS of static drop at the top
       (limit 2.0%), at one node in the middle of each partition. It loads a
       partition's 79.7 mA at one node per pin shape, in the middle of each
       of its 44 M5 straps a rail, so 86% of u_part0's current rises through
       the stacks between y = 70 and 90 um. The abstract's supply pins equal
       the layout's (44 + 44 shapes, same extents), and an abstract written
       again gives the same figure.
     - serious
     - No metal was added to move the point load. The stand-in that analysed
       one partition alone was replaced by a whole-die analysis with every
       partition's cells and grid in place, which passes, so the grid was
       left as it is and the pending rows stay with their cause.
     - ``make ir-die``, ``make ir-die-faults``, run r09
     - own check passes: 1.67% / 1.53% at the top's cells, 0.96% / 0.98% at
       the worst partition cell; fails at 7.80% / 6.23% on its faulty grid;
       command's figure pending as a tool limit
   * - C3
     - The 8-cycle bound from the partition's ``val_*`` pins to ``rsp_data``
       was shown only by an RTL assertion whose antecedent count was not
       reported. Measured at the ports, a head value that meets an idle
       return path takes 5 cycles, one behind up to three earlier flits 10.
     - moderate
     - Monitors at the partition ports print
       ``partition_head_latency_cycles`` and fail a run with no sample, and a
       bench of the partition alone measures it at its own ports. The
       specification now states that the bound holds on an idle return path,
       as the assertion does; the queued figure is recorded without a bound.
       The command takes no figure from either bench, so the goal was
       pending at each level until it left the locked limits (C14).
     - ``make bench-latency``, ``make partition-bench`` and its faults
     - 5 cycles (top monitors: 277 and 71 samples, antecedent held 277 and
       72 times, all met; partition bench: 116 and 24 samples); one more
       return stage gives 6 and four give 9, which fails the bound
   * - C4
     - The partition grew from 24,942 synthesized to 36,327 placed cells and
       the top's own logic from 15,059 to 26,592. 4,894 of the partition's
       hold buffers fed only scan inputs, because chains ordered by place
       passed between clock gates whose leaves differ by up to 30 ps, and the
       router added 2,867 buffers at the top against coupling noise, which no
       limit asks for.
     - moderate
     - The chains are stitched clock gate by clock gate, and the router's
       noise buffering is off at the top. The other classes (SRAM input hold,
       functional hold, port buffers, the scan-enable tree, ties) are called
       for and stay. The specification's planned counts follow the run.
     - ``make cell-classes``, run r08
     - partition 31,945 and top 23,615 placed cells (r10, r11), from
       36,327 and 26,592
   * - C5
     - One partition output drove 30.8 fF against the 30 fF that the
       partition is closed with, and an own check on the routed top found 15
       scan outputs at 6 to 18 fF against 5 fF. A repeater at the nearest
       channel mouth cannot help the farthest pins: u_part0's lst_data[17]
       lies 95 um from the channel and sees 29 to 31 fF of wire.
     - moderate
     - The partition's top-facing outputs, the scan outputs among them, are
       closed with 35 fF, and the top's last stage adds a repeater next to
       the pin end of the channel for any output over 34 fF on extracted
       wires.
     - ``make partition-loads``, ``make partition-loads-faults``
     - passes on the signed-off top and the ECO top; fails on a tighter
       budget, an unmatched port and a SPEF with nets removed
   * - C6
     - The zero-delay bench cannot create the pointer skew of the network
       reset race, and the synchronizer and handshake mutants survived.
     - moderate
     - A model of the two-stage synchronizer holds a changed bit for one more
       destination edge at random when the change comes within the
       crossings' maximum delay. Mutant 104 (``state == RUN`` stuck at 1 in
       ``rge_ni_port``) writes only in the cycle after leaving RUN, with the
       core's link already down, and mutant 108 (the flush request
       synchronizer's second stage without reset) differs only with
       ``test_mode`` high, so both are equivalent at the ports in functional
       mode.

       ``make mutant-equivalence`` runs the bench with a check of each of the
       two bound into the design: an inbound write that only mutant 104 makes
       must meet the core's link down and be erased by both pointer clears
       before the link returns, and the request as mutant 108 would hold it
       must equal the synchronizer's output at every edge where the network
       port is out of reset. ``reset_ni`` now also asserts a second network
       reset halfway through the handshake, while the request is high.
     - ``make sync-jitter sync-jitter-verilator sync-jitter-faults
       sync-jitter-mutants``, ``make mutant-equivalence
       mutant-equivalence-faults``
     - 120 jitter runs pass; the copy without the pointer hold fails in 3 of
       40 seeds; mutants 104, 108 and the network side clearing at once
       survive the bench. Over 31 runs in zero delay and with late settling,
       104's extra write occurs 8 times and 108 differs at 36 edges, never
       where the design takes it; each check fails on its faulty copy
   * - C7
     - The return-pipeline model gave bank writes priority at the bank port,
       and the RTL gives drain reads priority.
     - minor
     - The model now takes the RTL's order.
     - ``make model``
     - passes (return_pipe.m, 622,712 states); no counterexample
   * - C8
     - The run records gave only the worst slack of each check, so they did
       not show where the margin goes.
     - minor
     - Each sign-off record lists the worst paths of each group with logic
       depth and the wire's share of the delay, and what would be tried next.
     - ``make worst-paths``
     - in r10 to r13
   * - C9
     - Found by the rebuilt runs, not by the review: the functional
       constraints hold ``scan_en`` at 0, so the flow's analysis gave the
       scan-enable tree no slew and its repair passed over it, while
       sign-off judged 326 ps in the partition and 400 ps at the top's
       counters against 320 ps, and the derived kit added more.
     - serious
     - The route stage of both levels and the ECO's repair lift the case and
       the tree's dont_touch, repair with 10% slew margin and size up any
       tree buffer still over 90% of the limit.
     - sign-off electrical check
     - passes at all four configurations (r10 to r13)
   * - C10
     - Partition mutant 6, the clock of skid entry 1's clock gate in ingress
       inverted, survived. The entry then loads at the falling edge of the
       cycle of its push, half a cycle early.
     - minor
     - None in the RTL. An entry is written only when it is not the head of
       the skid buffer. With one entry held the write pointer names the other,
       and with none the head comes from the input register, so the early
       load never reaches a register or a port. A check bound into ingress
       holds a copy of entry 1 loaded at the falling edge and compares it with
       the entry at every edge where the head reads it.
     - ``make mutant-equivalence mutant-equivalence-faults``
     - passes: 4,261 writes of entry 1 in 31 runs, none read in its own
       cycle; fails on a copy that refills the popped entry
   * - C11
     - Partition mutant 99, the load enable of the response register with
       ``skid_count != 0 || enqueue_valid`` stuck at 1, survived. The register
       then loads whenever the output is free, so ``rsp_data`` and
       ``rsp_error`` change while ``rsp_valid`` is low (an error flag falls
       after its response), and no run compared the port between responses.
     - minor
     - The interface now states that both hold the last response while
       ``rsp_valid`` is low, until a core reset, and the requester model
       checks it in every run.
     - bench, every run
     - passes (bench); mutant 99 is caught (``latency``), and every run fails
       on it
   * - C12
     - Top mutant 96, ``tag_wr_valid`` of the binner without its reset,
       survived. A tag write in the cycle before the reset reaches the binner
       is then issued once more, in its first reset cycle.
     - minor
     - None in the RTL. In functional mode the partition's reset lasts at
       least two core edges (the synchronizer and the port register), so the
       return path's write buffers are still in reset at the edge where the
       extra write would be taken. Only ``test_mode`` lets a reset of one
       cycle through. A check bound into the partition compares
       ``tag_wr_valid`` with the value it would have without its reset at
       every edge where the return path is out of reset.
     - ``make mutant-equivalence mutant-equivalence-faults``
     - passes: the two differ at 29 edges in 31 runs, all with the return
       path in reset; fails with one-cycle core resets under ``test_mode``
   * - C13
     - Top mutant 97, ``~event_clear_seen`` stuck at 1, survived. The clear
       then acts in both core cycles of its ``clk_axi`` pulse, and an event in
       the second is lost. The interface said only that the clear acts once.
     - minor
     - The interface now gives the edge at which the clear acts. The
       ``registers`` run clears the counters and reads ``Pk_INDICES`` while
       port k takes one index a cycle, and compares the count with the
       distance between the write and read handshakes.
     - ``registers``
     - passes (bench, counts 8, 8, 12 and 14 at the lower bound); mutant 97
       reads one less in each and is caught (``registers``)
   * - C14
     - The locked goal on the partition-port latency could not be judged at
       any level. A level's bench figures come from the bench that its design
       names, the partition is tested where it stands in the top's bench, and
       that bench may not reach inside the design, so no level could produce
       the figure and the goal was pending at all four configurations.
     - moderate
     - The goal was removed from both locked limits files, which were copied
       unchanged. The 8-cycle bound stays in the specification and is
       measured by the project's own benches. The head value behind queued
       flits (10 cycles) stays listed in ``signoff/pending`` under a project
       key, as a miss of the bound.
     - sign-off lock check, ``make partition-bench``, ``make bench-latency``
     - lock passes; 5 cycles on an idle return path; see run r15 for the
       verdicts
   * - C15
     - The derived kit took the weakest SLVT buffer and inverter by the name
       prefixes BUF and INV and the drive in the name. That banned
       BUFx2_ASAP7_75t_SL (92.16 fF) and missed the delay buffers
       HB1xp67 to HB4xp67 and the inverter INVxp67 of the SLVT library, whose
       Liberty function is ``A`` or ``!A`` and whose max_capacitance is
       23.04 fF, the least of both kinds.
     - moderate
     - Buffers and inverters are found by their Liberty function (one input,
       one output of function ``A`` or ``!A``) and the weakest by the output's
       max_capacitance. The list holds 90 cells. The ECO on it gives the same
       GDS at both levels, since no level uses an SLVT or ``xp`` cell.
     - ``make kit-eco``, ``make check-banned check-banned-faults``
     - 90 cells banned; a planted HB1xp67_ASAP7_75t_SL fails the check; 0
       banned instances at both ECO levels (r07, r15)
   * - C16
     - The specification's Floorplan section still gave the first estimate
       (a 580 x 145 um die and 121 x 137 um partitions), while the floorplan
       stage had derived the outline from the synthesized scan cell area since
       the first synthesis (624.618 x 155 um, 132.084 x 147 um).
     - minor
     - The Floorplan, Routing layers and Power grid sections derive the
       outline as the floorplan stage does and give the region table, macro
       columns, pins per edge, the M6 budget and the grid from the layouts of
       release 1.0.
     - one-off reads of the floorplan logs and final DEFs of both levels, not
       kept as a check
     - figures agree with the release-1.0 layouts, whose GDS equal those of
       release 1.0.1 (r15)
   * - C17
     - Spare flip-flops stand off the scan chains, so the scan tracers and the
       floorplan checks, which took every scan flip-flop off a chain as a
       fault, failed on them (64 in a partition, 112 at the top), and a
       name pattern that excused them would also excuse a real flip-flop left
       off a chain.
     - moderate
     - The tracers and the floorplan checks read the spare list and skip
       exactly the listed spares, whose scan input and enable must be tied.
       An unlisted flip-flop off the chains still fails.
     - ``make check-scan-top check-scan-top-faults``, ``make pnr-check-faults
       top-check-faults`` (case ``scan_flop_off_chain``)
     - passes with the list (20 chains, 37,640 flip-flops); fails on an
       ordinary flip-flop taken off its chain with its pins tied (r16, r17)
   * - C18
     - Spares in the netlist that CI proves equal to the RTL would be
       registers and gates that no output reads.
     - minor
     - The spares are created at the clock-tree stage, after the placed
       netlist that CI compares is written, so that netlist has none. The
       sign-off command's rtl and equiv checks compare the final netlist,
       spares included, with no exception that names them.
     - ``make equivalence`` (CI), sign-off rtl and equiv checks
     - the placed netlist has no spares; rtl and equiv pass on the final
       partition with 352 spares (r16, r17)
   * - C19
     - The planted cells of the cell-class fault case were named like spares
       (``spare_*``), so a count that classed spares by name would have
       passed them.
     - minor
     - The cell counts class a cell as a spare only if the spare list names
       it, and the planted cells are renamed ``spare_g99_buf_N``, which no
       list holds.
     - ``make cell-classes cell-classes-faults``
     - spares a class of their own at cts, route and final; the fault case
       fails with 100 unclassified cells named like spares (r16, r17)
   * - C20
     - A spare flip-flop with a tied clock is an unclocked register, which
       the flow's reports and the command's constrained check fail, and one
       added to the tree later changes the tree that was signed off.
     - moderate
     - Each spare flip-flop is joined to an ungated leaf of its clock before
       the tree is built, so the tree builder balances it with the other
       registers and a later change adds no sink.
     - sign-off constrained and clocks checks, ``make check-spares``
     - constrained and clocks pass at both levels with spares (r16, r17); the
       spare check traces every spare flip-flop's clock to its port through
       buffers alone
   * - C21
     - A top spare flip-flop on the wrong clock would leave a fix in the
       network port or the registers without a flip-flop of its domain.
     - moderate
     - Each group's flip-flops take the clock of the registers nearest to
       it, each clock has flip-flops in at least two groups, and the spare
       check compares each flip-flop's clock with its listed clock and counts
       at least 8 on each of ``clk_core``, ``clk_ni`` and ``clk_axi`` in the
       top region.
     - ``make check-spares check-spares-faults`` (case ``spares_wrong_clock``)
     - passes (``clk_core`` 52, ``clk_ni`` 12, ``clk_axi`` 8 in the top
       region); fails on a ``clk_ni`` spare moved onto a ``clk_core`` leaf
       (r16, r17)
   * - C22
     - The ECO's fault case banned the design's flip-flop master, which the
       spare flip-flops share, so the ECO's spare guard refused the ban list
       before the swap reached the missing rule that the case tests, and
       ``make eco-faults`` failed (r16).
     - minor
     - The case bans a drive-2 scan flip-flop of the functional logic that
       no spare uses; the spare guard stays as it was.
     - ``make eco-faults`` in ``make signoff``
     - passes, the swap stopping on ``no replacement rule for
       SDFHx2_ASAP7_75t_L`` (r17)
   * - C23
     - A repair round of the top's ECO stage, started by a setup miss of
       0.8 ps after detailed routing, repaired hold to the flow's 12 ps
       margin too and added 705 buffers for 1 ps of hold that no check
       needed (r16).
     - minor
     - A round repairs hold only where it fails; hold is lifted to the
       margin at global route as before.
     - top ECO stage log, sign-off slack check
     - the round adds no buffer; the top has 705 placed cells fewer than
       in r16 and reads hold +10.5 ps at FF in sign-off (r17)
   * - C24
     - The scan chains were ordered by clock gate, but not by leaf: every
       shift path under the hold margin at the partition's clock-tree repair
       ran between flops on two leaves, whose clocks differ by the unshared
       part of the tree and its derates (mean 13.0 ps of skew at FF after the
       pessimism credit), and the top's own chains were stitched by place
       alone. 724 partition and 585 top hold buffers served shift paths (r17).
     - moderate
     - With the tree built, each chain is walked again clock gate by gate and
       leaf by leaf, nearest first, keeping its flops, ports and end cell and
       ending on no synchronizer's first stage; the spares stay off the
       chains.
     - sign-off hold in shift mode at FF, ``make check-scan-top`` (scan shift
       through all 20 chains), the scan tracers, ``make check-spares``
     - scan-input hold buffers 724 to 194 in the partition and 585 to 73
       at the top; leaf changes 1,858 to 595 and 1,224 to 149; scan shift
       through all 20 chains (37,640 flip-flops) passes and its faulty cases
       fail; the spares stay off the chains; shift-mode hold at FF
       +8.1 ps in the partition and +8.7 ps at
       the top in sign-off (r18)
   * - C25
     - The router's hold repair pads endpoints that meet the hold margin
       narrowly: at the top's route stage it put 1,612 buffers in front of
       630 endpoints where 49 were under the margin (849 of them behind the
       ``rsp*_data`` outputs), and the three buffers in front of
       ``req3_ready`` took the flat setup at SS to +9.6 ps (r17).
     - moderate
     - The repair keeps to the endpoints under the margin
       (``tools/repair_hook.tcl``).
     - ``make hold-census``, sign-off hold at FF, ``make flat-timing``
     - the route stages add 54 cells in the partition for 183 endpoints
       under the margin and 11 at the top for 10; flat setup at SS
       +38.4 ps in flat timing (r18; +9.6 ps in r17)
   * - C26
     - With buffers free, the hold repair used BUFx2 and BUFx4, about half the
       delay of a delay cell of the same area at FF, two or three in a row in
       front of each partition input (24 delay cells of 3,508 hold buffers in
       the partition, r17).
     - moderate
     - Hold repair uses the LVT delay cells first with buffers barred, and a
       second pass may use buffers where endpoints stay under the margin. RVT
       delay cells were tried and left out: they cost the partition's input
       paths 13 ps of setup at SS (trials E and F of r18).
     - ``make hold-census``, sign-off electrical and slack checks
     - the repairs used delay cells alone (1,084 and 54 in the partition,
       807 and 11 at the top); the command's electrical check passes in all four
       configurations
       (r18)
   * - C27
     - Each SRAM was clocked at the registers' mean arrival, so its 50 ps
       hold window at every input took about 1 ps of data delay per ps of
       skew from a register that launches early; 866 hold buffers served
       SRAM inputs in the partition (r17).
     - moderate
     - Each SRAM clock aims 5% of the registers' mean arrival early
       (``macro_clock_advance``); 8% took the skew inside a partition over
       its 50 ps limit in the kit-update ECO design (52.3 ps, trial F of
       r18). This costs the SRAM inputs' setup at SS
       and part of the partition's 50 ps skew budget, and gives the read
       paths as much setup.
     - SRAM input setup at SS and hold at FF (sign-off slack), ``make
       clock-tree`` (skew inside a partition)
     - at 5%: SRAM-input hold buffers 866 to 431 in the partition, the
       SRAM inputs' worst setup at SS +69.9 ps (+51.6 in r17, flow on the
       final wires), hold at FF +8.1 ps at the partition in sign-off; skew inside a partition 33.9 ps at
       SS, 38.4 ps in the ECO design (r18)
   * - C28
     - A partition change that moves its clock insertion moves the top's hold
       at the ports that the partition drives and at its inputs: the spares
       of release 1.1 took 26 ps off the insertion and the top's route-stage
       repair added some 700 cells (r16, r17).
     - moderate
     - The top is rebuilt on views of the changed partition, its hold census
       read, and the block's hold buffers counted (4 x partition + top).
     - ``make hold-census`` at both levels, ``make cell-classes``, ``make
       clock-tree``
     - the partition pin's mean insertion moved 7.1 ps at SS; on the new
       views the top's census reads 848 endpoints under the margin at FF
       before its clock-tree repair (1,332 in r17) and 10 at the route
       stage; block hold buffers 17,676 to 5,824; the four partition pins
       within 9.8 ps at SS (r18)
   * - C29
     - Fewer hold buffers in the signed-off design leave less in hand for the
       kit-update ECO, whose 12% rise of capacitance moves hold at every
       corner.
     - minor
     - None in the plan: the ECO repairs hold to the flow's margin on its own
       extracted wires, as before.
     - kit-update ECO's reports, sign-off of both ECO configurations
     - the ECO's own repair padded endpoints too (830 buffers for 23
       under the margin on trial F's layouts); repairing as the flow does it
       adds 17 and 29 (r18); ECO hold at FF +11.8 ps in the partition and +11.5 ps at
       the top in sign-off (r18)
   * - C30
     - The top's ECO stage stopped the flow where no branch of ``clk_core``
       fed the top's registers alone and a trim of the top's registers was
       asked for (trials D and H of r18, 36.0 and 16.5 ps).
     - minor
     - The trim is left out with a message; ``make clock-tree`` holds the
       top registers within 30 ps of the partitions' mean.
     - top ECO stage log, ``make clock-tree``
     - trial H reached GDS with the trim left out (16.5 ps); r18's
       layout asks for no trim

The review found the following sound: the macro word counts, the mapping of
flits to tag words, the header and FIFO widths, 256 list IDs against
4 x 64 halves, the strip timing to the far partition (about 0.39 ns with a
repeater in each channel), the SRAM stages within the period with the 10%
derate, the clock insertion sum (550 ps against 595 ps), the IR split, the pin
counts on the east and north edges, the scan chain length, and the macro port
loads of about 0.4 accesses a cycle.

Review of revision 2
--------------------

C31 to C38 come from a review of revision 2 against the specification of
revision 1, the patches of its RTL, its sign-off configurations and the
kit-update ECO netlists of release 1.2 (r18), on which revision 2 is made.
The revision-2 bench adds the runs ``urgent_order``, ``timeout_load`` and
``error_summary`` to the eleven above, and run r19 is the record of
revision 2. ``equiv`` and ``frozen`` are the checks of the sign-off command
on signoff/rge_partition_rev2.toml and signoff/despina_rge_rev2.toml.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C31
     - ``TIMEOUT`` is written as 16 and a requester sends one index a cycle
       spread over the 32 buckets. Most halves close by timeout with one or
       two entries and enter the urgent queue, which the shipper serves
       first. A half that fills meanwhile waits in the normal queue while
       new timeout halves keep arriving, so in revision 2 the normal queue
       no longer bounds its wait.
     - moderate
     - None in the function: the window bounds the wait. The full half's 16
       slots keep the head from passing it, so at most 1,008 further requests
       are accepted before the requester stalls, and at most 1,071 lists of
       1,260 flits ship ahead of it, about 15,500 core cycles with the link
       shared. The specification derives the bound (section Wait of a full
       list).
     - ``timeout_load``, ``urgent_order``
     - r19: pass, longest wait 542 of 18,911 cycles
   * - C32
     - Port 0 takes the head index to bucket 0, one index to each of buckets
       1 to 31 in the next 31 cycles and 14 more to each bucket, and pauses
       with 480 requests waiting. About 2,048 cycles after the head the scan
       closes all 32 halves by timeout in one pass, and port 0 then sends
       one index a cycle while the other partitions make the same pass. Each
       grant of these short lists writes the list table ahead of the
       steering, so 16 value flits take up to 21.3 cycles where the link
       needs 17.6, and the port's last list of the pass is released up to
       851 cycles after the pass (893 at 1.2 GHz). When 16 burst indices
       fill the other half of that list's bucket first, the next index to
       the bucket holds ``req_ready`` low until the release, for up to 833
       cycles (875). When the head's half ships late in the pass, the window
       fills first and holds ``req_ready`` low for up to 335 cycles (378).
     - minor
     - None. The case needs a requester below 0.42 indices a cycle for 2,048
       cycles and then a burst, costs a stall with responses in order, and
       cannot arise at the target rate with the reset ``TIMEOUT``. A larger
       ``PRESSURE`` would close partial halves in ordinary traffic and would
       not shorten the stall on a bucket. The specification derives both
       bounds and states the risk (section Window and pressure threshold).
     - ``timeout_load``, ``urgent_order``, ``head_stall`` against 833
       cycles at 1.1 GHz and 875 at 1.2 GHz
     - r21: ``pressure,head_stall`` passes in the sign-off runs of the
       revision-2 and 1.2 GHz configurations (``+pressure=192`` at
       1.2 GHz). The first derivation gave 200 and 290 cycles and covered
       only the head's own list. The longest stall is
       451 cycles at 1.1 GHz and 540 at 1.2 GHz (margins 382 and 335), each
       on one bucket with 730 and 679 requests in the window. With 30
       timeout lists ahead of the head's, the longest is 116 and 319, also
       on one bucket. A one-round run of the testbench changed to start
       each port's burst at its first timeout close and to send its first
       20 indices to bucket 0, the last to ship in that round, stalls for
       up to 769 cycles at 1.1 GHz and 773 at 1.2 GHz, far above what the
       bench's uniform burst shows.
   * - C33
     - Timeout lists ahead of full lists could lower the sustained rate or
       delay the head. At the target rate and ``TIMEOUT`` 2,048 a half's
       first entry would have to wait 2,048 cycles for fewer than 15 further
       entries where 51 are expected (probability below 10^-9), and pressure
       closes the head's half after about 1,080 cycles. No timeout half forms,
       and the latency bound starts at the partition's ``val_*`` pins, after
       shipping.
     - no fault
     - None needed. Throughput (3.60 indices a cycle, bench) and the
       head-of-order latency (5 cycles idle, 10 queued, own benches) are
       those of revision 1 and are measured again on revision 2.
     - ``workload``, ``latency`` and the partition-port latency benches on
       revision 2
     - r19: 3.60 indices a cycle; 5 and 10 cycles
   * - C34
     - The error summary written as set-first (bit = bit and not clear, or
       error): ``EVENT_CLEAR`` acts at the edge at which partition 2's address
       error leaves the event register, ``P2_ERRORS`` loses the event, and
       STATUS bit 3 reads 1 with every error counter at 0. Reset by the
       network-side reset or with the link flag, the bit would be cleared by
       ``rst_ni_n`` alone while the counters keep their counts. Reset by the
       core reset alone, it would stay 1 after ``rst_axi_n`` while the
       counters read 0.
     - moderate
     - The bit's next state is (bit or error) and not clear, with the
       counters' own clear (synchronized core reset, the hold after a
       register reset, the ``EVENT_CLEAR`` pulse) and the OR of the event
       registers that the counters count. The interface gives the outcome of
       each case.
     - ``error_summary``, ``registers``, ``reset_core``, ``reset_ni`` and
       ``reset_axi`` on revision 2, ``equiv`` of the top
     - r19: pass
   * - C35
     - In the kit-update ECO netlist of r18, ``u_reset_ctrl.status[3]`` is a
       scan flip-flop whose D input is tied low by a tie cell of its own,
       with no reset term, because synthesis saw a constant. A patch that
       drives D with (bit or error) alone keeps a set bit through
       ``rst_core_n``. Its clock is an ungated ``clk_core`` leaf, so it
       samples every cycle. Its QN output feeds the read multiplexer through
       an inverter and the scan input of the next flip-flop of a top
       ``clk_core`` chain, so taking the bit from QN without that inverter
       inverts it, and moving the QN wire breaks the chain.
     - serious
     - The gates on D take the counters' clear, which covers the
       synchronized core reset, and the bit from the existing inverter. SI,
       SE, the clock and the QN wire to the chain stay as they are.
     - ``equiv`` and ``frozen`` (clock tree) of the top, the scan shift
       simulation through every chain of revision 2's top, r19
     - r19: pass
   * - C36
     - A hand-written metal patch takes the error OR from the partitions'
       ``evt_error`` inputs at the top in place of the event registers. The
       bit is then set one cycle before the counters count, and an
       ``EVENT_CLEAR`` at the next edge clears the counter's event but not
       the bit. The bench on the RTL of revision 2 cannot see a patch that
       differs from it.
     - serious
     - The patch stands only when ``equiv`` proves each level's patched
       netlist equal, register by register, to the netlist synthesized from
       the revision-2 RTL, with no undecided point, and when the revision-2
       bench passes on the patched netlists.
     - ``equiv`` of both levels, the revision-2 bench on the netlists, r19
     - r19: pass at both levels
   * - C37
     - The bench of revision 1 takes a list of fewer than 16 entries without
       header bit 0 as closed by timeout, checks its age against ``TIMEOUT``
       and ``TIMEOUT`` + 40 cycles with a fixed shipping allowance, and
       counts it against ``Pk_TIMEOUTS``. On revision 2 the ``timeout`` run
       at ``TIMEOUT`` 120 fails on every timeout list as urgent without a
       barrier or pressure, and counts no timeout list. With that check just
       dropped, the age check is skipped and a half closed early would pass,
       and a list behind 31 other timeout lists leaves up to 546 cycles after
       its close.
     - moderate
     - The revision-2 bench takes the close reason from the phase of its
       stimulus (every partial list of a phase without barriers and without
       pressure is a timeout list), holds each such list's oldest entry to at
       least ``TIMEOUT`` cycles at the close, allows the urgent queue ahead of
       it in the upper bound, and checks the totals against ``Pk_TIMEOUTS``
       and ``Pk_PRESSURE``.
     - ``timeout_load``, ``urgent_order``, ``timeout`` and ``pressure`` on
       revision 2
     - r19: pass
   * - C38
     - The top's patch joins five event registers of the register block and
       the status register in the top region's rows, 26.46 um wide, beside
       the arbiter and the steering stage. Routed with M4 free, a detour on
       M4 fails the frozen check on a held layer. And DRC checks 202 of the
       top's 1,008 windows of 10 um in a draw (42 of 210 in the partition), so
       a patch that crosses six windows is checked whole by one draw with a
       probability of 0.2^6, and missed whole with 0.8^6 = 26%.
     - moderate
     - The patch's new wires are held to M2 and M3 in the partition and to
       M2 to M4 at the top, where three branches run 40 to 100 um, and every
       other wire is a fixed shape while they are routed. The patch stands
       only with no router marker and the frozen check passing on every
       layer that it does not change (M4 to M9 and V3 to V9 in the
       partition, M5 to M9 and V4 to V9 at the top) and the base layers. The
       record lists each DRC window that holds a patch wire with the draws
       that covered it, and the windows left unchecked.
     - ``frozen`` of both levels, the router's marker count, the DRC draws
       of r19
     - r19: frozen pass, 0 markers; 6 die windows unchecked
   * - C39
     - At 1.2 GHz the link carries 3.33 indices a core cycle and the workload's
       network holds back 4 of 256 network cycles, so its ceiling is 3.28 and
       the 3.2 target needs 97.6% of it. A bench window that starts before the
       pipeline is full reads below the target.
     - high
     - The bench measures in a window that starts once the window pressure and
       the link are in steady state, and reports the ceiling beside the figure.
     - ``workload`` on both 1.2 GHz configurations
     - r21: 3.278 at 0.833 ns (accepted 3.28, responded 3.278) against the
       3.28 ceiling; 3.58 at 0.909 ns; window 30,000 cycles
   * - C40
     - Network time is in ns, so the round trip grows from 168 to about 210
       core cycles, with the grant wait at 96% occupancy about 40 cycles. The
       reset ``PRESSURE`` of 160 covers only 200 cycles.
     - high
     - Software writes ``PRESSURE`` 192 for the grade. ``TIMEOUT`` stays 2,048,
       and the C32 stall on one bucket grows to about 875 cycles.
     - ``pressure``, ``timeout_load`` and ``workload`` with ``PRESSURE`` 192
     - r21: the sign-off runs of both 1.2 GHz levels pass ``pressure``,
       ``timeout_load`` and ``workload`` with ``+pressure=192`` (3.278 indices
       a cycle), and ``head_stall`` reads 540 cycles against 875
   * - C41
     - At 0.833 ns the top-facing buses keep 0.256 ns inside with 0.55 ns
       outside, below the ``val_valid`` path of r10.
     - moderate
     - The split is 0.48 ns outside and 0.326 ns inside, with requester ports
       at 0.42 ns outside (0.386 ns inside).
     - ``ports`` and flat timing of both 1.2 GHz levels
     - r21: partition +55.4 ps at SS; of its 50 worst paths 26 run from the
       binner's open halves to the shipper's half states, and 9 are ports
       (``val_valid`` into the entry gates from +60.7 ps); flat timing
       +22.9 ps
   * - C42
     - The SRAM stages rest on typical-only views derated 10%, which leave
       0.566 ns after a read at 0.833 ns. The SRAM clock advance of 5% against
       hold buffers was set at 0.909 ns, and the grade's shallower clock tree
       aims the SRAM clocks less closely.
     - moderate
     - The figures are marked as estimates, and the hold census is taken again
       on the grade's layouts against the 2,300 and 1,800 goals.
     - setup at SS, ``make hold-census`` on the grade
     - r21: the grade's SRAM clocks stand 3% ahead (5% took the skew inside
       the partition to 54.1 ps); 1,085 and 1,119 hold buffers; no SRAM path
       among the partition's 50 worst, one at the top (+71.9 ps); skew inside
       the partition 38.2 ps at SS
   * - C43
     - The requester ready inputs (``rsp*_ready``) at the top had +43.8 ps at
       0.909 ns against a budget of 0.36 ns that does not scale, so the 76 ps
       shorter period falls inside the top.
     - high
     - The paths are restructured at the top or given SLVT cells, within the
       25% cap.
     - setup of the top's ``rsp*_ready`` paths
     - r21: +9.8 to +35.4 ps, the top's four worst paths. The hold repair
       made the port buffer of ``rsp1_ready`` a delay cell (HB4xp67, 90.7 ps)
       against the partition view's hold requirement; no SLVT was needed
   * - C44
     - SLVT used by slack raises leakage and can pass the 25% cap at either
       level.
     - moderate
     - The share is checked at each level, and power at TT is compared with the
       1.1 GHz grade.
     - ``make check-vt-1200``, power at TT
     - r21: 1.76% and 4.87%; partition leakage 1.068 mW (1.063 at 1.1 GHz)
   * - C45
     - The grade is a new layout, so the top's outline or a pin can move from
       release 1.3.
     - high
     - The top's configuration holds ports, pins, pin order and outline against
       revision 2's layout, and the partition's its outline.
     - ``frozen`` of both 1.2 GHz levels, ``make check-grade-floorplan``
     - r21: both pass; the top's pins are copied from revision 2's layout
   * - C46
     - An RTL change made for timing can add a stage to the return path or
       change function.
     - high
     - No RTL change is planned. Any change is held to the 8-cycle bound and
       proved equal to revision 2.
     - ``make partition-bench-bound-rev2``, ``equiv``
     - r21: no RTL change

Review after release 1.4
------------------------

C47 to C51 come from directed simulation of the top level from its ports and
from the partition bench, on the RTL of release 1.4. Every delivered design
carried C47 to C50. Run r22 is the record of the repaired release.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C47
     - ``TIMEOUT`` 65,535 and one index. The age was the 16-bit difference of
       the cycle counter and the bucket's stamp, and the scan visits a bucket
       every 32 cycles, which divides 65,536, so each visit saw the same
       remainder. Above 65,504 the visits could miss the age on every wrap and
       the half never closed. A half older than 65,536 cycles when
       ``TIMEOUT`` was written closed up to ``TIMEOUT`` cycles late.
     - high
     - Two bits per bucket mark an age that has passed bit 15 and then
       wrapped, and a marked half counts as older than any ``TIMEOUT``. A new
       first entry clears them.
     - ``timeout_wrap``, mutants
     - r22: pass; release 1.4's RTL fails every group. Mutant 97, in the
       stale flag of the first pipeline stage, survives as an equivalent
       one, since a stamp write in the scan cycle needs an empty half, and
       that flag is redundant
   * - C48
     - ``TIMEOUT`` 0, an index at the head of the order, eight address
       errors and a barrier on one port. The errors filled the special-slot
       queue behind the index, the next error held the port, and the barrier
       never took a slot, so the half never closed and the port stopped for
       good.
     - high
     - An error or barrier held by a full special-slot queue raises window
       pressure, which closes the head's half.
     - ``error_head`` (also 6 to 10 errors, with and without a barrier, on
       all four ports)
     - r22: pass, slowest round 287 cycles; release 1.4's RTL fails
   * - C49
     - A core reset 0 to 15 cycles after the value flit of the head, held 2 to
       12 cycles. ``a_head_latency`` and two other checks of the return path
       look back with ``$past`` across the reset and failed after it.
     - moderate
     - The three checks count only after as many cycles out of reset as they
       look back.
     - ``reset_head_flit`` (all 176 combinations)
     - r22: pass; release 1.4's RTL stops on ``a_head_latency``
   * - C50
     - A head value behind three earlier flits, or after a run of 32 tag
       writes to one tag macro. Each flit whose four lanes share one bank
       holds the scatter stage four cycles, and a full tag write buffer took
       the tag port in every cycle of a run of tag writes and held the head's
       tag read to the end of the run (34 cycles behind three flits, 28 on an
       idle return path).
     - high
     - A tag read always goes first. A tag write buffer that will hold three
       or more entries holds the binner's pair writes to its macro, and an
       index waits in the index stage. Behind three one-bank
       flits the head value still takes 14 cycles, which the pending list
       records as a miss of the 8-cycle bound.
     - ``make partition-bench`` (``queued_head``),
       ``make partition-bench-queued-bound``, bench ``tag_run``
     - r25 (as r24): 5 cycles on an idle return path with every run of tag writes, 14
       behind three flits; release 1.5's RTL fails the new bounds
   * - C51
     - The partition's width followed from the netlist, so the repaired RTL
       grew the partition to 132.89 um and the die to 627.86 um, and the
       grade's top, kept at 624.618 um, lost a pin outside its die.
     - moderate
     - The outline is frozen at 132.084 x 147 um and 624.618 x 155 um for
       every design.
     - ``frozen`` and ``make check-grade-floorplan``
     - r22: pass
   * - C52
     - A barrier whose sweep closes 32 one-entry halves, or timeouts of
       one-entry halves on consecutive scan visits, write padded pairs to one
       tag macro in consecutive cycles, which no stall of the requester port
       can hold.
     - high
     - A close writes no tag. The pair tag register is kept for each half,
       the closed half's register holds its last tag until the half is
       released, and the tag read of the last flit takes the tag from there.
       No close waits for a tag write buffer.
     - ``make partition-bench`` (``barrier_run``, ``timeout_run``), bench
       ``timeout_tag`` and ``barrier_tag``
     - r25: ``timeout_tag`` 452 to 455 cycles (bound 461) and ``barrier_tag``
       36 (bound 40) in all eight configurations, partition runs 5 cycles;
       release 1.6's RTL fails both tests
