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
GRADE_FLOORPLAN_FAULTS := tests/cases/grade_floorplan_faults.py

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
