# written by tools/rc_fit.py fit from the extraction of one routed build (run record: global route parasitics against extraction)
# M1 carries no routed wire, so it keeps the platform's values
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.9634e-02 -capacitance 1.6726e-01
set_layer_rc -layer M3 -resistance 5.4083e-02 -capacitance 1.5297e-01
set_layer_rc -layer M4 -resistance 2.8297e-02 -capacitance 1.8362e-01
set_layer_rc -layer M5 -resistance 2.7144e-02 -capacitance 1.3637e-01
set_layer_rc -layer M6 -resistance 1.7316e-02 -capacitance 1.7008e-01
set_layer_rc -layer M7 -resistance 1.4548e-02 -capacitance 1.6421e-01
# placement estimates were not calibrated and keep the platform's values
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01

set_layer_rc -via V1 -resistance 1.565e-02
set_layer_rc -via V2 -resistance 1.565e-02
set_layer_rc -via V3 -resistance 1.565e-02
set_layer_rc -via V4 -resistance 1.074e-02
set_layer_rc -via V5 -resistance 1.074e-02
set_layer_rc -via V6 -resistance 7.461e-03
set_layer_rc -via V7 -resistance 7.461e-03
set_layer_rc -via V8 -resistance 5.732e-03
