# Abstract of the routed block
read_db $::env(VIEWS_DB)

# Write the abstract with every occupied layer blocked
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)

# Record the outline for the manifest
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
puts "abstract: outline [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]"
