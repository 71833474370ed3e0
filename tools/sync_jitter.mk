POPPY ?= poppy
VERILATOR ?= verilator
THREADS ?= 4

SYNC_JITTER_BUILD ?= build/sync_jitter
SYNC_JITTER_SIM ?= poppy
SYNC_JITTER_TESTS ?= reset_ni reset_core interleave4 interleave32
SYNC_JITTER_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
SYNC_JITTER_FAULT_TESTS ?= reset_core
SYNC_JITTER_FAULT_SEEDS ?= $(shell seq 1 40)
SYNC_JITTER_FAULT := tests/cases/sync_jitter_no_hold.patch
SYNC_JITTER_MUTANTS := $(sort $(wildcard tests/cases/sync_jitter_mutant_*.patch)) tests/cases/sync_jitter_ni_clear.patch
SYNC_JITTER_INPUTS := design.json $(wildcard rtl/*.sv tb/*.sv model/*.sv) tb/sim/rge_sync.sv tools/sync_jitter.mk

.PHONY: sync-jitter sync-jitter-zero sync-jitter-verilator sync-jitter-faults sync-jitter-mutants sync-jitter-mutant-run

# file list of the bench with the synchronizer model in place of the RTL one: folder, RTL folder, model folder
sync_jitter_files = mkdir -p $(1) && { \
	  jq -r '.files[]' design.json | sed -e 's|^rtl/rge_sync\.sv$$|$(3)/rge_sync.sv|' -e 's|^rtl/\([^/]*\)$$|$(2)/\1|'; \
	  jq -r '.macros[].model[]?' design.json | sort -u; \
	  ls tb/cells/*.sv; \
	  jq -r '.bench.files[]' design.json; } > $(1)/files.f \
	&& grep -qx '$(3)/rge_sync.sv' $(1)/files.f && grep -qx 'tb/despina_rge_tb.sv' $(1)/files.f

sync_jitter_defines = $(if $(filter jitter,$(1)),-DRGE_SYNC_JITTER)
sync_jitter_report = $(if $(filter jitter,$(1)),+sync_jitter_report)

# one run: folder, mode, simulator
sync_jitter_exec_poppy = $(POPPY) sim -f $(1)/files.f --top despina_rge_tb --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) \
	$(call sync_jitter_defines,$(2)) --seed $$seed +test=$$test $(call sync_jitter_report,$(2))
sync_jitter_exec_verilator = $(1)/obj/bench +verilator+seed+$$seed +test=$$test $(call sync_jitter_report,$(2))

# the options of the sign-off bench build
sync_jitter_build_verilator = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	$(call sync_jitter_defines,$(2)) --top-module despina_rge_tb -Mdir $(1)/obj -o bench -j $(THREADS) \
	-f $(1)/files.f > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }

# a run that never started is an error, and so is a jitter run that passed without a late capture
define sync_jitter_sweep
	rm -rf $(1)
	$(call sync_jitter_files,$(1),$(2),$(3))
	$(if $(filter verilator,$(5)),$(call sync_jitter_build_verilator,$(1),$(4)))
	for test in $(6); do for seed in $(7); do \
	  log=$(1)/$$test.$$seed.log; \
	  timeout 600 $(call sync_jitter_exec_$(5),$(1),$(4)) > $$log 2>&1; status=$$?; \
	  if ! grep -q "^test $$test:" $$log; then verdict=ERROR; \
	  elif [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=PASS; \
	  else verdict=FAIL; fi; \
	  late=$$(awk '/^sync jitter:/ { late += $$(NF - 2) } END { print late + 0 }' $$log); \
	  if [ $(4) = jitter ] && [ $$verdict = PASS ] && [ $$late -eq 0 ]; then verdict=ERROR; fi; \
	  printf '%-13s %3s  %-5s %6s  %s\n' $$test $$seed $$verdict $$late \
	    "$$(grep -m 1 -E '^BENCH FAIL at|^FATAL|error:|^%Error|^ERROR' $$log)"; \
	done; done > $(1)/partial.txt
	mv $(1)/partial.txt $(1)/results.txt
endef

sync_jitter_missed = ^[^ ]+ +[0-9]+  (FAIL|ERROR)
sync_jitter_broken = ^[^ ]+ +[0-9]+  ERROR

# a copy of the RTL and of the model with one patch applied: folder, patch
sync_jitter_copy = rm -rf $(1) && mkdir -p $(1)/tb && cp -r rtl $(1)/rtl && cp -r tb/sim $(1)/tb/sim \
	&& patch -s -p1 -d $(1) < $(2)

# runs that pass on the RTL and fail on a copy: baseline, copy
sync_jitter_caught = awk 'NR == FNR { base[$$1 " " $$2] = $$3; next } $$3 == "FAIL" && base[$$1 " " $$2] == "PASS"' $(1) $(2)

# the RTL, folder named simulator_mode
$(SYNC_JITTER_BUILD)/clean/%/results.txt: $(SYNC_JITTER_INPUTS)
	$(call sync_jitter_sweep,$(@D),rtl,tb/sim,$(word 2,$(subst _, ,$*)),$(word 1,$(subst _, ,$*)),$(SYNC_JITTER_TESTS),$(SYNC_JITTER_SEEDS))

sync_jitter_verdict = cat $(1) && ! grep -qE '$(sync_jitter_missed)' $(1)

sync-jitter: $(SYNC_JITTER_BUILD)/clean/poppy_jitter/results.txt
	@$(call sync_jitter_verdict,$<)

sync-jitter-zero: $(SYNC_JITTER_BUILD)/clean/poppy_zero/results.txt
	@$(call sync_jitter_verdict,$<)

sync-jitter-verilator: $(SYNC_JITTER_BUILD)/clean/verilator_jitter/results.txt
	@$(call sync_jitter_verdict,$<)

# without the pointer hold, a jitter run that passes on the RTL must fail. the race shows in few seeds, so this
# target runs more of them, each on the RTL and on the faulty copy.
SYNC_JITTER_NO_HOLD := $(SYNC_JITTER_BUILD)/no_hold

sync-jitter-faults:
	$(call sync_jitter_copy,$(SYNC_JITTER_NO_HOLD),$(SYNC_JITTER_FAULT))
	$(call sync_jitter_sweep,$(SYNC_JITTER_NO_HOLD)/rtl_jitter,rtl,tb/sim,jitter,$(SYNC_JITTER_SIM),$(SYNC_JITTER_FAULT_TESTS),$(SYNC_JITTER_FAULT_SEEDS))
	$(call sync_jitter_sweep,$(SYNC_JITTER_NO_HOLD)/rtl_zero,rtl,tb/sim,zero,$(SYNC_JITTER_SIM),$(SYNC_JITTER_FAULT_TESTS),$(SYNC_JITTER_FAULT_SEEDS))
	$(call sync_jitter_sweep,$(SYNC_JITTER_NO_HOLD)/jitter,$(SYNC_JITTER_NO_HOLD)/rtl,$(SYNC_JITTER_NO_HOLD)/tb/sim,jitter,$(SYNC_JITTER_SIM),$(SYNC_JITTER_FAULT_TESTS),$(SYNC_JITTER_FAULT_SEEDS))
	$(call sync_jitter_sweep,$(SYNC_JITTER_NO_HOLD)/zero,$(SYNC_JITTER_NO_HOLD)/rtl,$(SYNC_JITTER_NO_HOLD)/tb/sim,zero,$(SYNC_JITTER_SIM),$(SYNC_JITTER_FAULT_TESTS),$(SYNC_JITTER_FAULT_SEEDS))
	@! grep -hE '$(sync_jitter_broken)' $(SYNC_JITTER_NO_HOLD)/*/results.txt
	@for mode in zero jitter; do \
	  echo "$$mode: $$(grep -c ' FAIL ' $(SYNC_JITTER_NO_HOLD)/rtl_$$mode/results.txt) of $(words $(SYNC_JITTER_FAULT_SEEDS)) runs fail on the RTL, these fail only without the hold:"; \
	  $(call sync_jitter_caught,$(SYNC_JITTER_NO_HOLD)/rtl_$$mode/results.txt,$(SYNC_JITTER_NO_HOLD)/$$mode/results.txt) | sed 's/^/  /'; \
	done
	@$(call sync_jitter_caught,$(SYNC_JITTER_NO_HOLD)/rtl_jitter/results.txt,$(SYNC_JITTER_NO_HOLD)/jitter/results.txt) | grep -q . \
	  || { echo "$(SYNC_JITTER_FAULT) passed every jitter run that the RTL passes"; exit 1; }

# the crossing mutants that the sign-off draw left alive, each with the runs that catch it
sync-jitter-mutants: $(SYNC_JITTER_BUILD)/clean/$(SYNC_JITTER_SIM)_jitter/results.txt
	@for mutant in $(SYNC_JITTER_MUTANTS); do \
	  folder=$(SYNC_JITTER_BUILD)/mutants/$$(basename $$mutant .patch); \
	  $(call sync_jitter_copy,$$folder,$$mutant) || exit 1; \
	  $(MAKE) --no-print-directory -s -f tools/sync_jitter.mk sync-jitter-mutant-run SYNC_JITTER_COPY=$$folder || exit 1; \
	  caught=$$($(call sync_jitter_caught,$<,$$folder/jitter/results.txt) | wc -l); \
	  echo "$$mutant: caught by $$caught of $$(wc -l < $$folder/jitter/results.txt) jitter runs"; \
	  $(call sync_jitter_caught,$<,$$folder/jitter/results.txt) | sed 's/^/  /'; \
	done

sync-jitter-mutant-run:
	$(call sync_jitter_sweep,$(SYNC_JITTER_COPY)/jitter,$(SYNC_JITTER_COPY)/rtl,$(SYNC_JITTER_COPY)/tb/sim,jitter,$(SYNC_JITTER_SIM),$(SYNC_JITTER_TESTS),$(SYNC_JITTER_SEEDS))
	@! grep -hE '$(sync_jitter_broken)' $(SYNC_JITTER_COPY)/jitter/results.txt
