# Functional mode

set constraint_mode func
source [file join [file dirname [info script]] common.sdc]
