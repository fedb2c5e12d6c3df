source $::env(PLATFORM_DIR)/setRC.tcl

# routing layers
# Capacitances are fitted to the extracted top of run 8. M5 to M7 carry 4 to
# 18 percent more than the platform assumes, most of it coupling in the spine
# buses on M6. The platform's resistances stay, although M2 and M3 extract
# lower, because they make up for routed trees being longer than the guides.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.54e-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.49e-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.96e-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.79e-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.05e-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.73e-01

# placement estimates
# The signal capacitance is the extracted figure of nets over 100 um times
# their routed length over the Steiner length (0.1905 fF/um and 1.096),
# because repair_design buffers the long band nets on this estimate. The
# resistance keeps their wire delay where extraction puts it.
set_wire_rc -signal -resistance 2.50e-02 -capacitance 2.09e-01

# The clock keeps the platform's M7 values, written out because M7 is changed
# above. On top run 8 they gave a mean register arrival within 9 ps of the
# extracted one.
set_wire_rc -clock -resistance 1.25311E-02 -capacitance 1.47030E-01
