##########################
kosice-asrc specification
##########################

1 Design
========

kosice-asrc converts four 24-bit TDM channels at sample rates from 32 to
192 kHz to 384 kHz with a polyphase resampler, raises them to 6.144 MHz with
two halfband stages and a CIC interpolator, and drives 32 unit DAC elements
through four fifth-order, nine-level noise shapers with data-weighted
averaging. The chip is one flat level, ``asrc_chip``, in IHP SG13G2. It holds
the 64 pads, the scan pad multiplexers and the core ``asrc_core``, which
contains the logic and eight SRAM macros.

A flat level was chosen because a lane is one history macro and about 4,400
cells. Hardening it would fix the lane count and add abstracts and split IR
and antenna budgets, with no gain in timing.

1.1 Signal path
---------------

The units of the core are listed below in the order of the signal path. Each
is one module in its own file.

=================  ====================  ========  ====================================================================
Module             Instance              Clock     Function
=================  ====================  ========  ====================================================================
``tdm_rx``         ``u_tdm``             tdm_bclk  deserializer, held frame words, frame index and frame toggle
``hist_writer``    ``u_hist_writer``     core_clk  writes each frame into port A of the four history SRAMs
``ratio_tracker``  ``u_tracker``         mclk      input position, second-order loop, lock, reacquisition, fixed ratio
``frame_timer``    ``u_frame_timer``     mclk      frame tick every 64 MCLK cycles, request word, result intake
``frame_ctrl``     ``u_frame_ctrl``      core_clk  request intake, window check, tap sequencer, frame monitor
``coef_engine``    ``u_coef_engine``     core_clk  bank addressing, mirror, slope interpolation, broadcast
``mac_lane``       ``g_lane[N].u_lane``  core_clk  history read, two-stage multiplier, carry-save accumulator, rounding
``result_buffer``  ``u_result_buffer``   core_clk  two-frame result buffer read by the MCLK domain
``hb_interp``      ``u_hb``              mclk      two halfband interpolators, 384 kHz to 1.536 MHz
``cic_interp``     ``u_cic``             mclk      CIC interpolator by four, 1.536 to 6.144 MHz
``noise_shaper``   ``u_shaper0..3``      mclk      fifth-order nine-level modulator, one per channel
``dwa``            ``u_dwa0..3``         mclk      element rotation and element output registers
``spi_slave``      ``u_spi``             spi_sclk  mode-0 shift logic and held request
``reg_bank``       ``u_regs``            core_clk  registers, coefficient window, interrupt
``mbist_ctrl``     ``u_mbist``           core_clk  march controller for all eight SRAMs
=================  ====================  ========  ====================================================================

SRAMs, clock gates, clock multiplexers and synchronizers are used only
through the wrappers ``coef_sram``, ``hist_sram``, ``clock_gate``,
``clock_mux``, ``sync_cell`` and ``reset_sync``.

A completed TDM frame carries four samples and an 8-bit frame index.
``hist_writer`` writes the samples at that index into the history SRAM of
each channel, so the history holds the last 256 input samples of every
channel. The ratio tracker keeps the position of the next output sample in
input samples and, every 64 MCLK cycles (384 kHz), ``frame_timer`` sends it
to the core as a request. The core computes one output sample per channel
from 128 taps and places the four results in the result buffer. The MCLK
domain takes them one frame later and passes them through the halfbands, the
CIC and the noise shapers to the element outputs.

1.2 Resampler arithmetic
------------------------

Input samples x are signed 24-bit values with full scale at 2\ :sup:`23`. A
request holds the position of the output sample as an 8-bit history index i,
a 6-bit phase p and a 12-bit fraction f. The output of one channel is

    y = sat24((acc + 2\ :sup:`18`) >>> 19),  acc = sum over k = 0..127 of x[i - k] * hc(k)

where hc(k) is the coefficient of tap k interpolated at prototype index
n = 64 k + p with the stored entry e and fraction g of section 5.2:

    hc(k) = sat20(coef[e] + ((g * slope[e] + 512) >>> 10))

Shifts are arithmetic, and sat20 and sat24 saturate to the signed 20-bit and
24-bit ranges. The accumulator has 51 bits, so the sum is exact for any
image loaded over SPI. With eight lanes, lanes 2c and 2c+1 accumulate the
even and odd taps of channel c, and their carry-save sums are added before
the rounding above, so the result is bit-exact for both lane counts.

The error bounds of an interpolated coefficient are listed below in units of
its LSB (2\ :sup:`-19`). The reference model checks every coefficient over
both halves, all 64 phases and f = 0, 1, 2048 and 4095 against them.

==================================================  ========  ==========
Source                                              Bound     Worst seen
==================================================  ========  ==========
coefficient, slope and product rounding             3.0 LSB   2.63 LSB
linear interpolation against the continuous design  31.2 LSB
total                                               34.2 LSB  31.9 LSB
==================================================  ========  ==========

With all 128 taps at full scale and the worst signs, the output error stays
below 8.4e-3 of full scale (-41.6 dBFS). This is a coherent worst case set by
the linear interpolation, not a noise floor.

1.3 MCLK back end
-----------------

The back end runs on MCLK and takes the four 384 kHz results of each frame.
Its stages are listed below.

============  =========  ========================  ==========================================
Stage         Rate out   Arithmetic                Function
============  =========  ========================  ==========================================
halfband 1    768 kHz    shared multiplier         23 taps, 107.5 dB image rejection
halfband 2    1.536 MHz  shared multiplier         15 taps, 123 dB image rejection
CIC           6.144 MHz  adders only               order 3, R = 4, M = 1, gain 16
noise shaper  6.144 MHz  shifts and adders         fifth order, nine levels, saturating state
DWA           6.144 MHz  none                      rotation over eight unit elements
============  =========  ========================  ==========================================

Both halfbands are symmetric with a centre tap of 1/2 and 18-bit
coefficients at 2\ :sup:`-17`. Halfband 1 uses 80910, -21009, 7511, -2339,
526 and -63, and halfband 2 uses 78744, -16312, 3502 and -398. Each output is
y = sat24((acc + 2\ :sup:`16`) >>> 17) from a 44-bit accumulator. The
passband is 0 to 86 kHz (0.45 x 192 kHz), with a ripple of 4e-6 in halfband 1.
One Booth multiplier serves both halfbands in 56 of the 64 cycles of a
frame, and each history advances one place a cycle so that the multiplier
reads fixed registers. The CIC output equals that of integrators wrapping
modulo 2\ :sup:`28`, computed as a polyphase sum of the last three inputs
with the weights 1, 3, 6, 10, 12, 12, 10, 6, 3, 1. The output is
(v + 8) >>> 4, which needs no saturation because every tap of its impulse
response is positive.

The noise shaper is a chain of five integrators with feedback and an input
feed into every integrator, so its signal transfer is 1, and the peak gain of
its noise transfer is 1.506. The input s is scaled by 3/4 (s - (s >>> 2)), so
every 24-bit input stays in the stable range, and the shaper recovers after
overload. The states x1 to x5 are 26 bits with an LSB of 2\ :sup:`-24` of
full scale and saturate at twice full scale. With u = (scaled input) << 1,
the level is L = clamp(((x5 + u + 2\ :sup:`21`) >>> 22) + 4, 0, 8), and each
update is

    x\ :sub:`i` = sat26(x\ :sub:`i` + a\ :sub:`i` u + (x\ :sub:`i-1` >>> s\ :sub:`i-1`) - a\ :sub:`i` ((L - 4) << 22))

with the coefficients listed below. The middle term is absent for i = 1. L
and the states are computed from the stored input, which then loads the new
sample. The level is ready one MCLK cycle after an update, and the four
integrator updates share one adder over the rest of the element period. Each product is a sum of arithmetic shifts, rounded down.

=  ==================  ===========
i  a\ :sub:`i`         s\ :sub:`i`
=  ==================  ===========
1  1 - 2^-2 - 2^-4     4
2  2^-1 + 2^-3 + 2^-5  3
3  2^-1 + 2^-3 - 2^-5  2
4  2^-1 + 2^-3 + 2^-7  1
5  1 - 2^-2 + 2^-4
=  ==================  ===========

The quantizer level L (0 to 8) stands for (L - 4) / 4 of full scale. In the
reference model the states stay below 0.35 of full scale for tones up to
0 dBFS, DC, full-scale squares and random samples, so the saturation is a
safety net. The in-band (20 kHz) SQNR of the model through the whole back end
is listed below for a 1031.25 Hz tone at the 384 kHz input.

===========  ========
Input level  SQNR
===========  ========
0 dBFS       146.3 dB
-1 dBFS      146.9 dB
-6 dBFS      147.8 dB
-60 dBFS     90.0 dB
===========  ========

An element period is four MCLK cycles. Noise shaper c updates at the end of
cycle c of the period, so each quantizer-to-feedback loop closes in one MCLK
cycle without a multicycle path. Noise shaper c also takes ``mute`` as it
stands in cycle c. The DWA of each channel sets elements p,
p + 1 up to p + L - 1 (mod 8) to 1 and then moves its pointer to
p = (p + L) mod 8. All 32 element output registers load together at the end
of cycle 0 of the period and hold until the end of cycle 0 of the next.
Periods are counted from the first one after the MCLK domain leaves reset,
and the element word of period q is output q of the reference model, which
starts with level 4 on every channel. A CIC output of period q sets the
element word of period q + 3.

The chip mutes while the MCLK domain is in reset, while ``mute_force`` is
set, while the tracker is not locked, and for the frame period that follows
the tick at which a window-error result is taken. The noise-shaper inputs are
then forced to zero, and the outputs idle around level 4. The bit-exact
numerics are those of the reference model.

2 Clocks and modes
==================

2.1 Clocks
----------

The chip has four clock pins and one forwarded clock. All four pin clocks are
mutually asynchronous. The SDC names and periods are listed below.

=========  ===================  ===========  ===============================================================
SDC clock  Source               Period (ns)  Registers
=========  ===================  ===========  ===============================================================
core_clk   pad ``core_clk``     8.695        history writes, coefficient engine, MAC lanes, registers, MBIST
mclk       pad ``mclk``         40.69        tracker, frame timer, halfbands, CIC, noise shapers, DWA
tdm_bclk   pad ``tdm_bclk``     40.69        TDM receiver (128 fs, so 244.14 ns at 32 kHz)
spi_sclk   pad ``spi_sclk``     100          SPI shift logic
elem_clk   output ``elem_clk``  40.69        generated from mclk, divided by 1 (forwarded MCLK)
=========  ===================  ===========  ===============================================================

In shift mode ``core_clk`` runs at 25 MHz (40 ns). The setup uncertainty is
3% of each period and the hold uncertainty is 50 ps.

2.2 Modes
---------

The three sign-off modes are set by case analysis, as listed below.

=====  =============  ===========  ==================  ========
Mode   ``test_mode``  ``scan_en``  MBIST run register  core_clk
=====  =============  ===========  ==================  ========
func   0              0            0                   8.695 ns
shift  1              free         free                40 ns
mbist  0              0            1                   8.695 ns
=====  =============  ===========  ==================  ========

The MBIST run register is the flop ``u_core/u_mbist/run_q``. Every BIST
output of ``mbist_ctrl`` is gated with it, so in func the SRAM BIST pins are
constant and their paths drop out, and in mbist the paths through the BIST
pins are timed at 115 MHz. The SRAM Liberty has no arcs on BIST_EN and times
DOUT only from the functional clock pin. For that reason each SRAM wrapper
drives CLK and BIST_CLK from one net, and the BIST_EN changes are made safe
by idle cycles (section 12).

Shift mode leaves ``scan_en`` free, so that it times both the shift cycles
and the capture cycle in which ``scan_en`` is low and every register, of
whatever functional domain, is clocked from ``core_clk``. A capture cycle
exercises the paths between the functional domains as single-clock paths,
and their hold between the clock trees is checked there at both corners.

In ``test_mode`` the clock multiplexers (``clock_mux``) clock every mclk,
tdm_bclk and spi_sclk register from ``core_clk``, the reset synchronizers
pass ``rst_n`` straight through, and the SPI shift logic is reset by
``rst_n`` alone. Clock gates take ``scan_en`` as their test enable.

3 Resets
========

3.1 What each reset clears
--------------------------

``rst_n`` resets the whole chip. It is asserted asynchronously in every domain
and released through a ``reset_sync`` in the core, MCLK and BCLK domains
(``rst_core_n``, ``rst_mclk_n``, ``rst_bclk_n``). The SPI logic is reset by
``spi_rst_n``. It falls with ``rst_n``, and when ``rst_n`` interrupts a
transaction it stays low until ``spi_csn`` rises, so the rest of that
transaction is ignored. The SPI shift logic is also reset while ``spi_csn`` is
high. Both resets are released asynchronously while SCLK is idle, as derived
in section 3.2. The soft resets are bits of CTRL. Each one clears the datapath
of one domain alone, as listed below.

================  ========  ==================================================  ===================================================================================================
Reset             Domain    Clears                                              Keeps
================  ========  ==================================================  ===================================================================================================
``rst_n``         all       every register, MBIST results included              SRAM contents
``spi_csn`` high  spi_sclk  bit position, shift register, MISO                  held request and its toggle
``tdm_srst``      tdm_bclk  frame position (bit counter, fsync history)         held samples, frame index, frame toggle
``core_srst``     core_clk  ``frame_ctrl``, engine frame path, lanes            ``hist_writer`` and its count in ``frame_ctrl``, registers, coefficient access, MBIST, held results
``mclk_srst``     mclk      tracker, frame timer, halfbands, CIC, shapers, DWA  request word and toggle, result synchronizer and reference
================  ========  ==================================================  ===================================================================================================

A soft reset never clears a crossing toggle, its receiving synchronizer and
reference flop, a held word or the TDM frame index, which only ``rst_n``
resets. When a soft reset ends, the receiving side of each crossing takes the
synchronized toggle value it holds at that moment as its reference. A toggle
change that reaches it later is a new transfer and is accepted, even in the
first cycle after the reset. A reset of one side therefore never creates or
loses a transfer. ``tdm_srst`` and ``mclk_srst`` reach their domains through
a ``sync_cell`` on the inverted bit, so each domain also stays held for two
cycles after ``rst_n`` is released. ``core_srst`` is a core-domain bit and
clears the frame datapath of the core at the next edge. ``hist_writer`` keeps
writing frames during ``core_srst``, so the history stays whole and the
first request after the release passes the window check. It pauses only
while a march runs, and then writes the newest frame that arrived.

Because ``rst_n`` clears the registers that drive the SRAM inputs
asynchronously, a word written in the cycle in which ``rst_n`` falls may be
corrupted. The coefficient image is reloaded after an ``rst_n`` that
interrupted a coefficient load. During resampling the coefficient SRAMs are
only read, so their contents are safe.

3.2 Minimum lengths
-------------------

Each reset must last for three edges of every clock it clears and for every
handshake it interrupts. Three edges cover the two synchronizer stages and
the clearing edge of a soft reset, and they flush an SRAM access in flight
(request, macro, capture) under ``rst_n``. The slowest clock is BCLK at
32 kHz x 128 = 4.096 MHz (244.14 ns). SCLK needs no edges, because the SPI
reset is asserted without a clock and released by core_clk. The figures are
listed below.

=============  ========================  =========================================================  ========
Reset          Three edges               Handshake it interrupts                                    Minimum
=============  ========================  =========================================================  ========
``rst_n``      3 x 244.14 ns = 732.4 ns  none inside, both ends are cleared                         733 ns
``tdm_srst``   3 x 244.14 ns = 732.4 ns  none, the partial frame is dropped                         733 ns
``core_srst``  3 x 8.695 ns = 26.1 ns    none, the frame in progress is dropped                     27 ns
``mclk_srst``  3 x 40.69 ns = 122.1 ns   request in flight, 8.7 + 160 x 8.695 + 122.1 = 1,522.0 ns  1,645 ns
=============  ========================  =========================================================  ========

The request handshake under ``mclk_srst`` lasts one core cycle to the first
synchronizer stage, at most 160 core cycles of frame latency and three MCLK
edges to take the result toggle, so its result returns while the reset is
still held. The same length covers the 16 MCLK cycles that the halfband 1
history needs to fill with zeros. Two CTRL writes are at least 32 SCLK
periods apart (3.2 us at 10 MHz), so a soft reset that one write sets and the
next clears always meets its minimum. ``tdm_srst`` acts only while BCLK runs.

``spi_rst_n`` is high while ``rst_n`` is high, unless ``spi_csn`` is low and
the flag ``spi_hold_q`` is set. The flag is a core_clk flop with no reset.
While ``rst_core_n`` is low it is set when a ``sync_cell`` shows ``spi_csn``
low and cleared when it shows ``spi_csn`` high. Afterwards it can only clear,
which it does once the synchronizer shows ``spi_csn`` high. Its last sample in
reset is taken at the last core_clk edge before ``rst_n`` rises. A transaction
is therefore received after ``rst_n`` if ``spi_csn`` is high for one core_clk
period before the rise, and ``spi_csn`` may fall at once after it. A
transaction that is in progress at the rise is ignored up to the next
``spi_csn`` rise. A ``spi_csn`` fall within one core_clk period before the
rise leads to either outcome, and in both the SPI logic leaves reset while
SCLK is idle. The intervals that bound the release are listed below.

==================================================  ===============================  =======
Interval                                            Derivation                       Limit
==================================================  ===============================  =======
``spi_csn`` high before ``rst_n`` rises             one core_clk sample              8.7 ns
``spi_csn`` rise to ``spi_hold_q`` clear            3 x 8.695 ns                     26.1 ns
``spi_csn`` fall to the latest ``spi_rst_n`` rise   2 x 8.695 ns + 8.695 ns path     26.1 ns
``spi_csn`` fall to the first SCLK edge             interface timing (minimum)       50 ns
``spi_csn`` high time                               interface timing (minimum)       100 ns
==================================================  ===============================  =======

The flag clears within the minimum ``spi_csn`` high time, so the transaction
that follows is received whole. A flag that clears after ``spi_csn`` fell saw
``spi_csn`` high two core_clk edges earlier, and the core_clk to spi_sclk
bound adds one period, so ``spi_rst_n`` rises at least 23.9 ns before the
first SCLK edge. In ``test_mode`` ``spi_rst_n`` is ``rst_n``.

3.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. The
behaviour of each port is listed below.

===============  ==========================================  ========================================================
Port             Held by                                     Behaviour
===============  ==========================================  ========================================================
TDM input        ``rst_n``, ``tdm_srst``                     no frame is received
SPI              ``rst_n``, then until ``spi_csn`` is high   no transaction is received, the rest of a cut one is ignored
COEF_DATA        ``rst_n``, ``rs_en`` = 1, a march           access dropped, a read returns 0, COEF_ADDR is unchanged
Frame requests   ``rst_n``, ``core_srst``                    not answered, the MCLK side counts an underrun
Frame results    ``rst_n``, ``mclk_srst``                    not taken
Element outputs  ``rst_n``, ``mclk_srst``                    all 0
===============  ==========================================  ========================================================

Registers are reset by ``rst_n`` only and accept SPI accesses during every
soft reset. The coefficient access path is reset by ``rst_n`` only, so
coefficients are loaded while ``core_srst`` = 1 and ``rs_en`` = 0.

4 Clock domain crossings
========================

Every crossing uses one of the schemes below. Synchronizers are two flops
behind the ``sync_cell`` wrapper, with reset 0. The ``spi_csn`` synchronizer
of ``spi_hold_q`` is the exception and has no reset (section 3.2). Every path
between two clocks is bounded by the shorter of their periods, so a held word
settles before the synchronizer releases its toggle.

========  ========  ==============================================  ==================================================
From      To        Data                                            Scheme
========  ========  ==============================================  ==================================================
tdm_bclk  core_clk  four samples and frame index                    held for 128 BCLK, toggle synchronized
tdm_bclk  mclk      frame event and frame index, for the tracker    held for 128 BCLK, toggle synchronized
mclk      core_clk  request word {underrun_prev, i, p, f}, 27 bits  held for 64 MCLK, toggle synchronized
core_clk  mclk      four results and window_error per frame         two-frame buffer, toggle synchronized
spi_sclk  core_clk  read flag, address, write data                  held word, toggle synchronized
core_clk  spi_sclk  read data                                       held register, loaded during the turnaround
core_clk  mclk      RATIO, LOOP, ``fixed_ratio``                    static, changed only under ``mclk_srst``
core_clk  mclk      ``mute_force``, ``mclk_srst``                   level, ``sync_cell``
core_clk  tdm_bclk  ``tdm_srst``                                    level, ``sync_cell``
mclk      core_clk  ``lock``                                        level, ``sync_cell``
pad       core_clk  ``rst_n``                                       asynchronous assert, synchronized release
pad       mclk      ``rst_n``                                       asynchronous assert, synchronized release
pad       tdm_bclk  ``rst_n``                                       asynchronous assert, synchronized release
pad       spi_sclk  ``rst_n`` or ``spi_csn`` high                   asynchronous assert and release while SCLK is idle
pad       core_clk  ``spi_csn``, for ``spi_hold_q``                 level, ``sync_cell`` with no reset
core_clk  spi_sclk  ``spi_hold_q``, in ``spi_rst_n``                changes only while SCLK is idle
========  ========  ==============================================  ==================================================

The underrun count crosses into the core in the ``underrun_prev`` bit of the
next request word. Results go through the buffer slot s, which is the value
of ``request_toggle`` after the flip that raised the request. The core writes
the slot and then sets ``result_toggle`` to s. At the next tick the MCLK
side takes the result when the synchronized ``result_toggle`` has changed
since the request and equals s, and otherwise counts an underrun and repeats
the previous samples. At a tick with no request outstanding, the MCLK side
takes zero samples and counts no underrun. The MCLK side reads slot s during
the next request period while the core writes the other slot.

5 Memories
==========

5.1 Instances
-------------

The SRAMs are kit macros behind wrappers. The macro inside each wrapper is
named ``u_macro``.

====================  ===============================  =================================================
Instance              Macro                            Contents
====================  ===============================  =================================================
``u_coef0..u_coef3``  RM_IHPSG13_1P_512x64_c2_bm_bist  coefficient entries, two per 64-bit word
``u_hist0..u_hist3``  RM_IHPSG13_2P_256x32_c2_bm_bist  history of channel c, port A writes, port B reads
====================  ===============================  =================================================

The registers that drive the macro inputs update at edge n, the macro
samples them at edge n + 1, and the capture flops (``dout_q``) take DOUT at
edge n + 2 with no logic in between, in every mode. A read requested in
cycle n is thus visible in cycle n + 2. The DLY pins are tied to 1.

5.2 Coefficient image
---------------------

The prototype h[m] has 8,192 taps (64 phases x 128 taps) and even-length
symmetry, h[m] = h[8191 - m]. Its index is n = 64 k + p for tap k (0 to 127)
and phase p (0 to 63). Only the first half is stored, as entries e = 0 to
4095 of 32 bits, listed below.

========  =====  =============  ==================================================
Field     Bits   Scale          Value
========  =====  =============  ==================================================
coef[e]   31:12  2\ :sup:`-19`  round(h[e] x 2\ :sup:`19`), signed, peak below 1.0
slope[e]  11:0   2\ :sup:`-17`  round((h[e+1] - h[e]) x 2\ :sup:`17`), signed
========  =====  =============  ==================================================

The prototype is a Kaiser-windowed (beta 9.0) lowpass with its cutoff at
0.42 of the input rate, scaled so that each polyphase branch sums to 1. Its
peak is 0.84. The slope would need about 15 bits at the coefficient scale, so
it has its own coarser scale. The largest slope grows with the square of the
cutoff, and 12 bits at 2\ :sup:`-17` allow a cutoff up to about 0.427 of the
input rate. The generator asserts that every slope fits (the image spans
-759 to 1980), and slope[4095] = 0 because h[4096] = h[4095]. The committed
image has h[0] below half an LSB, so its EDGE_SLOPE is 0.

The taps k < 64 read entry e = n with fraction g = f. The mirrored taps
k >= 64 read entry e = 8190 - n with g = 4096 - f when f is not zero, and
entry e = 8191 - n with g = 0 when f is zero, because 4096 does not fit the
12-bit fraction. Entry -1 (n = 8191 with f not zero) is not stored. It reads
as coefficient 0 with the slope in EDGE_SLOPE, which the image sets to
round(h[0] x 2\ :sup:`17`).

Writing entry e as 64 r + q (row r and column q, both 0 to 63), the engine
decodes each tap as listed below.

========================  =======  ========  ==========
Case                      Row r    Column q  Fraction g
========================  =======  ========  ==========
k < 64                    k        p         f
k >= 64, f = 0            127 - k  63 - p    0
k >= 64, f not 0, p < 63  127 - k  62 - p    4096 - f
k >= 64, f not 0, p = 63  126 - k  63        4096 - f
========================  =======  ========  ==========

For k = 127 the last case gives row -1, which is the edge entry and reads no
SRAM.

Entry e is stored in bank b = (e >> 6) & 3, at word
((e >> 8) << 5) | ((e & 63) >> 1), in half e & 1 (half 0 is bits 31:0 and
half 1 is bits 63:32). Taps 2j and 2j + 1 always sit in different banks, so
eight lanes can read both in one cycle. Only taps 63 and 64 can share a
bank, and they are never read in one cycle.

5.3 History
-----------

History word j of ``u_hist<c>`` holds the sample of channel c from the frame
with index j in bits 23:0. Bits 31:24 are written as zero. Lane c reads port
B at (i - k) mod 256 for tap k. With eight lanes, port A reads the second
tap, and ``hist_writer`` writes only in the idle part of the frame.
While a memory test runs, each frame that arrives replaces the one held for
writing, and the newest is written in the cycle after the march ends, with
eight lanes in the first cycle after it in which the history is idle.
Outside a march a waiting write keeps the index and samples of its own
frame, and a frame that arrives while it waits is written after it.

``frame_ctrl`` checks each request before it reads the history. The lag
(last written index - i) mod 256 must lie between 8 and 120. The 128 taps
then read addresses from i - 127 to i, which are at least seven addresses
away from the next write address, so a port A write and a port B read never
meet on one address.

Every tap must also read a frame written since ``rst_n``, because the SRAMs
keep their words through ``rst_n`` and hold undefined ones after power-up.
With d frames written since ``rst_n``, a request therefore also needs
lag + 128 <= d, and one at the lag of 64 is first accepted once 192 frames
have been written. ``frame_ctrl`` counts the writes itself, from the changes
of the write index, up to 248, which covers every lag of the window. Only
``rst_n`` clears the count. ``core_srst`` leaves it, as it leaves the
history, and a march does not restart it, because the march leaves every
word at zero and the frames it holds back are then read as silence.

A request that fails either condition gives zero results with
``window_error`` = 1, is counted in WINDOW_ERRORS and raises the interrupt
flag, and the MCLK side mutes that frame and makes the tracker reacquire.
This happens after ``rst_n`` until the history holds lag + 128 frames, on
start-up races, on rate steps that outrun the loop, after a TDM soft reset
and for results computed before a reacquisition jump. A stopped BCLK does
not reach the check in either mode, because the tracker times out first
(section 6) and raises no requests until it has reacquired.

6 Ratio tracker
===============

The tracker keeps the input position as an NCO of 38 bits (8 integer and 30
fraction bits, in input samples). Every MCLK cycle it adds the ratio
fs_in / fs_out, which is the top 24 bits of a 40-bit rate register, in units
of 2\ :sup:`-30` sample. The position thus advances by the ratio in units of
2\ :sup:`-24` at each tick of 64 cycles. A request carries bits 37:12 of the
position as {i, p, f}.

Each TDM frame event brings its frame index. At every event the tracker
takes the phase error e = ((index - 64) << 30) - position and corrects
through a second-order (PI) loop. The position gains e >>> kp_shift and the
40-bit rate gains e >>> ki_shift, saturating. The position is thus held 64
samples behind the newest frame index, in the middle of the free history, so
the 128-tap window stays clear of the write index through drift, jitter and
rate steps. The loop settings are listed below.

============  =====  =====================================================
Field         Reset  Meaning
============  =====  =====================================================
``kp_shift``  8      proportional gain 2^-kp_shift
``ki_shift``  12     integral gain 2^-(ki_shift + 10) samples per tick
threshold     32     lock threshold in units of 2^-10 sample (1/32 sample)
============  =====  =====================================================

``lock`` is set after 64 consecutive events with abs(e) within the
threshold. Lock is lost when abs(e) exceeds eight times the threshold, when
no frame event comes for 2,047 MCLK cycles (a stopped BCLK), or when a
window error arrives.
The tracker then stops raising requests and reacquires. It still raises the
request of the tick that takes a window-error result, with the position from
before the reacquisition, and that request can end in a second window error,
which is counted and muted like the first. It counts MCLK
cycles and frames from one event to the first event at least 32,768 cycles
later, presets the rate to floor(frames x 2\ :sup:`30` / cycles), and at the
next event sets the position to (index - 64) << 30 and runs the loop again.
The reference model locks in 1.7 ms at 192 kHz, 2.7 ms at 48 kHz, 2.8 ms at
44.1 kHz and 3.4 ms at 32 kHz, with a lag of 64 to 65 samples. These times
hold when the history already has 192 frames (section 5.3). After ``rst_n``
a measurement of 32,768 cycles spans fewer frames below 144 kHz, so the
first alignments end in a window error and a new measurement until the
history is deep enough. The top-level bench then locks 5.5 ms after the
input starts at 48 kHz.

With the lag at 64, the 128 taps use input samples 64 to 191 behind the
newest, so the resampler delays the signal by about 128 input samples. After
a start or a rate change the output is settled once 192 new input frames
have arrived (6.0 ms at 32 kHz).

In fixed-ratio mode (CTRL.fixed_ratio = 1) the loop is open. At the first
event after ``mclk_srst`` ends, the position is set to (index - 64) << 30
and ``lock`` is set. The position then advances by RATIO at every tick, so
request n holds bits 31:6 of ((index - 64) << 24) + n x RATIO (mod 2\
:sup:`32`). A window error realigns the position in the same way at the next
event. If that event comes no later than the tick that takes the result of
the request still raised at the window error, a second window error in that
result drops ``lock`` again after as little as one MCLK cycle high, and the
next event realigns. No frame event for 2,047 MCLK cycles also drops ``lock``
and stops the requests until the next event realigns the position. In both
modes a frame event that reaches the tracker in the cycle in which the
timeout expires is dropped, and the next event realigns the position, or in
tracking mode starts the measurement. Without this timeout the position
would run on over a stopped BCLK while ``rs_en`` = 0 or ``core_srst`` = 1,
when no window error can stop it, and after about 400 requests at RATIO 0.5
it would wrap back into the window over old history.
RATIO, LOOP and ``fixed_ratio`` are changed only while ``mclk_srst`` = 1.

7 Frame latency and throughput
==============================

A frame period is 64 MCLK cycles, 2,604.2 ns, which is 299 whole core
cycles. The resampler needs 4 x 128 = 512 tap products per frame, so a frame
takes about 512 / LANES + 20 core cycles. The frame latency, counted from
the edge at which the first synchronizer stage of ``request_toggle`` changes
to the flip of ``result_toggle``, must be at most 160 core cycles with four
lanes. The planned budget with four lanes is listed below.

=======================================  ===========
Step                                     Core cycles
=======================================  ===========
request synchronizer and start           4
pipeline fill, stages A to B             8
128 taps                                 128
multiplier drain and carry-save resolve  4
round, saturate, write to the buffer     2
total                                    146
=======================================  ===========

The implemented schedule is listed below, in edges after Q, the edge at
which the synchronizer output changes (its first stage changed at Q - 1).
With four lanes tap k enters stage A at Q + 3 + k.

=======  ======  ============================================================
Edge     Stage   Work
=======  ======  ============================================================
Q + 1    intake  held request captured, clock gates opened
Q + 2    S       window check, first tap issued
Q + 3    A       bank input registers beside each SRAM, tap decode
Q + 4    R       SRAM read, 6.4 to 6.7 ns from clock at the slow corner
Q + 5    C       capture flops at the SRAM DOUT pins
Q + 6    M       transport to the engine, bank and half select, edge entry
Q + 7    I1      fraction times slope, plus coefficient, as a carry-save pair
Q + 8    I2      add, shift and saturate into the broadcast register
Q + 9    B       coefficient register at each lane, history data captured
Q + 10   M1      24 x 20 product reduced to a carry-save pair
Q + 11   M2      carry-save accumulate, tap 127 at Q + 138
Q + 139  D1      rounding offset, partner lane sum, low 26 bits added
Q + 140  D2      high 25 bits added, shift, saturate
Q + 141  buffer  result slot written, ``result_toggle`` set
=======  ======  ============================================================

The latency is therefore 142 core cycles with four lanes and 78 with eight,
as the resampler bench measures. The top-level workload run reads 142 from
LATENCY_MAX, with no underrun in 136 frames. A request that gives
a window error, or comes while ``rs_en`` = 0, is answered at Q + 3 with a
latency of 4. Two lanes would take 256 + 20 cycles and break the target, so
the RTL accepts only four and eight lanes. Four are used, because eight add
about 17,700 cells and exceed the ceiling of 64,000.

An underrun occurs only when a result is later than about 284 core cycles,
which is the frame period less one core cycle into the request synchronizer
and three MCLK edges for the result toggle. The engine and the lanes are idle
for more than half of each frame, and their clock gates are closed then.

8 Floorplan
===========

8.1 Core and die
----------------

The core is square and sized for 56% utilization of cells and macros. The
plan and the synthesis with four lanes of run P3 (``runs/p3_placement.rst``)
give the areas listed below. The synthesized cell area leaves out the
synthesis buffers, which the flow removes, and counts each flop at the area
of its scan twin.

=====================  =====  ===============  ==========  ===============
Item                   Count  Each (um)        Plan (um2)  Run P3 (um2)
=====================  =====  ===============  ==========  ===============
coefficient macro      4      784.48 x 191.34  600,410     600,410
history macro          4      702.83 x 136.97  385,067     385,067
standard cells                                 630,000     831,302
total                                          1,615,476   1,816,779
core side at 56% (um)                          1,698.5     1,801.2
=====================  =====  ===============  ==========  ===============

The flow rounds the core width to the 0.48 um site and the height to a pair
of 3.78 um rows, which gives a core of 1,801.44 x 1,806.84 um. The core is
never made narrower than the 1,649 um that the outer macro rows need
(section 8.2).

The die adds 393.12 um on each side of the core. This holds 70 um of seal
ring offset, the 70 um bond pad, the 180 um pad cell and 73.12 um for the
core ring and the pad nets, on a step of 30.24 um that is a multiple of both
the site and the row pair. The die of run P3 is therefore 2,593.08 um square. The 16 pads
of a side sit at an even pitch between the 180 um corner cells, in the order
of ``flow/pad_order.csv``, with the supply pads in positions 7 to 10.

8.1.1 Cells by unit
~~~~~~~~~~~~~~~~~~~

The standard cells of the chip are listed below by unit. The figures come
from the ORFS synthesis of the frozen RTL (commit ad1a7b2, whose ``rtl/`` is
unchanged at the current head) with four lanes and the settings of
``flow/config.mk``, except that SYNTH_MINIMUM_KEEP_SIZE is 0 so that every
module keeps its hierarchy. The flow itself merges each module estimated
below 2,000 gate equivalents into ``asrc_core``. ``scripts/cells_by_unit.py`` reads the
netlist and writes the table. Cells are the standard cells left when the
synthesis buffers, delay cells and tie cells are set aside, and the area
counts each flop at the area of its scan twin, as the core sizing does. The
64 pads (921,600 um2) and the eight macros are not included. Where the plan
gave one estimate for several units, it stands on the first of them, so
``spi_slave`` covers ``reg_bank``, ``mbist_ctrl`` covers the collars, and
``coef_sram`` covers every wrapper, clock gate, clock multiplexer and
synchronizer.

=====================  ======  ======  =====  ==========
Unit                   Plan    Cells   Flops  Area (um2)
=====================  ======  ======  =====  ==========
``tdm_rx``             900     827     210    18,409
``hist_writer``        400     463     116    10,086
``ratio_tracker``      2,200   3,260   243    40,555
``frame_timer``                863     138    14,677
``frame_ctrl``         500     1,287   248    25,176
``coef_engine``        2,500   2,946   435    49,871
``mac_lane`` x 4       11,600  17,729  1,228  230,991
``result_buffer``              525     200    17,353
``hb_interp``          3,000   6,051   2,347  183,167
``cic_interp``         1,500   2,108   392    40,088
``noise_shaper`` x 4   4,800   9,096   664    119,078
``dwa`` x 4            600     444     44     6,046
``spi_slave``          1,800   430     90     8,402
``reg_bank``                   884     151    15,970
``mbist_ctrl``         2,000   277     47     4,864
``mbist_collar`` x 8           1,376   228    23,428
``coef_sram`` x 4      300     264     256    16,330
``hist_sram`` x 4              272     256    16,402
clock gates and muxes          8       0      214
synchronizers                  38      26     1,771
top levels                     15      1      265
total                  32,100  49,163  7,320  843,142
=====================  ======  ======  =====  ==========

The corrected size of the core logic is 48,765 cells with four lanes, as
sign-off counts them in the flow's netlist of the RTL at freeze, which is
1.5 times the plan. With the later changes to ``frame_ctrl`` and
``hist_writer`` the flow's netlist holds 48,902 such cells (runs R18 and R19). The table and the figures below are
those of the RTL at freeze. The
flow's flattened netlist holds 48,756 cells of the kind counted above, with
837,742 um2, and sign-off also counts its nine bidirectional and tristate
pads. The table's total is 407 cells (0.8%) higher because no logic is
optimized across the kept module boundaries. Of these, 268 fall in the small
units that the flow merges into ``asrc_core``, and the rest in the units it
keeps, into which it merges their synchronizers, clock gates and collars.
The kept hierarchy also adds pass-through buffers (4,345 against 3,908),
which the flow removes.

Of the 17,063 cells above the plan, 13,476 are in the lanes, the noise
shapers and the halfbands. Each lane takes about 4,430 cells against 2,900.
Only 307 of them are flops, and 684 are the XOR and XNOR cells of the
24 x 20 product, the 51-bit carry-save accumulator and the final adders. The noise shapers take about 2,270 cells
each against 1,200, with 166 flops each, so the excess is combinational. The
halfbands take 6,051 cells against 3,000, and 2,347 of them are flops, a
third of the flops in the chip. ``frame_timer`` and ``result_buffer``, which
have no estimate of their own, add 1,388. In area the flops dominate. At
their scan-twin area they take 464,849 um2, 55% of the total, and the scan
twins alone add 106,251 um2 to the synthesized flops.

8.2 Macro rows
--------------

The macros stand in four rows with their pins facing the logic between them.
The rows are listed below from north to south.

===  ========================  =======  ==========================
Row  Macros                    Orient.  Pins face
===  ========================  =======  ==========================
1    ``u_coef0``, ``u_coef1``  R0       south, into the north band
2    ``u_hist0``, ``u_hist1``  R0       south, into the lane band
3    ``u_hist2``, ``u_hist3``  MX       north, into the lane band
4    ``u_coef2``, ``u_coef3``  MX       north, into the south band
===  ========================  =======  ==========================

Rows 1 and 4 sit at the core edges, with their two macros 40 um apart and no
channel. With 20 um halos they need 2 x 784.48 + 40 + 2 x 20 = 1,649.0 um,
which fits the planned core of 1,698.5 um, so only the pad nets to the north
and south cross them, on Metal5 or through the gap. Rows 2 and 3 have a channel of 130 um between
their macros, which needs 2 x 702.83 + 130 + 2 x 20 = 1,575.7 um. These
channels carry the bank data from the outer bands to the engine.

The height between the macro rows is shared out by the cell area that each
band holds (section 8.1.1). The lane band between rows 2 and 3 takes 40% of
it and holds the four lanes (59,000 um2 each), each beside its own history
macro, with ``coef_engine``, ``frame_ctrl``, ``mbist_ctrl``,
``hist_writer`` and ``result_buffer`` (110,000 um2) in a column at its
centre, on the channel between the history macros. The south band between
rows 3 and 4 takes 36% and holds banks 2 and 3 and the MCLK back end
(``hb_interp``, ``cic_interp``, the noise shapers, DWA and ``frame_timer``,
358,000 um2), near the south and east element pads. The north band between
rows 1 and 2 takes the remaining 24% and holds banks 0 and 1, with the
tracker, TDM receiver, SPI and register bank (80,000 um2) in its west half,
by their pads. The back end is more than twice the plan's estimate, which is
why the south band is wider than the north one.

Each unit has a band, listed below, which ``flow/unit_bands.tcl`` derives
from the macro positions and stores on the floorplan. The SRAM wrappers,
which hold the collars and the capture flops, get a 40 um strip at their
macro's pin edge, outside its 20 um keep-out. The centre column is as wide
as its units need at 55% fill of the lane band's height. It reaches up
through the channel between ``u_hist0`` and ``u_hist1`` to the north band,
because the bank data of ``u_coef0`` and ``u_coef1``, the tracker and the
registers draw the engine and frame control there (runs P4 and P5).

==========================  ===============================================  ====
Unit                        Band                                             Fill
==========================  ===============================================  ====
``u_coef0`` to ``u_coef3``  40 um strip at the macro's pin edge              0.22
``u_hist0`` to ``u_hist3``  40 um strip at the macro's pin edge              0.29
lane c                      quarter of the lane band beside ``u_hist``\ c    0.57
centre units                centre column, up through the row 2 channel      0.34
MCLK back end               south band above the wrapper strips              0.60
west units                  west half of the north band                      0.45
==========================  ===============================================  ====

Cells are found by hierarchy. Kept modules are found by their path, and
modules that synthesis merges into ``asrc_core`` by the prefix that their
registers keep, while their gates take the unit of the registers they
connect to. The capture flops of every SRAM are fixed first, in the three
rows nearest the macro's pin edge and centred on the DOUT pin that drives
them. Global placement then starts with every cell of a unit at a random
point of its band (``flow/unit_placement.tcl``) rather than at the core
centre. The 20 registers that broadcast the coefficient to every lane are
held at the centre of the four lanes, on the axis of the row 2 channel,
during global placement and are released for legalization afterwards. The
engine reads banks in both outer macro rows, so its bank nets keep their
length wherever it sits between the north row and the lanes, and without
that hold its nets to the register bank and the tracker draw it into the
free east half of the north band (run R17). The placer's timing and
routability passes are off, because their net weights and cell inflation
pulled the back end into the lane band (run P4), and timing is repaired
after placement. Its own fence regions were tried first and diverged,
because they count every macro in the core as fixed area inside each
region. The floorplan check fails a unit when fewer than half of its
registers lie within 20 um of its band. Registers that drive SRAM pins,
such as the bank address registers, are left out, because they belong
beside their macro. The centre units come closest to the limit, because
the frame counters and the coefficient window, which the register bank
reads, sit by the registers in the north band. In run R19 they hold 62.6%,
at placement and on the final database. Each macro has a placement
keep-out of 20 um, clipped to the core, and macro origins snap to the site
and row grid.

Standard cells use rows of 3.78 um on a 0.48 um site, 492 rows in the first
synthesized core, where the cells fill about 44% of the area that the macros
and keep-outs leave. Signals route on Metal2 to Metal5.

9 Clock trees
=============

Each clock domain has its own tree from its pad: core_clk, mclk, tdm_bclk and
spi_sclk. In ``test_mode`` the clock multiplexers put the mclk, tdm_bclk and
spi_sclk trees behind core_clk, so the four trees are balanced against each
other for shift mode. ``elem_clk`` is the MCLK pad clock forwarded to its
output pad, and the element outputs are timed against it at the pins. Hold at
those pins is met by delay on the data outputs.

The trees are built by the flow's tree builder from the placed sinks, with
leaf clusters of at most eight registers within 60 um and trunk buffers every
200 um. A shorter trunk step puts more buffers in series on the longest
branch and costs insertion delay.

The tree stage then corrects the builder's result in the following order
(``flow/post_cts.tcl`` and ``flow/clock_sinks.tcl``):

1. Each clock pad's output gets a buffer beside the pad, which drives the
   wire to the tree's root. The builder puts each root at the centre of its
   sinks, 1.0 to 1.4 mm from the pads on the west edge, and leaves that
   wire to the pad, whose weak output gave the core_clk root buffers a
   0.70 ns edge at the slow corner.
2. Each clock gate that the builder hung on a leaf of the SRAM tree moves to
   the net above that leaf, with a buffer of its own beside the gate. The
   builder counts the gates' clock inputs among the macro sinks and
   clusters them with SRAM clock pins, so that their leaf buffers stood by
   the macros, up to 549 um from the gates. On run R22's tree lane 3's
   registers came 0.36 ns after the mean of the registers without a gate,
   at the slow corner on the placement estimate.
3. The functional input of each clock multiplexer is taken from the
   earliest buffer on its branch that lies no more than 100 um farther from
   it than its own driver. For a branch of two sinks the builder puts the
   root buffer midway between them, and the multiplexer input otherwise runs
   there and back.
4. The test inputs of the tdm_bclk and spi_sclk multiplexers are taken from
   the earliest buffer on their core_clk branch that lies no more than
   600 um farther from them than their own driver, which on the layouts of
   runs R22 and E10 is the root buffer of the SRAM tree. The builder hangs
   them on leaves of the core_clk SRAM tree. From the root buffer, the
   registers that sample the TDM and SPI data inputs are clocked in test
   mode no later than through their own pads, so the tester's 1 ns input
   hold needs no delay cells on paths whose functional setup window is
   4.345 ns (section 9.1).
5. Every clock net with more than eight loads is split into groups of at
   most eight by location, each behind a buffer at its centre, so that the
   kit's fanout limit of 8 holds on every clock net.
6. Every clock pin of a multiplexer, clock gate, latch or register that lies
   more than 600 um from its driver gets a buffer every 400 um on the way,
   because the builder leaves the last wire of a branch uncut. A buffer
   every 200 um is slower than the wire that it cuts.
7. Every register clock pin whose estimated edge is over 0.12 ns at the slow
   corner gets a buffer of its own, because the builder leaves some
   registers on upper levels of its trees. The SRAM clock pins, functional
   and BIST, and the clock gate inputs are left to the repair round, which
   buffers those over 0.15 ns on the extracted wires. Each buffer on an SRAM
   clock pin delays a clock that must lead the registers.

Routing moves the trees apart again, so the repair round on the routed
database (``flow/eco.tcl``) balances each tree on the extracted wires.
Before it does, it takes the tree builder's non-default rule off the root
and trunk nets: the global router stopped on one of them in run E10
(GRT-0183), so the nets that the round reroutes take the default rule,
and the routed wires keep the spacing that they were routed with. It
delays every subtree whose earliest register is more than a window before
the clock's latest register with buffers ahead of it, as long as the
subtree's own latest register keeps 0.15 ns of room, about one buffer on a
routed wire. The window is the skew budget less 0.1 ns, and on core_clk less
0.15 ns, which also lifts the mean register arrival that the SRAM lead counts
from. Subtrees with an SRAM clock pin or a lockup latch are left alone, so
that the SRAM lead is kept.

Each clock net that the balance splits is then judged by its placement
estimate until it is routed, and that estimate is slower than the routed
wire. On one core_clk branch of run R15 it gave 0.178 ns of wire delay where
the extraction gave 0.044 ns, so the balance undercounted its own delay
there by about 0.2 ns. After routing, the round therefore measures the
register spread of core_clk and mclk again on the extracted wires, and where
it exceeds 0.286 ns or 0.333 ns it balances that clock again, routes the
changed nets and extracts them, for at most three rounds. Those windows lie
0.064 and 0.067 ns inside the skew budgets of section 9.1. The same rounds
give every clock pin whose extracted edge is over 150 ps at the slow corner
a buffer of its own, since a sink buffer reroutes the rest of its leaf net
after the pins on it have been judged, and they repair setup where it is
below 0.02 ns at the slow corner and hold where it is below 0.03 ns at any
corner.

In shift mode sign-off holds every port register within 1.2 ns of the mean
register arrival. Balancing core_clk and mclk raises that mean, so the round
ends with the capture clock, which reaches every register through the test
multiplexers, and delays any subtree that arrives more than 0.9 ns before
the mean. That delay goes on the multiplexer's test input where it can, so
that the functional clock behind it keeps its arrival.

After the balance the round measures the SRAM lead. The buffers on slow SRAM
clock pins make the SRAM clocks later. Where the lead is short of 0.9 ns,
each highest core_clk subtree that holds no SRAM clock pin and no test
multiplexer input is delayed by the shortfall, which moves every register
and leaves the SRAM leaves and the capture clock's path into the other trees
where they are. These are the register tree below the pad and the five clock
gates. The shift stops where the latest register would pass 2.7 ns, 0.1 ns
inside the insertion budget. Last, the round delays the functional input of
the tdm_bclk multiplexer by an amount that it derives from the TDM input
slack (section 9.1).

The element output registers load once every four MCLK cycles, but timing
does not see that enable, so every MCLK edge is checked. Setup has a whole
MCLK period against the 18 ns output budget.

The SRAM inputs need 0.82 to 0.97 ns of hold at the slow corner and about
0.4 ns at the fast corner, against about 0.3 ns from clock to output of the
registers that drive them. The SRAM clock pins are therefore clocked earlier
than those registers, on a shallow tree of their own, so that the data stay
at the pins for the hold time after the SRAM's edge without delay cells at
the pin edges. The paths into the SRAM give up that time (the address and
data paths have several nanoseconds to spare), and the read path into the
capture flops, which stay on the register tree, gains it. An SRAM clock
later than the registers would turn the input hold into delay cells at the
SRAM pin edges.

9.1 Budgets
-----------

Each tree is held to an insertion delay (the latest register arrival after
the clock pad's edge) and a skew (the spread of register arrivals), both at
the slow corner without derates. Scan lockup latches, clocked on the falling
edge, are left out. The budgets follow from the slack that each figure costs.

core_clk
  The SRAM read path takes 7.15 ns of the 8.43 ns that the 3% uncertainty
  leaves, so 1.28 ns remain. A tree costs a core_clk path its skew plus
  about 10% of its insertion delay, because the 5% early and late derates
  act on the two clock branches. Half of the margin is given to the tree:
  0.35 ns of skew and 2.8 ns of insertion, 0.63 ns in all.

SRAM lead
  The SRAM clock pins lead the mean register arrival by 0.8 to 1.5 ns. The
  lower end covers the 0.97 ns input hold less 0.3 ns from clock to output,
  with the hold uncertainty and some margin. The upper end leaves the SRAM
  address and data paths at least 2.9 ns of their 4.4 ns spare. The lead
  also sets a floor of about 2.3 ns under the core_clk insertion, because
  the farthest SRAM is 2.5 mm of wire from the pad.

mclk
  The element outputs have 21.5 ns after the 18 ns output budget and the
  uncertainty, against about 7.7 ns from clock to the pad less the 5.0 ns
  that the forwarded clock itself takes, so their setup does not bind and
  their hold gains from insertion. In shift mode the mclk registers are
  clocked from core_clk through the test multiplexer, and registers on port
  paths must stay within 1.2 ns of the mean arrival. The mclk budget of
  3.0 ns keeps both trees inside that window. The skew of 0.4 ns is about
  twice the fastest clock to output at the fast corner, beyond which shift
  registers need hold delay.

tdm_bclk
  The TDM inputs settle at most 16 ns after the falling edge of BCLK, which
  at 24.576 MHz is 4.345 ns before the rising edge that samples them. The
  1.221 ns uncertainty and the 0.35 ns setup time of the scan register
  leave 2.77 ns plus the register's insertion delay for the input pad
  (0.91 ns at the slow corner) and the frame-start logic, which reaches the
  frame index increment and about 110 register enables through up to 17
  gates. Insertion therefore adds to the setup slack one for one, and the
  repair round delays the whole tree at its multiplexer's functional input
  by at least 0.25 ns, and by as much more as lifts the worst TDM input
  path to +0.15 ns at the slow corner before its setup repair, as long as
  the latest TDM register stays at 2.55 ns or less on the round's estimate.
  The inputs change no earlier than 2 ns after the sampling edge, so their
  functional hold keeps over 1 ns after that delay.
  In test mode the tester changes them 1 ns after the core_clk edge, and
  the capture clock reaches the TDM registers through the multiplexer's
  test input, which the delay does not reach, about 0.6 ns before tdm_bclk
  does. The insertion budget of 2.6 ns keeps the part of the tree below the
  multiplexer, which both clocks pass, inside the shift-mode window.

spi_sclk
  ``spi_mosi`` settles at most 45 ns after the falling edge of SCLK, 5 ns
  before the rising edge that samples it at 10 MHz, and may change at that
  rising edge. The 3.0 ns uncertainty and the 0.36 ns setup time leave
  1.64 ns plus the insertion delay at the slow corner for the pad (0.82 ns)
  and the hold delay, while at the fast corner hold needs a data delay of
  about the insertion delay. The pad alone takes 0.05 ns at the fast
  corner and 0.82 ns at the slow one, so this is the narrowest window of
  the chip's ports. In run R19 it is met by +0.055 ns of setup at the slow
  corner and +0.068 ns of hold at the fast corner, with the tree at
  1.842 ns. A budget of 2.5 ns keeps the tree inside the shift-mode
  window.

The budgets are listed below. The skew of the two slower interfaces is held
near the fastest clock to output at the slow corner, so that their shift
registers need no hold delay.

==========  ===========  ==============  =========
Clock       Period (ns)  Insertion (ns)  Skew (ns)
==========  ===========  ==============  =========
core_clk    8.695        2.8             0.35
mclk        40.69        3.0             0.40
tdm_bclk    40.69        2.6             0.30
spi_sclk    100          2.5             0.30
==========  ===========  ==============  =========

The slew at every clock pin is held to 150 ps. The check reads it at the
slow corner, where it is 9 to 60% higher than at the typical corner of the
sign-off limit. ``make clock-trees`` judges all of these on the routed
database.

10 Power grid
=============

The core ring and grid are on TopMetal1 and TopMetal2, and the ring joins
the vdd and vss rails of the pad ring, which the four core supply pad pairs
feed. The grid is listed below.

====================  ===========  ==========  ==========  =============================
Layer                 Use          Width (um)  Pitch (um)  Connects to
====================  ===========  ==========  ==========  =============================
TopMetal1, TopMetal2  core ring    10.0                    pad ring, with 5.0 um spacing
TopMetal1, TopMetal2  stripes      5.0         75.6        each other and Metal1
Metal1                cell rails   0.44        7.56        TopMetal1
Metal5                SRAM straps  3.0         24.0        SRAM Metal4 pins, TopMetal1
====================  ===========  ==========  ==========  =============================

The two ring lines are 5.0 um apart, because the kit's rule TM2.bR asks
for 5 um of space beside a TopMetal2 line wider than 5 um over a parallel
run of more than 50 um. The Metal5 straps cross the Metal4 supply pins of
each SRAM (VDD!, VDDARRAY! and VSS!), which run across the macro.

The static IR drop must stay within 3% on each rail, which is 36 mV at
1.2 V. The chip is one flat level, so the whole budget belongs to it. A
project script holds the current in every grid segment to the DC
electromigration limits of the technology LEF. SRAM currents come from the
abstract and Liberty views, so the SRAM share of the drop is an estimate.

11 Scan
=======

Every flop is a scan flop (sg13g2_sdfrbp). The flops form eight chains whose lengths are within 5% of each other, stitched
by location after global placement. Chain i runs from ``scan_in[i]`` on pad
``elem_out[16 + i]`` to ``scan_out[i]`` on pad ``elem_out[i]``. In
``test_mode`` the ``elem_out[23:16]`` pads have their output drivers off and
the pad multiplexers in ``asrc_chip`` put ``scan_out`` on ``elem_out[7:0]``.
Shift runs at 25 MHz on ``core_clk`` with ``test_mode`` = 1 and
``scan_en`` = 1. The flops are replaced by their scan twins during
floorplanning, before the power grid is built. A chain may mix clock
domains, because in shift mode every register runs on ``core_clk``. Within
a chain the domains follow in the order SCLK, core, BCLK and MCLK, so every
change of domain is a pair that the constraints treat as a crossing, and a
lockup latch (sg13g2_dllrq_1) on the launching clock holds the bit there for
half a cycle. The first stage of a synchronizer is kept directly in front of
the flop that its output feeds.

12 Memory test
==============

One controller, ``mbist_ctrl``, runs a march C- at 115 MHz through the BIST
ports of all eight SRAMs, with a collar in each SRAM wrapper. The march is

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

which is ten operations per word. One pass covers all eight SRAMs. Its 9-bit
address walks the 512 coefficient words, and the history SRAMs take part for
addresses 0 to 255 and idle above, so each history element is still a whole
sweep of its 256 words. A history read reads the same word on ports A and B
in one cycle, and both are compared. Read data is compared in the functional
capture flops (``dout_q``), so the read path under test is the functional
one.

The controller starts on a write of 1 to MBIST_CTRL bit 0, and only while
``core_srst`` = 1 and ``rs_en`` = 0, so the resampler is held, and
``hist_writer`` pauses while the march runs. The datasheet asks for MEN and BIST_MEN to be low for one cycle on
either side of every BIST_EN change, and the march keeps them low for two.
Because BIST_EN has no timing arcs, these idle cycles are what make its
changes safe, and the testbench asserts them. While the march runs, and from
two cycles before BIST_EN rises to two cycles after it falls, each wrapper
holds the functional MEN of its macro low.

The phases of the march are listed below.

=====  ===========  =========================================
Phase  Core cycles  Work
=====  ===========  =========================================
open   2            functional ports held, fail flags cleared
enter  2            BIST_EN rises, MEN and BIST_MEN low
march  5,120        ten operations on each of 512 addresses
leave  2            MEN and BIST_MEN low
close  2            BIST_EN falls
drain  4            compare pipeline empties
total  5,132        44.6 us at 115 MHz
=====  ===========  =========================================

At the end, MBIST_STATUS gives done, pass and one fail bit per SRAM, and
IRQ_FLAGS.mbist_done is set. After the march every SRAM holds zeros, so the
coefficient image is loaded again before resampling.
