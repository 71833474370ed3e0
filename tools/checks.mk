POPPY ?= poppy
OPENROAD ?= openroad
PNR_BUILD ?= build/rge_partition

CHECKS_BUILD ?= build/checks
# run-time copy of the kit's cell models, kept outside the repository
KIT_MODELS ?= /var/cache/rge/kit_models
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))
CHECK_RTL := $(sort $(wildcard rtl/*.sv))
CELL_MODELS := $(sort $(wildcard tb/cells/*.sv))

SCAN_DEF ?= $(PNR_BUILD)/place/place.def
# spares are added with the clock tree, so the placed partition has none to list
SCAN_SPARES ?=
SCAN_FAULTS := tests/cases/scan_cut_chain.tcl tests/cases/scan_gate_off.tcl tests/cases/scan_flop_off_chain.tcl
# the top as finished, with the partition's hand-off netlist in each partition instance, and the spare
# lists of both levels
SCAN_TOP_DEF ?= $(TOP_BUILD)/final/$(TOP_DESIGN).def
SCAN_TOP_SPARES ?= $(TOP_BUILD)/final/spares.txt
SCAN_PARTITION_SPARES ?= $(PARTITION_BUILD)/final/spares.txt
# asserted, these resets force the enable of every clock gate at the top, so they are held released and only
# scan_en keeps the gates open
SCAN_TOP_RELEASED := rst_core_n rst_ni_n rst_axi_n
SCAN_TOP_FAULTS := tests/cases/scan_cut_chain.tcl tests/cases/scan_top_partition_skipped.tcl \
	tests/cases/scan_top_mixed_clocks.tcl tests/cases/scan_gate_off.tcl tests/cases/scan_flop_off_chain.tcl
VT_INPUT ?= $(PNR_BUILD)/place/place.def
VT_FAULT := tests/cases/vt_share_slvt_heavy.v
RESET_X_RTL ?= rtl
RESET_X_FAULT := tests/cases/reset_x_bvalid_no_reset.patch
RESET_X_FAULT_OUTPUT := axi_bvalid

.PHONY: checks check-scan check-scan-faults check-scan-top check-scan-top-faults check-reset-x check-reset-x-faults \
	check-vt check-vt-faults
checks: check-scan check-scan-faults check-reset-x check-reset-x-faults \
	check-vt check-vt-faults

$(KIT_MODELS)/cells.f: scripts/scan_shift/kit_models.tcl
	tclsh $< $(KIT_VERILOG) $(KIT_MODELS)

# scan shift: chains traced from a stitched DEF, then shifted in the netlist: folder, edits
scan_shift = mkdir -p $(1) \
	&& SCAN_DEF=$(abspath $(SCAN_DEF)) SCAN_OUT=$$(realpath -m $(1)) SCAN_EDITS=$(if $(2),$$(realpath $(2))) \
	  SCAN_SPARES=$(if $(SCAN_SPARES),$(abspath $(SCAN_SPARES))) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/scan_shift/chains.tcl > $(1)/chains.log 2>&1 \
	&& $(POPPY) sim -f $(KIT_MODELS)/cells.f $(CHECK_MACRO_MODELS) $(1)/netlist.v $(1)/scan_dut.sv \
	  scripts/scan_shift/scan_shift_tb.sv +incdir+$(1) --top scan_shift_tb -nospecify --seed 1 > $(1)/sim.log 2>&1

check-scan: $(KIT_MODELS)/cells.f
	@rm -rf $(CHECKS_BUILD)/scan
	@$(call scan_shift,$(CHECKS_BUILD)/scan,) \
	  || { grep -hE '^(FAIL|Error|ERROR)|bits wrong' $(CHECKS_BUILD)/scan/chains.log $(CHECKS_BUILD)/scan/sim.log; exit 1; }
	@grep -h '^chain ' $(CHECKS_BUILD)/scan/sim.log
	@grep -h 'scan shift: PASS' $(CHECKS_BUILD)/scan/sim.log

# each faulty netlist must fail, in the tracing or in the shift
check-scan-faults: $(KIT_MODELS)/cells.f
	@for fault in $(SCAN_FAULTS); do \
	  folder=$(CHECKS_BUILD)/scan_faults/$$(basename $$fault .tcl); rm -rf $$folder; \
	  if $(call scan_shift,$$folder,$$fault); then echo "scan shift passed with $$fault"; exit 1; fi; \
	  echo "$$fault:"; grep -hE '^edit' $$folder/chains.log; \
	  cat $$folder/chains.log $$folder/sim.log 2>/dev/null | grep -E '^FAIL|[1-9][0-9]* of [0-9]+ bits wrong' \
	    || { echo "$$fault failed without a fault in the chains"; exit 1; }; \
	done

# the partition's chains, traced in its hand-off netlist for the top: folder
scan_partition = mkdir -p $(1) \
	&& SCAN_NETLIST=$(abspath $(PARTITION_VIEWS)/$(PARTITION_DESIGN).v) SCAN_OUT=$$(realpath -m $(1)) \
	  SCAN_SPARES=$(if $(SCAN_PARTITION_SPARES),$(abspath $(SCAN_PARTITION_SPARES))) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/scan_shift/chains.tcl > $(1)/chains.log 2>&1

# scan shift at the top, through the partition netlist in each partition instance: folder, partition folder, edits
scan_shift_top = mkdir -p $(1) \
	&& SCAN_DEF=$(abspath $(SCAN_TOP_DEF)) SCAN_SETTINGS=$(abspath flow/top/settings.tcl) \
	  PNR_ABSTRACT=$(abspath $(PARTITION_VIEWS)) SCAN_BLOCKS=$$(realpath -m $(2))/$(PARTITION_DESIGN).chains \
	  SCAN_RELEASED="$(SCAN_TOP_RELEASED)" SCAN_OUT=$$(realpath -m $(1)) SCAN_EDITS=$(if $(3),$$(realpath $(3))) \
	  SCAN_SPARES=$(if $(SCAN_TOP_SPARES),$(abspath $(SCAN_TOP_SPARES))) \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/scan_shift/chains.tcl > $(1)/chains.log 2>&1 \
	&& $(POPPY) sim -f $(KIT_MODELS)/cells.f $(CHECK_MACRO_MODELS) $(PARTITION_VIEWS)/$(PARTITION_DESIGN).v \
	  $(1)/netlist.v $(1)/scan_dut.sv scripts/scan_shift/scan_shift_tb.sv +incdir+$(1) --top scan_shift_tb \
	  -nospecify --seed 1 > $(1)/sim.log 2>&1

check-scan-top: $(KIT_MODELS)/cells.f
	@rm -rf $(CHECKS_BUILD)/scan_top
	@$(call scan_partition,$(CHECKS_BUILD)/scan_top/$(PARTITION_DESIGN)) \
	  || { grep -hE '^(FAIL|Error|ERROR)' $(CHECKS_BUILD)/scan_top/$(PARTITION_DESIGN)/chains.log; exit 1; }
	@$(call scan_shift_top,$(CHECKS_BUILD)/scan_top,$(CHECKS_BUILD)/scan_top/$(PARTITION_DESIGN),) \
	  || { grep -shE '^(FAIL|Error|ERROR)|[1-9][0-9]* of [0-9]+ bits wrong' $(CHECKS_BUILD)/scan_top/chains.log \
	    $(CHECKS_BUILD)/scan_top/sim.log; exit 1; }
	@grep -hE '^(chain |scan chains)' $(CHECKS_BUILD)/scan_top/chains.log
	@grep -h 'scan shift: PASS' $(CHECKS_BUILD)/scan_top/sim.log

# each faulty top must fail, in the tracing or in the shift
check-scan-top-faults: $(KIT_MODELS)/cells.f
	@rm -rf $(CHECKS_BUILD)/scan_top_faults
	@$(call scan_partition,$(CHECKS_BUILD)/scan_top_faults/$(PARTITION_DESIGN)) \
	  || { grep -hE '^(FAIL|Error|ERROR)' $(CHECKS_BUILD)/scan_top_faults/$(PARTITION_DESIGN)/chains.log; exit 1; }
	@for fault in $(SCAN_TOP_FAULTS); do \
	  folder=$(CHECKS_BUILD)/scan_top_faults/$$(basename $$fault .tcl); \
	  if $(call scan_shift_top,$$folder,$(CHECKS_BUILD)/scan_top_faults/$(PARTITION_DESIGN),$$fault); then \
	    echo "top scan shift passed with $$fault"; exit 1; fi; \
	  echo "$$fault:"; grep -hE '^edit' $$folder/chains.log; \
	  cat $$folder/chains.log $$folder/sim.log 2>/dev/null | grep -E '^FAIL|[1-9][0-9]* of [0-9]+ bits wrong' \
	    || { echo "$$fault failed without a fault in the chains"; grep -hE '^(Error|ERROR)' $$folder/chains.log; exit 1; }; \
	done

# unknown control outputs after reset, on the RTL: folder, RTL folder
reset_x = mkdir -p $(1) \
	&& $(POPPY) sim $(2)/*.sv $(CHECK_MACRO_MODELS) $(CELL_MODELS) scripts/reset_x/reset_x_tb.sv \
	  --top reset_x_tb --timescale 1ns/1ps --seed 1 --no-assert > $(1)/sim.log 2>&1

# the design's own assertions are left to the testbench, because here they also see the unknown state before the first reset edge
check-reset-x:
	@rm -rf $(CHECKS_BUILD)/reset_x
	@$(call reset_x,$(CHECKS_BUILD)/reset_x,$(RESET_X_RTL)) || { grep -hE 'unknown in|reset x: FAIL|error:' $(CHECKS_BUILD)/reset_x/sim.log; exit 1; }
	@grep -h 'reset x: PASS' $(CHECKS_BUILD)/reset_x/sim.log

# a copy of the RTL with one control register's reset removed must fail on that output
check-reset-x-faults:
	@rm -rf $(CHECKS_BUILD)/reset_x_fault
	@mkdir -p $(CHECKS_BUILD)/reset_x_fault
	@cp -r rtl $(CHECKS_BUILD)/reset_x_fault/rtl
	@patch -s -p1 -d $(CHECKS_BUILD)/reset_x_fault < $(RESET_X_FAULT)
	@if $(call reset_x,$(CHECKS_BUILD)/reset_x_fault,$(CHECKS_BUILD)/reset_x_fault/rtl); then \
	  echo "reset x passed with $(RESET_X_FAULT)"; exit 1; fi
	@grep -h '^$(RESET_X_FAULT_OUTPUT): unknown' $(CHECKS_BUILD)/reset_x_fault/sim.log \
	  || { echo "$(RESET_X_FAULT) did not make $(RESET_X_FAULT_OUTPUT) unknown"; exit 1; }

check-vt:
	@tclsh scripts/vt_share.tcl $(VT_INPUT)

check-vt-faults:
	@if tclsh scripts/vt_share.tcl $(VT_FAULT); then echo "vt share passed $(VT_FAULT)"; exit 1; fi

# static drop of the whole die, with each partition's cells and grid in place under the top's mesh
IR_PARTITION_DEF ?= $(PARTITION_BUILD)/final/$(PARTITION_DESIGN).def
IR_TOP_DEF ?= $(TOP_BUILD)/final/$(TOP_DESIGN).def
IR_SIGNOFF ?= build/signoff
IR_BUMPS ?= signoff/$(TOP_DESIGN)_bumps.toml
IR_THREADS ?= 4
IR_FAULT := tests/cases/ir_die_middle_stacks.tcl
# the levels' limits files, by default those named after each design
IR_LIMITS_TOP ?=
IR_LIMITS_PARTITION ?=

# folder, edits
ir_die = mkdir -p $(1) \
	&& IR_TOP_DEF=$(abspath $(IR_TOP_DEF)) IR_PARTITION_DEF=$(abspath $(IR_PARTITION_DEF)) \
	  IR_TOP_POWER=$(abspath $(IR_SIGNOFF)/$(TOP_DESIGN)/power/instances.tsv) \
	  IR_TOP_REPORT=$(abspath $(IR_SIGNOFF)/$(TOP_DESIGN)/report.json) \
	  IR_PARTITION_POWER=$(abspath $(IR_SIGNOFF)/$(PARTITION_DESIGN)/power/instances.tsv) \
	  IR_PARTITION_REPORT=$(abspath $(IR_SIGNOFF)/$(PARTITION_DESIGN)/report.json) \
	  IR_LIMITS_TOP=$(if $(IR_LIMITS_TOP),$(abspath $(IR_LIMITS_TOP))) \
	  IR_LIMITS_PARTITION=$(if $(IR_LIMITS_PARTITION),$(abspath $(IR_LIMITS_PARTITION))) \
	  IR_BUMPS=$(abspath $(IR_BUMPS)) PNR_ABSTRACT=$(abspath $(PARTITION_VIEWS)) THREADS=$(IR_THREADS) \
	  IR_OUT=$$(realpath -m $(1)) IR_EDITS=$(if $(2),$$(realpath $(2))) \
	  $(OPENROAD) -no_init -threads $(IR_THREADS) -exit scripts/ir_die.tcl > $(1)/ir_die.log 2>&1

.PHONY: ir-die ir-die-faults

ir-die:
	@rm -rf $(CHECKS_BUILD)/ir_die
	@$(call ir_die,$(CHECKS_BUILD)/ir_die,) \
	  || { grep -shE '^(Error|\[ERROR)' $(CHECKS_BUILD)/ir_die/ir_die.log; \
	    cat $(CHECKS_BUILD)/ir_die/ir_die.rpt 2>/dev/null; exit 1; }
	@cat $(CHECKS_BUILD)/ir_die/ir_die.rpt

# stacks kept in one band over the partitions must fail on the drop
ir-die-faults:
	@rm -rf $(CHECKS_BUILD)/ir_die_faults
	@if $(call ir_die,$(CHECKS_BUILD)/ir_die_faults,$(IR_FAULT)); then \
	  echo "ir die passed with $(IR_FAULT)"; exit 1; fi
	@grep -h '^edit' $(CHECKS_BUILD)/ir_die_faults/ir_die.log
	@grep -E '^ir die: FAIL, .* over ' $(CHECKS_BUILD)/ir_die_faults/ir_die.rpt \
	  || { echo "$(IR_FAULT) failed for another cause"; exit 1; }
