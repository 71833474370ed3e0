LAYPNR ?= laypnr
SPARES_BUILD ?= build/spare_checks
SPARES_THREADS ?= 1
# the final folders of the levels to check, each with its database and spares.txt
SPARES_PARTITION ?= build/rge_partition/final
SPARES_TOP ?= build/despina_rge/final
# each fault and the failure that it must give
SPARES_FAULTS := \
	rge_partition:tests/cases/spares_group_removed.tcl:'listed spares are not in the layout' \
	rge_partition:tests/cases/spares_quarter_thinned.tcl:'holds [0-9]+ spare (gates|flops)' \
	rge_partition:tests/cases/spares_input_floating.tcl:'is not tied to the tie cell' \
	despina_rge:tests/cases/spares_group_removed.tcl:'listed spares are not in the layout' \
	despina_rge:tests/cases/spares_input_floating.tcl:'is not tied to the tie cell' \
	despina_rge:tests/cases/spares_wrong_clock.tcl:'is clocked from .clk_core., *listed on clk_ni'

# after a metal patch each final folder also lists the spares in use (spares_used.txt), which SPARES_USED=1 reads
SPARES_USED ?=
ifneq ($(SPARES_USED),)
SPARES_FAULTS += rge_partition:tests/cases/spares_used_tied.tcl:'listed in use, but its Y drives nothing' \
	despina_rge:tests/cases/spares_used_tied.tcl:'listed in use, but its Y drives nothing'
endif

# one check of a level, with its log beside the report: final folder, design, report, edits
spares_check = mkdir -p $$(dirname $(3)) && SPARES_DB=$$(realpath -m $(1)/$(2).odb) SPARES_LIST=$$(realpath -m $(1)/spares.txt) \
	SPARES_USED=$(if $(SPARES_USED),$$(realpath -m $(1)/spares_used.txt)) \
	SPARES_OUT=$$(realpath -m $(3)) SPARES_EDITS=$(if $(4),$$(realpath $(4))) \
	$(LAYPNR) -threads $(SPARES_THREADS) -exit scripts/check_spares.tcl > $$(dirname $(3))/$$(basename $(3) .rpt).log 2>&1

.PHONY: check-spares check-spares-faults
check-spares: $(SPARES_PARTITION)/rge_partition.odb $(SPARES_TOP)/despina_rge.odb
	@rm -f $(SPARES_BUILD)/rge_partition.* $(SPARES_BUILD)/despina_rge.*
	@status=0; for level in rge_partition:$(SPARES_PARTITION) despina_rge:$(SPARES_TOP); do \
	  design=$${level%%:*}; folder=$${level#*:}; \
	  $(call spares_check,$$folder,$$design,$(SPARES_BUILD)/$$design.rpt,) || status=1; \
	  grep -vE '^(\[INFO|generated-by|read )' $(SPARES_BUILD)/$$design.log; echo; \
	done; exit $$status

check-spares-faults: $(SPARES_PARTITION)/rge_partition.odb $(SPARES_TOP)/despina_rge.odb
	@rm -rf $(SPARES_BUILD)/faults
	@for fault in $(SPARES_FAULTS); do \
	  design=$${fault%%:*}; rest=$${fault#*:}; edits=$${rest%%:*}; wanted=$${rest#*:}; \
	  folder=$$([ $$design = rge_partition ] && echo $(SPARES_PARTITION) || echo $(SPARES_TOP)); \
	  report=$(SPARES_BUILD)/faults/$${design}_$$(basename $$edits .tcl).rpt; \
	  if $(call spares_check,$$folder,$$design,$$report,$$edits); then \
	    echo "check_spares passed $$design with $$edits"; exit 1; fi; \
	  echo "$$design $$edits:"; grep -hE '^(edit|FAIL|Error)' $${report%.rpt}.log; \
	  grep -qE "^FAIL .*$$wanted" $${report%.rpt}.log || { echo "$$edits failed for another cause"; exit 1; }; \
	done
