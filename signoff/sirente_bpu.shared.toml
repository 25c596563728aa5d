# Sirente-BPU sign-off entries shared by every speed grade and ECO: macros,
# scan, port drivers, crossings and allowances. Each configuration includes it
# after the locked limits.

# Macros: the kit's views, with own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement, so the RTL and the synthesized netlist have the ports alone"

# Scan ports, with the project's own budget in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Register-port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "the request level is held by the reg_clk front end and taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge_level"]
reason = "the acknowledge level is held by the clk side and taken into reg_clk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_wdata"]
reason = "the request fields are held from the request until the acknowledge, and clk captures them behind a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
reason = "the read data is held from the acknowledge until the request falls, and reg_clk captures it behind a clock gate enabled from the synchronized acknowledge"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the two lockup latches lie only on the scan path of chain 0, where they hold the shifted bit for half a cycle between the reg_clk and clk flops; no functional path passes through them"

# Address bit 0
[[allow]]
what = "constant_output"
names = ["fetch_start[0]", "fetch_next[0]"]
reason = "instructions start on 2-byte boundaries, so bit 0 of every address is 0 and the ports carry it only to keep full 39-bit addresses"

[[allow]]
what = "unread_input"
names = ["be_redirect_target[0]", "be_commit_target[0]", "fetch_pd_target[0]"]
reason = "instructions start on 2-byte boundaries, so bit 0 of every target is 0 and is not stored"
