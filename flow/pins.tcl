# ==============================================================================
# pins.tcl
# Port pins copied from a reference floorplan
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The PINS section of the reference DEF, one statement a pin. Only the forms
# that the floorplan writes are read, and anything else stops the stage.
set file [open $::env(PIN_REFERENCE)]
set text [read $file]
close $file
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
    error "pins: no PINS section in $::env(PIN_REFERENCE)"
}
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "pins: $::env(PIN_REFERENCE) is not in the database's units"
}

set copied 0
foreach statement [lrange [split $section ";"] 0 end-1] {
    set statement [string trim $statement]
    set pattern {^- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$}
    if {![regexp $pattern $statement -> name layer x0 y0 x1 y1 status x y]} {
        error "pins: unread pin statement in $::env(PIN_REFERENCE): $statement"
    }
    set name  [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: the reference has a pin $name that the design lacks"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    # The database calls the DEF's FIXED status FIRM
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr copied
}
if {$copied != $count || $copied != [llength [$block getBTerms]]} {
    error "pins: copied $copied pins, the reference lists $count and the design has [llength [$block getBTerms]]"
}
puts "pins: $copied pins at the places of $::env(PIN_REFERENCE)"

write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
