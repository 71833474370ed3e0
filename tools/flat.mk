LAYPNR ?= laypnr
FLAT_BUILD ?= build/flat
FLAT_THREADS ?= 2
FLAT_TOP_ODB ?= build/despina_rge/final/despina_rge.odb
FLAT_TOP_SPEF ?= build/despina_rge/final/despina_rge.spef
FLAT_PARTITION_ODB ?= build/rge_partition/final/rge_partition.odb
FLAT_PARTITION_SPEF ?= build/rge_partition/final/rge_partition.spef
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
# constraints/STEM.MODE.sdc; the 1.2 GHz grade has its own
FLAT_SDC_STEM ?= despina_rge
CLOCK_TREE_CORNERS := SS TT FF
FLAT_TIMING_FAULT := tests/cases/flat_timing_late_partitions.tcl
FLAT_SPEF_FAULT := tests/cases/flat_spef_cut.awk
CLOCK_TREE_FAULT := tests/cases/clock_tree_slow_trunk.tcl

FLAT_NETLISTS := $(FLAT_BUILD)/netlist/despina_rge.v $(FLAT_BUILD)/netlist/rge_partition.v
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_BUILD)/netlist/despina_rge.v FLAT_PARTITION_NETLIST=$(FLAT_BUILD)/netlist/rge_partition.v \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) THREADS=$(FLAT_THREADS) \
	FLAT_SDC_STEM=$(FLAT_SDC_STEM)

# each level's netlist from its final database
define flat_netlist
	@mkdir -p $(@D)
	@NETLIST_ODB=$(abspath $<) NETLIST_V=$(abspath $@) THREADS=$(FLAT_THREADS) \
	  $(LAYPNR) -exit flow/partition/netlist.tcl > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }
endef

$(FLAT_BUILD)/netlist/despina_rge.v: $(FLAT_TOP_ODB) flow/partition/netlist.tcl
	$(flat_netlist)

$(FLAT_BUILD)/netlist/rge_partition.v: $(FLAT_PARTITION_ODB) flow/partition/netlist.tcl
	$(flat_netlist)

# each SPEF is written with its level's final database
$(FLAT_TOP_SPEF): $(FLAT_TOP_ODB) ;
$(FLAT_PARTITION_SPEF): $(FLAT_PARTITION_ODB) ;

# one session a mode and corner, or a corner for the clock tree: script, folder, mode, corner, further settings.
# a session that stops before its report prints its error instead.
flat_session = mkdir -p $(2) && $(FLAT_ENV) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_REPORT=$(2)/$(3)_$(4).rpt $(5) \
	$(LAYPNR) -exit $(1) > $(2)/$(3)_$(4).log 2>&1; session=$$?; \
	if [ -s $(2)/$(3)_$(4).rpt ]; then tail -n 1 $(2)/$(3)_$(4).rpt; else grep -m 1 '^Error' $(2)/$(3)_$(4).log; fi

.PHONY: flat-timing flat-timing-faults clock-tree clock-tree-faults

flat-timing: $(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF)
	@rm -rf $(FLAT_BUILD)/timing
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,scripts/flat_timing.tcl,$(FLAT_BUILD)/timing,$${mode},$${corner},); \
	  [ $$session -eq 0 ] || status=1; \
	done; done; \
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/timing/$(mode)_$(corner).rpt)) \
	  > $(FLAT_BUILD)/flat_timing.rpt 2>/dev/null; exit $$status

# a late clock trunk must fail on slack, and a partition SPEF cut short on its missing parasitics
flat-timing-faults: $(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF)
	@rm -rf $(FLAT_BUILD)/faults
	@mkdir -p $(FLAT_BUILD)/faults
	@$(call flat_session,scripts/flat_timing.tcl,$(FLAT_BUILD)/faults,func,SS,FLAT_EDITS=$(FLAT_TIMING_FAULT)); \
	  if [ $$session -eq 0 ]; then echo "flat timing passed with $(FLAT_TIMING_FAULT)"; exit 1; fi
	@grep -q 'FAIL, negative slack' $(FLAT_BUILD)/faults/func_SS.rpt \
	  || { echo "$(FLAT_TIMING_FAULT) failed for another cause"; exit 1; }
	@awk -f $(FLAT_SPEF_FAULT) $(FLAT_PARTITION_SPEF) > $(FLAT_BUILD)/faults/rge_partition_cut.spef
	@$(call flat_session,scripts/flat_timing.tcl,$(FLAT_BUILD)/faults/cut,func,SS,FLAT_PARTITION_SPEF=$(FLAT_BUILD)/faults/rge_partition_cut.spef); \
	  if [ $$session -eq 0 ]; then echo "flat timing passed with $(FLAT_SPEF_FAULT)"; exit 1; fi
	@grep -q 'have no parasitics' $(FLAT_BUILD)/faults/cut/func_SS.log \
	  || { echo "$(FLAT_SPEF_FAULT) failed for another cause"; exit 1; }

clock-tree: $(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF)
	@rm -rf $(FLAT_BUILD)/clock_tree
	@status=0; for corner in $(CLOCK_TREE_CORNERS); do \
	  $(call flat_session,scripts/clock_tree.tcl,$(FLAT_BUILD)/clock_tree,func,$${corner},); \
	  [ $$session -eq 0 ] || status=1; \
	done; \
	cat $(foreach corner,$(CLOCK_TREE_CORNERS),$(FLAT_BUILD)/clock_tree/func_$(corner).rpt) \
	  > $(FLAT_BUILD)/clock_tree.rpt 2>/dev/null; exit $$status

clock-tree-faults: $(FLAT_NETLISTS) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF)
	@rm -rf $(FLAT_BUILD)/clock_tree_faults
	@$(call flat_session,scripts/clock_tree.tcl,$(FLAT_BUILD)/clock_tree_faults,func,SS,FLAT_EDITS=$(CLOCK_TREE_FAULT)); \
	  if [ $$session -eq 0 ]; then echo "clock tree passed with $(CLOCK_TREE_FAULT)"; exit 1; fi
	@grep -q 'clock tree SS: FAIL' $(FLAT_BUILD)/clock_tree_faults/func_SS.rpt \
	  || { echo "$(CLOCK_TREE_FAULT) failed for another cause"; exit 1; }
