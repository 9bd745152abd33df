# Bad input for flow/setup/check_setup.py: the generated set-up with the M3 resistance lowered below the platform estimate
ITP_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
ITP_SLVT_CAP_PCT = 35
