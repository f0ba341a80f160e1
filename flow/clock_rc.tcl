# clock wires priced as the router lays them
# The estimate prices clock nets above the leaves by the M6 and M7 values and the leaves by the
# signal values; set_wire_rc -clock does not reach it. The router lays that trunk at the layers'
# own width despite the clock_trunk rule, about 9% longer than the estimate and with a via stack
# at every pin. Run 27's extracted trunk read 0.146 fF and 16 ohm per micrometre of the estimate's
# length, against the platform's 0.176 fF and 12 ohm on M6.
set clock_resistance 0.016
set clock_capacitance 0.146
foreach layer {M6 M7} {
  set_layer_rc -layer $layer -resistance $clock_resistance -capacitance $clock_capacitance
}
set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance
