Runs
====

One row a run that decided something. Slack at the slow corner (SS, 0.63 V,
100 C) with 5% derates; ideal clocks up to placement.

====  =====================  ===========  =========  ========  =========  ===========  ========  ===========  ================
run   level                  stage        WNS (ps)   TNS (ps)  hold (ps)  GR overflow  DRC       area (um2)   record
====  =====================  ===========  =========  ========  =========  ===========  ========  ===========  ================
r01   rge_partition          synthesis    --         --        --         --           --        8,989        r01_first_synthesis
r01   despina_rge            synthesis    --         --        --         --           --        4,317        r01_first_synthesis
r02   rge_partition          placement    +78.5      0         not run    not run      not run   18,853 core  r02_partition_placement
r03   despina_rge            placement    +52.1      0         not run    584 (trial)  not run   96,190 die   r03_top_placement
r04   rge_partition          sign-off     +42.1      0         +8.3       0            pass      19,416 die   r04_partition_signoff
r05   despina_rge            sign-off     +76.6      0         +10.6      0            pass      96,816 die   r05_top_signoff
r06   both, flat             routed       +48.1      0         +6.7       --           --        --           r06_flat_timing
r07   kit                    derived kit  --         --        --         --           --        --           r07_derived_kit
r08   both                   cell counts  --         --        --         --           --        --           r08_cell_classes
r09   both, flat             routed       --         --        --         --           --        --           r09_top_ir
r10   rge_partition          sign-off     +34.5      0         +10.4      0            pass      19,416 die   r10_partition_signoff
r11   despina_rge            sign-off     +65.0      0         +7.7       0            pass      96,816 die   r11_top_signoff
r12   rge_partition, ECO     sign-off     +28.9      0         +13.9      0            pass      19,416 die   r12_partition_eco
r13   despina_rge, ECO       sign-off     +36.6      0         +12.8      0            pass      96,816 die   r13_top_eco
r14   all four               release      --         --        --         --           --        --           r14_release
r15   all four               release      --         --        --         --           --        --           r15_release
r16   all four, spares       sign-off     --         --        --         --           --        --           r16_spares
r17   all four, spares       release      --         --        --         --           --        --           r17_release11
r18   all four, hold repair  release      --         --        --         --           --        --           r18_release12
r19   rge_partition, rev2    sign-off     +23.2      0         +11.8      0            pass      19,416 die   r19_rev2
r19   despina_rge, rev2      sign-off     +43.8      0         +11.5      0            pass      96,816 die   r19_rev2
r20   rge_partition, 1.2G    sign-off     +20.8      0         +10.3      0            pass      19,416 die   r20_grade1200
r20   despina_rge, 1.2G      sign-off     +56.2      0         +9.4       0            pass      96,816 die   r20_grade1200
r21   rge_partition, 1.2G    sign-off     +55.4      0         +3.7       0            pass      19,416 die   r21_release14
r21   despina_rge, 1.2G      sign-off     +9.8       0         +11.1      0            pass      96,816 die   r21_release14
r22   all eight              release      --         --        --         --           --        --           r22_release15
r23   all eight              release      --         --        --         --           --        --           r23_release15_rebuild
r24   all eight              release      --         --        --         --           --        --           r24_release16
r25   all eight              release      --         --        --         --           --        --           r25_release17
====  =====================  ===========  =========  ========  =========  ===========  ========  ===========  ================

r03 counts functional paths of clk_core; its scan ports read -44.4 ps.

r10 to r13 come from one ``make signoff`` from a clean clone of commit
d147f9b, and all four read SIGNOFF OPEN with only ``tool:`` rows open (the
top's IR figure and the partition-port latency goal). r07 to r09 are records
of the derived kit, the cell counts by class and the top's IR analysis.

r04 and r05 give the sign-off command's slack (setup at SS, hold at FF, functional
mode). r04 is SIGNOFF PASS; r05 is SIGNOFF OPEN, with the IR drop check listed in
``signoff/pending`` as a limit of the command. r06 is the project's flat timing
of both levels.

RTL freeze
----------

The RTL is frozen at commit b6bde37 (the reset synchronizers' test-mode bypass
built from kit cells, called for by the crossings check of the first whole top
run). From there on, an RTL change names in its commit message the report,
review finding or failing test that calls for it.

Releases
========

=======  =======  ===  ==========================================================
release  commit   run  content
=======  =======  ===  ==========================================================
1.0      d147f9b  r14  first sign-off of the partition, top open on ir, no spares
1.0.1    dfa4b18  r15  locked limits, the derived kit's ban list by function and
                       drive (90 cells), tests or equivalence runs for every
                       mutant survivor, floorplan as built (review rows C1 to C30)
1.1      155dfe5  r17  spare cells (partition 16 groups, 352 cells; top 35
                       groups, 754 cells), at +0.24 mW and +1.07 mW
1.2      1d19982  r18  hold repair held to endpoints under the margin, delay
                       cells first, chains walked by leaf, SRAM clocks 5% early
                       (hold buffers 3,508 to 1,243 and 3,644 to 852)
1.3      788cb94  r19  revision 2 as a metal-only patch of the kit-update ECO's
                       layouts (1 and 7 spares used, masks M1 to M4, V1 to V3)
1.4      7aab921  r21  the 1.2 GHz grade: revision 2 laid out anew on the derived
                       kit in release 1.3's outline and top pins, SLVT by slack
1.5      3142bb7  r22  RTL repairs (age of a half, special-slot queue with
                       timeouts off, checks across a core reset) laid out anew
                       in all four designs, outline frozen; rebuilt at cc2f1f0
                       with the same layouts and release runs in r23
1.6      efdcb17  r24  a tag read never waits for tag writes; the binner holds
                       pair writes to a nearly full tag write buffer; laid out
                       anew in all four designs, revision 2 patched again
1.7      865938f  r25  a close writes no tag and is never refused; revision 2
                       routed in two sessions; laid out anew in all four
                       designs, revision 2 patched again
=======  =======  ===  ==========================================================

The make signoff of release 1.7 from a clean clone took 9,670 s for eight
configurations (r25), with revision 2's top laid out and signed off again
and two own-check targets run again after fixes. The make signoff of release 1.6 from a clean clone took 9,395 s for eight
configurations (r24), with two own-check targets run again after a fix of
their fault cases. The make signoff of release 1.5 from a clean clone took 9,910 s for eight
configurations with ``make -j3`` and four threads a sign-off run, with
revision 2's top signed off again afterwards, and 10,476 s in one piece at
cc2f1f0 (r23). The make signoff of release
1.4 from a clean clone took 11,265 s for eight
configurations with ``make -j3`` and four threads a sign-off run (its third
start, on the layouts of the first two), that of release 1.3 10,461 s on 8
threads for six, and that of release 1.2 6,301 s for four.
