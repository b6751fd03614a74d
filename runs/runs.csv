run,level,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
shard-synth-1,frd_shard,synthesis,,,,,,6775,30138,cells (flops at their scan twins) and macros; 6203 flops; SLVT 25.0%
shard-pdn-1,frd_shard,pdn (failed),,,,,,,,check_power_grid: bottom VSS rail unconnected with core = die
shard-place-0,frd_shard,place,3.3,0,10.0,0,,6839,30543,scan_en net of 6244 pins left unbuffered by repair_design
shard-place-1,frd_shard,place,3.7,0,10.0,0,,6881,30669,SLVT 19.7%; ideal clock; SS setup; hold SS and FF
top-synth-1,frd_top,floorplan,,,,,,4273,28146,SLVT 38.6% with ABC offered SLVT
top-synth-2,frd_top,floorplan,,,,,,4286,28153,LVT and RVT only; 7232 flops
floorplan-check-bad,frd_shard,check,,,,,,,,check_floorplan.tcl fails on a mirrored-wrong macro
