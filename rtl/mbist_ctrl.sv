// ============================================================================
// mbist_ctrl.sv: march C- controller for the eight SRAMs
// ============================================================================

module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_allowed,
  input  logic [7:0]  sram_fail,
  output logic [15:0] mbist_bus,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic        done_pulse,
  output logic [7:0]  fail_map
);

  // --------------------------------------------------------------------------
  // Bus fields
  // --------------------------------------------------------------------------

  localparam int BUS_HOLD       = 0;
  localparam int BUS_EN         = 1;
  localparam int BUS_MEN        = 2;
  localparam int BUS_WEN        = 3;
  localparam int BUS_REN        = 4;
  localparam int BUS_DATA       = 5;
  localparam int BUS_CLEAR      = 6;
  localparam int BUS_ADDR       = 7;
  localparam int BUS_ADDR_WIDTH = 9;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  localparam logic [8:0] TOP_ADDRESS  = 9'd511;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] GUARD_CYCLES = 3'd1;
  localparam logic [2:0] DRAIN_CYCLES = 3'd3;

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    ENTER,
    MARCH,
    LEAVE,
    CLOSE,
    DRAIN
  } state_t;

  state_t     state_q;
  logic       run_q;
  logic [2:0] wait_q;
  logic [2:0] element_q;
  logic       step_q;
  logic [8:0] address_q;

  // element decode
  logic single_op;
  logic write_op;
  logic read_one;
  logic write_one;
  logic down;
  logic next_down;
  logic element_end;
  logic address_end;

  always_comb begin
    single_op = (element_q == 3'd0) || (element_q == LAST_ELEMENT);
    if (element_q == 3'd0) begin
      write_op = 1'b1;
    end else if (element_q == LAST_ELEMENT) begin
      write_op = 1'b0;
    end else begin
      write_op = step_q;
    end
    read_one    = (element_q == 3'd2) || (element_q == 3'd4);
    write_one   = (element_q == 3'd1) || (element_q == 3'd3);
    down        = (element_q == 3'd3) || (element_q == 3'd4);
    next_down   = (element_q == 3'd2) || (element_q == 3'd3);
    address_end = down ? (address_q == '0) : (address_q == TOP_ADDRESS);
    element_end = address_end && (single_op || step_q);
  end

  logic accept;
  logic finish;

  assign accept = (state_q == IDLE) && start && start_allowed;
  assign finish = (state_q == DRAIN) && (wait_q == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      run_q     <= 1'b0;
      wait_q    <= '0;
      element_q <= '0;
      step_q    <= 1'b0;
      address_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= OPEN;
            run_q   <= 1'b1;
            wait_q  <= GUARD_CYCLES;
          end
        end

        OPEN: begin
          if (wait_q == '0) begin
            state_q <= ENTER;
            wait_q  <= GUARD_CYCLES;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end

        ENTER: begin
          if (wait_q == '0) begin
            state_q   <= MARCH;
            element_q <= '0;
            step_q    <= 1'b0;
            address_q <= '0;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end

        MARCH: begin
          if (element_end) begin
            step_q <= 1'b0;
            if (element_q == LAST_ELEMENT) begin
              state_q <= LEAVE;
              wait_q  <= GUARD_CYCLES;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= next_down ? TOP_ADDRESS : '0;
            end
          end else if (!single_op && !step_q) begin
            step_q <= 1'b1;
          end else begin
            step_q    <= 1'b0;
            address_q <= down ? address_q - 9'd1 : address_q + 9'd1;
          end
        end

        LEAVE: begin
          if (wait_q == '0) begin
            state_q <= CLOSE;
            wait_q  <= GUARD_CYCLES;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end

        CLOSE: begin
          if (wait_q == '0) begin
            state_q <= DRAIN;
            wait_q  <= DRAIN_CYCLES;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end

        // drain
        default: begin
          if (wait_q == '0) begin
            state_q <= IDLE;
            run_q   <= 1'b0;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bus register
  // --------------------------------------------------------------------------

  // The bus follows the sequencer by one cycle so that every field leaves
  // from a flop before the long route to the collars.
  logic [15:0] bus_next;
  logic [15:0] bus_q;

  always_comb begin
    bus_next = '0;
    bus_next[BUS_HOLD]  = (state_q != IDLE) && (state_q != DRAIN);
    bus_next[BUS_EN]    = (state_q == ENTER) || (state_q == MARCH) || (state_q == LEAVE);
    bus_next[BUS_CLEAR] = (state_q == OPEN);
    if (state_q == MARCH) begin
      bus_next[BUS_MEN]  = 1'b1;
      bus_next[BUS_WEN]  = write_op;
      bus_next[BUS_REN]  = !write_op;
      bus_next[BUS_DATA] = write_op ? write_one : read_one;
      bus_next[BUS_ADDR +: BUS_ADDR_WIDTH] = address_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_q <= '0;
    end else begin
      bus_q <= bus_next;
    end
  end

  // Mode case analysis holds run_q at 0 in func, which removes every path
  // from this bus into the collars.
  assign mbist_bus = bus_q & {16{run_q}};

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic       done_q;
  logic       pass_q;
  logic       done_pulse_q;
  logic [7:0] fail_map_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q       <= 1'b0;
      pass_q       <= 1'b0;
      done_pulse_q <= 1'b0;
      fail_map_q   <= '0;
    end else begin
      fail_map_q   <= sram_fail;
      done_pulse_q <= finish;
      if (accept) begin
        done_q <= 1'b0;
        pass_q <= 1'b0;
      end else if (finish) begin
        done_q <= 1'b1;
        pass_q <= (fail_map_q == '0);
      end
    end
  end

  // Decoded from the state so that synthesis keeps run_q, which the mode
  // case analysis names, as a flop of its own
  assign busy       = state_q != IDLE;
  assign done       = done_q;
  assign pass       = pass_q;
  assign done_pulse = done_pulse_q;
  assign fail_map   = fail_map_q;

endmodule
