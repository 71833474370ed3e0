# own checks of the 1.2 GHz grade: the grade's layouts against release 1.3's, then every own check of revision 2
# on the grade's layouts. GRADE_* point the checks at other layouts.
GRADE_PARTITION_BUILD ?= build/rge_partition_1200
GRADE_TOP_BUILD ?= build/despina_rge_1200
GRADE_REFERENCE_PARTITION ?= build/rge_partition_rev2
GRADE_REFERENCE_TOP ?= build/despina_rge_rev2
GRADE_CHECKS ?= build/checks_1200
GRADE_SIGNOFF ?= build/signoff
GRADE_LIMITS_TOP ?= signoff/despina_rge_1200.limits.toml
GRADE_LIMITS_PARTITION ?= signoff/rge_partition_1200.limits.toml
# SPARES_USED=1 once a metal patch has used spares in the grade
GRADE_SPARES_USED ?=
GRADE_FLOORPLAN_FAULTS := tests/cases/grade_floorplan_faults.py
# the checks that read the layout settings take the grade's kit, SLVT included
GRADE_MAKE = $(MAKE) PNR_GRADE_KIT=$(abspath $(KIT_ECO))

.PHONY: check-grade-floorplan check-grade-floorplan-faults
check-grade-floorplan:
	@$(PYTHON_EXE) scripts/grade_floorplan.py $(GRADE_REFERENCE_TOP)/final/despina_rge.def $(GRADE_TOP_BUILD)/final/despina_rge.def \
	  --partition $(GRADE_REFERENCE_PARTITION)/final/rge_partition.def $(GRADE_PARTITION_BUILD)/final/rge_partition.def

# a copy of the reference top with one signal pin moved by a track, and one with a partition moved by a site
check-grade-floorplan-faults:
	@rm -rf $(GRADE_CHECKS)/floorplan_faults
	@$(PYTHON_EXE) $(GRADE_FLOORPLAN_FAULTS) $(GRADE_REFERENCE_TOP)/final/despina_rge.def $(GRADE_CHECKS)/floorplan_faults rge_partition
	@for fault in moved_pin:pin moved_partition:instance; do \
	  def=$(GRADE_CHECKS)/floorplan_faults/$${fault%%:*}.def; \
	  if $(PYTHON_EXE) scripts/grade_floorplan.py $(GRADE_REFERENCE_TOP)/final/despina_rge.def $$def > $${def%.def}.txt; then \
	    echo "grade floorplan passed with $$def"; exit 1; fi; \
	  grep "^FAIL $${fault##*:} " $${def%.def}.txt || { echo "$$def failed for another reason"; cat $${def%.def}.txt; exit 1; }; \
	done

# every own check of release 1.3 on the grade's layouts
.PHONY: signoff-own-1200 ir-die-1200 views-1200 check-vt-1200
signoff-own-1200: kit-eco check-grade-floorplan check-grade-floorplan-faults views-1200 ir-die-1200 check-vt-1200
	$(GRADE_MAKE) check-scan-top check-scan-top-faults CHECKS_BUILD=$(GRADE_CHECKS) \
	  SCAN_TOP_DEF=$(GRADE_TOP_BUILD)/final/despina_rge.def SCAN_TOP_SPARES=$(GRADE_TOP_BUILD)/final/spares.txt \
	  SCAN_PARTITION_SPARES=$(GRADE_PARTITION_BUILD)/final/spares.txt PARTITION_VIEWS=$(GRADE_PARTITION_BUILD)/views
	$(GRADE_MAKE) check-reset-x CHECKS_BUILD=$(GRADE_CHECKS) RESET_X_RTL=$(REV2_SOURCE)/rtl
	$(GRADE_MAKE) partition-loads LOADS_BUILD=build/loads_1200 LOADS_DEF=$(GRADE_TOP_BUILD)/final/despina_rge.def \
	  LOADS_SPEF=$(GRADE_TOP_BUILD)/final/despina_rge.spef LOADS_VIEWS=$(GRADE_PARTITION_BUILD)/views \
	  LOADS_SDC=constraints/rge_partition_1200.func.sdc
	$(GRADE_MAKE) check-banned BANNED_LAYOUTS="$(GRADE_PARTITION_BUILD)/final/rge_partition.def $(GRADE_TOP_BUILD)/final/despina_rge.def"
	$(GRADE_MAKE) check-spares check-spares-faults SPARES_USED=$(GRADE_SPARES_USED) SPARES_PARTITION=$(GRADE_PARTITION_BUILD)/final \
	  SPARES_TOP=$(GRADE_TOP_BUILD)/final SPARES_BUILD=build/spare_checks/grade_1200
	$(GRADE_MAKE) partition-bench-rev2 PARTITION_BENCH_PERIOD=0.833 PARTITION_BENCH_BUILD=build/partition_bench_1200
	$(GRADE_MAKE) worst-paths WORST_LEVELS="rge_partition_1200 despina_rge_1200" WORST_BUILD=build/worst_paths_1200
	$(GRADE_MAKE) flat-timing flat-timing-faults clock-tree clock-tree-faults FLAT_BUILD=build/flat_1200 \
	  FLAT_SDC_STEM=despina_rge_1200 \
	  FLAT_TOP_ODB=$(GRADE_TOP_BUILD)/final/despina_rge.odb FLAT_TOP_SPEF=$(GRADE_TOP_BUILD)/final/despina_rge.spef \
	  FLAT_PARTITION_ODB=$(GRADE_PARTITION_BUILD)/final/rge_partition.odb \
	  FLAT_PARTITION_SPEF=$(GRADE_PARTITION_BUILD)/final/rge_partition.spef

# the whole-die drop with the grade's limits, fed by the grade's sign-off runs under the base names
ir-die-1200:
	mkdir -p build/signoff_1200_names
	ln -sfn $(abspath $(GRADE_SIGNOFF))/despina_rge_1200 build/signoff_1200_names/despina_rge
	ln -sfn $(abspath $(GRADE_SIGNOFF))/rge_partition_1200 build/signoff_1200_names/rge_partition
	$(GRADE_MAKE) ir-die CHECKS_BUILD=$(GRADE_CHECKS) IR_SIGNOFF=build/signoff_1200_names \
	  IR_LIMITS_TOP=$(GRADE_LIMITS_TOP) IR_LIMITS_PARTITION=$(GRADE_LIMITS_PARTITION) \
	  IR_TOP_DEF=$(GRADE_TOP_BUILD)/final/despina_rge.def IR_PARTITION_DEF=$(GRADE_PARTITION_BUILD)/final/rge_partition.def \
	  PARTITION_VIEWS=$(GRADE_PARTITION_BUILD)/views

# the derived kit's SLVT cells count against the specification's 25% at each level
check-vt-1200:
	tclsh scripts/vt_share.tcl $(GRADE_PARTITION_BUILD)/final/rge_partition.def
	tclsh scripts/vt_share.tcl $(GRADE_TOP_BUILD)/final/despina_rge.def

views-1200:
	$(call view_extras,$(GRADE_PARTITION_BUILD)/final,$(GRADE_PARTITION_BUILD)/views,rge_partition,rge_partition_1200)
	$(call view_extras,$(GRADE_TOP_BUILD)/final,$(GRADE_TOP_BUILD)/views,despina_rge,despina_rge_1200)
