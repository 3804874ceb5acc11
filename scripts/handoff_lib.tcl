# ==============================================================================
# handoff_lib.tcl
# Reads one Liberty view in OpenSTA and reports arcs
# ==============================================================================
set design  $::env(CFM_READ_DESIGN)
set liberty $::env(CFM_READ_LIB)
set clock   $::env(CFM_READ_CLOCK)
set input   $::env(CFM_READ_INPUT)
set output  $::env(CFM_READ_OUTPUT)
set period  1000.0

read_liberty $liberty
set cell [get_lib_cells -quiet */$design]
if { [llength $cell] != 1 } {
  error "$liberty has no single cell $design"
}

# ==============================================================================
# Pins and arcs
# ==============================================================================
# write_timing_model lists the supplies as plain inputs.
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_full_name $pin]
  if { [regexp {^(VDD|VSS)$} $name] } {
    dict incr directions supply
  } elseif { [regexp {\[\d+\]$} $name] || ![$pin is_bus] } {
    dict incr directions [get_property $pin direction]
  }
}
set roles {}
foreach arcs [lindex [get_timing_edges -of_objects $cell] 0] {
  dict incr roles [$arcs role]
}
puts [format "LIB %s in OpenSTA: library %s, pins %s" [file tail $liberty] \
        [[$cell liberty_library] name] [join [lmap {key count} $directions { format "%s %d" $key $count }] ", "]]
puts [format "LIB %s in OpenSTA: arcs %s" [file tail $liberty] \
        [join [lmap {key count} $roles { format "%s %d" $key $count }] ", "]]
if { ![dict exists $roles setup] || ![dict exists $roles "Reg Clk to Q"] } {
  error "$liberty has no setup or no clock-to-output arc"
}

# ==============================================================================
# Arcs in a probe design
# ==============================================================================
# One instance of the view between ports, with a propagated clock and no
# external delay, so that each slack gives the arc itself.
set probe [file join $::env(CFM_READ_WORK) probe_[file rootname [file tail $liberty]].v]
set file [open $probe w]
puts $file "module handoff_probe (clock, data_in, data_out);"
puts $file "  input clock;"
puts $file "  input data_in;"
puts $file "  output data_out;"
puts $file "  $design u_view (.${clock}(clock), .${input}(data_in), .${output}(data_out));"
puts $file "endmodule"
close $file

read_verilog $probe
link_design handoff_probe
create_clock -name $clock -period $period [get_ports clock]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock $clock [get_ports data_in]
set_output_delay 0 -clock $clock [get_ports data_out]

proc slack { args } {
  set path [find_timing_paths {*}$args]
  if { $path == {} } {
    error "no path $args"
  }
  return [get_property $path slack]
}
set setup  [expr { $period - [slack -from [get_ports data_in] -path_delay max] }]
set hold   [expr { -[slack -from [get_ports data_in] -path_delay min] }]
set late   [expr { $period - [slack -to [get_ports data_out] -path_delay max] }]
set early  [slack -to [get_ports data_out] -path_delay min]
puts [format "LIB %s in OpenSTA: %s setup %.1f ps, hold %.1f ps; %s to %s %.1f ps late, %.1f ps early" \
        [file tail $liberty] $input $setup $hold $clock $output $late $early]
