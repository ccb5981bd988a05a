// ============================================================================
// asrc_chip.sv: pad ring, scan pad muxes and core
// ============================================================================

module asrc_chip #(
  parameter int LANES = 4
) (
  input  wire        core_clk,
  input  wire        mclk,
  input  wire        tdm_bclk,
  input  wire        tdm_fsync,
  input  wire        tdm_sdata,
  input  wire        spi_sclk,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  inout  wire [31:0] elem_out,
  output wire        elem_clk,
  output wire        lock,
  output wire        irq,
  output wire        mute
);

  // ==========================================================================
  // Core
  // ==========================================================================

  wire        core_clk_in;
  wire        mclk_in;
  wire        tdm_bclk_in;
  wire        tdm_fsync_in;
  wire        tdm_sdata_in;
  wire        spi_sclk_in;
  wire        spi_csn_in;
  wire        spi_mosi_in;
  wire        spi_miso_out;
  wire        spi_miso_enable;
  wire        rst_n_in;
  wire        test_mode_in;
  wire        scan_en_in;
  wire [7:0]  scan_in;
  wire [7:0]  scan_out;
  wire [31:0] elements;
  wire [31:0] elem_out_data;
  wire        lock_out;
  wire        irq_out;
  wire        mute_out;

  asrc_core #(
    .LANES (LANES)
  ) u_core (
    .core_clk        (core_clk_in),
    .mclk            (mclk_in),
    .tdm_bclk        (tdm_bclk_in),
    .tdm_fsync       (tdm_fsync_in),
    .tdm_sdata       (tdm_sdata_in),
    .spi_sclk        (spi_sclk_in),
    .spi_csn         (spi_csn_in),
    .spi_mosi        (spi_mosi_in),
    .spi_miso        (spi_miso_out),
    .spi_miso_enable (spi_miso_enable),
    .rst_n           (rst_n_in),
    .test_mode       (test_mode_in),
    .scan_en         (scan_en_in),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .elements        (elements),
    .lock            (lock_out),
    .irq             (irq_out),
    .mute            (mute_out)
  );

  // ==========================================================================
  // Scan pad muxes
  // ==========================================================================

  // elem_out[7:0] carry the chain outputs in test mode, and elem_out[23:16]
  // turn into the chain inputs. The muxes are kit cells so that they survive
  // synthesis while scan_out is still tied low, and the flow joins each
  // chain's last flop to A1.
  for (genvar i = 0; i < 8; i++) begin : g_scan_mux
    sg13g2_mux2_1 u_scan_mux (
      .X  (elem_out_data[i]),
      .A0 (elements[i]),
      .A1 (scan_out[i]),
      .S  (test_mode_in)
    );
  end

  assign elem_out_data[31:8] = elements[31:8];

  // ==========================================================================
  // Input pads
  // ==========================================================================

  (* keep *) sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_in)
  );

  (* keep *) sg13g2_IOPadIn u_pad_mclk (
    .pad (mclk),
    .p2c (mclk_in)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tdm_bclk (
    .pad (tdm_bclk),
    .p2c (tdm_bclk_in)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tdm_fsync (
    .pad (tdm_fsync),
    .p2c (tdm_fsync_in)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tdm_sdata (
    .pad (tdm_sdata),
    .p2c (tdm_sdata_in)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_in)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_csn (
    .pad (spi_csn),
    .p2c (spi_csn_in)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_in)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_in)
  );

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_in)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_in)
  );

  // ==========================================================================
  // Output pads
  // ==========================================================================

  (* keep *) sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad    (spi_miso),
    .c2p    (spi_miso_out),
    .c2p_en (spi_miso_enable)
  );

  // The element clock forwards MCLK straight from its input pad.
  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_clk (
    .pad (elem_clk),
    .c2p (mclk_in)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_lock (
    .pad (lock),
    .c2p (lock_out)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_out)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_mute (
    .pad (mute),
    .c2p (mute_out)
  );

  // ==========================================================================
  // Element pads
  // ==========================================================================

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_0 (
    .pad (elem_out[0]),
    .c2p (elem_out_data[0])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_1 (
    .pad (elem_out[1]),
    .c2p (elem_out_data[1])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_2 (
    .pad (elem_out[2]),
    .c2p (elem_out_data[2])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_3 (
    .pad (elem_out[3]),
    .c2p (elem_out_data[3])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_4 (
    .pad (elem_out[4]),
    .c2p (elem_out_data[4])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_5 (
    .pad (elem_out[5]),
    .c2p (elem_out_data[5])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_6 (
    .pad (elem_out[6]),
    .c2p (elem_out_data[6])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_7 (
    .pad (elem_out[7]),
    .c2p (elem_out_data[7])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_8 (
    .pad (elem_out[8]),
    .c2p (elem_out_data[8])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_9 (
    .pad (elem_out[9]),
    .c2p (elem_out_data[9])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_10 (
    .pad (elem_out[10]),
    .c2p (elem_out_data[10])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_11 (
    .pad (elem_out[11]),
    .c2p (elem_out_data[11])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_12 (
    .pad (elem_out[12]),
    .c2p (elem_out_data[12])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_13 (
    .pad (elem_out[13]),
    .c2p (elem_out_data[13])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_14 (
    .pad (elem_out[14]),
    .c2p (elem_out_data[14])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_15 (
    .pad (elem_out[15]),
    .c2p (elem_out_data[15])
  );

  (* keep *) sg13g2_IOPadInOut16mA u_pad_elem_out_16 (
    .pad    (elem_out[16]),
    .c2p    (elem_out_data[16]),
    .c2p_en (!test_mode_in),
    .p2c    (scan_in[0])
  );

  (* keep *) sg13g2_IOPadInOut16mA u_pad_elem_out_17 (
    .pad    (elem_out[17]),
    .c2p    (elem_out_data[17]),
    .c2p_en (!test_mode_in),
    .p2c    (scan_in[1])
  );

  (* keep *) sg13g2_IOPadInOut16mA u_pad_elem_out_18 (
    .pad    (elem_out[18]),
    .c2p    (elem_out_data[18]),
    .c2p_en (!test_mode_in),
    .p2c    (scan_in[2])
  );

  (* keep *) sg13g2_IOPadInOut16mA u_pad_elem_out_19 (
    .pad    (elem_out[19]),
    .c2p    (elem_out_data[19]),
    .c2p_en (!test_mode_in),
    .p2c    (scan_in[3])
  );

  (* keep *) sg13g2_IOPadInOut16mA u_pad_elem_out_20 (
    .pad    (elem_out[20]),
    .c2p    (elem_out_data[20]),
    .c2p_en (!test_mode_in),
    .p2c    (scan_in[4])
  );

  (* keep *) sg13g2_IOPadInOut16mA u_pad_elem_out_21 (
    .pad    (elem_out[21]),
    .c2p    (elem_out_data[21]),
    .c2p_en (!test_mode_in),
    .p2c    (scan_in[5])
  );

  (* keep *) sg13g2_IOPadInOut16mA u_pad_elem_out_22 (
    .pad    (elem_out[22]),
    .c2p    (elem_out_data[22]),
    .c2p_en (!test_mode_in),
    .p2c    (scan_in[6])
  );

  (* keep *) sg13g2_IOPadInOut16mA u_pad_elem_out_23 (
    .pad    (elem_out[23]),
    .c2p    (elem_out_data[23]),
    .c2p_en (!test_mode_in),
    .p2c    (scan_in[7])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_24 (
    .pad (elem_out[24]),
    .c2p (elem_out_data[24])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_25 (
    .pad (elem_out[25]),
    .c2p (elem_out_data[25])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_26 (
    .pad (elem_out[26]),
    .c2p (elem_out_data[26])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_27 (
    .pad (elem_out[27]),
    .c2p (elem_out_data[27])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_28 (
    .pad (elem_out[28]),
    .c2p (elem_out_data[28])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_29 (
    .pad (elem_out[29]),
    .c2p (elem_out_data[29])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_30 (
    .pad (elem_out[30]),
    .c2p (elem_out_data[30])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_elem_out_31 (
    .pad (elem_out[31]),
    .c2p (elem_out_data[31])
  );

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  // Supply pins of every pad are joined by the flow's global connections,
  // so the supply pads carry no connections here.

  (* keep *) sg13g2_IOPadVdd   u_pad_west_vdd ();
  (* keep *) sg13g2_IOPadVss   u_pad_west_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss ();

  (* keep *) sg13g2_IOPadVdd   u_pad_north_vdd ();
  (* keep *) sg13g2_IOPadVss   u_pad_north_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss ();

  (* keep *) sg13g2_IOPadVdd   u_pad_east_vdd ();
  (* keep *) sg13g2_IOPadVss   u_pad_east_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss ();

  (* keep *) sg13g2_IOPadVdd   u_pad_south_vdd ();
  (* keep *) sg13g2_IOPadVss   u_pad_south_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss ();

endmodule
