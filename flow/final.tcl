# Chapala-MDP final report settings

# Give M8 and M9 the extraction rules' resistance
# The platform leaves both at zero, which stops the drop analysis of the final report (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
