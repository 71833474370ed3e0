# checks that four surviving mutants change nothing that the ports show: the bench with tb/rge_equivalence_bind.sv
MUTANT_EQ_BUILD ?= build/mutant_equivalence
MUTANT_EQ_SEEDS ?= 1 2 3 4
MUTANT_EQ_SEED_TESTS := reset_core reset_ni
MUTANT_EQ_JITTER_TESTS := reset_core reset_ni interleave4
MUTANT_EQ_CHECKS := skid_edge tag_reset inbound_flush flush_sync
MUTANT_EQ_TESTS = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
MUTANT_EQ_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MUTANT_EQ_BENCH = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	tb/rge_skid_edge_check.sv tb/rge_tag_reset_check.sv tb/rge_inbound_flush_check.sv tb/rge_flush_sync_check.sv \
	tb/rge_equivalence_bind.sv
MUTANT_EQ_MODELS = $(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard tb/cells/*.sv))

# $(call mutant_eq_build,FOLDER,SOURCE ROOT,MODE): the bench with the checks bound, in zero delay or with the
# synchronizer model that settles late
mutant_eq_sources = $(addprefix $(2)/,$(MUTANT_EQ_MODELS) $(MUTANT_EQ_RTL) $(MUTANT_EQ_BENCH))
mutant_eq_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) \
	--top-module despina_rge_tb --Mdir $(1) -o bench \
	$(if $(filter jitter,$(3)),-DRGE_SYNC_JITTER $(patsubst $(2)/rtl/rge_sync.sv,$(2)/tb/sim/rge_sync.sv,$(call mutant_eq_sources,$(1),$(2))),$(call mutant_eq_sources,$(1),$(2))) \
	> $(1).build.log 2>&1 || { tail -n 20 $(1).build.log; exit 1; }

# $(call mutant_eq_run,FOLDER,TEST,SEED,MODE): one run, with its verdict and the checks' counts on one line. seed -
# keeps the bench's own seed, as the sign-off runs do.
mutant_eq_run = log=$(1)/$(2).$(3).log; \
	timeout 300 $(1)/bench +test=$(2) $$([ $(3) = - ] || echo +seed=$(3) +verilator+seed+$(3)) +period_ns=0.909 > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; else verdict=FAIL; fi; \
	counts=$$(for check in $(MUTANT_EQ_CHECKS); do \
	  awk -v check=$$check '$$1 == "equivalence" && $$3 == check { n++; sum += $$5 } END { printf "%s", n ? sum : "none" }' $$log; \
	  printf ' '; done); \
	printf '%-13s %4s  %-6s  %-4s  %s\n' $(2) $(3) $(4) $$verdict "$$counts"

.PHONY: mutant-equivalence mutant-equivalence-faults

# every run passes, and each check sees its mutant differ in some run
mutant-equivalence:
	rm -rf $(MUTANT_EQ_BUILD)/zero $(MUTANT_EQ_BUILD)/jitter
	mkdir -p $(MUTANT_EQ_BUILD)
	$(call mutant_eq_build,$(MUTANT_EQ_BUILD)/zero,.,zero)
	$(call mutant_eq_build,$(MUTANT_EQ_BUILD)/jitter,.,jitter)
	{ printf '%-13s %4s  %-6s  %-4s  %s\n' run seed delays pass "$(MUTANT_EQ_CHECKS)"; \
	  for test in $(MUTANT_EQ_TESTS); do $(call mutant_eq_run,$(MUTANT_EQ_BUILD)/zero,$$test,-,zero); done; \
	  for test in $(MUTANT_EQ_SEED_TESTS); do for seed in $(MUTANT_EQ_SEEDS); do \
	    $(call mutant_eq_run,$(MUTANT_EQ_BUILD)/zero,$$test,$$seed,zero); done; done; \
	  for test in $(MUTANT_EQ_JITTER_TESTS); do for seed in $(MUTANT_EQ_SEEDS); do \
	    $(call mutant_eq_run,$(MUTANT_EQ_BUILD)/jitter,$$test,$$seed,jitter); done; done; } > $(MUTANT_EQ_BUILD)/results.txt
	cat $(MUTANT_EQ_BUILD)/results.txt
	! grep -qE ' (FAIL|none)( |$$)' $(MUTANT_EQ_BUILD)/results.txt
	awk 'NR > 1 { for (i = 0; i < 4; i++) total[i] += $$(NF - 3 + i) } \
	  END { split("$(MUTANT_EQ_CHECKS)", name, " "); for (i = 0; i < 4; i++) { \
	    printf "%s: the mutant differs %d times over all runs, never where its reader takes it\n", name[i + 1], total[i]; \
	    if (total[i] == 0) bad = 1 } exit bad }' $(MUTANT_EQ_BUILD)/results.txt

# each check must fail on a copy in which its mutant's difference would be taken, patched with
# tests/cases/equivalence_CHECK.patch. the design's own assertions may fire too, so the run goes on past them.
MUTANT_EQ_FAULT_TEST_skid_edge := ordering
MUTANT_EQ_FAULT_TEST_tag_reset := reset_core
MUTANT_EQ_FAULT_TEST_inbound_flush := reset_core
MUTANT_EQ_FAULT_TEST_flush_sync := reset_ni
MUTANT_EQ_FAULT_MESSAGE_skid_edge := skid entry 1 read as the head in the cycle of its write
MUTANT_EQ_FAULT_MESSAGE_tag_reset := at an edge where the return path is out of reset
MUTANT_EQ_FAULT_MESSAGE_inbound_flush := before both inbound pointer clears
MUTANT_EQ_FAULT_MESSAGE_flush_sync := at an edge where the network port is out of reset

mutant-equivalence-faults: $(addprefix mutant-equivalence-fault-,$(MUTANT_EQ_CHECKS))

mutant-equivalence-fault-%:
	rm -rf $(MUTANT_EQ_BUILD)/fault_$*
	mkdir -p $(MUTANT_EQ_BUILD)/fault_$*
	cp -r rtl model tb $(MUTANT_EQ_BUILD)/fault_$*/
	patch -s -d $(MUTANT_EQ_BUILD)/fault_$* -p1 < tests/cases/equivalence_$*.patch
	$(call mutant_eq_build,$(MUTANT_EQ_BUILD)/fault_$*/obj,$(MUTANT_EQ_BUILD)/fault_$*,zero)
	timeout 300 $(MUTANT_EQ_BUILD)/fault_$*/obj/bench +test=$(MUTANT_EQ_FAULT_TEST_$*) +period_ns=0.909 \
	  +verilator+error+limit+1000 > $(MUTANT_EQ_BUILD)/fault_$*.log 2>&1 || true
	grep -m 1 '$(MUTANT_EQ_FAULT_MESSAGE_$*)' $(MUTANT_EQ_BUILD)/fault_$*.log
	! grep -qx 'BENCH PASS' $(MUTANT_EQ_BUILD)/fault_$*.log
