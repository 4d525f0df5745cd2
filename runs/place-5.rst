place-5: east rows without taps removed
=======================================

Run place-4 was the landing check of commit 9d1d375 on a clean checkout. Its
flow differs from place-3 in one respect: the macros are moved onto the
6.9 um track pattern of their pins (an edge 0.8 um inside a tile), which the
closing notes of the flow found routable where other offsets overflowed.
The outline then came out 3250.36 x 1093.44 um (aspect 2.973, inside the 1%
that the outline script allows), and the east macros ended 8.3 um short of the
core edge after their 10 um halos. Rows that narrow get no tap, but the
placer still used them::

    FAIL  placement    1 of 2 items passed, 95 s
          fail taps: 619 cells lie over 15 um from a tap: g_tile_3.u_tile_3/_09857_ at (3254.73, 27.2) ...
    placed slow setup WNS -0.833 ns TNS -1.08 ns, fast hold WNS 0.039 ns TNS 0.00 ns

The worst path of place-4 ran from a lane of tile 3 into its carry-save stage
through a 16x wire buffer, since part of the tile had been placed in the
8.3 um column at the east edge. The fix removes rows narrower than 14 um when
the taps are inserted (``tapcell -row_min_width 14``), so no cell can be
placed where no tap reaches. place-5 repeated the flow from the floorplan on
the same synthesized netlist:

======================== ================ ================
Figure                   place-4          place-5
======================== ================ ================
Rows after cutting       1,658            1,344
Cells over 15 um from a  619              0
tap
Setup WNS, TNS (ns)      -0.833, -1.08    -0.313, -0.58
Hold WNS (ns)            +0.039           +0.036
Starting utilization     45.6%            45.6%
Floorplan check          42 of 42         42 of 42
``signoff --early``      FAIL (taps)      PARTIAL, all run items pass
======================== ================ ================

The four endpoints that still miss setup are the sequencer's BUSY level and
its neighbours, reached from ``in_last`` and ``in_valid`` with the
correlator's 6.0 ns, as in place-3 (``runs/place-3.rst``). The starting
utilization of 45.6% lies 0.4 points under the 46% target, because the track
alignment lets the macro rows set a slightly wider outline than the
utilization rule.
