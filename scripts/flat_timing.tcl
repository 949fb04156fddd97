source scripts/flat_design.tcl

# SLACK
puts ""
puts "Flat timing, mode $mode, corner $corner, $source_note"
puts ""
set failed 0
foreach {check min_max} {setup max hold min} {
    set worst [sta::format_time [sta::worst_slack_cmd $min_max] 1]
    set total [sta::format_time [sta::total_negative_slack_cmd $min_max] 1]
    puts [format "%-6s WNS %9s ps   TNS %11s ps" $check $worst $total]
    set paths {}
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 5] {
        lappend paths [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
        puts [format "         %9.1f  %s -> %s" {*}$path]
    }
    # With no timed path the slack reads as infinite.
    if {![string is double -strict $worst] || $worst < 0 || $worst > 1e9} {
        incr failed
    }
}

# UNTIMED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set untimed [lsearch -all -inline -not [split [string trim [sta::redirect_string_end]] \n] {Warning*}]
puts ""
puts "[llength $untimed] unconstrained endpoints [lrange $untimed 0 9]"

# VERDICT
if {$without_parasitics} {
    puts "flat_timing: FAIL, read without the parasitics of both levels"
    exit 1
}
if {$failed} {
    puts "flat_timing: FAIL, negative slack in mode $mode at the $corner corner"
    exit 1
}
puts "flat_timing: PASS in mode $mode at the $corner corner"
