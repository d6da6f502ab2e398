# ==============================================================================
# grid_resistance.tcl
# Layer resistances of the grid solves
# ==============================================================================

# Ohms a square are the platform's wire estimates times each layer's minimum
# width, and ohms a cut its via estimates. The platform gives M8 and M9
# nothing, which stops the solver, so they take M7's value.
set grid_sheet {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463
    M6 0.380  M7 0.401  M8 0.401  M9 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8
    V6 8.2    V7 8.2    V8 6.3
}
