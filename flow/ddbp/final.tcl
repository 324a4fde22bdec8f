# OBSTRUCTIONS
# The final report deletes every routing obstruction before it writes the
# DEF, and stops on those that the database made for the L outline, which
# cannot be deleted. Only the others are deleted here.
rename odb::dbObstruction_destroy ddbp_destroy_obstruction
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ddbp_destroy_obstruction $obstruction
  }
}

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the grid analysis
# of the final report (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
