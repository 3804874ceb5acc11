# ==============================================================================
# top_die.tcl
# Die and core of the top, from the bank
# ==============================================================================
source [file join [file dirname [info script]] top_geometry.tcl]

set ::env(DIE_AREA)  $fp::die_area
set ::env(CORE_AREA) $fp::core_area

puts [format "Top outline: die %.3f x %.3f um from banks of %.3f x %.3f um" \
        $fp::die_width $fp::die_height $fp::bank_width $fp::bank_height]
