# Top level

soapberry_acq_RTL = rtl/acq_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
                    $(sort $(wildcard rtl/top/*.sv))
soapberry_acq_INCLUDE =
soapberry_acq_BLACKBOXES = acq_slice

# Read the slices from their views
# A scratch run may point this at other views of the same ports.
soapberry_acq_SLICE_VIEWS ?= build/acq_slice/views

soapberry_acq_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist
soapberry_acq_MACRO_LEFS = $(foreach sram,$(soapberry_acq_SRAMS),$(PLATFORM)/lef/$(sram).lef) \
                           $(soapberry_acq_SLICE_VIEWS)/acq_slice.lef
soapberry_acq_MACRO_LIBS_SLOW = $(foreach sram,$(soapberry_acq_SRAMS),build/kit/$(sram)_slow_1p08V_125C.lib) \
                                $(soapberry_acq_SLICE_VIEWS)/acq_slice_slow.lib
soapberry_acq_MACRO_LIBS_TYP = $(foreach sram,$(soapberry_acq_SRAMS),build/kit/$(sram)_typ_1p20V_25C.lib) \
                               $(soapberry_acq_SLICE_VIEWS)/acq_slice_typ.lib
soapberry_acq_MACRO_LIBS_FAST = $(foreach sram,$(soapberry_acq_SRAMS),build/kit/$(sram)_fast_1p32V_m55C.lib) \
                                $(soapberry_acq_SLICE_VIEWS)/acq_slice_fast.lib
soapberry_acq_MACRO_GDS = $(foreach sram,$(soapberry_acq_SRAMS),$(PLATFORM)/gds/$(sram).gds) \
                          build/acq_slice/final.gds
soapberry_acq_SDC = constraints/soapberry_acq.sdc
soapberry_acq_SDC_SHIFT = constraints/soapberry_acq_shift.sdc
soapberry_acq_FLOORPLAN = flow/soapberry_acq/floorplan.tcl
soapberry_acq_PLACE = flow/soapberry_acq/place.tcl
soapberry_acq_CTS = flow/soapberry_acq/cts.tcl
soapberry_acq_ROUTE = flow/soapberry_acq/route.tcl
soapberry_acq_FINISH = flow/soapberry_acq/finish.tcl
soapberry_acq_DEPS = flow/soapberry_acq/settings.tcl flow/soapberry_acq/macros.tcl flow/soapberry_acq/pins.tcl \
                     flow/soapberry_acq/pdn.tcl flow/soapberry_acq/tm2_spacing.tcl flow/soapberry_acq/modes.tcl \
                     flow/pin_order.txt
soapberry_acq_VIEWS_CORNERS = slow typ fast

# Write the pin order from the port list
.PHONY: pin-order
pin-order:
	tclsh flow/pin_order.tcl rtl/acq_pkg.sv rtl/top/soapberry_acq.sv flow/pin_order.txt

$(eval $(call level_rules,soapberry_acq))
