# Macro placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($micron)}]
set bottom [expr {[$core yMin] / double($micron)}]
set right [expr {[$core xMax] / double($micron)}]
set top [expr {[$core yMax] / double($micron)}]
set middle [expr {($bottom + $top) / 2}]
set halo $::env(MACRO_ROWS_HALO_X)

# Find the macros by master and instance name
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set size [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
    dict set sizes $name $size
    switch -glob -- "[$master getName] $name" {
        "fakeram_256x64 *g_bank*" {
            regexp {g_bank\\?\[(\d+)\\?\]} $name -> index
            dict set banks $index $name
        }
        "fakeram7_64x28 *u_seq_table*" { set sequence_table $name }
        "fakeram7_64x28 *u_desc*" { set descriptor_table $name }
        "fakeram7_256x32 *" { set record_buffer $name }
        "fakeregfile_128x64 *" { set forward_delay $name }
        "fakeregfile_64x64 *" { set reverse_delay $name }
        default { error "macros: no place planned for $name" }
    }
}
if {[dict size $banks] != 8} {
    error "macros: found [dict size $banks] reorder buffer banks, not 8"
}

proc place {name x y orientation} {
    log_cmd place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
}

# Reorder buffer banks in two columns facing across the channel
# The east column stands flush with the east edge, pins west, and leaves a gap at mid-height for the record port.
# The west column is its mirror image, pins east.
lassign [dict get $sizes [dict get $banks 0]] bank_width bank_height
set channel 15.0
set east [expr {$right - $bank_width}]
set west [expr {$east - $channel - $bank_width}]

# Stack the banks of a pair two rows apart
# The lowest output pin lies 48 nm above a bank's edge, and abutted banks left the router four M4 spacing markers
# there, between that pin's wire and the bank below.
# place_macro moves a macro up onto the M4 track grid, which counts from the die's origin. With a core edge off that
# grid the north banks would stand over the core's top edge, so their row is taken down onto the grid first.
set stack_gap 0.54
set track [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($micron)}]
set north [expr {floor(($top - $bank_height) / $track + 1e-6) * $track}]
set rows [list $north [expr {$north - $bank_height - $stack_gap}] \
    [expr {$bottom + $bank_height + $stack_gap}] $bottom]
set gap [expr {[lindex $rows 1] - [lindex $rows 2] - $bank_height}]
if {$gap < 10.0} {
    error "macros: the core is [format %.1f [expr {$top - $bottom}]] um high, which leaves a gap of [format %.1f $gap] um between the bank pairs"
}
foreach index {0 1 2 3} y $rows {
    place [dict get $banks $index] $east $y R0
    place [dict get $banks [expr {$index + 4}]] $west $y MY
}

# Sequence table in the west column's gap, pins toward the channel
lassign [dict get $sizes $sequence_table] width height
place $sequence_table [expr {$west + $bank_width - $width}] [expr {$middle - $height / 2}] MY

# Reverse record buffer and its descriptor table at the south end of the banks, pins west toward the frame parser
lassign [dict get $sizes $record_buffer] width height
set record_x [expr {$west - 2 * $halo - $width}]
place $record_buffer $record_x $bottom R0
lassign [dict get $sizes $descriptor_table] descriptor_width descriptor_height
place $descriptor_table [expr {$record_x + $width - $descriptor_width}] [expr {$bottom + $height + 2 * $halo}] R0

# FEC delay memories in the centre band, east of the lane receivers, pins east toward the correction stages
# The forward one sits north of the middle, the reverse one in the south.
set lane_band 25.0
lassign [dict get $sizes $forward_delay] width height
set x [expr {($left + $lane_band + $west - 2 * $halo - $width) / 2}]
place $forward_delay $x [expr {$bottom + 0.6 * ($top - $bottom) - $height / 2}] MY
lassign [dict get $sizes $reverse_delay] width height
set x [expr {($left + $lane_band + $record_x - 2 * $halo - $width) / 2}]
place $reverse_delay $x [expr {$bottom + 0.2 * ($top - $bottom) - $height / 2}] MY

# Fix them, so that the macro placer that follows leaves them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
