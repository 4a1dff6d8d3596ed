# Settings that the frozen top and its kit-update ECO share
# Modes, port budgets, offsets, limits on macro pins, allowances, crossings, the kit's macros, inserted
# scan and the supply feed points of the top.

[[mode]]
name = "func"
sdc = ["constraints/soapberry_acq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soapberry_acq_shift.sdc"]

# Port budgets beyond the specification's
# The tester drives and samples the scan ports; in functional mode they are held to 1.5 ns outside so
# that scan paths are repaired with the rest. Every port is driven and loaded like the channel
# processor's buffers.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Divider register clocked ahead
# The tree clocks the divider register about 1.1 ns ahead of the other registers at the slow corner, so
# that axi_clk, which leaves it through a buffer and the clock mux, reaches the AXI4-Lite registers with
# clk. Its output is a clock; its only data load is one scan step, padded for hold in shift mode.
[[timing.offset]]
name = ["u_clock_divider.divided*"]
reason = "clocked ahead of the other registers so that the divided clock reaches the AXI4-Lite registers together with clk; its output is a clock and feeds data only as a scan step"

# Chip buffer read data limit
# The kit's Liberty gives A_DOUT a load limit of 6.4e-14 under a picofarad unit, a limit that no load
# meets. The pins are held to the SDC's 0.064 pF, where their delay tables end.
[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the kit's Liberty writes the 64 fF read data limit in farads under a picofarad unit; the SDC holds the pins to 0.064 pF, where the delay tables end"

# Outputs that the interface fixes at 0
# The record format leaves bits 31:26, 39 and 47:42 at 0, and every AXI4-Lite response is OKAY.
[[allow]]
what = "constant_output"
names = ["cand_data[26]", "cand_data[27]", "cand_data[28]", "cand_data[29]", "cand_data[30]", "cand_data[31]", "cand_data[39]",
         "cand_data[42]", "cand_data[43]", "cand_data[44]", "cand_data[45]", "cand_data[46]", "cand_data[47]",
         "s_axi_bresp", "s_axi_rresp"]
reason = "the record format's unused bits are 0 and every AXI4-Lite response is OKAY, as the interface specification states"

# Inputs that the interface ignores
# Registers are 32-bit words, so the two low address bits are not decoded, and the protection bits are
# ignored.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "word-aligned register addresses leave the two low address bits unread, and awprot and arprot are ignored, as the interface specification states"

# Chip FIFO between fe_clk and clk
# Each Gray pointer enters a two-stage synchronizer in the other domain. The read side takes a word
# only after the synchronized write pointer shows it written, so the words are held while they cross.
[[crossing]]
scheme = "synchroniser"
from = ["u_chip_fifo.write_gray*", "u_chip_fifo.read_gray*"]
reason = "Gray pointers of the chip FIFO, one bit changing at a time"

[[crossing]]
scheme = "qualified"
from = ["u_chip_fifo.memory*"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

# Reset inputs
# Each reset pin is sampled on both edges by a two-stage synchronizer in every domain that it resets. The
# stages have no reset of their own, so a reset acts from the second edge of each domain's clock after
# the pin falls.
# In test mode every reset wrapper selects its pin in place of the synchronizer, so that scan shift never
# resets a domain, and shift mode holds the pins inactive.
[[crossing]]
scheme = "reset"
from = ["rst_n", "fe_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "fe_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the reset wrappers pass the pins straight to their domains, which the tester holds inactive while shifting"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops and stitched by location in the layout"

# Supply feed points
# The parent feeds each TopMetal2 strap at its west and east ends, on the die edges; the points are the
# centres of the strap ends that the grid gives as pins, 34 straps of each net in the frozen outline.
[power]
sources.VDD = [
  ["TopMetal2", 1.00, 49.34], ["TopMetal2", 1.00, 109.34], ["TopMetal2", 1.00, 169.34],
  ["TopMetal2", 1.00, 229.34], ["TopMetal2", 1.00, 289.34], ["TopMetal2", 1.00, 349.34],
  ["TopMetal2", 1.00, 409.34], ["TopMetal2", 1.00, 469.34], ["TopMetal2", 1.00, 529.34],
  ["TopMetal2", 1.00, 589.34], ["TopMetal2", 1.00, 649.34], ["TopMetal2", 1.00, 709.34],
  ["TopMetal2", 1.00, 769.34], ["TopMetal2", 1.00, 829.34], ["TopMetal2", 1.00, 889.34],
  ["TopMetal2", 1.00, 949.34], ["TopMetal2", 1.00, 1009.34], ["TopMetal2", 1.00, 1069.34],
  ["TopMetal2", 1.00, 1129.34], ["TopMetal2", 1.00, 1189.34], ["TopMetal2", 1.00, 1249.34],
  ["TopMetal2", 1.00, 1309.34], ["TopMetal2", 1.00, 1369.34], ["TopMetal2", 1.00, 1429.34],
  ["TopMetal2", 1.00, 1489.34], ["TopMetal2", 1.00, 1549.34], ["TopMetal2", 1.00, 1609.34],
  ["TopMetal2", 1.00, 1669.34], ["TopMetal2", 1.00, 1729.34], ["TopMetal2", 1.00, 1789.34],
  ["TopMetal2", 1.00, 1849.34], ["TopMetal2", 1.00, 1909.34], ["TopMetal2", 1.00, 1969.34],
  ["TopMetal2", 1.00, 2029.34], ["TopMetal2", 3376.28, 49.34], ["TopMetal2", 3376.28, 109.34],
  ["TopMetal2", 3376.28, 169.34], ["TopMetal2", 3376.28, 229.34], ["TopMetal2", 3376.28, 289.34],
  ["TopMetal2", 3376.28, 349.34], ["TopMetal2", 3376.28, 409.34], ["TopMetal2", 3376.28, 469.34],
  ["TopMetal2", 3376.28, 529.34], ["TopMetal2", 3376.28, 589.34], ["TopMetal2", 3376.28, 649.34],
  ["TopMetal2", 3376.28, 709.34], ["TopMetal2", 3376.28, 769.34], ["TopMetal2", 3376.28, 829.34],
  ["TopMetal2", 3376.28, 889.34], ["TopMetal2", 3376.28, 949.34], ["TopMetal2", 3376.28, 1009.34],
  ["TopMetal2", 3376.28, 1069.34], ["TopMetal2", 3376.28, 1129.34], ["TopMetal2", 3376.28, 1189.34],
  ["TopMetal2", 3376.28, 1249.34], ["TopMetal2", 3376.28, 1309.34], ["TopMetal2", 3376.28, 1369.34],
  ["TopMetal2", 3376.28, 1429.34], ["TopMetal2", 3376.28, 1489.34], ["TopMetal2", 3376.28, 1549.34],
  ["TopMetal2", 3376.28, 1609.34], ["TopMetal2", 3376.28, 1669.34], ["TopMetal2", 3376.28, 1729.34],
  ["TopMetal2", 3376.28, 1789.34], ["TopMetal2", 3376.28, 1849.34], ["TopMetal2", 3376.28, 1909.34],
  ["TopMetal2", 3376.28, 1969.34], ["TopMetal2", 3376.28, 2029.34],
]
sources.VSS = [
  ["TopMetal2", 1.00, 31.34], ["TopMetal2", 1.00, 91.34], ["TopMetal2", 1.00, 151.34],
  ["TopMetal2", 1.00, 211.34], ["TopMetal2", 1.00, 271.34], ["TopMetal2", 1.00, 331.34],
  ["TopMetal2", 1.00, 391.34], ["TopMetal2", 1.00, 451.34], ["TopMetal2", 1.00, 511.34],
  ["TopMetal2", 1.00, 571.34], ["TopMetal2", 1.00, 631.34], ["TopMetal2", 1.00, 691.34],
  ["TopMetal2", 1.00, 751.34], ["TopMetal2", 1.00, 811.34], ["TopMetal2", 1.00, 871.34],
  ["TopMetal2", 1.00, 931.34], ["TopMetal2", 1.00, 991.34], ["TopMetal2", 1.00, 1051.34],
  ["TopMetal2", 1.00, 1111.34], ["TopMetal2", 1.00, 1171.34], ["TopMetal2", 1.00, 1231.34],
  ["TopMetal2", 1.00, 1291.34], ["TopMetal2", 1.00, 1351.34], ["TopMetal2", 1.00, 1411.34],
  ["TopMetal2", 1.00, 1471.34], ["TopMetal2", 1.00, 1531.34], ["TopMetal2", 1.00, 1591.34],
  ["TopMetal2", 1.00, 1651.34], ["TopMetal2", 1.00, 1711.34], ["TopMetal2", 1.00, 1771.34],
  ["TopMetal2", 1.00, 1831.34], ["TopMetal2", 1.00, 1891.34], ["TopMetal2", 1.00, 1951.34],
  ["TopMetal2", 1.00, 2011.34], ["TopMetal2", 3376.28, 31.34], ["TopMetal2", 3376.28, 91.34],
  ["TopMetal2", 3376.28, 151.34], ["TopMetal2", 3376.28, 211.34], ["TopMetal2", 3376.28, 271.34],
  ["TopMetal2", 3376.28, 331.34], ["TopMetal2", 3376.28, 391.34], ["TopMetal2", 3376.28, 451.34],
  ["TopMetal2", 3376.28, 511.34], ["TopMetal2", 3376.28, 571.34], ["TopMetal2", 3376.28, 631.34],
  ["TopMetal2", 3376.28, 691.34], ["TopMetal2", 3376.28, 751.34], ["TopMetal2", 3376.28, 811.34],
  ["TopMetal2", 3376.28, 871.34], ["TopMetal2", 3376.28, 931.34], ["TopMetal2", 3376.28, 991.34],
  ["TopMetal2", 3376.28, 1051.34], ["TopMetal2", 3376.28, 1111.34], ["TopMetal2", 3376.28, 1171.34],
  ["TopMetal2", 3376.28, 1231.34], ["TopMetal2", 3376.28, 1291.34], ["TopMetal2", 3376.28, 1351.34],
  ["TopMetal2", 3376.28, 1411.34], ["TopMetal2", 3376.28, 1471.34], ["TopMetal2", 3376.28, 1531.34],
  ["TopMetal2", 3376.28, 1591.34], ["TopMetal2", 3376.28, 1651.34], ["TopMetal2", 3376.28, 1711.34],
  ["TopMetal2", 3376.28, 1771.34], ["TopMetal2", 3376.28, 1831.34], ["TopMetal2", 3376.28, 1891.34],
  ["TopMetal2", 3376.28, 1951.34], ["TopMetal2", 3376.28, 2011.34],
]
