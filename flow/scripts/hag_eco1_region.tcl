# Highlights and labels are drawn only when OpenROAD runs with -gui, which
# works headless with QT_QPA_PLATFORM=offscreen. Without it the picture
# comes out plain, so stop instead.
if {![gui::enabled]} {
    error "region: run openroad with -gui"
}

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NEW CELLS
# The names keep the DEF's escaped brackets, so the lines are split on
# spaces rather than read as Tcl lists.
set cells {}
set file [open $::env(IMAGE_CELLS)]
foreach line [split [string trim [read $file]] \n] {
    set name [lindex [split $line] 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "region: no cell $name in $::env(IMAGE_DEF)"
    }
    lappend cells $inst
}
close $file

set clock_buffers $::env(IMAGE_CLOCK_BUFFERS)
foreach name $clock_buffers {
    if {[$block findInst $name] ni $cells} {
        error "region: clock buffer $name is not a new cell"
    }
}

# REGION
set box [[lindex $cells 0] getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {round($::env(IMAGE_MARGIN) * $dbu)}]
set die [$block getDieArea]
set area [list \
    [expr {max($x0 - $margin, [$die xMin]) / double($dbu)}] \
    [expr {max($y0 - $margin, [$die yMin]) / double($dbu)}] \
    [expr {min($x1 + $margin, [$die xMax]) / double($dbu)}] \
    [expr {min($y1 + $margin, [$die yMax]) / double($dbu)}]]

# HIGHLIGHTS
set red 4 ;# highlight group
set nets [dict create]
foreach inst $cells {
    gui::highlight_inst [$inst getName] $red
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
        }
    }
}
foreach net [dict keys $nets] {
    gui::highlight_net $net $red
}

# MARKERS
# Most cells are a pixel or two wide at this scale, so each new cell also
# gets a square mark of fixed size at its centre, and each clock buffer a
# larger one and its name.
set clock_marks {}
set pixel [expr {([lindex $area 2] - [lindex $area 0]) / $::env(IMAGE_WIDTH)}]
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$inst getName] in $clock_buffers} {
        lappend clock_marks $x $y [lindex [split [$inst getName] .] end]
    } else {
        gui::add_label $x $y "\u25a0" center red 10
    }
}
foreach {x y name} $clock_marks {
    gui::add_label $x $y "\u25a0" center cyan 18
    gui::add_label [expr {$x + 14 * $pixel}] $y $name "left center" cyan 18
}
puts [format "region: %d cells and %d nets highlighted, area %.1f %.1f %.1f %.1f um" \
    [llength $cells] [dict size $nets] {*}$area]

# VIEW
# The highlights alone on black, then the placed cells and macros without
# them, which hag_png_overlay.py dims and lays the first picture over.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_OVERLAY)

gui::clear_highlights -1
gui::clear_labels
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_CONTEXT)
