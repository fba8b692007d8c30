# ============================================================================
# layer_rc_units.tcl  Layer capacitance written in pF/um by mistake
# ============================================================================

# The fitted values with capacitance scaled as if the kit's unit were pF,
# so that every estimate falls a thousand times short of extraction.
set_layer_rc -layer M2  -resistance 3.1206E-02 -capacitance 2.0856E-04
set_layer_rc -layer M3  -resistance 3.1886E-02 -capacitance 1.2424E-04
set_layer_rc -layer M4  -resistance 1.8175E-02 -capacitance 1.1910E-04
set_layer_rc -layer M5  -resistance 1.9118E-02 -capacitance 1.2603E-04
set_layer_rc -layer M6  -resistance 1.1989E-02 -capacitance 1.4497E-04
