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
        check-handshake-edges-bad check-reset-order check-reset-order-bad check-reset-order-test-bad \
        check-flat-timing check-tm2-spacing \
        check-stream-merge-bad \
        $(foreach level,$(CHECK_LEVELS),check-targets-$(level) check-current-density-$(level))

checks: $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-targets-$(level) check-current-density-$(level)) \
        check-four-state check-handshake-edges check-handshake-edges-timed check-reset-order check-flat-timing \
        check-tm2-spacing check-gating-lockstep gating-equivalence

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

# Show that the bench fails on a slave whose release ignores the phase of axi_clk
# The copy releases the handshake registers at the first clk edge after the slave's reset ends. After a
# core reset that edge also raises axi_clk, so the registers step at once, and handshake_enable rises at
# the next clk edge, which is never an axi_clk edge. The target passes only where the bench fails there.
HANDSHAKE_BAD_OUT = build/checks/handshake_edges_bad
HANDSHAKE_BAD_SLAVE = $(HANDSHAKE_BAD_OUT)/acq_axi_slave.sv
HANDSHAKE_BAD_FILES = $(patsubst rtl/top/acq_axi_slave.sv,$(HANDSHAKE_BAD_SLAVE),$(HANDSHAKE_FILES))
HANDSHAKE_BAD_MESSAGE = which is not a rising edge of axi_aclk (rst_n alone,

check-handshake-edges-bad:
	@mkdir -p $(HANDSHAKE_BAD_OUT)
	@echo "handshake edge simulation on a slave released without regard to the axi_clk phase, seed $(HANDSHAKE_SEED)"
	@sed -e "s/release_n <= release_n || axi_phase;/release_n <= 1'b1;/" \
	  rtl/top/acq_axi_slave.sv > $(HANDSHAKE_BAD_SLAVE)
	@if [ "$$(diff rtl/top/acq_axi_slave.sv $(HANDSHAKE_BAD_SLAVE) | grep -c '^>')" != 1 ]; then \
	  echo "handshake-edges bad input: FAIL, the fault could not be written into the slave"; exit 1; fi
	@timeout $(HANDSHAKE_TIMEOUT) $(call HANDSHAKE_SIM,$(HANDSHAKE_BAD_FILES),$(HANDSHAKE_SEED)) \
	  > $(HANDSHAKE_BAD_OUT)/run.log 2>&1; \
	  status=$$?; cat $(HANDSHAKE_BAD_OUT)/run.log; \
	  if [ $$status -ne 0 ] && grep -q "^handshake-edges: FAIL" $(HANDSHAKE_BAD_OUT)/run.log && \
	     grep -qF "$(HANDSHAKE_BAD_MESSAGE)" $(HANDSHAKE_BAD_OUT)/run.log; then \
	    echo "handshake-edges bad input: PASS, the bench failed after a core reset (simulator exit $$status)"; \
	  else echo "handshake-edges bad input: FAIL, the bench did not fail as expected (simulator exit $$status)"; \
	    exit 1; fi

# Run the handshake edge bench on the routed top with the delays of its layout
# Both corners run, each with its early and its late delays. The SDF is written from the final layout and
# sign-off's extracted parasitics, so the check runs after a whole sign-off run of the top, and fails where
# its parasitics are missing. The slices run as their RTL, timed at their pins through their timing models.
# The outputs are read later than in the RTL run, after every change that one clk edge launches has
# reached the ports and before the next edge's changes can; the bench fails where a change comes near.
HANDSHAKE_TIMED_OUT = build/checks/handshake_timed
HANDSHAKE_TIMED_LAYOUT ?= build/soapberry_acq
# The kit whose cell timing the SDF takes; only the SDF script reads it, so that the flow's own
# dependencies keep the platform that built the layouts
HANDSHAKE_PLATFORM ?= $(PLATFORM)
HANDSHAKE_TIMED_SLICE_VIEWS ?= $(soapberry_acq_SLICE_VIEWS)
HANDSHAKE_TIMED_TRIALS ?= 400
HANDSHAKE_TIMED_TIMEOUT ?= 1800
HANDSHAKE_TIMED_CORNERS := slow fast
HANDSHAKE_TIMED_DELAYS := min max
HANDSHAKE_SPEF_slow := slow_1p08V_125C
HANDSHAKE_SPEF_fast := fast_1p32V_m40C
HANDSHAKE_LIBS_slow = $(TOP_SRAM_LIBS_SLOW) $(HANDSHAKE_TIMED_SLICE_VIEWS)/acq_slice_slow.lib
HANDSHAKE_LIBS_fast = $(TOP_SRAM_LIBS_FAST) $(HANDSHAKE_TIMED_SLICE_VIEWS)/acq_slice_fast.lib
HANDSHAKE_READ_DELAY_slow := 10.2
HANDSHAKE_READ_DELAY_fast := 6.0
HANDSHAKE_TIMED_FILES = $(acq_slice_RTL) $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(soapberry_acq_SRAMS) $(acq_slice_SRAMS),$(KIT_MODELS)/sg13g2_sram/verilog/$(sram).v) \
  $(HANDSHAKE_TIMED_LAYOUT)/6_final.v checks/handshake_edges/handshake_edges_tb.sv

# Allow setup and hold violations only where they lie outside the path under test
# The reset pins are asynchronous and enter the first stage of each reset synchronizer, which may see
# them change at its clock edge. The flops that the SDF script lists take scan data from the other side of
# the fe_clk boundary, and the kit's model checks that pin even with scan enable low. Violations in the
# span in which a reset takes hold (the bench lists them) are left out, because flops there see their
# data cleared at any instant. Every other violation fails, and so does a recovery, removal or width
# violation outside those spans. The slave, its reset synchronizer's second stage and the AXI4-Lite clock's
# divider and multiplexer are allowed no violation outside those spans, not even on a scan pin.
HANDSHAKE_TCHK_ALLOW = *_reset_sync*.first_stage*
HANDSHAKE_TCHK_PROTECT = u_axi_slave.* u_axi_reset_sync.second_stage* u_clock_divider.* u_axi_clock_mux.*

.PHONY: handshake-sdf check-handshake-edges-timed check-handshake-edges-timed-bad \
        $(foreach corner,$(HANDSHAKE_TIMED_CORNERS),check-handshake-edges-timed-$(corner))

# Write the SDF of each corner from the final layout
handshake-sdf: $(foreach corner,$(HANDSHAKE_TIMED_CORNERS),handshake-sdf-$(corner))

define handshake_sdf_rule
.PHONY: handshake-sdf-$(1)
handshake-sdf-$(1): $$(HANDSHAKE_LIBS_$(1))
	@mkdir -p $$(HANDSHAKE_TIMED_OUT)
	@echo "writing the $(1) corner's SDF of soapberry_acq"
	@env PLATFORM=$$(HANDSHAKE_PLATFORM) FLOW_COMMON=$$(FLOW_COMMON) THREADS=$$(THREADS) CORNER=$(1) \
	  MACRO_LEFS="$$(TOP_SRAM_LEFS) $$(HANDSHAKE_TIMED_SLICE_VIEWS)/acq_slice.lef" \
	  LIBS_$$(shell echo $(1) | tr a-z A-Z)="$$(HANDSHAKE_LIBS_$(1))" \
	  HANDSHAKE_ODB=$$(HANDSHAKE_TIMED_LAYOUT)/6_final.odb HANDSHAKE_SDC=$$(soapberry_acq_SDC) \
	  HANDSHAKE_SPEF=$$(SIGNOFF_OUT)/soapberry_acq/parasitics/$$(HANDSHAKE_SPEF_$(1)).spef \
	  HANDSHAKE_SDF=$$(HANDSHAKE_TIMED_OUT)/soapberry_acq_$(1).sdf \
	  HANDSHAKE_CROSSINGS=$$(HANDSHAKE_TIMED_OUT)/scan_crossings_$(1).txt \
	  HANDSHAKE_SDF_OPTIONS="$$(HANDSHAKE_SDF_OPTIONS)" \
	  $$(call PNR,$$(HANDSHAKE_TIMED_OUT)/sdf_$(1).log,checks/handshake_edges/write_sdf.tcl) > /dev/null 2>&1; \
	  status=$$$$?; grep -E "^(FAIL|handshake SDF)" $$(HANDSHAKE_TIMED_OUT)/sdf_$(1).log \
	    || echo "handshake SDF $(1): FAIL, see $$(HANDSHAKE_TIMED_OUT)/sdf_$(1).log"; exit $$$$status
endef
$(foreach corner,$(HANDSHAKE_TIMED_CORNERS),$(eval $(call handshake_sdf_rule,$(corner))))

# Run the bench with one SDF and judge its log and its timing-check violations
# $(1) is the SDF, $(2) its column (min or max), $(3) the log without its extension, $(4) the read delay,
# $(5) the list of flops whose scan data crosses the fe_clk boundary.
define handshake_timed_run
echo "handshake edge simulation of the routed soapberry_acq with $(notdir $(1)), $(2) delays, seed $(HANDSHAKE_SEED)"; \
timeout $(HANDSHAKE_TIMED_TIMEOUT) $(call HANDSHAKE_TIMED_SIM,$(HANDSHAKE_TIMED_FILES),$(HANDSHAKE_SEED),$(1),$(2),$(3).tchk,+read_delay=$(4) +random_trials=$(HANDSHAKE_TIMED_TRIALS) +assertion_file=$(3).spans) \
  > $(3).log 2>&1; status=$$?; \
grep -v "^\s*Time:" $(3).log | grep -E "^(ERROR|handshake-edges|outputs read|closest|axi_rst_n|rst_n|both|  |armed)" | head -60; \
grep -F "$(HANDSHAKE_SDF_SUMMARY)" $(3).log | head -1; \
if ! grep -F "$(HANDSHAKE_SDF_SUMMARY)" $(3).log | grep -qF "$(HANDSHAKE_SDF_COMPLETE)"; then \
  echo "handshake-edges: FAIL, the SDF was not applied to every cell"; status=1; fi; \
$(CHECK_PYTHON) checks/handshake_edges/timing_checks.py $(3).tchk --scope handshake_edges_tb.dut. \
  $(foreach pattern,$(HANDSHAKE_TCHK_ALLOW),--allow '$(pattern)') --allow-list $(5) \
  $(foreach pattern,$(HANDSHAKE_TCHK_PROTECT),--protect '$(pattern)') \
  --spans $(3).spans --unit-ps $(HANDSHAKE_TCHK_UNIT_PS) \
  --title "timing checks $(notdir $(3))" > $(3).tchk.log || status=1; \
cat $(3).tchk.log; \
if [ $$status -ne 0 ] || ! grep -q "^handshake-edges: PASS" $(3).log; then \
  echo "handshake-edges timed $(notdir $(3)): FAIL (simulator exit $$status)"; false; \
else echo "handshake-edges timed $(notdir $(3)): PASS"; fi
endef

define handshake_timed_rule
check-handshake-edges-timed-$(1): handshake-sdf-$(1)
	@status=0; $$(foreach delays,$$(HANDSHAKE_TIMED_DELAYS), \
	  { $$(call handshake_timed_run,$$(HANDSHAKE_TIMED_OUT)/soapberry_acq_$(1).sdf,$$(delays),$$(HANDSHAKE_TIMED_OUT)/$(1)_$$(delays)_$$(HANDSHAKE_SEED),$$(HANDSHAKE_READ_DELAY_$(1)),$$(HANDSHAKE_TIMED_OUT)/scan_crossings_$(1).txt); } || status=1;) \
	  exit $$$$status
endef
$(foreach corner,$(HANDSHAKE_TIMED_CORNERS),$(eval $(call handshake_timed_rule,$(corner))))

check-handshake-edges-timed:
	@status=0; $(foreach corner,$(HANDSHAKE_TIMED_CORNERS),$(MAKE) --no-print-directory check-handshake-edges-timed-$(corner) || status=1;) \
	  if [ $$status -eq 0 ]; then echo "handshake-edges timed: PASS"; else echo "handshake-edges timed: FAIL"; exit 1; fi

# Show that the timed check fails where the opening reaches the ports a clk cycle late
# A copy of the fast corner's SDF delays every wire from the opening register's output by a little over one
# clk period, so that the handshakes open at the ports after a clk edge that does not raise axi_clk, as a
# path slower than its exception allows would. A delayed clock would not serve: the simulator drops a
# clock pulse shorter than the delay. The target passes only where the bench then fails on a port change.
HANDSHAKE_LATE_DRIVERS = u_axi_slave\.handshake_enable\$$_DFF_PP0_/Q
HANDSHAKE_LATE_NS = 8.0
HANDSHAKE_TIMED_BAD_MESSAGE = which is not a rising edge of axi_aclk (

check-handshake-edges-timed-bad: handshake-sdf-fast
	@$(CHECK_PYTHON) checks/handshake_edges/delay_pins.py $(HANDSHAKE_TIMED_OUT)/soapberry_acq_fast.sdf \
	  $(HANDSHAKE_TIMED_OUT)/soapberry_acq_fast_late_clock.sdf --add $(HANDSHAKE_LATE_NS) $(foreach pin,$(HANDSHAKE_LATE_DRIVERS),--from '$(pin)')
	@{ $(call handshake_timed_run,$(HANDSHAKE_TIMED_OUT)/soapberry_acq_fast_late_clock.sdf,min,$(HANDSHAKE_TIMED_OUT)/bad_fast_min_$(HANDSHAKE_SEED),$(HANDSHAKE_READ_DELAY_fast),$(HANDSHAKE_TIMED_OUT)/scan_crossings_fast.txt); }; \
	  status=$$?; log=$(HANDSHAKE_TIMED_OUT)/bad_fast_min_$(HANDSHAKE_SEED).log; \
	  if [ $$status -ne 0 ] && grep -q "^handshake-edges: FAIL" $$log && grep -qF "$(HANDSHAKE_TIMED_BAD_MESSAGE)" $$log; then \
	    echo "handshake-edges timed bad input: PASS, the bench failed on the late opening"; \
	  else echo "handshake-edges timed bad input: FAIL, the bench did not fail as expected"; exit 1; fi

# Release the slave's and the core's reset synchronizers in each order from a random power-up state
# Each order runs once a seed, and the seed also draws the start value of every register of the top. The
# test order runs in test mode, where the resets follow their pins, and adds an AXI4-Lite reset whose
# release meets a write and a read with their valids held. The orders run one after the other, with
# RESET_ORDER_JOBS runs of one order side by side. A run that hangs is stopped and fails.
RESET_ORDER_ORDERS := same slave core test
RESET_ORDER_NAME_same := same edge
RESET_ORDER_NAME_slave := slave first
RESET_ORDER_NAME_core := core first
RESET_ORDER_NAME_test := test mode
RESET_ORDER_SEEDS ?= $(shell seq 1 40)
RESET_ORDER_SEEDS := $(RESET_ORDER_SEEDS)
RESET_ORDER_JOBS ?= 4
RESET_ORDER_TIMEOUT ?= 60
RESET_ORDER_OUT = build/checks/reset_order
RESET_ORDER_SLAVE ?= rtl/top/acq_axi_slave.sv
RESET_ORDER_RUN_OUT ?= $(RESET_ORDER_OUT)
RESET_ORDER_FILES = $(patsubst rtl/top/acq_axi_slave.sv,$(RESET_ORDER_SLAVE),$(filter-out checks/handshake_edges/%,$(HANDSHAKE_FILES))) \
  checks/reset_order/reset_order_tb.sv

# Run one order at one seed and keep its verdict
define reset_order_run_rule
.PHONY: reset-order-$(1)-$(2)
reset-order-$(1)-$(2):
	@mkdir -p $$(RESET_ORDER_RUN_OUT)
	@log=$$(RESET_ORDER_RUN_OUT)/$(1)_$(2).log; \
	  timeout $$(RESET_ORDER_TIMEOUT) $$(call RESET_ORDER_SIM,$$(RESET_ORDER_FILES),$(2),+order=$(1)) > $$$$log 2>&1; \
	  status=$$$$?; verdict=$$$$(grep -m1 "^reset-order: " $$$$log | sed "s/^reset-order: //"); \
	  if [ $$$$status -eq 0 ] && echo "$$$$verdict" | grep -q "^PASS"; then result=PASS; \
	  elif [ $$$$status -eq 124 ]; then result="FAIL, no verdict within $$(RESET_ORDER_TIMEOUT) s"; \
	  else result="FAIL (simulator exit $$$$status), $$$$(echo "$$$${verdict:-no verdict}" | sed "s/^FAIL, //")"; fi; \
	  echo "$(1) seed $(2): $$$$result" > $$(RESET_ORDER_RUN_OUT)/$(1)_$(2).result; \
	  if [ "$$$$result" != PASS ]; then echo "reset order $(1) seed $(2): $$$$result, see $$$$log"; false; fi
endef
$(foreach order,$(RESET_ORDER_ORDERS),$(foreach seed,$(RESET_ORDER_SEEDS),$(eval $(call reset_order_run_rule,$(order),$(seed)))))

# Run every seed of each order and print a line for each order
# $(1) is the output folder, $(2) the slave. The status is 1 where any run failed.
define reset_order_orders
status=0; \
$(foreach order,$(RESET_ORDER_ORDERS), \
  echo "reset order $(RESET_ORDER_NAME_$(order)), seeds $(firstword $(RESET_ORDER_SEEDS)) to $(lastword $(RESET_ORDER_SEEDS)), $(RESET_ORDER_JOBS) runs at a time"; \
  rm -f $(1)/$(order)_*.result; \
  $(MAKE) --no-print-directory -k -j$(RESET_ORDER_JOBS) RESET_ORDER_RUN_OUT=$(1) RESET_ORDER_SLAVE=$(2) \
    $(foreach seed,$(RESET_ORDER_SEEDS),reset-order-$(order)-$(seed)) > $(1)/$(order).out 2>&1; \
  grep -v "\*\*\* \[.*reset-order-$(order)-[0-9]*\] Error 1$$" $(1)/$(order).out; \
  failed=""; for seed in $(RESET_ORDER_SEEDS); do \
    grep -qs ": PASS$$" $(1)/$(order)_$$seed.result || failed="$$failed $$seed"; done; \
  echo "reset-order $(RESET_ORDER_NAME_$(order)): $(words $(RESET_ORDER_SEEDS)) seeds, $$(echo $$failed | wc -w) failed$${failed:+ (seeds$$failed)}"; \
  [ -z "$$failed" ] || status=1;)
endef

check-reset-order:
	@mkdir -p $(RESET_ORDER_OUT)
	@echo "reset order simulation of soapberry_acq at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"
	@start=$$(date +%s); $(call reset_order_orders,$(RESET_ORDER_OUT),rtl/top/acq_axi_slave.sv) \
	  if [ $$status -eq 0 ]; then echo "reset-order: PASS in $$(( $$(date +%s) - start )) s"; \
	  else echo "reset-order: FAIL in $$(( $$(date +%s) - start )) s"; exit 1; fi

# Show that the check fails on a slave whose release ignores the phase of axi_clk
# The copy releases the handshake registers at the first clk edge after the slave's reset ends. When the
# slave's synchronizer resolves first, axi_clk has not yet run, so registers whose reset was low from
# power-up keep their start state, and the opening shows it. The target passes only where the check fails
# in that order, each failing run with the message of a signal high before any valid, and no run hangs.
RESET_ORDER_BAD_OUT = build/checks/reset_order_bad
RESET_ORDER_BAD_SLAVE = $(RESET_ORDER_BAD_OUT)/acq_axi_slave.sv
RESET_ORDER_BAD_ORDER := slave
RESET_ORDER_BAD_MESSAGE = before any valid was driven

check-reset-order-bad:
	@mkdir -p $(RESET_ORDER_BAD_OUT)
	@echo "reset order simulation on a slave released without regard to the axi_clk phase"
	@sed -e "s/release_n <= release_n || axi_phase;/release_n <= 1'b1;/" \
	  rtl/top/acq_axi_slave.sv > $(RESET_ORDER_BAD_SLAVE)
	@if [ "$$(diff rtl/top/acq_axi_slave.sv $(RESET_ORDER_BAD_SLAVE) | grep -c '^>')" != 1 ]; then \
	  echo "reset-order bad input: FAIL, the fault could not be written into the slave"; exit 1; fi
	@$(call reset_order_orders,$(RESET_ORDER_BAD_OUT),$(RESET_ORDER_BAD_SLAVE)) \
	  results="$(foreach order,$(RESET_ORDER_ORDERS),$(foreach seed,$(RESET_ORDER_SEEDS),$(RESET_ORDER_BAD_OUT)/$(order)_$(seed).result))"; \
	  expected=$$(cat $(RESET_ORDER_BAD_OUT)/$(RESET_ORDER_BAD_ORDER)_*.result | grep -cF "$(RESET_ORDER_BAD_MESSAGE)"); \
	  other=$$(for result in $$results; do grep -hs . $$result || echo "$$result missing"; done \
	    | grep -v ": PASS$$" | grep -cvF "$(RESET_ORDER_BAD_MESSAGE)"); \
	  if [ $$status -ne 0 ] && [ $$expected -gt 0 ] && [ $$other -eq 0 ]; then \
	    echo "reset-order bad input: PASS, the check failed on $$expected seeds with $(RESET_ORDER_NAME_$(RESET_ORDER_BAD_ORDER)), each with a signal high $(RESET_ORDER_BAD_MESSAGE)"; \
	  else echo "reset-order bad input: FAIL, the check did not fail as expected ($$expected expected failures with $(RESET_ORDER_NAME_$(RESET_ORDER_BAD_ORDER)), $$other other failures)"; \
	    exit 1; fi

# Show that the test order fails on a slave whose opening waits for its release in test mode
# In test mode the handshake registers follow the reset pin, so they step at the first clk edge after
# axi_rst_n rises, while the copy's opening comes one or two edges later. With the valids held, the first
# write and read are accepted behind a closed opening. The target passes only where every seed of the test
# order fails with the message of a handshake that the master never saw, and no other run fails.
RESET_ORDER_TEST_BAD_OUT = build/checks/reset_order_test_bad
RESET_ORDER_TEST_BAD_SLAVE = $(RESET_ORDER_TEST_BAD_OUT)/acq_axi_slave.sv
RESET_ORDER_TEST_BAD_ORDER := test
RESET_ORDER_TEST_BAD_MESSAGE = a handshake that the master never saw

check-reset-order-test-bad:
	@mkdir -p $(RESET_ORDER_TEST_BAD_OUT)
	@echo "reset order simulation on a slave whose opening waits for its release in test mode"
	@sed -e "s/handshake_enable <= release_n || test_mode;/handshake_enable <= release_n;/" \
	  rtl/top/acq_axi_slave.sv > $(RESET_ORDER_TEST_BAD_SLAVE)
	@if [ "$$(diff rtl/top/acq_axi_slave.sv $(RESET_ORDER_TEST_BAD_SLAVE) | grep -c '^>')" != 1 ]; then \
	  echo "reset-order test bad input: FAIL, the fault could not be written into the slave"; exit 1; fi
	@$(call reset_order_orders,$(RESET_ORDER_TEST_BAD_OUT),$(RESET_ORDER_TEST_BAD_SLAVE)) \
	  results="$(foreach order,$(RESET_ORDER_ORDERS),$(foreach seed,$(RESET_ORDER_SEEDS),$(RESET_ORDER_TEST_BAD_OUT)/$(order)_$(seed).result))"; \
	  expected=$$(cat $(RESET_ORDER_TEST_BAD_OUT)/$(RESET_ORDER_TEST_BAD_ORDER)_*.result | grep -v ": PASS$$" \
	    | grep -cF "$(RESET_ORDER_TEST_BAD_MESSAGE)"); \
	  other=$$(for result in $$results; do grep -hs . $$result || echo "$$result missing"; done | grep -v ": PASS$$" \
	    | grep -cv "^$(RESET_ORDER_TEST_BAD_ORDER) seed [0-9]*: .*$(RESET_ORDER_TEST_BAD_MESSAGE)"); \
	  if [ $$status -ne 0 ] && [ $$expected -eq $(words $(RESET_ORDER_SEEDS)) ] && [ $$other -eq 0 ]; then \
	    echo "reset-order test bad input: PASS, the check failed on all $$expected seeds in $(RESET_ORDER_NAME_$(RESET_ORDER_TEST_BAD_ORDER)), each on $(RESET_ORDER_TEST_BAD_MESSAGE)"; \
	  else echo "reset-order test bad input: FAIL, the check did not fail as expected ($$expected of $(words $(RESET_ORDER_SEEDS)) expected failures in $(RESET_ORDER_NAME_$(RESET_ORDER_TEST_BAD_ORDER)), $$other other failures)"; \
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

# Feed the top's targets check a layout whose die and one pin have moved off RTL freeze
TARGETS_BAD_OUT = build/checks/targets_bad
check-targets-bad:
	@mkdir -p $(TARGETS_BAD_OUT)
	@python3 checks/frozen_outline/plant.py $(call check_def,soapberry_acq) $(TARGETS_BAD_OUT)/moved.def
	@env $(soapberry_acq_ENV) TARGETS_DEF=$(TARGETS_BAD_OUT)/moved.def TARGETS_STAGE=$(CHECK_STAGE) \
	  $(OPENROAD_CHECK) checks/targets.tcl > $(TARGETS_BAD_OUT)/run.log 2>&1; status=$$?; \
	  grep "^FAIL" $(TARGETS_BAD_OUT)/run.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  die " $(TARGETS_BAD_OUT)/run.log \
	     && grep -q "^FAIL  pin-positions .* 1 pins missing or moved" $(TARGETS_BAD_OUT)/run.log; then \
	    echo "targets bad input: PASS, the check failed on the moved die edge and the moved pin"; \
	  else echo "targets bad input: FAIL, the check did not fail as expected (exit $$status)"; exit 1; fi

# Write the reference of the frozen outline from the top's floorplan at RTL freeze
FROZEN_COMMIT := 24af85a
FROZEN_SOURCE = build/frozen_outline/source
.PHONY: frozen-outline check-targets-bad
frozen-outline:
	@rm -rf $(FROZEN_SOURCE) && git clone -q . $(FROZEN_SOURCE) && git -C $(FROZEN_SOURCE) checkout -q $(FROZEN_COMMIT)
	@$(MAKE) -C $(FROZEN_SOURCE) soapberry_acq-floorplan THREADS=$(THREADS)
	@env PLATFORM=$(PLATFORM) FROZEN_COMMIT=$(FROZEN_COMMIT) FROZEN_DEF=$(FROZEN_SOURCE)/build/soapberry_acq/2_floorplan.def \
	  FROZEN_LEFS="$(FROZEN_SOURCE)/build/acq_slice/views/acq_slice.lef $(TOP_SRAM_LEFS)" \
	  FROZEN_OUT=checks/frozen_outline/reference.txt $(OPENROAD_CHECK) checks/frozen_outline/write_reference.tcl \
	  | grep "^frozen outline"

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

# Feed the GDS merge four bad inputs, each of which it must refuse
check-stream-merge-bad: build/acq_slice/final.gds
	@checks/stream_merge/bad_inputs.sh build/acq_slice/6_stream.gds build/acq_slice/final.gds \
	  build/checks/stream_merge_bad $(acq_slice_MACRO_GDS)

# Give the scenes whose setup and hold slack each routed level reports, frozen and after the ECO
ROUTE_SCENES_acq_slice := slow fast
ROUTE_SCENES_soapberry_acq := slow fast shift_slow shift_fast

# Feed the routed-level check planted copies of each level's final reports, frozen and after the ECO
# Each case plants one fault in a copy of the real reports or one row in a pending list of its own, and all
# but one must fail; a planted violation that its own row lists must be reported open.
ROUTE_BAD_OUT := build/checks/route_bad
ROUTE_BAD_LEVELS := acq_slice soapberry_acq

.PHONY: check-route-bad
check-route-bad: $(foreach level,$(ROUTE_BAD_LEVELS),build/$(level)/6_final.odb build/$(level)/eco/6_final.odb)
	@rm -rf $(ROUTE_BAD_OUT)
	@status=0; $(foreach level,$(ROUTE_BAD_LEVELS), \
	  checks/routed_level/bad_inputs.sh $(level) build/$(level)/reports "$(ROUTE_SCENES_$(level))" $(ROUTE_BAD_OUT)/$(level) || status=1; \
	  checks/routed_level/bad_inputs.sh $(level)_eco build/$(level)/eco/reports "$(ROUTE_SCENES_$(level))" $(ROUTE_BAD_OUT)/$(level)_eco || status=1;) \
	  if [ $$status -eq 0 ]; then echo "route bad inputs: PASS"; else echo "route bad inputs: FAIL"; exit 1; fi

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

# Measure each register bank's load enable on the bench and its power in the sign-off run
# The registers are mapped to probes that count clock edges and loads, the bench runs on that netlist, and
# the power of each bank comes from the power run of each level's sign-off. BANK_TESTS lists the bench runs;
# the first gives the tables, and every gate's enable must be seen high and low over all of them.
BANK_OUT ?= build/checks/bank_activity
BANK_TESTS ?= +test=workload
BANK_POWER_acq_slice ?= $(SIGNOFF_OUT)/acq_slice/power/instances.tsv
BANK_POWER_soapberry_acq ?= $(SIGNOFF_OUT)/soapberry_acq/power/instances.tsv

.PHONY: bank-activity
BANK_LIBS = $(foreach sram,$(soapberry_acq_SRAMS) $(acq_slice_SRAMS),build/kit/$(sram)_typ_1p20V_25C.lib)

bank-activity: $(BANK_LIBS)
	@$(CHECK_PYTHON) checks/clock_gates/gate_activity.py --rtl $(soapberry_acq_RTL) --out $(BANK_OUT) \
	  --tests $(BANK_TESTS) --threads $(THREADS)
	@label=$$(echo "$(firstword $(BANK_TESTS))" | sed 's/^+test=//'); \
	  $(CHECK_PYTHON) checks/clock_gates/bank_table.py --registers $(BANK_OUT)/registers.json \
	    --activity $(BANK_OUT)/banks_$$label.tsv --power $(BANK_POWER_soapberry_acq) --exclude 'u_slice[0-9]\.' \
	    --out $(BANK_OUT)/soapberry_acq_banks.tsv && \
	  $(CHECK_PYTHON) checks/clock_gates/bank_table.py --registers $(BANK_OUT)/registers.json \
	    --activity $(BANK_OUT)/banks_$$label.tsv --power $(BANK_POWER_acq_slice) --scope u_slice0 \
	    --out $(BANK_OUT)/acq_slice_banks.tsv

# Hold every register of the gated top to the release 1.1 RTL, bit by bit, on every bench run
# The patch rebuilds release 1.1's units, whose banks load through multiplexers. Both designs run the
# bench as probed netlists, each probe folds its register's bits at every clk edge from the first reset
# release on, and the signatures must agree bit by bit. The slices keep their RTL and are left out: the
# runs from a random start give the two simulations different start values, and the slices' unreset
# data registers and SRAM words carry them until they are written.
LOCKSTEP_OUT ?= build/checks/gating_lockstep
LOCKSTEP_TESTS ?= $(foreach run,$(shell python3 -c "import json; print(' '.join(p.replace(' ', '@') for p in json.load(open('design.json'))['bench']['plusargs']))"),"$(subst @, ,$(run))")
LOCKSTEP_PATCH := checks/clock_gates/release_1.1_rtl.patch
LOCKSTEP_ACTIVITY_FLAGS ?=

.PHONY: check-gating-lockstep check-gating-lockstep-bad
check-gating-lockstep: $(BANK_LIBS)
	@rm -rf $(LOCKSTEP_OUT)
	@mkdir -p $(LOCKSTEP_OUT)/reference
	@cp -r rtl $(LOCKSTEP_OUT)/reference/
	@patch -s -d $(LOCKSTEP_OUT)/reference -p1 < $(LOCKSTEP_PATCH) || { echo "gating-lockstep: FAIL, the patch does not apply"; exit 1; }
	@echo "gating-lockstep: release 1.1 units rebuilt from $(LOCKSTEP_PATCH)"
	@$(CHECK_PYTHON) checks/clock_gates/gate_activity.py --rtl $(addprefix $(LOCKSTEP_OUT)/reference/,$(soapberry_acq_RTL)) \
	  --out $(LOCKSTEP_OUT)/release_1.1 --tests $(LOCKSTEP_TESTS) --threads $(THREADS) $(LOCKSTEP_ACTIVITY_FLAGS) \
	  > $(LOCKSTEP_OUT)/release_1.1.log 2>&1 & \
	  $(CHECK_PYTHON) checks/clock_gates/gate_activity.py --rtl $(LOCKSTEP_RTL) --out $(LOCKSTEP_OUT)/design \
	  --tests $(LOCKSTEP_TESTS) --threads $(THREADS) $(LOCKSTEP_ACTIVITY_FLAGS) > $(LOCKSTEP_OUT)/design.log 2>&1; \
	  design=$$?; wait $$!; reference=$$?; \
	  tail -n 3 $(LOCKSTEP_OUT)/release_1.1.log $(LOCKSTEP_OUT)/design.log; \
	  [ $$design -eq 0 ] && [ $$reference -eq 0 ] || { echo "gating-lockstep: FAIL, a bench run did not pass"; exit 1; }
	@$(CHECK_PYTHON) checks/clock_gates/compare_signatures.py $(LOCKSTEP_OUT)/release_1.1/signatures.tsv \
	  $(LOCKSTEP_OUT)/design/signatures.tsv --exclude 'u_slice[0-9]\.' 

LOCKSTEP_RTL ?= $(soapberry_acq_RTL)

# Show that the comparison fails on a queue whose entries also load while no record is pushed
# The entry at the write pointer is the next to be written, so the bench's outputs do not change, but the
# entry's flops do. It runs the workload alone, which the fault passes (backpressure fails it), so the gates'
# activity is listed but not judged: one run does not raise every enable.
LOCKSTEP_BAD_OUT = build/checks/gating_lockstep_bad
check-gating-lockstep-bad:
	@rm -rf $(LOCKSTEP_BAD_OUT)
	@mkdir -p $(LOCKSTEP_BAD_OUT)
	@cp -r rtl $(LOCKSTEP_BAD_OUT)/
	@sed -i "s/assign entry_load = push \&\& write_pointer == POINTER_BITS'(j);/assign entry_load = write_pointer == POINTER_BITS'(j);/" \
	  $(LOCKSTEP_BAD_OUT)/rtl/top/acq_record_queue.sv
	@if diff -q rtl/top/acq_record_queue.sv $(LOCKSTEP_BAD_OUT)/rtl/top/acq_record_queue.sv > /dev/null; then \
	  echo "gating-lockstep bad input: FAIL, the fault could not be written into the queue"; exit 1; fi
	@if $(MAKE) --no-print-directory check-gating-lockstep LOCKSTEP_OUT=$(LOCKSTEP_BAD_OUT)/run LOCKSTEP_TESTS=+test=workload \
	  LOCKSTEP_ACTIVITY_FLAGS=--gates-not-judged \
	  LOCKSTEP_RTL="$(addprefix $(LOCKSTEP_BAD_OUT)/,$(soapberry_acq_RTL))" > $(LOCKSTEP_BAD_OUT)/run.log 2>&1; then \
	  echo "gating-lockstep bad input: FAIL, the check passed a queue that loads without a push"; exit 1; \
	elif grep -q "^gating-lockstep: differs in run workload: u_record_queue.entry" $(LOCKSTEP_BAD_OUT)/run.log; then \
	  grep -h "^gating-lockstep: FAIL" $(LOCKSTEP_BAD_OUT)/run.log \
	    | sed 's/^gating-lockstep: FAIL, /gating-lockstep bad input: PASS, the check failed on the queue: /'; \
	else echo "gating-lockstep bad input: FAIL, the check failed for another reason, see $(LOCKSTEP_BAD_OUT)/run.log"; exit 1; fi
