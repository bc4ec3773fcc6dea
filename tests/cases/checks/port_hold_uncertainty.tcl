# Hold uncertainty raised by 20 ps
# Every clock gets 30 ps of hold uncertainty in place of the constraints' 10, so that a port input with less than
# 30 ps of hold slack must fall under the 10 ps margin.
set_clock_uncertainty -hold 30 [all_clocks]
puts "inject: 30 ps of hold uncertainty on [llength [all_clocks]] clocks"
