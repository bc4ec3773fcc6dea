# Model without an output arc
# Disables every arc of the timing model into rec_valid, as a model written with that port unconstrained would
# have none, so the port is timed in the flat block only.
set_disable_timing -to rec_valid [get_lib_cells */dendera_tap]
puts "inject: no model arc into rec_valid"
