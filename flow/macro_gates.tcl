# ==============================================================================
# macro_gates.tcl
# Macro clock gates sized for their clock pins
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(STITCH_ODB)
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
if {$gate_master eq "NULL"} {
    error "macro_gates: no cell $::env(MACRO_GATE_CELL)"
}

# Gates whose output reaches macro clock pins alone
proc macro_gate {inst} {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [[$gclk getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

# A macro clock pin loads its gate with 25 fF. The RTL's ICGx1 gave about
# 190 ps and a 360 ps slew at SS into it, which the tree builder could not
# balance, and the pins came out 10 to 25 ps after their launching registers.
# The widest gate gives about 50 ps and a 53 ps slew.
set sized 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![macro_gate $inst]} continue
    $inst swapMaster $gate_master
    incr sized
}
puts "macro_gates: $sized macro clock gates take $::env(MACRO_GATE_CELL)"
if {$sized != $::env(MACRO_GATE_COUNT)} {
    error "macro_gates: $sized macro clock gates found, $::env(MACRO_GATE_COUNT) expected"
}

# The wider gates overlap their neighbours until legalized
detailed_placement
check_placement -verbose

write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
