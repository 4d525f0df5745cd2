place-1: first full-size placement
==================================

The first run took the full RTL (before the detector and CORDIC rework of
6fffa67) through synthesis, floorplan, power grid, scan replacement and
stitching, and timing-driven placement on 8 threads.

::

    Outline: macro rows need a core of 3222.4 x 1074.1 um (utilization 48.5%)
    Outline: 46% utilization needs a core of 3249.8 x 1083.3 um
    Outline: core 3249.90 x 1085.28 um, expected starting utilization 46.0%
    placed slow setup WNS 0.141 ns TNS 0.00 ns, fast hold WNS 0.082 ns TNS 0.00 ns

The scan chains came out as planned: seven chains of 837 or 838 flops on
``clk`` and one of 90 on ``rclk``. The worst paths at the slow corner were the
synchronized reset's fan-out to the lanes, timed by its 13.333 ns bound with
4.2 ns of slack, and register-to-register paths of the tiles. Global placement
took 17 minutes of the 50.

The run showed that the floorplan holds the cells at the planned density and
that timing is within reach, so the flow was kept. The gap fences and
keep-outs were then tightened (place-2).
