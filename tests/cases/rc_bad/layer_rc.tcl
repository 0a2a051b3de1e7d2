# Hand-written bad table: the leg's fitted layer RC with M3's capacitance halved
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2 -resistance 2.97209e-02 -capacitance 1.72625e-01
set_layer_rc -layer M3 -resistance 3.12944e-02 -capacitance 7.89960e-02
set_layer_rc -layer M4 -resistance 1.80106e-02 -capacitance 1.81448e-01
set_layer_rc -layer M5 -resistance 1.89914e-02 -capacitance 1.54328e-01
set_layer_rc -layer M6 -resistance 1.18752e-02 -capacitance 1.85911e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 1.47030e-01
set_layer_rc -via V1 -resistance 1.75287e-02
set_layer_rc -via V2 -resistance 1.77197e-02
set_layer_rc -via V3 -resistance 1.77777e-02
set_layer_rc -via V4 -resistance 1.21400e-02
set_layer_rc -via V5 -resistance 1.22305e-02
set_layer_rc -via V6 -resistance 8.20000e-03
set_layer_rc -via V7 -resistance 8.20000e-03
set_layer_rc -via V8 -resistance 6.30000e-03
set_wire_rc -signal -resistance 2.45569e-02 -capacitance 1.71068e-01
set_wire_rc -clock -resistance 1.89914e-02 -capacitance 1.54328e-01
