Diaspore-NLC design review
==========================

Before design work the plan was checked by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Every finding below came with a failing case, and the specification
was fixed as stated before the RTL was written. Findings R1 to R13 come from
the review of the first plan, and S1 to S5 from a second review of the fixed
plan. A later change of the architecture gets the same review.

Severity is serious where the block would give wrong output or lose data
without notice, and moderate where a limit or a budget would be missed.

The status of each row is that of run ``full-3`` (commit 3896a36, the last
complete ``make signoff``), unless another run is named. Its sign-off ran the
twelve bench runs on the RTL (bench, 12 of 12 pass) and again on the
synthesized and the final netlist (gatesim, 24 of 24 pass), timed both modes
at three corners on the routed database, and checked the layout, the grid and
the IR drop. A row is closed when the runs that cover it pass there, and open
otherwise, with the figure that keeps it open. Timing in full-3 rests on a
route that still has 39,758 router markers, and every figure of a path through
an SRAM rests on the typical-only SRAM view, so it is an estimate. Commit
977b0e3 changed the sequencer's BUSY count and the SRAM port-1 clock after
full-3, so the release run repeats every row.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 17 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A target at bin 101 gives the odd first offset 923, so the lane needs
       word 461 for bin 0 and again for bin 1,023, 513 reads in 512 slots.
       With both lanes of a tile like that, bin 0 or 1,023 comes out wrong,
       or a held step stretches every profile to 1,025 cycles and backs up
       the input.
     - serious
     - Every lane reads exactly 512 words, keeps its first word for bin
       1,023 at an odd first offset, reads one slot ahead, and reads the next
       profile's first words in the last slots from the shadow position
       (specification, "Lanes and template reads").
     - bench runs lanes and workload (``profile_cycles`` of 1,024)
     - closed: lanes and workload pass on the RTL and the final netlist, with
       ``profile_cycles`` 1,024 (full-3)
   * - R2
     - After a profile with 8 targets, lane 7 is clock-gated for a profile
       with 7, and its held product c7 x T(323) is subtracted from all 1,024
       bins. A disabled profile after a compensated one does the same.
     - serious
     - A lane's coefficient registers load zero with its active flag at the
       profile start when the lane is not active (until the compressor
       change, its Booth rows passed an AND with the flag), and a lane's gate
       closes only after that load and after the previous profile's last
       step has left (specification, "Lanes and template reads").
     - bench run lanes (8, 7, 6, 5 and 0 targets, then a disabled profile)
     - closed: lanes passes on the RTL and the final netlist (full-3), and
       on the RTL of the compressor change (bench 16 of 16)
   * - R3
     - A ``clk`` reset at bin 500 restarts the bin counter inside the
       profile, so the tail of one profile and the head of the next form one
       profile and every later profile stays shifted.
     - serious
     - ``in_last`` frames the profile. An early one drops it, a missing one
       closes it at bin 1,023 and discards input through the next
       ``in_last``, and both set a sticky bit (specification, "Framing").
     - bench runs framing and reset_clk
     - closed: framing and reset_clk pass on the RTL and the final netlist
       (full-3)
   * - R4
     - ``rst_n`` falling 1.5 ns before an edge clears the skid buffer while
       ``in_ready`` still reads 1 at the pin, so the correlator counts a bin
       that the block dropped, and SRAM inputs can change inside the macro's
       setup window and corrupt a template word.
     - serious
     - Each reset is asserted and released at edges of its own clock through
       its synchronizer (bypassed in test mode), and the handshake outputs
       are cleared one edge earlier (specification, "Resets").
     - bench runs reset_clk, reset_reg and reset_min, sign-off STA of the
       SRAM inputs
     - closed: the three runs pass on the RTL and the final netlist, and the
       SRAM inputs meet setup by 6.906 ns and hold by 0.082 ns, estimates
       (full-3)
   * - R5
     - At 6 lanes the 46% outline is narrower than the 3.22 mm north row.
       At 10 lanes the south row alone is 3.7 to 3.9 mm, and 38,000 cells fill
       about 23% of the core around it.
     - serious
     - The outline is the larger of the macro-row outline and the 46%
       outline, and ``LANES`` is 6 or 8 (specification, "Sizes" and
       "Floorplan").
     - the macros check and the own utilization check of ``make
       signoff``
     - closed at 8 lanes: the core of 3,252.66 x 1,093.44 um holds both rows
       and starts at 45.21% (full-3). 6 lanes was only synthesized (synth-
       lanes)
   * - R6
     - With ``mag[1023]`` = 4.0e8, ``mag[0]`` = 3.0e8 and their other
       neighbours at 2e6, a linear test finds two maxima, and one reflector takes two
       lanes and is subtracted twice.
     - moderate
     - The peak test is circular, and bins 0 and 1,023 are tested against
       each other after the last bin (specification, "Peaks").
     - bench run lanes (peaks across bins 1,023 and 0 and across 511 and
       512)
     - closed: lanes passes on the RTL and the final netlist (full-3)
   * - R7
     - A channel-0 profile at threshold 2^20 is followed by a channel-1
       profile at 2^28, and bin 1,022 of the first, a target at 2^24, is
       tested after the threshold has switched and is lost.
     - moderate
     - The threshold travels with the bins through the magnitude pipeline
       (specification, "Detector").
     - bench run framing (very different thresholds, targets in the last
       three bins)
     - closed: framing passes on the RTL and the final netlist (full-3)
   * - R8
     - With the output start following the CORDIC, a profile with two
       targets starts its output at about cycle 1,079 and the next, with
       eight, at 2,247, a spacing of 1,168 cycles against the limit of 1,024.
     - moderate
     - Each output profile starts a fixed ``START_DELAY`` after its last bin,
       as if every entry were full (specification, "Sequencer and output").
     - bench runs lanes (8, 2, 0 and 8 targets) and workload
     - closed: lanes and workload pass, with ``profile_cycles`` 1,024 and
       ``latency_cycles`` 1,331 (full-3)
   * - R9
     - A ``clk`` reset between the two synchronizer edges of a read's
       acknowledge clears the read-data hold register, and a read of a gain
       entry holding 0x5A3C returns 0 or a mix of bits.
     - moderate
     - The hold register and the ``clk``-side address and write data take no
       reset, and only the request and acknowledge levels do (specification,
       "Resets").
     - bench run reset_cross (a ``clk`` reset in each of 36 cycles of a read
       and of a write)
     - closed: reset_cross passes on the RTL and the final netlist (full-3)
   * - R10
     - Two chained CORDIC iterations take 10.7 to 14.5 ns against about
       10.3 ns, and the budget had counted 0.5 ns for clock-to-output and
       setup, half the Liberty figure.
     - moderate
     - One iteration per cycle, 36 cycles per target, 1,331 cycles of
       latency at 8 lanes, and 1.1 ns for clock-to-output and setup
       (specification, "Timing budget").
     - sign-off setup at the slow corner with every derate, bench run
       workload (``latency_cycles``)
     - open: the latency of 1,331 cycles passes, but setup misses by 1.291 ns
       on the unfinished route, and ``u_cordic/x[9]`` by 0.250 ns (full-3)
   * - R11
     - A 30 um gap less its halos leaves rows under 14 um that get no tap,
       so the port-1 tie cells can't be placed, and the gap must also carry
       ten port-0 pins and six port-1 pins.
     - moderate
     - 60 um gaps under a soft blockage that admits only the tie cells
       (specification, "Floorplan").
     - global route (no overflow in the gaps), tap check of the placed
       design, LVS
     - taps closed: every cell within 13.8 um of a tap (full-3). Open: no run
       reports overflow by gap, and LVS found 60 faults at the west edge of
       ``u_tile_1``'s macro beside a 60 um gap (full-3)
   * - R12
     - The output gap, about 170 by 417 um, would hold the output FIFO and
       the final sum at 62 to 72% at the start and about 80% after the clock
       tree and repair.
     - moderate
     - The FIFO sits in the channel at the gap's mouth, and only the final
       compressor, adder, saturation and output registers sit in the gap
       (specification, "Floorplan").
     - global route (congestion map of the output gap), cell density of
       the output gap
     - density closed: the output gap holds 4,910 um2 of logic, 6.8% of its
       rows, counted in the final database of full-3. No run reports its
       routing congestion
   * - R13
     - About 306 rows of the west band above and below the channel run from
       the west edge to the halo of B0 and meet no met4 stripe, so their
       rails never reach met5.
     - moderate
     - Every row reaches a met4 stripe of each net (specification, "Power
       grid"). Up to full-3 the stripes ran wherever there were rows. From
       commit 977b0e3 the channel has none, and its rails run to the
       columns of the west band, the gaps and the east end.
     - check_power_grid on both nets in CI, sign-off grid and IR-drop
       checks
     - closed for the grid of full-3: grid check passes on both nets, IR drop
       0.48%, an estimate. The later grid has not been through sign-off
   * - S1
     - With bin 1,023 of P0 unread, P1 complete and P2 written up to bin
       1,022, the block takes one more bin and the output stalls for 400
       cycles. P2's target list then overwrites P1's, which is still waiting
       for the lanes.
     - serious
     - The snapshot copy waits until the lanes have taken the previous
       shadow set, and the detector holds its list and takes no bins
       meanwhile (specification, "Detector").
     - bench run stall
     - closed: stall passes on the RTL and the final netlist (full-3)
   * - S2
     - An asserted reset reaches template macro inputs through clear-to-Q
       paths that static timing does not check, and can change a word that
       no write addresses.
     - serious
     - Every reset is synchronous through the D inputs, and clock gates are
       open during reset (specification, "Resets").
     - bench run reset_clk (templates unchanged after resets in
       compensated traffic), sign-off STA of the reset paths
     - open: reset_clk passes, but setup misses by up to 0.299 ns on 4
       endpoints whose worst path starts at ``u_reset_clk/rst_delayed``
       (full-3, slow corner). Hold passes
   * - S3
     - After a ``clk`` reset in mid-output the cut profile has no
       ``out_last``, and the receiver joins it to the next profile.
     - serious
     - ``out_first`` marks bin 0, and a receiver discards an unfinished
       profile when ``out_first`` arrives (specification, "Framing").
     - bench run reset_clk
     - closed: reset_clk passes on the RTL and the final netlist (full-3)
   * - S4
     - The peak rule said nothing of equal neighbours, so a flat top (I =
       100, 5000, 5000, 100) gave two targets or none.
     - moderate
     - mag[k] > mag[k-1] and mag[k] >= mag[k+1], taken circularly, with
       equal magnitudes ordered by position (specification, "Peaks" and
       "Target list").
     - bench run lanes
     - closed: lanes passes on the RTL and the final netlist (full-3)
   * - S5
     - After an input gap of about 300 cycles, the output stalls for 400
       cycles before P0's last step. A lane then starts P1 with a first
       template word read from the old position.
     - serious
     - A first word read before the snapshot that loaded the shadow
       position is read again before the profile starts (specification,
       "Lanes and template reads").
     - bench run stall
     - closed: stall passes on the RTL and the final netlist (full-3)

Register port and a minimum-length ``clk`` reset
-------------------------------------------------

Working the register port through a ``clk`` reset of the minimum length of
four cycles showed one more case. If the reset takes effect just after the
``clk`` side has raised the acknowledge of a read, the access could be carried
out again while the ``rclk`` side is still capturing the hold register, and the
read could return a mix of bits. The ``clk`` side now keeps a flag without
reset that marks the current request as carried out, and clears it only when
the synchronized request falls. After the reset the acknowledge is raised
again without a second access, so the hold register stays still. The ``rclk``
side also waits four edges after each access before it takes a new request,
so an acknowledge that the reset dropped and raised again is never taken for
the next request. Bench run reset_cross puts a ``clk`` reset of the minimum
length in each cycle of a read and of a write. It passed on the RTL and on the
final netlist in run full-3.
