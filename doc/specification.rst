.. ---------------------------------------------------------------------------
.. specification.rst  Rangiora-PRX block specification
.. ---------------------------------------------------------------------------

================================
Rangiora-PRX block specification
================================

1 Design
========

Rangiora-PRX is the active-pen receive array of a large-panel touch
controller for 21- to 27-inch interactive displays. It takes 129 electrode
words of 12 bits from the analog front end (AFE) once per sample, forms 128
differential channels, cancels display noise in each channel with a
delayed-LMS filter whose reference is the common-mode (CM) signal of the
panel, and demodulates every channel at four pen tones into I and Q sums. At
the end of each pen symbol the 1,024 sums (128 channels, 4 tones, I and Q)
leave on a 32-bit valid/ready stream.

The block is built on IHP SG13G2 as a top level (``prx_top``) that holds four
copies of one hardened partition (``prx_part``). Every channel is processed
once per 256 core cycles. This is 520 kS/s with core at 133.12 MHz
(protocol A) and 375 kS/s at 96 MHz (protocol B). A faster speed grade runs
protocol A at 576 kS/s with core at 147.456 MHz on the same layout
(section 5.7).

The sizing parameter ``TAPS`` is the number of reference taps per channel.
It is 16, and 8 to 16 are accepted. The number of LMS lanes and weight banks
in a partition is ``TAPS/8`` rounded up, so the memory list below holds for 9
to 16 taps.

The ports and registers are specified in the interface description
(``interface.rst``). This document specifies the function, the schedule, the
clocks and resets, the floorplan, the power grid and the test plan.

1.1 Units
---------

The partition units are listed in data-flow order in the following table.

=========  ===========================================================  =================
Unit       Function                                                     Storage
=========  ===========================================================  =================
capture    registers the 33 AFE words of a sample                       396 flops
diff       forms 32 differences and holds them for the period           416 flops
psum       sums the partition's words in two pipeline stages            18-bit result
refs       holds the 16 reference taps of this and the previous sample  512 flops
lane 0, 1  delayed-LMS filter, 16 channels each, one tap per cycle      banks ``w0``, ``w1``
demod      multiplies each filtered channel by four tones, accumulates  bank ``acc``
ctl        period, sample and symbol sequencing from the top's flags    counters
=========  ===========================================================  =================

The top units are listed in the following table.

===========  ===========================================================  ===========================
Unit         Function                                                     Storage
===========  ===========================================================  ===========================
clock entry  glitch-free mux of ``clk_a`` and ``clk_b``, test muxes,       none
             common trunk, partition and datapath clock gates
reset        reset synchronizers for core, clk_a, clk_b and pclk          none
sequencer    period counter, ``afe_convert``, symbols, frames, segments,  counters
             command execution and clock switch
cm           four-way sum, high-pass, scale, history write                2P 256x16 SRAM
broadcast    16 reference taps and 8 NCO values to all partitions         none
nco          four phase accumulators with 12-bit cosine and sine           none
results      dump capture and the result stream                           4 x 1P 256x32 SRAM
apb          configuration, commands, status and interrupt                none
line sync    synchronizes ``line_sync``, measures the line period          none
===========  ===========================================================  ===========================

1.2 Memories
------------

All 17 SRAMs are kit macros behind wrappers in ``rtl/common``. The following
table lists them.

=====================================  ======  ==========================================
Macro                                  Count   Use
=====================================  ======  ==========================================
``RM_IHPSG13_2P_256x32_c2_bm_bist``    12      banks ``w0``, ``w1`` and ``acc``, three per partition
``RM_IHPSG13_2P_256x16_c2_bm_bist``    1       CM history
``RM_IHPSG13_1P_256x32_c2_bm_bist``    4       result memory, one per partition
=====================================  ======  ==========================================

Port A of a two-port macro reads and port B writes. The SRAM clock-to-output
at the slow corner is 5.25 ns of the 7.512 ns period (6.781 ns in the faster
grade), so every SRAM output is registered by a flop at the macro pins with
no logic in front of it. The ``A_DLY`` and ``B_DLY`` inputs are tied high
and the BIST inputs low.

1.3 Size
--------

The plan sizes the partition at about 17,000 cells, the top at about
10,000 and the block at about 78,000 placed cells. ``TAPS`` stays at 16,
the value nearest the planned partition size, since fewer taps only shrink
it. The cell limits of the sign-off configuration (34,000 and 20,000) are
ceilings on growth, not the plan. The following table compares the counts
of each level with the plan: at synthesis (sign-off's ``synth_cells``, the
top synthesized against the partition's placed views, before scan, the
trees and repair) and placed and routed (sign-off's ``placed_cells``,
without fill and decap cells), in release 2.0 (run 21), with and without
the spare cells of section 11.1 and their tie cells. One layout serves
both speed grades, so the counts hold for both.

=========  =======  ==========  ==========  ========  ==========  ===============
Level      Plan     Synthesis   Difference  Placed    Difference  Without spares
=========  =======  ==========  ==========  ========  ==========  ===============
prx_part   17,000   15,787      -7%         19,854    +17%        19,640
prx_top    10,000   9,713       -3%         17,017    +70%        16,801
block      78,000   72,861      -7%         96,433    +24%        95,361
=========  =======  ==========  ==========  ========  ==========  ===============

Placed, the block is 24% over the plan's placed count and over the
release's limit of 86,000, and this stands as a miss in
``signoff/pending``. Release 1.3's base placed 96,243 cells (4 x 19,925 and
16,543), release 1.2 93,284 (4 x 19,284 and 16,148), release 1.1 98,282
(4 x 19,850 and 18,882). The placed cells of each level are given by kind
in the following table, the base of release 1.3 (run 17) against release
2.0 (run 21), counted by ``make census``.

==========  ==========  ==========  ==========  ==========
Kind        Partition   Partition   Top         Top
            1.3         2.0         1.3         2.0
==========  ==========  ==========  ==========  ==========
Logic       12,304      12,318      6,197       6,278
Registers   2,798       2,798       2,717       2,719
Repair      2,353       2,417       2,788       2,869
Hold        1,249       1,110       860         1,158
Tie         114         115         144         142
Clock tree  759         710         1,464       1,480
Ports       132         168         1,685       1,685
Antenna     2           4           416         416
Lockup      0           0           56          54
Spare       214         214         216         216
Placed      19,925      19,854      16,543      17,017
==========  ==========  ==========  ==========  ==========

Release 2.0 synthesizes and lays out both levels at 147.456 MHz. The top
gains two registers (``REFUSED`` and its enable) and 298 hold cells, and the
partition 64 repair cells, against 139 fewer hold cells. The spares add 214
cells to a partition and 216 to the top, and the placement around them 427
and 179 more (run record 17). Against release 1.1, sharing tie cells, the
longest delay cell for hold and the derived AFE hold margin took the
partition down. The register gates of section 5.5 took 2,403 cells of enable
multiplexers out of the top's logic, for 503 more clock-tree cells and 401
more hold cells. The rest follows from the kit and the interfaces. The
fanout limit of 8 (section 5.6) puts trees on the partition's reset and scan
enable (2,794 loads each) and on every net of more than 8 loads, about 1,700
repair buffers in a partition. Every port of both levels has a buffer: 1,548
AFE buffers in the top and 490 in each partition, 373 of these resized to
delay cells by hold repair and counted as hold cells. The AFE inputs keep
0.20 ns of hold beyond their budget, since the top cannot delay them. Run
record 14 gives the trials that did not pay.

2 Data path
===========

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(rounding towards minus infinity). ``sat_N(v)`` limits v to the range of an
N-bit signed number. The reference model in ``model/`` implements this
section bit for bit.

2.1 Samples, periods and indices
--------------------------------

Electrode e (0 to 128) delivers the 12-bit signed word ``a_e[n]`` for sample
n. Partition p (0 to 3) captures electrodes 32p to 32p+32, so word 32 of
partition p is word 0 of partition p+1. Channel c of the block (0 to 127)
belongs to partition ``c / 32`` and is

    ``d_c[n] = a_{c+1}[n] - a_c[n]``  (13 bits)

Within partition p, local channel k (0 to 31) is block channel 32p+k. Lane 0
serves local channels 0 to 15 and lane 1 local channels 16 to 31.

2.2 Common-mode estimate
------------------------

Partition p forms the partial sum

    ``P_p[n] = sum_{k=0..31} a_{32p+k}[n] + (ctl_edge ? a_{32p+32}[n] : 0)``

(18 bits). ``ctl_edge`` is 1 only on partition 3, so that electrode 128 is
counted once. The top forms ``S[n] = P_0 + P_1 + P_2 + P_3`` (20 bits) and a
first-order high-pass with the mean accumulator A (36 bits) and the
configured shift k (``CM_SHIFT``, 0 to 15) and gain shift g (``CM_GAIN``, 0 to
7):

=======================  ===============================================
First sample of segment  ``h[n] = 0``,  ``A = S[n] << k``
Other samples            ``h[n] = S[n] - (A >>> k)``,  ``A = A + h[n]``
Both                     ``CM[n] = sat_16(h[n] >>> g)``
=======================  ===============================================

Removing the DC level from the reference keeps the LMS step usable for any
common level of the panel, and the fixed gain is taken up by the weights.
The channel differences are not high-passed, and the limit that the
electrodes' own offsets set is given in section 2.4. Loading A at a
segment's first sample makes the estimate start at zero, so a DC offset on
the electrodes produces no step in the reference.

2.3 History and reference taps
------------------------------

``CM[n]`` is written to history address ``n mod 256``. Reference tap t of
sample n is

=========  =========================================================
t = 0      ``x_0[n] = CM[n]``
t = 1..15  ``x_t[n] = H[(n - D_t) mod 256]`` if ``D_t <= j[n]``, else 0
=========  =========================================================

where ``D_t`` (1 to 255) is the delay of tap t and ``j[n]`` is the number of
samples captured in the segment before sample n (0 for its first sample,
saturating at 255). A read therefore never meets the write of the same
sample, and history from before the segment started, which is stale or was
never written, is never used.

The delays come from the registers ``DELAY_A`` or ``DELAY_B`` of the
running protocol, or, in line-locked mode, from the measured line period L
(section 2.8) as

    ``D_t = max(1, min(255, (t * L + 8) >> 4))``

with L in samples with 4 fraction bits. Line-locked delays are loaded at
frame start and at each segment start, and stand between them. While no line
period has been measured, the register delays of the running protocol are
used.

2.4 Delayed-LMS lanes
---------------------

Each channel has 16 weights ``w_t`` of 24 bits (20 fraction bits) and keeps
its last output ``e = y[n-1]``. For sample n of channel c the lane computes

    ``sum = sum_{t=0..15} w_t * x_t[n]``  (44 bits)

    ``y[n] = sat_16(d_c[n] - (sum >>> 20))``

    ``w_t = sat_24(w_t + ((e * x_t[n-1]) >>> (ctl_mu + 8)))``  for every t

The products in ``sum`` use the weights before this sample's update, and the
update uses the previous sample's error and taps (delayed LMS). Two flags of
the sample modify this:

====================  ==========================================================
``ctl_frame_first``   every weight is used as 0 and written as 0, and
                      ``e`` is taken as 0 (first sample of a segment)
``ctl_adapt`` = 0     the weights are used and keep their stored values
====================  ==========================================================

``ctl_adapt`` is 1 during the first ``TRAIN`` symbols of a segment, which the
pen protocol keeps free of pen signal, and 0 afterwards. The weights then
hold, so that the filter cannot learn to cancel the pen tones. ``TRAIN`` =
255 adapts for the whole segment, however long, and ``TRAIN`` = 0 never
adapts.

A weight is written back only where its update is not 0, or as 0 in the
first sample of a segment. A zero update leaves the stored word as it is,
so the write is left out. In the release 1.1 workload 71% of the samples
did not adapt, and a write of the weight bank takes 33.4 pJ against 26.0
pJ for a read (typical corner), so most of the weight banks' write energy went on words that did not
change.

With ``ctl_mu`` from 0 to 15 the step shift is 8 to 23. For a reference of
about 4,096 on all 16 taps the update stays stable for shifts of 8 and more.

A DC difference between neighbouring electrodes enters the error, because
``d_c`` carries it and ``e`` is not high-passed (only the reference is,
section 2.2). Each update then adds that difference times the reference to
the weights as noise, in proportion to the step, and this limits the usable
step and training. The following table gives the display noise that the lanes remove
on a panel with a reference of about 4,190, ``SAMPLES`` = 32 and display
tones at 1 and 3 cycles per symbol, for a spread of the electrodes' DC
levels about their mean.

==================================  ======  =======  =====================
DC spread of the electrodes         MU      TRAIN    Display noise removed
==================================  ======  =======  =====================
none (one common level)             0       6        31 dB
±100 LSB, neighbours up to 200 LSB  0       6        0.6 dB
±100 LSB, neighbours up to 200 LSB  3       20       about 18 dB
±100 LSB, neighbours up to 200 LSB  4       100      about 25 dB
±300 LSB                            0       6        -8 dB (noise rises)
==================================  ======  =======  =====================

The result words are exactly those of the formulas above, so the loss
comes from the algorithm and not from the lanes. A spread of ±100 LSB thus
needs ``MU`` = 3 and 20 training symbols, or ``MU`` = 4 and 100. The noise
that the offsets add grows with the spread and with the step, so a wider
spread needs a larger ``MU``, and its smaller step needs more training
symbols.

From ECO 2 (release 2.1) the lane rounds ``sum / 2^20`` to the nearest
integer, with ties rounded up:

    ``y[n] = sat_16(d_c[n] - ((sum + 2^19) >>> 20))``

Release 2.0 and earlier truncate, as in the formula above. An unsaturated
``y`` then lies between 0 and just under 1 LSB above the exact value
``d_c[n] - sum / 2^20``, half an LSB on average in every channel. The
rounded ``y`` lies between -0.5 LSB and just under +0.5 LSB of it, with no
bias. The error ``e`` that the weights adapt on is the ``y`` of the same
form. ``eco/eco2/model.patch`` brings the model to the rounded form.

2.5 Demodulator
---------------

For each channel and tone i (0 to 3) the demodulator accumulates

    ``I_i += (y[n] * cos_i[n]) >>> 4``,  ``Q_i += (y[n] * sin_i[n]) >>> 4``

in 32 bits. A term is below 2^23 in magnitude, so 255 samples cannot
overflow the accumulator. In the first sample of a symbol each accumulator
restarts from the new term, and its old value is dumped to the top, except in
the first symbol of a segment, which has nothing to dump. A flush period
(section 3.3) dumps every accumulator and clears it.

The accumulator of local channel k, tone i and component q (0 for I, 1 for
Q) lies at address ``8k + 2i + q`` of bank ``acc``.

2.6 NCO
-------

Each tone i has a 24-bit phase ``phi_i``, 0 at the start of a segment and
advanced by the increment ``NCO_A[i]`` or ``NCO_B[i]`` of the running
protocol after each sample. With ``u`` = ``phi_i[23:15]`` (9 bits), the
quadrant ``q = u[8:7]`` and ``m = u[6:0]``,

=====  ==================
q      ``sin``
=====  ==================
0      ``T[m]``
1      ``T[127 - m]``
2      ``-T[m]``
3      ``-T[127 - m]``
=====  ==================

where ``T[m] = floor(2047 * sin(pi/2 * (m + 0.5) / 128) + 0.5)`` and ``cos``
of u is ``sin`` of ``u + 128`` (modulo 512). Both are 12-bit signed values.
The table in the RTL is generated by ``model/nco_table.py``.

The broadcast of sample n carries ``cos_i`` and ``sin_i`` of the phase
before the sample's advance, so the first sample of a segment sees phase 0.

2.7 Results
-----------

A dump carries 256 words from each partition. The top writes partition p's
dump into result memory p at the accumulator address, and the stream sends
memory 0 to 3, addresses 0 to 255, so the 1,024 words of a symbol leave in
the order partition, channel, tone, I then Q. ``res_last`` marks word 1,023.

Word i of a partition's dump (i = 0 to 255) holds the accumulator at address
``128 * i[3] + 8 * i[7:4] + i[2:0]``, which is the order in which the two
lanes finish their channels.

2.8 Line period
---------------

``line_sync`` is synchronized into core. The count of a line is the number
of period starts (every 256-cycle period of a running frame, of any kind)
between its rising edge and the previous one. The counts of 16 consecutive
lines are summed, which gives L in samples with 4 fraction bits, and L is
then valid and replaced every 16 lines. A count over 4,095 discards the sum
and starts again. At each segment start the sum and the count restart, and
the first edge after it only starts the count. Edges are taken only while a
segment's periods run, from its segment start to the end of its flush
period. They are ignored while no frame runs, before a frame's first period,
between the flush period before a protocol switch and the next segment
start, and after the flush period that ends a frame, although the stream may
still be sending. ``eco/eco4/model.patch`` gives the reference model this
rule (ECO 4). A valid L is kept between frames. At a protocol switch a valid L is converted to the new sample rate
as

====================  ====================================
A to B                ``L = (L * 47262 + 32768) >> 16``
B to A                ``L = (L * 90877 + 32768) >> 16``
====================  ====================================

which are the rate ratios 375/520 and 520/375 in 16 fraction bits, the
second saturated to 16 bits. The new delays are computed from the converted
L at the segment start. An L that becomes valid inside a segment is used
from the next segment start. The edge that ends a line of over 4,095
periods starts the next count. A switch while idle converts L and leaves the
delays in use until the next START.

3 Sequencing
============

3.1 Periods
-----------

Core time is divided into periods of 256 cycles while a frame runs. A period
is one of the following kinds.

=========  ============================================================
Kind       Action
=========  ============================================================
prime      ``afe_convert`` is pulsed, nothing is captured
sample     the conversion of the previous period is captured and processed,
           and ``afe_convert`` is pulsed unless this is the segment's last sample
flush      nothing is captured, the demodulator dumps and clears every accumulator
=========  ============================================================

``afe_convert`` is high for exactly one core cycle, starting at the first
edge of the period. The AFE holds the converted words on ``afe_data`` until
the first edge of the next period, at which they are captured. A period in
which the capture happens is the sample's period, and its first edge is the
sample's capture edge (edge 0).

3.2 Frames, symbols and segments
--------------------------------

A frame is started by the START command. It consists of ``SYMBOLS`` symbols
of ``SAMPLES`` samples each (``SYMBOLS`` = 0 runs until STOP). Each frame
begins a segment, and so does each protocol switch inside a frame. The
sequence of one segment is

1. one prime period;
2. the segment's samples, back to back with no gap, the first flagged
   ``ctl_frame_first`` and ``ctl_sym_first``, the first of each later symbol
   ``ctl_sym_first``;
3. at the end of the frame, or before a protocol switch, one flush period.

In a segment's first symbol there is no dump. In the first sample of each
later symbol the old accumulators are dumped, and the flush period dumps the
segment's last symbol. A frame of F symbols therefore delivers exactly F
symbols, each exactly once, and never an uninitialized memory.

3.3 Commands
------------

Commands START, STOP and SWITCH are written to ``CTRL`` in the pclk domain
and reach core under their own request and acknowledge handshake. The
acknowledge returns when core has taken the command. The sequencer acts on
them as follows.

=========  ===================================  ======================================
Command    Idle                                 Frame running
=========  ===================================  ======================================
START      copies the configuration, starts     no effect
           a frame on the running protocol
STOP       no effect                            ends the frame at the next symbol end
SWITCH     switches the clock at once           switches at the next symbol end
=========  ===================================  ======================================

At a symbol end with STOP or SWITCH pending the sequencer does not pulse
``afe_convert`` in the last sample, runs the flush period, and then

- for STOP, or for a SWITCH at the frame's end, ends the frame (and switches
  the clock if a SWITCH is pending);
- for a SWITCH alone, drives the clock mux to the other protocol, waits until
  the mux reports the new clock, and starts a new segment.

A command that core takes during the last sample of a symbol, after its
``afe_convert``, acts at that symbol end, and the conversion in flight is
dropped. At most one conversion is therefore lost at a switch, and no sample
that was captured is lost. A STOP or SWITCH taken during a flush period
counts at that flush's symbol end. A STOP taken in the flush before a switch
therefore ends the frame after that flush, and the clock then switches.

The latencies of the handshake for a command that core can take at once
(interface 4) are given in the following table, counted from the rising
pclk edge that ends the ``CTRL`` write. A synchronizer passes a change on
the second edge of its clock after it, or on the third where its first stage
resolves late.

=====================  ========================================  ========================================
Event                  Core on ``clk_a`` (133.12 MHz)            Core on ``clk_b`` (96 MHz)
=====================  ========================================  ========================================
core takes command     3rd or 4th core edge (15.0 to 30.0 ns)    3rd or 4th core edge (20.8 to 41.7 ns)
``CMD_BUSY`` clears    5th pclk edge (200 ns)                    5th to 7th pclk edge (200 to 280 ns)
=====================  ========================================  ========================================

The core edge that takes a command decides the symbol end at which it acts.
On ``clk_b`` four core cycles exceed a pclk cycle, so the acknowledge and its
fall can each reach pclk one edge later. A read returns ``STATUS`` as it
stood before the edge that ends its setup phase (interface 3). With
``CMD_BUSY`` clearing on the fifth edge, back-to-back reads after the write
first return it as 0 in the read that ends 280 or 320 ns after the write.

A frame ends when its flush dump has been written and the stream has sent the
last symbol. The partition clock gates and the top's datapath gates then
close. The configuration is copied to core only at START, from the APB
registers, which are held still from the command's write until its
acknowledge (section 6.2). A START is therefore never overtaken by
configuration written before it.

3.4 Overrun
-----------

The stream must have sent a symbol before the next dump begins. The top
decides this in cycle 16 of the dumping period, about 15 cycles before the
first dump word reaches the result memories. If the stream has not finished
then, the new symbol is dropped whole, the stream goes on sending the old one,
the sticky ``OVERRUN`` interrupt bit is set and ``OVERRUN_COUNT`` is
incremented. With ``res_ready`` held high a symbol needs about 1,024 cycles,
and the shortest symbol (8 samples) leaves 2,048.

4 Schedule
==========

4.1 Partition
-------------

Edges are counted from the sample's capture edge (edge 0) in core cycles.
R is the number of repeater stages on the top's buses, 0 in this design.
The partition registers ``ctl_sample`` and the flags of a period at edge -1.
``ctl_sample`` is raised for sample and flush periods only, never for a
prime period.

===========  ==============================================================
Edge         Action
===========  ==============================================================
-1           flags of the period registered (``ctl_*``)
0            33 AFE words captured
1            differences registered, first psum stage
2            second psum stage, ``cm_psum`` driven
6+j          broadcast word j (j = 0 to 23) registered
7+R          lane start: lane l begins channel 16l+0, one tap per cycle
7+R+16k+t    lane l applies tap t of channel 16l+k
===========  ==============================================================

Each lane reads the weight from port A of its bank and writes the updated
weight to port B three cycles later, with 24 of 32 bits written. The last
channel ends about 30 cycles into the next period, so each lane copies the
channel's difference at its first tap, and the period's flags are registered
at lane start and travel with the sample. The demodulator takes one ``y``
from each lane every 16 cycles and performs the eight accumulator updates of
each channel, one read-modify-write of ``acc`` per cycle. A flush period runs
the demodulator's slots with no lane results, dumping and clearing.

Tap t of sample n+1 arrives at edge 256+6+t, after its last use for sample
n at edge 249+R+t, for every R from 0 to 3. The NCO value j of sample n
(broadcast word 16+j) arrives at edge 22+j+R and is read by the
demodulator from edge 28+j+R to 276+j+R. The value of sample n+1 replaces it
at edge 278+j+R, so no copy is needed. The last accumulator write of a
sample lands at edge 286+R, 30 cycles into the next period.

4.2 Fixed CM latency
--------------------

The latency from the capture of a sample to its CM reference in all four
partitions is budgeted in the following table. The specification's limit is
9 cycles.

=====  =====================================================
Edge   Register
=====  =====================================================
0      capture in each partition
1, 2   psum tree, the second stage drives ``cm_psum``
3      top input register of each partition's sum
4      four-way sum, high-pass and scale, CM register
5      broadcast output register, history write
6      partition input register
=====  =====================================================

The latency is 6 cycles. This leaves three cycles (R at most 3) for repeater
stages on the long top wires, and the lanes start at edge 7+R. History reads
for taps 1 to 15 start at edge 2 and are registered at the SRAM pins at edge
4+t, so that tap t is in the broadcast register at edge 5+t.

5 Clocks and modes
==================

5.1 Clocks
----------

The clocks are listed in the following table. All are asynchronous to each
other.

============  ======================  ==========  ==================================
Clock         Source                  Period      Domain
============  ======================  ==========  ==================================
``clk_a``     port                    7.512 ns,   mux synchronizers
                                      6.781 ns
``clk_b``     port                    10.416 ns   mux synchronizers
``core``      glitch-free mux output  A or B      datapath, SRAMs, partitions
``pclk``      port                    40 ns       APB registers
``scan_clk``  port                    40 ns       every flop in shift mode
============  ======================  ==========  ==================================

``core_clk_out`` forwards core to the receiver of the result stream and to
the AFE, so that both interfaces keep working across a protocol switch. The
stream and AFE budgets are given against core at the port registers.

5.2 Modes
---------

The modes are ``func_a`` (core from ``clk_a``), ``func_b`` (core from
``clk_b``) and ``scan_shift`` (``test_mode`` and ``scan_en`` at 1, every
tree driven by ``scan_clk``). All three are timed on one layout. The flow
optimizes with ``func_a`` and ``scan_shift``, and sign-off times all three at
the slow, typical and fast corners.

5.3 Glitch-free mux
-------------------

Each input clock has an enable flop pair that samples the select and the
other side's enable on its own clock's falling edge, through a two-flop
synchronizer. An enable therefore changes only while its clock is low, and a
new clock is enabled only after the old one is off. The mux never emits a
high or low phase shorter than half a ``clk_a`` period less 6 ps at any
corner, which is 3.75 ns at 133.12 MHz and 3.385 ns at 147.456 MHz
(section 5.7). The path from the ``clk_a`` port to the mux output may
therefore distort the duty cycle by at most 6 ps. It is built from pairs of like
inverting stages (two NAND2 cells of one size on each leg), whose rise and
fall differences cancel, and each functional SDC sets the grade's shortest
phase with ``set_min_pulse_width`` on the mux output.

The cancelling depends on the slews at each stage's input as much as on
its load. The port wire gives the first stage a slower rise than fall, and
a NAND2 output gives the second stage the opposite, so equal stages alone
left 14 ps at the slow corner. The layout therefore fixes the clock entry at
the row end nearest the ``clk_a`` pin, keeps both stages at the smaller
NAND2 size, and gives the second stage's output a wire whose load cancels
the rest. The switch simulation with delays measures the result.

The sequencer drives the select and waits until the enable of the new clock,
synchronized into core, is seen. Both ``clk_a`` and ``clk_b`` must run
during a core reset and its release, from the fall of ``core_rst_n`` until
core runs on ``clk_a`` (as it does once ``STATUS.CORE_RESET`` reads 0),
and during a switch, from the select change until core runs on the new
clock. At other times the clock that is not selected may stop.

5.4 Clock tree
--------------

The insertion delay is at most 5.1 ns at every corner from the clock port to
every flop and SRAM clock pin, in ``func_a`` and ``func_b``. Core sinks are
balanced to 5.1 ns at the slow corner, to match the touch processor, within
the skew limits of 0.6 ns inside a partition and 0.8 ns across the block:
at slow every core sink lies between 4.3 and 5.1 ns in both modes, so that
the block's whole spread lies within the block limit below the balance
point. ``make check-clock-tree`` judges both ends. Most of the core latency is spent in a common trunk after the mux and
before the partition gates, so that the 5% OCV acts only on the part below
the gates (about 2.5 ns). The trunk is built of whole delay cells, and
takes a cell only while the partitions' middle latency stays at or below
4.60 ns at slow, since each cell also shortens the low phase at
``core_clk_out`` by about 30 ps (integration notes 3.3). The gates feed an H-tree in the top strip to the
four partition clock pins, each at the north edge of the partition's free
column. The gates stand east of the centre, clear of the channel between
the SRAMs, so the branches to the western pair are longer, and the clock
stage puts ``sg13g2_buf_2`` cells at the end of each earlier branch until
the four pins are level on the global routes. The mux synchronizers and the APB flops are not behind the trunk and
have a shorter latency, because the mux select must change while its clock
is low and pclk has no balancing requirement.

The top's own registers hang on branches of a root at the trunk's end, one
branch for each gate of the clock entry and one for the registers on core
itself. Inside a branch, each bank gate of section 5.5 heads a branch of
its own, and the other registers of that unit go behind buffers
(``sg13g2_buf_8``) that stand in place of a gate, in groups 500 um wide
along the strip. The tree builder then builds like trees behind the gates
and behind the buffers, and delay buffers ahead of each such branch bring
its middle latency to that of the partitions' registers plus 0.1 ns. Left
to the tree builder, which does not balance a gated tree against the
registers beside it, the bank gates' registers came out up to 0.86 ns
after the others. In release 2.3 (run 29) the core sinks lie between
4.382 and 4.822 ns in ``func_a`` and between 4.400 and 4.840 ns in
``func_b`` at slow, with 0.440 ns of skew across the block and 0.294 ns
inside a partition.

No pin of a clock network sees a transition slower than 0.25 ns, at any
corner and in any mode: the ports, the clock entry's muxes and gates, the
trunk, the partition gates, the H-tree and the buffers, and the clock pins
of flops, latches and SRAMs. Each level's common SDC sets it with
``set_max_transition 0.25 -clock_path [all_clocks]``. The limit follows
from the tree as designed. Its stages, with the slowest transition that
each gives at the slow corner in run 10, are listed in the following table.

=====================  ==============================================  ==========
Stage                  Design                                          Slow, ns
=====================  ==============================================  ==========
Clock entry            NAND2 pairs of the mux; inverters and gates     0.191
                       that drive the 16x root buffer of a branch
Trunk                  delay cells and 16x buffers after the mux       0.131
Gates                  ``sg13g2_slgcp_1``, each into a 16x root        0.179
Buffers                16x roots, 8x H-tree, 4x leaves of at most 8    0.226
                       sinks within 60 um (the kit's fanout limit)
SRAM clock pins        a leaf of their own branch                      0.100
Flops and latches      at most 8 on a leaf                             0.129
=====================  ==============================================  ==========

The slowest designed stages, a 1x gate or inverter of the clock entry
driving a 16x root buffer and a 16x buffer driving the far end of a
branch in the strip, give about 0.19 to 0.23 ns. The limit leaves 10 to
30% above them for the differences of placement and wiring between layouts, and
so holds every clock edge below the cells' table points of 0.33 ns
(standard cells) and 0.35 ns (SRAMs), well inside the SRAMs' own
clock-pin limit of 0.595 ns. A slower edge at the clock entry would also
eat into the 6 ps of duty-cycle margin of section 5.3. The tree is built
to meet the limit at the slow corner. A scan lockup latch stands beside
the element that launches into it, in a cluster of its own clock branch:
placed at the capturing element it was a lone sink up to 1 mm from its
branch, whose wire gave 0.29 ns. The top repairs the slew on its own
root's wires to the clock gates before it balances its branches, so that
the balancing counts the repair's buffers: put in afterwards, they made
the CM branch 0.67 ns late. ``make check-clock-slew`` measures every clock
pin in every mode and corner. The results branch gives the worst edge. In
run 11 it was 0.243 ns at slow, at the input of the branch's 16x root
buffer (``clkbuf_0_u_clock_entry_results_clk/A``), and in run 12c 0.275 ns
at ``clkbuf_2_1_0_u_clock_entry_results_clk/A``, at the far end of a
branch net driven by a ``sg13g2_buf_8``, which the placement estimate of
the repair had passed. The clock wires were first cut at 500 um, which
put a stage into the branch (insertion 5.176 ns at slow, in a clean run of
e0cc613). The top's clock stage therefore gives the largest size,
``sg13g2_buf_16``, to every tree buffer whose net spans more than 800 um
(``flow/prx_top/clock.tcl``). In run 12 these are the two buffers of the
results branch whose nets span 2,049 and 881 um, and the worst edge is
0.230 ns at slow, again at ``clkbuf_0_u_clock_entry_results_clk/A``, 20 ps
under the limit. That edge moves with the layout by tens of picoseconds
(0.226 ns in run 10), and is the first to watch after a change of the
strip. In run 15 the worst edge is 0.239 ns at slow, at the root buffer
behind the gate of a dump register bank (``clkbuf_0__00496_/A``), where a
1x gate drives a 16x root.

The spare cells of release 1.3 moved the placement, and the first layout
gave 0.313 ns at a ``buf_4`` whose 783 um span routed as 1.13 mm. The
clock stage now gives ``sg13g2_buf_16`` to tree buffers that span more
than 500 um, puts the far half of a tree net that reaches beyond 900 um
from its driver behind a ``buf_16`` relay halfway to it, and gives the
root behind a bank gate ``sg13g2_buf_8``, whose input the 1x gate drives
faster than a 16x one. The worst edge is then 0.204 ns at slow, again at
``clkbuf_0__00496_/A`` (run 17).

5.5 Register gates
------------------

Inside the top's units, each bank of registers that loads on a condition
has a clock gate of its own (``prx_clock_gate``), and its registers load
on every edge of the gated clock. The gate's latch samples the bank's
load condition while the clock is low, so every enable is formed within
the cycle before the edge, from registers or from the ``res_ready`` port
and the partitions' ``acc_valid``. Each enable is also true while core is
in reset, so that a two-state simulation that starts in reset clears the
bank on a clock edge. Each gate takes ``test_mode`` on its test enable, so
that scan shift clocks every bank. The gates stand below the datapath
gates of the clock entry, except the status snapshot's two gates, which
are on core itself. The 34 gates hold 1,541 registers and are listed in
the following table.

===================================  =================  ===============================================  ==============================================
Gate                                 Clock              Registers                                        Enable
===================================  =================  ===============================================  ==============================================
``u_line_sync.u_config_gate``        ``line_clk``       ``line_locked``, ``delay_a``, ``delay_b`` (241)  ``config_load``
``u_line_sync.u_sum_gate``           ``line_clk``       ``sum``, ``lines`` (20)                          segment start, or a line edge once armed
``u_line_sync.u_line_period_gate``   ``line_clk``       ``line_period`` (16)                             end of a 16-line sum or of a conversion
``u_line_sync.u_convert_gate``       ``line_clk``       ``product``, ``rate_bits`` (36)                  conversion load or step
``u_line_sync.u_delay_sum_gate``     ``line_clk``       ``delay_sum`` (20)                               delay load, and each of its steps
``u_line_sync.u_tap_delay_gate``     ``line_clk``       ``tap_delay`` (120)                              tap delay load or shift
``u_nco.u_config_gate``              ``nco_clk``        ``increment_a``, ``increment_b`` (192)           ``config_load``
``u_nco.u_phase_low_gate``           ``nco_clk``        ``phase_low``, ``phase_carry`` (52)              segment start, or cycle 28 of a sample period
``u_nco.u_phase_high_gate``          ``nco_clk``        ``phase_high`` (48)                              segment start, or cycle 29 of a sample period
``u_cm.u_psum_gate``                 ``cm_clk``         ``psum_q`` (72)                                  cycle 2 of a sample period
``u_cm.u_cm_value_gate``             ``cm_clk``         ``cm_value``, ``high_q`` (37)                    cycle 3 of a sample period
``u_cm.u_mean_low_gate``             ``cm_clk``         ``mean_low``, ``mean_carry`` (19)                cycle 4 of a sample period
``u_cm.u_mean_high_gate``            ``cm_clk``         ``mean_high`` (18)                               cycle 4 (first sample) or 5 of a sample period
``u_cmd_sync.u_snapshot_gate``       core               ``snap_*`` but the delays (36)                   the status snapshot is free
``u_cmd_sync.u_tap_snapshot_gate``   core               ``snap_tap_delay`` (120)                         the snapshot is free and the line unit idle
``u_broadcast.u_bc_data_gate``       ``broadcast_clk``  ``bc_data``, ``bc_addr`` (21)                    broadcast window
``u_results.u_overrun_count_gate``   ``results_clk``    ``overrun_count`` (16)                           an overrun is counted
``u_results.g_fifo[k].u_fifo_gate``  ``results_clk``    FIFO entry k (33 each, 8 gates)                  write of entry k
``u_results.u_res_data_gate``        ``results_clk``    ``res_data``, ``res_last`` (33)                  a word is taken from the FIFO
``g_bank[k].u_dump_data_gate``       ``results_clk``    ``dump_data`` (32 each, 4 gates)                 ``acc_valid`` of partition k
``g_bank[k].u_dump_word_gate``       ``results_clk``    ``dump_word`` (8 each, 4 gates)                  ``dump_valid`` of bank k
===================================  =================  ===============================================  ==============================================

Banks of fewer than about eight registers, the counters that change every
period and the sequencer's configuration copy (28 registers) keep their
load enables. The APB registers run on their own gated ``apb_clk``. The
clock tree takes each bank gate as the head of a branch and balances it
against the other registers of its unit, which stand behind a buffer of
their own in place of a gate (section 5.4).

5.6 Electrical limits
---------------------

The limits that the layout repairs to are set once, from the kit's tables
and the timing that they serve. The fanout limit is the kit's own (8 loads
on every output, clock nets included), which sign-off holds, and the SDCs
of both levels state it (``set_max_fanout 8``) so that every repair meets
it. The capacitance limit of each output is its Liberty limit (0.3 pF on
the smallest cells). The data transition limit is the last index of the
delay tables, 2.507 ns, beyond which they extrapolate, and the clock-path
limit of 0.25 ns is derived in section 5.4.

Placement also cuts wires longer than 500 um. That much Metal3 is about
0.09 pF, on which the smallest buffer gives 0.6 ns of transition at slow.
Without the cut the slew repair buffered the same nets and the partition
came out larger (run 14c). Tie cells are shared by up to 8 pins within
60 um of the group's first pin. A tie cell has no timing arc, and such a
group loads it with about 0.05 pF.

5.7 Speed grades
----------------

The block is sold in two speed grades of protocol A, which differ only in
the ``clk_a`` period. Both come from the chip's clock generator at 256
times the sample rate. One layout of each level serves both grades, and
sign-off times it at each (``signoff/prx_part.toml`` and ``prx_top.toml``
at 133.12 MHz, ``prx_part_a147.toml`` and ``prx_top_a147.toml`` at
147.456 MHz). Protocol B, ``pclk`` and ``scan_clk`` are the same in both.
The grades are given in the following table.

=========  =============  ===========  ===========  ====================
Grade      ``clk_a``      Period       Sample rate  Shortest mux phase
=========  =============  ===========  ===========  ====================
``a133``   133.12 MHz     7.512 ns     520 kS/s     3.75 ns
``a147``   147.456 MHz    6.781 ns     576 kS/s     3.385 ns
=========  =============  ===========  ===========  ====================

A grade's SDCs differ from the other's only in the values that follow from
the period. Each grade file (``constraints/prx_grade_a133.sdc``,
``prx_grade_a147.sdc``) sets them once, and every mode SDC reads them:

- the ``clk_a`` period, and ``core``'s in ``func_a``;
- the shortest mux phase, half a period less the 6 ps of section 5.3,
  rounded up to whole picoseconds (3.3845 ns gives 3.385 ns);
- the bound of every crossing, of ``line_sync`` and of the reset ports,
  one ``clk_a`` period, the shortest period of any mode (section 7);
- the bound of a scan chain hop in the functional modes, one ``clk_a``
  period, as for a crossing.

The port budgets of the interface count from the clock edge in absolute
time and are the same in both grades. So are the partition's port budgets,
which are derived from the top's wires and logic outside the partition.
The layout is made and repaired at 147.456 MHz, where each path has the
least time, and its hold repair does not depend on the period. The
``core_clk_out`` phases at each grade are given in the integration notes,
section 3.3.

6 Resets
========

6.1 Reset domains
-----------------

The resets are listed in the following table. ``presetn`` is asserted
asynchronously. ``core_rst_n`` is taken on the clocks, so that core is
stopped first and cleared only while it is stopped. Each reset is released
through a synchronizer in each domain it serves. In ``test_mode`` the
synchronizers are bypassed and the port drives the domain, except for the
pclk synchronizer of ``STATUS.CORE_RESET``, which keeps its two stages.

================  ====================  ===========================  =================
Reset             Domains               Minimum length               State after it
================  ====================  ===========================  =================
``core_rst_n``    core, clk_a, clk_b    200 ns, both clocks running  idle, protocol A
``presetn``       pclk                  4 pclk cycles (160 ns)       registers at reset value
================  ====================  ===========================  =================

``core_rst_n`` acts in the following order.

1. The enable domains of the clock mux take it in two stages, the first on
   the next rising edge of ``clk_a`` and of ``clk_b`` and the second on the
   falling edge after it, which leaves the first stage half a period to
   resolve. The second stage clears the mux enables and the mux
   synchronizers just after that falling edge. The clock is then low for
   half a period, so no phase is cut short, and no reset acts on the mux
   enables at any other phase.
2. After the fall of ``core_rst_n``, ``core_clk_out`` therefore gives at
   most one more rising edge, and then stays low until the reset ends.
3. A full period after its enable was cleared, a stopped flag rises on each
   side. Once both are up, the core reset synchronizer is cleared, and with
   it core and the partitions. The last edge of core has crossed the core
   tree (about 5 ns) long before, so no flop of core or of a partition is
   cleared while a clock edge is on its way to it. The clear comes at most
   2.5 periods of the slower clock and the delay of the reset tree after
   the fall of ``core_rst_n`` (about 30 ns).
   ``res_valid`` and ``afe_convert`` are held low by the port meanwhile
   (section 6.2).

On release, the enable domains take ``core_rst_n`` through the same two
stages, the flags fall, and core starts on ``clk_a`` through the normal mux
handshake. Core leaves reset two of its own edges later. Each partition
re-synchronizes the ``rst_n`` it receives from the top's core synchronizer
with two stages of its own, so that the reset tree of a partition starts
inside it. A partition leaves reset two cycles after the top, long before a
START can raise its first ``ctl_sample``.

``STATUS.CORE_RESET`` follows the core reset through a two-flop
synchronizer in pclk, which is asserted and released on pclk edges. The
pclk side's synchronizers of the command acknowledge follow the core reset
rather than ``presetn``, so that ``CMD_BUSY`` stays true across an APB
reset while core still acknowledges. They are cleared by the output of that
synchronizer, so that they change between pclk edges like every other
flop of the domain.

The minimum length of ``core_rst_n`` covers the two stages and the
stopped flag on ``clk_b`` with the reset tree (about 30 ns), and the two
pclk stages of the core reset status (80 ns).

6.2 A reset alone
-----------------

``core_rst_n`` alone ends a running frame within about 30 ns, without a
flush.
Within 5 ns of its falling edge, the delay of a gate and the output
buffers, ``res_valid`` and ``afe_convert`` are low, because the port holds
them low. ``res_data`` and ``res_last`` change only at rising edges of
``core_clk_out``, and a core reset clears them only once ``core_clk_out``
has had no rising edge for at least 7.5 ns (section 6.1). The stream then
holds ``res_valid`` low and ignores ``res_ready``, ``afe_convert`` stays
low, and the weights, accumulators and history are invalid until a new
segment starts. The configuration and interrupt registers keep their
values, and the status fields read as after a reset (section 7). While core
is in reset ``STATUS.CORE_RESET`` is 1 and a command written to ``CTRL`` is
refused with ``PSLVERR``. A command whose handshake was in flight is taken
by core after the reset if its request is still raised.

``presetn`` alone returns the APB registers to their reset values and
refuses no core transfer. A running frame continues on its own copy of the
configuration, and the stream continues. A command whose request was not yet
seen by core is lost. The interrupt and the sticky bits are cleared, and
``OVERRUN_COUNT`` is read from core again.

No port accepts a transfer while the logic behind it is in reset. The APB
holds ``PREADY`` low while ``presetn`` is low. The first access after either
reset ends is served normally.

7 Crossings
===========

Every crossing has a synchronizer or is qualified by one. They are listed in
the following table.

=======================  ===============  =====================================
Signal                   Direction        Scheme
=======================  ===============  =====================================
command request          pclk to core     two-flop synchronizer, four-phase
command acknowledge      core to pclk     two-flop synchronizer, four-phase
configuration            pclk to core     held by the START request, copied on it
status, counters         core to pclk     toggle handshake, held while in flight
clock select             core to clk_a/b  mux synchronizers
mux enables              clk_a, clk_b     cross-coupled synchronizers
mux enable, new clock    clk_a/b to core  two-flop synchronizer
``line_sync``            port to core     two-flop synchronizer
``core_rst_n`` status    core to pclk     two-flop synchronizer
core stopped             clk_a/b to core  flags that only assert the core reset
=======================  ===============  =====================================

The words of the status snapshot have no reset, so that a core reset never
changes them while the pclk side copies them. Cleared by the core reset, a
word had changed 0.10 ns before the pclk edge that copied it, in the switch
simulation with fast-corner delays. Core has no edge during a core reset,
so the words keep the state from before the reset until core takes its
first snapshot after the release, and the pclk side copies them again in
that time. The reset restarts the toggle from 0, so that first snapshot
arrives as toggle 1. From the moment the pclk side sees the core reset
until it has copied that snapshot, ``STATUS.RUNNING``, ``PROTOCOL`` and
``PERIOD_VALID``, ``OVERRUN_COUNT``, ``LINE_PERIOD`` and ``TAP_DELAY`` read
as after a reset (0, protocol A).

The line unit loads line-locked delays by shifting them through its tap
registers, one tap a cycle, for the 16 core cycles after a segment start.
While it is busy the snapshot keeps its delays from its last copy before
the load, and takes every other field as usual, so a ``TAP_DELAY`` read
returns tap t's delay from before or after the load.

Each crossing is bounded in the SDC with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``.

8 Floorplan
===========

8.1 Partition
-------------

A partition is 1,056.00 by 1,099.98 um (1,161,579 um2). From south to north it holds the
capture band (capture, diff and psum, about 170 um), bank ``w0`` mirrored
about X with its pins facing north, the lane band, bank ``w1`` with its pins
facing south, the demod band, and bank ``acc`` with its pins facing south at
the north edge. The SRAMs are 702.83 um wide and stand against the west edge.
The free column to their east, about 340 um wide, carries all vertical
traffic, because the SRAMs block Metal1 to Metal4 and Metal5 runs east-west.
All north pins lie above that column. No SRAM is rotated, and none lies
within 150 um of the AFE edge. The AFE pins are on the south edge, word 0 at
the west end.

.. figure:: ../runs/prx_part.png
   :width: 60%

   The routed partition (``make pictures``): the three banks against the
   west edge, the standard cells of the bands and the free column, and the
   pins on the south and north edges.

8.2 Block
---------

The die is 4,382.40 by 1,470.42 um (6,443,969 um2), 2.98 to 1. The four
partitions stand in a row, unmirrored, 20 um above the south edge with
39.36 um channels between them, the widest channel up to 40 um at which
the partition and one channel repeat in whole TopMetal1 pitches (78.24 um). The top strip, about 350 um tall, holds each result memory above its
partition's SRAM column with its pins facing south, so that the partition's
pins above the free column stay clear. The CM unit, history memory, NCO,
sequencer, APB and clock entry are near the centre, and the north pins above
them. Electrode 32p (p = 1 to 3) has its 12 pins in the channel between
partitions p-1 and p, wired to both. The other AFE pins lie directly below
their partition's pins, in electrode order from west to east.

The partition's outline is sized for 53% starting utilization, the
standard-cell and macro area over the core area with the scan netlist
placed, before the clock tree and repair. The floorplan takes the
synthesized cell area, the growth of the scan swap, the SRAMs and the
16,346 um2 that placement adds (a buffer at every port, shared tie cells
and slew repair, measured on the placed partition of run 14), keeps the
nominal aspect of 1,060 to 1,100, and holds the least core that the banks,
the column and the bands need. Run 15 starts at 52.93% and ends at 55.03%
with the clock tree, repair and hold buffers. Release 1.1 took 21,410 um2
of growth, measured in run 08 with a tie cell for every constant pin, and
started at 52.96% on a 1,060.32 by 1,103.76 um outline.

9 Power
=======

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and
nothing in the block uses TopMetal2. A partition has Metal1 rails, Metal5
straps that cross the SRAM supply pins on Metal4, and TopMetal1 straps,
which are its supply pins. The top's TopMetal1 straps run over the
partitions on the same positions. The block is fed from the chip's TopMetal2
straps at the points stated in the integration notes. The 2.5% static
IR-drop limit is shared as 1.0% in the partition and 1.5% in the top.

When no frame runs, the four partition gates and the top's datapath gates
are off, and only the APB logic, the mux, the trunk and leakage draw power.
The idle standard-cell power must be at most 15% of the power in a
sustained frame.

On the bench's sustained workload the block draws 107.90 mW at the typical
corner with ``clk_a`` at 133.12 MHz and 117.85 mW at 147.456 MHz
(sign-off, run 21), 46.4 and 50.4 mW of it in the partitions' SRAMs. The
power is given by group in the following table.

=================================  ==============  ==============  ==============
Group (mW)                         Release 1.3     2.0, a133       2.0, a147
=================================  ==============  ==============  ==============
Partition SRAMs, each              11.61           11.61           12.60
Partition registers, each          6.00            6.03            6.63
Partition clock, each              2.77            2.62            2.88
Partition combinational, each      3.74            3.65            4.01
Top SRAMs                          1.59            1.59            1.73
Top registers                      3.88            3.87            4.17
Top clock                          6.17            6.34            6.93
Top combinational                  0.48            0.47            0.52
Block                              108.56          107.90          117.85
=================================  ==============  ==============  ==============

Release 1.2 drew 106.31 mW and release 1.1 140.92 mW at 133.12 MHz. The
weight writes of section 2.4 and the register gates of section 5.5 make
the difference to release 1.1, and the larger tree buffers of section 5.4
most of the 1.5% over release 1.2. The faster grade draws 9.2% more, a
little less than its clock ratio of 1.108, and the spares draw leakage
alone.

10 Test
=======

Every flop except the clock-mux synchronizers, enables and stopped flags,
the reset synchronizers and the spare registers of section 11.1 is a scan
flop, ``REFUSED`` and its enable included from release 2.0. There are eight chains, each
from ``scan_in[k]`` through a top segment and then partitions 0 to 3 to
``scan_out[k]``, about 1,700 flops each. A chain that passes from one clock tree to another has a lockup latch,
and no chain ends on a synchronizer's first stage. The clock gates take
``test_mode`` on their test enable. Each ``scan_out[k]`` of the block
leaves through an AND with ``test_mode``, so that it is 0 in the functional
modes, as the RTL ties it, whatever the chain's last register holds: a
chain that ended on a weight register, which holds the unknown read of an
unwritten bank until a segment's weights replace it, made ``scan_out``
unknown in the four-state start simulation of the layout netlists. In the
same way, a lockup latch whose hop joins a pclk tree and a core tree is
followed by an AND with ``test_mode`` (15 in the top in runs 12 and 15). Outside test the scan
data pin behind it then holds still, where it would otherwise follow the
other clock and trip the capturing flop's setup check on that pin, which
the cell checks whatever the scan enable.

The scan paths carry the timing exceptions inside one clock that are listed
in the following table. Each rests on ``scan_en``, which drives every scan
enable pin through buffers alone, as the floorplan check shows on every
placed and final layout.

==========  ========================================  ================================================
Mode        Exception                                 Proof
==========  ========================================  ================================================
func_a/b    hold cut ``-to */SCD`` (partition)        equivalence of the placed partition with its
                                                      RTL, ``scan_en`` held at 0 (``make
                                                      equiv-part-placed``), so no scan data pin is
                                                      read. The hops' hold is timed in scan_shift.
func_a/b    hold cut ``-through u_part*/scan_in*``    the same equivalence, by which a partition
            (top)                                     reads ``scan_in`` nowhere while ``scan_en`` is
                                                      0. The hops' hold is timed in scan_shift.
scan_shift  false path ``-to *DFF*/D`` (both)         ``scan_en`` at 1 selects the scan data input
                                                      of every scan flop (floorplan check, group
                                                      ``chains``). The shift simulation passes data
                                                      through every chain.
scan_shift  false path ``-to u_part*/afe_data*``      the AFE inputs reach only functional data pins
            (top)                                     of scan flops (floorplan check, group ``afe``),
                                                      which the line above leaves without a path.
==========  ========================================  ================================================

10.1 Timing checks in netlist simulations
-----------------------------------------

The simulations of the routed netlists with extracted delays (the clock
switch at the slow and fast corners, the scan shift at the typical corner)
run with the timing checks of the cell models, at each speed grade with
``clk_a`` at the grade's period. A violation is accepted only
at the first stage of a synchronizer that the table of section 7 or section
6.1 names. These are 24 flops: 20 in the top (command, acknowledge, status
and ``line_sync`` synchronizers, the mux synchronizers and the reset
synchronizers) and the first stage of each partition's reset synchronizer.
``tests/sync_stages.py`` lists them from the layout netlists by exact
instance name, and refuses a netlist or an RTL whose synchronizers and the
table do not match one to one. Their checks are removed from the SDF; every
other violation fails the run. The switch simulation is judged from 50 ns,
because every flop starts from X and the resets reach all of them within
about 30 ns (section 6.1). The scan simulation is judged from 10 ns, ahead
of its first ``scan_clk`` edge at 40 ns, because the tie cells and the
clock inverters leave X only after their own delay. Two such first
transitions at 0.108 ns met in a recovery window at flops of the mux
enable domain that have no reset, in the scan run of run 12c. Each remaining violation
is reported with the bench's reset or switch event before it.

On the layout of run 08 the switch simulation left 154 violations at slow
and 14 at fast beyond the listed stages, all within 10 ns of a
``core_rst_n`` edge. Their diagnosis, by a monitor on the reset, clock and
data pins of each flop, is as follows.

- Setup of core-domain flops when ``core_rst_n`` falls (153 at slow). The
  reset reaches the flops over several nanoseconds while core still runs,
  so a flop's data can change near its clock edge as the flops before it
  are cleared. 142 of them were already held in reset at that edge, since
  the cell models (as the Liberty) check setup while the reset is low; the
  other 11 were cleared by the same reset 0.26 to 1.5 ns later. None is a
  synchronizer's stage. Section 6.1 allows the assertion at any phase.
- Recovery at ``u_apb.g_ack_sync[1]``'s second stage when ``core_rst_n`` is
  released: a design fault, fixed in section 6.1 (the acknowledge
  synchronizers now take the core reset as synchronized into pclk).
- Setup at ``u_apb.st_tap_delay[116]``: the core reset cleared the status
  snapshot while the pclk side copied it, a design fault, fixed in section
  7 (the snapshot words have no reset).
- Setup at the clock gate of ``u_line_sync`` (fast): its enable, cleared by
  the reset, fell 36 ps before the gate's clock edge. The ``u_line_sync``
  flops behind it are cleared by the same reset 0.5 to 1 ns later.

On the layout of run 10, with both faults fixed, 132 violations remained
at slow and 43 at fast. 14 and 2 of them were setup checks on the scan data
pin of ``u_apb.cfg_delay_b[46]``, a pclk flop behind a lockup latch on the
results branch of core, whose scan data input followed core while
``scan_en`` was 0. The gates behind the lockup latches (section 10) hold
those pins still, and on the layout of run 11 none remains.

On the layout of run 11, 96 violations remain at slow and 42 at fast, and
the switch simulation fails. Every one is a setup check within 10 ns of a
``core_rst_n`` assertion, and none is at a synchronizer's first stage.
``make switch-reset-reach-CORNER`` gives, for each, the latest fall of the
flop's own reset pin in flat timing with the clear arcs enabled. The
assertion reaches the flops of the block over a spread of about 2 ns at
slow, through the top's and the partitions' reset synchronizers and
trees. A flop cleared early changes the data of a flop cleared later, and
the latter sees it within its setup window. Of the 96 at slow, 31 are at
flops already held in reset, which the cell models, as the Liberty, check
all the same, and 65 at flops that the same assertion clears up to 1.99 ns
later. At fast the counts are 19 and 23, up to 0.50 ns later. No flop
keeps the captured value, since the reset clears it within the same
assertion. The second stages of the mux and ``line_sync`` synchronizers
are among them, tripped by their own first stages as these are cleared.

The class is removed at its cause in run 12 by the order of section 6.1:
the clock mux stops core first, and core and the partitions are cleared a
full period later, while no clock edge is on its way to any of their
flops. The mux enable domains take the port in a rising-edge and a
falling-edge stage, so that their own flops are cleared only just after a
falling edge. On the layout of run 12 the switch simulation leaves no
violation beyond the listed stages, at slow and at fast, and passes. It
asserts ``core_rst_n`` seven times at each corner.

``presetn`` is still asserted at any phase of pclk, and pclk runs on
during it, so the same class can occur among the APB registers. The
switch simulation asserts ``presetn`` three times at each corner after
power-up and sees no violation there, which does not exclude the class.

Two earlier ways were tried and left. Asserting each partition's reset on
its clock and timing the clear arcs in its layout (branch
``sync-assert-partition``, commit 15bec29) closed the partition at
+0.368 ns but left 7 violations at slow and 7 at fast in the top. A
single rising-edge stage in the mux domains, one edge faster, left none in
the switch simulation either, but the sign-off's crossing check wants two
stages ahead of any other load.

11 Engineering changes
======================

11.1 Spare cells
----------------

Both levels carry spare cells, so that a change of function after tape-out
can be made in metal alone. Each copy of the partition holds its own. The
mix of one group follows from what a likely fix needs: a status or enable
bit takes two registers with reset, their set, clear and enable gates and
a read-back merge, a drive or hold repair takes a buffer and a delay cell,
and a new register bank takes a clock gate. The following table gives one
group.

====================  ======  ==============================================
Cell                  Count   Use
====================  ======  ==============================================
``dfrbpq_1``          2       register with asynchronous reset
``nand2_1``           2       set and clear terms
``nand3_1``           2       decodes with a write strobe
``nor2_1``            2       gating
``a21oi_1``           1       AND-OR merge
``a22oi_1``           1       two-way select
``o21ai_1``           1       OR-AND
``mux2_1``            1       load enable
``xor2_1``            1       compare or toggle
``inv_1``             2       polarity
``buf_2``             1       drive
``dlygate4sd3_1``     1       hold
``slgcp_1``           1       clock gate with test enable
====================  ======  ==============================================

A unit gets one group for each started share of 600 of its registers, at
the middle of that share's registers taken from west to east, so that the
groups stand over the unit's logic and not in empty corners. The groups
are listed in the following table, 9 at each level and 162 spare cells in
each.

==========  ====================================================================
Level       Groups (registers of the unit)
==========  ====================================================================
prx_part    lanes (2 groups), references (2), differences, capture, demodulator,
            partial sums, control
prx_top     APB registers (2), command and status transfer, sequencer, line
            unit, common-mode unit, NCO, result banks (2)
==========  ====================================================================

The spares are placed after global placement and the scan stitch, before
repair, and are fixed after the first legalization. Every input is tied
low. Each input first gets a tie cell of its own, which tie sharing then
joins by the rule of section 5.6, so that a group takes about 6 tie cells.
The gates are kept from repair. The registers are left free, because a
kept register stops the tree builder. Their clock pins are tied like every
other input, so that they load no clock tree and draw no clock power. An
ECO joins a spare register's clock pin to the nearest leaf net of its
domain's tree that has a free load under the fanout limit of 8, and the
ECO's timing checks the new sink.

11.2 Metal-only changes
-----------------------

A frozen design keeps its RTL, scripts, constraints and settings, so that
make rebuilds its database. A change is made on a copy of the sources,
with its patches in ``eco/`` (RTL, bench and tests), and as a stage of the
top's flow (``flow/prx_top/metal_eco.tcl``) that runs the ECO's edit file
on the base's final database. The stage finds the base's signals by their
function in the base netlist (``scripts/eco_signals.py``), so that the
edit file names no net of one synthesis, maps the new logic onto the
nearest spares, joins their pins, takes up the wires of every net whose
pins change and routes those nets again, first and on guides up to
Metal4, and writes the final database, DEF and netlist. No cell is added,
removed, moved or resized, and fill stays in place. The ECO has its own
sign-off configuration with the locked limits and a ``[frozen]`` table
whose start is the base's final layout.

11.3 ECO 1
----------

ECO 1 adds ``IRQ_STATUS.REFUSED`` and its enable (interface 3 and 3.1).
``REFUSED`` is set by every access that ends with ``PSLVERR``, that is
``psel``, ``penable``, ``pready`` and the registered ``pslverr`` together, and cleared
by an accepted write to ``IRQ_STATUS`` with bit 1 set. The set wins. Its
enable is written with ``IRQ_ENABLE``. ``irq`` is the OR of both bits'
products. Bit 1 of both registers reads back through the same setup-phase
register as every read. Release 1.3 carries the change in spare cells, in
its ECO 1 layout only. From release 2.0 it is part of the RTL, and its two
registers are ordinary scan registers on the chains.

11.4 ECO 2
----------

ECO 2 rounds the lane output to nearest (section 2.4) in the partition's
metal, so that all four copies change together. In each lane the sum's
start value loses bit 19 of its fraction, which the released netlist forms
inverted in one nor gate of ``s3_first`` and ``acc_q[19]``. A spare
``nand2_1`` takes ``acc_q[19]`` and an inverted copy of ``s3_first`` that
the release already holds, and drives the nor's loads. Two spares of the
partition's 162 are used, both from the group of lane 0, and no cell is
added, removed, moved or resized.

The partition's stage (``flow/prx_part/metal_eco.tcl``) differs from the
top's of section 11.2 in how it routes. The touched nets are routed in a
scratch session read from the patched DEF, in which every other routed net
is a special net with its wiring fixed, on guides and a top layer of
Metal4. Their wiring is then put into the released DEF, whose other lines
stay as released. Only Metal1 to Metal4 and Via1 to Via3 can change, and
the supply grid, Metal5, Via4, TopVia1 and TopMetal1 stay as in release
2.0. The partition's pins and LEF and the top's DEF are unchanged, and
the top is timed and signed off again on the ECO partition's views.
Release 2.1 is release 2.0 with ECO 2.

11.5 ECO 4
----------

ECO 4 makes the line unit ignore ``line_sync`` edges outside a segment's
periods (section 2.8) in the top's metal. The line unit's raw edge, the
synchronizer's last stage and not ``line_last``, passes a spare
``mux2_1``, whose select is the sequencer's decode of the period kind
``KIND_NONE`` and whose other input is tied low. One spare of the top's 162
is used, from the group of the result banks, and no cell is added, removed,
moved or resized. The top's stage works as the partition's of section 11.4
(``flow/prx_top/eco_edit.tcl``), and also routes again the signal nets whose
wires cross the spare on Metal1 or Metal2. Only Metal1 to Metal4 and Via1
to Via3 of the top change. Release 2.3 is release 2.2 with ECO 4.
