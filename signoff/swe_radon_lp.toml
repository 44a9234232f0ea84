# The low-power revision of the base: the same RTL built with SWE_LOW_POWER defined,
# in the base's outline, pins and supply feeds, under the base's constraints. make
# grade-design GRADE=lp writes its design description with that define. The power
# check keeps the base's mode, corner and workload, from reset to the end of the run.
include = "signoff/swe_radon_lp.limits.toml"
design = "build/grade_lp/design.json"

[files]
synth = "build/synth_lp/swe_radon.v"
def = "build/pnr_lp/final.def"
gds = "build/pnr_lp/final.gds"

# SUPPLY FEED POINTS
# The parent reaches the met5 straps only at the block's east and west edges, so the
# supplies are fed at the ends of each strap. The floorplan writes these points to
# build/pnr_lp/power_sources.toml, and make signoff stops when that file and this table differ.
[power]
sources.VPWR = [
  ["met5", 4935.000, 958.460],
  ["met5", 0.800, 958.460],
  ["met5", 4935.000, 286.620],
  ["met5", 0.800, 286.620],
  ["met5", 4935.000, 1191.330],
  ["met5", 0.800, 1191.330],
  ["met5", 4935.000, 1151.330],
  ["met5", 0.800, 1151.330],
  ["met5", 4935.000, 1111.330],
  ["met5", 0.800, 1111.330],
  ["met5", 4935.000, 1071.330],
  ["met5", 0.800, 1071.330],
  ["met5", 4935.000, 1031.330],
  ["met5", 0.800, 1031.330],
  ["met5", 4935.000, 991.330],
  ["met5", 0.800, 991.330],
  ["met5", 4935.000, 912.540],
  ["met5", 0.800, 912.540],
  ["met5", 4935.000, 872.540],
  ["met5", 0.800, 872.540],
  ["met5", 4935.000, 832.540],
  ["met5", 0.800, 832.540],
  ["met5", 4935.000, 792.540],
  ["met5", 0.800, 792.540],
  ["met5", 4935.000, 752.540],
  ["met5", 0.800, 752.540],
  ["met5", 4935.000, 712.540],
  ["met5", 0.800, 712.540],
  ["met5", 4935.000, 672.540],
  ["met5", 0.800, 672.540],
  ["met5", 4935.000, 632.540],
  ["met5", 0.800, 632.540],
  ["met5", 4935.000, 592.540],
  ["met5", 0.800, 592.540],
  ["met5", 4935.000, 552.540],
  ["met5", 0.800, 552.540],
  ["met5", 4935.000, 512.540],
  ["met5", 0.800, 512.540],
  ["met5", 4935.000, 472.540],
  ["met5", 0.800, 472.540],
  ["met5", 4935.000, 432.540],
  ["met5", 0.800, 432.540],
  ["met5", 4935.000, 392.540],
  ["met5", 0.800, 392.540],
  ["met5", 4935.000, 352.540],
  ["met5", 0.800, 352.540],
  ["met5", 4935.000, 312.540],
  ["met5", 0.800, 312.540],
  ["met5", 4935.000, 234.090],
  ["met5", 0.800, 234.090],
  ["met5", 4935.000, 194.090],
  ["met5", 0.800, 194.090],
  ["met5", 4935.000, 154.090],
  ["met5", 0.800, 154.090],
  ["met5", 4935.000, 114.090],
  ["met5", 0.800, 114.090],
  ["met5", 4935.000, 74.090],
  ["met5", 0.800, 74.090],
  ["met5", 4935.000, 34.090],
  ["met5", 0.800, 34.090],
]
sources.VGND = [
  ["met5", 4935.000, 961.860],
  ["met5", 0.800, 961.860],
  ["met5", 4935.000, 283.220],
  ["met5", 0.800, 283.220],
  ["met5", 4935.000, 1211.330],
  ["met5", 0.800, 1211.330],
  ["met5", 4935.000, 1171.330],
  ["met5", 0.800, 1171.330],
  ["met5", 4935.000, 1131.330],
  ["met5", 0.800, 1131.330],
  ["met5", 4935.000, 1091.330],
  ["met5", 0.800, 1091.330],
  ["met5", 4935.000, 1051.330],
  ["met5", 0.800, 1051.330],
  ["met5", 4935.000, 1011.330],
  ["met5", 0.800, 1011.330],
  ["met5", 4935.000, 932.540],
  ["met5", 0.800, 932.540],
  ["met5", 4935.000, 892.540],
  ["met5", 0.800, 892.540],
  ["met5", 4935.000, 852.540],
  ["met5", 0.800, 852.540],
  ["met5", 4935.000, 812.540],
  ["met5", 0.800, 812.540],
  ["met5", 4935.000, 772.540],
  ["met5", 0.800, 772.540],
  ["met5", 4935.000, 732.540],
  ["met5", 0.800, 732.540],
  ["met5", 4935.000, 692.540],
  ["met5", 0.800, 692.540],
  ["met5", 4935.000, 652.540],
  ["met5", 0.800, 652.540],
  ["met5", 4935.000, 612.540],
  ["met5", 0.800, 612.540],
  ["met5", 4935.000, 572.540],
  ["met5", 0.800, 572.540],
  ["met5", 4935.000, 532.540],
  ["met5", 0.800, 532.540],
  ["met5", 4935.000, 492.540],
  ["met5", 0.800, 492.540],
  ["met5", 4935.000, 452.540],
  ["met5", 0.800, 452.540],
  ["met5", 4935.000, 412.540],
  ["met5", 0.800, 412.540],
  ["met5", 4935.000, 372.540],
  ["met5", 0.800, 372.540],
  ["met5", 4935.000, 332.540],
  ["met5", 0.800, 332.540],
  ["met5", 4935.000, 254.090],
  ["met5", 0.800, 254.090],
  ["met5", 4935.000, 214.090],
  ["met5", 0.800, 214.090],
  ["met5", 4935.000, 174.090],
  ["met5", 0.800, 174.090],
  ["met5", 4935.000, 134.090],
  ["met5", 0.800, 134.090],
  ["met5", 4935.000, 94.090],
  ["met5", 0.800, 94.090],
  ["met5", 4935.000, 54.090],
  ["met5", 0.800, 54.090],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/swe_radon_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swe_radon_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# SRAM ADDRESS AND MASK PINS
# The kit's view limits these pins to 0.04 ns, which no sky130hd cell meets at
# ss. The flow repairs them to 0.05 ns through its run-time copy of the view,
# with a buf_12 beside each pin, and reaches 0.058 to 0.070 ns at ss after
# extraction (runs/signoff-4.rst). An SDC cannot set a limit on single macro
# pins, so here they are held to the SDC's design-wide limit.
[[timing.macro_pin]]
name = ["g_bank*.u_bank.u_macro/addr0*", "g_bank*.u_bank.u_macro/addr1*", "g_bank*.u_bank.u_macro/wmask0*"]
reason = "the kit's 0.04 ns transition limit on the SRAM address and mask pins is met by no sky130hd cell at ss"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after the first global placement"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and passes a two-stage synchronizer for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer so that scan controls the reset directly"

# STREAM PORTS IN SHIFT
# The stream ports keep their functional budgets while the chains shift, so
# that no port is left without a delay in the shift mode.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.2, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.2, 6.0]
output_ns = [0.0, 6.0]

# SCAN PORTS IN FUNCTIONAL MODE
# The scan ports are idle in functional mode, and keep the shift budget's
# share of half the period outside the block.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.2, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

# BROADCAST COPIES
# Each channel keeps its own copy of the sequencer's broadcast, so that the hop
# to every channel is one register long. The RTL check's reader joins these
# copies, which have equal inputs, and then the bank selects that read another
# channel's copy no longer pair up. The register-by-register equivalence proof
# of the layout netlist against the RTL covers them.
[[retimed]]
registers = ["u_addr_gen.hop_*", "u_addr_gen.g_channel*.g_hop_gate.*"]
reason = "per-channel copies of the broadcast hop, with the low-power revision's held slope and its enable flop in each channel, joined by the RTL check's reader; proved register by register by the equivalence check"
