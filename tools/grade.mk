# the 1.2 GHz grade: revision 2's RTL synthesized at 0.833 ns on the derived kit, then the layout flow of
# each level into its own build folder with the derived kit and SLVT (flow/grade.tcl)
GRADE_PARTITION_BUILD ?= build/rge_partition_1200
GRADE_TOP_BUILD ?= build/despina_rge_1200
GRADE_THREADS ?= 8
# the top's pins take their places from release 1.3's revision-2 top, named by absolute path so that no rule
# of revision 2 is asked to remake it; make signoff builds revision 2 first
GRADE_PIN_DEF ?= $(abspath $(REV2_TOP_BUILD)/final/despina_rge.def)

# $(call grade_synth_rule,LEVEL,BUILD,HARDENED BLOCKS)
define grade_synth_rule
$(2)/synth/$(1).v: build/rev2/src/rtl.txt constraints/$(1)_1200.func.sdc tools/synth.tcl tools/grade.mk $(KIT_ECO)/derive.log
	rm -rf $$(@D)
	mkdir -p $$(@D)
	printf '%s\n' $$(REV2_RTL_SOURCES) > $$(@D)/sources.f
	SYNTH_LIB_DIR=$(abspath $(KIT_ECO))/lib/NLDM SYNTH_BAN_LIST=$(abspath $(KIT_ECO))/ban_list.txt \
	  $(GATESYN) --run-record $$(@D)/run.json tools/synth.tcl $(1) $$(@D)/sources.f \
	    constraints/$(1)_1200.func.sdc $$(@D) $(THREADS) $(3) > $$(@D)/synth.log 2>&1 \
	    || { tail -n 20 $$(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $$(@D)/synth.log || true
endef

$(eval $(call grade_synth_rule,rge_partition,$(GRADE_PARTITION_BUILD),))
$(eval $(call grade_synth_rule,despina_rge,$(GRADE_TOP_BUILD),rge_partition))

GRADE_PARTITION_MAKE = $(MAKE) PNR_BUILD=$(GRADE_PARTITION_BUILD) \
	PNR_NETLIST=$(GRADE_PARTITION_BUILD)/synth/rge_partition.v PNR_SDC=constraints/rge_partition_1200.func.sdc \
	PNR_THREADS=$(GRADE_THREADS) PNR_GRADE_KIT=$(abspath $(KIT_ECO))

.PHONY: grade-synth grade-partition-place grade-partition-final grade-partition-views
grade-synth: $(GRADE_PARTITION_BUILD)/synth/rge_partition.v $(GRADE_TOP_BUILD)/synth/despina_rge.v

grade-partition-place: $(GRADE_PARTITION_BUILD)/synth/rge_partition.v
	$(GRADE_PARTITION_MAKE) pnr-report

grade-partition-final: $(GRADE_PARTITION_BUILD)/synth/rge_partition.v
	$(GRADE_PARTITION_MAKE) pnr-final

grade-partition-views: $(GRADE_PARTITION_BUILD)/synth/rge_partition.v grade-partition-final
	$(GRADE_PARTITION_MAKE) pnr-views

GRADE_TOP_MAKE = $(MAKE) TOP_BUILD=$(GRADE_TOP_BUILD) TOP_NETLIST=$(GRADE_TOP_BUILD)/synth/despina_rge.v \
	TOP_SDC=constraints/despina_rge_1200.func.sdc TOP_THREADS=$(GRADE_THREADS) PNR_GRADE_KIT=$(abspath $(KIT_ECO)) \
	PARTITION_BUILD=$(GRADE_PARTITION_BUILD) PARTITION_SDC=constraints/rge_partition_1200.func.sdc \
	PNR_GRADE_PINS=$(abspath $(GRADE_PIN_DEF))

.PHONY: grade-top-place grade-top-final grade-top-views
# each sub-make owns its folder: the top's waits for the partition's views, so that two never build one file
grade-top-place: $(GRADE_TOP_BUILD)/synth/despina_rge.v $(GRADE_PIN_DEF) grade-partition-views
	$(GRADE_TOP_MAKE) top-report

grade-top-final: $(GRADE_TOP_BUILD)/synth/despina_rge.v $(GRADE_PIN_DEF) grade-partition-views
	$(GRADE_TOP_MAKE) top-final

grade-top-views: $(GRADE_TOP_BUILD)/synth/despina_rge.v $(GRADE_PIN_DEF) grade-top-final
	$(GRADE_TOP_MAKE) top-views
