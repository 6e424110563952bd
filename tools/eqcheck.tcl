set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design/setup.tcl
set work $::env(EQCHECK_DIR)
set_thread_count $::env(THREADS)

# reference from the RTL, without the scan outputs that the layout drives
foreach lib $liberty_files {
    read_liberty $lib
}
foreach dir $::env(RTL_INCLUDES) {
    read_rtl -include $dir
}
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
remove_ports $scan_out_port
write_reference -findings $work/in/ref.findings $work/in/ref.v

# netlist copy with the scan outputs made inner wires
set source [open $::env(NETLIST)]
set netlist [read $source]
close $source
set pattern [format {(\n\s*)output\s+(\[[0-9]+:[0-9]+\]\s+)?%s\s*;} $scan_out_port]
if {![regsub $pattern $netlist "\\1wire \\2$scan_out_port;" netlist]} {
    error "no output $scan_out_port in $::env(NETLIST)"
}
set header_end [expr {[string first ");" $netlist] + 1}]
set header [string range $netlist 0 $header_end]
set ports [lsearch -all -inline -not -exact [regexp -all -inline {[^\s(),;]+} [string range $header [string first "(" $header] end]] $scan_out_port]
set header "[string range $header 0 [string first "(" $header]][join $ports ",\n    "]);"
set netlist "$header[string range $netlist [expr {$header_end + 1}] end]"
set target [open $work/in/net.v w]
puts -nonewline $target $netlist
close $target

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $liberty_files {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clock_ports {, }]\]"
puts $job "constants: {$scan_enable_port: 0}"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 900"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
