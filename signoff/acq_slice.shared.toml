# Settings that the frozen slice and its kit-update ECO share
# Modes, port budgets, limits on macro pins, allowances, macros and inserted scan of the slice.

[[mode]]
name = "func"
sdc = ["constraints/acq_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_slice_shift.sdc"]

# Port budgets of the slice
# The slice is driven and read by the top's repeater registers right above it. The top takes 60% of
# the period on data ports, and 40% on the reset and scan enable, whose trees span the slice.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.1, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.1, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.1, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 24.0]
output_ns = [0.0, 24.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SRAM read data limit
# The kit's Liberty gives A_DOUT a load limit of 6.4e-14 under a picofarad unit, a limit that no load
# meets. The pins are held to the SDC's 0.064 pF, where their delay tables end.
[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the kit's Liberty writes the 64 fF read data limit in farads under a picofarad unit; the SDC holds the pins to 0.064 pF, where the delay tables end"

# Test mode in the slice
# The slice's reset comes released synchronously from the top, which selects its reset pin in test mode,
# and the slice has no clock mux, so test mode selects nothing inside it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice keeps the test port of the slice interface, but it has no reset synchronizer or clock mux of its own: the top selects the reset pin in test mode, and scan shift in the slice needs scan_en alone"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The chip buffers of the top level
# The slice is tested where it stands, in the top level's bench, which reads the chip buffers' model.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"
