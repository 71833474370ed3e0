OPENROAD ?= openroad
LOADS_BUILD ?= build/loads
LOADS_THREADS ?= 4
LOADS_DEF ?= build/despina_rge/final/despina_rge.def
LOADS_SPEF ?= build/despina_rge/final/despina_rge.spef
LOADS_SDC ?= constraints/rge_partition.func.sdc
LOADS_VIEWS ?= build/rge_partition/views
LOADS_TIGHT_FAULT := tests/cases/loads_tight_budget.sdc
LOADS_UNMATCHED_FAULT := tests/cases/loads_unmatched_port.sdc
LOADS_SPEF_FAULT := tests/cases/loads_spef_lost_nets.awk

# one session on the routed top: report, log, further settings
loads_session = mkdir -p $(dir $(1)) && LOADS_DEF=$(LOADS_DEF) LOADS_SPEF=$(LOADS_SPEF) LOADS_SDC=$(LOADS_SDC) \
	LOADS_VIEWS=$(LOADS_VIEWS) LOADS_REPORT=$(1) THREADS=$(LOADS_THREADS) $(3) \
	$(OPENROAD) -no_init -exit scripts/partition_loads.tcl > $(2) 2>&1; session=$$?

.PHONY: partition-loads partition-loads-faults
partition-loads:
	@rm -f $(LOADS_BUILD)/partition_loads.rpt
	@$(call loads_session,$(LOADS_BUILD)/partition_loads.rpt,$(LOADS_BUILD)/partition_loads.log,); \
	  if [ -s $(LOADS_BUILD)/partition_loads.rpt ]; then cat $(LOADS_BUILD)/partition_loads.rpt; \
	  else grep -m 1 '^Error' $(LOADS_BUILD)/partition_loads.log; fi; exit $$session

# a tighter budget must fail on load, a port pattern that matches nothing and nets without parasitics on input
partition-loads-faults:
	@rm -rf $(LOADS_BUILD)/faults
	@$(call loads_session,$(LOADS_BUILD)/faults/tight.rpt,$(LOADS_BUILD)/faults/tight.log,LOADS_SDC=$(LOADS_TIGHT_FAULT)); \
	  if [ $$session -eq 0 ]; then echo "partition loads passed with $(LOADS_TIGHT_FAULT)"; exit 1; fi
	@grep -q '^budget 20.0 fF: .*' $(LOADS_BUILD)/faults/tight.rpt && grep -q 'partition loads: FAIL' $(LOADS_BUILD)/faults/tight.rpt \
	  || { echo "$(LOADS_TIGHT_FAULT) failed for another cause"; exit 1; }
	@$(call loads_session,$(LOADS_BUILD)/faults/unmatched.rpt,$(LOADS_BUILD)/faults/unmatched.log,LOADS_SDC=$(LOADS_UNMATCHED_FAULT)); \
	  if [ $$session -eq 0 ]; then echo "partition loads passed with $(LOADS_UNMATCHED_FAULT)"; exit 1; fi
	@grep -q 'matches no port' $(LOADS_BUILD)/faults/unmatched.log \
	  || { echo "$(LOADS_UNMATCHED_FAULT) failed for another cause"; exit 1; }
	@awk -f $(LOADS_SPEF_FAULT) $(LOADS_SPEF) > $(LOADS_BUILD)/faults/lost.spef
	@$(call loads_session,$(LOADS_BUILD)/faults/lost.rpt,$(LOADS_BUILD)/faults/lost.log,LOADS_SPEF=$(LOADS_BUILD)/faults/lost.spef); \
	  if [ $$session -eq 0 ]; then echo "partition loads passed with $(LOADS_SPEF_FAULT)"; exit 1; fi
	@grep -q 'has no parasitics' $(LOADS_BUILD)/faults/lost.log \
	  || { echo "$(LOADS_SPEF_FAULT) failed for another cause"; exit 1; }
	@rm -f $(LOADS_BUILD)/faults/lost.spef
	@grep -h -m 1 -E 'FAIL|^Error' $(LOADS_BUILD)/faults/*.rpt $(LOADS_BUILD)/faults/*.log | sort -u

WORST_BUILD ?= build/worst_paths
WORST_LEVELS ?= rge_partition despina_rge
WORST_MODES ?= func shift
# setup at the slow corner, hold at the fast one
WORST_CHECKS ?= SS:setup FF:hold
WORST_COUNT ?= 3

# one session a mode, corner and check from each level's sign-off run, then one table a level
.PHONY: worst-paths
worst-paths:
	@rm -rf $(WORST_BUILD)
	@mkdir -p $(WORST_BUILD)
	@for level in $(WORST_LEVELS); do rows=""; for mode in $(WORST_MODES); do for pair in $(WORST_CHECKS); do \
	  corner=$${pair%%:*}; check=$${pair##*:}; name=$(WORST_BUILD)/$${level}_$${mode}_$${check}; \
	  WORST_SIGNOFF=build/signoff/$$level WORST_MODE=$$mode WORST_CORNER=$$corner WORST_CHECK=$$check \
	    WORST_COUNT=$(WORST_COUNT) WORST_OUT=$$name.tsv $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/worst_paths.tcl \
	    > $$name.log 2>&1 || { grep -m 1 '^Error' $$name.log || tail -n 5 $$name.log; exit 1; }; \
	  echo "$$level: $$(tail -n 1 $$name.log)"; rows="$$rows $$name.tsv"; \
	done; done; \
	WORST_ROWS="$$rows" WORST_TABLE=$(WORST_BUILD)/$$level.rst $(OPENROAD) -no_init -no_splash -exit scripts/worst_paths.tcl \
	  > $(WORST_BUILD)/$$level.log 2>&1 || { cat $(WORST_BUILD)/$$level.log; exit 1; }; \
	done
	@for level in $(WORST_LEVELS); do echo; echo $$level; cat $(WORST_BUILD)/$$level.rst; done
