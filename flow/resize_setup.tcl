# ============================================================================
# resize_setup.tcl : port buffers and drivers ahead of placement repair
# ============================================================================

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] driver_sizing.tcl]
