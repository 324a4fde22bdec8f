source [file join [file dirname [info script]] ddbp_tile_shift.sdc]
