######################
kosice-asrc interface
######################

1 Pins
======

The chip has 64 pads, 16 on each side. Its signal pins are listed below. The
clock column names the clock against which a pin is timed.

===================  =========  ======================  ========  ====================================================
Name                 Direction  Pad cell                Clock     Description
===================  =========  ======================  ========  ====================================================
``core_clk``         in         sg13g2_IOPadIn          core_clk  core clock, 115 MHz, 25 MHz for scan shift
``mclk``             in         sg13g2_IOPadIn          mclk      master clock, 24.576 MHz
``tdm_bclk``         in         sg13g2_IOPadIn          tdm_bclk  TDM bit clock, 128 fs, at most 24.576 MHz
``tdm_fsync``        in         sg13g2_IOPadIn          tdm_bclk  TDM frame sync
``tdm_sdata``        in         sg13g2_IOPadIn          tdm_bclk  TDM serial data
``spi_sclk``         in         sg13g2_IOPadIn          spi_sclk  SPI clock, at most 10 MHz
``spi_csn``          in         sg13g2_IOPadIn          none      SPI chip select, active low
``spi_mosi``         in         sg13g2_IOPadIn          spi_sclk  SPI data in
``spi_miso``         out        sg13g2_IOPadTriOut16mA  spi_sclk  SPI data out, driven while ``spi_csn`` is low
``rst_n``            in         sg13g2_IOPadIn          none      reset, asynchronous, active low
``test_mode``        in         sg13g2_IOPadIn          none      test mode, static
``scan_en``          in         sg13g2_IOPadIn          core_clk  scan enable, used while ``test_mode`` = 1
``elem_out[31:24]``  out        sg13g2_IOPadOut16mA     elem_clk  channel 3 elements
``elem_out[23:16]``  inout      sg13g2_IOPadInOut16mA   elem_clk  channel 2 elements, scan inputs 7 to 0 in test mode
``elem_out[15:8]``   out        sg13g2_IOPadOut16mA     elem_clk  channel 1 elements
``elem_out[7:0]``    out        sg13g2_IOPadOut16mA     elem_clk  channel 0 elements, scan outputs 7 to 0 in test mode
``elem_clk``         out        sg13g2_IOPadOut16mA     elem_clk  element clock, forwarded MCLK
``lock``             out        sg13g2_IOPadOut16mA     none      ratio tracker locked
``irq``              out        sg13g2_IOPadOut16mA     none      interrupt, active high
``mute``             out        sg13g2_IOPadOut16mA     none      outputs muted, active high
===================  =========  ======================  ========  ====================================================

Every side has one core VDD (sg13g2_IOPadVdd), one core VSS
(sg13g2_IOPadVss), one I/O VDD (sg13g2_IOPadIOVdd) and one I/O VSS
(sg13g2_IOPadIOVss) pad near its middle. The signal pins are placed on the
sides listed below.

=====  ================================================================================
Side   Signal pins
=====  ================================================================================
west   ``core_clk``, ``mclk``, ``tdm_bclk``, ``tdm_fsync``, ``tdm_sdata``, ``spi_sclk``
       ``spi_csn``, ``spi_mosi``, ``spi_miso``, ``rst_n``, ``test_mode``, ``scan_en``
north  ``elem_out[31:24]``, ``elem_clk``, ``lock``, ``irq``, ``mute``
east   ``elem_out[23:12]``
south  ``elem_out[11:0]``
=====  ================================================================================

Every output drives a load of 10 pF. ``lock``, ``irq`` and ``mute`` are
status outputs without a timing relation to any clock. Each follows its
register within 20 ns.

2 TDM input
===========

The TDM input carries four channels at a sample rate fs from 32 to 192 kHz,
with BCLK = 128 fs (4.096 to 24.576 MHz). The source drives ``tdm_fsync`` and
``tdm_sdata`` on the falling edge of BCLK, and the chip samples them on the
rising edge. The pins settle at most 16 ns after the falling edge, which at
24.576 MHz is 36.345 ns after the previous rising edge and 4.345 ns before
the rising edge that samples them. They change no earlier than 2 ns after
the sampling rising edge.

A frame is 128 bits in four slots of 32 bits. The first rising edge at which
``tdm_fsync`` is sampled high after it was sampled low marks bit 0 of the
frame, which is the MSB of slot 0. Slot s carries channel s as a signed
24-bit sample, MSB first, in bits 32 s to 32 s + 23, and the other eight bits
of the slot are ignored. The edge that samples bit 127 completes the frame.
Only the rising edge of ``tdm_fsync`` matters, so its width is free. A
``tdm_fsync`` rise before bit 127 starts a new frame and drops the partial
one.

The first frame completed after ``rst_n`` has index 0, and the index counts
modulo 256. After ``rst_n`` or ``tdm_srst`` ends, a frame starts only after
``tdm_fsync`` has been sampled low at least once.

When BCLK stops, in tracking and in fixed-ratio mode, ``lock`` falls 2,047
MCLK cycles after the last frame event, IRQ_FLAGS.lock_lost is set, ``mute``
rises and no requests are raised, so FRAMES, LAST_POSITION and WINDOW_ERRORS
stay as they are. When BCLK returns, the tracker reacquires and sets
``lock`` again. A frame event that reaches the tracker in the cycle in which
this timeout expires is dropped, and the tracker reacquires from the next one.

3 SPI
=====

3.1 Protocol
------------

The SPI port works in mode 0 (CPOL = 0, CPHA = 0), MSB first, with SCLK up
to 10 MHz. The chip samples MOSI on the rising edge of SCLK and also launches
MISO on the rising edge, so the master samples each MISO bit one rising edge
after its launch. A transaction starts when ``spi_csn`` falls. Its first byte
is {read, address[6:0]}, with read = 1 for a read.

A write sends 32 data bits after the address byte and is carried out after
the 32nd bit. Each further group of 32 bits in the same transaction writes the
same address again, which streams COEF_DATA.

A read has eight turnaround cycles after the address byte, then 32 data bits.
The core places the read data in a held register within 9 core cycles
(78 ns) of the request edge, synchronizer included, and the SPI logic loads it
at the last turnaround edge, 800 ns after the request at 10 MHz. A COEF_DATA
read that reaches the core while the frame in progress at a clear of
``rs_en`` still reads the coefficient SRAMs waits for that frame. At the
shortest gaps after the CTRL write its data is ready within 33 core cycles
(287 ns), which still leaves 513 ns before the load. Each further group of
40 cycles (eight turnaround, 32 data) in the same transaction reads the same
address again.

Rising SCLK edges are counted from 1 after ``spi_csn`` falls. The events of a
transaction fall on the edges listed below, for data bit 31 - j (j = 0 to 31)
of write word w or read group g (both from 0).

=======================================  ====================
Event                                    Rising edge
=======================================  ====================
read flag sampled                        1
address bits 6 to 0 sampled              2 to 8
write data bit 31 - j sampled            9 + 32 w + j
write word w carried out                 after edge 40 + 32 w
read of group 0 requested from the core  8
read of group g >= 1 requested           9 + 40 g
read data bit 31 - j launched            16 + 40 g + j
read data bit 31 - j sampled by master   17 + 40 g + j
=======================================  ====================

MISO is high impedance while ``spi_csn`` is high. While ``spi_csn`` is low it
is driven, and it is 0 outside a read data phase.

3.2 Chip select and timing
--------------------------

``spi_csn`` high ends a transaction at once. A write whose 32nd bit was not
sampled is dropped, and words already carried out stay written. A read group
that was requested is carried out even if the transaction ends before its
data, so a COEF_DATA read advances COEF_ADDR once for every requested group.

``spi_csn`` must fall at least 50 ns before the first rising SCLK edge, rise
at least 50 ns after the last rising edge, and stay high for at least
100 ns. SCLK stays low while ``spi_csn`` is high. The master changes
``spi_mosi`` on the falling edge of SCLK, and the pin settles at most 45 ns
after that edge, which at 10 MHz is 95 ns after the previous rising edge and
5 ns before the rising edge that samples it. It changes no earlier than the
sampling rising edge itself. ``spi_miso`` changes after a rising SCLK edge
and is valid at least 50 ns before the next rising edge, at which the master
samples it.

A transaction that ``rst_n`` interrupts is ignored from the fall of ``rst_n``
to the next rise of ``spi_csn``, however its bits continue, and MISO stays 0
meanwhile. After ``rst_n`` a transaction is received if ``spi_csn`` is high
for at least 8.7 ns (one core_clk period) before ``rst_n`` rises, and
``spi_csn`` may fall at once after the rise.

4 Element outputs
=================

Channel c drives ``elem_out[8c+7:8c]``, and element e of channel c is
``elem_out[8c+e]``. At each element period (four MCLK cycles, 6.144 MHz) the
quantizer level L of a channel turns on L of its eight elements, starting at
its DWA pointer p and wrapping from element 7 to element 0. The pointer then
moves to (p + L) mod 8. Level 4 is zero output. After ``rst_n`` or
``mclk_srst`` the pointers are 0.

All 32 element outputs change together on a rising MCLK edge once every four
MCLK cycles. ``elem_clk`` forwards MCLK, and the external array samples the
outputs on its rising edge. Every rising edge of ``elem_clk`` is a valid
sampling edge. The outputs are valid at least 18 ns before each rising edge of
``elem_clk`` and hold for 0 ns after it, into 10 pF.

All element outputs are 0 while ``rst_n`` or ``mclk_srst`` is held. The
first word after the release has level 4 on every channel with the pointer at
0 (0x0F0F0F0F). While the chip mutes, the levels idle around 4. ``mute`` is
high while the chip mutes and after ``rst_n``.

5 Test pins
===========

``test_mode`` = 1 selects scan. It clocks every register from ``core_clk``,
takes every reset straight from ``rst_n``, turns the output drivers of
``elem_out[23:16]`` off to use them as the scan inputs of chains 7 to 0, and
puts the scan outputs of chains 7 to 0 on ``elem_out[7:0]``. ``scan_en`` = 1
shifts the chains, at up to 25 MHz. The tester changes the scan inputs and
``scan_en`` between 1 and 12 ns after a rising ``core_clk`` edge, and the
scan outputs are valid 12 ns before the next one. ``test_mode`` is 0 in
normal operation and is changed only while ``rst_n`` is low.

6 Registers
===========

6.1 Register map
----------------

The registers are 32 bits wide, live in the core domain and are reset by
``rst_n`` only. They are listed below. Unlisted addresses read 0 and ignore
writes, and unlisted bits read 0.

=======  =============  ======  ==========  ===============================================================
Address  Name           Access  Reset       Function
=======  =============  ======  ==========  ===============================================================
0x00     ID             RO      0x41535243  chip identifier
0x01     CTRL           RW      0x00000007  soft resets, resampler enable, modes
0x02     STATUS         RO      0x00000000  lock and memory test state
0x03     IRQ_FLAGS      RW1C    0x00000000  interrupt flags
0x04     IRQ_ENABLE     RW      0x00000000  interrupt enables, same bits as IRQ_FLAGS
0x05     RATIO          RW      0x00800000  [23:0] fixed ratio fs_in / fs_out, 2\ :sup:`-24` per LSB
0x06     LOOP           RW      0x000020C8  tracker loop settings
0x07     EDGE_SLOPE     RW      0x00000000  [11:0] slope of the edge entry -1
0x08     COEF_ADDR      RW      0x00000000  [11:0] coefficient entry index
0x09     COEF_DATA      RW                  coefficient entry at COEF_ADDR
0x0A     FRAMES         RO      0x00000000  frames computed
0x0B     UNDERRUNS      RO      0x00000000  underruns counted by the MCLK side
0x0C     WINDOW_ERRORS  RO      0x00000000  requests outside the history window
0x0D     LATENCY_MAX    RW      0x00000000  [15:0] worst frame latency in core cycles, cleared by any write
0x0E     LAST_POSITION  RO      0x00000000  [25:0] position {i, p, f} of the newest request taken by the
                                            core, zero results and window errors included. Requests that
                                            arrive during ``core_srst`` leave it unchanged.
0x10     MBIST_CTRL     WO                  memory test start, reads 0
0x11     MBIST_STATUS   RO      0x00000000  memory test result
=======  =============  ======  ==========  ===============================================================

The counters are 32 bits wide and wrap around. FRAMES counts the frames whose
128 taps ran. UNDERRUNS counts in the core when the next request arrives
with its ``underrun_prev`` bit set, so the flag of a request that is not
taken (during ``core_srst``) is not counted. LATENCY_MAX saturates and is
updated at every result, including zero results.

6.2 Fields
----------

The fields of CTRL are listed below.

===  ===============  =====  =========================================================
Bit  Name             Reset  Function
===  ===============  =====  =========================================================
0    ``tdm_srst``     1      holds the TDM receiver in reset
1    ``core_srst``    1      holds ``frame_ctrl``, the engine and the lanes
2    ``mclk_srst``    1      holds the tracker, frame timer and MCLK back end
3    ``rs_en``        0      enables the resampler, and blocks coefficient access
4    ``fixed_ratio``  0      opens the tracker loop and advances the position by RATIO
5    ``mute_force``   0      mutes all channels
===  ===============  =====  =========================================================

The fields of STATUS, IRQ_FLAGS and IRQ_ENABLE are listed below. A flag is
set by its event whatever the enable, and ``irq`` is the OR of the flags
that are enabled, one core cycle later.

===  ==============  ================  ==================================
Bit  STATUS          IRQ_FLAGS event   Set when
===  ==============  ================  ==================================
0    ``lock``        ``underrun``      a result was not ready at its tick
1    ``mbist_busy``  ``window_error``  a request was outside the window
2    ``mbist_done``  ``lock_lost``     ``lock`` falls
3    ``mbist_pass``  ``mbist_done``    a march ends
===  ==============  ================  ==================================

The fields of LOOP, LAST_POSITION and MBIST_STATUS are listed below.

=============  =====  ================================================================
Register       Bits   Field
=============  =====  ================================================================
LOOP           3:0    ``kp_shift``, proportional shift of the loop
LOOP           7:4    ``ki_shift``, integral shift of the loop
LOOP           15:8   lock threshold
LAST_POSITION  25:18  history index i
LAST_POSITION  17:12  phase p
LAST_POSITION  11:0   fraction f
MBIST_CTRL     0      write 1 to start the march
MBIST_STATUS   0      busy
MBIST_STATUS   1      done
MBIST_STATUS   2      pass
MBIST_STATUS   15:8   fail, one bit per SRAM, 0 to 3 u_coef0 to 3, 4 to 7 u_hist0 to 3
=============  =====  ================================================================

6.3 Coefficient window
----------------------

A COEF_DATA access reads or writes entry COEF_ADDR in the format of the
specification (coefficient in bits 31:12, slope in bits 11:0), and COEF_ADDR
then advances by one, wrapping from 4095 to 0. The access is carried out only
while ``rs_en`` = 0 and no march runs. Otherwise a write is dropped, a read
returns 0, and COEF_ADDR stays. An access made while a frame still reads the
coefficient SRAMs waits for the end of that frame, at most 128 core cycles
after ``rs_en`` was cleared, which is shorter than the next SPI transaction.
A carried-out access takes five core cycles.

7 Operation
===========

7.1 Start-up
------------

After ``rst_n`` the soft resets are held and the resampler is off. The
coefficient image is loaded by writing COEF_ADDR = 0 and streaming 4,096
COEF_DATA words, then EDGE_SLOPE. RATIO, LOOP and ``fixed_ratio`` are set
while ``mclk_srst`` = 1. Then the soft resets are released and ``rs_en`` is
set. The tracker acquires from the first frames and sets ``lock``.

7.2 Memory test
---------------

The march starts on a write of 1 to MBIST_CTRL bit 0 while ``core_srst`` = 1
and ``rs_en`` = 0. ``mbist_busy`` is high while it runs. At its end
``mbist_done`` is set, ``mbist_pass`` is 1 when no SRAM failed,
MBIST_STATUS[15:8] marks each failing SRAM, and IRQ_FLAGS.mbist_done is set.
Every SRAM then holds zeros, so the coefficient image is loaded again. The
result stays until the next accepted start.

8 Concurrent requests
=====================

SPI accesses are carried out one at a time, in the order of the edges that
complete them. Two of them reach the core at least 900 ns (103 core cycles)
apart, which is the gap from edge 40 of a write to edge 8 of a read that
follows at the shortest ``spi_csn`` timing. A register write is carried out in
one core cycle and takes effect in the next. Requests of the core itself
(frames, counters, flags, the march) can meet an SPI access in any cycle,
because the SPI clock is asynchronous to the core.

Where requests can meet on one address or resource, the outcome is listed
below with the bench run that shows it. "Order is free" marks a meeting whose
outcome depends on which request reaches the resource first. Runs of the
top-level testbench are named by their plusarg. The unit testbenches are
``tb_core_meetings`` (four and eight lanes) and ``tb_crossing_resets`` in
``tests/unit/interface/``, ``tb_resampler`` in ``tests/unit/resampler/``,
``mbist_tb`` in ``tests/unit/mbist/``, and ``tb_spi_regs`` and
``tb_history_window`` in ``tests/unit/control/``.

===  ==========================================  ===========================================================  ===================================
No.  Meeting point                               Outcome                                                      Bench run
===  ==========================================  ===========================================================  ===================================
1    COEF_ADDR write, COEF_DATA writes and       COEF_ADDR is written. COEF_DATA writes are dropped, reads    +test=concurrent, +test=coefload,
     reads while frames are computed             return 0 and COEF_ADDR stays. The frames run on without      ``tb_spi_regs``
     (``rs_en`` = 1)                             underrun or window error.
2    COEF_DATA access while a march runs         dropped, a read returns 0, COEF_ADDR stays, the march        +test=concurrent
                                                 passes
3    COEF_DATA access in the cycles around the   dropped if the march is still busy in the cycle the access   ``tb_core_meetings``
     end of a march                              reaches the core, carried out otherwise, whole either way
4    COEF_DATA access while the frame in         waits for the last tap, then carried out. The frame keeps    ``tb_core_meetings``,
     progress at a clear of ``rs_en`` still      the old entry.                                               +test=concurrent
     reads the coefficient SRAMs
5    COEF_DATA read at the shortest gap after    returns the entry within 31 core cycles of reaching the      ``tb_core_meetings``,
     the CTRL write that cleared ``rs_en``       core, and COEF_ADDR advances by one                          +test=concurrent
6    COEF_ADDR write and a COEF_DATA access      in SPI order. An access ends within 31 core cycles, before   +test=spi
                                                 the next SPI request can reach the core.
7    CTRL write of ``rs_en`` in the cycle of a   the check uses the value before the write. The frame is      ``tb_core_meetings``
     window check                                computed and counted, or answered with zeros and not
                                                 counted, never a mix. Order is free.
8    CTRL write that releases ``core_srst`` as   a request whose synchronized toggle changes in the first     ``tb_core_meetings``,
     a request arrives                           cycle after the release or later is taken, one that          ``tb_crossing_resets``,
                                                 changes while the reset is held is not answered              +test=handshake
9    CTRL write that sets ``core_srst`` during   the frame is dropped with no result and is not counted       ``tb_core_meetings``,
     a frame                                                                                                  +test=resets
10   CTRL write that sets ``core_srst`` in the   the result is delivered and counted in FRAMES                ``tb_core_meetings``
     cycle of a frame's result
11   EDGE_SLOPE write while a frame reads the    the frame uses the old or the new slope, whole. Order is     ``tb_core_meetings``
     edge entry (phase 63)                       free.
12   LATENCY_MAX write in the cycle a frame      the clear acts in the cycle after the write is carried out.  ``tb_core_meetings``
     completes                                   A frame that completes in that cycle or later is kept, an
                                                 earlier one is cleared.
13   IRQ_FLAGS write 1 to clear in the cycle of  the new event wins and the flag stays set. An event one      ``tb_core_meetings``
     a new event                                 cycle earlier is cleared. Shown for all four flags.
14   IRQ_ENABLE or IRQ_FLAGS write and ``irq``   ``irq`` is the OR of the enabled flags one core cycle        ``tb_core_meetings``
                                                 later, in every cycle
15   register read in the cycle its value        the old or the new value, whole. Order is free. Shown for    ``tb_core_meetings``,
     changes                                     FRAMES, UNDERRUNS, WINDOW_ERRORS, LATENCY_MAX and            +test=concurrent
                                                 LAST_POSITION.
16   RATIO, LOOP or ``fixed_ratio`` write with   taken at the release                                         +test=workload
     ``mclk_srst`` = 1
17   RATIO, LOOP or ``fixed_ratio`` write with   not allowed, the tracker is undefined until the next         none, a rule of use
     ``mclk_srst`` = 0                           ``mclk_srst``
18   ``mute_force`` write                        synchronized, reaches the noise shapers within three MCLK    +test=lockloss
                                                 cycles
19   write to a read-only or unlisted address    ignored                                                      +test=concurrent, +test=spi
20   MBIST start while ``core_srst`` = 0 or      ignored, STATUS and MBIST_STATUS unchanged, no flag          +test=mbist, +test=resets
     ``rs_en`` = 1
21   MBIST start while a march runs              ignored, the march is not restarted                          ``mbist_tb``, +test=mbist
22   MBIST start in traffic with the core held   accepted. The march takes its 5,132 cycles and passes while  +test=concurrent
                                                 frames arrive and requests go unanswered.
23   CTRL write that releases the core during a  the march runs on and passes. The resampler reads undefined  +test=concurrent
     march                                       data until it ends.
24   TDM frame while a march runs                the newest one is written in the cycle after the march       ``tb_resampler``,
                                                 ends, with eight lanes in the first cycle after it in which  ``tb_core_meetings``
                                                 the history is idle. A frame that arrives while that write
                                                 waits is written after it.
25   port B read and port A write on one         cannot occur, the window check keeps them at least seven     ``tb_core_meetings``,
     history address                             addresses apart. A TDM frame in any cycle of a frame at lag  ``tb_resampler``
                                                 8 or 119 leaves its result unchanged.
26   port A read (eight lanes) and a history     cannot occur, writes wait for the idle part of the frame     ``tb_core_meetings``,
     write                                                                                                    ``tb_resampler``
27   request while ``rs_en`` = 0                 answered at once with zero samples, not counted              +test=window, ``tb_history_window``
28   request on a frame not written since        zero samples with window_error, counted, frame muted,        +test=window, ``tb_history_window``
     ``rst_n``                                   tracker reacquires
29   ``rs_en`` set while BCLK is stopped         no request once ``lock`` has fallen, ``mute`` stays high     +test=window
30   request during ``core_srst``                not answered, the MCLK side counts an underrun               +test=resets, +test=handshake
31   result during ``mclk_srst``                 discarded                                                    ``tb_crossing_resets``,
                                                                                                              +test=handshake
32   soft reset of a receiving domain in each    a transfer whose synchronized toggle changes while the       ``tb_crossing_resets``,
     cycle of a toggle crossing                  receiver is held is dropped. One that changes in the first   +test=handshake
                                                 cycle after the release or later is taken, once.
33   soft reset of a sending domain in each      no toggle changes while the sender is held, so no transfer   ``tb_crossing_resets``,
     cycle of a toggle crossing                  is created                                                   +test=handshake
34   ``rst_n`` asserted in each cycle of a       toggle, synchronizer, reference and held word are cleared    ``tb_crossing_resets``
     toggle crossing                             at once. After the release the receiver takes only
                                                 transfers sent after it.
35   ``rst_n`` during an SPI read, around its    the rest of the read shifts zeros and MISO stays 0 up to     ``tb_crossing_resets``, +test=spi
     request and around the load of its data     the ``spi_csn`` rise. The next read is whole.
36   ``rst_n`` during an SPI write               the rest of it is ignored up to the next ``spi_csn`` rise    +test=spi
37   ``spi_csn`` fall within one core_clk        the transaction is received or ignored up to the next        +test=spi
     period before ``rst_n`` rises               ``spi_csn`` rise. Order is free.
38   soft reset during an SPI read               no effect on the SPI transaction or the registers.           +test=concurrent, +test=resets
                                                 ``mclk_srst`` drops ``lock`` and sets lock_lost.
39   ``rst_n`` during a march                    the march stops, MBIST_STATUS reads 0, and a new start runs  +test=resets
                                                 a whole march
===  ==========================================  ===========================================================  ===================================

Case 10 failed on the RTL at freeze. A ``core_srst`` that took effect in the
cycle in which a frame's result was written let the result reach the MCLK
side but left FRAMES one short. ``frame_ctrl`` now counts every result that
it writes, soft reset or not.
