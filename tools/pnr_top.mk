LAYPNR ?= laypnr
OPENROAD ?= openroad
TOP_DESIGN ?= despina_rge
TOP_BUILD ?= build/$(TOP_DESIGN)
TOP_NETLIST ?= build/$(TOP_DESIGN)/synth/$(TOP_DESIGN).v
TOP_SDC ?= constraints/$(TOP_DESIGN).func.sdc
TOP_THREADS ?= 4

PARTITION_DESIGN ?= rge_partition
PARTITION_BUILD ?= build/$(PARTITION_DESIGN)
PARTITION_SDC ?= constraints/$(PARTITION_DESIGN).func.sdc
# the routed partition's hand-off views; PARTITION_VIEWS=$(PARTITION_ABSTRACT) starts the top from the placed partition
PARTITION_VIEWS ?= $(PARTITION_BUILD)/views
PARTITION_ABSTRACT ?= $(PARTITION_BUILD)/abstract
PARTITION_GDS ?= $(PARTITION_BUILD)/final/$(PARTITION_DESIGN).gds
PARTITION_CORNERS := SS TT FF

TOP_STAGES := floorplan pdn scan_swap scan_stitch place report cts route eco final
TOP_COMMON := flow/settings.tcl flow/top/settings.tcl flow/top/buses.tcl flow/top/timing.tcl $(filter-out flow/common/kit_eco.tcl,$(wildcard flow/common/*.tcl)) \
	$(PNR_REPAIR_HOOK)
TOP_COMMON += $(if $(PNR_GRADE_KIT),flow/grade.tcl)
TOP_VIEWS := $(PARTITION_VIEWS)/$(PARTITION_DESIGN).lef $(PARTITION_VIEWS)/$(PARTITION_DESIGN)_SS.lib
TOP_LIBS := $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_VIEWS)/$(PARTITION_DESIGN)_$(corner).lib)
TOP_ENV := PNR_DESIGN=$(TOP_DESIGN) PNR_BUILD=$(abspath $(TOP_BUILD)) PNR_NETLIST=$(abspath $(TOP_NETLIST)) \
	PNR_SDC=$(abspath $(TOP_SDC)) PNR_ABSTRACT=$(abspath $(PARTITION_VIEWS)) PNR_PARTITION_GDS=$(abspath $(PARTITION_GDS)) \
	PNR_ROUTE_HOOK=$(abspath tools/top_route_hook.tcl) THREADS=$(TOP_THREADS) PNR_REPAIR_HOOK=$(PNR_REPAIR_HOOK)

# partition views from its placed database, one corner a session; the slow corner's session also writes the LEF
$(PARTITION_ABSTRACT)/$(PARTITION_DESIGN)_%.lib: flow/partition/abstract.tcl flow/settings.tcl flow/common/kit.tcl \
		$(PARTITION_BUILD)/place/place.odb $(PARTITION_SDC)
	@mkdir -p $(@D)
	@echo "abstract: $*"
	@PNR_DESIGN=$(PARTITION_DESIGN) PNR_SDC=$(abspath $(PARTITION_SDC)) ABSTRACT_CORNER=$* \
	  ABSTRACT_DIR=$(abspath $(@D)) ABSTRACT_DB=$(abspath $(PARTITION_BUILD)/place/place.odb) THREADS=$(TOP_THREADS) \
	  $(LAYPNR) -exit flow/partition/abstract.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(PARTITION_ABSTRACT)/$(PARTITION_DESIGN).lef: $(PARTITION_ABSTRACT)/$(PARTITION_DESIGN)_SS.lib ;

# one laypnr run a stage, each into its own folder with its log and run time; a second argument names
# the folder where it differs from the script's name
define top_run
	@mkdir -p $(TOP_BUILD)/$(or $(2),$(1))
	@echo "top: $(1)"
	@start=$$(date +%s); \
	  $(TOP_ENV) $(LAYPNR) -exit flow/top/$(1).tcl > $(TOP_BUILD)/$(or $(2),$(1))/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee $(TOP_BUILD)/$(or $(2),$(1))/time.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(TOP_BUILD)/$(or $(2),$(1))/$(1).log; rm -f $@; exit $$status; fi
endef

$(TOP_BUILD)/floorplan/floorplan.odb: flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS)
	$(call top_run,floorplan)

$(TOP_BUILD)/pdn/pdn.odb: flow/top/pdn.tcl $(TOP_COMMON) $(TOP_BUILD)/floorplan/floorplan.odb
	$(call top_run,pdn)

$(TOP_BUILD)/scan_swap/scan_swap.odb: flow/top/scan_swap.tcl $(TOP_COMMON) $(TOP_BUILD)/pdn/pdn.odb
	$(call top_run,scan_swap)

$(TOP_BUILD)/scan_stitch/scan_stitch.odb: flow/top/scan_stitch.tcl $(TOP_COMMON) $(TOP_BUILD)/scan_swap/scan_swap.odb
	$(call top_run,scan_stitch)

$(TOP_BUILD)/place/place.odb: flow/top/place.tcl $(TOP_COMMON) $(TOP_BUILD)/scan_stitch/scan_stitch.odb
	$(call top_run,place)

$(TOP_BUILD)/report/timing.rpt: flow/top/report.tcl $(TOP_COMMON) $(TOP_BUILD)/place/place.odb
	$(call top_run,report)

$(TOP_BUILD)/cts/cts.odb: flow/top/cts.tcl $(TOP_COMMON) $(TOP_BUILD)/place/place.odb $(TOP_LIBS)
	$(call top_run,cts)

$(TOP_BUILD)/route/route.odb: flow/top/route.tcl $(TOP_COMMON) $(TOP_BUILD)/cts/cts.odb
	$(call top_run,route)

$(TOP_BUILD)/eco/eco.odb: flow/top/eco.tcl $(TOP_COMMON) $(TOP_BUILD)/route/route.odb
	$(call top_run,eco)

# fill, the final database and DEF, and the GDS with the partition's own layout merged in
$(TOP_BUILD)/final/$(TOP_DESIGN).gds: flow/top/finish.tcl $(TOP_COMMON) $(TOP_BUILD)/eco/eco.odb $(PARTITION_GDS)
	$(call top_run,finish,final)

$(TOP_BUILD)/final/$(TOP_DESIGN).odb $(TOP_BUILD)/final/$(TOP_DESIGN).def: $(TOP_BUILD)/final/$(TOP_DESIGN).gds ;

# hand-off views, one corner a session with the partitions' views of that corner; the first corner's
# session also writes the LEF and the netlist
$(TOP_BUILD)/views/$(TOP_DESIGN)_%.lib: flow/top/views.tcl $(TOP_COMMON) $(TOP_BUILD)/final/$(TOP_DESIGN).gds $(TOP_LIBS) $(TOP_SDC)
	@mkdir -p $(@D)
	@echo "top: views $*"
	@start=$$(date +%s); \
	  $(TOP_ENV) PNR_CORNER=$* $(LAYPNR) -exit flow/top/views.tcl > $(@D)/views_$*.log 2>&1; status=$$?; \
	  echo "views $*: $$(( $$(date +%s) - start )) s, exit $$status" | tee $(@D)/time_$*.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(@D)/views_$*.log; rm -f $@; exit $$status; fi

$(TOP_BUILD)/views/$(TOP_DESIGN).lef $(TOP_BUILD)/views/$(TOP_DESIGN).v: $(TOP_BUILD)/views/$(TOP_DESIGN)_$(firstword $(PARTITION_CORNERS)).lib ;

# pictures from the DEF, drawn by OpenROAD without a display
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def flow/top/picture.tcl $(TOP_VIEWS)
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PNR_ABSTRACT=$(abspath $(PARTITION_VIEWS)) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/top/picture.tcl > $(basename $@).picture.log 2>&1

TOP_CHECK_ENV = CHECK_DEF=$(abspath $(TOP_BUILD)/place/place.def) PNR_ABSTRACT=$(abspath $(PARTITION_VIEWS))

.PHONY: partition-abstract top-floorplan top-pdn top-scan_swap top-scan_stitch top-place top-report top-cts top-route \
	top-eco top-final top-views top-pictures top-check top-check-faults top-clean
partition-abstract: $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_ABSTRACT)/$(PARTITION_DESIGN)_$(corner).lib)
top-floorplan: $(TOP_BUILD)/floorplan/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn/pdn.odb
top-scan_swap: $(TOP_BUILD)/scan_swap/scan_swap.odb
top-scan_stitch: $(TOP_BUILD)/scan_stitch/scan_stitch.odb
top-place: $(TOP_BUILD)/place/place.odb
top-report: $(TOP_BUILD)/report/timing.rpt
top-cts: $(TOP_BUILD)/cts/cts.odb
top-route: $(TOP_BUILD)/route/route.odb
top-eco: $(TOP_BUILD)/eco/eco.odb
top-final: $(TOP_BUILD)/final/$(TOP_DESIGN).gds
top-views: $(foreach corner,$(PARTITION_CORNERS),$(TOP_BUILD)/views/$(TOP_DESIGN)_$(corner).lib)
top-pictures: $(TOP_BUILD)/floorplan/floorplan.png $(TOP_BUILD)/place/place.png $(TOP_BUILD)/route/route.png \
	$(TOP_BUILD)/final/$(TOP_DESIGN).png

top-check: $(TOP_BUILD)/place/place.odb
	$(TOP_CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_top_floorplan.tcl

# the same check on a copy with the faults of tests/cases must fail
top-check-faults: $(TOP_BUILD)/place/place.odb
	@if $(TOP_CHECK_ENV) CHECK_EDITS=tests/cases/top_floorplan_faults.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_top_floorplan.tcl > $(TOP_BUILD)/place/check_faults.log 2>&1; then \
	  echo "check_top_floorplan passed a faulty floorplan"; exit 1; \
	else grep -E '^FAIL' $(TOP_BUILD)/place/check_faults.log; fi

top-clean:
	rm -rf $(addprefix $(TOP_BUILD)/,$(TOP_STAGES))

# hold census of both levels from the files that each hold repair of the flow leaves in its build
# (flow/common/hold_census.tcl), summed up by scripts/hold_census.py; PNR_BUILD and TOP_BUILD name other builds
CENSUS_OUT ?= build/hold_census
.PHONY: hold-census
hold-census:
	@mkdir -p $(CENSUS_OUT)
	python3 scripts/hold_census.py --out $(CENSUS_OUT)/hold_census.txt $(PNR_BUILD) $(TOP_BUILD) > /dev/null
	@grep -E '^(==|[a-z_0-9]+: mode|  [A-Z]+: |  the repair added)' $(CENSUS_OUT)/hold_census.txt

# the census in shift mode, from the databases that the clock-tree and route stages of both levels saved before
# their hold repair; make hold-census then sums it up beside the functional one
CENSUS_SHIFT_LABELS := cts route
.PHONY: hold-census-shift
hold-census-shift:
	@for label in $(CENSUS_SHIFT_LABELS); do \
	  echo "hold census, shift mode: $$label"; \
	  $(PNR_ENV) PNR_LEVEL=partition PNR_SDC=$(abspath constraints/$(PNR_DESIGN).shift.sdc) PNR_CENSUS_LABEL=$$label \
	    PNR_CENSUS_MODE=shift $(LAYPNR) -exit flow/common/hold_census_mode.tcl > $(PNR_BUILD)/hold_census/$${label}_shift.log 2>&1 \
	    || { tail -n 20 $(PNR_BUILD)/hold_census/$${label}_shift.log; exit 1; }; \
	  $(TOP_ENV) PNR_LEVEL=top PNR_SDC=$(abspath constraints/$(TOP_DESIGN).shift.sdc) PNR_CENSUS_LABEL=$$label \
	    PNR_CENSUS_MODE=shift $(LAYPNR) -exit flow/common/hold_census_mode.tcl > $(TOP_BUILD)/hold_census/$${label}_shift.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/hold_census/$${label}_shift.log; exit 1; }; \
	done
