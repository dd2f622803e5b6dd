# ----------------------------------------------------------------------------
# fill_insert.tcl    Metal fill on a copy of a routed layout
# ----------------------------------------------------------------------------

source flow/setup.tcl

set folder $::env(FILL_DIR)
set macro  $::env(MACRO_MASTER)

read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/$macro.lef
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

# The copy without fill is written here too, so that both copies come from one database and one writer
write_def $folder/plain.def

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

density_fill -rules $::env(FILL_RULES)

set fills [$block getFills]
if {![llength $fills]} {
    error "fill_insert: density_fill added no fill"
}
set list [open $folder/fill.txt w]
foreach fill $fills {
    set box [$fill getRect]
    puts $list "[[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $list

# The fill kept as the database's own fill, which the extraction ignores
write_def $folder/bare.def

# ----------------------------------------------------------------------------
# Fill as grounded wires
# ----------------------------------------------------------------------------

# The extraction leaves out the database's fill, so the bare copy gives the same SPEF as the plain one. Each
# shape becomes a special wire of VSS instead, which the extraction couples to. Grounded fill bounds the cost
# of the SoC's floating fill from above.
set ground [$block findNet VSS]
if {$ground eq "NULL" || [$ground getSigType] ne "GROUND" || ![$ground isSpecial]} {
    error "fill_insert: no special ground net VSS"
}
set wire [odb::dbSWire_create $ground ROUTED]
foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    odb::dbFill_destroy $fill
}
if {[llength [$block getFills]]} {
    error "fill_insert: fill left in the database after its move to VSS"
}
write_def $folder/filled.def

puts "fill_insert: [llength $fills] fill shapes, in plain.def none, in bare.def as fill, in filled.def as VSS wires"
