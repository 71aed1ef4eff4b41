# Transformer model engine sign-off, release 2.4: the spare-cell tile with VOLTAGE packets written whole

include = "signoff/xfmr_engine_l4_sp.limits.toml"
name = "xfmr_engine_l4_sp-voltage"
design = "$sources/design.json"

# The release's sources; its bench also runs on them at three lanes (make l4_voltage_three_bench)
[vars]
sources = "build/l4_voltage"

# Whole synthesis of the release's sources, and its routed and filled layout
[files]
synth = "build/l4_voltage/flow/synth.v"
def = "build/l4_voltage/flow/final.def"
gds = "build/l4_voltage/flow/final.gds"

# As in the release 1.x configurations from here on
[[mode]]
name = "func"
sdc = ["constraints/l4_lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l4_lp/shift.sdc"]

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

# The reset check's identity value put back to version 2
[[fault]]
name = "version_two_identity"
needs = ["build/l4_voltage/flow/final.v"]
build = "tclsh tests/faults/version_two_identity.tcl build/l4_voltage/src/tb/reset_xcheck_tb.sv"
command = "make -s l4_voltage_xcheck_as_built"
says = "xcheck: ID reads 58464d4500030404, expected 58464d4500020404"

# The schedule memory's gate enable tied to 0 in the release's sources: the gating check must miss its pulses
[[fault]]
name = "schedule_memory_gate_held_low"
build = "tclsh l4_lp/hold_gate_low.tcl build/l4_voltage/src/rtl/sram_sched.sv u_clock_gate enable build/l4_voltage/src/rtl/sram_sched.sv"
command = "make -s l4_voltage_gating_rtl_as_built"
says = "gating: FAIL u_sched_seq.u_sched clk: ce_in is 1 and the pin did not pulse"

# The same gate enable tied to 0 in the final netlist
[[fault]]
name = "schedule_memory_gate_held_low_netlist"
needs = ["build/l4_voltage/flow/final.v"]
build = "tclsh l4_lp/hold_gate_low.tcl build/l4_voltage/flow/final.v u_sched_seq.u_sched.u_clock_gate.u_icg ENA build/l4_voltage/flow/final.v"
command = "make -s l4_voltage_gating_netlist_as_built L4_VOLTAGE_GATING_NETLIST=build/l4_voltage/flow/final.v"
says = "gating: FAIL u_sched_seq.u_sched clk: ce_in is 1 and the pin did not pulse"
release = true
