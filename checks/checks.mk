# Project's own checks

# Choose the layouts: place (the placed databases) or final (the routed ones and sign-off's outputs)
CHECK_STAGE ?= place
PDK_ROOT ?= /opt/pdk
CHECK_PYTHON := $(or $(PYTHON_EXE),python3)
SIGNOFF_OUT ?= build/signoff
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LEVELS := acq_slice soapberry_acq
SCAN_CHAINS_acq_slice := 2
SCAN_CHAINS_soapberry_acq := 8
OPENROAD_CHECK = openroad -exit -no_splash -threads $(THREADS)

ifeq ($(CHECK_STAGE),final)
check_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v
check_def = build/$(1)/6_final.def
else
check_netlist = build/$(1)/3_place.v
check_def = build/$(1)/3_place.def
endif

# Take the top's macro views without the slice's abstract
TOP_SRAM_LEFS = $(filter-out %/acq_slice.lef,$(soapberry_acq_MACRO_LEFS))
TOP_SRAM_LIBS_SLOW = $(filter-out %/acq_slice_slow.lib,$(soapberry_acq_MACRO_LIBS_SLOW))
TOP_SRAM_LIBS_FAST = $(filter-out %/acq_slice_fast.lib,$(soapberry_acq_MACRO_LIBS_FAST))

.PHONY: checks check-scan-acq_slice check-scan-soapberry_acq check-four-state check-handshake-edges \
        check-handshake-edges-bad check-flat-timing check-tm2-spacing \
        $(foreach level,$(CHECK_LEVELS),check-targets-$(level) check-current-density-$(level))

checks: $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-targets-$(level) check-current-density-$(level)) \
        check-four-state check-handshake-edges check-flat-timing check-tm2-spacing

# Shift through every chain of the slice
check-scan-acq_slice: $(acq_slice_MACRO_LIBS_SLOW)
	@python3 checks/scan_shift.py acq_slice --chains $(SCAN_CHAINS_acq_slice) \
	  --netlist $(call check_netlist,acq_slice) --macro-libs $(acq_slice_MACRO_LIBS_SLOW) --threads $(THREADS)

# Shift through every chain of the top, with the slices as their netlists
check-scan-soapberry_acq: $(acq_slice_MACRO_LIBS_SLOW) $(TOP_SRAM_LIBS_SLOW)
	@python3 checks/scan_shift.py soapberry_acq --chains $(SCAN_CHAINS_soapberry_acq) \
	  --netlist $(call check_netlist,soapberry_acq) --block acq_slice=$(call check_netlist,acq_slice) \
	  --block-chains $(SCAN_CHAINS_acq_slice) --macro-libs $(TOP_SRAM_LIBS_SLOW) $(acq_slice_MACRO_LIBS_SLOW) \
	  --threads $(THREADS)

# Run the top's RTL in four states from an unknown start
FOUR_STATE_SEED ?= 1
FOUR_STATE_FILES = $(soapberry_acq_RTL) $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(soapberry_acq_SRAMS) $(acq_slice_SRAMS),$(KIT_MODELS)/sg13g2_sram/verilog/$(sram).v) \
  checks/four_state/four_state_tb.sv

check-four-state:
	@mkdir -p build/checks/four_state
	@echo "four-state simulation of soapberry_acq, seed $(FOUR_STATE_SEED)"
	@$(call FOUR_STATE_SIM,$(FOUR_STATE_FILES),$(FOUR_STATE_SEED)) > build/checks/four_state/run.log 2>&1; \
	  status=$$?; cat build/checks/four_state/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^four-state: PASS" build/checks/four_state/run.log; then \
	    echo "four-state: FAIL (simulator exit $$status)"; exit 1; fi

# Hold the AXI4-Lite handshake outputs to rising edges of axi_aclk through every reset
# The bench runs the top's RTL with the four-state run's kit models. A run that hangs is stopped and fails.
HANDSHAKE_SEED ?= 1
HANDSHAKE_TIMEOUT ?= 600
HANDSHAKE_OUT = build/checks/handshake_edges
HANDSHAKE_FILES = $(filter-out checks/four_state/%,$(FOUR_STATE_FILES)) checks/handshake_edges/handshake_edges_tb.sv

check-handshake-edges:
	@mkdir -p $(HANDSHAKE_OUT)
	@echo "handshake edge simulation of soapberry_acq, seed $(HANDSHAKE_SEED)"
	@timeout $(HANDSHAKE_TIMEOUT) $(call HANDSHAKE_SIM,$(HANDSHAKE_FILES),$(HANDSHAKE_SEED)) \
	  > $(HANDSHAKE_OUT)/run_$(HANDSHAKE_SEED).log 2>&1; \
	  status=$$?; cat $(HANDSHAKE_OUT)/run_$(HANDSHAKE_SEED).log; \
	  if [ $$status -ne 0 ] || ! grep -q "^handshake-edges: PASS" $(HANDSHAKE_OUT)/run_$(HANDSHAKE_SEED).log; then \
	    echo "handshake-edges: FAIL (simulator exit $$status)"; exit 1; fi

# Show that the bench fails on a slave whose handshake opening comes one clk edge late
# The copy swaps the two opening registers, so that handshake_enable follows state_enable. After a core
# reset it then rises one edge after the first axi_clk edge, which is never an axi_clk edge, with the
# handshake registers already set. The target passes only where the bench fails there.
HANDSHAKE_BAD_OUT = build/checks/handshake_edges_bad
HANDSHAKE_BAD_SLAVE = $(HANDSHAKE_BAD_OUT)/acq_axi_slave.sv
HANDSHAKE_BAD_FILES = $(patsubst rtl/top/acq_axi_slave.sv,$(HANDSHAKE_BAD_SLAVE),$(HANDSHAKE_FILES))
HANDSHAKE_BAD_MESSAGE = which is not a rising edge of axi_aclk (rst_n alone,

check-handshake-edges-bad:
	@mkdir -p $(HANDSHAKE_BAD_OUT)
	@echo "handshake edge simulation on a slave with a late opening, seed $(HANDSHAKE_SEED)"
	@sed -e "s/handshake_enable <= 1'b1;/handshake_enable <= state_enable;/" \
	  -e "s/state_enable <= handshake_enable;/state_enable <= 1'b1;/" rtl/top/acq_axi_slave.sv > $(HANDSHAKE_BAD_SLAVE)
	@if [ "$$(diff rtl/top/acq_axi_slave.sv $(HANDSHAKE_BAD_SLAVE) | grep -c '^>')" != 2 ]; then \
	  echo "handshake-edges bad input: FAIL, the fault could not be written into the slave"; exit 1; fi
	@timeout $(HANDSHAKE_TIMEOUT) $(call HANDSHAKE_SIM,$(HANDSHAKE_BAD_FILES),$(HANDSHAKE_SEED)) \
	  > $(HANDSHAKE_BAD_OUT)/run.log 2>&1; \
	  status=$$?; cat $(HANDSHAKE_BAD_OUT)/run.log; \
	  if [ $$status -ne 0 ] && grep -q "^handshake-edges: FAIL" $(HANDSHAKE_BAD_OUT)/run.log && \
	     grep -qF "$(HANDSHAKE_BAD_MESSAGE)" $(HANDSHAKE_BAD_OUT)/run.log; then \
	    echo "handshake-edges bad input: PASS, the bench failed after a core reset (simulator exit $$status)"; \
	  else echo "handshake-edges bad input: FAIL, the bench did not fail as expected (simulator exit $$status)"; \
	    exit 1; fi

# Hold each level's layout to the floorplan targets
define targets_rule
check-targets-$(1):
	@mkdir -p build/checks/targets
	@env $$($(1)_ENV) TARGETS_DEF=$$(call check_def,$(1)) TARGETS_STAGE=$$(CHECK_STAGE) \
	  $$(OPENROAD_CHECK) checks/targets.tcl > build/checks/targets/$(1).log 2>&1; status=$$$$?; \
	  grep -v "^\[INFO\|^OpenROAD \|^Features \|^This program\|^license\|^read " build/checks/targets/$(1).log; \
	  exit $$$$status
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call targets_rule,$(level))))

# Time the top and the four slices flat, per mode and corner
# At the placed stage, parasitics are estimated from each level's DEF; at the final stage, sign-off's
# extracted files are read.
FLAT_OUT ?= build/checks/flat_timing
FLAT_SPEF_CORNER_slow := slow_1p08V_125C
FLAT_SPEF_CORNER_fast := fast_1p32V_m40C
ifeq ($(CHECK_STAGE),final)
flat_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(FLAT_SPEF_CORNER_$(2)).spef
else
flat_spef = $(FLAT_OUT)/$(1).spef
endif
FLAT_ENV = PLATFORM=$(PLATFORM) FLOW_COMMON=$(FLOW_COMMON) THREADS=$(THREADS) FLAT_TOP=soapberry_acq FLAT_BLOCK=acq_slice \
  FLAT_PARASITICS=$(if $(filter final,$(CHECK_STAGE)),final,estimate) \
  FLAT_TOP_NETLIST=$(call check_netlist,soapberry_acq) FLAT_BLOCK_NETLIST=$(call check_netlist,acq_slice) \
  MACRO_LEFS="$(acq_slice_MACRO_LEFS) $(TOP_SRAM_LEFS)" \
  LIBS_SLOW="$(acq_slice_MACRO_LIBS_SLOW) $(TOP_SRAM_LIBS_SLOW)" LIBS_FAST="$(acq_slice_MACRO_LIBS_FAST) $(TOP_SRAM_LIBS_FAST)"

check-flat-timing: $(acq_slice_MACRO_LIBS_SLOW) $(acq_slice_MACRO_LIBS_FAST) $(TOP_SRAM_LIBS_SLOW) $(TOP_SRAM_LIBS_FAST)
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	$(if $(filter final,$(CHECK_STAGE)),,$(foreach level,$(CHECK_LEVELS), \
	  env $($(level)_ENV) FLAT_DEF=$(call check_def,$(level)) FLAT_SPEF=$(call flat_spef,$(level),slow) \
	    $(call PNR,$(FLAT_OUT)/estimate_$(level).log,checks/flat_estimate.tcl) > /dev/null 2>&1 \
	    || { grep "^FAIL" $(FLAT_OUT)/estimate_$(level).log || echo "FAIL  estimate of $(level), see $(FLAT_OUT)/estimate_$(level).log"; status=1; };)) \
	if [ $$status -eq 0 ]; then \
	  $(foreach mode,func shift,$(foreach corner,slow fast, \
	  env $(FLAT_ENV) FLAT_MODE=$(mode) CORNER=$(corner) FLAT_SDC=$(soapberry_acq_SDC$(if $(filter shift,$(mode)),_SHIFT)) \
	    FLAT_TOP_SPEF=$(call flat_spef,soapberry_acq,$(corner)) FLAT_BLOCK_SPEF=$(call flat_spef,acq_slice,$(corner)) \
	    $(call PNR,$(FLAT_OUT)/$(mode)_$(corner).log,checks/flat_timing.tcl) > /dev/null 2>&1 || status=1; \
	  grep -E "^(FAIL|parasitics:|flat timing)" $(FLAT_OUT)/$(mode)_$(corner).log \
	    || echo "flat timing $(mode) $(corner): FAIL, see $(FLAT_OUT)/$(mode)_$(corner).log";)) \
	fi; \
	if [ $$status -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; exit 1; fi

# Measure TopMetal2 spacing beside wide lines in the top's GDS
TM2_GDS ?= build/soapberry_acq/final.gds
TM2_TOP ?= soapberry_acq
check-tm2-spacing:
	@$(CHECK_PYTHON) checks/tm2_spacing.py $(TM2_GDS) --top $(TM2_TOP)

# Hold each supply segment and via to the kit's DC limit
define current_rule
CURRENT_CSVS_$(1) ?= $$(SIGNOFF_OUT)/$(1)/ir/VDD.current.csv $$(SIGNOFF_OUT)/$(1)/ir/VSS.current.csv
CURRENT_DEF_$(1) ?= build/$(1)/6_final.def
check-current-density-$(1):
	@env LEVEL=$(1) PLATFORM=$$(PLATFORM) MACRO_LEFS="$$($(1)_MACRO_LEFS)" CURRENT_DEF=$$(CURRENT_DEF_$(1)) \
	  CURRENT_CSVS="$$(CURRENT_CSVS_$(1))" openroad -python -exit -no_splash checks/current_density.py 2>&1 \
	  | grep -v "^\[INFO\|ORD-0039"; exit $$$${PIPESTATUS[0]}
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call current_rule,$(level))))
