# A hand-off SDC read by plain OpenSTA on the level's netlist, with no sign-off file on its way
# Usage: FRD_LEVEL=... FRD_SDC=... sta -no_init -exit scripts/handoff_sdc_check.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FRD_LEVEL)
set sdc $::env(FRD_SDC)
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp {/opt/signoff|at_mean_arrival|clock_arrival} $text]} {
    puts "HANDOFF SDC FAIL: $sdc needs the sign-off's helper"
    exit 1
}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] { read_liberty $file }
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
if {$level eq "frd_top"} { read_liberty build/flow/frd_shard/views/frd_shard_slow.lib }
read_verilog build/flow/$level/final.v
link_design $level
if {[catch {read_sdc -echo $sdc} message]} {
    puts "HANDOFF SDC FAIL: $sdc: $message"
    exit 1
}
set clocks [llength [all_clocks]]
if {!$clocks} {
    puts "HANDOFF SDC FAIL: $sdc defines no clock"
    exit 1
}
check_setup -verbose -unconstrained_endpoints -no_clock > $sdc.untimed.rpt
source scripts/shift_gated.tcl
set untimed [untimed_endpoints $sdc.untimed.rpt]
if {$untimed} {
    puts "HANDOFF SDC FAIL: $sdc leaves $untimed endpoints untimed, listed in $sdc.untimed.rpt"
    exit 1
}
puts "HANDOFF SDC PASS: $sdc read with $clocks clocks, every endpoint timed"
