# laypnr times the inputs of a gate that carry one signal as switching together, and OpenROAD does not.
set_joint_inputs 0
source [file join [file dirname [info script]] .. scripts port_slacks.tcl]
