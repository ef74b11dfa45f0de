# Lane power grid and spare groups

# This step comes after the taps and before global placement, so the
# groups are placed clear of the taps and fixed before any cell moves.
# They take their supplies from the grid's global connections.
source [file join [file dirname [info script]] lane_pdn.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
