# Shard partition, placed eight times at the top
include = ["signoff/frd_shard.limits.toml", "signoff/frd_shard.sources.toml"]
design = "designs/frd_shard.json"

[files]
synth = "build/flow/frd_shard/orfs/results/asap7/frd_shard/base/1_2_yosys.v"
odb = "build/flow/frd_shard/final.odb"
gds = "build/flow/frd_shard/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frd_shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frd_shard_shift.sdc"]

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

# Slot numbers are five bits, for a window of up to 20 entries; with 16 the top bit stays 0
[[allow]]
what = "constant_output"
names = ["iss_req[164]"]
reason = "the slot field is five bits wide for every legal WINDOW_DEPTH, and at 16 its top bit is 0"

# The configuration bus carries 32 bits, and the shard's registers take only bits 0 and 1
[[allow]]
what = "unread_input"
names = [
    "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]",
    "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]",
    "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]",
    "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
    "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
    "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"
]
reason = "writable fields of the shard's registers are CTRL bit 0 and the spare bit 1; the error counters clear on any write"

# Lockup latches of the scan chains, one wherever a chain passes from one clock leaf to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch, transparent while its clock is low, holds the chain's data for half a cycle across a change of clock leaf"

# Partition port budgets, derived in Physical design, section Port budgets.
# The spine's registers take the rest of each cycle, so the shard keeps only what lies between
# its pins and its own registers.
[[timing.port]]
name = "iss_ready"
modes = ["func"]
input_ns = [0.0, 0.46]                 # the column arbiter's grant, decided in the spine in the same cycle

[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.0, 0.48]                 # from the shard's own tap register in the spine beside it

[[timing.port]]
name = "req_desc*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "iss_valid"
modes = ["func"]
output_ns = [0.0, 0.94]                # also read by the column arbiter in the same cycle

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.88]
output_ns = [0.0, 0.88]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
