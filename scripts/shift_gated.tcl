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
# check_setup also lists an endpoint whose only constraint is a set_max_delay from an unclocked
# port: the first stages of the top's reset synchronizers, which rst_n and aresetn reach under
# their one-period bounds. Such an endpoint counts as timed when a constrained setup path reaches
# it; every other listed pin counts, and so does a listed pin that names no pin or port.
proc untimed_endpoints {file} {
    set count 0
    set declared 0
    set listed 0
    set section ""
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        if {[regexp {^  (\S+)$} $line -> name]} {
            if {$section eq ""} {
                close $channel
                error "untimed_endpoints: pin before a heading in $file: $line"
            }
            incr listed
            if {$section eq "unconstrained"} {
                set escaped [string map {[ \\[ ] \\]} $name]
                set pin [get_pins -quiet $escaped]
                if {![llength $pin]} { set pin [get_ports -quiet $escaped] }
                if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]]} continue
            }
            incr count
            continue
        }
        if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> n]} {
            set section unconstrained
            incr declared $n
            continue
        }
        if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> n]} {
            set section unclocked
            incr declared $n
            continue
        }
        close $channel
        error "untimed_endpoints: unexpected line in $file: $line"
    }
    close $channel
    if {$listed != $declared} { error "untimed_endpoints: $file lists $listed pins under headings that count $declared" }
    return $count
}
