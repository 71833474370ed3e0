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
====  =====================  ===========  =========  ========  =========  ===========  ========  ===========  ================

r03 counts functional paths of clk_core; its scan ports read -44.4 ps.
