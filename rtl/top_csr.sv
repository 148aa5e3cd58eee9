// The AXI4-Lite slave and the configuration registers run on ctl_clk, while sticky status and
// counters run on core_clk, where the events happen. Both clocks come from one source with
// aligned rising edges, so values cross directly and are timed by STA. A command written to
// CONTROL is issued once on core_clk, in the first core cycle of the control cycle that holds
// it, and waits while the core is in reset.
module top_csr (
  input  logic ctl_clk,
  input  logic core_clk,
  input  logic ctl_rst_n,
  input  logic core_rst_n,

  input  logic [7:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [7:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  output logic cfg_adapt,
  output logic cfg_delay_enable,
  output logic [3:0] cfg_mu_shift,
  output logic [15:0] cfg_modulus,
  output logic [7:0] cfg_threshold,
  output logic [15:0] cfg_init_gain,
  output logic cfg_load,
  output logic cfg_clear,

  input  logic st_locked,
  input  logic st_loading,
  input  logic st_step_pending,
  input  logic ev_lock_lost,
  input  logic ev_overflow,
  input  logic ev_missed_block,
  input  logic ev_beam_dropped,
  input  logic ev_delay_step
);

  // Register map, word addresses
  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] CONTROL_WORD = 6'h01;
  localparam logic [5:0] STATUS_WORD = 6'h02;
  localparam logic [5:0] MODULUS_WORD = 6'h03;
  localparam logic [5:0] MU_SHIFT_WORD = 6'h04;
  localparam logic [5:0] THRESHOLD_WORD = 6'h05;
  localparam logic [5:0] INIT_GAIN_WORD = 6'h06;
  localparam logic [5:0] LOCK_LOSS_WORD = 6'h07;
  localparam logic [5:0] MISSED_WORD = 6'h08;
  localparam logic [5:0] DROPPED_WORD = 6'h09;
  localparam logic [5:0] STEPS_WORD = 6'h0A;

  localparam logic [31:0] ID_VALUE = 32'h4D44_4246;

  // Reset windows
  // ctl_open rises one control cycle after the reset ends, so ready can return in the second.
  // The core side opens in the third core cycle after its reset ends, and the first ready then
  // comes at the first control edge at least four core cycles after the release.
  logic ctl_open;
  logic [1:0] core_release_count;
  logic core_open;

  always_ff @(posedge ctl_clk) begin
    ctl_open <= ctl_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_release_count <= 2'd0;
    end else if (core_release_count != 2'd3) begin
      core_release_count <= core_release_count + 2'd1;
    end
  end

  assign core_open = core_rst_n && core_release_count == 2'd3;

  // AXI4-Lite handshakes
  // Ready is a registered one-cycle pulse, and a transfer is taken only where the valids are
  // still high with it. A master in a control reset drops them in that cycle.
  logic write_ready;
  logic read_ready;
  logic write_taken;
  logic read_taken;
  logic write_error;
  logic read_error;

  assign write_taken = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign read_taken = read_ready && s_axil_arvalid;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      write_ready <= ctl_open && core_open && s_axil_awvalid && s_axil_wvalid && !write_ready
                     && (!s_axil_bvalid || s_axil_bready);
      read_ready <= ctl_open && core_open && s_axil_arvalid && !read_ready
                    && (!s_axil_rvalid || s_axil_rready);
      if (write_taken) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (read_taken) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // The ready registers see a control reset one edge late, so we also gate them with the reset
  // itself. Ready then falls on the edge where the synchronized reset asserts.
  assign s_axil_awready = write_ready && ctl_rst_n;
  assign s_axil_wready = write_ready && ctl_rst_n;
  assign s_axil_arready = read_ready && ctl_rst_n;

  assign s_axil_bresp = {write_error, 1'b0};
  assign s_axil_rresp = {read_error, 1'b0};

  // Configuration registers
  logic [5:0] write_word;
  logic adapt;
  logic delay_enable;
  logic [15:0] modulus;
  logic [3:0] mu_shift;
  logic [7:0] threshold;
  logic [15:0] init_gain;

  assign write_word = s_axil_awaddr[7:2];

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      adapt <= 1'b0;
      delay_enable <= 1'b0;
      modulus <= 16'h0200;
      mu_shift <= 4'd8;
      threshold <= 8'h10;
      init_gain <= 16'h1000;
    end else if (write_taken) begin
      case (write_word)
        CONTROL_WORD: begin
          if (s_axil_wstrb[0]) begin
            adapt <= s_axil_wdata[0];
            delay_enable <= s_axil_wdata[1];
          end
        end
        MODULUS_WORD: begin
          if (s_axil_wstrb[0]) begin
            modulus[7:0] <= s_axil_wdata[7:0];
          end
          if (s_axil_wstrb[1]) begin
            modulus[15:8] <= s_axil_wdata[15:8];
          end
        end
        MU_SHIFT_WORD: begin
          if (s_axil_wstrb[0]) begin
            mu_shift <= s_axil_wdata[3:0];
          end
        end
        THRESHOLD_WORD: begin
          if (s_axil_wstrb[0]) begin
            threshold <= s_axil_wdata[7:0];
          end
        end
        INIT_GAIN_WORD: begin
          if (s_axil_wstrb[0]) begin
            init_gain[7:0] <= s_axil_wdata[7:0];
          end
          if (s_axil_wstrb[1]) begin
            init_gain[15:8] <= s_axil_wdata[15:8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      write_error <= 1'b0;
    end else if (write_taken) begin
      write_error <= write_word > STEPS_WORD;
    end
  end

  // Commands, high for the one control cycle after the write
  logic control_byte_write;
  logic load_command;
  logic clear_command;

  assign control_byte_write = write_taken && write_word == CONTROL_WORD && s_axil_wstrb[1];

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      load_command <= 1'b0;
      clear_command <= 1'b0;
    end else begin
      load_command <= control_byte_write && s_axil_wdata[8];
      clear_command <= control_byte_write && s_axil_wdata[9];
    end
  end

  // Control clock phase
  // ctl_phase toggles on every control edge and core_phase follows it one core edge later, so
  // they differ only in the first core cycle of each control cycle.
  logic ctl_phase;
  logic core_phase;
  logic control_edge;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ctl_phase <= 1'b0;
    end else begin
      ctl_phase <= !ctl_phase;
    end
  end

  always_ff @(posedge core_clk) begin
    core_phase <= ctl_phase;
  end

  assign control_edge = ctl_phase ^ core_phase;

  // Commands on core_clk
  // A write can still be taken in the control cycle in which the core reset asserts, because
  // ready is a register. We hold such a command until the core opens, and only a control
  // reset drops it.
  logic load_request;
  logic clear_request;
  logic load_pending;
  logic clear_pending;

  assign load_request = load_pending || (load_command && control_edge);
  assign clear_request = clear_pending || (clear_command && control_edge);

  always_ff @(posedge core_clk) begin
    if (!ctl_rst_n) begin
      load_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      load_pending <= load_request && !core_open;
      clear_pending <= clear_request && !core_open;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_load <= load_request && core_open;
    cfg_clear <= clear_request && core_open;
  end

  // Configuration on core_clk
  always_ff @(posedge core_clk) begin
    cfg_adapt <= adapt;
    cfg_delay_enable <= delay_enable;
    cfg_mu_shift <= mu_shift;
    cfg_modulus <= modulus;
    cfg_threshold <= threshold;
    cfg_init_gain <= init_gain;
  end

  // Sticky status
  // An event in the same cycle as a clear is kept.
  logic lock_lost;
  logic overflow;
  logic beam_dropped;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lock_lost <= 1'b0;
      overflow <= 1'b0;
      beam_dropped <= 1'b0;
    end else begin
      lock_lost <= ev_lock_lost || (lock_lost && !cfg_clear);
      overflow <= ev_overflow || (overflow && !cfg_clear);
      beam_dropped <= ev_beam_dropped || (beam_dropped && !cfg_clear);
    end
  end

  // Counters
  logic [15:0] lock_loss_count;
  logic [15:0] missed_count;
  logic [15:0] dropped_count;
  logic [15:0] steps_count;

  top_csr_counter u_lock_loss_count (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (cfg_clear),
    .increment (ev_lock_lost),
    .count     (lock_loss_count)
  );

  top_csr_counter u_missed_count (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (cfg_clear),
    .increment (ev_missed_block),
    .count     (missed_count)
  );

  top_csr_counter u_dropped_count (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (cfg_clear),
    .increment (ev_beam_dropped),
    .count     (dropped_count)
  );

  top_csr_counter u_steps_count (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .clear     (cfg_clear),
    .increment (ev_delay_step),
    .count     (steps_count)
  );

  // Read data
  // Status and counters are read straight from their core registers. The read is taken on a
  // control edge, which is also a core edge, so a read and a write in the same cycle see the
  // value from before the write.
  logic [5:0] read_word;
  logic [31:0] read_value;

  assign read_word = s_axil_araddr[7:2];

  always_comb begin
    case (read_word)
      ID_WORD: read_value = ID_VALUE;
      CONTROL_WORD: read_value = {30'd0, delay_enable, adapt};
      STATUS_WORD: begin
        read_value = {26'd0, st_step_pending, st_loading, beam_dropped, overflow, lock_lost, st_locked};
      end
      MODULUS_WORD: read_value = {16'd0, modulus};
      MU_SHIFT_WORD: read_value = {28'd0, mu_shift};
      THRESHOLD_WORD: read_value = {24'd0, threshold};
      INIT_GAIN_WORD: read_value = {16'd0, init_gain};
      LOCK_LOSS_WORD: read_value = {16'd0, lock_loss_count};
      MISSED_WORD: read_value = {16'd0, missed_count};
      DROPPED_WORD: read_value = {16'd0, dropped_count};
      STEPS_WORD: read_value = {16'd0, steps_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (read_taken) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      read_error <= 1'b0;
    end else if (read_taken) begin
      read_error <= read_word > STEPS_WORD;
    end
  end

endmodule
