# =============================================================================
# qid_eco.toml : sign-off configuration of the qid ECO database
# =============================================================================

include = "signoff/qid.limits.toml"
design  = "design.json"
patience = 3

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------

# The flow's output folder, as FLOW_OUT in make. A run on another folder
# names it with -D flow_out=FOLDER. The ECO stage writes into its eco folder.
[vars]
flow_out = "build/flow"

[files]
synth = "$flow_out/1_synth.v"
odb   = "$flow_out/eco/7_eco.odb"
gds   = "$flow_out/eco/7_eco.gds"

# -----------------------------------------------------------------------------
# Corners with the updated wire capacitance
# -----------------------------------------------------------------------------

# The kit's three corners, each extracted with the rules of the late update
# (12% more capacitance on M1 to M3, 8% on M4 to M7), which make eco writes
# into the kit_update folder
[[corner]]
name = "SS"
role = "slow"
rc   = "max"
rcx  = "$flow_out/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc   = "nom"
rcx  = "$flow_out/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc   = "min"
rcx  = "$flow_out/kit_update/rcx_patterns.rules"

# -----------------------------------------------------------------------------
# Frozen against the closed database
# -----------------------------------------------------------------------------

# The update may change cells and wiring, never the block's boundary. The
# banned cells and the change budget are held by make eco-check.
[frozen]
start  = "$flow_out/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the late kit update is taken by ECO on the closed database, which keeps the block's ports, pin shapes, pin order and outline for the top"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/qid_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qid_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sram/fakeram7_64x28.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# -----------------------------------------------------------------------------
# Ports the specification leaves untimed in func
# -----------------------------------------------------------------------------

# scan_en = 0 deselects every scan input in func, so scan_in only needs some
# delay for the constraint checks.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.1]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# Resets in functional mode
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "an asynchronous pin: on clk it asserts at once and is released through u_core_reset_sync, and it reaches pclk only through the plain two-flop synchronizer u_regs.u_core_reset_at_pclk, which takes both of its edges"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "an asynchronous pin: on pclk it asserts at once and is released through u_apb_reset_sync, and it reaches clk only through the plain two-flop synchronizer u_regs.u_apb_reset_at_clk, which takes both of its edges"

# In shift mode test_mode routes each reset pin straight into its own domain,
# past the reset synchronizers. The tester holds rst_n and presetn high while
# it shifts, so the pins are static there.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds both resets deasserted while it shifts"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request"]
reason = "APB request level, taken into clk by the two flops of u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_acknowledge"]
reason = "core acknowledge level, taken into pclk by the two flops of u_regs.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_address", "u_regs.request_data", "u_regs.request_write"]
reason = "address, data and direction are held while the request is open, and clk takes them only after the synchronized request rises and before the acknowledge does"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_read_data"]
reason = "read data is captured as the acknowledge rises and held until the next request, and pclk takes it into prdata only once the synchronized acknowledge is seen"

# -----------------------------------------------------------------------------
# Power and static drop
# -----------------------------------------------------------------------------

# Activity from the bench's sustained workload run, over the window that the
# run marks: both lanes and the ingress buffer busy, after the warm-up's key
# derivations.
[power]
workload = "test=workload,seed=1"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# The chip feeds the M9 straps from a bump array above the block, which the
# specification does not fix. The model takes bumps at a 43.2 um pitch with
# 16 um pads, VDD and VSS alternating like a checkerboard (20 of each over
# the core). Each pad feeds the M9 straps of its own rail that lie wholly
# under it, at three points 6 um apart along each strap. The points are
# generated from the grid's strap plan.
# bump model: begin (written by scripts/bump_model.py)
sources.VDD = [
  ["M9",  16.160,  18.300],
  ["M9",  16.160,  24.300],
  ["M9",  16.160,  30.300],
  ["M9",  21.560,  18.300],
  ["M9",  21.560,  24.300],
  ["M9",  21.560,  30.300],
  ["M9",  26.960,  18.300],
  ["M9",  26.960,  24.300],
  ["M9",  26.960,  30.300],
  ["M9",  16.160, 104.700],
  ["M9",  16.160, 110.700],
  ["M9",  16.160, 116.700],
  ["M9",  21.560, 104.700],
  ["M9",  21.560, 110.700],
  ["M9",  21.560, 116.700],
  ["M9",  26.960, 104.700],
  ["M9",  26.960, 110.700],
  ["M9",  26.960, 116.700],
  ["M9",  16.160, 191.100],
  ["M9",  16.160, 197.100],
  ["M9",  16.160, 203.100],
  ["M9",  21.560, 191.100],
  ["M9",  21.560, 197.100],
  ["M9",  21.560, 203.100],
  ["M9",  26.960, 191.100],
  ["M9",  26.960, 197.100],
  ["M9",  26.960, 203.100],
  ["M9",  59.360,  61.500],
  ["M9",  59.360,  67.500],
  ["M9",  59.360,  73.500],
  ["M9",  64.760,  61.500],
  ["M9",  64.760,  67.500],
  ["M9",  64.760,  73.500],
  ["M9",  70.160,  61.500],
  ["M9",  70.160,  67.500],
  ["M9",  70.160,  73.500],
  ["M9",  59.360, 147.900],
  ["M9",  59.360, 153.900],
  ["M9",  59.360, 159.900],
  ["M9",  64.760, 147.900],
  ["M9",  64.760, 153.900],
  ["M9",  64.760, 159.900],
  ["M9",  70.160, 147.900],
  ["M9",  70.160, 153.900],
  ["M9",  70.160, 159.900],
  ["M9", 102.560,  18.300],
  ["M9", 102.560,  24.300],
  ["M9", 102.560,  30.300],
  ["M9", 107.960,  18.300],
  ["M9", 107.960,  24.300],
  ["M9", 107.960,  30.300],
  ["M9", 113.360,  18.300],
  ["M9", 113.360,  24.300],
  ["M9", 113.360,  30.300],
  ["M9", 102.560, 104.700],
  ["M9", 102.560, 110.700],
  ["M9", 102.560, 116.700],
  ["M9", 107.960, 104.700],
  ["M9", 107.960, 110.700],
  ["M9", 107.960, 116.700],
  ["M9", 113.360, 104.700],
  ["M9", 113.360, 110.700],
  ["M9", 113.360, 116.700],
  ["M9", 102.560, 191.100],
  ["M9", 102.560, 197.100],
  ["M9", 102.560, 203.100],
  ["M9", 107.960, 191.100],
  ["M9", 107.960, 197.100],
  ["M9", 107.960, 203.100],
  ["M9", 113.360, 191.100],
  ["M9", 113.360, 197.100],
  ["M9", 113.360, 203.100],
  ["M9", 145.760,  61.500],
  ["M9", 145.760,  67.500],
  ["M9", 145.760,  73.500],
  ["M9", 151.160,  61.500],
  ["M9", 151.160,  67.500],
  ["M9", 151.160,  73.500],
  ["M9", 156.560,  61.500],
  ["M9", 156.560,  67.500],
  ["M9", 156.560,  73.500],
  ["M9", 145.760, 147.900],
  ["M9", 145.760, 153.900],
  ["M9", 145.760, 159.900],
  ["M9", 151.160, 147.900],
  ["M9", 151.160, 153.900],
  ["M9", 151.160, 159.900],
  ["M9", 156.560, 147.900],
  ["M9", 156.560, 153.900],
  ["M9", 156.560, 159.900],
  ["M9", 188.960,  18.300],
  ["M9", 188.960,  24.300],
  ["M9", 188.960,  30.300],
  ["M9", 194.360,  18.300],
  ["M9", 194.360,  24.300],
  ["M9", 194.360,  30.300],
  ["M9", 199.760,  18.300],
  ["M9", 199.760,  24.300],
  ["M9", 199.760,  30.300],
  ["M9", 188.960, 104.700],
  ["M9", 188.960, 110.700],
  ["M9", 188.960, 116.700],
  ["M9", 194.360, 104.700],
  ["M9", 194.360, 110.700],
  ["M9", 194.360, 116.700],
  ["M9", 199.760, 104.700],
  ["M9", 199.760, 110.700],
  ["M9", 199.760, 116.700],
  ["M9", 188.960, 191.100],
  ["M9", 188.960, 197.100],
  ["M9", 188.960, 203.100],
  ["M9", 194.360, 191.100],
  ["M9", 194.360, 197.100],
  ["M9", 194.360, 203.100],
  ["M9", 199.760, 191.100],
  ["M9", 199.760, 197.100],
  ["M9", 199.760, 203.100],
  ["M9", 232.160,  61.500],
  ["M9", 232.160,  67.500],
  ["M9", 232.160,  73.500],
  ["M9", 237.560,  61.500],
  ["M9", 237.560,  67.500],
  ["M9", 237.560,  73.500],
  ["M9", 242.960,  61.500],
  ["M9", 242.960,  67.500],
  ["M9", 242.960,  73.500],
  ["M9", 232.160, 147.900],
  ["M9", 232.160, 153.900],
  ["M9", 232.160, 159.900],
  ["M9", 237.560, 147.900],
  ["M9", 237.560, 153.900],
  ["M9", 237.560, 159.900],
  ["M9", 242.960, 147.900],
  ["M9", 242.960, 153.900],
  ["M9", 242.960, 159.900],
  ["M9", 275.360,  18.300],
  ["M9", 275.360,  24.300],
  ["M9", 275.360,  30.300],
  ["M9", 280.760,  18.300],
  ["M9", 280.760,  24.300],
  ["M9", 280.760,  30.300],
  ["M9", 286.160,  18.300],
  ["M9", 286.160,  24.300],
  ["M9", 286.160,  30.300],
  ["M9", 275.360, 104.700],
  ["M9", 275.360, 110.700],
  ["M9", 275.360, 116.700],
  ["M9", 280.760, 104.700],
  ["M9", 280.760, 110.700],
  ["M9", 280.760, 116.700],
  ["M9", 286.160, 104.700],
  ["M9", 286.160, 110.700],
  ["M9", 286.160, 116.700],
  ["M9", 275.360, 191.100],
  ["M9", 275.360, 197.100],
  ["M9", 275.360, 203.100],
  ["M9", 280.760, 191.100],
  ["M9", 280.760, 197.100],
  ["M9", 280.760, 203.100],
  ["M9", 286.160, 191.100],
  ["M9", 286.160, 197.100],
  ["M9", 286.160, 203.100],
  ["M9", 318.560,  61.500],
  ["M9", 318.560,  67.500],
  ["M9", 318.560,  73.500],
  ["M9", 323.960,  61.500],
  ["M9", 323.960,  67.500],
  ["M9", 323.960,  73.500],
  ["M9", 329.360,  61.500],
  ["M9", 329.360,  67.500],
  ["M9", 329.360,  73.500],
  ["M9", 318.560, 147.900],
  ["M9", 318.560, 153.900],
  ["M9", 318.560, 159.900],
  ["M9", 323.960, 147.900],
  ["M9", 323.960, 153.900],
  ["M9", 323.960, 159.900],
  ["M9", 329.360, 147.900],
  ["M9", 329.360, 153.900],
  ["M9", 329.360, 159.900],
]
sources.VSS = [
  ["M9",  18.860,  61.500],
  ["M9",  18.860,  67.500],
  ["M9",  18.860,  73.500],
  ["M9",  24.260,  61.500],
  ["M9",  24.260,  67.500],
  ["M9",  24.260,  73.500],
  ["M9",  29.660,  61.500],
  ["M9",  29.660,  67.500],
  ["M9",  29.660,  73.500],
  ["M9",  18.860, 147.900],
  ["M9",  18.860, 153.900],
  ["M9",  18.860, 159.900],
  ["M9",  24.260, 147.900],
  ["M9",  24.260, 153.900],
  ["M9",  24.260, 159.900],
  ["M9",  29.660, 147.900],
  ["M9",  29.660, 153.900],
  ["M9",  29.660, 159.900],
  ["M9",  62.060,  18.300],
  ["M9",  62.060,  24.300],
  ["M9",  62.060,  30.300],
  ["M9",  67.460,  18.300],
  ["M9",  67.460,  24.300],
  ["M9",  67.460,  30.300],
  ["M9",  72.860,  18.300],
  ["M9",  72.860,  24.300],
  ["M9",  72.860,  30.300],
  ["M9",  62.060, 104.700],
  ["M9",  62.060, 110.700],
  ["M9",  62.060, 116.700],
  ["M9",  67.460, 104.700],
  ["M9",  67.460, 110.700],
  ["M9",  67.460, 116.700],
  ["M9",  72.860, 104.700],
  ["M9",  72.860, 110.700],
  ["M9",  72.860, 116.700],
  ["M9",  62.060, 191.100],
  ["M9",  62.060, 197.100],
  ["M9",  62.060, 203.100],
  ["M9",  67.460, 191.100],
  ["M9",  67.460, 197.100],
  ["M9",  67.460, 203.100],
  ["M9",  72.860, 191.100],
  ["M9",  72.860, 197.100],
  ["M9",  72.860, 203.100],
  ["M9", 105.260,  61.500],
  ["M9", 105.260,  67.500],
  ["M9", 105.260,  73.500],
  ["M9", 110.660,  61.500],
  ["M9", 110.660,  67.500],
  ["M9", 110.660,  73.500],
  ["M9", 116.060,  61.500],
  ["M9", 116.060,  67.500],
  ["M9", 116.060,  73.500],
  ["M9", 105.260, 147.900],
  ["M9", 105.260, 153.900],
  ["M9", 105.260, 159.900],
  ["M9", 110.660, 147.900],
  ["M9", 110.660, 153.900],
  ["M9", 110.660, 159.900],
  ["M9", 116.060, 147.900],
  ["M9", 116.060, 153.900],
  ["M9", 116.060, 159.900],
  ["M9", 148.460,  18.300],
  ["M9", 148.460,  24.300],
  ["M9", 148.460,  30.300],
  ["M9", 153.860,  18.300],
  ["M9", 153.860,  24.300],
  ["M9", 153.860,  30.300],
  ["M9", 159.260,  18.300],
  ["M9", 159.260,  24.300],
  ["M9", 159.260,  30.300],
  ["M9", 148.460, 104.700],
  ["M9", 148.460, 110.700],
  ["M9", 148.460, 116.700],
  ["M9", 153.860, 104.700],
  ["M9", 153.860, 110.700],
  ["M9", 153.860, 116.700],
  ["M9", 159.260, 104.700],
  ["M9", 159.260, 110.700],
  ["M9", 159.260, 116.700],
  ["M9", 148.460, 191.100],
  ["M9", 148.460, 197.100],
  ["M9", 148.460, 203.100],
  ["M9", 153.860, 191.100],
  ["M9", 153.860, 197.100],
  ["M9", 153.860, 203.100],
  ["M9", 159.260, 191.100],
  ["M9", 159.260, 197.100],
  ["M9", 159.260, 203.100],
  ["M9", 191.660,  61.500],
  ["M9", 191.660,  67.500],
  ["M9", 191.660,  73.500],
  ["M9", 197.060,  61.500],
  ["M9", 197.060,  67.500],
  ["M9", 197.060,  73.500],
  ["M9", 202.460,  61.500],
  ["M9", 202.460,  67.500],
  ["M9", 202.460,  73.500],
  ["M9", 191.660, 147.900],
  ["M9", 191.660, 153.900],
  ["M9", 191.660, 159.900],
  ["M9", 197.060, 147.900],
  ["M9", 197.060, 153.900],
  ["M9", 197.060, 159.900],
  ["M9", 202.460, 147.900],
  ["M9", 202.460, 153.900],
  ["M9", 202.460, 159.900],
  ["M9", 234.860,  18.300],
  ["M9", 234.860,  24.300],
  ["M9", 234.860,  30.300],
  ["M9", 240.260,  18.300],
  ["M9", 240.260,  24.300],
  ["M9", 240.260,  30.300],
  ["M9", 245.660,  18.300],
  ["M9", 245.660,  24.300],
  ["M9", 245.660,  30.300],
  ["M9", 234.860, 104.700],
  ["M9", 234.860, 110.700],
  ["M9", 234.860, 116.700],
  ["M9", 240.260, 104.700],
  ["M9", 240.260, 110.700],
  ["M9", 240.260, 116.700],
  ["M9", 245.660, 104.700],
  ["M9", 245.660, 110.700],
  ["M9", 245.660, 116.700],
  ["M9", 234.860, 191.100],
  ["M9", 234.860, 197.100],
  ["M9", 234.860, 203.100],
  ["M9", 240.260, 191.100],
  ["M9", 240.260, 197.100],
  ["M9", 240.260, 203.100],
  ["M9", 245.660, 191.100],
  ["M9", 245.660, 197.100],
  ["M9", 245.660, 203.100],
  ["M9", 278.060,  61.500],
  ["M9", 278.060,  67.500],
  ["M9", 278.060,  73.500],
  ["M9", 283.460,  61.500],
  ["M9", 283.460,  67.500],
  ["M9", 283.460,  73.500],
  ["M9", 288.860,  61.500],
  ["M9", 288.860,  67.500],
  ["M9", 288.860,  73.500],
  ["M9", 278.060, 147.900],
  ["M9", 278.060, 153.900],
  ["M9", 278.060, 159.900],
  ["M9", 283.460, 147.900],
  ["M9", 283.460, 153.900],
  ["M9", 283.460, 159.900],
  ["M9", 288.860, 147.900],
  ["M9", 288.860, 153.900],
  ["M9", 288.860, 159.900],
  ["M9", 321.260,  18.300],
  ["M9", 321.260,  24.300],
  ["M9", 321.260,  30.300],
  ["M9", 326.660,  18.300],
  ["M9", 326.660,  24.300],
  ["M9", 326.660,  30.300],
  ["M9", 332.060,  18.300],
  ["M9", 332.060,  24.300],
  ["M9", 332.060,  30.300],
  ["M9", 321.260, 104.700],
  ["M9", 321.260, 110.700],
  ["M9", 321.260, 116.700],
  ["M9", 326.660, 104.700],
  ["M9", 326.660, 110.700],
  ["M9", 326.660, 116.700],
  ["M9", 332.060, 104.700],
  ["M9", 332.060, 110.700],
  ["M9", 332.060, 116.700],
  ["M9", 321.260, 191.100],
  ["M9", 321.260, 197.100],
  ["M9", 321.260, 203.100],
  ["M9", 326.660, 191.100],
  ["M9", 326.660, 197.100],
  ["M9", 326.660, 203.100],
  ["M9", 332.060, 191.100],
  ["M9", 332.060, 197.100],
  ["M9", 332.060, 203.100],
]
# bump model: end

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Core outline of 1.6 to 1, width to height. Rows and sites round the
# outline by well under half a percent.
[[goal]]
figure = "core_aspect"
value  = "core_width_um / core_height_um"
min    = 1.59
max    = 1.61
