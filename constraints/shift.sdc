# Scan shift mode

set constraint_mode shift
source [file join [file dirname [info script]] common.sdc]
