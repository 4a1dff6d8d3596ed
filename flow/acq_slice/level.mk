# Slice level

acq_slice_RTL = rtl/acq_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
acq_slice_INCLUDE =
acq_slice_BLACKBOXES =
acq_slice_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
acq_slice_MACRO_LEFS = $(foreach sram,$(acq_slice_SRAMS),$(PLATFORM)/lef/$(sram).lef)
acq_slice_MACRO_LIBS_SLOW = $(foreach sram,$(acq_slice_SRAMS),build/kit/$(sram)_slow_1p08V_125C.lib)
acq_slice_MACRO_LIBS_TYP = $(foreach sram,$(acq_slice_SRAMS),build/kit/$(sram)_typ_1p20V_25C.lib)
acq_slice_MACRO_LIBS_FAST = $(foreach sram,$(acq_slice_SRAMS),build/kit/$(sram)_fast_1p32V_m55C.lib)
acq_slice_MACRO_GDS = $(foreach sram,$(acq_slice_SRAMS),$(PLATFORM)/gds/$(sram).gds)
acq_slice_SDC = constraints/acq_slice.sdc
acq_slice_SDC_SHIFT = constraints/acq_slice_shift.sdc
acq_slice_FLOORPLAN = flow/acq_slice/floorplan.tcl
acq_slice_PLACE = flow/acq_slice/place.tcl
acq_slice_CTS = flow/acq_slice/cts.tcl
acq_slice_ROUTE = flow/acq_slice/route.tcl
acq_slice_FINISH = flow/acq_slice/finish.tcl
acq_slice_DEPS = flow/acq_slice/settings.tcl flow/acq_slice/macros.tcl flow/acq_slice/pins.tcl flow/acq_slice/pdn.tcl
acq_slice_VIEWS_CORNERS = slow typ fast

$(eval $(call level_rules,acq_slice))
