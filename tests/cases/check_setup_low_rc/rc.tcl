# Bad input for flow/setup/check_setup.py: the generated set-up with the M3 resistance lowered below the platform estimate

set_layer_rc -layer M1 -resistance 0.0704175 -capacitance 0.100149
set_layer_rc -layer M2 -resistance 0.0462311 -capacitance 0.184542
set_layer_rc -layer M3 -resistance 0.0156435 -capacitance 0.153955
set_layer_rc -layer M4 -resistance 0.0203083 -capacitance 0.189434
set_layer_rc -layer M5 -resistance 0.0193005 -capacitance 0.171593
set_layer_rc -layer M6 -resistance 0.0118795 -capacitance 0.176146
set_layer_rc -layer M7 -resistance 0.0125311 -capacitance 0.14703
set_layer_rc -layer M8 -resistance 0.00844656 -capacitance 0.107101
set_layer_rc -layer M9 -resistance 0.00889465 -capacitance 0.105519
set_layer_rc -via V1 -resistance 0.0172
set_layer_rc -via V2 -resistance 0.0172
set_layer_rc -via V3 -resistance 0.0172
set_layer_rc -via V4 -resistance 0.0118
set_layer_rc -via V5 -resistance 0.0118
set_layer_rc -via V6 -resistance 0.0082
set_layer_rc -via V7 -resistance 0.0082
set_layer_rc -via V8 -resistance 0.0063
set_wire_rc -signal -resistance 0.0323151 -capacitance 0.173323
set_wire_rc -clock -resistance 0.0513971 -capacitance 0.144549
