# Shard partition, placed eight times at the top
include = "signoff/frd_shard.limits.toml"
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
