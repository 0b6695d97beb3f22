# Bottrop-CLU sign-off set-up shared by the frozen layout and the kit update

design = "design.json"

# A flat block of about 80,000 cells with fill: give every tool three times the usual time
patience = 3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bottrop_clu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bottrop_clu_shift.sdc"]

# Scan port budgets, each against its chain's clock. Chains 0 to 14 shift on clk and chain 15 on pclk.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports keep their budgets while shifting
[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cluster_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Handshake between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["apb_if.request", "regbank.acknowledge", "regbank.core_ready"]
reason = "four-phase request and acknowledge, and the core's ready flag, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["apb_if.request_address", "apb_if.request_write", "apb_if.request_data"]
reason = "held request words, which the core takes once it sees the synchronised request high"

[[crossing]]
scheme = "qualified"
from = ["regbank.response_data", "regbank.response_error"]
reason = "held response words, which the APB side takes once it sees the synchronised acknowledge high"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset input enters a two-flop synchroniser in its own domain"


# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Inputs that the logic ignores
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "an access starts on psel and pready stays low until the core answers, so penable adds nothing, and word accesses ignore the byte offset"

# SRAMs, whose power at full load is in the limits file
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Power and drop from the sustained traffic of the workload run only, after its set-up over APB
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
