# placement's timing repair: the flow's list of cells left out, which the step does not read, and
# the repair's price of area
source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] repair_settings.tcl]
