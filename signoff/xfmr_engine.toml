# Transformer model engine sign-off

include = "signoff/xfmr_engine.limits.toml"
design = "design.json"

# Routed and filled design of the flow, and its GDS
[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan is swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flip-flop for a scan flip-flop and stitches the chains; the RTL leaves scan_in unread and scan_out at 0"

# Every port, clocks and static controls included, sees the link's driver and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Link and strobe budgets of functional mode, kept in shift
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "step_strobe"
modes = ["shift"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan enable in shift, where it changes between the last shift and the capture:
# timed as data at the shift clocks, with 40% of the period outside the tile
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports, with 40% of the shift period outside the tile
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports in functional mode: the constraints keep 40% of the chain's
# clock period outside the tile, 0.5 ns on clk_core and 0.4 ns on clk_link
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Asynchronous resets, bounded by a maximum delay to their synchronizers
[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Test mode, held by case analysis in each mode, and the scan enable in functional mode, held at 0
[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Crossings, judged in both modes, since scan_en is free in shift mode and the capture runs the functional paths
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func", "shift"]
reason = "both resets are asynchronous inputs, each taken by a three-flop sync_bit in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_port.u_rx_fifo.shown_gray*", "u_link_port.u_rx_fifo.read_gray*", "u_link_port.u_tx_fifo.shown_gray*", "u_link_port.u_tx_fifo.read_gray*"]
modes = ["func", "shift"]
reason = "Gray pointers of the two link FIFOs, each bit through its own three-flop sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_port.flush_req*", "u_link_port.flush_ack*"]
modes = ["func", "shift"]
reason = "flush request and acknowledgement, levels held until the other side answers, each through a three-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_link_port.u_rx_fifo.storage*", "u_link_port.u_tx_fifo.storage*"]
modes = ["func", "shift"]
reason = "FIFO words, read only once the synchronized Gray pointer shows them"

# Banned cell, an AOI211 in place of an AOI21 of the routed netlist
[[fault]]
name = "banned_aoi211"
needs = ["build/flow/final.v"]
build = "tclsh tests/faults/banned_aoi211.tcl build/flow/final.v"
command = "tclsh scripts/count_banned.tcl build/flow/final.v build/cells"
says = "1 x AOI211x1_ASAP7_75t_R"

# SLVT share raised to 30% of the logic instances
[[fault]]
name = "slvt_over_limit"
needs = ["build/flow/final.v"]
build = "tclsh tests/faults/slvt_over_limit.tcl build/flow/final.v build/cells 30"
command = "tclsh scripts/slvt_share.tcl build/flow/final.v build/cells"
says = "are SLVT, 30.0% (limit 25.0%)"

# Strobe pin moved to the north edge of the final layout
[[fault]]
name = "pin_on_north_edge"
needs = ["build/flow/final.def"]
build = "tclsh tests/faults/pin_on_north_edge.tcl build/flow/final.def step_strobe"
command = "make -s floorplan_check_as_built"
says = "step_strobe at"

# Scan input of flip-flop 500 of chain 9 left open
[[fault]]
name = "open_scan_link"
needs = ["build/flow/final.v"]
build = "tclsh tests/faults/open_scan_link.tcl build/flow/reports/scan_chains.txt build/flow/final.v 9 500"
command = "make -s scan_sim_as_built SCAN_SIM_STAGE=final"
says = "scan_sim: chain 9 gives X"

# Receive credit register without reset in the RTL
[[fault]]
name = "credit_without_reset"
needs = ["build/flow/final.v"]
patch = "tests/faults/credit_without_reset.patch"
command = "make -s xcheck_as_built XCHECK_NETLIST=build/flow/final.v"
says = "link_rx_credit is x"
