source [file join [file dirname [info script]] ddbp_shift.sdc]
