# written by tools/rc_fit.py fit from the extraction of the released build (run record: global route parasitics against extraction)
# M1 carries no routed wire, so it keeps the platform's values
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 5.8229e-02 -capacitance 1.3451e-01
set_layer_rc -layer M3 -resistance 6.2994e-02 -capacitance 1.1562e-01
set_layer_rc -layer M4 -resistance 3.3263e-02 -capacitance 1.8236e-01
set_layer_rc -layer M5 -resistance 3.2328e-02 -capacitance 1.2916e-01
set_layer_rc -layer M6 -resistance 2.0205e-02 -capacitance 1.6915e-01
set_layer_rc -layer M7 -resistance 2.0207e-02 -capacitance 1.8663e-01
# placement estimates were not calibrated and keep the platform's values
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01

set_layer_rc -via V1 -resistance 1.549e-02
set_layer_rc -via V2 -resistance 1.549e-02
set_layer_rc -via V3 -resistance 1.549e-02
set_layer_rc -via V4 -resistance 1.063e-02
set_layer_rc -via V5 -resistance 1.063e-02
set_layer_rc -via V6 -resistance 7.387e-03
set_layer_rc -via V7 -resistance 7.387e-03
set_layer_rc -via V8 -resistance 5.675e-03
