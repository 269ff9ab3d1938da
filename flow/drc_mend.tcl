# ==============================================================================
# drc_mend.tcl
# ECO on the routed database for the router's last markers
# ==============================================================================

read_db $::env(ROUTE_ODB)

set block   [ord::get_db_block]
set reports $::env(REPORTS)
set scale   [$block getDbUnitsPerMicron]

set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Markers of a report, each as its signal nets and box in database units
proc read_markers {report} {
    global scale
    set file [open $report]
    set text [read $file]
    close $file
    set markers {}
    foreach {line sources x0 y0 x1 y1} [regexp -all -inline -line \
            {^\s*srcs:(.*)\n\s*bbox = \( *([\d.]+), ([\d.]+) *\) - \( *([\d.]+), ([\d.]+) *\)} $text] {
        set nets {}
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend nets $name
            }
        }
        lappend markers [list $nets {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]]
    }
    if {[llength $markers] != [regexp -all -line {^\s*violation type:} $text]} {
        error "drc_mend: [regexp -all -line {^\s*violation type:} $text] violations in $report, [llength $markers] read"
    }
    return $markers
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getName] in [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]}]
}

# Standard cells whose box meets a box
proc cells_in {x0 y0 x1 y1} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
            lappend found $inst
        }
    }
    return $found
}

# Moves a cell along its row by the first step that lands on free sites
proc shift_cell {inst} {
    set box  [$inst getBBox]
    set site [[[$inst getMaster] getSite] getWidth]
    lassign [$inst getLocation] x y
    foreach step {2 -2 4 -4 6 -6} {
        set dx [expr {$step * $site}]
        set blocked 0
        foreach other [cells_in [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]] {
            if {$other ne $inst && ![is_filler $other]} {
                set blocked 1
                break
            }
        }
        if {$blocked} continue
        foreach other [cells_in [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]] {
            if {$other ne $inst} {
                odb::dbInst_destroy $other
            }
        }
        $inst setLocation [expr {$x + $dx}] $y
        return $step
    }
    return 0
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# Each round takes the wires off the nets at every marker and the fill off a
# micron around it, so that the router finds room. A marker that comes back
# on the same nets sits at a pin that cannot be reached where its cell
# stands, so the signal cells under it then move by a few sites. Fill goes
# back at the end as plain fillers, which carry no metal but the rails.
# After a metal-only change the rounds only route the nets again, and cells
# and fill stay as they are
set metal_only [expr {$::env(METAL_ONLY) eq "1"}]
set markers [read_markers $::env(ROUTE_DRC)]
puts "drc_mend: [llength $markers] markers from the routed database"
set previous {}
set moved    {}
set cleared  0
for {set round 1} {[llength $markers] && $round <= $::env(MEND_ROUNDS)} {incr round} {
    set nets {}
    foreach marker $markers {
        lassign $marker names x0 y0 x1 y1
        lappend nets {*}$names
        if {$metal_only} continue
        foreach inst [cells_in [expr {$x0 - $scale}] [expr {$y0 - $scale / 4}] [expr {$x1 + $scale}] [expr {$y1 + $scale / 4}]] {
            if {[is_filler $inst]} {
                odb::dbInst_destroy $inst
                incr cleared
            }
        }
        set again [llength $names]
        foreach name $names {
            if {$name ni $previous} {
                set again 0
            }
        }
        if {!$again} continue
        foreach inst [cells_in [expr {$x0 - $scale / 10}] [expr {$y0 - $scale / 10}] [expr {$x1 + $scale / 10}] [expr {$y1 + $scale / 10}]] {
            if {[[$inst getMaster] isBlock] || [is_filler $inst] || [[$inst getMaster] getName] eq $::env(TAP_CELL)} continue
            set step [shift_cell $inst]
            if {$step} {
                lappend moved [$inst getName]
                lappend nets {*}[signal_nets $inst]
                puts "drc_mend: [$inst getName] moved by $step sites"
            }
        }
    }
    set nets [lsort -unique $nets]
    puts "drc_mend: round $round, [llength $markers] markers, [llength $nets] nets routed again"
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $reports/9_mend_drc.rpt -verbose 1
    set previous [concat {*}[lmap marker $markers {lindex $marker 0}]]
    set markers  [read_markers $reports/9_mend_drc.rpt]
}

if {!$metal_only} {
    filler_placement $::env(FILL_CELLS)
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $reports/9_mend_drc.rpt
set violations [llength [read_markers $reports/9_mend_drc.rpt]]
set moved [lsort -unique $moved]
puts "drc_mend: $violations violations left, [llength $moved] cells moved, $cleared fill cells cleared"

write_db  $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

if {$violations} {
    error "drc_mend: $violations violations are left, see $reports/9_mend_drc.rpt"
}
