Diaspore-NLC specification
==========================

Diaspore-NLC is the range-profile nonlinearity compensator of the PMCW radar
SoC. Two-bit sampling in the receiver leaves a deterministic third-order ghost
of every strong reflector in the correlation output. The block finds the
strongest reflectors of each 1,024-bin profile, predicts their ghosts from a
stored template and subtracts them before the profile goes on to the Doppler
processor. The chip has one instance.

The block is one flat level, ``diaspore_nlc``, in sky130hd. It is signed off
at 75 MHz (13.333 ns) at the slow corner ss_100C_1v60 with the Grade 1 aging
derates, and for hold also at ff_n40C_1v95. It has about 54,000 cells
(planned at 38,000, see Sizes) and
eight 512x32 SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``).

The RTL was frozen at the state of commit 6fffa67 (``rtl/``, 14 files), and an
RTL change needs a reason from a report, a review or a failing test, and the
run record that gives it. Nine changes have been made since. In 977b0e3 the
sequencer registers the link events before it counts BUSY, since a placement
missed setup by 0.60 ns from ``in_valid`` into ``u_seq/busy`` (run
``grid-1b``), and each SRAM's unused port-1 clock is held low instead of
taking ``clk``, so that it is no sink of the clock tree. In acd5eaf the skid
buffer's entries load whenever ``in_ready`` is high, since global routing
missed setup by 1.224 ns from ``in_valid`` through their 70 enables (run
``full-4``). In 836ea33 the input stage drives one write-data bus to
all four buffer macros instead of one for each ping-pong half: a cycle accepts
at most one bin and only the macro with its write strobe set takes the data,
while both buses crossed the busiest stretch of the channel (run ``place-8``).
In 2e5ffd6 coefficients and template writes share one bus from the west band
to the tiles (see CORDIC), since the two buses took 78 wires across every cut
of the channel and the shared one takes 43 (runs ``place-8`` and ``full-7``).
In the compressor change the tiles' carry-save stages are built from the
kit's full- and half-adder cells (``nlc_csa``, see Product-sum), since the
flow's delay-oriented mapping had turned each full adder into about ten small
gates: a tile's stage took 10,000 cells and about 50,000 um2, and the nets
between those gates were the largest share of the channel's east-west demand
(run ``full-9``). The same change loads a lane's coefficient registers with
zero when the lane is not active, in place of the AND of the active flag in
every Booth row, and takes the reset off the partial-sum registers, which are
data under the steps' valid flags: both lay on the stage's critical path
(run ``fa-1``). Then the input stage's profile threshold follows the
sampled threshold while the bin count stands at zero, instead of loading
when bin 0 is accepted: it is read only after bin 0, and the accept
condition reached its 32 registers beside the register file 0.98 ns late
(run ``full-10``). In 8cb4916 a template write that the register file has
carried out goes on to the macros through a ``clk`` reset, since a reset in
the few cycles before the macro's write edge dropped a write whose
acknowledge still rose (bench run ``reset_template``).

Operation
---------

A profile is 1,024 complex bins of 16-bit I and Q in two's complement. It
arrives on the correlator link, one bin per cycle at most, and is written into
one half of a ping-pong buffer. While it is written, the detector computes the
squared magnitude of each bin, finds the local maxima above the channel's
threshold and keeps the ``LANES`` strongest of them in a sorted list.

When the last bin has entered, the list is copied to a snapshot. The CORDIC
takes the snapshot's entries one after the other and turns each target bin
into a complex ghost coefficient. The profile is then read back from the
buffer one bin per cycle. Each ghost lane reads the ghost template at the
distance between the output bin and its target, multiplies it by its
coefficient, and the product-sum subtracts all lane products from the
buffered bin. The result leaves on the Doppler link.

The next profile is written into the other half while this one is worked on,
so the block sustains one bin per cycle with back-to-back profiles. The radar
runs four virtual channels, each delivering a profile every 64 us (4,800
cycles). That is 4,096 bins in 4,800 cycles, or 64 of the 75 M bins/s.

Sizes
-----

======================== ============================= =========================================
Parameter                Value                         Note
======================== ============================= =========================================
``LANES``                8 (6 allowed)                 one lane per listed target, even
Bins per profile         1,024                         16-bit I in [31:16], Q in [15:0]
Template                 1,024 offsets, 8-bit I and Q  two offsets per 32-bit word, 512 words
Buffer macros            4                             two per ping-pong half
Template macros          ``LANES``/2                   one template copy serves two lanes
Gain table               32 x 16 bits                  flip-flops in the register file
Channel thresholds       4 x 32 bits                   one per virtual channel
======================== ============================= =========================================

``LANES`` sets the area. The first cell count is taken from the synthesized
netlist with scan and clock gates. Odd counts are not used, because one
template macro serves a pair of lanes. Ten lanes are not used either, since
five template macros make the south row 3.7 to 3.9 mm long, and the 3:1 core
around it (about 5 mm2) would leave the logic at about 23% utilization.

``LANES`` is 8. The plan's estimate of 38,000 cells assumed cells of about
13 um2 on average. The first synthesis with the flow's delay-oriented mapping
(run ``synth-lanes`` in runs/) gave the same logic area as the plan, but in
smaller cells:

=========== ============ ================= ====================================
``LANES``   Cells        Logic area        Starting utilization of the strip
=========== ============ ================= ====================================
8           83,880       0.48 mm2          46% (the two outlines agree)
6           67,820       0.39 mm2          about 30% (north row sets the width)
=========== ============ ================= ====================================

Neither count lies near 38,000. Six lanes would cut the compensation to six
targets and leave the strip at about 30% utilization against the 46% target,
so 8 lanes are kept and the planned size is corrected to 84,000 cells. No logic was
added or removed to move the count.

With the tiles' compressors in the kit's full-adder cells (the compressor
change, run ``full-9``) the netlist at 8 lanes has 54,112 cells and 0.39 mm2
of logic before scan replacement (0.43 mm2 with scan flops), against 84,416
cells and 0.50 mm2 before it (run ``full-8``). That count still lies far from
38,000, and the planned size is corrected to 54,000 cells. The locked limits
plan 38,000, and signoff's size check accepts at most 1.5 times that, 57,000
cells without buffers and ties.

The budget below is by unit at 8 lanes, from the first synthesis (the tiles
also from the compressor change).

========================================== ============ =============
Unit                                       Cells area   Note
========================================== ============ =============
Input stage                                12,400 um2
Detector                                   70,500 um2   list and snapshot
CORDIC                                     14,500 um2
Sequencer                                  9,200 um2
Four tiles (two lanes, one stage each)     305,000 um2  macros excluded; 210,000 um2
                                                        with the full-adder cells
Product-sum centre                         11,900 um2
Output FIFO                                18,300 um2
Register port, register file, gain table   39,500 um2
========================================== ============ =============

Clocks and modes
----------------

======= =========== =========== ==================================== =====================
Mode    ``clk``     ``rclk``    Case analysis                        Use
======= =========== =========== ==================================== =====================
func    13.333 ns   40 ns       ``test_mode`` = 0, ``scan_en`` = 0   normal operation
shift   50 ns       50 ns       ``test_mode`` = 1, ``scan_en`` = 1   scan shift at 20 MHz
======= =========== =========== ==================================== =====================

``rclk`` is asynchronous to ``clk``. Every clock has a setup uncertainty of
0.4 ns and a hold uncertainty of 50 ps in both modes. Setup is met at
ss_100C_1v60 and hold at both ss_100C_1v60 and ff_n40C_1v95.

Signals cross between ``clk`` and ``rclk`` only as levels through ``nlc_sync``
or as held buses qualified by such a level. These paths and the paths from the
asynchronous reset inputs are bounded by ``set_max_delay -ignore_clock_latency``
of one ``clk`` period (13.333 ns), with their hold checks removed. No other
timing exception is planned, and any that is added carries its reason next to
it in the constraints.

Port timing
~~~~~~~~~~~

Port delays count from the mean arrival of the port's clock at the block's
registers, so the clock insertion delay is not charged to the ports. Every
output leaves from a register. ``in_valid``, ``in_last`` and ``in_chan``
pass through the input stage's accept and framing logic, ``out_ready``
through the output FIFO's take logic and ``reg_req`` through the register
port's request logic before their registers, within the inside budget below.
``in_data``, ``reg_we``, ``reg_addr``, ``reg_wdata`` and ``scan_in`` go
straight to registers, and ``test_mode`` and ``scan_en`` are constant in each
mode.

================ ============== =========== =========== =====================
Interface        Ports          Period      Outside     Inside, less 0.4 ns
================ ============== =========== =========== =====================
Correlator link  ``in_*``       13.333 ns   6.0 ns      6.93 ns
Doppler link     ``out_*``      13.333 ns   5.3 ns      7.63 ns
Register port    ``reg_*``      40 ns       22 ns       17.6 ns
Scan             ``scan_*``     50 ns       25 ns       24.6 ns
================ ============== =========== =========== =====================

The outside figure applies in both directions. An input may therefore arrive
6.0 ns after the ``clk`` edge, and ``in_ready`` must reach its pin within
6.93 ns of the edge. With the 1.134 derate the 6.93 ns are worth about 6.1 ns
of underated delay, enough for a register's clock-to-output and a buffered
wire from the north gap to the edge. Inputs are driven by
``sky130_fd_sc_hd__buf_2`` (the clock inputs by ``clkbuf_8``) and outputs see
20 fF.

The pins fit their edges with room to spare:

========= ====== ===================== ===================================
Edge      Pins   Length available      Groups
========= ====== ===================== ===================================
North     37     170 um (input gap)    ``in_*``
South     38     170 um (output gap)   ``out_*``
West      105    1,074 um              clocks, resets, ``reg_*``, test
========= ====== ===================== ===================================

That is one pin every 4.6 um in the gaps, against a met3 pitch of 0.68 um.

Arithmetic
----------

This section is exact. The reference model in ``model/`` follows it step by
step, and the testbench compares every output bin with the model.

Squared magnitude
~~~~~~~~~~~~~~~~~

For a bin ``X = (I, Q)``, ``mag = I*I + Q*Q`` as an unsigned 32-bit number.
The largest value is ``2 * 32768^2 = 2^31``, so it never wraps.

Peaks
~~~~~

The profile is circular. Bin ``k`` is a candidate when all three hold, with
indices taken modulo 1,024:

* ``mag[k] > threshold`` (the profile's own threshold, see below)
* ``mag[k] > mag[k-1]``
* ``mag[k] >= mag[k+1]``

The asymmetric rule gives exactly one candidate on a flat top of any width
(its first bin) and none on a constant profile. Bin 0 is tested against bin
1,023, and bin 1,023 against bin 0, once the last bin has arrived.

Target list
~~~~~~~~~~~

Each candidate has the key ``{mag, 1023 - k}`` (42 bits). The list holds the
``LANES`` candidates with the largest keys, sorted by decreasing key, so that
entry 0 is the strongest. Equal magnitudes are ordered by position, the lower
bin first. Because keys are unique, the list does not depend on the order in
which candidates are inserted. A profile with fewer candidates leaves the
last entries empty. An entry stores the position ``k`` and the bin's I and Q.

CORDIC
~~~~~~

The CORDIC has 16 iterations in each pass. The angle table ``A[i]`` is
``round(atan(2^-i) / 2pi * 65536)``:

===== ===== ===== ===== ===== === === === === === === === === === === ===
0     1     2     3     4     5   6   7   8   9   10  11  12  13  14  15
===== ===== ===== ===== ===== === === === === === === === === === === ===
8192  4836  2555  1297  651   326 163 81  41  20  10  5   3   1   1   0
===== ===== ===== ===== ===== === === === === === === === === === === ===

Angles are 16-bit binary angles (65,536 is a full turn) and wrap modulo
2^16. ``>>`` is an arithmetic shift right (floor). ``x`` and ``y`` are
19-bit signed in both passes, which no input can overflow.

Vectoring pass, on the target bin ``(I, Q)``::

    if I < 0:  x = -I; y = -Q; z = 0x8000
    else:      x =  I; y =  Q; z = 0
    for i in 0..15:
        if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
        else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]
    m   = x                      # magnitude times the CORDIC gain, 0 .. 76,317
    phi = z mod 65536            # phase

Phase tripling and gain index::

    theta = (3 * phi) mod 65536
    if m < 2:  idx = 0
    else:      p = floor(log2(m)); idx = min(31, 2*p + bit(m, p-1) - 2)
    g = GAIN[idx]                # signed 16-bit

The index steps twice per octave of the target magnitude. Since ``m`` never
exceeds 76,317, the index never exceeds 30, and GAIN31 is a plain register
that the CORDIC never selects. Note that the CORDIC gain
of 1.6468 in ``m`` and in the rotation below is not removed, and the gain
table is written with it taken into account.

Rotation pass::

    if 0x4000 <= theta <= 0xBFFF:  x = -g; z = theta - 0x8000
    else:                          x =  g; z = theta
    y = 0
    for i in 0..15:
        if z >= 0 (as signed 16-bit):  x, y, z = x - (y >> i), y + (x >> i), z - A[i]
        else:                          x, y, z = x + (y >> i), y - (x >> i), z + A[i]
    cr = sat16(x);  ci = sat16(y)

``sat16`` clips to [-32768, 32767]. The coefficient of the target is
``c = (cr, ci)``.

Ghost products
~~~~~~~~~~~~~~

Template word ``w`` (0 to 511) holds offsets ``2w`` and ``2w+1``:

========= ============ ============ ============ ============
Bits      31:24        23:16        15:8         7:0
========= ============ ============ ============ ============
Content   I(2w+1)      Q(2w+1)      I(2w)        Q(2w)
========= ============ ============ ============ ============

Each value is signed 8-bit, read as Q0.7. For output bin ``k``, a lane with
target position ``p`` and coefficient ``(cr, ci)`` uses the template value
``(tI, tQ)`` at offset ``o = (k - p) mod 1024`` and forms::

    PI = cr*tI - ci*tQ
    PQ = cr*tQ + ci*tI

Each product is at most 2^23 in magnitude.

Product-sum and output
~~~~~~~~~~~~~~~~~~~~~~

With ``SI`` and ``SQ`` the sums of ``PI`` and ``PQ`` over the active lanes
(zero when no lane is active)::

    accI = I*128 - SI
    outI = sat16((accI + 64) >> 7)

and the same for Q. A profile without active lanes passes through unchanged.
The sums are exact, since every width is chosen to hold ``LANES`` products.

A lane is active for a profile when its list entry is not empty and the
profile was taken with compensation enabled. Lane ``j`` serves list entry
``j``.

Framing
-------

A profile is framed by ``in_last`` and by the bin counter together.

* Normal: ``in_last`` with bin 1,023. The profile is complete.
* Early: ``in_last`` before bin 1,023. The profile is dropped with its
  detector list, and nothing of it reaches the output. STATUS.EARLY_LAST is
  set.
* Missing: bin 1,023 without ``in_last``. The profile is closed there as
  usual and is complete. The input after it is accepted and discarded up to
  and including the next bin with ``in_last``. STATUS.MISSING_LAST is set.

``in_chan``, the channel's threshold and CTRL.ENABLE are sampled with bin 0
and travel with the profile. A later change of any of them takes effect with
the next profile, so a change never splits a profile.

Output profiles leave in the order in which their inputs completed, with
``out_first`` on bin 0, ``out_last`` on bin 1,023 and ``out_chan`` equal to
the profile's channel on every bin.

A ``clk`` reset can cut an output profile short, so that its ``out_last``
never comes. The receiver therefore discards a profile that it has not seen
finish when ``out_first`` arrives. Without ``out_first`` it would join the
cut profile to the next one.

Units
-----

=================== ============================================================
Unit                Function
=================== ============================================================
``nlc_input``       skid buffer, bin counter, framing, buffer writes, write wait
``nlc_detect``      squared magnitude, circular peak test, sorted list, snapshot
``nlc_cordic``      vectoring and rotation passes, one iteration per cycle
``nlc_seq``         output start, read steps, buffer reads, lane control
``nlc_tile``        one template macro, two lanes, one product-sum stage
``nlc_lane``        target registers, template word buffer, complex product
``nlc_sum``         final compressor, carry-propagate adder, rounding, saturation
``nlc_output``      output FIFO and the Doppler link registers
``nlc_regs``        register port on ``rclk``, crossing, register file
``nlc_sram``        wrapper of the SRAM macro, port 1 tied off
``nlc_clock_gate``  wrapper of ``sky130_fd_sc_hd__sdlclkp``
``nlc_sync``        two-stage synchronizer
``nlc_reset_sync``  reset synchronizer built on ``nlc_sync``
=================== ============================================================

Every unit in the ``clk`` domain takes ``rst``, an active-high reset that is
synchronous to ``clk``. ``in_ready`` and ``out_valid`` take ``rst_port``,
which is the same reset one ``clk`` edge earlier.

Input stage
~~~~~~~~~~~

A two-entry skid buffer makes ``in_ready`` a register. While ``in_ready`` is
high the entry at the write pointer is free, so it takes the link's data in
every such cycle, and only ``in_valid`` decides whether the entry counts.
Bins leave the skid
buffer in order, at most one per cycle, when the buffer write is allowed and
the detector is ready. ``in_chan``, CTRL.ENABLE and the channel's threshold
are sampled when bin 0 is accepted on the link (``in_valid`` and ``in_ready``
high), so a register write that lands while bin 0 waits in the skid buffer
does not reach that profile. A framing counter on the link side follows the
same handshake. The sequencer registers the begin, drop and finish events
at the edge of the transfer and counts them at the next, so that the late
arrival of the link inputs stays off the count. BUSY therefore changes one
edge after the transfer that causes it. No GAIN or TEMPLATE write can fall
between a bin 0 and the rise of BUSY, since it would have to follow the CTRL
write that clears ENABLE by one cycle, and the register port's handshake puts
accesses many cycles apart.

Each profile that completes moves the write pointer to the other half. A
dropped profile leaves it on the same half, which is written again.

Detector
~~~~~~~~

The magnitude takes two pipeline stages. The profile's threshold travels
with its bins through this pipeline, so the tail of a profile is never
tested against the next profile's threshold. A candidate enters the list in
exactly one cycle: every entry compares its key with the candidate's in
parallel, the comparisons form a thermometer code, and each entry keeps its
value, takes the candidate or takes the entry above it.

After the last bin of a profile, bins 1,023 and 0 are tested and inserted,
and the list is copied into the snapshot and cleared. The copy waits until
the lanes have taken the previous profile's shadow set into their active
registers. While it waits, the detector takes no new bin, which holds back
the input stage. The list is final at most 8 cycles after the last bin
enters when nothing waits.

CORDIC
~~~~~~

The CORDIC works through the snapshot entries in order, one iteration per
cycle, 16 vectoring and 16 rotation iterations for each entry, and delivers
each coefficient at most 36 cycles after it started the entry. An empty
entry takes the same time and delivers an inactive lane. The gain table is
read once for each entry, between the passes.

Coefficients and template writes reach the tiles on one bus from the west
band, driven from the CORDIC's and the register file's own registers. Each
goes out in the cycle its source issues it. When both come in the same cycle,
the coefficient goes first and the template write follows one cycle later,
with the same address and data. A
template write is taken only while ENABLE and BUSY are clear, but the CORDIC
also works on the snapshot of a disabled profile, so a template write during
a disabled profile can meet a coefficient. No write may be lost or changed
then. Once the register file has carried a template write out, it goes on to
the macros through a ``clk`` reset, since the port acknowledges it and
software does not write the templates again after a reset.

Lanes and template reads
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has shadow registers (position, coefficient, active flag) and
active registers. Positions and flags enter the shadow registers with the
snapshot, and coefficients as the CORDIC delivers them. All lanes copy the
shadow set to their active registers when the next output profile starts.

For output bin ``k`` a lane needs template offset ``(k - p) mod 1024``. A
word holds two neighbouring offsets, so a lane needs a new word every second
bin, and the two lanes of a tile share port 0 of their macro on alternate
cycles. Every lane reads exactly 512 words per profile:

* With an even first offset ``o0 = (-p) mod 1024``, word ``o0/2 + n`` (modulo
  512) serves bins ``2n`` and ``2n+1``.
* With an odd first offset, the first word serves bin 0 and is kept for bin
  1,023 as well, and word ``(o0+1)/2 + n`` serves bins ``2n+1`` and ``2n+2``.

For example, a target at bin 101 has the odd first offset 923. Word 461
serves bins 0 and 1,023, word 462 serves bins 1 and 2, and word 460 serves
bins 1,021 and 1,022.

A lane reads one slot ahead of use into a small word buffer. The first words
of the next profile are read in the last slots of the current profile from
the shadow position. A first word read before the snapshot that loaded the
shadow position is read again before that profile starts, so a lane never
uses a word from an old position. Port 0 of a template macro is busy on every
cycle of a compensated profile.

A lane that is not active adds nothing: its coefficient registers load zero
together with the active flag at the profile start, so all its multiples are
zero and its rows carry only the constant of the sign extension, which the
final compressor completes. A lane's clock is gated only after the flag has been
loaded and the last step of the previous profile has left the lane.

Product-sum
~~~~~~~~~~~

The product-sum is a chain of carry-save stages, one in each tile, running
from both ends of the strip toward the centre, with one register between
tiles. The two partial sums meet the buffered bin at the centre in a final
compressor, a carry-propagate adder, rounding and saturation. Each stage has
at most six full-adder levels.

A tile's stage takes sixteen Booth rows and the incoming sum and carry, 18
rows of 28 bits for each component, and reduces them to two in six levels of
the kit's full-adder cells (18, 12, 8, 6, 4, 3, 2 rows), taking the rows in
threes. ``nlc_csa`` builds one such row of cells from masks of the bits that
can be non-zero: a Booth row of digit d covers bits 2d to 2d + 17, and the
outer tiles have no incoming sum. A bit with three live inputs takes a full
adder (``sky130_fd_sc_hd__fa_1``), one with two a half adder
(``sky130_fd_sc_hd__ha_1``), one with fewer a wire, and the top bit, whose
carry is dropped, is left to synthesis, so no cell has a constant input. A
stage is 1,500 to 1,800 cells where the small-gate mapping took 10,000. The
partial-sum registers take no reset.

Sequencer and output
~~~~~~~~~~~~~~~~~~~~

The sequencer starts each output profile ``START_DELAY`` cycles after the
profile's last bin has entered, whatever its number of targets, and never
before the previous output profile has issued its last step, the CORDIC has
delivered all coefficients, and every lane holds first words from its new
position. ``START_DELAY`` covers the detector tail, 36 cycles for each of
``LANES`` entries and the first reads. It then issues one read step per
cycle, only while the output FIFO has room for every step in flight, so no
stall signal reaches the pipeline. The FIFO is one entry deeper than the
pipeline from read issue to FIFO write.

Memories and the ping-pong buffer
---------------------------------

Each buffer half has two macros, one for bins 0 to 511 and one for bins 512
to 1,023. Only port 0 is used, so a buffer macro is read or written in a
cycle, never both. Port 1 of every macro is unused, with ``csb1`` tied high
and its other inputs tied low. Its clock is held low too, so that it is no sink
of the clock tree.

A write of bin ``w`` into a half waits (``in_ready`` falls when the skid
buffer fills) while that half holds a profile whose bin ``w`` has not been
read, and in any cycle in which its macro is read. With bins every cycle and
no output stall this never happens, because the output of a profile starts
less than 512 cycles after its last bin. ``in_ready`` therefore falls only
after the output link has stalled.

To see the margin, take a profile whose last bin enters at cycle ``t``. Its
bin ``j`` is read at ``t + START_DELAY + j``, and bin ``w`` of the profile
two later, which goes into the same half, is written no earlier than
``t + 1,025 + w``. The reader therefore leads the writer by at least
``1,025 - START_DELAY`` bins, which is 727 at 8 lanes. Since that is more than
the 512 bins of one macro, the reader and the writer never meet on a macro.

The SRAMs give read data after the falling edge of their clock, so each read
has half a period to its capture register, which sits next to the ``dout0``
pins.

Latency
-------

================================= ===============================================
Step                              Cycles after the first bin enters
================================= ===============================================
Last bin enters                   1,023
Detector tail                     8 more
CORDIC, 36 per entry              288 at 8 lanes, 216 at 6
First template reads              2 more
First read step to first bin out  10 more
Total (limit 1,400)               1,331 at 8 lanes, 1,259 at 6
================================= ===============================================

The latency is the same for every profile, since the output start does not
follow the CORDIC's finish.

The detector tail covers the two magnitude stages, the test of the last bin,
the test of bins 1,023 and 0 against each other, their insertion and the
snapshot copy. Each CORDIC entry takes 16 vectoring and 16 rotation
iterations, and up to 4 more cycles load the entry, read the gain table and
deliver the coefficient. The first template reads take one slot for each
lane of a tile. ``START_DELAY`` is the sum of these three, 298 cycles at 8
lanes and 226 at 6. With ``out_ready`` high the first bin leaves 308 and 236
cycles after the last bin entered, 1,331 and 1,259 after the first. The 10
cycles from the first read step to the first bin leaving hold the address
register, the macro read and its capture, the complex product, the tile
stages, the final compressor, the adder, the saturation, the FIFO and the
output register. That leaves 69 cycles of margin to the limit at 8 lanes and
141 at 6.

Back-to-back profiles leave 1,024 cycles apart, because the detector, the
CORDIC and the lanes each hold one profile while the next one is worked on,
and the CORDIC's 288 cycles fit well inside the 1,024 cycles of a profile.

Resets
------

Each reset input is synchronized to its own clock by a two-stage
synchronizer followed by one more register, so that it is asserted and
released at clock edges. ``test_mode`` bypasses the synchronizer. All logic
takes its reset through its D inputs (synchronous reset), so static timing
covers every reset path, and no output or SRAM input changes between clock
edges. Clock gates are held open during reset.

``rst_n`` alone returns every ``clk``-domain control register to its reset
value. Data registers whose contents are used only under a valid flag (the
detector's pipeline, window, list and snapshot data, the CORDIC's iteration
registers) keep their values, because the flags are reset. The register
file's copies of the register-port address and data and its read-data hold
register take no reset either. Profiles in flight are dropped, and an output
profile that has started is cut short without ``out_last``. The SRAM contents
are kept. ``in_ready`` and ``out_valid`` fall one edge before the rest of the
domain and stay low until the synchronized reset has ended. The register
file (control, thresholds and gain table) returns to its reset values. A
register access that reaches the ``clk`` domain during its reset waits and
completes after it, with ``reg_ack`` as the Diaspore-NLC interface gives in
section Register port.

``rrst_n`` alone returns the register port to idle with ``reg_ack`` low and
leaves the ``clk``-domain registers as they are. The port takes no new
request until the handshake from before the reset has returned to idle and
four more ``rclk`` edges have passed. The wait covers an acknowledge that a
``clk`` reset drops and raises again for a request that the ``rclk`` side has
already finished, and it assumes that ``clk`` runs at least twice as fast as
``rclk``.

At power-up both resets are asserted, and ``rst_n`` is released no earlier
than 4 ``rclk`` cycles after ``rrst_n`` was asserted. Otherwise the ``clk``
side may carry out the access that the random start state of the register
port describes.

======== ========================= ===============================================
Reset    Minimum length            Reason
======== ========================= ===============================================
rst_n    4 ``clk`` cycles          three synchronizer registers and one margin
rrst_n   4 ``rclk`` cycles         three synchronizer registers and one margin
======== ========================= ===============================================

What each port shows during and after each reset is given in the Diaspore-NLC
interface, section Resets.

Qualification
-------------

The product is qualified for Grade 1 with a ten-year mission profile. We do
not type the aging margins into the constraints. A qualification script reads
the installed kit at build time (the sky130hd Liberty files and the
technology LEF) and writes a Tcl file under ``build/`` that the constraints of
both modes and the clock-tree step source. It stops with an error when
anything it reads is missing.

========================================== ========================== ===========================
Figure                                     Value                      Read by
========================================== ========================== ===========================
Late derate on cell delays, ss_100C_1v60   1.05 x 1.08 = 1.134        constraints, sign-off STA
Early derate on cell delays                0.95                       constraints, sign-off STA
Extra spread on clock cells, ff_n40C_1v95  4%                         constraints (hold)
Maximum transition, data nets              1.0 ns                     constraints, repair
Maximum transition, clock nets             0.5 ns                     clock-tree step, repair
Trunk rule on met3 and met4                2 x minimum width, spacing clock-tree step, layer report
SRAM instances, typical view only          10% derate                 constraints, sign-off STA
========================================== ========================== ===========================

The 1.05 is the 5% OCV that sign-off applies anyway and the 1.08 is aging on
top of it. With the kit's minimum width and spacing of 0.3 um on met3 and
met4, the trunk rule gives wires 0.6 um wide at 0.6 um spacing. Sign-off reads
the same constraints, so every derate above also holds at sign-off.

Timing budget
-------------

At the slow corner a register-to-register stage has 13.333 ns less 0.4 ns of
uncertainty, which is 12.93 ns. Cell delays are derated by 1.134, so the stage
is worth 11.40 ns of underated delay. About 1.1 ns of that goes to
clock-to-output (0.76 to 0.97 ns for ``dfxtp_1``) and setup, which leaves
about 10.3 ns for logic and wire. Where the clock paths of the launching and
capturing registers part near the trunk, about 0.5 ns less is left. A full
adder or a mux4 takes about 1.2 ns at this corner, so a stage holds about
eight such levels.

================================ ================================= ==================
Stage                            Logic                             Estimate
================================ ================================= ==================
CORDIC iteration                 variable shift, 22-bit add        5.3 to 7.2 ns
Product-sum stage                six full-adder levels             7.2 ns and wire; 7.9 to
                                                                   8.2 ns placed (fa_1
                                                                   cells, runs fa-1 and
                                                                   full-9)
Detector insertion               42-bit compare, 3:1 select        one cycle, fixed
SRAM read                        ``dout0`` to capture register     half a period
================================ ================================= ==================

Two chained CORDIC iterations would take 10.7 to 14.5 ns, which is why the
CORDIC does one per cycle. A product-sum stage leaves about 3 ns for the wire
to the next tile. The detector's insertion can't be split, because any bin
may displace any entry, so it has to close in one cycle under the aging
derate. We keep the candidate's fan-out to the entries in mind for that path.

The SRAMs give read data after the falling edge, so a read has half a
period, 6.67 ns, less uncertainty and wire, about 6 ns, to reach its capture
register. The capture registers are placed within 100 um of the ``dout0``
pins, and the half-cycle path keeps at least 2 ns of slack at the slow
corner. The macros have only a typical timing view. Sign-off derates them by
10%, but every SRAM timing figure stays an estimate, and the 2 ns are kept for
that reason.

Placed timing must come within 5% of the period (worst slack of -0.67 ns or
better) at the slow corner with every derate, before the first full pass
through clock tree and routing.

Floorplan
---------

The block is a 3:1 strip between the correlator on the north edge and the
Doppler processor on the south edge. The buffer macros form the north row,
the template macros the south row, and the logic lives in the channel
between them, in the two pin gaps and in a band at the west end.

================ ===========================================================================
Region           Contents
================ ===========================================================================
North row        buffer macros B0, B1, the input gap, B2, B3, orientation R0 (port 0 south)
Input gap        input pins on the north edge, the input stage
South row        template macros T0, T1, the output gap, T2, T3, orientation MX (port 0 north)
Output gap       output pins on the south edge, final compressor, adder, saturation, output
                 registers
Channel          detector and sequencer on its north side, lanes and tile stages along their
                 macros on its south side, output FIFO at the mouth of the output gap
West band        register port, register file, gain table, CORDIC, every west-edge pin
================ ===========================================================================

The sizes follow from the macro and the gaps:

=================================== ==============================================
Item                                Size
=================================== ==============================================
SRAM macro                          683.1 x 416.54 um
Gap between neighbouring macros     60 um
Input and output gaps               about 170 um
West band                           about 200 um
Macro row                           4 x 683.1 + 2 x 60 + 170 = 3,022 um
Core width                          3,022 + 200 = 3,222 um
Core height at 3:1                  3,222 / 3 = 1,074 um
Channel                             1,074 - 2 x 416.54 = 241 um
Core area                           3.46 mm2
Macro area                          8 x 0.2845 = 2.28 mm2
Macro halo                          10 um, 8 x 0.0154 = 0.12 mm2
Placeable area                      3.46 - 2.28 - 0.12 = 1.06 mm2
=================================== ==============================================

The floorplan script takes the larger of two outlines. One is the smallest
3:1 core that holds the macro rows, the gaps and the west band, as in the
table. The other is the 3:1 core in which the synthesized cells fill 46% of the
placeable area. Starting utilization is the area of the cells at the start of
placement (scan flops included, taps and fill excluded) over the placeable
area, which is the core less the macros and their halos. At 46%, the 1.06 mm2
of placeable area takes about 0.49 mm2 of cells. The first synthesized
netlist at 8 lanes had 0.48 mm2 of cells, so the two outlines agreed within a
few percent; with the compressors in full-adder cells it has 0.43 mm2 with
scan flops, and the rows set the outline. A macro's halo lies on its three sides away from the core edge, and
two halos leave 40 um of rows in a 60 um gap. At 6 lanes the north row
still sets the width, the fourth slot of the south row is left to logic, and
the utilization falls to about a third, which is measured and reported as it
is.

The global router works in tiles of 6.9 um from the die origin, and a macro
edge with pins routes best about 0.8 um inside a tile, so that the tile that
holds the pins lies mostly outside the macro. The SRAM's met1 and met2
obstructions start 0.62 um inside its edges, and the router closes every tile
that they reach into, so the template row's pin tiles, 0.88 um inside the
macro, lose their capacity. The flow can lift the template row off the core's
edge until its pin edge lies 0.58 um inside its tile (``NLC_SOUTH_ROW_LIFT``
empty). Run ``full-38`` did so, and its first global route ended without
overflow, but the repair's incremental routes then ran a net 60 um into a
template macro, and the row stays flush. The macro placer puts each row's
outer edge on the row grid from the die origin, so the core height and its
distance from the die origin are whole rows, and the east macros, flush with
the east edge, fix the width modulo a tile. Together with the 3:1 aspect
ratio (within 1%) and the 46% start (within 0.25 points) that leaves a few
outlines. The template row's edge, where every lane reads on every cycle, is
held within 0.3 um of its inset, and of the rest the script takes the one
whose buffer-row edge comes nearest its inset, then the smallest die. Where
the macro rows set the outline, the start misses the target whatever the
height, and only the insets and the aspect ratio decide.

With the compressors in full-adder cells the cells at the start of placement
are about 426,500 um2 (run ``full-10``), and the macro rows set the outline:
a core of 3,252.66 by 1,079.84 um (397 rows, aspect 3.012) in a die of
3,272.90 by 1,117.92 um, 3.659 mm2, with margins of 10.12 and 19.04 um, the
template row's edge 0.88 um and the buffer row's 0.76 um inside its tile. The
channel is 246.8 um high. The start is 36.21% (38.47% once placed), which
misses the 46% target. A west band of 140 um and a middle gap of 120 um would
give 46% in a die of 3.431 mm2 (run ``fa-1``), but their mouths and the band
did not route. Before the compressor change the cells were about 529,500
um2 and the script took a core of 3,259.56 by 1,085.28 um at 46.2% (run
``full-8``); runs up to full-3 started at 45.2% in a die of 3.703 mm2.

The 60 um gaps carry the port-0 control pins of one macro on one side and the
port-1 pins of its neighbour on the other (ten and six pins). They also hold
the port-1 tie cells under a soft blockage that keeps other logic out. A
narrower gap would leave rows under 14 um between the halos, and those rows
get no tap. For the same reason the macros sit flush with the core edge.

The output gap is about 170 by 417 um, about 61,000 um2 inside the halos. The
output FIFO and the final sum together need about 44,000 um2, which would fill
it to about 80% after the clock tree and repair, so only the final sum and the
output registers go into the gap, and the FIFO sits in the channel at its
mouth. Run ``place-8`` measured the two units at 34,300 um2 (8 lanes) and
moved them whole into the south stub after global placement: at 48% of the
stub its mouth held about 4,000 congested global-route tiles, against about
300 with the units left where the global placer puts them, under the stubs'
density cap. The input stage stays beside the register file and the detector,
to which it has 142 and 152 nets.

Macros, pins, halos and blockages are placed by scripts that find them by
name. The final compressor sits where the two halves of the product-sum chain
meet, at x = 200 + 2 x 683.1 + 60 + 85, about 1,711 um from the west edge,
right under the input gap, so the buffered bin and the two partial sums all
arrive over short wires.

Power grid
----------

The grid has met1 rails along the rows, met5 stripes across the whole die and
met4 stripes in columns that join the two. The supply pins are the met5
stripe ends on the west and east edges, and those are also the feed points of
the IR-drop check. The macros' own supply rings join met5 through met4 to
met5 vias.

Static IR drop is at most 3% of the supply on each rail, 54 mV at the 1.80 V
of the typical corner where the check runs. The macros' power is not
characterized, so sign-off adds 6 mW for each SRAM to the 4.2 mW that its
typical view gives on the workload. That is an estimate, and so is every IR
figure that rests on it.

The met4 columns are the west band, the two macro gaps, the middle gap and a
column at the east end of the channel, with a stripe of each net every
27.14 um in each column and one pair in each macro gap. The channel itself
gets no met4 stripe. A stripe drops a via stack on every rail of its net, and
the stack's met3 pad (1.53 by 0.33 um on the rail's centre line) closes the two
met3 tracks beside the rail. In the channel, which is about 232 um high between
the halos, that is 86 of its 341 met3 tracks wherever a stripe crosses, and
with the kit's pitch a stripe crossed every second routing tile. The channel's
east-west wires have only met1 and met3, so every one of them had to pass those
narrow columns. With the channel left to its rails, global routing on the same
clock-tree database fell from 379 to 38 overflowed edges (run ``grid-2``).
A route that still ends with overflow may leave guides inside an SRAM, whose
tiles have no capacity, and the detailed router then draws wires through the
SRAM's metal (run ``lvs-1``), so the global-route step stops the flow on any
guide that lies wholly inside a macro on a layer the macro obstructs
(``flow/guide_check.tcl``). Guides within 7.7 um of a macro edge, in the
corner tiles and the pin tiles, are reported without stopping it.

The rails then carry the channel's current to the nearest column, over at
most about 700 um. The standard cells take 45.8 mW of the 127.2 mW measured in
run ``full-3``, spread over about 390 mm of rows, which is 0.065 uA per um of
rail. Taking the lanes at three times that, a met1 rail of 0.48 um
(0.26 ohm/um) fed from both ends of a 700 um stretch drops ``i x r x L^2 / 8``,
about 3.1 mV at its middle, and carries about 70 uA at each end, far below
met1's 1.3 mA limit for that width and the 0.29 mA of a single via1 cut. With met5 and the columns, the
trial solved 0.80% of drop (14.4 mV at 99 mW of default activity) against 0.44%
for the kit's pitch (run ``grid-2``), which leaves most of the 3% budget. On
p8e's placement in the present outline the same solver gives 1.52% (27.4 mV,
run ``place-8``).

The met5 share is small. Take 1.6 um straps at the kit's 27.2 um pitch. Each
net then has about 39 straps along the strip, each 2,014 squares of
0.0285 ohm, or 57 ohm end to end, and 1.5 ohm in parallel. A load spread
evenly along a line fed at both ends drops ``I x R / 8`` at its middle. The
whole block draws 127.2 mW in run ``full-3``, 71 mA, which drops about 13 mV
on met5.

Clock tree
----------

The ``clk`` pin sits on the west edge at the channel's mid-height, about
537 um from the south edge. The trunk runs east along the middle of the
channel on met3 under the trunk rule, with met4 branches at the tile
boundaries and none inside the pin gaps, where the input and output buses
cross the strip. Leaf nets are routed freely. The macro clock pins are sinks
of the same balanced tree. ``rclk`` serves only the west band and needs no
trunk.

================================= ============== ==========================
Figure                            Limit          Measured by
================================= ============== ==========================
Skew within ``clk``               0.7 ns         the project's own script
Insertion delay of ``clk``        3.5 ns         the project's own script
Trunk nets on met3 and met4 only  every net      trunk layer report
Clock net transition              0.5 ns         sign-off STA
================================= ============== ==========================

Insertion delay is the tighter limit. The east end lies about 3.2 mm from the
pin, and the wire itself is not the problem, since 3.2 mm of 0.6 um met3 is
only about 250 ohm. The delay comes from the stages. At the slow corner with
the derate, a ``clkbuf_16`` takes 0.26 ns even unloaded and 0.5 to 0.75 ns with
a long wire behind it, so a buffered trunk with the stock tree builder's leaf
trees below it came to 5 to 6.5 ns. We build the ``clk`` tree ourselves, in
three parts:

============ =============================================================== =================
Part         Structure                                                       Cells
============ =============================================================== =================
Trunk        a balanced binary tree along the channel's mid-line, from a     ``clkinv_16``
             root at the pin to the centre and on to one tap per zone
             (eight zones of equal width), two inverters at each node
Mid stage    up to 12 leaf buffers each, grouped by recursive bisection      ``clkbuf_16``
Leaf stage   up to 24 registers each, grouped the same way and split further ``clkbuf_16``
             while their pins span more than 150 um (width plus height);
             each macro's clock pin gets a leaf of its own
============ =============================================================== =================

Inverters are a single stage, so the four of the trunk (an even number) cost
about half of what buffers would. Every register sees the same number of
stages. A zone's clock gates hang on a gate tap beside the zone's tap, and
each gate drives a mid and leaf stage of its own, with the gate moved to the
middle of its registers. Because the zones hold very different numbers of
registers (about 2,200 in the west zone and about 120 in the quietest), the
taps carry different loads. A balancing step measures the mean clock arrival
of each tap's registers and makes an early tap, then its mid buffers, one
size weaker (``clkinv_8`` and ``clkbuf_8``), up to the latest tap's mean. The
arrivals come from wires estimated at placement, and a weak cell's delay
grows with its load, so a cell goes down one size at most and no step may
leave a changed cell's output slew above 0.44 ns at the slow corner. A
clkinv_2 tap estimated at 0.48 ns drove its mid buffers through 0.98 ns once
routed (run ``full-33``), and a clkinv_4 tap estimated at 0.28 ns through
0.47 ns (run ``full-37``). A group still early then gets one to three clock
buffers in series ahead of its tap, whose delay does not hang on a routed
wire. The stock tree builder then grows only the ``rclk`` tree.

The span bound keeps a leaf's wire short where a lane's registers lie
scattered: a leaf of 22 registers over 101 by 136 um took 545 um of met1 and
met2, and its pins saw a 158 ps clock slew at the typical corner (run
``full-37``).

The trunk nets (the pin's net and the outputs of the trunk inverters) take the
trunk rule. The global router's congestion rounds move these long nets out of
the channel to clear other nets' overflow (the root net ran 540 um south and
back in run ``full-38``), so before detailed routing the trunk nets alone are
routed again on met3 and met4, where nothing else competes, and only their
guides are replaced; a guide outside the channel stops the flow. The
detailed router then finds the trunk's tracks among the other nets' wires.
A reserve of met3 along the trunk's route in the global-route step is an
option, off: a quarter of met3 per trunk net along its guides (a wire at
twice the width and spacing blocks its own track and one to each side) cost
the first route 31 overflow against 7 without it. Every
other clock net that drives only buffers is kept on met3 and
met4 by the global router without the rule, and the leaf nets are free.
Double-width trunks take met3 and met4 tracks from the buses that cross the
strip, which is why no trunk branch enters the pin gaps.

Scan
----

The block has full scan and clock gating. The RTL carries the ports
(``scan_out`` tied low), and the flow replaces the flip-flops by scan
flip-flops after the floorplan and stitches eight chains by location after
global placement.

======== ========== ===================================================
Chains   Clock      Contents
======== ========== ===================================================
0 to 6   ``clk``    every ``clk``-domain flip-flop, balanced in length
7        ``rclk``   every ``rclk``-domain flip-flop
======== ========== ===================================================

No chain crosses between the clocks, and no chain ends on the first stage of
a synchronizer. The macros are not in the chains. In shift mode both clocks
run at 50 ns, ``test_mode`` bypasses the reset synchronizers and ``scan_en``
opens every clock gate through its test enable. A simulation of the stitched
netlist shifts a pattern through every chain.

Verification
------------

The reference model in ``model/`` implements the Arithmetic and Framing
sections bit for bit. It has its own self-check against floating point and
against hand cases. A generator writes the test profiles and their expected
outputs from the model into ``tests/cases/``, for 6 and for 8 lanes.

The self-checking top-level testbench is written from this specification and
the interface document, independently of the RTL. It reads ``LANES`` from the
CONFIG register, compares every output bin with the model, checks that no
transfer is counted on one side of a link only, and applies the receiver
rule of ``out_first``. Its runs are:

=============== ===========================================================================
Run             Contents
=============== ===========================================================================
workload        back-to-back compensated profiles, then the four-channel traffic
lanes           lane positions near bins 0 and 1,023, target counts, disabled profiles,
                circular peaks and flat tops
arith           full-scale and saturating bins, ties of magnitude, every reachable gain entry
framing         early, late and missing ``in_last``, thresholds per channel, mid-profile
                changes of ``in_chan``, ENABLE and thresholds
stall           output stalls of one cycle, many cycles and longer than a profile, and the
                stall cases of the second review
registers       every register, sticky bits, template and gain loads, dropped writes, and
                template writes paced to meet the coefficients of disabled profiles
reset_clk       ``rst_n`` alone at several offsets in mid-traffic and during template
                writes, and an access in the first cycle after it
reset_reg       ``rrst_n`` alone in mid-traffic and in each ``rclk`` cycle of an access
reset_cross     ``rst_n`` in each ``clk`` cycle of a read and of a write, ``rrst_n`` in each
                ``rclk`` cycle, and both together
reset_template  ``rst_n`` in each ``clk`` cycle of a TEMPLATE write, three times a cycle,
                each word read back through the output of one probe profile
reset_min       both resets at their minimum length from a random start state, alone,
                together and overlapping, and in test mode
random (three)  random channels, gaps, stalls, ENABLE changes and framing errors, at seeds
                1, 2 and 78
=============== ===========================================================================

The tests ``reset_reg``, ``reset_cross`` and ``reset_template`` share one
simulation, each from a power-on reset of its own, so that the bench stays at
twelve simulations. Every wait in the bench
gives up with a failure that names what it waited for, after 10,000 cycles without a
moving bin on the links or 8,000 ``rclk`` cycles on the register port.

The workload run prints two figures that sign-off holds to their limits:

================================ ======================================================== =========
Line                             Meaning                                                  Limit
================================ ======================================================== =========
``FIGURE latency_cycles N``      worst cycles from a profile's first bin accepted to      1,400
                                 its first ``out_valid``, with bins every cycle and
                                 ``out_ready`` high
``FIGURE profile_cycles N``      longest spacing of the first output bins of              1,024
                                 consecutive back-to-back profiles
================================ ======================================================== =========

The workload's activity also gives the power figure.

Sign-off is the installed ``signoff`` command, run on
``signoff/diaspore_nlc.toml``. It checks the testbench on the RTL and the
netlists, coverage and mutants, equivalence, clock-domain crossings, timing
in both modes at both corners with extracted parasitics, the layout, the
power grid, IR drop, DRC and LVS. CI runs its lock, design and bench checks,
the flow through global placement with the early check on the placed design,
and a check of the placed design against the floorplan and scan plan above.
Our own scripts cover the rest: the scan shift simulation, a short four-state
simulation in which no control output is unknown after reset, the clock skew
and insertion figures and the trunk layer report.
