# Memory test mode

set constraint_mode bist
source [file join [file dirname [info script]] common.sdc]
