Runs full-26 to full-30: the ruled nets held through the ECO's reroute, repeaters and useful skew
=================================================================================================

Every run here starts from full-15's final route (the database of full-19 and
full-22, 83,860 cells after the repair at placement) and runs the fill step
with the timing ECO of ``flow/eco.tcl`` in a source copy of its own
(``make orfs-do-5_3_fillcell``). The probes and trials named skew-1, rep-1 and
drt-1 ran OpenROAD directly on the same database with the parasitics that
full-26 extracted from it (``eco/slow.spef``, ``eco/fast.spef``).

Why the ECO's reroute opened trunk nets
---------------------------------------

The detailed router of OpenROAD 26Q2 reads a stored wire path by path and
skips the path's rule: every segment gets the layer's default width. The ten
nets under a non-default rule (``clk``, the seven trunk nets under
``nlc_trunk``, ``rclk`` and ``clknet_0_rclk`` under the clock tree's rule)
are therefore read at half their width on met3 and met4. The router marks
spacing faults on them (43 in full-19's notes, 3 with the rules taken off,
eco-1), routes pieces of them again, and in full-22 and full-25 left two and
four trunk nets open at the met3 pieces where their via stacks had been.

The writer of the same router, as it stores its result, destroys the wire of
every net whose wire is not of type FIXED, special nets' included, and writes
back the nets that it routed; a net whose stored wire is FIXED is read as
fixed, never ripped up and never written. Its source also shows that with any
fixed net present every round that would rip up all nets in its region rips up
incrementally instead.

full-26: the ruled nets held as special nets
--------------------------------------------

afc9eda held each ruled net that the ECO leaves alone as a special net, with
its wire copied shape by shape into special wiring at true width, so that the
router reads it as fixed metal. 14 router threads.

::

    5_2_routed slow setup WNS -1.354 ns TNS -21.85 ns, fast hold WNS 0.054 ns
    [INFO RSZ-0051] Resized 393 instances: 393 up
    Timing ECO: 10 nets under a non-default rule held as fixed wiring for the reroute
    markers after rounds 0 to 20: 10,187 5,212 4,470 2,694 1,604 998 766 673 448 426
        228 139 67 54 54 53 53 168 34 2 0
    [INFO DRT-0198] Complete detail routing.
    [ERROR DRT-0300] Preferred access point is not found

The reroute reached no markers after round 20 (82 minutes), and the router
then stopped as it wrote its access points back: the pins on the special
nets had lost theirs. Had it gone on, its writer would have destroyed the
held nets' stored wires (above). The database of the step was not written.

A second reading of the held shapes showed that the wire-path iterator of the
database reports shapes that the stored wire does not hold (met3 jogs across
``clk_trunk_4_5_net``'s neighbours at x = 2,076.9 um, where its stored wire
runs straight from x = 2,047.69 to 2,450.19 um at y = 562.02 um). A copy
built from it gave 35 shorts and 22 spacing faults against unchanged nets in
one router round (probe drt-0, 80 markers). The held copy is therefore made
from the stored wire itself.

The hold now (a4f45cf)
----------------------

Each ruled net that the ECO leaves alone keeps its routed wire set aside
(detached from the net, unchanged) and gets a copy of it, opcode for opcode
(paths, rules, points with their extensions, vias and patches, the patches'
offsets read from the stored data), whose paths are FIXED instead of ROUTED.
The copy is decoded again and compared with the original before the route;
after the antenna rounds the copy goes and the routed wire is attached again,
and the ECO stops if any held wire differs from the one it held.

::

    probe drt-1: the held database, detailed_route -droute_end_iter 0, 4 threads
    type before FIXED
    [INFO DRT-0199]   Number of violations = 0.
    type after FIXED

No marker in a full round over the unchanged route (43 when the router read
the same nets as routed wires with their rules, eco-1), no DRT-0300, and the
held wires stay FIXED through the writer.

Useful skew (trial skew-1)
--------------------------

``nlc_useful_skew`` gives a register whose data path misses setup a clock
delay cell of the kit between its clock pin and its leaf net, when the paths
that it launches and its data pin's hold keep the margin after the delay. On
full-19's route, before any sizing:

* without a bound on the clock, 63 registers took cells (25 of them
  clkdlybuf4s50_1, 0.71 ns each), setup went from -1.354 to -0.653 ns, and
  the hold repair that follows added 48 buffers on scan links, whose hold
  slack at these registers was 0.14 to 0.32 ns;
* with the bound that no clock may come later than the latest register clock
  of the tree before the ECO (3.092 ns, so that insertion delay and skew stay
  as they are), 11 registers of tile 0 took clkdlybuf4s15_1 or s18_1 cells
  and every register of tile 1 and the detector was left alone: their clocks
  already arrive within a cell's delay of the latest one.

So useful skew within the specification's clock targets cannot close tile 1's
partial sums. It stays in the ECO as an option (``NLC_ECO_USEFUL_SKEW``,
off).

Repeaters on the extracted parasitics (trial rep-1)
---------------------------------------------------

After the sizing of full-27 (below), the resizer's buffering on estimated
parasitics found 10 fanout and 1 capacitance miss and no slew miss, against
1,655 pins over their limits on the extracted parasitics: the router made
those wires longer than the estimate. ``nlc_repeaters`` reads the slew and
capacitance violators of the extracted timing, and gives each such net one
buf_8 halfway between its driver and the centre of its loads, driving all the
loads; the net's antenna diodes go, and the ECO's antenna rounds judge the
two new nets. Clock nets, held nets and nets driven by a port are left alone.
On full-19's route before sizing, timed with the new nets without wire:

::

    before  setup -1.354 ns, hold +0.056 ns, 1,607 slew and 48 capacitance pins
    Repeaters: 216 on the nets of 1628 pins over their limits, 1293 antenna diodes removed
    after   setup -0.447 ns, hold +0.056 ns, 145 slew and 28 capacitance pins

The first repeater ECO (full-29, first try) used the resizer's
``insert_buffer``, which legalized the whole block after each insertion (about
30 s a repeater); the repeaters are now made in the database and legalized
with the ECO's other new cells.

full-27 and full-28 (stopped)
-----------------------------

* full-27: afc9eda's hold with the trial buffering (``NLC_ECO_REPAIR_DESIGN``
  = 1) and the kit's delay cells kept out of it: 54 buffers in 11 nets (10
  fanout, 1 capacitance). Stopped in its reroute, since its hold would have
  met DRT-0300 as full-26 did.
* full-28: useful skew after the sizing, with the margin as target: 3
  registers of tile 1 took clkdlybuf4s15_1 cells on a timing that read
  -0.078 ns after the sizing, where full-22 read -0.564 ns after the reroute.
  Stopped for the same reason, and the skew was moved before the sizing.

Repeaters on the slow wires of failing paths (trial rep-2)
----------------------------------------------------------

The repeaters now keep each antenna diode with the half of the old wire that
it sits on (the diodes stand by the loads they protect, so on full-19's
route they went with the repeaters' nets), and a second choice of nets takes,
on the worst path to each endpoint under a setup slack, the net whose wire
(from its driver's output to the path's next pin) takes longest, if it takes
at least a given delay, and if its driver lies far enough from its loads
(c744880, ``NLC_ECO_SETUP_REPEATERS``). On full-19's route before sizing,
with 0.3 ns, 0.2 ns and 150 um:

::

    Repeaters: 237 endpoints under 0.3 ns of setup slack, 16 of whose worst wires take 0.2 ns or more
    Repeaters: 16 on 16 nets, 254 antenna diodes moved to the repeaters' nets
    after setup -0.554 ns (from -1.354 ns; the new nets timed without wire)

The endpoint's own net (rep-2's first form) missed tile 1's worst register,
whose long wire lies one stage back, before the last buffer.

full-29: repeaters (stopped)
----------------------------

afc430c's ECO with ``NLC_ECO_REPEATERS`` = 1 (8 router threads, beside the
release run's detailed route and full-30):

::

    [INFO RSZ-0051] Resized 393 instances: 393 up
    Repeaters: 211 on the nets of 1602 pins over their limits, 1288 antenna diodes removed
    Timing ECO: 10 nets under a non-default rule held as fixed wires for the reroute
    markers after rounds 0 and 1: 31,914 20,656 (about 12 minutes a round)

Three times full-30's first round (below): the 211 new nets, the nets that
lost their diodes and the cells that the repeaters displaced. At that pace
the reroute and its antenna rounds would not have ended in the session, so
the run was stopped to leave the cores to the release run and full-30.
full-31 ran the same again at low priority: the same markers in rounds 0 and
1, and it was stopped for the targeted repeaters of rep-2.

Which nets the ECO routes again
-------------------------------

On full-19's route the resizer's sizing and pin swaps (393 cells, 37 swaps)
themselves took the wires off 1,080 nets. The ECO listed before a4f45cf every
net of each cell whose master, place or connections changed: 1,083 nets, of
which 48 still had wires (the untouched pins of pin-swapped cells), and
routed those 48 again. It now lists every net of a new, resized or moved
cell and, for other cells, only the nets that a pin left or joined: 1,035
nets, all without wires already (read in a session of its own with the same
sizing, 76 endpoints repaired to -0.078 ns).

A correction
------------

The records of full-22 (``full-20.rst``), the README and the open item for
slack said that tile 1's last-level buffer, a buf_6, is the largest of its
footprint. It is not: buf_1 to buf_16 share the kit's footprint
``sky130_fd_sc_hd__buf``. What limits that path is the wire after the
buffer, 1.04 ns with a slew of 2.0 ns at the register on full-22's
parasitics (read again with the flow's SDC): a wire's own delay, which a
larger driver does not shorten.

full-30: the ECO with the held nets, on full-19's route
-------------------------------------------------------

a4f45cf's ECO (sizing and pin swaps, the ruled nets held as FIXED copies), 6
router threads beside the release run's detailed route and the repeater
trials; 8,798 s for the ECO at that load:

::

    5_2_routed slow setup WNS -1.354 ns TNS -21.85 ns, fast hold WNS 0.054 ns TNS 0.00 ns
    [INFO RSZ-0051] Resized 393 instances: 393 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 37 instances.
    Timing ECO: 10 nets under a non-default rule held as fixed wires for the reroute
    markers after rounds 0 to 16: 9,999 5,026 4,001 2,452 1,774 1,236 992 651 583
        470 382 136 58 28 8 8 0
    [INFO ANT-0002] Found 6 net violations.
    [INFO GRT-0015] Inserted 43 diodes.
    markers after rounds 0 to 9: 1,043 264 215 99 47 45 45 2 2 0
    [INFO ANT-0002] Found 0 net violations.
    Timing ECO: 10 held nets released, each with its wire as before
    5_2_eco slow setup WNS -0.292 ns TNS -0.72 ns, fast hold WNS 0.054 ns TNS 0.00 ns
    [INFO DPL-0001] Placed 116069 filler instances.

The reroute's markers fell much as full-26's did, in four rounds fewer; one
antenna round took the 6 nets over the ratio to none, and every held
wire came back as it was. Five endpoints miss setup by the flow's own timing
on the extracted parasitics (tile 1's partial sums ``[97]``, ``[101]``,
``[40]`` and ``[7]``, tile 0's ``[14]``), against -0.564 ns at the same point
in full-22, whose reroute had moved the trunk. Read for opens from the ECO's
slow-corner extraction (``eco/slow.spef``, a union of each net's resistor
pieces): 56,743 nets, none open.

full-30's sign-off
------------------

``make signoff NUM_CORES=8`` in full-30's source copy (fill, GDS, views, the
signoff command and the own checks; 2,473 s to the last check, the DRC deck
the longest):

::

    PASS  routing      5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    OPEN  slack        35 of 36 items passed
            fail setup/func/ss_100C_1v60: -0.22184 ns (at least 0), u_tile_1/u_lane_0/g_direct.digits[19]$_SDFFE_PP0P_/Q
            to u_tile_1/chain_out[0][97]$_DFF_P_/D; 3 of 12224 endpoints miss, by 0.4511 ns in all
    OPEN  electrical   6 of 19 items passed
            fail slew/func/ss_100C_1v60: 1529 pins over; worst u_buffer_2/u_macro/din0[7] 4.698 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 43 pins over; worst u_seq/_1196_/Y 538.4 fF (at most 209.7)
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row diaspore_nlc:antenna: remove the row
    SIGNOFF FAIL diaspore_nlc (not signed off): 25 passed; failed: antenna; open: slack, electrical
    figures: ... power_mw=106.83 setup_slack_ns=-0.22184 hold_slack_ns=0.078934 ...

Every check that the open trunk nets failed in full-22 passes: the trunk is
whole after the ECO. No net is over the antenna ratio, and the open item for
antennas is removed, as the check asks. Setup is 0.283 ns better than
full-22's, since only the resized cells' nets were routed again. The clock
targets on its views (``scripts/clock_targets.tcl``): insertion 3.094 ns and
skew 0.405 ns at the slow corner (full-19: 3.092 and 0.423 ns); trunk layers
and starting utilization fail as before. The figures are in
``runs/signoff.csv``, which the run renewed.

The project's own checks in the same run: scan shift passes on all 8 chains
of the final netlist (838 flops on each ``clk`` chain, 90 on ``rclk``), the
four-state reset simulation passes 111 of 111 checks, and the clock-target
report fails on trunk layers (8 of 8 trunk nets with wire below met3: 69.5 um
away from the pins, 33.9 um of pin access) and starting utilization, as
before; ``make signoff`` therefore exits 2.

full-32: repeaters on the slowest wires of failing paths (stopped)
------------------------------------------------------------------

c744880's ECO with ``NLC_ECO_SETUP_REPEATERS`` = 1 and
``NLC_ECO_REPEATER_DISTANCE`` = 150 um on full-19's route, 8 router threads
beside the release run:

::

    [INFO RSZ-0051] Resized 393 instances: 393 up
    Repeaters: 119 endpoints under 0.3 ns of setup slack, 15 of whose worst wires take 0.2 ns or more
    Repeaters: 15 on 15 nets, 201 antenna diodes moved to the repeaters' nets
    markers after rounds 0 to 17: 10,518 5,692 4,596 2,870 2,065 1,194 942 782 660
        600 475 359 209 141 131 106 102 141

Its first round read about as many markers as full-30's (9,999), but the
later rounds fell more slowly. It was stopped in round 18, before the end of
the session, so that the release run's views and sign-off had the cores;
its timing after the reroute was not read.

The release run so far
----------------------

``make signoff NUM_CORES=8`` on a clean clone with an empty ``build/``
(linked to a folder of its own under ``/var/cache``), started at afc9eda
and brought forward (``git pull``) to each later commit as it ran; the flow
files it read at each stage are those of the commits named here.

* Synthesis to the clock tree (afc9eda): ``3_place.odb`` and ``4_cts.odb``
  byte-identical to full-15's (sha1 3a9873191a4b and a99d52f43701); the
  global route's log equal to full-15's but for the thread count.
* Detailed routing and its antenna rounds (afc9eda's flow up to the route,
  which later commits did not change): the same markers as full-15's, round
  by round, none after round 21; 2 nets over the antenna ratio after three
  rounds, as in full-15; 4 h 5 min beside the ECO trials.
* Timing ECO (c744880's ``flow/eco.tcl``, with every option off, the same
  procedure as full-30's a4f45cf): the same markers as full-30's, round by
  round, one antenna round from 6 nets to none, every held wire back
  unchanged, ``5_2_eco slow setup WNS -0.292 ns TNS -0.72 ns, fast hold WNS
  0.054 ns`` as in full-30; 1 h 56 min.
* Fill, final report, GDS merge and views, then the signoff command at
  e8d4817 (27 minutes, the DRC deck 1,639 s of it):

  ::

      PASS  routing, parasitics, lvs, drc, clocks, antenna, power, ir and 18 more
      fail setup/func/ss_100C_1v60: -0.22184 ns (at least 0), ... to u_tile_1/chain_out[0][97]$_DFF_P_/D;
          3 of 12224 endpoints miss, by 0.4511 ns in all
      SIGNOFF OPEN diaspore_nlc (not signed off): 26 passed; open: slack, electrical;
          not applicable: lock, frozen, rebuilt, levels, faults, record
      figures: ... power_mw=106.83 setup_slack_ns=-0.22184 hold_slack_ns=0.078934 ...

  The same figures as full-30's sign-off, with the antenna item gone. The
  project's own checks after it and ``signoff run --release`` were running at
  this commit; release 1.0 is not declared until they are recorded.
