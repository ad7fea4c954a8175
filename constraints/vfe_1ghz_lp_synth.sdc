# SYNTHESIS OF THE LOW-POWER REVISION
# Synthesis leaves an enable as a multiplexer, with no clock gate, when it
# lies on a path that the constraints make an exception for. The core reset's
# register clears most register banks, and its one exception is the crossing
# to the reg side's synchronizer. Synthesis therefore reads the grade's
# constraints without that exception, which times the crossing as an ordinary
# path between the clocks, a tighter bound. Layout and sign-off read the
# grade's constraints whole.
source [file join [file dirname [info script]] vfe_1ghz_func.sdc]
unset_path_exceptions -from $core_reset -to $core_reset_first
unset_path_exceptions -hold -from $core_reset -to $core_reset_first
