# Sign-off settings of the portrait outline that both speed grades share: bump sources, hand-off
# views and the planted faults

# Bumps stand on the 50 um grid from (25, 25) um as on the landscape outline, VDD and VSS as a
# checkerboard, 20 um across, each feeding the M9 straps of its net wholly beneath it at its
# centre line. The north row overhangs the die's top edge, and its straps still run beneath it.
[power]
mode = "func"
# IR is judged at the workload's busiest window, as on the landscape outline.
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
# Sources written by scripts/size_outline.py (make outline) from the die and the M9 straps.
# 3 columns and 5 rows of bumps, 3 of them over the die edge, one line for each bump.
sources.VDD = [
    ["M9", 18.75, 25.0], ["M9", 23.75, 25.0], ["M9", 28.75, 25.0], ["M9", 33.75, 25.0],
    ["M9", 18.75, 125.0], ["M9", 23.75, 125.0], ["M9", 28.75, 125.0], ["M9", 33.75, 125.0],
    ["M9", 18.75, 222.925], ["M9", 23.75, 222.925], ["M9", 28.75, 222.925], ["M9", 33.75, 222.925],
    ["M9", 68.75, 75.0], ["M9", 73.75, 75.0], ["M9", 78.75, 75.0], ["M9", 83.75, 75.0],
    ["M9", 68.75, 175.0], ["M9", 73.75, 175.0], ["M9", 78.75, 175.0], ["M9", 83.75, 175.0],
    ["M9", 118.75, 25.0], ["M9", 123.75, 25.0], ["M9", 128.75, 25.0], ["M9", 133.75, 25.0],
    ["M9", 118.75, 125.0], ["M9", 123.75, 125.0], ["M9", 128.75, 125.0], ["M9", 133.75, 125.0],
    ["M9", 118.75, 222.925], ["M9", 123.75, 222.925], ["M9", 128.75, 222.925], ["M9", 133.75, 222.925],
]
sources.VSS = [
    ["M9", 16.25, 75.0], ["M9", 21.25, 75.0], ["M9", 26.25, 75.0], ["M9", 31.25, 75.0],
    ["M9", 16.25, 175.0], ["M9", 21.25, 175.0], ["M9", 26.25, 175.0], ["M9", 31.25, 175.0],
    ["M9", 66.25, 25.0], ["M9", 71.25, 25.0], ["M9", 76.25, 25.0], ["M9", 81.25, 25.0],
    ["M9", 66.25, 125.0], ["M9", 71.25, 125.0], ["M9", 76.25, 125.0], ["M9", 81.25, 125.0],
    ["M9", 66.25, 222.925], ["M9", 71.25, 222.925], ["M9", 76.25, 222.925], ["M9", 81.25, 222.925],
    ["M9", 116.25, 75.0], ["M9", 121.25, 75.0], ["M9", 126.25, 75.0], ["M9", 131.25, 75.0],
    ["M9", 116.25, 175.0], ["M9", 121.25, 175.0], ["M9", 126.25, 175.0], ["M9", 131.25, 175.0],
]
