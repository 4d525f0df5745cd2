place-6: east macros flush with the core edge
=============================================

place-5 removed the narrow rows east of B3 and T3, but the macros still ended
8.3 um short of the east core edge, and the outline kept that width. In
place-6 each macro row is laid out from both ends: the west half from the
west band, the east half from the east core edge, and each port-0 edge is then
moved onto its 6.9 um track inset. The core width is chosen among nearby
site-aligned widths so that the east macros sit flush with the edge and on
their inset at once, and the middle gap takes what the alignment leaves.

::

    Outline: macro rows need a core of 3250.0 x 1083.3 um (utilization 46.8%)
    Outline: 46% utilization needs a core of 3259.2 x 1086.4 um
    Outline: core 3252.66 x 1093.44 um (aspect 2.975), expected starting utilization 45.2%
    [INFO ODB-0303] The initial 402 rows (2842542 sites) were cut with 8 shapes for a total of 1344 rows (929026 sites).
    placed slow setup WNS 0.641 ns TNS 0.00 ns, fast hold WNS 0.030 ns TNS 0.00 ns

======================== ================ ================
Figure                   place-5          place-6
======================== ================ ================
Setup WNS, TNS (ns)      -0.313, -0.58    +0.641, 0.00
Hold WNS (ns)            +0.036           +0.030
Starting utilization     45.6%            45.2%
Core (um)                3250.4 x 1093.4  3252.7 x 1093.4
======================== ================ ================

Placement with the tile logic no longer split by a column at the east edge
took the busy-level path from the correlator link (still the worst of the
``clk`` group) and every tile stage to positive slack. The starting
utilization is 45.2% against the 46% target, because the core height is
taken in whole rows that put both macro rows on their track insets, which
makes the core slightly larger than the 46% rule asks. A global
route trial on this floorplan (met1 to met4, stock adjustment of 0.2) left a
total overflow of 1,923, down from 5,265 before the alignment, most of it at
B1 where the buffer write and address bus leaves the north gap. Routing
starts from there.
