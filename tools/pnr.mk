LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_DESIGN ?= rge_partition
PNR_BUILD ?= build/$(PNR_DESIGN)
PNR_NETLIST ?= build/$(PNR_DESIGN)/synth/$(PNR_DESIGN).v
PNR_SDC ?= constraints/$(PNR_DESIGN).func.sdc
PNR_THREADS ?= 8

PNR_STAGES := floorplan pdn scan_swap scan_stitch place report cts route eco final views
PNR_CORNERS := SS TT FF
# laypnr's own hold repair options (tools/repair_hook.tcl); PNR_REPAIR_HOOK= leaves them out
PNR_REPAIR_HOOK ?= $(abspath tools/repair_hook.tcl)
PNR_COMMON := flow/settings.tcl $(filter-out flow/common/kit_eco.tcl,$(wildcard flow/common/*.tcl)) $(PNR_REPAIR_HOOK)
# the 1.2 GHz grade's settings, read where PNR_GRADE_KIT is set
PNR_COMMON += $(if $(PNR_GRADE_KIT),flow/grade.tcl)
PNR_ENV := PNR_DESIGN=$(PNR_DESIGN) PNR_BUILD=$(abspath $(PNR_BUILD)) PNR_NETLIST=$(abspath $(PNR_NETLIST)) \
	PNR_SDC=$(abspath $(PNR_SDC)) THREADS=$(PNR_THREADS) PNR_REPAIR_HOOK=$(PNR_REPAIR_HOOK)

# one laypnr run a stage, each into its own folder with its log and run time; a second argument names
# the folder where it differs from the script's name, and a third the corner of a stage run once a corner
define pnr_run
	@mkdir -p $(PNR_BUILD)/$(or $(2),$(1))
	@echo "pnr: $(strip $(1) $(3))"
	@start=$$(date +%s); log=$(PNR_BUILD)/$(or $(2),$(1))/$(1)$(if $(3),_$(3)).log; \
	  $(PNR_ENV) PNR_CORNER=$(3) $(LAYPNR) -exit flow/partition/$(1).tcl > $$log 2>&1; status=$$?; \
	  echo "$(strip $(1) $(3)): $$(( $$(date +%s) - start )) s, exit $$status" \
	    | tee $(PNR_BUILD)/$(or $(2),$(1))/time$(if $(3),_$(3)).txt; \
	  if [ $$status -ne 0 ]; then tail -20 $$log; rm -f $@; exit $$status; fi
endef

$(PNR_BUILD)/floorplan/floorplan.odb: flow/partition/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST) $(PNR_SDC)
	$(call pnr_run,floorplan)

$(PNR_BUILD)/pdn/pdn.odb: flow/partition/pdn.tcl $(PNR_COMMON) $(PNR_BUILD)/floorplan/floorplan.odb
	$(call pnr_run,pdn)

$(PNR_BUILD)/scan_swap/scan_swap.odb: flow/partition/scan_swap.tcl $(PNR_COMMON) $(PNR_BUILD)/pdn/pdn.odb
	$(call pnr_run,scan_swap)

$(PNR_BUILD)/scan_stitch/scan_stitch.odb: flow/partition/scan_stitch.tcl $(PNR_COMMON) $(PNR_BUILD)/scan_swap/scan_swap.odb
	$(call pnr_run,scan_stitch)

$(PNR_BUILD)/place/place.odb: flow/partition/place.tcl $(PNR_COMMON) $(PNR_BUILD)/scan_stitch/scan_stitch.odb
	$(call pnr_run,place)

$(PNR_BUILD)/report/timing.rpt: flow/partition/report.tcl $(PNR_COMMON) $(PNR_BUILD)/place/place.odb
	$(call pnr_run,report)

$(PNR_BUILD)/cts/cts.odb: flow/partition/cts.tcl $(PNR_COMMON) $(PNR_BUILD)/place/place.odb
	$(call pnr_run,cts)

$(PNR_BUILD)/route/route.odb: flow/partition/route.tcl $(PNR_COMMON) $(PNR_BUILD)/cts/cts.odb
	$(call pnr_run,route)

$(PNR_BUILD)/eco/eco.odb: flow/partition/eco.tcl $(PNR_COMMON) $(PNR_BUILD)/route/route.odb
	$(call pnr_run,eco)

# fill, the final database and DEF, and the merged GDS, written in that order
$(PNR_BUILD)/final/$(PNR_DESIGN).odb: flow/partition/finish.tcl $(PNR_COMMON) $(PNR_BUILD)/eco/eco.odb
	$(call pnr_run,finish,final)

$(PNR_BUILD)/final/$(PNR_DESIGN).def $(PNR_BUILD)/final/$(PNR_DESIGN).gds: $(PNR_BUILD)/final/$(PNR_DESIGN).odb ;

# hand-off views, one corner a session; the first corner's session also writes the LEF and the netlist
$(PNR_BUILD)/views/$(PNR_DESIGN)_%.lib: flow/partition/views.tcl $(PNR_COMMON) $(PNR_BUILD)/final/$(PNR_DESIGN).odb $(PNR_SDC)
	$(call pnr_run,views,,$*)

$(PNR_BUILD)/views/$(PNR_DESIGN).lef $(PNR_BUILD)/views/$(PNR_DESIGN).v: $(PNR_BUILD)/views/$(PNR_DESIGN)_$(firstword $(PNR_CORNERS)).lib ;

# netlist of the placed partition, for the equivalence check
$(PNR_BUILD)/place/$(PNR_DESIGN).v: $(PNR_BUILD)/place/place.odb flow/partition/netlist.tcl
	NETLIST_ODB=$< NETLIST_V=$@ $(LAYPNR) -exit flow/partition/netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }

# each stage writes its DEF beside its database
$(PNR_BUILD)/%.def: $(PNR_BUILD)/%.odb ;

# pictures from the DEF, drawn by OpenROAD without a display
$(PNR_BUILD)/%.png: $(PNR_BUILD)/%.def flow/common/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(basename $@).picture.log 2>&1

.PHONY: pnr-floorplan pnr-pdn pnr-scan_swap pnr-scan_stitch pnr-place pnr-report pnr-cts pnr-route pnr-eco pnr-final pnr-views pnr-pictures pnr-check pnr-check-faults pnr-clean
pnr-floorplan: $(PNR_BUILD)/floorplan/floorplan.odb
pnr-pdn: $(PNR_BUILD)/pdn/pdn.odb
pnr-scan_swap: $(PNR_BUILD)/scan_swap/scan_swap.odb
pnr-scan_stitch: $(PNR_BUILD)/scan_stitch/scan_stitch.odb
pnr-place: $(PNR_BUILD)/place/place.odb
pnr-report: $(PNR_BUILD)/report/timing.rpt
pnr-cts: $(PNR_BUILD)/cts/cts.odb
pnr-route: $(PNR_BUILD)/route/route.odb
pnr-eco: $(PNR_BUILD)/eco/eco.odb
pnr-final: $(PNR_BUILD)/final/$(PNR_DESIGN).gds
pnr-views: $(foreach corner,$(PNR_CORNERS),$(PNR_BUILD)/views/$(PNR_DESIGN)_$(corner).lib)
pnr-pictures: $(PNR_BUILD)/floorplan/floorplan.png $(PNR_BUILD)/place/place.png $(PNR_BUILD)/cts/cts.png \
	$(PNR_BUILD)/route/route.png $(PNR_BUILD)/final/$(PNR_DESIGN).png

pnr-check: $(PNR_BUILD)/place/place.odb
	CHECK_DEF=$(abspath $(PNR_BUILD)/place/place.def) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# the same check on a copy with the faults of tests/cases must fail
pnr-check-faults: $(PNR_BUILD)/place/place.odb
	@if CHECK_DEF=$(abspath $(PNR_BUILD)/place/place.def) CHECK_EDITS=tests/cases/floorplan_faults.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(PNR_BUILD)/place/check_faults.log 2>&1; then \
	  echo "check_floorplan passed a faulty floorplan"; exit 1; \
	else grep -E '^FAIL' $(PNR_BUILD)/place/check_faults.log; fi

pnr-clean:
	rm -rf $(addprefix $(PNR_BUILD)/,$(PNR_STAGES))
