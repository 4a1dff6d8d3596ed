# Hand-off views for chip integration
# Each view is taken from a final layout only while that layout is still the one that its sign-off run
# read, and nothing here builds a layout. The frozen layouts on the original kit and the kit-update ECO
# on the updated kit go to folders of their own, with the set in every file name.

HANDOFF := build/handoff
HANDOFF_SIGNOFF := build/signoff
HANDOFF_SIGNED := python3 flow/handoff/signed.py
HANDOFF_MANIFEST_SCRIPT := flow/handoff/manifest.py
HANDOFF_NETLIST_SCRIPT := flow/handoff/netlist.tcl
HANDOFF_SDC_SCRIPT := flow/handoff/sdc.tcl
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SLICE_VIEWS := .lef _slow.lib _typ.lib _fast.lib
HANDOFF_VIEWS :=
HANDOFF_ENTRIES :=

# Stop on a missing input
# The stamp script takes a missing file for a setting, so every input is looked for first.
handoff_present = for file in $(1); do [ -f "$$file" ] || { echo "hand-off: $$file is missing"; exit 1; }; done

# Hold files to the checksums that a sign-off run recorded of its inputs
# $(1) is the run, $(2) the files, $(3) the views to remove, with the manifest, when one differs, so
# that the folder never keeps a view of a layout that has changed since it was signed off.
handoff_judged = $(HANDOFF_SIGNED) $(1) $(2) || { rm -f $(3) $(HANDOFF)/manifest.csv; exit 1; }

# Rules of one level in one set
# $(1) is the set, $(2) the level, $(3) its final layout, $(4) its sign-off run, $(5) the views' path
# in the hand-off folder without suffix, and $(6) the kit.
define handoff_rules
$(1)_$(2)_VIEWS = $(HANDOFF)/$(5).gds $(HANDOFF)/$(5).v $(HANDOFF)/$(5)_pg.v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(5)_$(corner).spef) \
                  $(HANDOFF)/$(5)_func.sdc $(HANDOFF)/$(5)_shift.sdc $$($(1)_$(2)_EXTRA_VIEWS)
HANDOFF_VIEWS += $(HANDOFF)/$(5).gds $(HANDOFF)/$(5).v $(HANDOFF)/$(5)_pg.v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(5)_$(corner).spef) \
                 $(HANDOFF)/$(5)_func.sdc $(HANDOFF)/$(5)_shift.sdc

# Refuse the level unless its DEF and GDS are those that the run judged
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2):
	@$$(call handoff_judged,$(4),$(3)/6_final.def $(3)/final.gds,$$($(1)_$(2)_VIEWS))

# Copy the merged GDS
$(HANDOFF)/stamps/$(1)_$(2)_gds.hash: handoff-$(1)-$(2) FORCE
	@$$(STAMP) $$@ $(4)/report.json $(3)/final.gds

$(HANDOFF)/$(5).gds: $(HANDOFF)/stamps/$(1)_$(2)_gds.hash
	@mkdir -p $$(@D)
	@cp $(3)/final.gds $$@
	@$(HANDOFF_SIGNED) $(4) $(3)/final.gds=$$@ || { rm -f $$@; exit 1; }
	@echo "hand-off: $$@"

# Write the netlist with supply pins and copy the flow's own netlist without them
# The script reads a copy of the final database and writes its DEF and plain netlist again. The DEF
# must carry the run's checksum and the plain netlist must equal the flow's, so both netlists come from
# the database that was signed off. The constraints below read the same copy.
$(HANDOFF)/stamps/$(1)_$(2)_netlist.hash: handoff-$(1)-$(2) FORCE
	@$$(call handoff_present,$(3)/6_final.odb $(3)/6_final.v)
	@$$(STAMP) $$@ $(4)/report.json $(3)/6_final.def $(3)/6_final.odb $(3)/6_final.v $(HANDOFF_NETLIST_SCRIPT) \
	  "$$(PNR_VERSION)"

$(HANDOFF)/$(5)_pg.v: $(HANDOFF)/stamps/$(1)_$(2)_netlist.hash
	@mkdir -p $$(@D) $(HANDOFF)/work/$(1)_$(2) $(HANDOFF)/logs
	@cp $(3)/6_final.odb $(HANDOFF)/work/$(1)_$(2)/final.odb
	@env HANDOFF_DB=$(HANDOFF)/work/$(1)_$(2)/final.odb HANDOFF_NETLIST=$$@ HANDOFF_WORK=$(HANDOFF)/work/$(1)_$(2) \
	  $$(call PNR,$(HANDOFF)/logs/$(1)_$(2)_netlist.log,$(HANDOFF_NETLIST_SCRIPT)) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_$(2)_netlist.log; rm -f $$@; exit 1; }
	@$(HANDOFF_SIGNED) $(4) $(3)/6_final.def=$(HANDOFF)/work/$(1)_$(2)/final.def || { rm -f $$@; exit 1; }
	@cp $(3)/6_final.v $(HANDOFF)/$(5).v
	@cmp -s $(HANDOFF)/work/$(1)_$(2)/plain.v $(HANDOFF)/$(5).v \
	  || { echo "hand-off: $(3)/6_final.v is not the netlist of $(3)/6_final.odb"; rm -f $$@ $(HANDOFF)/$(5).v; exit 1; }
	@echo "hand-off: $$@ $(HANDOFF)/$(5).v"

$(HANDOFF)/$(5).v: $(HANDOFF)/$(5)_pg.v ;

# Copy the parasitics of the sign-off extraction
$(HANDOFF)/stamps/$(1)_$(2)_spef.hash: handoff-$(1)-$(2) FORCE
	@$$(call handoff_present,$(foreach corner,$(HANDOFF_CORNERS),$(4)/parasitics/$(corner).spef))
	@$$(STAMP) $$@ $(4)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(4)/parasitics/$(corner).spef)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(5)_$(corner).spef): $(HANDOFF)/$(5)_%.spef: \
                                                                     $(HANDOFF)/stamps/$(1)_$(2)_spef.hash
	@mkdir -p $$(@D)
	@cp $(4)/parasitics/$$*.spef $$@
	@echo "hand-off: $$@"

# Resolve each mode's constraints on the final layout
# The constraint files must be those that the run read, and the session reads them on the netlist
# rule's copy of the database with the run's parasitics.
$(HANDOFF)/stamps/$(1)_$(2)_sdc.hash: handoff-$(1)-$(2) FORCE
	@$$(call handoff_judged,$(4),$$($(2)_SDC) $$($(2)_SDC_SHIFT),$(HANDOFF)/$(5)_func.sdc $(HANDOFF)/$(5)_shift.sdc)
	@$$(call handoff_present,$(3)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(4)/parasitics/$(corner).spef) \
	  $$($(1)_$(2)_READ))
	@$$(STAMP) $$@ $(4)/report.json $(3)/6_final.def $(3)/6_final.odb $$($(2)_SDC) $$($(2)_SDC_SHIFT) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(4)/parasitics/$(corner).spef) $$($(1)_$(2)_READ) \
	  $(HANDOFF_SDC_SCRIPT) $$(FLOW_COMMON)/load.tcl $$(FLOW_COMMON)/banned_cells.tcl "$$(PNR_VERSION)"

$(HANDOFF)/$(5)_func.sdc $(HANDOFF)/$(5)_shift.sdc: $(HANDOFF)/$(5)_%.sdc: $(HANDOFF)/stamps/$(1)_$(2)_sdc.hash \
                                                                         $(HANDOFF)/$(5)_pg.v
	@mkdir -p $$(@D) $(HANDOFF)/work/$(1)_$(2)_$$* $(HANDOFF)/logs
	@env $$($(2)_$(if $(filter eco,$(1)),ECO_)ENV) CORNERS="slow typ fast" HANDOFF_DB=$(HANDOFF)/work/$(1)_$(2)/final.odb \
	  $(join SPEF_SLOW= SPEF_TYP= SPEF_FAST=,$(foreach corner,$(HANDOFF_CORNERS),$(4)/parasitics/$(corner).spef)) \
	  HANDOFF_SDC_SOURCE=$$(if $$(filter shift,$$*),$$($(2)_SDC_SHIFT),$$($(2)_SDC)) HANDOFF_SDC=$$@ \
	  HANDOFF_MODE=$$* HANDOFF_SET="$(if $(filter eco,$(1)),ECO,frozen) layout on the $(6) kit" HANDOFF_WORK=$(HANDOFF)/work/$(1)_$(2)_$$* \
	  $$(call PNR,$(HANDOFF)/logs/$(1)_$(2)_$$*_sdc.log,$(HANDOFF_SDC_SCRIPT)) > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_$(2)_$$*_sdc.log; rm -f $$@; exit 1; }
	@echo "hand-off: $$@"

# List the views for the manifest: file, level, kit, run, source and how it was made
HANDOFF_ENTRIES += $(5).gds|$(2)|$(6)|$(4)|$(3)/final.gds|copy \
                   $(5).v|$(2)|$(6)|$(4)|$(3)/6_final.v|copy \
                   $(5)_pg.v|$(2)|$(6)|$(4)|$(3)/6_final.odb|$(HANDOFF_NETLIST_SCRIPT) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(5)_$(corner).spef|$(2)|$(6)|$(4)|$(4)/parasitics/$(corner).spef|copy) \
                   $(5)_func.sdc|$(2)|$(6)|$(4)|$$($(2)_SDC)|$(HANDOFF_SDC_SCRIPT) \
                   $(5)_shift.sdc|$(2)|$(6)|$(4)|$$($(2)_SDC_SHIFT)|$(HANDOFF_SDC_SCRIPT)
endef

# Copy the slice's abstract and timing models that the top's run read
# $(1) is the set, $(2) the slice's views, $(3) the top's run, $(4) the views' path without suffix, $(5)
# the kit.
define handoff_slice_views
$(1)_acq_slice_EXTRA_VIEWS = $(foreach view,$(HANDOFF_SLICE_VIEWS),$(HANDOFF)/$(4)$(view))
HANDOFF_VIEWS += $(foreach view,$(HANDOFF_SLICE_VIEWS),$(HANDOFF)/$(4)$(view))

$(HANDOFF)/stamps/$(1)_acq_slice_views.hash: handoff-$(1)-acq_slice FORCE
	@$$(call handoff_judged,$(3),$(foreach view,$(HANDOFF_SLICE_VIEWS),$(2)/acq_slice$(view)),$$($(1)_acq_slice_EXTRA_VIEWS))
	@$$(STAMP) $$@ $(3)/report.json $(foreach view,$(HANDOFF_SLICE_VIEWS),$(2)/acq_slice$(view))

$(foreach view,$(HANDOFF_SLICE_VIEWS),$(HANDOFF)/$(4)$(view)): $(HANDOFF)/$(4)%: $(HANDOFF)/stamps/$(1)_acq_slice_views.hash
	@mkdir -p $$(@D)
	@cp $(2)/acq_slice$$* $$@
	@$(HANDOFF_SIGNED) $(3) $(2)/acq_slice$$*=$$@ || { rm -f $$@; exit 1; }
	@echo "hand-off: $$@"

HANDOFF_ENTRIES += $(foreach view,$(HANDOFF_SLICE_VIEWS),$(4)$(view)|acq_slice|$(5)|$(3)|$(2)/acq_slice$(view)|copy)
endef

# Write the top's pin order from its port list
# The file must equal flow/pin_order.txt, by which the layout placed the pins.
define handoff_pin_order
$(1)_soapberry_acq_EXTRA_VIEWS = $(HANDOFF)/$(2)_pin_order.txt
HANDOFF_VIEWS += $(HANDOFF)/$(2)_pin_order.txt

$(HANDOFF)/stamps/$(1)_soapberry_acq_pin_order.hash: handoff-$(1)-soapberry_acq FORCE
	@$$(call handoff_present,flow/pin_order.tcl rtl/acq_pkg.sv rtl/top/soapberry_acq.sv flow/pin_order.txt)
	@$$(STAMP) $$@ $(3)/report.json flow/pin_order.tcl rtl/acq_pkg.sv rtl/top/soapberry_acq.sv flow/pin_order.txt

$(HANDOFF)/$(2)_pin_order.txt: $(HANDOFF)/stamps/$(1)_soapberry_acq_pin_order.hash
	@mkdir -p $$(@D)
	@tclsh flow/pin_order.tcl rtl/acq_pkg.sv rtl/top/soapberry_acq.sv $$@
	@cmp -s $$@ flow/pin_order.txt \
	  || { echo "hand-off: the top's port list no longer gives flow/pin_order.txt, which the layout used"; \
	       rm -f $$@; exit 1; }
	@echo "hand-off: $$@"

HANDOFF_ENTRIES += $(2)_pin_order.txt|soapberry_acq|$(4)|$(3)|rtl/top/soapberry_acq.sv|flow/pin_order.tcl
endef

# Libraries, abstracts and helpers that each set's constraints are read with
frozen_acq_slice_READ = $(acq_slice_MACRO_LEFS) $(acq_slice_MACRO_LIBS_SLOW) $(acq_slice_MACRO_LIBS_TYP) \
                        $(acq_slice_MACRO_LIBS_FAST) $(KIT_FILES) $(CELL_LIB_TYP) $(CELL_LIB_FAST)
frozen_soapberry_acq_READ = $(soapberry_acq_MACRO_LEFS) $(soapberry_acq_MACRO_LIBS_SLOW) \
                            $(soapberry_acq_MACRO_LIBS_TYP) $(soapberry_acq_MACRO_LIBS_FAST) $(KIT_FILES) \
                            $(CELL_LIB_TYP) $(CELL_LIB_FAST)
HANDOFF_INSTALLED_KIT := $(PLATFORM)/lef/sg13g2_% $(PLATFORM)/lib/sg13g2_% $(PLATFORM)/setRC.tcl
eco_acq_slice_READ = $(filter-out $(HANDOFF_INSTALLED_KIT),$(frozen_acq_slice_READ)) $(KIT_UPDATE_READ)
eco_soapberry_acq_READ = $(filter-out $(HANDOFF_INSTALLED_KIT) build/acq_slice/views/%,$(frozen_soapberry_acq_READ)) \
                         $(soapberry_acq_ECO_INPUTS) $(KIT_UPDATE_READ)

# The frozen set on the original kit
$(eval $(call handoff_rules,frozen,acq_slice,build/acq_slice,$(HANDOFF_SIGNOFF)/acq_slice,frozen_original_kit/acq_slice_frozen,original))
$(eval $(call handoff_rules,frozen,soapberry_acq,build/soapberry_acq,$(HANDOFF_SIGNOFF)/soapberry_acq,frozen_original_kit/soapberry_acq_frozen,original))
$(eval $(call handoff_slice_views,frozen,build/acq_slice/views,$(HANDOFF_SIGNOFF)/soapberry_acq,frozen_original_kit/acq_slice_frozen,original))
$(eval $(call handoff_pin_order,frozen,frozen_original_kit/soapberry_acq_frozen,$(HANDOFF_SIGNOFF)/soapberry_acq,original))

# The ECO set on the updated kit
$(eval $(call handoff_rules,eco,acq_slice,build/acq_slice/eco,$(HANDOFF_SIGNOFF)/acq_slice_eco,eco_updated_kit/acq_slice_eco,updated))
$(eval $(call handoff_rules,eco,soapberry_acq,build/soapberry_acq/eco,$(HANDOFF_SIGNOFF)/soapberry_acq_eco,eco_updated_kit/soapberry_acq_eco,updated))
$(eval $(call handoff_slice_views,eco,build/acq_slice/eco/views,$(HANDOFF_SIGNOFF)/soapberry_acq_eco,eco_updated_kit/acq_slice_eco,updated))
$(eval $(call handoff_pin_order,eco,eco_updated_kit/soapberry_acq_eco,$(HANDOFF_SIGNOFF)/soapberry_acq_eco,updated))

# List every view with its checksum, run and verdict
# The manifest is written anew on each call, because it names the commit that the call ran on.
$(HANDOFF)/manifest.csv: $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST_SCRIPT) FORCE
	@python3 $(HANDOFF_MANIFEST_SCRIPT) $@ $(HANDOFF) $(foreach entry,$(HANDOFF_ENTRIES),'$(entry)')
