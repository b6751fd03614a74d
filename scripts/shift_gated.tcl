# Scan shift with the registers behind clock gates timed
# The shift SDCs hold scan_en at 1, and OpenSTA passes no clock edge through a clock gate whose SE
# is 1, so every register behind a gate goes untimed. In its place the constant holds the scan
# flops' SE pins, and scan_en reaches the clock gates' SE as a tester input like the others.
proc shift_gated_constraints {reference} {
    return [list \
        {set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~SDFH*"] -filter "name==SE"]} \
        "set_input_delay {*}\$$reference -max 5000 \[get_ports scan_en\]" \
        "set_input_delay {*}\$$reference -min 0 \[get_ports scan_en\]"]
}

# The variable that holds each level's tester reference in its shift SDC
proc shift_reference {level} {
    return [dict get {frd_shard outside frd_top core} $level]
}

# Endpoints without a clock or a constraint, from check_setup's report in FILE
proc untimed_endpoints {file} {
    set count 0
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match "  *" $line]} continue
        if {[regexp {^Warning: There (?:is|are) (\d+) (?:unconstrained endpoints?|unclocked register/latch pins?)\.$} $line -> n]} {
            incr count $n
            continue
        }
        close $channel
        error "untimed_endpoints: unexpected line in $file: $line"
    }
    close $channel
    return $count
}
