# Drivers of nets with loads that the SPEF left without parasitics. The tree builder's dummy loads
# (clkload*) drive nothing and have no wire, so they are not counted. In a flat session a net that
# crosses a partition's edge is split between the two levels' SPEF files, and its pins inside the
# partition can be left out of the driver's network. They are returned apart, as boundary pins.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set found {}
    set boundary {}
    foreach line [split [sta::redirect_string_end] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            lappend found $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL"} {
            continue
        }
        set crossing [regexp {^(u_link[0-3])/(.*)$} [get_full_name $net] -> link local]
        if {$crossing && [llength [get_pins -quiet "$link/$local"]]} {
            lappend boundary $name
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend found $name
        }
    }
    return [list $found $boundary]
}
