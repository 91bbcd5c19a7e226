# Scan capture mode

set constraint_mode capture
source [file join [file dirname [info script]] common.sdc]
