# Late Gray pointer bit
# Hangs 300 fF on the wire into the first pointer synchronizer that the query finds, which must break its bit limit.
set capture [lindex [get_pins -hierarchical *pointer_sync.sync_stage1*/D] 0]
set net [get_nets -of_objects $capture]
set_load 300 $net
puts "inject: 300 fF on [get_full_name $net] into [get_full_name $capture]"
