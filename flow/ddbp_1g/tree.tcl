source [file join [file dirname [info script]] .. ddbp tree.tcl]

# SHIFT CLOCK
# The tree builder stops on a second clock at the clock port (CTS-0114), so
# the tree is built for clk alone. The shift clock comes back when the clock
# hook reads the constraints again.
delete_clock [get_clocks shift_clk]
