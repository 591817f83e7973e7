# A spare inverter taken off its tie and loaded on scan_en, its output left open: a change of
# the metal layers that changes no logic, for the stage and its planted faults on a base that
# has no fix of its own
disconnect spare_c00_inv A
connect spare_c00_inv A scan_en
