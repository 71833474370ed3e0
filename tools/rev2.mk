# revision 2: synthesis of the patched RTL copy, the reference for equivalence of the metal patch
REV2_SYNTH := build/rev2/synth
REV2_RTL_SOURCES = $(addprefix build/rev2/src/,$(RTL_SOURCES))

# $(call rev2_synth_rule,LEVEL,HARDENED BLOCKS)
define rev2_synth_rule
$(REV2_SYNTH)/$(1)/$(1).v: build/rev2/src/rtl.txt constraints/$(1).func.sdc tools/synth.tcl tools/rev2.mk
	rm -rf $$(@D)
	mkdir -p $$(@D)
	printf '%s\n' $$(REV2_RTL_SOURCES) > $$(@D)/sources.f
	$(GATESYN) --run-record $$(@D)/run.json tools/synth.tcl $(1) $$(@D)/sources.f \
	    constraints/$(1).func.sdc $$(@D) $(THREADS) $(2) > $$(@D)/synth.log 2>&1 \
	    || { tail -n 20 $$(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $$(@D)/synth.log || true
endef

$(eval $(call rev2_synth_rule,rge_partition,))
$(eval $(call rev2_synth_rule,despina_rge,rge_partition))

.PHONY: rev2-synth
rev2-synth: $(REV2_SYNTH)/rge_partition/rge_partition.v $(REV2_SYNTH)/despina_rge/despina_rge.v

# revision 2 on the layouts: the patch on the kit-update ECO's final databases, the branches to lost pins taken
# out, the new connections routed with every other wire held and spliced in, then gds, parasitics and views
REV2_THREADS ?= 4
REV2_ROUTE_LAYERS ?= M2 M3
REV2_TOP_ROUTE_LAYERS ?= M2 M4
REV2_PARTITION_BUILD ?= build/rge_partition_rev2
REV2_TOP_BUILD ?= build/despina_rge_rev2
REV2_HOOK ?= $(abspath tools/rev2_hook.tcl)
REV2_FLOW := flow/common/rev2_flow.tcl flow/common/rev2.tcl flow/settings.tcl flow/common/kit.tcl flow/common/kit_eco.tcl \
	flow/common/spares.tcl $(REV2_HOOK)
# named by absolute path, so that no rule of the kit-update ECO is asked to remake them
REV2_PARTITION_START := $(abspath $(ECO_PARTITION_BUILD)/final)
REV2_TOP_START := $(abspath $(ECO_TOP_BUILD)/final)

REV2_PARTITION_ENV := REV2_HOOK=$(REV2_HOOK) REV2_LEVEL=partition PNR_DESIGN=rge_partition PNR_BUILD=$(abspath $(REV2_PARTITION_BUILD)) \
	PNR_SDC=$(abspath constraints/rge_partition.func.sdc) KIT_ECO=$(abspath $(KIT_ECO)) \
	REV2_START=$(REV2_PARTITION_START) REV2_ROUTE_LAYERS="$(REV2_ROUTE_LAYERS)" THREADS=$(REV2_THREADS)
REV2_TOP_ENV := REV2_HOOK=$(REV2_HOOK) REV2_LEVEL=top PNR_DESIGN=despina_rge PNR_BUILD=$(abspath $(REV2_TOP_BUILD)) \
	PNR_SDC=$(abspath constraints/despina_rge.func.sdc) KIT_ECO=$(abspath $(KIT_ECO)) \
	REV2_START=$(REV2_TOP_START) REV2_ROUTE_LAYERS="$(REV2_TOP_ROUTE_LAYERS)" THREADS=$(REV2_THREADS) \
	PNR_ABSTRACT=$(abspath $(REV2_PARTITION_BUILD)/views) \
	PNR_PARTITION_GDS=$(abspath $(REV2_PARTITION_BUILD)/final/rge_partition.gds)

# $(call rev2_run,LEVEL,STEP,FOLDER,CORNER)
define rev2_run
	@mkdir -p $(3)
	@echo "rev2 $(1): $(2) $(4)"
	@start=$$(date +%s); log=$(3)/rev2_$(2)$(if $(4),_$(4)).log; \
	  $(if $(filter top,$(1)),$(REV2_TOP_ENV),$(REV2_PARTITION_ENV)) REV2_STEP=$(2) PNR_CORNER=$(4) \
	  $(LAYPNR) -exit flow/common/rev2_flow.tcl > $$log 2>&1; status=$$?; \
	  echo "$(2) $(4): $$(( $$(date +%s) - start )) s, exit $$status" | tee $(3)/time$(if $(4),_$(4)).txt; \
	  if [ $$status -ne 0 ]; then tail -20 $$log; rm -f $@; exit $$status; fi
endef

# $(call rev2_level_rules,LEVEL,DESIGN,BUILD,START,EXTRA PREREQUISITES)
define rev2_level_rules
$(3)/patch/$(2).def: $(REV2_FLOW) flow/$(1)/rev2_patch.tcl $(4)/$(2).odb $(5)
	$$(call rev2_run,$(1),patch,$$(@D))

$(3)/prune/$(2).def: $(3)/patch/$(2).def scripts/rev2_wires.py
	mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/rev2_wires.py prune $$< $(3)/patch/nets.txt $$@.partial > $$(@D)/prune.log
	mv $$@.partial $$@

$(3)/route_high/routed.def: $(3)/prune/$(2).def
	$$(call rev2_run,$(1),route_high,$$(@D))
	@grep -q '^routing violations 0$$$$' $$(@D)/summary.txt || { echo "router markers left"; rm -f $$@; exit 1; }

$(3)/route_high/$(2).def: $(3)/route_high/routed.def scripts/rev2_wires.py
	$(PYTHON_EXE) scripts/rev2_wires.py splice $(3)/prune/$(2).def $$< $(3)/route_high/nets.txt $$@.partial \
	  > $$(@D)/splice.log
	mv $$@.partial $$@

$(3)/route/routed.def: $(3)/route_high/$(2).def
	$$(call rev2_run,$(1),route,$$(@D))
	@grep -q '^routing violations 0$$$$' $$(@D)/summary.txt || { echo "router markers left"; rm -f $$@; exit 1; }

$(3)/splice/$(2).def: $(3)/route/routed.def scripts/rev2_wires.py
	mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/rev2_wires.py splice $(3)/route_high/$(2).def $$< $(3)/route/nets.txt $$@.partial \
	  > $$(@D)/splice.log
	mv $$@.partial $$@

$(3)/final/$(2).odb: $(3)/splice/$(2).def
	$$(call rev2_run,$(1),final,$$(@D))

$(3)/final/$(2).def $(3)/final/$(2).gds $(3)/final/$(2).v: $(3)/final/$(2).odb ;

$(3)/views/$(2)_%.lib: $(3)/final/$(2).odb
	$$(call rev2_run,$(1),views,$$(@D),$$*)

$(3)/views/$(2).lef: $(3)/views/$(2)_SS.lib ;
endef

REV2_PARTITION_VIEWS := $(REV2_PARTITION_BUILD)/views/rge_partition.lef \
	$(foreach corner,SS TT FF,$(REV2_PARTITION_BUILD)/views/rge_partition_$(corner).lib)
$(eval $(call rev2_level_rules,partition,rge_partition,$(REV2_PARTITION_BUILD),$(REV2_PARTITION_START),))
$(eval $(call rev2_level_rules,top,despina_rge,$(REV2_TOP_BUILD),$(REV2_TOP_START),$(REV2_PARTITION_VIEWS) \
	$(REV2_PARTITION_BUILD)/final/rge_partition.gds flow/top/settings.tcl flow/top/timing.tcl))

.PHONY: rev2-partition rev2-top rev2-layouts
rev2-partition: $(REV2_PARTITION_BUILD)/final/rge_partition.gds $(REV2_PARTITION_VIEWS)
rev2-top: $(REV2_TOP_BUILD)/final/despina_rge.gds $(foreach corner,SS TT FF,$(REV2_TOP_BUILD)/views/despina_rge_$(corner).lib)
rev2-layouts: rev2-partition rev2-top
