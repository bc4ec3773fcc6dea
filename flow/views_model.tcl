# Timing model of one mode
source $::env(PROJECT_HOME)/flow/views_load.tcl

# Read the models' context with ideal ports
# write_timing_model counts a port's driving cell into every arc, so the chip would see that cell twice.
read_sdc $::env(VIEWS_MODEL_SDC)

# Free the clock gates
source $::env(PROJECT_HOME)/flow/views_gates.tcl
views_release_gates

# Write the model
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name dendera_tap $::env(VIEWS_LIB)
