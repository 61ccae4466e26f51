# one signal pin left out, and the switched rail's pins dropped to M8
/^  PIN time_count\[0\]$/,/^  END time_count\[0\]$/d
/^  PIN VDD_B$/,/^  END VDD_B$/s/LAYER M9/LAYER M8/
