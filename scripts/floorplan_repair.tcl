# Floorplan timing repair

# Repair only the worst endpoints at the floorplan. The netlist has no wires yet, so the paths are
# judged and repaired at placement, and a full repair here spends its time swapping cells to SLVT.
set ::env(TNS_END_PERCENT) 5
