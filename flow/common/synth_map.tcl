# Wrapper cells onto kit cells, before the generic synthesis
techmap -map $::env(HILO_FLOW)/common/clock_gate_map.v
hierarchy -top $::env(DESIGN_NAME)
