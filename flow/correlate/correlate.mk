# Correlation of the flow's timing with sign-off's
# For each level, the flow's endpoint slacks on the final layout (both corners in one session, as the
# repairs read them) under each reading are compared endpoint by endpoint with the level's last sign-off
# run, and those read at placement and after the clock tree with the final layout's. Nothing here is
# judged: the tables are the evidence for the margins in the design plan. Run after the sign-off runs.

CORRELATE := build/correlate
CORRELATE_LEVELS := acq_slice soapberry_acq
CORRELATE_READINGS := on quiet plain off
CORRELATE_STAGES := 3_place 4_cts

.PHONY: correlate
correlate: $(foreach level,$(CORRELATE_LEVELS),$(CORRELATE)/$(level).txt)

define correlate_rules
$(CORRELATE)/$(1)_final_%.tsv: build/$(1)/6_final.odb flow/correlate/endpoints.tcl
	@mkdir -p $(CORRELATE)
	@env $$($(1)_ENV) CORNERS="slow fast" AIM=$$* ENDPOINTS_STAGE=6_final ENDPOINTS_OUT=$$@ \
	  $$(call PNR,$(CORRELATE)/$(1)_final_$$*.log,flow/correlate/endpoints.tcl) > /dev/null 2>&1 \
	  || { tail -20 $(CORRELATE)/$(1)_final_$$*.log; exit 1; }

$(CORRELATE)/$(1)_stage_%.tsv: build/$(1)/%.odb flow/correlate/endpoints.tcl
	@mkdir -p $(CORRELATE)
	@env $$($(1)_ENV) CORNERS="slow fast" AIM=plain ENDPOINTS_STAGE=$$* ENDPOINTS_OUT=$$@ \
	  $$(call PNR,$(CORRELATE)/$(1)_stage_$$*.log,flow/correlate/endpoints.tcl) > /dev/null 2>&1 \
	  || { tail -20 $(CORRELATE)/$(1)_stage_$$*.log; exit 1; }

$(CORRELATE)/$(1).txt: $$(foreach reading,$$(CORRELATE_READINGS),$(CORRELATE)/$(1)_final_$$(reading).tsv) \
                       $$(foreach stage,$$(CORRELATE_STAGES),$(CORRELATE)/$(1)_stage_$$(stage).tsv) \
                       flow/correlate/compare.py build/signoff/$(1)/report.json
	@{ for reading in $$(CORRELATE_READINGS); do \
	     echo "== final layout read $$$$reading, against the sign-off run in build/signoff/$(1)"; \
	     python3 flow/correlate/compare.py $(CORRELATE)/$(1)_final_$$$$reading.tsv build/signoff/$(1) || exit 1; \
	     echo; \
	   done; \
	   for stage in $$(CORRELATE_STAGES); do \
	     echo "== $$$$stage read plain, against the final layout read plain"; \
	     python3 flow/correlate/compare.py --stage $(CORRELATE)/$(1)_stage_$$$$stage.tsv \
	       $(CORRELATE)/$(1)_final_plain.tsv || exit 1; \
	     echo; \
	   done; } > $$@.new
	@mv $$@.new $$@
	@echo "correlation: $$@"
endef
$(foreach level,$(CORRELATE_LEVELS),$(eval $(call correlate_rules,$(level))))
