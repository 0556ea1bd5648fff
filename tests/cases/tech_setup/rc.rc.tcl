set_layer_rc -layer M3 -resistance 3.0E-02 -capacitance 1.53955E-01
