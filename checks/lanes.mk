# Bench runs at each lane count

# Build the top at each lane count and run the bench's workload, resets and code_error on it
# LANES is set in a copy of the package under build/lanes, so the sources of the four-lane layout stay as
# they are. Four lanes runs from its own copy too, which shows that the copy changes nothing else. A run
# passes only where the simulator exits 0 and the bench ends with BENCH PASS. Use make -j3 lanes to keep
# three runs going at once. This target is not part of CI.
LANES_COUNTS ?= 4 2 1
LANES_TESTS ?= workload resets code_error
LANES_SEED ?= 1
LANES_TIMEOUT ?= 900
LANES_OUT = build/lanes
LANES_BENCH = tb/acq_tb_pkg.sv tb/soapberry_acq_tb.sv

# Start code_error from all ones, as its sign-off run does
LANES_START_code_error := 1

lanes_package = $(LANES_OUT)/lanes_$(1)/acq_pkg.sv
lanes_files = $(call lanes_package,$(1)) \
  $(filter-out rtl/acq_pkg.sv checks/four_state/%,$(FOUR_STATE_FILES)) $(LANES_BENCH)
LANES_RUNS = $(foreach count,$(LANES_COUNTS),$(foreach test,$(LANES_TESTS),lanes-$(count)-$(test)))
LANES_RESULTS = $(foreach count,$(LANES_COUNTS),$(foreach test,$(LANES_TESTS),$(LANES_OUT)/lanes_$(count)/$(test).result))

.PHONY: lanes $(LANES_RUNS)

lanes:
	@rm -f $(LANES_RESULTS)
	@$(MAKE) --no-print-directory --output-sync=target -k $(LANES_RUNS); status=$$?; \
	  echo "lane counts, seed $(LANES_SEED), at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes'):"; \
	  for result in $(LANES_RESULTS); do \
	    if [ -f $$result ]; then cat $$result; else echo "$$result: FAIL, no result"; status=1; fi; done; \
	  if [ $$status -eq 0 ]; then echo "lanes: PASS"; else echo "lanes: FAIL"; exit 1; fi

# Copy the package with LANES set to the count
$(LANES_OUT)/lanes_%/acq_pkg.sv: rtl/acq_pkg.sv
	@mkdir -p $(@D)
	@sed "s/^\(  localparam int LANES = \)[0-9]*;/\1$*;/" $< > $@
	@if ! grep -q "^  localparam int LANES = $*;$$" $@ || [ "$$(diff $< $@ | grep -c '^>')" -gt 1 ]; then \
	  rm -f $@; echo "lanes $*: FAIL, LANES could not be set in a copy of the package"; exit 1; fi

# Run one test at one count and keep its verdict and figures
define lanes_run_rule
lanes-$(1)-$(2): $$(call lanes_package,$(1))
	@echo "bench run $(2) at $(1) lanes, seed $$(LANES_SEED)"
	@log=$$(LANES_OUT)/lanes_$(1)/$(2).log; \
	  timeout $$(LANES_TIMEOUT) $$(call BENCH_SIM,$$(call lanes_files,$(1)),$$(LANES_SEED),+test=$(2),$$(LANES_START_$(2))) \
	    > $$$$log 2>&1; status=$$$$?; \
	  grep -E "^(ERROR|FIGURE|BENCH)|: error:" $$$$log | head -8; \
	  figures=$$$$(sed -n 's/^FIGURE /, /p' $$$$log | tr -d '\n'); \
	  if [ $$$$status -eq 0 ] && grep -q "^BENCH PASS" $$$$log; then verdict=PASS; \
	  else verdict="FAIL (simulator exit $$$$status)"; fi; \
	  echo "lanes $(1) $(2): $$$$verdict$$$$figures" | tee $$(LANES_OUT)/lanes_$(1)/$(2).result; \
	  [ "$$$$verdict" = PASS ]
endef
$(foreach count,$(LANES_COUNTS),$(foreach test,$(LANES_TESTS),$(eval $(call lanes_run_rule,$(count),$(test)))))
