# ==============================================================================
# handoff_lef.tcl
# Reads a level's abstract and Liberty view in OpenROAD
# ==============================================================================
# Any file that can't be read, or an abstract whose signal pins differ from
# the Liberty cell's, stops the session with an error.
set design  $::env(CFM_READ_DESIGN)
set lef     $::env(CFM_READ_LEF)
set liberty $::env(CFM_READ_LIB)

read_lef $::env(CFM_READ_TECH_LEF)
read_lef $lef
read_liberty $liberty

# ==============================================================================
# Abstract
# ==============================================================================
set master [[ord::get_db] findMaster $design]
if { $master == "NULL" } {
  error "$lef has no macro $design"
}
set units  [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr { [$master getWidth] / double($units) }]
set height [expr { [$master getHeight] / double($units) }]

# Signal pins by the edge that they sit on, and supply pins by layer
set sides    {}
set layers   {}
set supplies {}
set signals  {}
foreach term [$master getMTerms] {
  set type [$term getSigType]
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
    }
  }
  if { $type == "POWER" || $type == "GROUND" } {
    dict set supplies [$term getName] "$type $layer"
    continue
  }
  lappend signals [$term getName]
  dict incr layers $layer
  set distances [list north [expr { $height - $y }] south $y east [expr { $width - $x }] west $x]
  set side north
  foreach {name distance} $distances {
    if { $distance < [dict get $distances $side] } {
      set side $name
    }
  }
  dict incr sides $side
}

puts [format "LEF %s: macro %s, %.3f x %.3f um, %d signal pins, %d supply pins" \
        [file tail $lef] $design $width $height [llength $signals] [dict size $supplies]]
puts [format "LEF %s: signal pins by edge: %s" [file tail $lef] \
        [join [lmap side {north east south west} { format "%s %d" $side [expr { [dict exists $sides $side] ? [dict get $sides $side] : 0 }] }] ", "]]
puts [format "LEF %s: signal pins by layer: %s" [file tail $lef] \
        [join [lmap {layer count} $layers { format "%s %d" $layer $count }] ", "]]
puts [format "LEF %s: supply pins: %s" [file tail $lef] \
        [join [lmap {name where} $supplies { string cat $name " " $where }] ", "]]
if { [dict size $supplies] == 0 } {
  error "$lef has no supply pin"
}

# ==============================================================================
# Liberty cell against the abstract
# ==============================================================================
# The timing view lists the supplies as pins too, and a bus both as a whole
# and bit by bit.
set cell [get_lib_cells -quiet */$design]
if { [llength $cell] != 1 } {
  error "$liberty has no single cell $design"
}
set bits {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_full_name $pin]
  set name [string range $name [expr { [string first / $name] + 1 }] end]
  if { [dict exists $supplies $name] } continue
  if { ![regexp {\[\d+\]$} $name] && [lsearch -glob $signals "$name\\\[*"] >= 0 } continue
  lappend bits $name
}
set missing [lmap name $signals { expr { $name in $bits ? [continue] : $name } }]
set extra   [lmap name $bits { expr { $name in $signals ? [continue] : $name } }]
puts [format "LIB %s in OpenROAD: cell %s, %d pin bits, %d LEF pins without Liberty, %d Liberty pins without LEF" \
        [file tail $liberty] $design [llength $bits] [llength $missing] [llength $extra]]
if { $missing != {} || $extra != {} } {
  error "pins differ between $lef and $liberty: [lrange [concat $missing $extra] 0 9]"
}
