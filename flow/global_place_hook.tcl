# ============================================================================
# global_place_hook.tcl
# Spare groups and checks after global placement
# ============================================================================

# The flow sources a hook inside a procedure, and the spare script's own
# procedures read its tables as globals, so it runs at the global level.
uplevel #0 [list source [file join [file dirname [info script]] spare_cells.tcl]]
source [file join [file dirname [info script]] check_place.tcl]
