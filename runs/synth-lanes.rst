synth-lanes: first cell count and the lane count
=================================================

The full RTL was synthesized by the flow (hierarchical, ``-noabc``, ABC's delay
script, no adder map) at both lane counts, with the scan flops counted at
their scan twins' area. Figures are from ``synth_stat.txt``.

============ ======== ============= ============== ==========================
``LANES``    Cells    Total area    Macros         Logic area
============ ======== ============= ============== ==========================
8            83,868   2.758 mm2     8 x 0.2846     0.48 mm2
6            67,820   2.387 mm2     7 x 0.2846     0.39 mm2
============ ======== ============= ============== ==========================

The plan counted about 38,000 cells of about 13 um2 each. The mapping that
meets 75 MHz at the slow corner uses much smaller cells (5.7 um2 on average),
so the count is more than twice the plan's while the logic area is what the
plan expected. Neither lane count comes near 38,000. At 8 lanes the two
outlines of the floorplan rule agree (macro rows 3222.4 um wide, the 46%
strip 3257.3 um), at 6 lanes the north row would set the outline and leave
the logic at about 30%. We keep 8 lanes and correct the planned size in the
specification to 84,000 cells. The locked limits plan 76,000 cells, which
also differs from the requirement's 38,000. The size check (1.5 times the
planned cells) passes with either figure.

The 6-lane count was taken with ``VERILOG_TOP_PARAMS="LANES 6"`` in a
separate work folder. The 8-lane count was repeated on the RTL of 6fffa67
(83,880 before the last CORDIC change, 83,868 after).
