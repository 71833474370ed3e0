# the partition's own bench: head-of-order latency at its ports, in Verilator and in Poppy
POPPY ?= poppy
# core clock period of the benches, in ns
PARTITION_BENCH_PERIOD ?= 0.909
PARTITION_BENCH_BUILD ?= build/partition_bench
PARTITION_BENCH_TESTS := latency workload queued_head
PARTITION_BENCH_UNMATCHED ?= tests/cases/partition_bench_unmatched.patch
PARTITION_BENCH_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/rge_partition.json"))["files"]))')
PARTITION_BENCH_FILES := model/rge_ref_pkg.sv tb/despina_rge_bench_pkg.sv tb/rge_requester.sv tb/rge_port_latency.sv \
	tb/partition/rge_partition_network.sv tb/partition/rge_partition_tb.sv
PARTITION_BENCH_MODELS = $(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard tb/cells/*.sv))

# $(call partition_bench_build,FOLDER,SOURCE ROOT)
partition_bench_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS) --top-module rge_partition_tb \
	--Mdir $(1) -o bench $(addprefix $(2)/,$(PARTITION_BENCH_MODELS) $(PARTITION_BENCH_RTL) $(PARTITION_BENCH_FILES)) \
	> $(1).build.log

# $(call partition_bench_copy,FOLDER,PATCH): sources patched in a copy
partition_bench_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl model tb $(1)/ && patch -s -d $(1) -p1 < $(2)

partition_figure = awk '/^FIGURE partition_head_latency_cycles / { print $$3 }' $(1)
partition_verdict = grep -v '^- ' $(1) | tail -n 1

.PHONY: partition-bench partition-bench-bound partition-bench-sim partition-bench-stages partition-bench-unmatched \
	partition-bench-queued-bound

partition-bench:
	rm -rf $(PARTITION_BENCH_BUILD)/rtl
	mkdir -p $(PARTITION_BENCH_BUILD)
	$(call partition_bench_build,$(PARTITION_BENCH_BUILD)/rtl,.)
	for test in $(PARTITION_BENCH_TESTS); do \
	  $(PARTITION_BENCH_BUILD)/rtl/bench +test=$$test +period_ns=$(PARTITION_BENCH_PERIOD) > $(PARTITION_BENCH_BUILD)/rtl.$$test.log 2>&1; \
	  grep -E '^(FIGURE|partition head)' $(PARTITION_BENCH_BUILD)/rtl.$$test.log; \
	  $(call partition_verdict,$(PARTITION_BENCH_BUILD)/rtl.$$test.log) | grep -qx 'BENCH PASS' || exit 1; \
	  grep -q '^FIGURE partition_head_latency_cycles ' $(PARTITION_BENCH_BUILD)/rtl.$$test.log || exit 1; \
	done

# the latency run held to the bound of 8 cycles, which the return path's faults must break
partition-bench-bound:
	rm -rf $(PARTITION_BENCH_BUILD)/bound
	mkdir -p $(PARTITION_BENCH_BUILD)
	$(call partition_bench_build,$(PARTITION_BENCH_BUILD)/bound,.)
	$(PARTITION_BENCH_BUILD)/bound/bench +test=latency +period_ns=$(PARTITION_BENCH_PERIOD) +partition_latency_bound=8 \
	  > $(PARTITION_BENCH_BUILD)/bound.latency.log 2>&1 || true
	grep -E '^(FIGURE partition|BENCH FAIL)' $(PARTITION_BENCH_BUILD)/bound.latency.log | head -n 3
	$(call partition_verdict,$(PARTITION_BENCH_BUILD)/bound.latency.log) | grep -qx 'BENCH PASS'

partition-bench-sim:
	mkdir -p $(PARTITION_BENCH_BUILD)/sim
	printf '%s\n' $(PARTITION_BENCH_MODELS) $(PARTITION_BENCH_RTL) $(PARTITION_BENCH_FILES) > $(PARTITION_BENCH_BUILD)/sim/files.f
	for test in $(PARTITION_BENCH_TESTS); do \
	  $(POPPY) sim -f $(PARTITION_BENCH_BUILD)/sim/files.f --top rge_partition_tb --timescale 1ns/1ps --seed 1 \
	    --threads 1 --build-threads $(THREADS) +test=$$test +period_ns=$(PARTITION_BENCH_PERIOD) > $(PARTITION_BENCH_BUILD)/sim/$$test.log 2>&1 \
	    || { tail -n 5 $(PARTITION_BENCH_BUILD)/sim/$$test.log; exit 1; }; \
	  grep -E '^(FIGURE|partition head)' $(PARTITION_BENCH_BUILD)/sim/$$test.log; \
	  tail -n 1 $(PARTITION_BENCH_BUILD)/sim/$$test.log | grep -qx 'BENCH PASS' || exit 1; \
	done

# one and four more register stages in front of the return path: the latency run's figure rises by one, then past 8
partition-bench-stages: partition-bench
	for fault in return_extra_cycle return_extra_stages; do \
	  $(call partition_bench_copy,$(PARTITION_BENCH_BUILD)/$$fault,tests/faults/$$fault.patch) || exit 1; \
	  $(call partition_bench_build,$(PARTITION_BENCH_BUILD)/$$fault/obj,$(PARTITION_BENCH_BUILD)/$$fault) || exit 1; \
	  $(PARTITION_BENCH_BUILD)/$$fault/obj/bench +test=latency +period_ns=$(PARTITION_BENCH_PERIOD) > $(PARTITION_BENCH_BUILD)/$$fault.latency.log 2>&1; \
	done
	clean=$$($(call partition_figure,$(PARTITION_BENCH_BUILD)/rtl.latency.log)); \
	one=$$($(call partition_figure,$(PARTITION_BENCH_BUILD)/return_extra_cycle.latency.log)); \
	four=$$($(call partition_figure,$(PARTITION_BENCH_BUILD)/return_extra_stages.latency.log)); \
	echo "partition_head_latency_cycles in the latency run: $$clean clean, $$one with one stage, $$four with four"; \
	test -n "$$one" && test -n "$$four" && test "$$one" -eq $$((clean + 1)) && test "$$four" -gt 8

# a stand-in that keeps no list offsets for the port monitor gives no sample, and the run must fail
partition-bench-unmatched:
	$(call partition_bench_copy,$(PARTITION_BENCH_BUILD)/unmatched,$(PARTITION_BENCH_UNMATCHED))
	$(call partition_bench_build,$(PARTITION_BENCH_BUILD)/unmatched/obj,$(PARTITION_BENCH_BUILD)/unmatched)
	$(PARTITION_BENCH_BUILD)/unmatched/obj/bench +test=latency +period_ns=$(PARTITION_BENCH_PERIOD) > $(PARTITION_BENCH_BUILD)/unmatched.latency.log 2>&1 || true
	grep -m 1 'BENCH FAIL.*no head-of-order value was measured at the partition ports' $(PARTITION_BENCH_BUILD)/unmatched.latency.log
	$(call partition_verdict,$(PARTITION_BENCH_BUILD)/unmatched.latency.log) | grep -v -qx 'BENCH PASS'

# the directed head cases held one cycle under their figures of 14 cycles behind three flits and 5 on an idle
# return path during a run of tag writes, and the run must fail on both
partition-bench-queued-bound: partition-bench
	$(PARTITION_BENCH_BUILD)/rtl/bench +test=queued_head +period_ns=$(PARTITION_BENCH_PERIOD) +queued_head_bound=13 \
	  +idle_run_bound=4 > $(PARTITION_BENCH_BUILD)/queued_bound.log 2>&1 || true
	grep -m 1 'BENCH FAIL.*queued_run: .* bound 13$$' $(PARTITION_BENCH_BUILD)/queued_bound.log
	grep -m 1 'BENCH FAIL.*idle_run: .* bound 4$$' $(PARTITION_BENCH_BUILD)/queued_bound.log
	$(call partition_verdict,$(PARTITION_BENCH_BUILD)/queued_bound.log) | grep -v -qx 'BENCH PASS'

# revision 2: the same runs and the order of urgent and full lists, built from the patched copy
.PHONY: partition-bench-rev2
partition-bench-rev2: rev2-source
	rm -rf $(PARTITION_BENCH_BUILD)/rev2
	mkdir -p $(PARTITION_BENCH_BUILD)
	$(call partition_bench_build,$(PARTITION_BENCH_BUILD)/rev2,$(REV2_SOURCE))
	for test in $(PARTITION_BENCH_TESTS) urgent_order; do \
	  $(PARTITION_BENCH_BUILD)/rev2/bench +test=$$test +period_ns=$(PARTITION_BENCH_PERIOD) > $(PARTITION_BENCH_BUILD)/rev2.$$test.log 2>&1; \
	  grep -E '^(FIGURE|partition head|traffic|note)' $(PARTITION_BENCH_BUILD)/rev2.$$test.log; \
	  $(call partition_verdict,$(PARTITION_BENCH_BUILD)/rev2.$$test.log) | grep -qx 'BENCH PASS' || exit 1; \
	done
	for test in $(PARTITION_BENCH_TESTS); do \
	  grep -q '^FIGURE partition_head_latency_cycles ' $(PARTITION_BENCH_BUILD)/rev2.$$test.log || exit 1; \
	done

# the latency run of revision 2 held to the bound of 8 cycles, which the return path's faults must break
.PHONY: partition-bench-bound-rev2
partition-bench-bound-rev2: rev2-source
	rm -rf $(PARTITION_BENCH_BUILD)/bound_rev2
	mkdir -p $(PARTITION_BENCH_BUILD)
	$(call partition_bench_build,$(PARTITION_BENCH_BUILD)/bound_rev2,$(REV2_SOURCE))
	$(PARTITION_BENCH_BUILD)/bound_rev2/bench +test=latency +period_ns=$(PARTITION_BENCH_PERIOD) +partition_latency_bound=8 \
	  > $(PARTITION_BENCH_BUILD)/bound_rev2.latency.log 2>&1 || true
	grep -E '^(FIGURE partition|BENCH FAIL)' $(PARTITION_BENCH_BUILD)/bound_rev2.latency.log | head -n 3
	$(call partition_verdict,$(PARTITION_BENCH_BUILD)/bound_rev2.latency.log) | grep -qx 'BENCH PASS'
