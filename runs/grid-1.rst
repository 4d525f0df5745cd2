grid-1: a sparser met4 grid for the channel's east-west wires
=============================================================

The channel's east-west wires have only met1 and met3, and every met4 stripe of
the stock grid drops a via stack onto each rail of its net. The met3 pad of the
stack is 1.53 x 0.33 um on the rail's centre line, and it closes the two met3
tracks beside the rail (0.34 um away, against the 0.62 um that a 0.3 um wire
needs at 0.3 um spacing). With a VDD and a VSS stripe every 27.14 um, half of
the channel's met3 tracks are cut every 27 um, the stacks' met2 pads take about
4 of every 30 met2 tracks, and the stripes take a fifth of met4.

Two trials were run on the flow of 3896a36, side by side with full-3, to global
routing only.

==================================== ========= ========== ========== ============== ==============
Trial                                Overflow  met1, met3 Wire use   Setup WNS,     Hold
                                               overflow              TNS (ns)
==================================== ========= ========== ========== ============== ==============
route-3, full-2 and full-3           392       115, 120   52.9%      -0.101, -0.36  +0.052
(stock grid)
grid-1a: route-3's clock-tree        253       44, 80     50.7%      -0.193, -0.47  +0.050
database, every second stripe of
each net removed
grid-1b: stripes at twice the pitch  451       119, 131   52.5%      -1.126, -5.46  +0.052
in the flow, placement at 0.60 with
routability mode (route-1's)
==================================== ========= ========== ========== ============== ==============

Grid-1a changes nothing but the grid (``scripts/thin_straps.tcl`` on the
clock-tree database of full-3, which equals route-3's). It keeps the stripes
of the narrow macro gaps, where 40 um of rows hold one stripe of each net, and
the grid stays connected (``check_power_grid``; without that exception the
gap's rails were left unconnected and the check failed). Global routing then
ends with 35% less overflow (met1 from 115 to 44, met3 from 120 to 80) and
0.5% less wire. Setup after the repair is 0.09 ns worse; its paths were not
compared.

Grid-1b also went back to route-1's placement settings. Its placement missed
setup by 0.60 ns before the clock tree, all on the path from ``in_valid``
through the input stage into ``u_seq/busy``, and global routing ended worse
than route-3 on both counts, so that placement is not taken up.

Neither trial went on to detailed routing: full-3 held the machine until the
session had to land. The next full run takes the sparser grid in
``flow/pdn.tcl`` (a pitch of 54.28 um for each net) with route-3's
placement, and is judged at detailed-routing round 4 against full-3's 39,758
markers. Its IR drop must be measured again. With the stock grid signoff's
ir check read 0.48% (8.66 mV) in full-3, and the rails' own share stays small:
the 54 um of a rail between two stripes of its net draws about 10 uA.

::

    grid-1a  met1 323765 184208 56.90% 44 | met2 254163 152762 60.10% 115
             met3 254865 123843 48.59% 80 | met4 163902  44854 27.37% 14
             Total 996695 505667 50.73% 253
    full-3   met1 323765 187168 57.81% 115 | met2 237325 150430 63.39% 131
             met3 248359 123972 49.92% 120 | met4 151488  46579 30.75% 26
             Total 960937 508149 52.88% 392
