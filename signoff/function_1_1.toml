# Technology, corners, memories, modes, ports, crossings and scan of the function of release 1.1 at
# the 1.05 GHz period, shared by every level that carries it: the functional ECO (1.1), the
# tape-out base with spare cells (1.3), and through the 1.3.1 function the metal-only change on it
# (1.3.1), the base built anew with that function (1.4), and the base built anew with the 1.5
# function (1.5).

# seven-layer technology, derived from the kit at build time
[platform]
lef = [
  "build/tech/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# corners, extracted with the seven-layer rules
[[corner]]
name = "SS"
role = "slow"
rcx = "build/tech/rcx_patterns_7m.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/tech/rcx_patterns_7m.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/tech/rcx_patterns_7m.rules"

# memories
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# board side of every port, as the constraints set it
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# shift mode keeps the functional port budgets; scan ports leave 40% of the shift period
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan ports also carry 40% of the core period in the functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]

# crossings between clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters the core's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and enters the ring's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_active.echo", "u_regs.u_active.reload", "u_regs.u_shadow.request", "u_regs.u_status.acknowledge", "u_regs.u_status.request"]
reason = "single-bit handshake levels of the commit transfer, the reload request and the status snapshot, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_delay[1]", "ring_delay[1]"]
to = ["u_regs.u_shadow.u_core_reset_sync.first", "u_regs.u_active.u_ring_reset_sync.first"]
reason = "each domain's internal reset reaches the other domain's commit handshake through a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_shadow.rows_m1", "u_regs.u_shadow.cols_m1", "u_regs.u_shadow.bayer_phase", "u_regs.u_shadow.qmat"]
to = ["u_regs.u_active.rows_m1", "u_regs.u_active.cols_m1", "u_regs.u_active.bayer_phase", "u_regs.u_active.qmat"]
reason = "the shadow set is held while the request is high; the active set loads it through a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status.hold"]
to = ["u_regs.u_status.snapshot"]
reason = "the status hold register is stable while its request is high; the ring side loads the snapshot from the synchronized request"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
