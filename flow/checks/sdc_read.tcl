# A hand-off SDC read in a plain sta session: on the final netlist, or on the block's Liberty view in
# a one-instance wrapper

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL sdc_read: $name is not set"
    exit 1
  }
  return $::env($name)
}

set sdc [require SDC_READ_SDC]
set top [require SDC_READ_TOP]
foreach path [list $sdc {*}[require SDC_READ_LIBS] {*}[expr {[info exists ::env(SDC_READ_NETLIST)] ? $::env(SDC_READ_NETLIST) : ""}]] {
  if {![file readable $path]} {
    puts "FAIL sdc_read: missing $path"
    exit 1
  }
}

suppress_msg 1212
foreach library $::env(SDC_READ_LIBS) {
  read_liberty $library
}

# design
if {[info exists ::env(SDC_READ_NETLIST)] && $::env(SDC_READ_NETLIST) ne ""} {
  read_verilog $::env(SDC_READ_NETLIST)
  link_design $top
  set context "final netlist [file tail $::env(SDC_READ_NETLIST)]"
} else {
  # The wrapper has the block's ports, each bus as one vector, and one instance of its view.
  set cell [lindex [get_lib_cells */$top] 0]
  if {$cell eq ""} {
    puts "FAIL sdc_read: no Liberty cell $top"
    exit 1
  }
  # get_lib_pins lists each bus as well as its bits.
  set ports [dict create]
  set buses [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [dict get {input input output output bidirect inout} [get_property $pin direction]]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
      dict lappend buses $bus $index
      dict set ports $bus $direction
    } elseif {![dict exists $ports $name]} {
      dict set ports $name $direction
    }
  }
  set wrapper [require SDC_READ_WORK]/[file rootname [file tail $sdc]]_wrapper.v
  set out [open $wrapper w]
  puts $out "module ${top}_wrapper ([join [dict keys $ports] {, }]);"
  dict for {name direction} $ports {
    if {[dict exists $buses $name]} {
      set bits [lsort -integer [dict get $buses $name]]
      puts $out "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
    } else {
      puts $out "  $direction $name;"
    }
  }
  puts $out "  $top block ([join [lmap name [dict keys $ports] {string cat .$name ($name)}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${top}_wrapper
  set context "one instance of the $top view"
}

# the SDC, every message kept
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]

# In the wrapper, current_design names the block rather than the wrapper, which OpenSTA notes.
set problems {}
foreach line [split $messages \n] {
  if {![regexp {^(Warning|Error)} $line]} {
    continue
  }
  if {![info exists ::env(SDC_READ_NETLIST)] && [string match "Warning 347:*current_design*" $line]} {
    puts "note: $line"
    continue
  }
  lappend problems $line
}
if {$failed} {
  lappend problems "read_sdc stopped: $error"
}

set clocks [llength [all_clocks]]
if {!$clocks} {
  lappend problems "no clock defined"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "  $problem"
  }
  puts "FAIL sdc_read [file tail $sdc] on $context: [llength $problems] errors or warnings"
  exit 1
}
puts "PASS sdc_read [file tail $sdc] on $context: $clocks clocks, no error or warning"
