# Floorplan outline

# Swap in the scan flops, which count toward the starting utilization
source $::env(FLOW_DIR)/scan_replace.tcl

# Measure cells and macros
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the planned cell area for a top that holds only part of the logic
if {[info exists ::env(TAP_CELL_AREA)] && $::env(TAP_CELL_AREA) ne ""} {
    puts "floorplan: measured cells [format %.0f $cell_area] um2, sized for $::env(TAP_CELL_AREA) um2"
    set cell_area $::env(TAP_CELL_AREA)
}

# The outline is fixed at RTL freeze (TAP_CORE_WIDTH x TAP_CORE_HEIGHT), so that later RTL changes do not move it;
# without those settings the core is sized at the starting utilization, long edges west and east.
# The width snaps to eight sites and the height to eight rows.
if {[info exists ::env(TAP_CORE_WIDTH)] && $::env(TAP_CORE_WIDTH) ne ""} {
    set width $::env(TAP_CORE_WIDTH)
    set height $::env(TAP_CORE_HEIGHT)
} else {
    set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(TAP_UTILIZATION)}]
    set width [expr {round(sqrt($core_area / $::env(TAP_ASPECT)) / 0.432) * 0.432}]
    set height [expr {round($width * $::env(TAP_ASPECT) / 2.16) * 2.16}]
}
set margin $::env(TAP_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height $utilization]
