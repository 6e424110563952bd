# Latency and slew of the scan-enable network at the slow corner, on a routed database and its
# extracted parasitics, for the chip's test controller: no timing model has an arc on scan_en.
source $::env(FLOW_DIR)/lib/common.tcl
set database $::env(SCAN_ENABLE_DB)
set parasitics $::env(SCAN_ENABLE_SPEF)
set output $::env(SCAN_ENABLE_REPORT)

read_kit slow
read_db $database
read_spef $parasitics

# the port driven as the constraints drive it, from a virtual clock at time 0
create_clock -name scan_reference -period 40.0
set port [get_ports $scan_enable_port]
set_input_delay 0.0 -clock scan_reference $port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $port

set sinks [get_fanout -from $port -endpoints_only]
if {[llength $sinks] == 0} {
    error "no endpoint behind $scan_enable_port"
}

set latest 0.0
set earliest 1e9
set worst_slew 0.0
set worst_pin ""
set scan_pins 0
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || ![string match */$scan_enable_pin $name]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_fall]
    foreach value [list $late $early] {
        if {$value eq "" || ![string is double $value]} {
            error "no arrival at $name"
        }
    }
    set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
    incr scan_pins
}

if {$scan_pins == 0} {
    error "no $scan_enable_pin pin behind $scan_enable_port"
}

set report [open $output w]
puts $report [format "database %s" $database]
puts $report [format "parasitics %s" $parasitics]
puts $report [format "scan enable pins (%s) of the flops and clock gates %d" $scan_enable_pin $scan_pins]
puts $report [format "latency from the port %.3f to %.3f ns" $earliest $latest]
puts $report [format "worst slew %.3f ns at %s" $worst_slew $worst_pin]
close $report
puts [exec cat $output]
