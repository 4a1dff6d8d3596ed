# Stage rules shared by every level

PLATFORM := /opt/orfs/flow/platforms/ihp-sg13g2
FLOW_COMMON := flow/common
SHELL := /bin/bash
STAMP := $(FLOW_COMMON)/stamp.sh
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_FILES := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/setRC.tcl \
             $(CELL_LIB_SLOW) /opt/signoff/sdc.tcl

# Shared scripts read by each stage
SYNTH_COMMON := $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/reports.tcl $(FLOW_COMMON)/banned_cells.tcl \
                $(FLOW_COMMON)/netlist_report.tcl
FLOORPLAN_COMMON := $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/reports.tcl $(FLOW_COMMON)/banned_cells.tcl \
                    $(FLOW_COMMON)/scan_swap.tcl
PLACE_COMMON := $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/reports.tcl $(FLOW_COMMON)/banned_cells.tcl \
                $(FLOW_COMMON)/scan_stitch.tcl
ROUTE_COMMON := $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/reports.tcl $(FLOW_COMMON)/banned_cells.tcl
VIEWS_COMMON := $(FLOW_COMMON)/load.tcl $(FLOW_COMMON)/views.tcl
IMAGE_SCRIPT := $(FLOW_COMMON)/image.tcl
GDS_SCRIPT := $(FLOW_COMMON)/gds.tcl
GDS_MERGE := $(FLOW_COMMON)/gds_merge.py
GDS_MERGE_RUN = klayout -zz -r $(GDS_MERGE)
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
EXTRACTION_RULES := $(PLATFORM)/rcx_patterns.rules

.PHONY: FORCE
FORCE:

# Copy the SRAM views with their output load limit in picofarads
# The kit writes the A_DOUT limit of 64 fF in farads under a picofarad unit, a limit that no load meets;
# their delay tables run to 0.064 pF.
build/kit/%.lib: $(PLATFORM)/lib/%.lib
	@mkdir -p $(@D)
	@sed -e 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# Rules of one level
# A stage depends on the stamp of its inputs, which changes only with their content.
define level_rules
LEVELS += $(1)
$(1)_BUILD := build/$(1)
$(1)_ENV = LEVEL=$(1) BUILD=build/$(1) PLATFORM=$(PLATFORM) FLOW_COMMON=$(FLOW_COMMON) THREADS=$(THREADS) \
           SDC=$$($(1)_SDC) SDC_SHIFT=$$($(1)_SDC_SHIFT) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
           LIBS_SLOW="$$($(1)_MACRO_LIBS_SLOW)" LIBS_TYP="$$($(1)_MACRO_LIBS_TYP)" \
           LIBS_FAST="$$($(1)_MACRO_LIBS_FAST)" MACRO_GDS="$$($(1)_MACRO_GDS)" LEVEL_FLOW=flow/$(1) \
           VIEWS_STAGE=$$($(1)_VIEWS_STAGE) STREAM_TOOL=$(STREAM_TOOL)

# Route a level that names its clock tree, routing and finish scripts
# Until it does, the level ends at placement and its views come from there.
$(1)_ROUTED := $$(if $$($(1)_CTS),1)
$(1)_VIEWS_STAGE := $$(if $$($(1)_ROUTED),6_final,3_place)

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-views \
        $(1)-check $(1)-image $(1)-final-check $(1)-final-image $(1)-route-check clean-$(1)
$(1): $(1)-place $(1)-views $(1)-image $(1)-check \
      $$(if $$($(1)_ROUTED),$(1)-gds $(1)-final-check $(1)-final-image $(1)-route-check)
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-views: $$(foreach corner,$$($(1)_VIEWS_CORNERS),build/$(1)/views/$(1)_$$(corner).lib) build/$(1)/views/$(1).lef
$(1)-image: build/$(1)/reports/3_place.png
$(1)-cts: build/$(1)/4_cts.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-final: build/$(1)/6_final.odb
$(1)-gds: build/$(1)/final.gds
$(1)-final-image: build/$(1)/reports/6_final.png
clean-$(1):
	rm -rf build/$(1)

build/$(1)/stamps/1_synth.hash: $$($(1)_RTL) $$(SYNTH_SCRIPT) $$(SYNTH_COMMON) $$($(1)_SDC) $$($(1)_MACRO_LIBS_SLOW) \
                               $$($(1)_MACRO_LEFS) $$(KIT_FILES) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "top=$(1)" "blackboxes=$$($(1)_BLACKBOXES)" \
	  "include=$$($(1)_INCLUDE)" "threads=$$(THREADS)" "$$(SYNTH_VERSION)" "$$(PNR_VERSION)"

build/$(1)/1_synth.v: build/$(1)/stamps/1_synth.hash
	@mkdir -p build/$(1)/reports build/$(1)/logs
	@echo "synthesis of $(1)"
	@env $$($(1)_ENV) SYNTH_TOP=$(1) SYNTH_RTL="$$($(1)_RTL)" SYNTH_INCLUDE="$$($(1)_INCLUDE)" \
	  SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_LIBS="$$(CELL_LIB_SLOW) $$($(1)_MACRO_LIBS_SLOW)" \
	  SYNTH_LEF=$$(PLATFORM)/lef/sg13g2_tech.lef SYNTH_SDC=$$($(1)_SDC) SYNTH_OUT=$$@.new \
	  SYNTH_REPORTS=build/$(1)/reports $$(SYNTH) > build/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -20 build/$(1)/logs/1_synth.log; exit 1; }
	@env $$($(1)_ENV) NETLIST=$$@.new $$(call PNR,build/$(1)/logs/1_synth_report.log,$(FLOW_COMMON)/netlist_report.tcl) \
	  > /dev/null 2>&1 || { tail -20 build/$(1)/logs/1_synth_report.log; exit 1; }
	@mv $$@.new $$@
	@cat build/$(1)/reports/1_synth_area.rpt
	@grep -h "^banned cells 0$$$$" build/$(1)/reports/1_synth_banned.rpt \
	  || { echo "synthesis of $(1) used banned cells"; exit 1; }

build/$(1)/stamps/2_floorplan.hash: build/$(1)/1_synth.v $$($(1)_FLOORPLAN) $$($(1)_DEPS) $$(FLOORPLAN_COMMON) \
                                   $$($(1)_SDC) $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LEFS) $$(KIT_FILES) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "threads=$$(THREADS)" "$$(PNR_VERSION)"

build/$(1)/2_floorplan.odb: build/$(1)/stamps/2_floorplan.hash
	@echo "floorplan of $(1)"
	@env $$($(1)_ENV) $$(call PNR,build/$(1)/logs/2_floorplan.log,$$($(1)_FLOORPLAN)) > /dev/null 2>&1 \
	  || { tail -30 build/$(1)/logs/2_floorplan.log; exit 1; }
	@cat build/$(1)/reports/2_floorplan_utilization.rpt

build/$(1)/stamps/3_place.hash: build/$(1)/2_floorplan.odb $$($(1)_PLACE) $$($(1)_DEPS) $$(PLACE_COMMON) \
                               $$($(1)_SDC) $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LEFS) $$(KIT_FILES) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "threads=$$(THREADS)" "$$(PNR_VERSION)"

build/$(1)/3_place.odb: build/$(1)/stamps/3_place.hash
	@echo "placement of $(1)"
	@env $$($(1)_ENV) $$(call PNR,build/$(1)/logs/3_place.log,$$($(1)_PLACE)) > /dev/null 2>&1 \
	  || { tail -30 build/$(1)/logs/3_place.log; exit 1; }
	@cat build/$(1)/reports/3_place_utilization.rpt build/$(1)/reports/3_place_timing.rpt | grep -v "^ *$$$$" | head -12

build/$(1)/stamps/4_cts.hash: build/$(1)/3_place.odb $$($(1)_CTS) $$($(1)_DEPS) $$(ROUTE_COMMON) $$($(1)_SDC) \
                             $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LIBS_FAST) $$($(1)_MACRO_LEFS) $$(KIT_FILES) \
                             $$(CELL_LIB_FAST) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "threads=$$(THREADS)" "$$(PNR_VERSION)"

build/$(1)/4_cts.odb: build/$(1)/stamps/4_cts.hash
	@echo "clock tree of $(1)"
	@env $$($(1)_ENV) CORNERS="slow fast" $$(call PNR,build/$(1)/logs/4_cts.log,$$($(1)_CTS)) > /dev/null 2>&1 \
	  || { tail -30 build/$(1)/logs/4_cts.log; exit 1; }
	@cat build/$(1)/reports/4_cts_hold_buffers.rpt build/$(1)/reports/4_cts_timing.rpt | grep -E "^(hold|on|slow|fast)"

build/$(1)/stamps/5_route.hash: build/$(1)/4_cts.odb $$($(1)_ROUTE) $$($(1)_DEPS) $$(ROUTE_COMMON) $$($(1)_SDC) \
                               $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LIBS_FAST) $$($(1)_MACRO_LEFS) $$(KIT_FILES) \
                               $$(CELL_LIB_FAST) $$(EXTRACTION_RULES) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "threads=$$(THREADS)" "$$(PNR_VERSION)"

build/$(1)/5_route.odb: build/$(1)/stamps/5_route.hash
	@echo "routing of $(1)"
	@env $$($(1)_ENV) CORNERS="slow fast" $$(call PNR,build/$(1)/logs/5_route.log,$$($(1)_ROUTE)) > /dev/null 2>&1 \
	  || { tail -30 build/$(1)/logs/5_route.log; exit 1; }
	@grep -hE "^(slow|fast)" build/$(1)/reports/5_route_timing.rpt

build/$(1)/stamps/6_final.hash: build/$(1)/5_route.odb $$($(1)_FINISH) $$($(1)_DEPS) $$(ROUTE_COMMON) $$($(1)_SDC) \
                               $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LIBS_FAST) $$($(1)_MACRO_LEFS) $$(KIT_FILES) \
                               $$(CELL_LIB_FAST) $$(EXTRACTION_RULES) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "threads=$$(THREADS)" "$$(PNR_VERSION)"

build/$(1)/6_final.odb: build/$(1)/stamps/6_final.hash
	@echo "finish of $(1)"
	@env $$($(1)_ENV) CORNERS="slow fast" $$(call PNR,build/$(1)/logs/6_final.log,$$($(1)_FINISH)) > /dev/null 2>&1 \
	  || { tail -30 build/$(1)/logs/6_final.log; exit 1; }
	@cat build/$(1)/reports/6_final_checks.rpt
	@grep -hE "^(slow|fast)" build/$(1)/reports/6_final_timing.rpt
	@grep -hE "^(clock gates|slow |fast )" build/$(1)/reports/6_final_gates.rpt

build/$(1)/4_cts.def: build/$(1)/4_cts.odb ;
build/$(1)/5_route.def: build/$(1)/5_route.odb ;
build/$(1)/6_final.def build/$(1)/6_final.v: build/$(1)/6_final.odb ;

# The stream leaves the macros empty; the merge fills each from its own GDS file, with every cell once.
build/$(1)/stamps/6_gds.hash: build/$(1)/6_final.odb $$(GDS_SCRIPT) $(STREAM_TOOL) $$(GDS_MERGE) $$(CELL_GDS) \
                             $$($(1)_MACRO_GDS) $$($(1)_MACRO_LEFS) $$(KIT_FILES) $$(PLATFORM)/sg13g2.lyt FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "$$(PNR_VERSION)" "$$(shell klayout -v)"

build/$(1)/final.gds: build/$(1)/stamps/6_gds.hash
	@echo "layout stream of $(1)"
	@rm -f $$@ build/$(1)/6_stream.gds
	@env $$($(1)_ENV) $$(call PNR,build/$(1)/logs/6_gds.log,$$(GDS_SCRIPT)) > /dev/null 2>&1 \
	  || { tail -20 build/$(1)/logs/6_gds.log; exit 1; }
	@mkdir -p build/$(1)/reports
	@env $$($(1)_ENV) $$(GDS_MERGE_RUN) > build/$(1)/logs/6_merge.log 2>&1 \
	  || { tail -20 build/$(1)/logs/6_merge.log; rm -f $$@; exit 1; }
	@cat build/$(1)/reports/6_stream.rpt

build/$(1)/stamps/views.hash: build/$(1)/$$($(1)_VIEWS_STAGE).odb $$(VIEWS_COMMON) $$($(1)_SDC) \
                             $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LIBS_TYP) $$($(1)_MACRO_LIBS_FAST) \
                             $$($(1)_MACRO_LEFS) $$(KIT_FILES) $$(CELL_LIB_TYP) $$(CELL_LIB_FAST) \
                             $$(EXTRACTION_RULES) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "corners=$$($(1)_VIEWS_CORNERS)" "$$(PNR_VERSION)"

build/$(1)/views/$(1)_%.lib: build/$(1)/stamps/views.hash
	@echo "$$* view of $(1)"
	@env $$($(1)_ENV) CORNER=$$* $$(call PNR,build/$(1)/logs/views_$$*.log,$$(FLOW_COMMON)/views.tcl) > /dev/null 2>&1 \
	  || { tail -30 build/$(1)/logs/views_$$*.log; exit 1; }

build/$(1)/views/$(1).lef: build/$(1)/views/$(1)_slow.lib

$(1)-check: build/$(1)/3_place.odb
	@env $$($(1)_ENV) CHECK_DEF=build/$(1)/3_place.def openroad -exit -no_splash -threads $$(THREADS) \
	  scripts/check_layout.tcl 2>&1 | tee build/$(1)/logs/3_place_check.log | grep -E "^(PASS|OPEN|FAIL|check:)"; \
	  exit $$$${PIPESTATUS[0]}

$(1)-final-check: build/$(1)/6_final.odb
	@env $$($(1)_ENV) CHECK_DEF=build/$(1)/6_final.def CHECK_STAGE=final openroad -exit -no_splash \
	  -threads $$(THREADS) scripts/check_layout.tcl 2>&1 | tee build/$(1)/logs/6_final_check.log \
	  | grep -E "^(PASS|OPEN|FAIL|NOTE|check:)"; exit $$$${PIPESTATUS[0]}

# Fail the routed level on router violations, unrouted nets, wiring faults and negative slack on the
# original kit, unless signoff/pending lists them
$(1)-route-check: build/$(1)/6_final.odb
	@env ROUTE_NAME=$(1) ROUTE_CHECKS=build/$(1)/reports/6_final_checks.rpt \
	  ROUTE_TIMING=build/$(1)/reports/6_final_timing.rpt ROUTE_SCENES="$$(ROUTE_SCENES_$(1))" \
	  ROUTE_PENDING=signoff/pending tclsh checks/routed_level.tcl

build/$(1)/2_floorplan.def: build/$(1)/2_floorplan.odb ;
build/$(1)/3_place.def build/$(1)/3_place.v: build/$(1)/3_place.odb ;

build/$(1)/stamps/3_image.hash: build/$(1)/3_place.def $$(IMAGE_SCRIPT) $$($(1)_MACRO_LEFS) $$(KIT_FILES) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

build/$(1)/reports/3_place.png: build/$(1)/stamps/3_image.hash
	@env $$($(1)_ENV) IMAGE_DEF=build/$(1)/3_place.def IMAGE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $$(THREADS) $$(IMAGE_SCRIPT) > build/$(1)/logs/3_place_image.log 2>&1 \
	  || { tail -20 build/$(1)/logs/3_place_image.log; exit 1; }
	@echo "picture: $$@"

build/$(1)/stamps/6_image.hash: build/$(1)/6_final.def $$(IMAGE_SCRIPT) $$($(1)_MACRO_LEFS) $$(KIT_FILES) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

build/$(1)/reports/6_final.png: build/$(1)/stamps/6_image.hash
	@env $$($(1)_ENV) IMAGE_DEF=build/$(1)/6_final.def IMAGE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $$(THREADS) $$(IMAGE_SCRIPT) > build/$(1)/logs/6_final_image.log 2>&1 \
	  || { tail -20 build/$(1)/logs/6_final_image.log; exit 1; }
	@echo "picture: $$@"
endef
