# head-of-order latency at the partition ports: the bench with its port monitors bound
LATENCY_BUILD ?= build/latency
LATENCY_TESTS := latency workload
LATENCY_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LATENCY_BENCH = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	tb/rge_port_latency.sv tb/rge_head_latency_cover.sv tb/rge_latency_bind.sv
LATENCY_MODELS = $(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard tb/cells/*.sv))

# $(call latency_build,FOLDER,SOURCE ROOT): the bench from the RTL and bench files under SOURCE ROOT
latency_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 --top-module despina_rge_tb \
	-I$(2)/rtl -I$(2)/model -I$(2)/tb --Mdir $(1) -o bench $(LATENCY_MODELS) $(addprefix $(2)/,$(LATENCY_RTL) $(LATENCY_BENCH)) \
	> $(1).build.log

# the verdict is the last line before the simulator's own report
latency_verdict = grep -v '^- ' $(1) | tail -n 1

.PHONY: bench-latency bench-latency-fault bench-latency-unmatched

bench-latency:
	rm -rf $(LATENCY_BUILD)/rtl
	mkdir -p $(LATENCY_BUILD)
	$(call latency_build,$(LATENCY_BUILD)/rtl,.)
	for test in $(LATENCY_TESTS); do \
	  $(LATENCY_BUILD)/rtl/bench +test=$$test +period_ns=0.909 > $(LATENCY_BUILD)/rtl.$$test.log 2>&1; \
	  grep -E '^(FIGURE partition|partition head|a_head)' $(LATENCY_BUILD)/rtl.$$test.log; \
	  $(call latency_verdict,$(LATENCY_BUILD)/rtl.$$test.log) | grep -qx 'BENCH PASS' || exit 1; \
	  grep -q '^FIGURE partition_head_latency_cycles ' $(LATENCY_BUILD)/rtl.$$test.log || exit 1; \
	done

# one more register stage in front of the return path: the figure must rise, and a bound at the clean figure must fail
bench-latency-fault: bench-latency
	rm -rf $(LATENCY_BUILD)/fault
	mkdir -p $(LATENCY_BUILD)/fault
	cp -r rtl model tb $(LATENCY_BUILD)/fault/
	patch -d $(LATENCY_BUILD)/fault -p1 < tests/faults/return_extra_cycle.patch
	$(call latency_build,$(LATENCY_BUILD)/fault/obj,$(LATENCY_BUILD)/fault)
	$(LATENCY_BUILD)/fault/obj/bench +test=latency +period_ns=0.909 > $(LATENCY_BUILD)/fault.latency.log 2>&1 || true
	clean=$$(awk '/^FIGURE partition_head_latency_cycles / { print $$3 }' $(LATENCY_BUILD)/rtl.latency.log); \
	fault=$$(awk '/^FIGURE partition_head_latency_cycles / { print $$3 }' $(LATENCY_BUILD)/fault.latency.log); \
	echo "partition_head_latency_cycles: $$clean clean, $$fault with the extra stage"; \
	test -n "$$fault" && test "$$fault" -gt "$$clean" || exit 1; \
	$(LATENCY_BUILD)/fault/obj/bench +test=latency +period_ns=0.909 +partition_latency_bound=$$clean \
	  > $(LATENCY_BUILD)/fault.bound.log 2>&1 || true
	grep -m 1 'BENCH FAIL.*bound' $(LATENCY_BUILD)/fault.bound.log
	$(call latency_verdict,$(LATENCY_BUILD)/fault.bound.log) | grep -v -qx 'BENCH PASS'

# a bench that cannot match flits to requests takes no sample, and the run must fail
bench-latency-unmatched:
	rm -rf $(LATENCY_BUILD)/unmatched
	mkdir -p $(LATENCY_BUILD)/unmatched
	cp -r rtl model tb $(LATENCY_BUILD)/unmatched/
	patch -d $(LATENCY_BUILD)/unmatched -p1 < tests/cases/port_latency_unmatched.patch
	$(call latency_build,$(LATENCY_BUILD)/unmatched/obj,$(LATENCY_BUILD)/unmatched)
	$(LATENCY_BUILD)/unmatched/obj/bench +test=latency +period_ns=0.909 > $(LATENCY_BUILD)/unmatched.latency.log 2>&1 || true
	grep -m 1 'BENCH FAIL.*no head-of-order value was measured at a partition port' $(LATENCY_BUILD)/unmatched.latency.log
	$(call latency_verdict,$(LATENCY_BUILD)/unmatched.latency.log) | grep -v -qx 'BENCH PASS'
