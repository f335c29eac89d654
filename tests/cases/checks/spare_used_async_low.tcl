# The asynchronous spare flop in use with its reset left on the tie-low
set resetn_low 1
source [file join [file dirname [info script]] spare_used_async.tcl]
