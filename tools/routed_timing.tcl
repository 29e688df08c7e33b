# TIMER
# The layout tool's timer adds a delay where two inputs of one gate carry the same signal and
# switch together; sign-off's timer takes each input alone. At the top this read up to 9.3 ps
# less setup slack on the 1.3 layout than sign-off (runs/correlation.rst).
set_joint_inputs 0
