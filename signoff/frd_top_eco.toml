# ECO revision of the top: the base's own netlist and database over the ECO shards
include = ["signoff/frd_top.limits.toml", "signoff/frd_top.sources.toml"]
name = "frd_top-eco"
design = "build/eco/frd_top_eco.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/frd_top/orfs/results/asap7/frd_top/base/1_2_yosys.v"
odb = "build/flow/frd_top/final.odb"
gds = "build/eco/flow/frd_top/final.gds"

# The ECO changes nothing of the top's own: its database is the base top's file itself, so there is
# no [frozen] table (the check refuses a start that is the final layout, as in run closure-6b)

[[mode]]
name = "func"
sdc = ["constraints/frd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frd_top_shift.sdc"]

# Test ports: static in functional mode, and timed by the tester at half the shift period in
# shift mode, as the shift SDC writes them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]                  # idle in this mode; the hop to a shard's scan port shares the cycle with the shard's 0.88
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The shards are the ECO revision's, with their views from the ECO shard's database
[[macro]]
name = "frd_shard"
lef = "build/eco/flow/frd_shard/views/frd_shard.lef"
gds = "build/eco/flow/frd_shard/final.gds"
lib = { slow = "build/eco/flow/frd_shard/views/frd_shard_slow.lib", typical = "build/eco/flow/frd_shard/views/frd_shard_typical.lib", fast = "build/eco/flow/frd_shard/views/frd_shard_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan flops replace the plain ones after synthesis; the chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow, and the RTL ties scan_out low"

# Lockup latches of the scan chains, one wherever a chain passes from one clock leaf to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch, transparent while its clock is low, holds the chain's data for half a cycle across a change of clock leaf"

# Both resets are asynchronous at the pins and reach only their two-register synchronizers, rst_n
# two of them, and aresetn also the gates that drop the AXI response valids with the pin
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage", "u_sync_slave_core_reset.first_stage"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and is synchronized to clk by two registers, and for the AXI slave by one on clk and one on aclk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_axi_reset.u_sync.first_stage"]
modes = ["func"]
reason = "aresetn is asynchronous at the pin and is synchronized to aclk by two registers"

# The shard's slot field is five bits for every legal WINDOW_DEPTH, and at 16 its top bit is a constant 0
[[crossing]]
scheme = "static"
from = ["u_shard*.iss_req[164]"]
to = ["u_column_fifo*.g_entry[*].entry_q"]
reason = "iss_req[164], the slot field's top bit, has no timing arc in the shard's view, because the shard ties it to 0"

# AXI4-Lite responses here are OKAY or SLVERR, whose low bit is 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

# Registers are word aligned and the slave grants every access whatever its protection
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "the byte address bits below a word and the protection bits have no meaning for these registers"
