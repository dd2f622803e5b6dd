# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, rows, tracks and macro placement
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_libraries
read_verilog $flow_dir/1_synth.v
link_design $::env(DESIGN)
read_sdc $sdc_file
set_wire_values

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin_x    $::env(CORE_MARGIN_X)
set margin_y    $::env(CORE_MARGIN_Y)

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $::env(SITE)

# The kit's own track pitches miss the cell grid: 0.48 um across and 0.42 um up on every signal layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set macros  [lsearch -all -inline -exact -index 1 \
    [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] $::env(MACRO_MASTER)]

# Two halves of MACRO_COLUMNS columns each
set columns $::env(MACRO_COLUMNS)
if {[llength $macros] != 2 * $columns} {
    error "expected [expr {2 * $columns}] instances of $::env(MACRO_MASTER), found [llength $macros]"
}

set macro_width  [microns [[[lindex $macros 0 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0 0] getMaster] getHeight]]
set spacing      $::env(MACRO_SPACING)
set gap          $::env(MACRO_GAP)

if {$::env(MACRO_COLUMN_X) ne ""} {
    # Columns at the places that the settings give
    set column_x $::env(MACRO_COLUMN_X)
    if {[llength $column_x] != $columns} {
        error "MACRO_COLUMN_X gives [llength $column_x] columns, expected $columns"
    }
} else {
    # Columns 0 and 1 west of the gap, 2 and 3 east of it, the whole row centred in the core
    set row_width  [expr {4 * $macro_width + 2 * $spacing + $gap}]
    set row_start  [expr {$core_x0 + ($core_width - $row_width) / 2}]
    set column_x   [list \
        $row_start \
        [expr {$row_start + $macro_width + $spacing}] \
        [expr {$row_start + 2 * $macro_width + $spacing + $gap}] \
        [expr {$row_start + 3 * $macro_width + 2 * $spacing + $gap}]]
}

# Each column starts on the site grid
set column_x [lmap x $column_x { expr {$core_x0 + floor(($x - $core_x0) / 0.48) * 0.48} }]

set half_y      [list [expr {$core_y1 - $macro_height}] $core_y0]
set half_orient [list $::env(MACRO_NORTH_ORIENT) $::env(MACRO_SOUTH_ORIENT)]

foreach entry $macros {
    set inst [lindex $entry 0]
    set name [$inst getName]
    if {![regexp $::env(MACRO_PATTERN) $name -> half column]} {
        error "macro $name does not match MACRO_PATTERN"
    }
    place_macro -macro_name $name -exact \
        -location    [list [lindex $column_x $column] [lindex $half_y $half]] \
        -orientation [lindex $half_orient $half]
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s half %d column %d at %9.3f %9.3f %s" \
        $name $half $column [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach entry $macros {
    set inst [lindex $entry 0]
    set box  [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] is outside the core"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "macro [$inst getName] overlaps $other_name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows stop short of every macro. The y halo lies on the pin edges only, since the other edges are flush
# with the core.
cut_rows -halo_width_x $::env(MACRO_HALO_SIDE) -halo_width_y $::env(MACRO_HALO_PIN)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height \
    [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.2f %%" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

report_units

save_stage 2_1_floorplan 1
