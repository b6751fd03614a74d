# ECO revision of the shard partition: the functional ECO on the base's final database
include = ["signoff/frd_shard.limits.toml", "signoff/frd_shard.sources.toml"]
name = "frd_shard-eco"

# The revision's design file names the patched RTL, bench and model and the ECO run list
design = "build/eco/frd_shard_eco.json"

[files]
synth = "build/eco/flow/frd_shard/orfs/results/asap7/frd_shard/base/1_2_yosys.v"
odb = "build/eco/flow/frd_shard/final.odb"
gds = "build/eco/flow/frd_shard/final.gds"

# Against the base's final database, only the ECO's own cells may differ
[frozen]
start = "build/flow/frd_shard/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_regs/read_pass$_SDFF_PP0_",
    "u_window/_15813_", "u_window/_19709_", "u_window/_19728_", "u_window/_19731_",
    "u_window/_19732_", "u_window/_19733_", "u_window/_19735_", "u_window/_19736_",
    "u_window/_19744_", "u_window/_19762_", "u_window/_19765_", "u_window/_19766_",
    "u_window/_19767_", "u_window/_19768_", "u_window/_19769_", "u_window/_19795_",
    "u_window/_19798_", "u_window/_19799_", "u_window/_19800_", "u_window/_19801_",
    "u_window/_19802_", "u_window/_19848_", "u_window/_19867_", "u_window/_19868_",
    "u_window/_19870_", "u_window/_19871_", "u_window/_19872_", "u_window/_19883_",
    "u_window/_19933_", "u_window/_19969_", "u_window/_19970_", "u_window/_19971_",
    "u_window/_19972_", "u_window/_19973_", "u_window/_19985_", "u_window/_20004_",
    "u_window/_20005_", "u_window/_20006_", "u_window/_20007_", "u_window/_20008_",
    "u_window/_20019_", "u_window/_20039_", "u_window/_20040_", "u_window/_20041_",
    "u_window/_20042_", "u_window/_20043_", "u_window/_20073_", "u_window/_20074_",
    "u_window/_20075_", "u_window/_20076_", "u_window/_20077_", "u_window/_20103_",
    "u_window/_20106_", "u_window/_20107_", "u_window/_20108_", "u_window/_20109_",
    "u_window/_20110_", "u_window/_20120_", "u_window/_20172_", "u_window/_20173_",
    "u_window/_20174_", "u_window/_20175_", "u_window/_20176_", "u_window/_20177_",
]
reason = "read_pass is the ECO's one new register, a sink of the CTRL clock gate's leaf beside issue_enable; the 64 u_window gates are the base's, left without a load by the patch of scripts/eco_patch.py and removed (eco/patch.tcl of the stage). Added cells are no change to the kept placement, so the patch's gates need no entry"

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
reason = "writable fields of the shard's registers are CTRL bits 0 and 1; the error counters clear on any write"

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
