# Equivalence of each level's last netlist with its RTL

EQCHECK_JOB := tools/eqcheck/job.yaml.in
EQCHECK_REMOVE_PORTS := tools/eqcheck/remove_ports.py

# Compare in functional mode
# The layout adds scan flops and chains that the RTL lacks: scan enable and test mode are held at 0,
# and the scan outputs, tied in the RTL and stitched in the layout, leave both designs.
EQCHECK_CONSTANTS := scan_en: 0, test_mode: 0
EQCHECK_REMOVED_PORTS := scan_out
EQCHECK_BUDGET := 1200

# Name every clock input of each level
acq_slice_EQCHECK_CLOCKS ?= clk
soapberry_acq_EQCHECK_CLOCKS ?= clk fe_clk

# Let an x of the top's reference take any value
# The top's reference holds x where the sequencer's and the merge's case statements leave a value
# unassigned, and where the record queue reads one entry past its 15 (a pointer value that it never reaches).
soapberry_acq_EQCHECK_GOLDEN_X ?= dont_care

# Say what a pass leaves out
EQCHECK_NOTE_CLOCKS = several clocks, so glitches and clock crossings go unchecked (control_rule off)
EQCHECK_NOTE_X = an x of the reference may take any value (golden_x dont_care, see ref.findings)
EQCHECK_NOTE_GATES = each clock gate of the netlist stands for an enable of its registers (clock_gates as_enables)
EQCHECK_NOTE_RACE = a clock edge does not count as a reset ends (race hold): each reset of the top is released by a \
  synchronizer a clock-to-output after an edge, and sign-off's removal checks hold every register's reset pin past it

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# Rules of one level
# The reference is the level's RTL with its black boxes kept at their pins; SRAMs are library cells.
# The check runs in the folder's real path, as the checker refuses paths through links and inputs beside its job.
define eqcheck_rules
$(1)_EQCHECK_NETLIST ?= build/$(1)/$$($(1)_VIEWS_STAGE).v
$(1)_EQCHECK_DIR ?= build/eqcheck/$(1)
$(1)_EQCHECK_GOLDEN_X ?= free
$(1)_EQCHECK_CLOCK_GATES ?= as_cells
$(1)_EQCHECK_RACE ?=
$(1)_EQCHECK_LIBS = $$(CELL_LIB_SLOW) \
                    $$(filter-out $$(foreach box,$$($(1)_BLACKBOXES),%/$$(box)_slow.lib),$$($(1)_MACRO_LIBS_SLOW))
$(1)_EQCHECK_CONTROL_RULE = $$(if $$(word 2,$$($(1)_EQCHECK_CLOCKS)),off,on)

.PHONY: $(1)-eqcheck
$(1)-eqcheck: $$(filter build/kit/%,$$($(1)_EQCHECK_LIBS))
	@test -f $$($(1)_EQCHECK_NETLIST) || { echo "equivalence of $(1): no netlist $$($(1)_EQCHECK_NETLIST)"; exit 1; }
	@echo "equivalence of $(1): $$($(1)_EQCHECK_NETLIST) against the RTL"
	@rm -rf $$($(1)_EQCHECK_DIR)
	@mkdir -p $$($(1)_EQCHECK_DIR)/in
	@gatesyn ref --top $(1) $$(foreach lib,$$($(1)_EQCHECK_LIBS),--lib $$(lib)) \
	  $$(foreach box,$$($(1)_BLACKBOXES),--blackbox $$(box)) $$(foreach folder,$$($(1)_INCLUDE),-I $$(folder)) \
	  $$(foreach port,$$(EQCHECK_REMOVED_PORTS),--remove-port $$(port)) --threads $$(THREADS) \
	  -o $$($(1)_EQCHECK_DIR)/in/ref.v --findings $$($(1)_EQCHECK_DIR)/in/ref.findings $$($(1)_RTL) \
	  > $$($(1)_EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $$($(1)_EQCHECK_DIR)/ref.log; exit 1; }
	@python3 $$(EQCHECK_REMOVE_PORTS) $$($(1)_EQCHECK_NETLIST) $$($(1)_EQCHECK_DIR)/in/net.v $$(EQCHECK_REMOVED_PORTS)
	@sed -e "s|@TOP@|$(1)|" \
	  -e "s|@LIBRARIES@|$$(call quoted_list,$$(realpath $$($(1)_EQCHECK_LIBS)))|" \
	  -e "s|@GOLDEN_X@|$$($(1)_EQCHECK_GOLDEN_X)|" \
	  -e "s|@CLOCKS@|$$(call quoted_list,$$($(1)_EQCHECK_CLOCKS))|" \
	  -e "s|@CONTROL_RULE@|$$($(1)_EQCHECK_CONTROL_RULE)|" \
	  -e "s|@CONSTANTS@|$$(EQCHECK_CONSTANTS)|" \
	  -e "s|@THREADS@|$$(THREADS)|" \
	  -e "s|@BUDGET@|$$(EQCHECK_BUDGET)|" \
	  -e "s|@CLOCK_GATES@|$$($(1)_EQCHECK_CLOCK_GATES)|" \
	  $$(EQCHECK_JOB) > $$($(1)_EQCHECK_DIR)/job.yaml
	@$$(if $$($(1)_EQCHECK_RACE),echo "race: $$($(1)_EQCHECK_RACE)" >> $$($(1)_EQCHECK_DIR)/job.yaml)
	@echo "equivalence of $(1): functional mode, $$(EQCHECK_CONSTANTS), without $$(EQCHECK_REMOVED_PORTS)"
	@$$(if $$(filter off,$$($(1)_EQCHECK_CONTROL_RULE)),echo "equivalence of $(1): $$(EQCHECK_NOTE_CLOCKS)")
	@$$(if $$(filter dont_care,$$($(1)_EQCHECK_GOLDEN_X)),echo "equivalence of $(1): $$(EQCHECK_NOTE_X)")
	@$$(if $$(filter as_enables,$$($(1)_EQCHECK_CLOCK_GATES)),echo "equivalence of $(1): $$(EQCHECK_NOTE_GATES)")
	@$$(if $$(filter hold,$$($(1)_EQCHECK_RACE)),echo "equivalence of $(1): $$(EQCHECK_NOTE_RACE)")
	@(cd $$$$(readlink -f $$($(1)_EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1); \
	  status=$$$$?; \
	  grep -h "Verdict:" $$($(1)_EQCHECK_DIR)/eqcheck.out | sed 's/^.*Verdict: /equivalence of $(1): /'; \
	  grep -h "diagnosis:" $$($(1)_EQCHECK_DIR)/eqcheck.out | head -8; \
	  echo "equivalence of $(1): exit $$$$status, report $$($(1)_EQCHECK_DIR)/report.json"; \
	  exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call eqcheck_rules,$(level))))

# Prove the top's netlist equal to the RTL of release 1.1
# The patch turns the gated units back into those of release 1.1, whose banks load through multiplexers,
# so a pass shows that every gated bank loads in the same cycles as before. Gates that open in reset
# differ only while the reset clears their banks, and at the edge that ends the reset: there a gated bank
# sees an edge that the release 1.1 bank ignores, which only counts if the edge could also end the reset.
# The job therefore takes race hold, which the reset synchronizers and sign-off's removal checks bear out.
GATING_REFERENCE ?= build/eqcheck/gating_reference
GATING_PATCH := checks/clock_gates/release_1.1_rtl.patch
GATING_DIR ?= build/eqcheck/gating_soapberry_acq
GATING_FAULT ?= true

.PHONY: gating-equivalence gating-equivalence-bad
gating-equivalence:
	@rm -rf $(GATING_REFERENCE)
	@mkdir -p $(GATING_REFERENCE)
	@cp -r rtl $(GATING_REFERENCE)/
	@patch -s -d $(GATING_REFERENCE) -p1 < $(GATING_PATCH) || { echo "gating equivalence: FAIL, the patch does not apply"; exit 1; }
	@$(GATING_FAULT)
	@echo "gating equivalence: $(soapberry_acq_EQCHECK_NETLIST) against the RTL of release 1.1"
	@$(MAKE) --no-print-directory soapberry_acq-eqcheck soapberry_acq_EQCHECK_DIR=$(GATING_DIR) \
	  soapberry_acq_EQCHECK_CLOCK_GATES=as_enables soapberry_acq_EQCHECK_RACE=hold \
	  soapberry_acq_RTL="$(addprefix $(GATING_REFERENCE)/,$(soapberry_acq_RTL))"

# Show that the proof fails on a reference whose code word also loads on a write to the dwell word
# That load condition differs from the netlist's gate enable, and a read of the code word shows it.
GATING_BAD := build/eqcheck/gating_bad
gating-equivalence-bad:
	@rm -rf $(GATING_BAD)
	@if $(MAKE) --no-print-directory gating-equivalence GATING_REFERENCE=$(GATING_BAD)/reference \
	  GATING_DIR=$(GATING_BAD)/proof \
	  GATING_FAULT="perl -0pi -e 's/if \(write_word == ADDRESS_CODE\) begin/if (write_word == ADDRESS_DWELL) begin/ or die' \
	    $(GATING_BAD)/reference/rtl/top/acq_register_file.sv" > $(GATING_BAD).log 2>&1; then \
	  echo "gating equivalence bad input: FAIL, the proof passed a reference whose code word loads on a dwell write"; \
	  exit 1; \
	elif grep -q "^equivalence of soapberry_acq: NOT-EQUIVALENT" $(GATING_BAD).log; then \
	  echo "gating equivalence bad input: PASS, the proof failed: $$(python3 -c "import json; \
	    print(json.load(open('$(GATING_BAD)/proof/report.json'))['why'])")"; \
	else echo "gating equivalence bad input: FAIL, the proof failed for another reason, see $(GATING_BAD).log"; exit 1; fi
