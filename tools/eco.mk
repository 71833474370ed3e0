KIT_ECO ?= build/kit_eco
ECO_THREADS ?= 4
ECO_PARTITION_BUILD ?= build/rge_partition_eco
ECO_TOP_BUILD ?= build/despina_rge_eco
ECO_STEPS := swap repair fix

# the signed-off databases are named by absolute path, so that no rule of the base flow is asked to
# remake them: the ECO starts from them as they stand
ECO_PARTITION_START := $(abspath build/rge_partition/final/rge_partition.odb)
ECO_TOP_START := $(abspath build/despina_rge/final/despina_rge.odb)
ECO_KIT_FILES := $(KIT_ECO)/ban_list.txt $(KIT_ECO)/setRC_eco.tcl $(KIT_ECO)/rcx_eco.rules
ECO_COMMON := flow/settings.tcl flow/common/kit.tcl flow/common/kit_eco.tcl flow/common/spares.tcl $(ECO_KIT_FILES) \
	$(PNR_REPAIR_HOOK)

ECO_PARTITION_ENV := PNR_DESIGN=rge_partition PNR_BUILD=$(abspath $(ECO_PARTITION_BUILD)) \
	PNR_SDC=$(abspath constraints/rge_partition.func.sdc) KIT_ECO=$(abspath $(KIT_ECO)) ECO_START=$(ECO_PARTITION_START) \
	THREADS=$(ECO_THREADS) PNR_REPAIR_HOOK=$(PNR_REPAIR_HOOK)
ECO_TOP_ENV := PNR_DESIGN=despina_rge PNR_BUILD=$(abspath $(ECO_TOP_BUILD)) \
	PNR_SDC=$(abspath constraints/despina_rge.func.sdc) KIT_ECO=$(abspath $(KIT_ECO)) ECO_START=$(ECO_TOP_START) \
	PNR_ABSTRACT=$(abspath $(ECO_PARTITION_BUILD)/views) \
	PNR_PARTITION_GDS=$(abspath $(ECO_PARTITION_BUILD)/final/rge_partition.gds) THREADS=$(ECO_THREADS) \
	PNR_REPAIR_HOOK=$(PNR_REPAIR_HOOK)

# one laypnr run a step: level (partition or top), step, folder, and the corner of a views run
define eco_run
	@mkdir -p $(3)
	@echo "eco $(1): $(2) $(4)"
	@start=$$(date +%s); log=$(3)/kit_eco_$(2)$(if $(4),_$(4)).log; \
	  $(if $(filter top,$(1)),$(ECO_TOP_ENV),$(ECO_PARTITION_ENV)) ECO_STEP=$(2) PNR_CORNER=$(4) \
	  $(LAYPNR) -exit flow/$(1)/kit_eco.tcl > $$log 2>&1; status=$$?; \
	  echo "$(2) $(4): $$(( $$(date +%s) - start )) s, exit $$status" | tee $(3)/time$(if $(4),_$(4)).txt; \
	  if [ $$status -ne 0 ]; then tail -20 $$log; rm -f $@; exit $$status; fi
endef

# partition
$(ECO_PARTITION_BUILD)/eco_swap/eco_swap.odb: flow/partition/kit_eco.tcl $(ECO_COMMON) $(ECO_PARTITION_START)
	$(call eco_run,partition,swap,$(@D))

$(ECO_PARTITION_BUILD)/eco_repair/eco_repair.odb: $(ECO_PARTITION_BUILD)/eco_swap/eco_swap.odb
	$(call eco_run,partition,repair,$(@D))

$(ECO_PARTITION_BUILD)/eco_fix/eco_fix.odb: $(ECO_PARTITION_BUILD)/eco_repair/eco_repair.odb
	$(call eco_run,partition,fix,$(@D))

$(ECO_PARTITION_BUILD)/final/rge_partition.odb: $(ECO_PARTITION_BUILD)/eco_fix/eco_fix.odb
	$(call eco_run,partition,final,$(@D))

$(ECO_PARTITION_BUILD)/final/rge_partition.def $(ECO_PARTITION_BUILD)/final/rge_partition.gds: \
	$(ECO_PARTITION_BUILD)/final/rge_partition.odb ;

$(ECO_PARTITION_BUILD)/views/rge_partition_%.lib: $(ECO_PARTITION_BUILD)/final/rge_partition.odb
	$(call eco_run,partition,views,$(@D),$*)

$(ECO_PARTITION_BUILD)/views/rge_partition.lef: $(ECO_PARTITION_BUILD)/views/rge_partition_SS.lib ;

# top, on the partition's views and layout after its own ECO
ECO_TOP_VIEWS := $(ECO_PARTITION_BUILD)/views/rge_partition.lef $(foreach corner,SS TT FF,$(ECO_PARTITION_BUILD)/views/rge_partition_$(corner).lib)

$(ECO_TOP_BUILD)/eco_swap/eco_swap.odb: flow/top/kit_eco.tcl flow/top/settings.tcl flow/top/timing.tcl $(ECO_COMMON) \
		$(ECO_TOP_START) $(ECO_TOP_VIEWS)
	$(call eco_run,top,swap,$(@D))

$(ECO_TOP_BUILD)/eco_repair/eco_repair.odb: $(ECO_TOP_BUILD)/eco_swap/eco_swap.odb
	$(call eco_run,top,repair,$(@D))

$(ECO_TOP_BUILD)/eco_fix/eco_fix.odb: $(ECO_TOP_BUILD)/eco_repair/eco_repair.odb
	$(call eco_run,top,fix,$(@D))

$(ECO_TOP_BUILD)/final/despina_rge.odb: $(ECO_TOP_BUILD)/eco_fix/eco_fix.odb $(ECO_PARTITION_BUILD)/final/rge_partition.gds
	$(call eco_run,top,final,$(@D))

$(ECO_TOP_BUILD)/final/despina_rge.def $(ECO_TOP_BUILD)/final/despina_rge.gds: $(ECO_TOP_BUILD)/final/despina_rge.odb ;

$(ECO_TOP_BUILD)/views/despina_rge_%.lib: $(ECO_TOP_BUILD)/final/despina_rge.odb
	$(call eco_run,top,views,$(@D),$*)

.PHONY: eco eco-partition eco-top eco-clean eco-faults
eco: eco-partition eco-top
eco-partition: $(ECO_PARTITION_BUILD)/final/rge_partition.gds $(ECO_TOP_VIEWS)
eco-top: $(ECO_TOP_BUILD)/final/despina_rge.gds $(foreach corner,SS TT FF,$(ECO_TOP_BUILD)/views/despina_rge_$(corner).lib)

eco-clean:
	rm -rf $(ECO_PARTITION_BUILD) $(ECO_TOP_BUILD)

# the swap must stop on a banned cell that it has no rule for (here a drive-2 scan flop, which no spare uses
# so that the spare guard passes first), not leave it placed
ECO_FAULT_BUILD := build/eco_faults
eco-faults:
	@rm -rf $(ECO_FAULT_BUILD) && mkdir -p $(ECO_FAULT_BUILD)/kit
	@cp tests/cases/kit_eco_flop_ban.txt $(ECO_FAULT_BUILD)/kit/ban_list.txt
	@ln -s $(abspath $(KIT_ECO))/setRC_eco.tcl $(abspath $(KIT_ECO))/rcx_eco.rules $(abspath $(KIT_ECO))/lib $(ECO_FAULT_BUILD)/kit/
	@if $(ECO_PARTITION_ENV) PNR_BUILD=$(abspath $(ECO_FAULT_BUILD)) KIT_ECO=$(abspath $(ECO_FAULT_BUILD)/kit) ECO_STEP=swap \
	  $(LAYPNR) -exit flow/partition/kit_eco.tcl > $(ECO_FAULT_BUILD)/swap.log 2>&1; then \
	  echo "the swap passed with a banned cell that it cannot replace"; exit 1; fi
	@grep -h "no replacement rule" $(ECO_FAULT_BUILD)/swap.log \
	  || { echo "the swap failed for another reason"; tail -5 $(ECO_FAULT_BUILD)/swap.log; exit 1; }
