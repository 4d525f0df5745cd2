Diaspore-NLC interface
======================

The block has two streaming links on ``clk`` (the correlator link on the north
edge and the Doppler link on the south edge), a register port on ``rclk``, two
resets and the scan ports. Every output leaves from a register.

Ports
-----

=============== ===== ===== ========= ===== ===================================================
Port            Dir   Width Clock     Edge  Use
=============== ===== ===== ========= ===== ===================================================
``clk``         in    1               west  75 MHz functional clock
``rclk``        in    1               west  25 MHz register-port clock, asynchronous to ``clk``
``rst_n``       in    1     async     west  ``clk``-domain reset, active low
``rrst_n``      in    1     async     west  ``rclk``-domain reset, active low
``in_valid``    in    1     ``clk``   north bin valid
``in_ready``    out   1     ``clk``   north bin accepted when both are high
``in_data``     in    32    ``clk``   north I in [31:16], Q in [15:0], two's complement
``in_last``     in    1     ``clk``   north last bin of a profile
``in_chan``     in    2     ``clk``   north virtual channel, taken with bin 0
``out_valid``   out   1     ``clk``   south bin valid
``out_ready``   in    1     ``clk``   south bin taken when both are high
``out_data``    out   32    ``clk``   south compensated bin, I in [31:16], Q in [15:0]
``out_first``   out   1     ``clk``   south first bin of a profile
``out_last``    out   1     ``clk``   south last bin of a profile
``out_chan``    out   2     ``clk``   south virtual channel of the profile
``reg_req``     in    1     ``rclk``  west  four-phase request
``reg_we``      in    1     ``rclk``  west  write strobe, held with the request
``reg_addr``    in    16    ``rclk``  west  word address, held with the request
``reg_wdata``   in    32    ``rclk``  west  write data, held with the request
``reg_ack``     out   1     ``rclk``  west  four-phase acknowledge
``reg_rdata``   out   32    ``rclk``  west  read data, valid while ``reg_ack`` is high
``test_mode``   in    1     static    west  scan test mode
``scan_en``     in    1     static    west  scan shift enable
``scan_in``     in    8     shift     west  chains 0 to 6 on ``clk``, chain 7 on ``rclk``
``scan_out``    out   8     shift     west  chain outputs
=============== ===== ===== ========= ===== ===================================================

All inputs are sampled at rising edges of their clock, and all outputs change
only after rising edges. In normal operation ``test_mode`` and ``scan_en``
are held at 0, ``scan_in`` is ignored and ``scan_out`` carries no meaning.

Correlator link
---------------

A bin is transferred at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high, and ``in_data``, ``in_last`` and ``in_chan`` are
taken with it. The block puts no rule on the source between transfers.
``in_valid`` may fall with a bin that has not been taken, and the gap between
two bins may have any length. ``in_ready`` comes from a register and never
depends on ``in_valid`` in the same cycle.

``in_ready`` is high whenever the block is out of reset and its input stage
has room. It falls only after the Doppler link has stalled (``out_valid``
high and ``out_ready`` low) since the block last had no complete profile
waiting to leave, because only then can a buffer write or the detector's
snapshot copy have to wait. With bins every cycle and ``out_ready`` held
high it never falls. It also falls during ``rst_n`` (see `Resets`_).

``in_chan`` is taken with bin 0 only, and its value with later bins is
ignored. The profile's threshold and CTRL.ENABLE are also taken at bin 0.

Framing
~~~~~~~

``in_last`` and the bin count frame every profile together. Bins of a
discarded run are still accepted with ``in_ready`` as usual.

============================== ===================================================== ==============
Input                          Output                                                STATUS bit
============================== ===================================================== ==============
``in_last`` with bin 1,023     the profile leaves complete                           none
``in_last`` with bin n < 1,023 nothing of the profile leaves, the next bin is bin 0  EARLY_LAST
no ``in_last`` with bin 1,023  the profile leaves complete, and the bins after it    MISSING_LAST
                               are discarded up to and including the next
                               ``in_last``
============================== ===================================================== ==============

A late ``in_last`` is the third case. For example, a correlator that sends
1,030 bins with ``in_last`` on the last one gets the first 1,024 out as a
profile, loses the other six, and finds MISSING_LAST set. A single bin with
``in_last`` is an early ``in_last``. A dropped or discarded bin never
reaches the output and never enters a target list.

Doppler link
------------

A bin is transferred at a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, it stays high and
``out_data``, ``out_first``, ``out_last`` and ``out_chan`` hold their values
until the bin is taken. The only exception is ``rst_n``, which lowers
``out_valid`` without a transfer. ``out_ready`` may change in any cycle, and
no bin is lost or repeated when it does. With ``out_ready`` held high, the
1,024 bins of a profile leave on consecutive cycles. Latency and profile
spacing are given in the Diaspore-NLC specification, section Latency.

Every output profile has ``out_first`` on bin 0, ``out_last`` on bin 1,023,
and ``out_chan`` equal to the channel taken with its bin 0 on every bin.
Profiles leave in the order in which their inputs completed. While
``out_valid`` is low, the other outputs carry no meaning.

A profile that ``rst_n`` cuts short has no ``out_last``. The receiver must
therefore discard a profile whose ``out_last`` it has not seen when
``out_first`` arrives. No other event leaves a profile unfinished.

Register map
------------

``reg_addr`` is a word address. An address that is not listed reads 0 and
ignores writes, and is acknowledged like any other.

=============== =============== ====== =========== ====================================================
Address         Name            Access Reset       Content
=============== =============== ====== =========== ====================================================
0x0000          ID              RO     0x4E4C4301  identification
0x0001          CTRL            RW     0           bit 0 ENABLE: compensation on
0x0002          STATUS          RW1C   0           bit 0 EARLY_LAST, bit 1 MISSING_LAST, bit 2 WRITE_DROPPED (sticky); bit 8 BUSY (read only)
0x0003          CONFIG          RO     ``LANES``   [7:0] number of lanes
0x0010-0x0013   THRESH0-3       RW     0           squared-magnitude threshold of channels 0 to 3
0x0040-0x005F   GAIN0-31        RW     0           [15:0] signed gain table entry, upper bits read 0
0x0200-0x03FF   TEMPLATE0-511   WO     none        template word, written to every template macro; reads 0
=============== =============== ====== =========== ====================================================

BUSY is set by the ``clk`` edge after the one that transfers bin 0 of a
profile taken with ENABLE set. It is cleared by the edge after the one that
ends the last such profile in flight, by transferring its last bin on the
Doppler link or its early ``in_last``, or by a ``clk`` reset. A single bin
with ``in_last`` leaves BUSY unchanged. A profile that the correlator leaves
unfinished keeps BUSY high until more bins finish or drop it, or ``rst_n``
drops it.

A write of GAIN or TEMPLATE is carried out only while ENABLE is 0 and BUSY is
0. Otherwise it is dropped, WRITE_DROPPED is set, and the access is
acknowledged as usual. A sticky STATUS bit that is set in the same cycle as a
write of 1 clears it stays set.

Bits that a register does not list read 0 and ignore writes. Writes to ID,
CONFIG and BUSY have no effect. GAINn is entry ``n`` of the gain table in the
Diaspore-NLC specification, section CORDIC, and TEMPLATEw is word ``w`` in
the layout of section Ghost products. THRESHn is compared with the squared
magnitude of each bin of a channel-``n`` profile, and a bin passes when its
magnitude is strictly greater. The sticky bits are set by the framing events
above and by a dropped write, and only a write of 1 or a ``clk`` reset clears
them. A framing bit is set by the ``clk`` edge after the one at which the
event's bin leaves the two-entry skid buffer of the input stage. Unless the
Doppler link has stalled since the block last had no complete profile waiting
to leave, the bin leaves at the edge after its transfer. A stall can hold it
there for thousands of cycles, until a few cycles after the stall ends. The
template macros have no reset, so the templates must be written after
power-up before ENABLE is set, and they survive every later reset.

A typical load runs as follows:

#. Write CTRL with 0.
#. Read STATUS until BUSY is 0.
#. Write TEMPLATE0 to TEMPLATE511 and GAIN0 to GAIN31.
#. Read STATUS. WRITE_DROPPED must be 0, otherwise clear it and repeat the
   writes.
#. Write THRESH0 to THRESH3, then write CTRL with 1.

Thresholds can be changed at any time without stopping compensation.

Register port
-------------

The port uses a four-phase handshake on ``rclk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high. The requester then lowers ``reg_req``, and the port lowers ``reg_ack``.
A new request may be raised once ``reg_ack`` is low.

Each access crosses to the ``clk`` domain through a four-phase level
handshake with two-stage synchronizers. Address and data cross as held
buses, qualified by the synchronized request. No register has a read side
effect.

The number of cycles an access takes depends on the phase between the two
clocks, so a requester must wait for ``reg_ack`` and never count cycles.
``reg_ack`` rises about four ``rclk`` cycles after the edge that samples
``reg_req``, and never more than eight while both clocks run outside a reset.
An access held by a reset gets ``reg_ack`` within eight ``rclk`` cycles after
the reset's E4 on release (see `Resets`_), and one held by a stopped clock
within eight after both clocks run again. ``reg_ack`` falls within eight
``rclk`` cycles after ``reg_req`` falls. The port samples ``reg_req`` again
only when the crossing from the previous access has returned to idle, so a
request raised right after ``reg_ack`` falls may wait up to three ``rclk``
cycles before it is taken, at the third ``rclk`` edge after the one that
lowers ``reg_ack``.

Requests that meet
------------------

Accesses through the register port are carried out one at a time in the
``clk`` domain, so two register accesses never meet. The table gives the
outcome wherever a request meets the traffic or another event on one address
or resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - GAIN or TEMPLATE write while ENABLE is 1 or BUSY is 1
     - Dropped. The register or template word is unchanged, WRITE_DROPPED is
       set and ``reg_ack`` rises as usual.
   * - GAIN or TEMPLATE write while ENABLE is 0 and BUSY is 0
     - Carried out. ENABLE and BUSY are taken in the ``clk`` cycle of the
       write, and a bin 0 taken in that cycle starts a disabled profile.
       Template reads and gain reads for a compensated profile therefore
       never meet the write. The CORDIC may read a gain entry for a disabled
       profile in the same cycle, and since that coefficient is never used,
       the order is free.
   * - TEMPLATE write while the CORDIC delivers a coefficient of a disabled
       profile
     - Both are carried out. The write reaches the template macros one cycle
       later than it would alone, with its own address and data.
   * - THRESHn or CTRL write and the bin 0 of a profile
     - The new value applies to the profile when ``reg_ack`` rose before its
       bin 0 was transferred, and does not apply when ``reg_req`` rose after
       its bin 2 was transferred. Between those the order is free, but the
       whole profile sees one value.
   * - ENABLE cleared while compensated profiles are in flight
     - They finish compensated. BUSY falls when the last of them has left.
   * - Write of 1 to a sticky STATUS bit and the event that sets it
     - In the same ``clk`` cycle the bit stays set. An event whose bin is
       transferred after ``reg_ack`` rises always leaves the bit set. One
       whose bin is transferred before ``reg_req`` rises is cleared, unless
       the Doppler link has stalled since the block last had no complete
       profile waiting to leave. Otherwise either order is allowed, and the
       bit is never lost if the event comes last.
   * - Sticky STATUS event and ``rst_n``
     - The reset wins and the bit is clear.
   * - Buffer write and buffer read on one macro
     - The write waits. ``in_ready`` falls once the skid buffer is full, and
       no bin is lost.
   * - Snapshot copy and a shadow set that the lanes have not yet taken
     - The copy waits and the detector holds its list and takes no bins, so
       ``in_ready`` falls once the skid buffer is full. The waiting list is
       never overwritten.
   * - Early ``in_last`` while the previous profile waits for the output
     - Only the new profile is dropped. The waiting profile leaves intact.
   * - Register access and ``rst_n``
     - See `Resets`_.

Resets
------

Both resets may be asserted and released at any time and in any order, and
may overlap. Each reset must last at least four cycles of its own clock
(53.3 ns for ``rst_n``, 160 ns for ``rrst_n``). A shorter pulse may be
missed.

Counting E1 as the first rising edge of the reset's own clock after the
reset input changes, the port handshake (``in_ready`` and ``out_valid``, or
``reg_ack``) falls after E3 and the rest of the domain is reset at E4. On
release, the domain leaves reset after E3, ``in_ready`` is high after E3 and
the first bin can be taken at E4. Each of these moves one edge later when the
reset input changes inside the synchronizer's setup and hold window.

Both clocks must run while a reset is asserted and until its E4 on release,
because every register takes its reset at a clock edge. A ``clk`` that stops
just before E4 can also make the register port acknowledge the next access
without carrying it out. At any other time either clock may stop, and an
access in flight completes once both run again.

Up to E3 the register port runs as usual, so ``reg_ack`` can still rise at E1
or E2 for an access that has already been carried out, even after the
requester has lowered ``reg_req`` in its own reset. Such an acknowledge
comes at most once in a reset, and the requester may ignore it.

================================= ================================================== ===============================================
Port or state                     During ``rst_n`` alone                             During ``rrst_n`` alone
================================= ================================================== ===============================================
``in_ready``                      low                                                as usual
``out_valid``                     low, and after the reset low until a new profile   as usual
                                  completes
``out_data`` and framing outputs  no meaning                                         as usual
``reg_ack``, ``reg_rdata``        as usual, but an access waits for the reset        ``reg_ack`` low, ``reg_rdata`` no meaning
Profiles in flight                dropped, an output profile is cut short            unaffected
CTRL, STATUS, THRESH, GAIN        reset values                                       kept
Templates                         kept                                               kept
================================= ================================================== ===============================================

When both are asserted, each domain behaves as in its own column. A register
access that starts after both have ended is carried out normally.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A bin presented in the first cycle in which ``in_ready`` is high is taken as
bin 0 of a new profile. If the correlator goes on with the profile that the
reset cut, the tail of it forms a short profile that ends with an early
``in_last``. That profile is dropped and sets EARLY_LAST, and the next profile
is framed correctly, so only the cut profile is lost. ``out_valid`` rises with
bin 0 of the first profile that completes after the reset.

After ``rrst_n``, a request raised in the first ``rclk`` cycle after the
reset is taken as soon as the port has left reset and the crossing from
before the reset has returned to idle, and it completes normally. After
``rst_n``, an access that reaches the ``clk`` domain in the first cycle
after the reset is carried out on the reset values.

Reset during a register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome of a reset that takes effect in each phase of an
access. A read never returns a mixture of values, and a template word that no
write addresses is never changed by a reset.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Phase of the access
     - ``rst_n``
     - ``rrst_n``
   * - ``reg_req`` high, not yet sampled
     - The access waits and is carried out after the reset, on the reset
       values. A read returns the value after the reset.
     - Not sampled. If ``reg_req`` is still high when the port leaves reset,
       it is taken then as a new request.
   * - Request sampled and crossing to ``clk``
     - As above.
     - The access is carried out in the ``clk`` domain, but ``reg_ack``
       never rises for it. A request still raised after the reset is taken
       again, so a write may be carried out twice with the same data.
   * - Access carried out, acknowledge crossing back
     - A read returns either the value read before the reset or the value
       read after it. A write is undone by the reset and may be carried out
       again after it, so the register holds its reset value or the written
       data. A template word already written keeps the written data.
     - As above.
   * - ``reg_ack`` high, ``reg_req`` still high
     - ``reg_rdata`` stays valid until ``reg_ack`` falls. The access may be
       carried out again after the reset, with the same outcome as the row
       above.
     - ``reg_ack`` falls. The access has been carried out.
   * - ``reg_req`` low, ``reg_ack`` still high
     - Nothing more is carried out, and ``reg_ack`` falls as usual.
     - ``reg_ack`` falls.

In every case the port takes no new request after ``rrst_n`` until the
acknowledge from before the reset has fallen in the ``clk`` domain. Since no
register has a read side effect, a read carried out twice does no harm. A
write of 1 to STATUS carried out twice can clear a bit that an event set
between the two, which is the order-free case of the table above. After a
``clk`` reset, software must write CTRL, the thresholds and the gain table
again.

Scan
----

In shift mode (``test_mode`` and ``scan_en`` high, both clocks at 50 ns)
``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` gives its last bit.
Chains 0 to 6 shift on ``clk`` and chain 7 on ``rclk``. ``test_mode`` also
bypasses the reset synchronizers, so that ``rst_n`` and ``rrst_n`` reach
their domains at the next edge. The chain lengths are set when the flow
stitches the chains.
