place-3: placement of the committed RTL
=======================================

This run took the RTL of 6fffa67 from synthesis to detailed placement on 8
threads (50 minutes, 19 of them in global placement), with the flow scripts
as they stood before the macro alignment to the 6.9 um track pattern. Those
scripts were replaced by the aligned ones before 9d1d375 and were never
committed, so this run can't be repeated from the repository; run place-5 is
the reference now.

::

    Outline: macro rows need a core of 3222.4 x 1074.1 um (utilization 49.2%)
    Outline: 46% utilization needs a core of 3257.3 x 1085.8 um
    Outline: core 3255.88 x 1085.28 um, expected starting utilization 46.1%
    [INFO RSZ-0038] Inserted 481 buffers in 222 nets.
    placed slow setup WNS -0.129 ns TNS -0.16 ns, fast hold WNS 0.068 ns TNS 0.00 ns
    PASS utilization: starting 46.12% against 46% (49.35% once placed)
    42 checks, 0 failed

Two endpoints miss setup, both the sequencer's BUSY level. The path starts at
``in_valid`` with the correlator's 6.0 ns, runs through the input stage's
accept logic and the sequencer's profile counter, and ends 0.129 ns late::

    6.000 ^ in_valid (in)
    7.035 v u_input/_1658_/Y (sky130_fd_sc_hd__nand2_4)
    8.299 ^ u_input/_2742_/Y (sky130_fd_sc_hd__nor2_1)
   10.066 ^ u_seq/place11497/X (sky130_fd_sc_hd__buf_12)
   12.563 v u_seq/busy$_SDFF_PP0_/D (sky130_fd_sc_hd__sdfxtp_1)
  -0.129   slack (VIOLATED)

The cause is that BUSY counts a profile from the link handshake itself, so
the input port drives eleven levels of logic. The fix is to count from the
registered handshake one cycle later, which changes when BUSY rises by one
cycle. It is left for the next RTL change, because the figure lies within the
5% of the period that this stage allows (-0.67 ns).

Global placement ended with routability mode reverting to its lowest
congestion (GPL-0089) at a density overflow of 0.19. Global routing has not
been run on this database, so congestion is not known yet. ``signoff run
--early`` on the placed database passes lock, constrained, sdc, exceptions and
the tap rule (CI runs it on every landing).
