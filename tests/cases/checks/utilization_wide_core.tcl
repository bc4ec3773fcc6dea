# Wide core
# Widens the core by a fifth to the east, as a floorplan sized from the wrong cell area would.
set block [ord::get_db_block]
set core [$block getCoreArea]
set wider [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + [$core dx] / 5}] [$core yMax]]
$block setCoreArea $wider
puts "inject: core widened from [$core dx] to [[$block getCoreArea] dx] database units"
