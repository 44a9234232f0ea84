include = "signoff/swe_radon_compact.limits.toml"
name = "swe_radon_compact-eco2"
design = "build/grade_compact/design.json"

# The run starts in build/compact-eco2/src, the copy with the rounding change and the
# edge-peak flag, so paths count from there. make compact-eco2-design writes the design
# description from the copy's.
[files]
synth = "../synth/swe_radon.v"
def = "../pnr/final.def"
gds = "../pnr/final.gds"

# FROZEN DERIVATIVE
# The flag lands in metal only on compact-eco1's routed layout, after the derivative's
# base masks and eco1's metal masks are made. The comparison is against the derivative's
# layout, the base masks: the cells, their places and the fill stay, and so do the pins,
# the outline, the clock tree and the wires and vias of met4 and the power grid above it.
# The flag's register is a spare scan flop that already hangs on a leaf of the ungated
# clock and sits on its scan chain, so the clock tree is kept whole.
[frozen]
start = "../../compact-base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree", "placement"]
layers = ["met5", "via4", "met4", "via3"]
reason = "a late change after the base masks and eco1's metal masks are made lands in metal only, on met3 and below"

# No cell is added, removed, moved or resized.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

# SUPPLY FEED POINTS
# The parent reaches the met5 straps only at the block's east and west edges, so the
# supplies are fed at the ends of each strap. The floorplan writes these points to
# build/pnr_compact/power_sources.toml of the derivative, and make signoff stops when that file and this table differ.
[power]
sources.VPWR = [
  ["met5", 4099.180, 827.220],
  ["met5", 0.800, 827.220],
  ["met5", 4099.180, 155.380],
  ["met5", 0.800, 155.380],
  ["met5", 4099.180, 974.190],
  ["met5", 0.800, 974.190],
  ["met5", 4099.180, 934.190],
  ["met5", 0.800, 934.190],
  ["met5", 4099.180, 894.190],
  ["met5", 0.800, 894.190],
  ["met5", 4099.180, 854.190],
  ["met5", 0.800, 854.190],
  ["met5", 4099.180, 781.300],
  ["met5", 0.800, 781.300],
  ["met5", 4099.180, 741.300],
  ["met5", 0.800, 741.300],
  ["met5", 4099.180, 701.300],
  ["met5", 0.800, 701.300],
  ["met5", 4099.180, 661.300],
  ["met5", 0.800, 661.300],
  ["met5", 4099.180, 621.300],
  ["met5", 0.800, 621.300],
  ["met5", 4099.180, 581.300],
  ["met5", 0.800, 581.300],
  ["met5", 4099.180, 541.300],
  ["met5", 0.800, 541.300],
  ["met5", 4099.180, 501.300],
  ["met5", 0.800, 501.300],
  ["met5", 4099.180, 461.300],
  ["met5", 0.800, 461.300],
  ["met5", 4099.180, 421.300],
  ["met5", 0.800, 421.300],
  ["met5", 4099.180, 381.300],
  ["met5", 0.800, 381.300],
  ["met5", 4099.180, 341.300],
  ["met5", 0.800, 341.300],
  ["met5", 4099.180, 301.300],
  ["met5", 0.800, 301.300],
  ["met5", 4099.180, 261.300],
  ["met5", 0.800, 261.300],
  ["met5", 4099.180, 221.300],
  ["met5", 0.800, 221.300],
  ["met5", 4099.180, 181.300],
  ["met5", 0.800, 181.300],
  ["met5", 4099.180, 108.470],
  ["met5", 0.800, 108.470],
  ["met5", 4099.180, 68.470],
  ["met5", 0.800, 68.470],
  ["met5", 4099.180, 28.470],
  ["met5", 0.800, 28.470],
]
sources.VGND = [
  ["met5", 4099.180, 830.620],
  ["met5", 0.800, 830.620],
  ["met5", 4099.180, 151.980],
  ["met5", 0.800, 151.980],
  ["met5", 4099.180, 994.190],
  ["met5", 0.800, 994.190],
  ["met5", 4099.180, 954.190],
  ["met5", 0.800, 954.190],
  ["met5", 4099.180, 914.190],
  ["met5", 0.800, 914.190],
  ["met5", 4099.180, 874.190],
  ["met5", 0.800, 874.190],
  ["met5", 4099.180, 801.300],
  ["met5", 0.800, 801.300],
  ["met5", 4099.180, 761.300],
  ["met5", 0.800, 761.300],
  ["met5", 4099.180, 721.300],
  ["met5", 0.800, 721.300],
  ["met5", 4099.180, 681.300],
  ["met5", 0.800, 681.300],
  ["met5", 4099.180, 641.300],
  ["met5", 0.800, 641.300],
  ["met5", 4099.180, 601.300],
  ["met5", 0.800, 601.300],
  ["met5", 4099.180, 561.300],
  ["met5", 0.800, 561.300],
  ["met5", 4099.180, 521.300],
  ["met5", 0.800, 521.300],
  ["met5", 4099.180, 481.300],
  ["met5", 0.800, 481.300],
  ["met5", 4099.180, 441.300],
  ["met5", 0.800, 441.300],
  ["met5", 4099.180, 401.300],
  ["met5", 0.800, 401.300],
  ["met5", 4099.180, 361.300],
  ["met5", 0.800, 361.300],
  ["met5", 4099.180, 321.300],
  ["met5", 0.800, 321.300],
  ["met5", 4099.180, 281.300],
  ["met5", 0.800, 281.300],
  ["met5", 4099.180, 241.300],
  ["met5", 0.800, 241.300],
  ["met5", 4099.180, 201.300],
  ["met5", 0.800, 201.300],
  ["met5", 4099.180, 128.470],
  ["met5", 0.800, 128.470],
  ["met5", 4099.180, 88.470],
  ["met5", 0.800, 88.470],
  ["met5", 4099.180, 48.470],
  ["met5", 0.800, 48.470],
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
lef = "../views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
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
registers = ["u_addr_gen.hop_*"]
reason = "per-channel copies of the broadcast hop, joined by the RTL check's reader; proved register by register by the equivalence check"
