# CHANNELS
# The slew repair before legalization puts buffers on the wires over the banks.
source $::env(TOP_CHANNEL_CLEAR_TCL)
clear_channels
