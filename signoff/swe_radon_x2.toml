# The double-rate derivative: the base's function and constraints on sixteen 1 KB
# macros with 32 lanes, in the 5,640 x 1,410 um slot. make grade-design GRADE=x2 writes
# its design description with SWE_DOUBLE_RATE defined and its own macro.
include = "signoff/swe_radon_x2.limits.toml"
design = "build/grade_x2/design.json"

[files]
synth = "build/synth_x2/swe_radon.v"
def = "build/pnr_x2/final.def"
gds = "build/pnr_x2/final.gds"

# SUPPLY FEED POINTS
# The parent reaches the met5 straps only at the block's east and west edges, so the
# supplies are fed at the ends of each strap. The floorplan writes these points to
# build/pnr_x2/power_sources.toml, and make signoff stops when that file and this table differ.
[power]
sources.VPWR = [
  ["met5", 5638.800, 1282.140],
  ["met5", 0.800, 1282.140],
  ["met5", 5638.800, 813.620],
  ["met5", 0.800, 813.620],
  ["met5", 5638.800, 611.660],
  ["met5", 0.800, 611.660],
  ["met5", 5638.800, 143.140],
  ["met5", 0.800, 143.140],
  ["met5", 5638.800, 1354.770],
  ["met5", 0.800, 1354.770],
  ["met5", 5638.800, 1314.770],
  ["met5", 0.800, 1314.770],
  ["met5", 5638.800, 1237.880],
  ["met5", 0.800, 1237.880],
  ["met5", 5638.800, 1197.880],
  ["met5", 0.800, 1197.880],
  ["met5", 5638.800, 1157.880],
  ["met5", 0.800, 1157.880],
  ["met5", 5638.800, 1117.880],
  ["met5", 0.800, 1117.880],
  ["met5", 5638.800, 1077.880],
  ["met5", 0.800, 1077.880],
  ["met5", 5638.800, 1037.880],
  ["met5", 0.800, 1037.880],
  ["met5", 5638.800, 997.880],
  ["met5", 0.800, 997.880],
  ["met5", 5638.800, 957.880],
  ["met5", 0.800, 957.880],
  ["met5", 5638.800, 917.880],
  ["met5", 0.800, 917.880],
  ["met5", 5638.800, 877.880],
  ["met5", 0.800, 877.880],
  ["met5", 5638.800, 837.880],
  ["met5", 0.800, 837.880],
  ["met5", 5638.800, 762.640],
  ["met5", 0.800, 762.640],
  ["met5", 5638.800, 722.640],
  ["met5", 0.800, 722.640],
  ["met5", 5638.800, 682.640],
  ["met5", 0.800, 682.640],
  ["met5", 5638.800, 642.640],
  ["met5", 0.800, 642.640],
  ["met5", 5638.800, 567.400],
  ["met5", 0.800, 567.400],
  ["met5", 5638.800, 527.400],
  ["met5", 0.800, 527.400],
  ["met5", 5638.800, 487.400],
  ["met5", 0.800, 487.400],
  ["met5", 5638.800, 447.400],
  ["met5", 0.800, 447.400],
  ["met5", 5638.800, 407.400],
  ["met5", 0.800, 407.400],
  ["met5", 5638.800, 367.400],
  ["met5", 0.800, 367.400],
  ["met5", 5638.800, 327.400],
  ["met5", 0.800, 327.400],
  ["met5", 5638.800, 287.400],
  ["met5", 0.800, 287.400],
  ["met5", 5638.800, 247.400],
  ["met5", 0.800, 247.400],
  ["met5", 5638.800, 207.400],
  ["met5", 0.800, 207.400],
  ["met5", 5638.800, 167.400],
  ["met5", 0.800, 167.400],
  ["met5", 5638.800, 102.350],
  ["met5", 0.800, 102.350],
  ["met5", 5638.800, 62.350],
  ["met5", 0.800, 62.350],
  ["met5", 5638.800, 22.350],
  ["met5", 0.800, 22.350],
]
sources.VGND = [
  ["met5", 5638.800, 1285.540],
  ["met5", 0.800, 1285.540],
  ["met5", 5638.800, 810.220],
  ["met5", 0.800, 810.220],
  ["met5", 5638.800, 615.060],
  ["met5", 0.800, 615.060],
  ["met5", 5638.800, 139.740],
  ["met5", 0.800, 139.740],
  ["met5", 5638.800, 1374.770],
  ["met5", 0.800, 1374.770],
  ["met5", 5638.800, 1334.770],
  ["met5", 0.800, 1334.770],
  ["met5", 5638.800, 1257.880],
  ["met5", 0.800, 1257.880],
  ["met5", 5638.800, 1217.880],
  ["met5", 0.800, 1217.880],
  ["met5", 5638.800, 1177.880],
  ["met5", 0.800, 1177.880],
  ["met5", 5638.800, 1137.880],
  ["met5", 0.800, 1137.880],
  ["met5", 5638.800, 1097.880],
  ["met5", 0.800, 1097.880],
  ["met5", 5638.800, 1057.880],
  ["met5", 0.800, 1057.880],
  ["met5", 5638.800, 1017.880],
  ["met5", 0.800, 1017.880],
  ["met5", 5638.800, 977.880],
  ["met5", 0.800, 977.880],
  ["met5", 5638.800, 937.880],
  ["met5", 0.800, 937.880],
  ["met5", 5638.800, 897.880],
  ["met5", 0.800, 897.880],
  ["met5", 5638.800, 857.880],
  ["met5", 0.800, 857.880],
  ["met5", 5638.800, 782.640],
  ["met5", 0.800, 782.640],
  ["met5", 5638.800, 742.640],
  ["met5", 0.800, 742.640],
  ["met5", 5638.800, 702.640],
  ["met5", 0.800, 702.640],
  ["met5", 5638.800, 662.640],
  ["met5", 0.800, 662.640],
  ["met5", 5638.800, 587.400],
  ["met5", 0.800, 587.400],
  ["met5", 5638.800, 547.400],
  ["met5", 0.800, 547.400],
  ["met5", 5638.800, 507.400],
  ["met5", 0.800, 507.400],
  ["met5", 5638.800, 467.400],
  ["met5", 0.800, 467.400],
  ["met5", 5638.800, 427.400],
  ["met5", 0.800, 427.400],
  ["met5", 5638.800, 387.400],
  ["met5", 0.800, 387.400],
  ["met5", 5638.800, 347.400],
  ["met5", 0.800, 347.400],
  ["met5", 5638.800, 307.400],
  ["met5", 0.800, 307.400],
  ["met5", 5638.800, 267.400],
  ["met5", 0.800, 267.400],
  ["met5", 5638.800, 227.400],
  ["met5", 0.800, 227.400],
  ["met5", 5638.800, 187.400],
  ["met5", 0.800, 187.400],
  ["met5", 5638.800, 122.350],
  ["met5", 0.800, 122.350],
  ["met5", 5638.800, 82.350],
  ["met5", 0.800, 82.350],
  ["met5", 5638.800, 42.350],
  ["met5", 0.800, 42.350],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/swe_radon_x2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swe_radon_x2_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# SRAM ADDRESS AND MASK PINS
# The kit's view limits these pins to 0.04 ns, which no sky130hd cell meets at
# ss. The flow repairs them to 0.05 ns through its run-time copy of the view,
# with a buf_12 beside each pin, as in the base. An SDC cannot set a limit on single macro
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
