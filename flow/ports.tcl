# ==============================================================================
# ports.tcl
# Port buffers of placement kept through repair
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(STITCH_ODB)
set block [ord::get_db_block]

# Placement buffers some ports itself, and the tree stage's port buffering
# then passes them over. Repair later took such a buffer out on query_valid,
# which left the port wired to logic (R25), so each port net whose one load is
# a buffer is held as it is.
set held 0
set open {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::env(CLOCK_PORTS)} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr held
    } else {
        lappend open [$bterm getName]
    }
}
puts "ports: $held port nets held on their placement buffer, [llength $open] left to the port buffering"

write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
