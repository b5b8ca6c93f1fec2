# ============================================================================
# layer_rc.tcl  Metal resistance and capacitance of each loaded corner
# ============================================================================

# The platform's wire values were taken from its own layer values for every
# corner at once, so they are set again for each corner after its layers.
foreach corner [sta::scenes] {
  foreach {layer capacitance resistance} [dict get $layer_rc $corner] {
    set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -layer met1
  set_wire_rc -corner $corner -clock  -layer met3
}
