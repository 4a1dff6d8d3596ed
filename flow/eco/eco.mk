# Late kit update and its ECO
# The update is applied at build time to a platform folder of its own; the frozen levels build as before
# from the installed kit. Each level's ECO starts from its frozen final layout and writes its results as
# the final stage of build/LEVEL/eco, where the frozen flow's GDS, views, picture and checks read them.

KIT_UPDATE := build/kit_update
KIT_UPDATE_SCRIPT := flow/eco/kit_update.py
KIT_UPDATE_FILES := $(KIT_UPDATE)/banned_cells.txt
ECO_SCRIPT := flow/eco/eco.tcl
ECO_LEVELS := acq_slice soapberry_acq

.PHONY: kit-update eco $(foreach level,$(ECO_LEVELS),$(level)-eco $(level)-eco-views $(level)-eco-check $(level)-eco-eqcheck \
                                                   $(level)-eco-route-check)
kit-update: $(KIT_UPDATE_FILES)
eco: $(foreach level,$(ECO_LEVELS),$(level)-eco)

# Apply the kit update to a platform folder of links, with the changed files written anew
# The stamp stands outside the folder, which the script empties first.
build/stamps/kit_update.hash: $(KIT_UPDATE_SCRIPT) $(wildcard $(PLATFORM)/lib/sg13g2_stdcell_*.lib) \
                          $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/setRC.tcl \
                          $(PLATFORM)/rcx_patterns.rules $(PLATFORM)/IHP_rcx_patterns.rules FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(KIT_UPDATE_FILES): build/stamps/kit_update.hash
	@python3 $(KIT_UPDATE_SCRIPT) $(PLATFORM) $(KIT_UPDATE)
	@touch $@

# The updated kit's files that the ECO stages read
KIT_UPDATE_READ = $(KIT_UPDATE_FILES) $(KIT_UPDATE)/lef/sg13g2_tech.lef $(KIT_UPDATE)/lef/sg13g2_stdcell.lef \
                  $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules \
                  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_UPDATE)/lib/sg13g2_stdcell_$(corner).lib)
$(filter-out $(KIT_UPDATE_FILES),$(KIT_UPDATE_READ)): $(KIT_UPDATE_FILES) ;

# The top's ECO reads the slice's ECO views and layout
acq_slice_ECO_MACROS =
soapberry_acq_ECO_MACROS = MACRO_LEFS="$(subst build/acq_slice/views/,build/acq_slice/eco/views/,$(soapberry_acq_MACRO_LEFS))" \
  LIBS_SLOW="$(subst build/acq_slice/views/,build/acq_slice/eco/views/,$(soapberry_acq_MACRO_LIBS_SLOW))" \
  LIBS_TYP="$(subst build/acq_slice/views/,build/acq_slice/eco/views/,$(soapberry_acq_MACRO_LIBS_TYP))" \
  LIBS_FAST="$(subst build/acq_slice/views/,build/acq_slice/eco/views/,$(soapberry_acq_MACRO_LIBS_FAST))" \
  MACRO_GDS="$(subst build/acq_slice/final.gds,build/acq_slice/eco/final.gds,$(soapberry_acq_MACRO_GDS))"
acq_slice_ECO_INPUTS =
soapberry_acq_ECO_INPUTS = $(foreach corner,slow typ fast,build/acq_slice/eco/views/acq_slice_$(corner).lib) \
                           build/acq_slice/eco/views/acq_slice.lef
soapberry_acq_ECO_GDS_INPUTS = build/acq_slice/eco/final.gds

# Rules of one level's ECO
define eco_rules
$(1)_ECO_ENV = $$($(1)_ENV) BUILD=build/$(1)/eco PLATFORM=$(KIT_UPDATE) FROZEN_BUILD=build/$(1) \
               ECO_LEVEL=flow/eco/$(1).tcl LAYOUT_TOOL=$(LAYOUT_TOOL) $$($(1)_ECO_MACROS)

$(1)-eco: build/$(1)/eco/6_final.odb build/$(1)/eco/final.gds $(1)-eco-views $(1)-eco-check build/$(1)/eco/reports/6_final.png \
          $(1)-eco-route-check
$(1)-eco-views: $$(foreach corner,$$($(1)_VIEWS_CORNERS),build/$(1)/eco/views/$(1)_$$(corner).lib) build/$(1)/eco/views/$(1).lef

build/$(1)/eco/stamps/7_eco.hash: build/$(1)/6_final.def $(ECO_SCRIPT) $(LAYOUT_TOOL) flow/eco/$(1).tcl $$($(1)_DEPS) $$(ROUTE_COMMON) \
                                 $$($(1)_SDC) $$($(1)_SDC_SHIFT) $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LIBS_FAST) \
                                 $$($(1)_MACRO_LEFS) $$($(1)_ECO_INPUTS) $$(KIT_UPDATE_READ) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "threads=$$(THREADS)" "$$(PNR_VERSION)"

build/$(1)/eco/6_final.odb: build/$(1)/eco/stamps/7_eco.hash
	@mkdir -p build/$(1)/eco/reports build/$(1)/eco/logs
	@echo "kit-update ECO of $(1)"
	@env $$($(1)_ECO_ENV) CORNERS="slow fast" $$(call PNR,build/$(1)/eco/logs/7_eco.log,$(ECO_SCRIPT)) > /dev/null 2>&1 \
	  || { tail -30 build/$(1)/eco/logs/7_eco.log; exit 1; }
	@cat build/$(1)/eco/reports/7_eco_changes.rpt build/$(1)/eco/reports/6_final_checks.rpt
	@if cmp -s build/$(1)/6_final.def build/$(1)/eco/6_final.def; then \
	  echo "the ECO DEF of $(1) equals the frozen DEF byte for byte"; \
	else echo "the ECO DEF of $(1) differs from the frozen DEF"; fi
	@grep -hE "^(slow|fast)" build/$(1)/eco/reports/6_final_timing.rpt
	@grep -q "^banned cells 0$$$$" build/$(1)/eco/reports/6_final_banned.rpt \
	  || { echo "the ECO of $(1) left banned cells"; exit 1; }

build/$(1)/eco/6_final.def build/$(1)/eco/6_final.v: build/$(1)/eco/6_final.odb ;

build/$(1)/eco/stamps/6_gds.hash: build/$(1)/eco/6_final.odb $$(GDS_SCRIPT) $(STREAM_TOOL) $$(GDS_MERGE) $$(CELL_GDS) \
                                 $$($(1)_MACRO_GDS) $$($(1)_ECO_GDS_INPUTS) $$($(1)_MACRO_LEFS) $$(KIT_UPDATE_READ) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "$$(PNR_VERSION)" "$$(shell klayout -v)"

build/$(1)/eco/final.gds: build/$(1)/eco/stamps/6_gds.hash
	@echo "layout stream of the $(1) ECO"
	@rm -f $$@ build/$(1)/eco/6_stream.gds
	@env $$($(1)_ECO_ENV) $$(call PNR,build/$(1)/eco/logs/6_gds.log,$$(GDS_SCRIPT)) > /dev/null 2>&1 \
	  || { tail -20 build/$(1)/eco/logs/6_gds.log; exit 1; }
	@mkdir -p build/$(1)/eco/reports
	@env $$($(1)_ECO_ENV) $$(GDS_MERGE_RUN) > build/$(1)/eco/logs/6_merge.log 2>&1 \
	  || { tail -20 build/$(1)/eco/logs/6_merge.log; rm -f $$@; exit 1; }
	@cat build/$(1)/eco/reports/6_stream.rpt

build/$(1)/eco/stamps/views.hash: build/$(1)/eco/6_final.odb $$(VIEWS_COMMON) $$($(1)_SDC) \
                                 $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LIBS_TYP) $$($(1)_MACRO_LIBS_FAST) \
                                 $$($(1)_MACRO_LEFS) $$($(1)_ECO_INPUTS) $$(KIT_UPDATE_READ) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "corners=$$($(1)_VIEWS_CORNERS)" "$$(PNR_VERSION)"

build/$(1)/eco/views/$(1)_%.lib: build/$(1)/eco/stamps/views.hash
	@echo "$$* view of the $(1) ECO"
	@env $$($(1)_ECO_ENV) VIEWS_STAGE=6_final CORNER=$$* \
	  $$(call PNR,build/$(1)/eco/logs/views_$$*.log,$$(FLOW_COMMON)/views.tcl) > /dev/null 2>&1 \
	  || { tail -30 build/$(1)/eco/logs/views_$$*.log; exit 1; }

build/$(1)/eco/views/$(1).lef: build/$(1)/eco/views/$(1)_slow.lib

# Prove the ECO's netlist equal to the RTL, as the frozen netlist is
$(1)-eco-eqcheck: build/$(1)/eco/6_final.v
	@$$(MAKE) --no-print-directory $(1)-eqcheck $(1)_EQCHECK_NETLIST=build/$(1)/eco/6_final.v \
	  $(1)_EQCHECK_DIR=build/eqcheck/$(1)_eco

$(1)-eco-check: build/$(1)/eco/6_final.odb
	@env $$($(1)_ECO_ENV) CHECK_DEF=build/$(1)/eco/6_final.def CHECK_STAGE=final openroad -exit -no_splash \
	  -threads $$(THREADS) scripts/check_layout.tcl 2>&1 | tee build/$(1)/eco/logs/6_final_check.log \
	  | grep -E "^(PASS|FAIL|NOTE|check:)"; exit $$$${PIPESTATUS[0]}

# Fail the ECO layout on router violations, unrouted nets, wiring faults and negative slack on the
# updated kit, unless signoff/pending lists them under the ECO's name
$(1)-eco-route-check: build/$(1)/eco/6_final.odb
	@env ROUTE_NAME=$(1)_eco ROUTE_CHECKS=build/$(1)/eco/reports/6_final_checks.rpt \
	  ROUTE_TIMING=build/$(1)/eco/reports/6_final_timing.rpt ROUTE_SCENES="$$(ROUTE_SCENES_$(1))" \
	  ROUTE_PENDING=signoff/pending tclsh checks/routed_level.tcl

build/$(1)/eco/stamps/6_image.hash: build/$(1)/eco/6_final.def $$(IMAGE_SCRIPT) $$($(1)_MACRO_LEFS) $$(KIT_UPDATE_READ) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

build/$(1)/eco/reports/6_final.png: build/$(1)/eco/stamps/6_image.hash
	@env $$($(1)_ECO_ENV) IMAGE_DEF=build/$(1)/eco/6_final.def IMAGE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $$(THREADS) $$(IMAGE_SCRIPT) > build/$(1)/eco/logs/6_final_image.log 2>&1 \
	  || { tail -20 build/$(1)/eco/logs/6_final_image.log; exit 1; }
	@echo "picture: $$@"
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# Hold the slice's ECO to the frozen layout
# The slice's sign-off under the updated kit has no frozen comparison, because its ECO layout is the
# frozen layout itself. This step fails the slice's ECO as soon as that stops being true: a cell added,
# removed, resized or moved, any other byte of the DEF, or any polygon of the GDS.
ECO_UNCHANGED_SCRIPT := flow/eco/unchanged.py
ECO_UNCHANGED_XOR := checks/stream_merge/xor.drc
ECO_UNCHANGED_INPUTS := build/acq_slice/6_final.def build/acq_slice/eco/6_final.def \
                        build/acq_slice/final.gds build/acq_slice/eco/final.gds
acq_slice-eco: build/acq_slice/eco/reports/7_eco_unchanged.rpt

build/acq_slice/eco/stamps/7_unchanged.hash: $(ECO_UNCHANGED_INPUTS) $(ECO_UNCHANGED_SCRIPT) $(ECO_UNCHANGED_XOR) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) "$(shell klayout -v)"

build/acq_slice/eco/reports/7_eco_unchanged.rpt: build/acq_slice/eco/stamps/7_unchanged.hash
	@rm -f $@
	@python3 $(ECO_UNCHANGED_SCRIPT) --frozen-def build/acq_slice/6_final.def --eco-def build/acq_slice/eco/6_final.def \
	  --frozen-gds build/acq_slice/final.gds --eco-gds build/acq_slice/eco/final.gds --xor $(ECO_UNCHANGED_XOR) \
	  --report $@.new || { echo "the ECO of acq_slice changed its layout, which its sign-off does not allow"; exit 1; }
	@mv $@.new $@

# Show that the step fails on one resized cell
# The copy of the ECO DEF gives its first sg13g2_buf_1 the master sg13g2_buf_2; the GDS files are left
# equal, so that only the DEF comparison can fail.
ECO_UNCHANGED_BAD_OUT := build/checks/eco_unchanged_bad
.PHONY: check-eco-unchanged-bad
check-eco-unchanged-bad: build/acq_slice/eco/reports/7_eco_unchanged.rpt
	@mkdir -p $(ECO_UNCHANGED_BAD_OUT)
	@echo "unchanged-layout step on a copy of the slice's ECO DEF with one resized cell"
	@sed -e '0,/ sg13g2_buf_1 + PLACED/s// sg13g2_buf_2 + PLACED/' build/acq_slice/eco/6_final.def \
	  > $(ECO_UNCHANGED_BAD_OUT)/6_final.def
	@if [ "$$(diff build/acq_slice/eco/6_final.def $(ECO_UNCHANGED_BAD_OUT)/6_final.def | grep -c '^>')" != 1 ]; then \
	  echo "eco-unchanged bad input: FAIL, the resized cell could not be written into the copy"; exit 1; fi
	@python3 $(ECO_UNCHANGED_SCRIPT) --frozen-def build/acq_slice/6_final.def --eco-def $(ECO_UNCHANGED_BAD_OUT)/6_final.def \
	  --frozen-gds build/acq_slice/final.gds --eco-gds build/acq_slice/eco/final.gds --xor $(ECO_UNCHANGED_XOR) \
	  --report $(ECO_UNCHANGED_BAD_OUT)/7_eco_unchanged.rpt > $(ECO_UNCHANGED_BAD_OUT)/unchanged.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^cells resized *1$$" $(ECO_UNCHANGED_BAD_OUT)/7_eco_unchanged.rpt \
	    && grep -q "^eco-unchanged: FAIL$$" $(ECO_UNCHANGED_BAD_OUT)/7_eco_unchanged.rpt; then \
	    grep "^  resized" $(ECO_UNCHANGED_BAD_OUT)/7_eco_unchanged.rpt; \
	    echo "eco-unchanged bad input: PASS, the step failed on the resized cell"; \
	  else echo "eco-unchanged bad input: FAIL, the step did not fail as expected (exit $$status)"; exit 1; fi

# The project's own checks on the ECO layouts
# Flat timing across the hierarchy under the updated kit, the scan shift through every chain of the ECO
# netlists, the current density of each level, the TopMetal2 spacing of the top's GDS, the slice's
# unchanged-layout step on a bad input, and the handshake edges of the routed top with its delays under
# the updated kit. They read the
# ECO sign-off runs' netlists, parasitics and currents, which build/checks/eco_signoff links under the
# level names that the checks use.
ECO_SIGNOFF_LINKS := build/checks/eco_signoff
.PHONY: eco-checks
eco-checks:
	@mkdir -p $(ECO_SIGNOFF_LINKS)
	@ln -sfn ../../signoff/acq_slice_eco $(ECO_SIGNOFF_LINKS)/acq_slice
	@ln -sfn ../../signoff/soapberry_acq_eco $(ECO_SIGNOFF_LINKS)/soapberry_acq
	@$(MAKE) --no-print-directory -k check-flat-timing check-scan-acq_slice check-scan-soapberry_acq \
	  check-current-density-acq_slice check-current-density-soapberry_acq check-tm2-spacing \
	  CHECK_STAGE=final SIGNOFF_OUT=$(ECO_SIGNOFF_LINKS) PLATFORM=$(abspath $(KIT_UPDATE)) \
	  FLAT_OUT=build/checks/eco_flat_timing \
	  CURRENT_DEF_acq_slice=build/acq_slice/eco/6_final.def CURRENT_DEF_soapberry_acq=build/soapberry_acq/eco/6_final.def \
	  TM2_GDS=build/soapberry_acq/eco/final.gds
	@$(MAKE) --no-print-directory check-eco-unchanged-bad
	@$(MAKE) --no-print-directory check-handshake-edges-timed CHECK_STAGE=final SIGNOFF_OUT=$(ECO_SIGNOFF_LINKS) \
	  HANDSHAKE_PLATFORM=$(abspath $(KIT_UPDATE)) HANDSHAKE_TIMED_LAYOUT=build/soapberry_acq/eco \
	  HANDSHAKE_TIMED_SLICE_VIEWS=build/acq_slice/eco/views HANDSHAKE_TIMED_OUT=build/checks/eco_handshake_timed

# Run the top's ECO repair round once on a copy with a planted setup violation
# The top's ECO repairs only capacitance and hold, so its setup repair does not run there. This copy's
# constraints take 2.0 ns of setup uncertainty on clk in place of 0.231 ns, which leaves the paths with
# under about 1.8 ns of slack failing under the updated kit. The copy must start with setup failing, and
# the round must close it within the ECO's bounds; its changes are counted as in the ECO itself.
ECO_PLANT_OUT := build/soapberry_acq/eco_planted
ECO_PLANT_UNCERTAINTY := 2.0

.PHONY: soapberry_acq-eco-planted
soapberry_acq-eco-planted: build/soapberry_acq/6_final.def $(ECO_SCRIPT) $(KIT_UPDATE_READ) $(soapberry_acq_ECO_INPUTS)
	@rm -rf $(ECO_PLANT_OUT)
	@mkdir -p $(ECO_PLANT_OUT)/reports $(ECO_PLANT_OUT)/logs
	@{ cat $(soapberry_acq_SDC); echo "set_clock_uncertainty -setup $(ECO_PLANT_UNCERTAINTY) [get_clocks clk]"; } \
	  > $(ECO_PLANT_OUT)/planted.sdc
	@echo "kit-update ECO of soapberry_acq on a copy with $(ECO_PLANT_UNCERTAINTY) ns of setup uncertainty on clk"
	@env $(soapberry_acq_ECO_ENV) BUILD=$(ECO_PLANT_OUT) SDC=$(ECO_PLANT_OUT)/planted.sdc CORNERS="slow fast" \
	  $(call PNR,$(ECO_PLANT_OUT)/logs/7_eco.log,$(ECO_SCRIPT)) > /dev/null 2>&1 \
	  || { tail -30 $(ECO_PLANT_OUT)/logs/7_eco.log; exit 1; }
	@grep -hE "^(slow|fast)" $(ECO_PLANT_OUT)/reports/7_eco_start_timing.rpt | sed 's/^/before the round: /'
	@cat $(ECO_PLANT_OUT)/reports/7_eco_changes.rpt $(ECO_PLANT_OUT)/reports/6_final_checks.rpt
	@grep -hE "^(slow|fast)" $(ECO_PLANT_OUT)/reports/6_final_timing.rpt | sed 's/^/after the round: /'
	@grep -hE "^slow  setup" $(ECO_PLANT_OUT)/reports/7_eco_start_timing.rpt | grep -q "failing *[1-9]" \
	  || { echo "the copy starts with no setup violation"; exit 1; }
	@grep -q "^repair round            run$$" $(ECO_PLANT_OUT)/reports/7_eco_changes.rpt \
	  || { echo "the planted violation did not start the repair round"; exit 1; }
	@! grep -hE "^slow  setup" $(ECO_PLANT_OUT)/reports/6_final_timing.rpt | grep -q "failing *[1-9]" \
	  || { echo "the repair round left setup failing"; exit 1; }
