################################
kosice-asrc design review
################################

1 Findings
==========

The architecture plan was reviewed before any design work, by working
concrete cases through it and recomputing its budgets. Each finding below
gives the failing case, its severity, the fix taken into the plan or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusarg (``+test=``), and unit benches live under ``tests/unit/``.

=======  ========  ============================================  ============================================  ==================================
Finding  Severity  Failing case                                  Fix or reason                                 Covered by
=======  ========  ============================================  ============================================  ==================================
O1       high      The tracker counted frame events itself       Each frame event carries its 8-bit frame      +test=workload releases the MCLK
                   while hist_writer wrote at the frame index    index into the MCLK domain, and the tracker   domain about 1.9 ms after the TDM
                   of the TDM receiver. A TDM stream that runs   sets its integer position to that index       stream starts, compares 2,242
                   1 ms before the MCLK back end leaves reset    minus 64.                                     element periods with the model and
                   puts the two 192 frames apart, so half the                                                  checks the lag at start and end.
                   taps read the wrong samples, and the offset
                   changes at every start-up.

O2       high      At f = 0 the mirror read entry 8190 - n with  At f = 0 the mirror reads entry 8191 - n      +test=mirror in fixed-ratio mode
                   fraction 1 - f, which wraps to 0 in 12 bits,  with fraction 0, and entry -1 reads as {0,    visits every phase at f = 0 and
                   so every mirrored tap was one phase off       EDGE_SLOPE} with EDGE_SLOPE = round(h[0] x    2048 (RATIO 0x7E0000) and at f
                   (about -37 dB). It happens on every frame in  2^17).                                        from 4015 to 4095 (RATIO
                   fixed-ratio mode at an integer ratio.                                                       0x7BFFC0), against the model.

O3       medium    The element clock was MCLK / 4, so the 18 ns  elem_clk forwards MCLK, the element           Sign-off port budget on elem_out
                   output budget was never checked against the   registers load on the MCLK rising edge with   at both corners, with output hold
                   40.69 ns of the forwarded MCLK.               a one-in-four enable, and the limits give     at the fast corner.
                                                                 elem_clk 40.69 ns.

O4       medium    MISO is launched on the rising edge, because  Eight turnaround SCLK cycles between the      +test=spi reads a flag that the
                   a falling-edge launch misses the 50 ns        address and the data of a read.               core has just set at 10 MHz and
                   output budget by about 7.7 ns. The first                                                    reads back to back with the
                   data bit then left on the edge that sampled                                                 shortest chip-select gap, and the
                   the last address bit, 35 to 44 ns before the                                                SPI bench under tests/unit/.
                   core could answer.

O5       medium    Eight lanes could not be fed, because two     With eight lanes port A reads the second tap  +test=workload at LANES = 4
                   lanes per channel need two history reads a    and writes wait for the idle part of the      against the model. The RTL rejects
                   cycle and port A belonged to hist_writer.     frame. Two lanes are excluded by the latency  any value but 4 and 8 at
                                                                 target. The choice by cell count stays,       elaboration.
                                                                 because every lane computes real taps. The
                                                                 first synthesis kept four lanes, since eight
                                                                 add about 17,700 cells and pass the ceiling
                                                                 of 64,000.

B1       medium    Two 784.48 um macros, a 130 um channel and    Rows 1 and 4 place their macros 40 um apart   scripts/check_floorplan.py in CI
                   20 um halos need 1,739 um, against a core of  with no channel, and only pad nets cross      checks the macros with halos
                   about 1,698 um.                               them. The 130 um channel stays in rows 2 and  inside the core and the channel
                                                                 3.                                            widths.

B2       medium    The SRAM input hold is 0.82 to 0.97 ns at     The SRAM clock pins are clocked ahead of the  Post-CTS hold report on the SRAM
                   the slow corner and about 0.4 ns at the fast  registers that drive the SRAM inputs, on the  input pins at both corners, with
                   one, against about 0.3 ns of clock to         tree builder's shallow SRAM tree. The plan    the SRAM and register arrivals
                   output, which would need 440 to 880 delay     first put them 0.7 ns later, which is the     from scripts/clock_tree_report.tcl
                   cells at the pin edges.                       wrong direction: a trial of that branch left  in runs/.
                                                                 1.77 ns of hold to repair at the SRAM data
                                                                 pins.

B3       medium    Same fault as O4, found from the MISO         As O4.                                        As O4.
                   budget.

B4       medium    LANES was sized to the cell estimate. Same    Not taken as proposed, for the reason under   As O5.
                   case as O5, with LANES to be fixed at 4.      O5.

R1       high      A two-flop release of the SPI logic after     The SPI shift logic is reset while rst_n is   +test=spi makes a write the first
                   rst_n needs SCLK edges, and SCLK runs only    low or spi_csn is high and released           transfer after rst_n, also right
                   during a transfer, so the first two bits of   asynchronously, which is safe because SCLK    after a second rst_n, and reads it
                   the first command were lost.                  is idle then. The recovery from spi_csn to    back.
                                                                 the first SCLK edge is timed.

R2       high      A reset of the source side alone returns its  Toggles, their receiving synchronizers and    +test=handshake sweeps the release
                   toggle to 0, which the other side takes as a  reference flops are reset by rst_n only. A    of core_srst, mclk_srst and
                   transfer. A spi_csn rise after a write        soft reset clears the datapath of its         tdm_srst through a whole transfer
                   repeats it, mclk_srst starts a core frame at  domain, and the receiving side realigns its   period in single-cycle steps and
                   position 0, and core_srst shows a stale       reference at the release.                     counts frames, underruns and
                   result as ready.                                                                            window errors. +test=resets
                                                                                                               applies each soft reset alone and
                                                                                                               all three together in traffic.

R3       rejected  The mirror rule was read as returning h(x -   No fault. With h[m] = h[8191 - m], h(n + f)   As O2. The model evaluates the
                   1).                                           = h((8190 - n) + (1 - f)), which is what      full-length prototype directly and
                                                                 entry 8190 - n with fraction 1 - f            does not copy the mirror rule.
                                                                 interpolates. The real fault at f = 0 is O2.

R4       medium    Same fault as B1.                             As B1.                                        As B1.

R5       medium    Same fault as O5.                             As O5.                                        As O5.

L1       high      Same fault as R2, with two more cases.        As R2, and the frame index and held words of  +test=handshake and +test=resets
                   mclk_srst while the request toggle is 1       the TDM receiver are reset by rst_n only.     as R2, and rst_n of 733 ns at a
                   starts a core frame at index 0, and tdm_srst                                                random point of traffic, of a
                   cleared the frame index, so hist_writer                                                     march and of a 32 kHz frame. The
                   wrote into the live read window and the                                                     resampler bench applies soft
                   tracker saw a jump of up to 128 samples.                                                    resets mid-frame.

L2       high      The first SPI transfer after rst_n lost       As R1, and the held SPI word and its toggle   +test=spi writes as the first
                   bits, and a spi_csn rise after an odd number  are reset by rst_n only.                      transfer after reset, cuts writes
                   of writes repeated a write.                                                                 by spi_csn after bits 5, 13 and
                                                                                                               39, writes again and reads all
                                                                                                               back.

L3       high      An MBIST start during a frame, or a march     The march starts only while the resampler is  +test=mbist tries starts with
                   that ends just before the next request, puts  held, hist_writer pauses while it runs, and   rs_en = 1 and with core_srst = 0
                   an SRAM operation within one cycle of a       MEN and BIST_MEN stay low around every        and runs a full march, and
                   BIST_EN change, which the SRAM datasheet      BIST_EN change. CLK and BIST_CLK share one    +test=resets asks for a march in
                   forbids.                                      net, and mbist mode is set by case analysis   traffic. The MBIST bench under
                                                                 on the run register.                          tests/unit/ asserts the quiet
                                                                                                               cycles at every macro.

L4       medium    With 64 phases the largest step between       The slope has its own scale of 2^-17, the     Range check in the coefficient
                   phases is about 0.02 to 0.04 of the peak      generator asserts that every slope fits 12    image generator, +test=coefload,
                   coefficient, so at the coefficient scale the  bits, and the model gives the error bound.    and interpolated coefficients
                   slope needs about 15 bits and 12 bits                                                       against the model for fractions
                   saturate.                                                                                   near 1.

L5       medium    On start-up, a stopped BCLK or a step from    frame_ctrl checks the lag of every request    +test=rates starts from reset and
                   192 to 32 kHz, tap 0 reads an address not     against the last written index. Outside 8 to  steps the rate from 48 kHz through
                   yet written, and a port B read can meet a     120 the output is zero, the error is          44.1, 96, 192 and 32 kHz and back
                   port A write on one address.                  counted, irq and mute are raised and the      to 192 kHz mid-stream.
                                                                 tracker reacquires. A stopped BCLK is caught  +test=lockloss stops BCLK and
                                                                 earlier by the frame-event timeout of the     checks lock_lost, irq, mute, no
                                                                 tracker, which stops the requests.            request while stopped and the tone
                                                                                                               after the restart. The resampler
                                                                                                               bench asserts that no port A write
                                                                                                               meets a port B read.

H1       high,     The prototype was taken as 8,191 taps with    The prototype is stated as 8,192 taps with    +test=mirror over both halves at f
         resolved  h[m] = h[8190 - m], under which the mirror    even-length symmetry h[m] = h[8191 - m],      = 0, 0.5 and near 1, and +test=dc
                   entry would be 8189 - n.                      under which 8190 - n is right.                with DC inputs at a ratio just off
                                                                                                               0.5, so f runs through its range
                                                                                                               and the levels must stay constant.
                                                                                                               The model check compares every
                                                                                                               interpolated coefficient with the
                                                                                                               full-length prototype.

H2       high      A loop that drives the phase error to zero    The position is held 64 samples behind the    +test=rates steps the rate 48,
                   holds the newest needed sample at the write   newest frame index, and the lag is checked    44.1, 48, 96, 192, 32 and 192 kHz
                   index. A rate step down then reads unwritten  on every request. On lost lock the tracker    mid-stream, drifts 200 ppm either
                   samples at once, a step up lets writes enter  mutes, presets its rate from a count of MCLK  way at 192 kHz, and checks lock, a
                   the read window within about 3 ms, and a      cycles per frame and jumps back to the        lag of 8 to 120, window errors and
                   step from 32 to 48 kHz needs more phase       newest index minus 64.                        the tone. +test=lockloss stops
                   excursion than an 8-bit index holds.                                                        BCLK and checks the recovery.

H3       high      Same faults as R2 and O1.                     As R2 and O1.                                 As R2 and O1.

H4       high      Same fault as R1.                             As R1.                                        As R1.

H5       medium    Same fault as L3. The SRAM Liberty also has   As L3, with CLK and BIST_CLK driven from one  As L3, and sign-off timing in
                   no arcs on BIST_EN and times DOUT only from   net in each wrapper.                          mbist mode at both corners.
                   the functional clock pin.
=======  ========  ============================================  ============================================  ==================================

2 Second review
===============

A second review of the plan worked four more cases through it. Each was
tested on the design, and the table below gives the result.

=======  ========  ============================================  ============================================  ==================================
Finding  Severity  Failing case                                  Fix or reason                                 Covered by
=======  ========  ============================================  ============================================  ==================================
S1       high      After power-up the window check accepted      frame_ctrl counts the frames written since    +test=window starts from stale
                   taps on history words that were never         rst_n, saturating at 248, and a request is a  history (3,830 loud periods before
                   written, so random SRAM contents reached the  window error (zero output, mute,              the fix), and tests/unit/control/t
                   DAC at up to full scale. The lag alone (64,   reacquisition) until lag + 128 is covered. A  b_history_window at 4 and 8 lanes.
                   inside 8 to 120) did not show it.             core soft reset leaves no gap, because
                                                                 history intake runs on, and a march leaves
                                                                 zeros.

S2       medium    A scan capture cycle clocks every register    Shift mode leaves scan_en free, so capture    Sign-off timing in shift mode at
                   from core_clk through the test clock muxes,   cycles are timed at 25 MHz at both corners.   the slow and fast corners.
                   so paths between the functional domains       The flow's view adds a 40 ns clock through
                   become single-clock paths whose hold between  the test muxes after the tree, so that
                   the trees no mode timed.                      capture hold is repaired with the rest.

S3       high      rst_n of its minimum length inside an SPI     After rst_n the SPI logic stays in reset      +test=spi cuts a write with 733 ns
                   transfer released the SPI logic mid-frame,    until spi_csn has been high, through the      of rst_n, released between and on
                   so the remaining bits decoded as a new        flag spi_hold_q, which a sync_cell on         SCLK edges, and reads back (failed
                   command, such as an MBIST start, also when    spi_csn clears.                               before the fix).
                   released on an SCLK edge.

S4       medium    With BCLK stopped the position kept moving    The tracker's 2,047-MCLK frame-event timeout  +test=window stops BCLK with rs_en
                   and the 8-bit lag wrapped back into the       ends the requests in fixed-ratio mode too,    = 1 and 0 (2,395 loud periods
                   window, replaying old history. In tracking    until new frames set the position.            before), and tests/unit/control/tb
                   mode the frame-event timeout already stopped                                                _tracker_stop.
                   it, but not in fixed-ratio mode with rs_en =
                   0 or the core held.
=======  ========  ============================================  ============================================  ==================================

3 Implementation review
=======================

The routed chip of run R2 was read against the plan, and each fault below
was shown by a failing case in its reports. The fixes went into the flow
and were judged at placement or global route before the next routed run.

=======  ========  ============================================  ============================================  ==================================
Finding  Severity  Failing case                                  Fix or reason                                 Covered by
=======  ========  ============================================  ============================================  ==================================
I1       high      Placement ignored the data flow. Lane 1 lay   Every unit has a band from the macro rows,    Runs P4 and R5, and the floorplan
                   on both sides of u_hist1, its multiplier      global placement starts from the bands, and   check on the placed and the routed
                   nets ran around the macro at 240 to 300 fF,   the capture flops are fixed at their pins.    database (fails on R2's placement,
                   and slow-corner setup missed by 2.644 ns.     The floorplan check fails a unit that         9 of 15 units outside their band).
                                                                 leaves its band.

I2       high      Global route read +0.09 ns (-0.41 ns on its   Layer RC fitted to the extraction, with       Run E1: -2.458 ns at global route
                   saved database) where the routed chip read    sign-off's corner scale, in                   against -2.644 ns at sign-off on
                   -2.644 ns. Metal5 capacitance was half the    flow/set_rc.tcl.                              R2's layout.
                   extracted value and via resistance a tenth.

I3       medium    Clock trees were 16 to 19 levels deep, with   Budgets per clock in specification section    make clock-trees in R12: every
                   0.848 ns of core_clk skew, and SPI and SRAM   9.1, checked by make clock-trees, which       insertion and skew budget met,
                   leaf nets ran 455 ps of slew after routing.   leaves antenna diodes out. Trunk buffers      SRAM lead 0.935 ns, worst clock
                                                                 every 200 um, wide clock nets split, the      pin 123 ps at slow. Sign-off
                                                                 test multiplexers fed from the first buffer   clocks in R12: no clock pin over
                                                                 after their pad, sink buffers on slow clock   150 ps, shift-mode port skew met.
                                                                 pins and clock gate inputs, a balance of      The check fails on a copy of R7's
                                                                 each tree on the extracted wires, and a       database with 9 real pins on one
                                                                 shift of the register subtrees where the      leaf net.
                                                                 SRAM lead is short (runs E3, X3, X4, R10,
                                                                 R11, E6, R12). An own tree builder met the
                                                                 budgets on estimates but broke test-mode
                                                                 hold (run P5) and is not used.

I4       high      Hold was repaired at two corners, so SRAM     The flow repairs at the slow, typical and     Sign-off hold in every mode and
                   pins missed by 0.017 ns at typical, and the   fast corners, and its capture view times the  corner: met in R3, R7 to R12
                   tester inputs missed shift-mode hold by 1.63  tester inputs against scan_clk for hold. An   (+0.051 ns in R12), missed in
                   ns because no view timed them.                input delay set later had removed that        R5 (-0.095 ns) and R6 (-0.003
                                                                 arrival from scan_en (run E2, fixed in the    ns). In R12 routing left +0.013
                                                                 SDC). The repair round repairs hold on the    ns at fast, which the repair
                                                                 extracted wires with 0.15 ns of margin, and   after routing raised.
                                                                 again after routing where less than 0.03 ns
                                                                 is left.

I5       high      A reset-source gate drove its reset through   flow/reset_tree.tcl builds a buffered tree    Sign-off in R8 and R9: recovery
                   a chain of small buffers, 5.0 ns of slew in   under each domain reset before repair. The    met, no core pin over its slew or
                   R2 and -0.82 ns of recovery in P4. Routing    repair round on the routed database           capacitance limit.
                   lengthens other nets past their slew limit.   (flow/eco.tcl) repairs slew and capacitance
                                                                 on the extracted wires, and after routing
                                                                 buffers the driver of any net still over a
                                                                 limit (run E3).

I6       medium    The element ports were counted at the 1.2 pF  The ports are inouts and need a board         Listed in signoff/pending with the
                   limit of the board driver that the SDC puts   driver, so the port items stay. The           extrapolated delay (+0.05 ns) and
                   on every inout, and the bidirectional and     bidirectional and tristate pads have no       the output slack that remains.
                   tristate pads' tables end at 10 pF.           larger table in the kit.

I7       medium    No check showed that every SRAM's read data   scripts/sram_capture_check.py, run by make    make sram-capture, passing on R2
                   is captured directly in flops.                signoff.                                      and failing on a copy with one
                                                                                                               inverter.

I8       low       The plan's 32,000 cells were 48,765 after     Table of cells by unit in specification       Specification section 8.1.1.
                   synthesis, with no breakdown.                 section 8.1.1, from synthesis.
=======  ========  ============================================  ============================================  ==================================
