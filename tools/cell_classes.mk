LAYPNR ?= laypnr
CLASS_BUILD ?= build/cell_classes
# the level folders to count, each with synth/LEVEL.v; CLASS_SOURCE names another build root
CLASS_SOURCE ?= build
CLASS_LEVELS ?= rge_partition despina_rge
CLASS_STAGES := place cts route final
# percent of the placed cells that may be left without a class
CLASS_LIMIT ?= 0.1
CLASS_FAULT_DB := tests/cases/cell_classes_truncated.odb
CLASS_FAULT_EDITS := tests/cases/cell_classes_foreign_cells.tcl

# a trial folder names its design, as in CLASS_DESIGN_rge_partition_stitch=rge_partition
class_design = $(or $(CLASS_DESIGN_$(1)),$(1))
class_db = $(CLASS_SOURCE)/$(1)/$(2)/$(if $(filter final,$(2)),$(call class_design,$(1)),$(2)).odb

# the spare list of a stage: none at placement, the clock tree's list up to routing, and the final copy
class_spares = $(if $(filter place,$(2)),,$(CLASS_SOURCE)/$(1)/$(if $(filter final,$(2)),final,cts)/spares.txt)

# one count a database: level, stage, output, edits
class_count = CLASS_DB=$(abspath $(call class_db,$(1),$(2))) CLASS_NETLIST=$(abspath build/$(call class_design,$(1))/synth/$(call class_design,$(1)).v) \
	CLASS_OUT=$(abspath $(3)) CLASS_LIMIT=$(CLASS_LIMIT) CLASS_EDITS=$(if $(4),$(abspath $(4))) \
	CLASS_SPARES=$(if $(call class_spares,$(1),$(2)),$(abspath $(call class_spares,$(1),$(2)))) \
	$(LAYPNR) -threads 1 -exit scripts/cell_classes.tcl > $(basename $(3)).log 2>&1

.SECONDEXPANSION:
$(CLASS_BUILD)/%.tsv: $$(call class_db,$$(*D),$$(*F)) scripts/cell_classes.tcl
	@mkdir -p $(@D)
	@$(call class_count,$(*D),$(*F),$@) || { rm -f $@; grep -E '^(FAIL|Error)' $(basename $@).log; exit 1; }

# one table a level, a column a stage
$(CLASS_BUILD)/%.txt: $$(foreach stage,$(CLASS_STAGES),$(CLASS_BUILD)/$$*/$$(stage).tsv)
	@awk -F '\t' -v stages="$(CLASS_STAGES)" 'FNR == 1 { column++ } \
	  { if (!($$1 in row)) { order[++rows] = $$1 } row[$$1] = row[$$1] sprintf("%9s", $$2) } \
	  END { count = split(stages, names, " "); printf "%-52s", ""; for (i = 1; i <= count; i++) printf "%9s", names[i]; \
	    print ""; for (i = 1; i <= rows; i++) printf "%-52s%s\n", order[i], row[order[i]] }' $^ > $@
	@cat $@

.PHONY: cell-classes cell-classes-faults
cell-classes: $(foreach level,$(CLASS_LEVELS),$(CLASS_BUILD)/$(level).txt)

# an unreadable database, and one with cells that are named as spares but are not on the list, must both fail
cell-classes-faults:
	@mkdir -p $(CLASS_BUILD)/faults
	@if CLASS_DB=$(abspath $(CLASS_FAULT_DB)) CLASS_NETLIST=$(abspath build/rge_partition/synth/rge_partition.v) \
	  CLASS_OUT=$(abspath $(CLASS_BUILD)/faults/truncated.tsv) $(LAYPNR) -threads 1 -exit scripts/cell_classes.tcl \
	  > $(CLASS_BUILD)/faults/truncated.log 2>&1; then echo "cell_classes passed $(CLASS_FAULT_DB)"; exit 1; fi
	@grep -E '^(FAIL|Error)' $(CLASS_BUILD)/faults/truncated.log
	@if $(call class_count,rge_partition,final,$(CLASS_BUILD)/faults/foreign.tsv,$(CLASS_FAULT_EDITS)); then \
	  echo "cell_classes passed $(CLASS_FAULT_EDITS)"; exit 1; fi
	@grep -E '^FAIL' $(CLASS_BUILD)/faults/foreign.log
