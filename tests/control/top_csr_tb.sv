// Unit testbench of top_csr: AXI4-Lite traffic, commands, status, counters and both resets
`timescale 1ns / 1ps
module top_csr_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTL_RESET_CYCLES = 8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks: ctl_clk is core_clk divided by two with aligned rising edges. Both are set in one
  // process so that every flop sees the two edges in the same time step.
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin
    forever begin
      core_clk = 1'b1;
      ctl_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
      core_clk = 1'b1;
      ctl_clk = 1'b0;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

  // Resets through the same synchronizers as in dbf_top
  logic core_pin_n = 1'b0;
  logic ctl_pin_n = 1'b0;
  logic core_rst_n;
  logic ctl_rst_n;

  cell_reset_sync u_core_sync (.clk(core_clk), .raw_n(core_pin_n), .sync_n(core_rst_n));
  cell_reset_sync u_ctl_sync (.clk(ctl_clk), .raw_n(ctl_pin_n), .sync_n(ctl_rst_n));

  logic [7:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b1;
  logic [7:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b1;

  logic cfg_adapt;
  logic cfg_delay_enable;
  logic [3:0] cfg_mu_shift;
  logic [15:0] cfg_modulus;
  logic [7:0] cfg_threshold;
  logic [15:0] cfg_init_gain;
  logic cfg_load;
  logic cfg_clear;

  logic st_locked = 1'b0;
  logic st_loading = 1'b0;
  logic st_step_pending = 1'b0;
  logic ev_lock_lost = 1'b0;
  logic ev_overflow = 1'b0;
  logic ev_missed_block = 1'b0;
  logic ev_beam_dropped = 1'b0;
  logic ev_delay_step = 1'b0;

  top_csr dut (
    .ctl_clk         (ctl_clk),
    .core_clk        (core_clk),
    .ctl_rst_n       (ctl_rst_n),
    .core_rst_n      (core_rst_n),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (wstrb),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .cfg_adapt       (cfg_adapt),
    .cfg_delay_enable(cfg_delay_enable),
    .cfg_mu_shift    (cfg_mu_shift),
    .cfg_modulus     (cfg_modulus),
    .cfg_threshold   (cfg_threshold),
    .cfg_init_gain   (cfg_init_gain),
    .cfg_load        (cfg_load),
    .cfg_clear       (cfg_clear),
    .st_locked       (st_locked),
    .st_loading      (st_loading),
    .st_step_pending (st_step_pending),
    .ev_lock_lost    (ev_lock_lost),
    .ev_overflow     (ev_overflow),
    .ev_missed_block (ev_missed_block),
    .ev_beam_dropped (ev_beam_dropped),
    .ev_delay_step   (ev_delay_step)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t: %s", $time, message);
    end
  endfunction

  // Register model on the control side
  logic [31:0] model [11];

  function automatic logic [31:0] reset_value(input int word);
    case (word)
      0: return 32'h4D44_4246;
      3: return 32'h0000_0200;
      4: return 32'h0000_0008;
      5: return 32'h0000_0010;
      6: return 32'h0000_1000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] writable(input int word);
    case (word)
      1: return 32'h0000_0003;
      3: return 32'h0000_FFFF;
      4: return 32'h0000_000F;
      5: return 32'h0000_00FF;
      6: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // Reset windows, counted from the pins on the bench side
  int core_low = 0;
  int core_high = 100;
  int ctl_low = 0;
  int ctl_high = 100;
  bit core_asserted_before = 1'b0;
  bit core_stall = 1'b1;
  bit ctl_stall = 1'b1;
  bit previous_stall = 1'b1;
  bit previous_write_valid = 1'b0;
  bit previous_read_valid = 1'b0;
  bit previous_bvalid = 1'b0;
  bit previous_rvalid = 1'b0;
  bit cfg_load_quiet = 1'b1;
  bit master_reset = 1'b0;

  // Scoreboard
  int loads_taken = 0;
  int clears_taken = 0;
  int load_pulses = 0;
  int clear_pulses = 0;
  int writes_taken = 0;
  int reads_taken = 0;
  int ctl_resets = 0;
  int same_cycle_pairs = 0;
  bit write_expected = 1'b0;
  logic [1:0] expected_bresp;
  bit read_expected = 1'b0;
  bit read_checked = 1'b0;
  logic [1:0] expected_rresp;
  logic [31:0] expected_rdata;
  logic [31:0] held_rdata;

  // We update every count at core edges and treat a core edge with ctl_clk high as a control
  // edge, so the bench has no race between two always blocks.
  always @(posedge core_clk) begin
    bit control_edge;
    bit write_take;
    bit read_take;
    int write_word;
    int read_word;

    control_edge = ctl_clk;
    core_asserted_before = core_low >= 2;
    if (core_pin_n) begin
      core_high++;
      core_low = 0;
    end else begin
      core_low++;
      core_high = 0;
    end

    // cfg_load may still show a pulse registered before the core reset asserted
    if ((cfg_load || cfg_clear) && !cfg_load_quiet) begin
      fail("command pulse inside the core reset window");
    end
    cfg_load_quiet = !(core_low >= 3 || (core_low == 0 && core_high <= 5));
    if (cfg_load) begin
      load_pulses++;
    end
    if (cfg_clear) begin
      clear_pulses++;
    end

    if (control_edge) begin
      if (ctl_pin_n) begin
        ctl_high++;
        ctl_low = 0;
      end else begin
        ctl_low++;
        ctl_high = 0;
      end

      // Handshakes of the cycle that ends at this edge
      write_take = awready && awvalid && wvalid;
      read_take = arready && arvalid;
      write_word = int'(awaddr[7:2]);
      read_word = int'(araddr[7:2]);
      if (awready !== wready) begin
        fail("awready and wready differ");
      end
      // A master in a control reset drops its valids under a ready that is already registered
      if (awready && !(awvalid && wvalid) && !master_reset) begin
        fail("write ready without both valids");
      end
      if (awready && previous_bvalid) begin
        fail("write taken while bvalid is high");
      end
      if (arready && ((!arvalid && !master_reset) || previous_rvalid)) begin
        fail("read ready without arvalid or with a response waiting");
      end
      master_reset = 1'b0;
      if (write_take && read_take) begin
        same_cycle_pairs++;
      end

      // Read responses, checked at their handshake
      if (rvalid && rready && read_expected) begin
        if (rresp !== expected_rresp || (read_checked && rdata !== expected_rdata)) begin
          fail($sformatf("read response %h %b, want %h %b", rdata, rresp, expected_rdata, expected_rresp));
        end
        read_expected = 1'b0;
      end
      if (rvalid && !rready && read_expected) begin
        held_rdata = rdata;
      end
      if (bvalid && bready && write_expected) begin
        if (bresp !== expected_bresp) begin
          fail($sformatf("write response %b, want %b", bresp, expected_bresp));
        end
        write_expected = 1'b0;
      end

      if (!ctl_rst_n) begin
        ctl_resets++;
        for (int w = 0; w < 11; w++) begin
          model[w] = reset_value(w);
        end
        write_expected = 1'b0;
        read_expected = 1'b0;
      end else begin
        // A read sees the registers from before a write taken on the same edge
        if (read_take) begin
          reads_taken++;
          read_expected = 1'b1;
          read_checked = read_word != 2 && !(read_word >= 7 && read_word <= 10);
          expected_rresp = read_word <= 10 ? OKAY : SLVERR;
          expected_rdata = read_word <= 10 ? model[read_word] : 32'h0;
        end
        if (write_take) begin
          writes_taken++;
          write_expected = 1'b1;
          expected_bresp = write_word <= 10 ? OKAY : SLVERR;
          if (write_word <= 10) begin
            model[write_word] = (model[write_word] & ~(writable(write_word) & byte_mask(wstrb)))
                                | (wdata & writable(write_word) & byte_mask(wstrb));
          end
          if (write_word == 1 && wstrb[1] && wdata[8]) begin
            loads_taken++;
          end
          if (write_word == 1 && wstrb[1] && wdata[9]) begin
            clears_taken++;
          end
        end
      end

      // Stalls: the control window is exact. The core window starts one control cycle late,
      // because ready is a register and the core reset may assert in the middle of its cycle.
      ctl_stall = ctl_low >= 2 || (ctl_low == 0 && ctl_high < 4);
      core_stall = core_asserted_before || (core_low == 0 && core_high < 6);
      previous_write_valid = awvalid && wvalid && !write_take;
      previous_read_valid = arvalid && !read_take;
      previous_bvalid = bvalid && !(bvalid && bready);
      previous_rvalid = rvalid && !(rvalid && rready);
      #0.25;
      if ((ctl_stall || core_stall) && (awready || wready || arready)) begin
        fail($sformatf("ready during a reset stall (control %0d/%0d, core %0d/%0d)",
                       ctl_low, ctl_high, core_low, core_high));
      end
      // The first cycle out of a stall takes a transfer that was already waiting
      if (previous_stall && !ctl_stall && !core_stall && ctl_rst_n) begin
        if (previous_write_valid && !bvalid && !awready) begin
          fail("waiting write not taken in the first cycle after the stall");
        end
        if (previous_read_valid && !rvalid && !arready) begin
          fail("waiting read not taken in the first cycle after the stall");
        end
      end
      previous_stall = ctl_stall || core_stall;
    end
  end

  // Response stability
  always @(posedge ctl_clk) begin
    logic [1:0] held_bresp;
    logic [1:0] held_rresp;
    bit read_held;
    bit write_held;
    read_held = ctl_rst_n && rvalid && !rready;
    write_held = ctl_rst_n && bvalid && !bready;
    held_bresp = bresp;
    held_rresp = rresp;
    #0.25;
    if (read_held && ctl_rst_n && (!rvalid || rdata !== held_rdata || rresp !== held_rresp)) begin
      fail("read response changed before rready");
    end
    if (write_held && ctl_rst_n && (!bvalid || bresp !== held_bresp)) begin
      fail("write response changed before bready");
    end
  end

  // Master
  task automatic control_cycles(input int count);
    repeat (count) @(posedge ctl_clk);
    #0.1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.25;
  endtask

  // AW and W may start in either order; each valid is held until its handshake
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       input int aw_delay = 0, input int w_delay = 0);
    int waited;
    int resets;
    resets = ctl_resets;
    fork
      begin
        if (aw_delay > 0) begin
          control_cycles(aw_delay);
        end
        awaddr = address;
        awvalid = 1'b1;
        @(posedge ctl_clk);
        while (!awready) begin
          @(posedge ctl_clk);
        end
        #0.1;
        awvalid = 1'b0;
        awaddr = 'x;
      end
      begin
        if (w_delay > 0) begin
          control_cycles(w_delay);
        end
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        @(posedge ctl_clk);
        while (!wready) begin
          @(posedge ctl_clk);
        end
        #0.1;
        wvalid = 1'b0;
        wdata = 'x;
        wstrb = 'x;
      end
    join
    waited = 0;
    while (!(bvalid && bready) && waited < 64) begin
      @(posedge ctl_clk);
      waited++;
    end
    // A control reset may drop the response of a write it did not stall
    if (waited == 64 && ctl_resets == resets) begin
      fail("no write response");
    end
    #0.1;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int resets;
    resets = ctl_resets;
    araddr = address;
    arvalid = 1'b1;
    @(posedge ctl_clk);
    while (!arready) begin
      @(posedge ctl_clk);
    end
    #0.1;
    arvalid = 1'b0;
    araddr = 'x;
    waited = 0;
    @(posedge ctl_clk);
    while (!(rvalid && rready) && waited < 64) begin
      @(posedge ctl_clk);
      waited++;
    end
    if (waited == 64 && ctl_resets == resets) begin
      fail("no read response");
    end
    data = rdata;
    response = rresp;
    #0.1;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] want,
                             input logic [1:0] want_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    read(address, data, response);
    if (data !== want || response !== want_response) begin
      fail($sformatf("read %h gave %h %b, want %h %b", address, data, response, want, want_response));
    end
  endtask

  task automatic expect_config(input logic adapt, input logic delay_enable, input logic [3:0] mu_shift,
                               input logic [15:0] modulus, input logic [7:0] threshold,
                               input logic [15:0] init_gain);
    core_cycles(2);
    if ({cfg_adapt, cfg_delay_enable, cfg_mu_shift, cfg_modulus, cfg_threshold, cfg_init_gain}
        !== {adapt, delay_enable, mu_shift, modulus, threshold, init_gain}) begin
      fail($sformatf("configuration %b %b %0d %h %h %h", cfg_adapt, cfg_delay_enable, cfg_mu_shift,
                     cfg_modulus, cfg_threshold, cfg_init_gain));
    end
  endtask

  task automatic check_commands(input string where);
    if (load_pulses != loads_taken || clear_pulses != clears_taken) begin
      fail($sformatf("%s: %0d loads and %0d clears taken, %0d and %0d pulses", where, loads_taken,
                     clears_taken, load_pulses, clear_pulses));
    end
  endtask

  task automatic event_pulse(input logic [4:0] which, input int count = 1);
    repeat (count) begin
      @(posedge core_clk);
      #0.25;
      {ev_delay_step, ev_beam_dropped, ev_missed_block, ev_overflow, ev_lock_lost} = which;
      @(posedge core_clk);
      #0.25;
      {ev_delay_step, ev_beam_dropped, ev_missed_block, ev_overflow, ev_lock_lost} = 5'd0;
    end
  endtask

  // Pin pulses of the minimum length, starting `offset` core cycles from now
  task automatic core_reset_pulse(input int offset);
    core_cycles(offset);
    core_pin_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    core_pin_n = 1'b1;
  endtask

  task automatic ctl_reset_pulse(input int offset);
    core_cycles(offset);
    ctl_pin_n = 1'b0;
    core_cycles(2 * CTL_RESET_CYCLES);
    ctl_pin_n = 1'b1;
  endtask

  logic [31:0] data;
  logic [1:0] response;

  initial begin
    #200000;
    $display("FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    for (int w = 0; w < 11; w++) begin
      model[w] = reset_value(w);
    end

    // Both resets, the master already waiting: the read is taken in the first ready cycle
    control_cycles(4);
    araddr = 8'h00;
    arvalid = 1'b1;
    @(posedge core_clk);
    #0.25;
    core_pin_n = 1'b1;
    ctl_pin_n = 1'b1;

    // Pulses from the random start state before the resets acted do not count
    load_pulses = 0;
    clear_pulses = 0;
    @(posedge ctl_clk);
    while (!arready) begin
      @(posedge ctl_clk);
    end
    #0.1;
    arvalid = 1'b0;
    control_cycles(4);

    // Reset values
    expect_read(8'h00, 32'h4D44_4246);
    expect_read(8'h04, 32'h0);
    expect_read(8'h08, 32'h0);
    expect_read(8'h0C, 32'h0200);
    expect_read(8'h10, 32'h8);
    expect_read(8'h14, 32'h10);
    expect_read(8'h18, 32'h1000);
    for (int address = 8'h1C; address <= 8'h28; address += 4) begin
      expect_read(8'(address), 32'h0);
    end
    expect_config(1'b0, 1'b0, 4'd8, 16'h0200, 8'h10, 16'h1000);

    // Writes in both orders of AW and W, and address bits [1:0] ignored
    write(8'h0C, 32'hFFFF_1234, 4'hF, 0, 3);
    write(8'h10, 32'hFFFF_FFF5, 4'hF, 4, 0);
    write(8'h15, 32'h0000_0120, 4'hF, 1, 2);
    write(8'h1B, 32'hABCD_5678, 4'hF, 2, 1);
    write(8'h04, 32'hFFFF_FCFF);
    expect_read(8'h0C, 32'h1234);
    expect_read(8'h10, 32'h5);
    expect_read(8'h14, 32'h20);
    expect_read(8'h18, 32'h5678);
    expect_read(8'h04, 32'h3);
    expect_config(1'b1, 1'b1, 4'd5, 16'h1234, 8'h20, 16'h5678);
    check_commands("configuration writes");

    // Byte strobes
    write(8'h0C, 32'h0000_AB00, 4'b0010);
    write(8'h18, 32'h0000_00CD, 4'b0001);
    write(8'h18, 32'h00EF_0000, 4'b0100);
    write(8'h04, 32'h0000_0000, 4'b0010);
    write(8'h14, 32'h0000_7700, 4'b1110);
    expect_read(8'h0C, 32'hAB34);
    expect_read(8'h18, 32'h56CD);
    expect_read(8'h04, 32'h3);
    expect_read(8'h14, 32'h20);
    write(8'h04, 32'h0000_0002, 4'b0001);
    expect_read(8'h04, 32'h2);

    // A load without its byte strobe is no command
    write(8'h04, 32'h0000_0100, 4'b1101);
    control_cycles(4);
    check_commands("load without strobe");
    if (load_pulses != 0) begin
      fail("load without its strobe");
    end

    // Commands act once, read back 0, and keep the other bits
    write(8'h04, 32'h0000_0103);
    control_cycles(4);
    check_commands("load");
    expect_read(8'h04, 32'h3);
    write(8'h04, 32'h0000_0203);
    control_cycles(4);
    check_commands("clear");
    write(8'h04, 32'h0000_0303);
    control_cycles(4);
    check_commands("load and clear");
    if (load_pulses != 2 || clear_pulses != 2) begin
      fail($sformatf("%0d loads and %0d clears after three commands", load_pulses, clear_pulses));
    end

    // Read-only and unmapped addresses
    write(8'h00, 32'h0);
    write(8'h08, 32'hFFFF_FFFF);
    write(8'h1C, 32'hFFFF_FFFF);
    write(8'h28, 32'hFFFF_FFFF);
    write(8'h2C, 32'hFFFF_FFFF);
    write(8'h80, 32'hFFFF_FFFF);
    write(8'hFC, 32'hFFFF_FFFF);
    expect_read(8'h00, 32'h4D44_4246);
    expect_read(8'h1C, 32'h0);
    expect_read(8'h28, 32'h0);
    expect_read(8'h2C, 32'h0, SLVERR);
    expect_read(8'h40, 32'h0, SLVERR);
    expect_read(8'hFF, 32'h0, SLVERR);
    expect_read(8'h0C, 32'hAB34);
    expect_read(8'h04, 32'h3);

    // Back-to-back writes with bready held: one every two control cycles
    begin
      int taken;
      int first_edge;
      int edge_count;
      taken = 0;
      edge_count = 0;
      first_edge = -1;
      awvalid = 1'b1;
      wvalid = 1'b1;
      awaddr = 8'h0C;
      wstrb = 4'hF;
      wdata = 32'h1000;
      while (taken < 8) begin
        @(posedge ctl_clk);
        edge_count++;
        if (awready) begin
          if (first_edge < 0) begin
            first_edge = edge_count;
          end
          taken++;
          #0.1;
          awaddr = taken[0] ? 8'h18 : 8'h0C;
          wdata = 32'h1000 + taken;
        end
      end
      #0.1;
      awvalid = 1'b0;
      wvalid = 1'b0;
      if (edge_count - first_edge != 14) begin
        fail($sformatf("eight back-to-back writes took %0d control cycles", edge_count - first_edge));
      end
      control_cycles(2);
      expect_read(8'h0C, 32'h1006);
      expect_read(8'h18, 32'h1007);
    end

    // Back-to-back reads with rready held, and a read response held by a slow master
    begin
      int taken;
      taken = 0;
      arvalid = 1'b1;
      araddr = 8'h00;
      while (taken < 6) begin
        @(posedge ctl_clk);
        if (arready) begin
          taken++;
          #0.1;
          araddr = 8'(4 * (taken % 7));
        end
      end
      #0.1;
      arvalid = 1'b0;
      rready = 1'b0;
      araddr = 8'h0C;
      arvalid = 1'b1;
      control_cycles(8);
      if (arvalid && !rvalid) begin
        fail("no read response");
      end
      arvalid = 1'b0;
      rready = 1'b1;
      control_cycles(2);
      // The second write waits while the first response is held
      bready = 1'b0;
      fork
        write(8'h10, 32'h7, 4'hF, 0, 0);
        begin
          control_cycles(3);
          write(8'h14, 32'h20, 4'hF, 0, 0);
        end
        begin
          control_cycles(8);
          bready = 1'b1;
        end
      join
      control_cycles(2);
    end

    // A read and a write taken on the same edge return the value from before the write
    begin
      int pairs;
      pairs = same_cycle_pairs;
      control_cycles(2);
      araddr = 8'h0C;
      arvalid = 1'b1;
      fork
        write(8'h0C, 32'h0000_4321);
        begin
          @(posedge ctl_clk);
          while (!arready) begin
            @(posedge ctl_clk);
          end
          #0.1;
          arvalid = 1'b0;
        end
      join
      control_cycles(4);
      if (same_cycle_pairs != pairs + 1) begin
        fail("read and write were not taken on the same edge");
      end
      expect_read(8'h0C, 32'h4321);
    end

    // Live status, sticky events and counters
    st_locked = 1'b1;
    st_loading = 1'b1;
    control_cycles(2);
    expect_read(8'h08, 32'h11);
    st_locked = 1'b0;
    st_loading = 1'b0;
    st_step_pending = 1'b1;
    control_cycles(2);
    expect_read(8'h08, 32'h20);
    st_step_pending = 1'b0;
    event_pulse(5'b00001, 3);
    event_pulse(5'b00010, 1);
    event_pulse(5'b00100, 5);
    event_pulse(5'b01000, 2);
    event_pulse(5'b10000, 4);
    event_pulse(5'b11111, 1);
    control_cycles(2);
    expect_read(8'h08, 32'h0E);
    expect_read(8'h1C, 32'd4);
    expect_read(8'h20, 32'd6);
    expect_read(8'h24, 32'd3);
    expect_read(8'h28, 32'd5);

    // Clear, and an event in the clear's cycle is kept
    write(8'h04, 32'h0000_0203);
    control_cycles(4);
    expect_read(8'h08, 32'h0);
    expect_read(8'h1C, 32'h0);
    fork
      write(8'h04, 32'h0000_0203);
      begin
        @(posedge cfg_clear);
        #0.25;
        {ev_delay_step, ev_beam_dropped, ev_missed_block, ev_overflow, ev_lock_lost} = 5'b11111;
        @(posedge core_clk);
        #0.25;
        {ev_delay_step, ev_beam_dropped, ev_missed_block, ev_overflow, ev_lock_lost} = 5'b00000;
      end
    join
    control_cycles(4);
    expect_read(8'h08, 32'h0E);
    for (int address = 8'h1C; address <= 8'h28; address += 4) begin
      expect_read(8'(address), 32'd1);
    end
    check_commands("clears");

    // Counters saturate at 16 bits
    @(posedge core_clk);
    #0.25;
    ev_lock_lost = 1'b1;
    ev_delay_step = 1'b1;
    core_cycles(65540);
    ev_lock_lost = 1'b0;
    ev_delay_step = 1'b0;
    control_cycles(2);
    expect_read(8'h1C, 32'hFFFF);
    expect_read(8'h28, 32'hFFFF);
    expect_read(8'h20, 32'd1);
    event_pulse(5'b00001, 1);
    expect_read(8'h1C, 32'hFFFF);

    // Core reset alone: status and counters cleared, configuration kept, traffic waits
    write(8'h14, 32'h0000_0042);
    fork
      core_reset_pulse(1);
      begin
        control_cycles(3);
        expect_read(8'h14, 32'h42);
      end
    join
    control_cycles(6);
    expect_read(8'h1C, 32'h0);
    expect_read(8'h08, 32'h0);
    expect_read(8'h14, 32'h42);
    expect_config(1'b1, 1'b1, 4'd7, 16'h4321, 8'h42, 16'h1007);

    // Control reset alone: registers back to reset values, core state kept
    event_pulse(5'b00100, 2);
    ctl_reset_pulse(3);
    control_cycles(4);
    expect_read(8'h20, 32'd2);
    expect_read(8'h14, 32'h10);
    expect_read(8'h04, 32'h0);
    expect_config(1'b0, 1'b0, 4'd8, 16'h0200, 8'h10, 16'h1000);

    // A load command and a read in every phase of a reset, alone and together: each command
    // taken acts once, and one taken as the core reset asserts acts after it ends
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        fork
          write(8'h04, 32'h0000_0100, 4'hF, offset / 6, offset / 6);
          begin
            if (offset < 6) begin
              control_cycles(1);
            end
            read(8'h10, data, response);
          end
          begin
            if (kind != 1) begin
              core_reset_pulse(offset % 6);
            end
          end
          begin
            if (kind != 0) begin
              ctl_reset_pulse(offset % 6 + kind - 1);
            end
          end
        join
        control_cycles(12);
        if (kind == 2) begin
          if (load_pulses > loads_taken) begin
            fail("load acted more than once across both resets");
          end
          load_pulses = loads_taken;
        end else begin
          check_commands($sformatf("reset kind %0d offset %0d", kind, offset));
        end
      end
    end

    // Writes and reads of every register with a reset of each kind in the middle; the monitor
    // checks every response against the register model
    for (int kind = 0; kind < 2; kind++) begin
      fork
        begin
          for (int w = 1; w < 12; w++) begin
            write(8'(4 * w), 32'hFFFF_FCFF, 4'hF, w % 3, (w + 1) % 3);
            read(8'(4 * w), data, response);
          end
        end
        begin
          if (kind == 0) begin
            ctl_reset_pulse(40);
          end else begin
            core_reset_pulse(40);
          end
        end
      join
      control_cycles(12);
      check_commands($sformatf("traffic and reset kind %0d", kind));
    end

    // A write of load and adapt to CONTROL and a read, both seen at edge e with ready
    // registered there. The control reset pin falls before e+1 and the master drops its valids
    // but keeps address and data, so no transfer, command or response may follow, although
    // ready is still high at e+1.
    begin
      int responses;
      int loads;
      control_cycles(2);
      loads = load_pulses;
      responses = 0;
      awaddr = 8'h04;
      wdata = 32'h0000_0101;
      wstrb = 4'hF;
      araddr = 8'h18;
      awvalid = 1'b1;
      wvalid = 1'b1;
      arvalid = 1'b1;
      @(posedge ctl_clk);
      #0.25;
      if (!(awready && wready && arready)) begin
        fail("ready not registered at the edge before the control reset");
      end
      ctl_pin_n = 1'b0;
      master_reset = 1'b1;
      awvalid = 1'b0;
      wvalid = 1'b0;
      arvalid = 1'b0;
      repeat (2 * CTL_RESET_CYCLES) begin
        @(posedge core_clk);
        #0.25;
        responses += int'(bvalid) + int'(rvalid);
      end
      ctl_pin_n = 1'b1;
      repeat (16) begin
        @(posedge core_clk);
        #0.25;
        responses += int'(bvalid) + int'(rvalid);
      end
      if (responses != 0 || load_pulses != loads) begin
        fail($sformatf("write and read dropped in a control reset: %0d response cycles, %0d load pulses",
                       responses, load_pulses - loads));
      end
      check_commands("transfers dropped in a control reset");
      expect_read(8'h04, 32'h0);
      expect_read(8'h18, 32'h1000);
    end

    control_cycles(4);
    $display("top_csr: %0d writes, %0d reads, %0d loads, %0d clears, %0d errors", writes_taken, reads_taken,
             load_pulses, clear_pulses, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1, "top_csr checks failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
