.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and transfer rules
.. ---------------------------------------------------------------------------

=========================
Rangiora-PRX interface
=========================

1 Top ports
===========

The ports of ``prx_top`` are listed by interface in the following table.
Budgets count from the mean clock arrival at the port registers.

==================  =====  ======  ========  ========  ===================================
Port                Dir    Width   Edge      Clock     Budget and use
==================  =====  ======  ========  ========  ===================================
``clk_a``           in     1       north     (clock)   133.12 MHz, protocol A
``clk_b``           in     1       north     (clock)   96 MHz, protocol B
``pclk``            in     1       north     (clock)   25 MHz APB clock
``scan_clk``        in     1       north     (clock)   25 MHz, shift only
``core_clk_out``    out    1       north     core      forwarded core clock, rising edge
``core_rst_n``      in     1       north     async     core, clk_a and clk_b reset, low active
``presetn``         in     1       north     async     APB reset, low active
``afe_data``        in     1548    south     core      input 3.5 ns
``afe_convert``     out    1       south     core      output 3.1 ns
``res_data``        out    32      north     core      output 3.1 ns
``res_valid``       out    1       north     core      output 3.1 ns
``res_last``        out    1       north     core      output 3.1 ns
``res_ready``       in     1       north     core      input 3.1 ns
``paddr``           in     12      north     pclk      input 20 ns
``psel``            in     1       north     pclk      input 20 ns
``penable``         in     1       north     pclk      input 20 ns
``pwrite``          in     1       north     pclk      input 20 ns
``pwdata``          in     32      north     pclk      input 20 ns
``prdata``          out    32      north     pclk      output 20 ns
``pready``          out    1       north     pclk      output 20 ns
``pslverr``         out    1       north     pclk      output 20 ns
``irq``             out    1       north     pclk      output 20 ns, level
``line_sync``       in     1       north     async     display line sync, rising edge
``test_mode``       in     1       north     static    1 in scan modes
``scan_en``         in     1       north     scan_clk  1 while shifting
``scan_in``         in     8       north     scan_clk  chain inputs
``scan_out``        out    8       north     scan_clk  chain outputs
==================  =====  ======  ========  ========  ===================================

``line_sync`` is sampled by a two-flop synchronizer on core, which runs as
slow as 10.416 ns (``clk_b``). It must stay high for at least 11 ns and low
for at least 11 ns, one ``clk_b`` period with the first stage's setup and
hold. A shorter pulse or gap can fall between two core edges, and two lines
then merge into one.

1.1 AFE sample bus
------------------

Electrode e (0 to 128) occupies ``afe_data[12e+11:12e]``, two's complement.
``afe_convert`` is high for one core cycle at the start of each prime and
sample period (specification, section 3.1). The AFE presents the words of
that conversion before the capture edge that starts the next period, 256
core cycles after the strobe, within the input budget of 3.5 ns, and holds
them until after that edge.
A strobe that is not followed by a capture (the conversion in flight at a
STOP or SWITCH) is discarded by the block.

The AFE pins lie on the south edge in electrode order from west to east.
Bit b of electrode e has the pin position given in the following table,
where p is the partition and x0 the west edge of that partition's pin row.

=============================  ==================================================
Electrode                      Position
=============================  ==================================================
e = 32p + k, k = 1 to 31       under partition p, x = x0 + (12(k-1) + b + 0.5) pitch
e = 0                          under partition 0, west of electrode 1
e = 32p, p = 1 to 3            channel between partitions p-1 and p, bit order west to east
e = 128                        under partition 3, east of electrode 127
=============================  ==================================================

The exact pin coordinates are written from the final DEF by ``make
pin-order`` to ``runs/afe_pin_order.csv`` (electrode, bit, x in um, layer).

1.2 Result stream
-----------------

A word is transferred on a rising edge of core at which ``res_valid`` and
``res_ready`` are both 1. Once raised, ``res_valid`` stays high and
``res_data`` and ``res_last`` stay unchanged until the word is transferred.
A symbol is 1,024 words, and ``res_last`` is 1 on the last. ``res_ready`` may
change in any cycle, and the stream waits for it without limit until the
next dump, which then overruns (specification, section 3.4).

Each word is one I or Q sum of a channel and tone, accumulated over the
symbol from the channel's filtered output ``y`` (specification, sections
2.4 and 2.5). From ECO 2 (release 2.1) ``y`` rounds the filter's sum to
nearest, with ties up, where release 2.0 and earlier truncate it. The
words of the two forms therefore differ for the same input, and a
reference that checks the stream must follow the form of the release.

1.3 Forwarded clock
-------------------

``core_clk_out`` is core as it leaves the block, and the receiver of the
result stream and the AFE are clocked from it. Both use only its rising
edge, on which the receiver takes each word and the AFE takes
``afe_convert``. The clock tree between the mux and the port distorts the
duty cycle, so the phases at the port differ from the 3.75 ns minimum of
the mux output. The minimum high and low phases at the port are given in
the following table. They are derived from the switch simulation in the
integration notes (section 3.3).

======  ================  ===============
Corner  Minimum high, ns  Minimum low, ns
======  ================  ===============
slow    3.89              3.60
typ     3.83              3.65
fast    3.80              3.68
======  ================  ===============

2 Partition ports
=================

The ports of ``prx_part`` are listed in the following table. Flags are
registered by the partition at edge -1 of the period (specification,
section 4.1).

=====================  =====  =====  =======  ===============================================
Port                   Dir    Width  Edge     Use
=====================  =====  =====  =======  ===============================================
``clk``                in     1      north    gated core clock
``rst_n``              in     1      north    core reset from the top's synchronizer, re-synchronized inside
``afe_data``           in     396    south    words 0 to 32, word 0 at the west end
``cm_psum``            out    18     north    partial sum, valid from edge 2
``bc_valid``           in     1      north    broadcast word strobe
``bc_addr``            in     5      north    0 to 15 taps, 16 + 2i cosine and 17 + 2i sine of tone i
``bc_data``            in     16     north    tap or NCO value (NCO values sign-extended)
``ctl_sample``         in     1      north    start of a sample or flush period, one cycle
``ctl_flush``          in     1      north    with ``ctl_sample``, a flush period
``ctl_sym_first``      in     1      north    with ``ctl_sample``, first sample of a symbol
``ctl_frame_first``    in     1      north    with ``ctl_sample``, first sample of a segment
``ctl_adapt``          in     1      north    with ``ctl_sample``, weights may adapt
``ctl_mu``             in     4      north    LMS step shift minus 8, static in a frame
``ctl_edge``           in     1      north    1 on the partition that adds electrode 128
``acc_valid``          out    1      north    dump word strobe
``acc_data``           out    32     north    dump word
``test_mode``          in     1      north    scan test
``scan_en``            in     1      north    scan shift enable
``scan_in``            in     8      north    chain inputs
``scan_out``           out    8      north    chain outputs
=====================  =====  =====  =======  ===============================================

The top drives ``bc_valid`` with word j (j = 0 to 23) of a sample in the cycle
before edge 6+j of that sample. ``acc_valid`` is high for 256 consecutive
cycles in a dump, word i at the address given in the specification, section
2.7.
From ECO 2 (release 2.1) the dump words are sums of the rounded ``y``, as
the result words are (section 1.2).

3 Registers
===========

The APB slave decodes ``paddr[11:2]``. Accesses take two cycles with
``PREADY`` high and no wait state. Read data is registered on the rising
``pclk`` edge that ends the setup phase, so a read returns the state before
that edge. A read of an address not listed returns 0. A write to it, or to
a read-only register (``STATUS``, ``OVERRUN_COUNT``, ``LINE_PERIOD``,
``TAP_DELAY``), is ignored, both without error. All registers reset to the
values in the table on ``presetn``.

``presetn`` is released to the registers through a two-stage synchronizer
in ``pclk``, and ``PREADY`` is low until its second stage is high. An access
whose setup phase falls on the first rising ``pclk`` edge after the release
therefore waits one cycle in its access phase, and then completes by the
field rules of section 3.1 as they stand at its end: a refused write ends
with ``PSLVERR`` and stores nothing, an accepted one is stored, and a read
returns the reset value. A release within the clock tree's delay after a
rising edge at the port is still taken by that edge, and an access with
its setup phase on the next edge then completes by the same rules without
the wait state (integration notes 4). Release 1.3 and earlier lost
``PSLVERR`` in that wait state and stored the write.

==========  ===================  ======  ===========  ==============================================
Address     Name                 Access  Reset        Fields
==========  ===================  ======  ===========  ==============================================
0x000       ``CTRL``             W       0            [0] START, [1] STOP, [2] SWITCH; reads 0
0x004       ``STATUS``           R       see below    [0] RUNNING, [1] PROTOCOL, [2] CMD_BUSY,
                                                      [3] CORE_RESET, [4] PERIOD_VALID
0x008       ``IRQ_STATUS``       R/W1C   0            [0] OVERRUN, [1] REFUSED
0x00C       ``IRQ_ENABLE``       RW      0            [0] OVERRUN, [1] REFUSED
0x010       ``CONFIG``           RW      0x0000_4420  [0] LINE_LOCKED, [7:4] MU, [10:8] CM_GAIN,
                                                      [15:12] CM_SHIFT
0x014       ``FRAME``            RW      0x00FF_0408  [7:0] SAMPLES, [15:8] SYMBOLS, [23:16] TRAIN
0x018       ``OVERRUN_COUNT``    R       0            [15:0] overruns since core reset, saturating
0x01C       ``LINE_PERIOD``      R       0            [15:0] L, samples with 4 fraction bits
0x040+4i    ``NCO_A[i]``         RW      0            [23:0] phase increment of tone i, protocol A
0x050+4i    ``NCO_B[i]``         RW      0            [23:0] phase increment of tone i, protocol B
0x080+4t    ``DELAY_A[t]``       RW      8t           [7:0] delay of tap t (1 to 15), protocol A
0x0C0+4t    ``DELAY_B[t]``       RW      8t           [7:0] delay of tap t (1 to 15), protocol B
0x100+4t    ``TAP_DELAY[t]``     R       0            [7:0] delay of tap t in use by core (0 to 15)
==========  ===================  ======  ===========  ==============================================

``DELAY_A[0]`` and ``DELAY_B[0]`` (addresses 0x080 and 0x0C0) do not exist,
since tap 0 has no delay. They behave as addresses not listed, so a write of
0 there is ignored without error, and ``TAP_DELAY[0]`` reads 0. ``STATUS``
resets to ``CORE_RESET`` as core reports it and the other bits 0. The reset
of ``FRAME`` gives 8 samples, 4 symbols and continuous training.

3.1 Field rules
---------------

The following table lists the values that are refused. A refused write
returns ``PSLVERR`` and changes nothing.

=========================  ==================================================
Register                   Refused
=========================  ==================================================
``CTRL``                   more than one of bits 2:0 set; a command
                           while ``CMD_BUSY``; any command while
                           ``CORE_RESET``
``FRAME``                  ``SAMPLES`` below 8
``DELAY_A``, ``DELAY_B``   a delay of 0
``CONFIG``, ``FRAME``,     any write while a START is in flight
``NCO_*``, ``DELAY_*``
=========================  ==================================================

Bits 31:3 of ``CTRL`` are ignored, so a write of 0x9 is a START. A write
with bits 2:0 at 0 is accepted and does nothing.

Every access that ends with ``PSLVERR`` sets ``IRQ_STATUS.REFUSED``, for
systems whose bus bridge does not pass ``PSLVERR`` on. A W1C write of bit 1
clears it, and a refusal in the same cycle as the clear leaves it set.
``REFUSED`` and its enable are in the RTL from release 2.0, in every
layout. Release 1.3 carries them only in its ECO 1 layout, in spare cells
(specification 11.3). In release 1.3's base layout, and in releases up to
1.2, bit 1 of both registers reads 0, writes to it are ignored, and a
refusal sets nothing.

3.2 Status transfer
-------------------

``RUNNING``, ``PROTOCOL``, ``PERIOD_VALID``, ``OVERRUN_COUNT``,
``LINE_PERIOD`` and ``TAP_DELAY`` are copied from core under a toggle
handshake, one snapshot at a time. The pclk side copies a snapshot on the
third pclk edge after core took it, or on the fourth where the toggle's
synchronizer resolves late, and core takes the next snapshot on the third or
fourth core edge after that copy. Counted back from the edge that ends a
read's setup phase (section 3), every field but ``TAP_DELAY`` returns core's
values from at most 6 pclk cycles earlier (240 ns) with core on ``clk_a``,
and at most 7 (280 ns) with core on ``clk_b``, where four core cycles exceed
a pclk cycle and a copy can land one edge later. ``TAP_DELAY`` can in
addition keep the delays from before a load of line-locked delays for the
load's 16 core cycles. A read of ``TAP_DELAY[t]`` therefore returns tap t's
delay from before or after a load, never another tap's.

The first copy after ``presetn`` holds a snapshot that core took around the
start of that reset, and the bound holds from the next copy on. After a core
reset the fields read their reset values until the first snapshot taken
after the release has been copied (specification 7).

An overrun in core sets ``IRQ_STATUS.OVERRUN`` through the same handshake.
``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

4 Requests that meet
====================

The outcome wherever requests can meet on one address or resource is given
in the following table.

============================================  ==========================================================
Case                                          Outcome
============================================  ==========================================================
configuration write while a frame runs        accepted in the APB register; takes effect at the next START
configuration write while a START is in       refused with ``PSLVERR``
flight
START, then configuration, then START         each START uses the values written before it
a second command while ``CMD_BUSY``           refused with ``PSLVERR``
STOP or SWITCH while one of its kind is       waits in its handshake with ``CMD_BUSY`` set until the
pending in a frame                            pending one has acted (a SWITCH once core runs on the new
                                              clock), and every other command is refused meanwhile
STOP and SWITCH pending at one symbol end     one flush; the frame ends and the clock switches after it
SWITCH during a dump or the stream            taken at the next symbol end; the stream keeps its words
                                              and continues on the new clock
SWITCH while idle                             the clock switches at once
SWITCH taken after the flush that ends a      the clock switches when the frame has ended, once the
frame                                         stream has drained
START while running, STOP while idle          no effect
stream not drained when the next dump begins  the new symbol is dropped, ``OVERRUN`` set, count +1
``res_ready`` low for a long time             words wait; no word is lost or repeated
W1C write and a new overrun in one cycle      the bit stays set
W1C write and a new refusal in one cycle      the bit stays set; cannot occur at the ports,
                                              since a write to ``IRQ_STATUS`` is never refused
``core_rst_n`` during a dump or the stream    the symbol is lost, ``res_valid`` falls within 5 ns
``presetn`` during a frame                    the frame continues; registers return to reset values
``presetn`` while a START is in its           the START is lost, or starts a frame with the
handshake                                     configuration written before it or with the registers'
                                              reset values, depending on timing, never a mixture
setup phase on the first ``pclk`` edge after  one wait state, then the field rules apply (section 3)
``presetn`` is released
============================================  ==========================================================
