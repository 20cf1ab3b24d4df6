# ============================================================================
# rows.tcl
# Rows cut around the SRAM macros
# ============================================================================

# A y halo under one row height removes exactly the row that touches a
# macro edge, which leaves one free row height on the pin edges for pin
# access. Rows that survive between the backs of two strips are covered by
# hard blockages from macros.tcl.
cut_rows -halo_width_x 2.88 -halo_width_y 1.0 -row_min_width 20.0
