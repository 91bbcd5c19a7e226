# Implementation constraints

# Leave scan_en and bist_mode free, so that placement and repair also time the shift and memory test paths.
set constraint_mode flow
source [file join [file dirname [info script]] common.sdc]
