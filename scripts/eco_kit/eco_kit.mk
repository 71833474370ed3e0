KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_ECO ?= build/kit_eco
KIT_ECO_JOBS ?= 4
KIT_ECO_FAULTS := $(KIT_ECO)/faults
KIT_ECO_SCRIPTS := scripts/eco_kit/derive.py scripts/eco_kit/liberty.py scripts/eco_kit/rc_rules.py

.PHONY: kit-eco kit-eco-faults
kit-eco: $(KIT_ECO)/rc_compare.txt

# the folder is complete only once the script has finished, so the log is written last
$(KIT_ECO)/derive.log: $(KIT_ECO_SCRIPTS)
	@mkdir -p $(KIT_ECO)
	@python3 scripts/eco_kit/derive.py --kit $(KIT_DIR) --out $(KIT_ECO) --jobs $(KIT_ECO_JOBS) > $@.partial \
	  || { cat $@.partial; exit 1; }
	@mv $@.partial $@
	@grep -v '^banned ' $@

$(KIT_ECO)/ban_list.txt $(KIT_ECO)/dont_use.txt $(KIT_ECO)/setRC_eco.tcl $(KIT_ECO)/rcx_eco.rules: $(KIT_ECO)/derive.log ;

$(KIT_ECO)/rc_compare.txt: scripts/eco_kit/compare_rc.py $(KIT_ECO)/setRC_eco.tcl $(KIT_ECO)/rcx_eco.rules
	@python3 scripts/eco_kit/compare_rc.py --kit $(KIT_DIR) --set-rc $(KIT_ECO)/setRC_eco.tcl \
	  --rules $(KIT_ECO)/rcx_eco.rules > $@.partial || { cat $@.partial; exit 1; }
	@mv $@.partial $@
	@cat $@

# each faulty copy of the derived rules must fail the comparison
kit-eco-faults: $(KIT_ECO)/derive.log
	@rm -rf $(KIT_ECO_FAULTS)
	@python3 tests/cases/eco_rc_faults.py $(KIT_ECO) $(KIT_ECO_FAULTS)
	@for rules in m6_scaled m3_unscaled m4_resistance truncated; do \
	  if python3 scripts/eco_kit/compare_rc.py --kit $(KIT_DIR) --set-rc $(KIT_ECO)/setRC_eco.tcl \
	    --rules $(KIT_ECO_FAULTS)/$$rules.rules > $(KIT_ECO_FAULTS)/$$rules.txt; then \
	    echo "rc compare passed with $$rules.rules"; exit 1; fi; \
	  echo "$$rules.rules:"; grep -m 2 FAIL $(KIT_ECO_FAULTS)/$$rules.txt; \
	done
	@if python3 scripts/eco_kit/compare_rc.py --kit $(KIT_DIR) --set-rc $(KIT_ECO_FAULTS)/m5_unscaled.tcl \
	  --rules $(KIT_ECO)/rcx_eco.rules > $(KIT_ECO_FAULTS)/m5_unscaled.txt; then \
	  echo "rc compare passed with m5_unscaled.tcl"; exit 1; fi
	@echo "m5_unscaled.tcl:"; grep -m 2 FAIL $(KIT_ECO_FAULTS)/m5_unscaled.txt

# banned cells and frozen macros and pins on the ECO layouts of both levels
ECO_CHECKS ?= build/eco_checks
PARTITION_START_DEF ?= build/rge_partition/final/rge_partition.def
TOP_START_DEF ?= build/despina_rge/final/despina_rge.def
PARTITION_ECO_DEF ?= build/rge_partition_eco/final/rge_partition.def
TOP_ECO_DEF ?= build/despina_rge_eco/final/despina_rge.def
BANNED_LAYOUTS ?= $(PARTITION_ECO_DEF) $(TOP_ECO_DEF)
BANNED_FAULTS := tests/cases/eco_banned_planted.def tests/cases/eco_banned_planted.v tests/cases/eco_banned_hold_buffer.def

.PHONY: check-banned check-banned-faults check-frozen-macros check-frozen-macros-faults
check-banned: $(KIT_ECO)/ban_list.txt
	@python3 scripts/eco_kit/check_banned.py --ban-list $< $(BANNED_LAYOUTS)

check-banned-faults: $(KIT_ECO)/ban_list.txt
	@for layout in $(BANNED_FAULTS); do \
	  if python3 scripts/eco_kit/check_banned.py --ban-list $< $$layout; then \
	    echo "banned cells passed with $$layout"; exit 1; fi; \
	done

check-frozen-macros:
	@python3 scripts/eco_kit/check_frozen.py $(PARTITION_START_DEF) $(PARTITION_ECO_DEF)
	@python3 scripts/eco_kit/check_frozen.py $(TOP_START_DEF) $(TOP_ECO_DEF)

# one macro moved by a site and one pin by a track, in copies of a level's start: start, master of the macro
frozen_faults = folder=$(ECO_CHECKS)/frozen_faults/$$(basename $(1) .def); \
	python3 tests/cases/eco_frozen_faults.py $(1) $$folder $(2) || exit 1; \
	for fault in moved_macro:macro moved_pin:pin; do \
	  def=$$folder/$${fault%%:*}.def; \
	  if python3 scripts/eco_kit/check_frozen.py $(1) $$def > $${def%.def}.txt; then \
	    echo "frozen macros passed with $$def"; exit 1; fi; \
	  grep "^FAIL $${fault\#\#*:} " $${def%.def}.txt || { echo "$$def failed for another reason"; cat $${def%.def}.txt; exit 1; }; \
	done

check-frozen-macros-faults:
	@rm -rf $(ECO_CHECKS)/frozen_faults
	@$(call frozen_faults,$(PARTITION_START_DEF),fakeram_256x64)
	@$(call frozen_faults,$(TOP_START_DEF),rge_partition)
