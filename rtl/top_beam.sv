// Reorder buffer B and the beam master. The odd output positions of the inverse transform are
// written as beam samples in natural order, two blocks deep, and the CMA reads each block at
// fixed cycles. The master reads the oldest block in every cycle that the CMA leaves free and
// sends it with tlast on the 64th beat. A block whose last beat is not on the port by its
// deadline ends after the beat on the port with one terminating beat, or is dropped whole if
// none of its beats was shown.
module top_beam (
  input  logic clk,
  input  logic rst_n,

  input  logic signed [22:0] xform_re,
  input  logic signed [22:0] xform_im,
  input  logic write_start,
  input  logic write_bank,

  input  logic block_ready,
  input  logic ready_bank,
  input  logic deadline,
  input  logic deadline_bank,

  input  logic cma_start,
  input  logic cma_bank,
  output logic [31:0] cma_sample,
  output logic cma_valid,

  output logic [31:0] beam_tdata,
  output logic beam_tvalid,
  output logic beam_tlast,
  input  logic beam_tready,
  input  logic port_open,

  output logic ev_beam_dropped
);

  localparam logic [31:0] TERMINATOR = 32'h8000_8000;
  localparam logic [2:0] QUEUE_DEPTH = 3'd4;

  function automatic logic [15:0] beam_value(input logic signed [22:0] value);
    if (value > 23'sd8191) begin
      beam_value = 16'h7FFF;
    end else if (value < -23'sd8191) begin
      beam_value = 16'h8001;
    end else begin
      beam_value = {value[13:0], 2'b00};
    end
  endfunction

  // Beam sample writes, output position p in cycle 394 + p, odd p written at 395 + p
  logic capture_active;
  logic [6:0] capture_position;
  logic capture_bank;
  logic write_enable;
  logic [6:0] write_address;
  logic [31:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      if (write_start) begin
        capture_active <= 1'b1;
      end else if (capture_position == 7'd127) begin
        capture_active <= 1'b0;
      end
      write_enable <= capture_active && capture_position[0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      capture_position <= 7'd0;
      capture_bank <= write_bank;
    end else begin
      capture_position <= capture_position + 7'd1;
    end
    write_address[6] <= capture_bank;
    for (int i = 0; i < 6; i++) begin
      write_address[i] <= capture_position[6-i];
    end
    write_word <= {beam_value(xform_im), beam_value(xform_re)};
  end

  // CMA reads, sample n in cycle 694 + n
  logic cma_active;
  logic [5:0] cma_index;
  logic cma_read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cma_active <= 1'b0;
    end else if (cma_start) begin
      cma_active <= 1'b1;
    end else if (cma_index == 6'd63) begin
      cma_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cma_start) begin
      cma_index <= 6'd0;
      cma_read_bank <= cma_bank;
    end else begin
      cma_index <= cma_index + 6'd1;
    end
  end

  // Block state
  // Blocks become readable and expire in order and alternate between the banks, so the bank
  // names the block, and the head is always the oldest live one.
  logic [1:0] available;
  logic head_bank;
  logic [6:0] read_index;
  logic presented;
  logic expire;
  logic finish;

  assign expire = deadline && deadline_bank == head_bank && available[head_bank];

  // Read requests and returning data
  logic [2:0] queue_count;
  logic [2:0] outstanding;
  logic pop;
  logic beam_issue;
  logic read_enable;
  logic [6:0] read_address;
  logic [63:0] read_data;
  logic request_cma;
  logic request_beam;
  logic request_last;
  logic data_cma;
  logic data_beam;
  logic data_last;
  logic sample_beam;
  logic sample_last;
  logic [31:0] sample_word;

  assign outstanding = queue_count + {2'd0, request_beam} + {2'd0, data_beam} + {2'd0, sample_beam};
  assign beam_issue = available[head_bank] && !read_index[6] && !cma_active && !expire
                      && (outstanding < QUEUE_DEPTH || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      request_cma <= 1'b0;
      request_beam <= 1'b0;
      data_cma <= 1'b0;
      data_beam <= 1'b0;
      cma_valid <= 1'b0;
      sample_beam <= 1'b0;
    end else begin
      read_enable <= cma_active || beam_issue;
      request_cma <= cma_active;
      request_beam <= beam_issue;
      data_cma <= request_cma;
      data_beam <= request_beam && !expire;
      cma_valid <= data_cma;
      sample_beam <= data_beam && !expire;
    end
  end

  always_ff @(posedge clk) begin
    if (cma_active) begin
      read_address <= {cma_read_bank, cma_index};
    end else begin
      read_address <= {head_bank, read_index[5:0]};
    end
    request_last <= read_index == 7'd63;
    data_last <= request_last;
    sample_last <= data_last;
    sample_word <= read_data[31:0];
  end

  assign cma_sample = sample_word;

  mem_rf_128x64 u_reorder_b (
    .clk(clk),
    .wr_en(write_enable),
    .wr_addr(write_address),
    .wr_data({32'd0, write_word}),
    .wr_mask({64{1'b1}}),
    .rd_en(read_enable),
    .rd_addr(read_address),
    .rd_data(read_data)
  );

  // Queue
  logic [32:0] queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;

  always_ff @(posedge clk) begin
    if (!rst_n || expire) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (sample_beam) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, sample_beam} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (sample_beam) begin
      queue[queue_tail] <= {sample_last, sample_word};
    end
  end

  // Port
  // A beat that the queue releases while the port is stalled waits in the skid register, so
  // that tready steers only the port and skid registers and never the queue or the reads.
  // The skid register only ever holds a beat of the head block: the head changes when its last
  // beat reaches the port, and at its deadline, which drops the waiting beat.
  logic port_free;
  logic skid_valid;
  logic skid_last;
  logic [31:0] skid_data;
  logic terminator_due;
  logic send_terminator;
  logic shown;

  assign port_free = !beam_tvalid || beam_tready;
  assign send_terminator = terminator_due || (expire && presented);
  assign pop = !skid_valid && queue_count != 3'd0 && !send_terminator && !expire;
  assign shown = port_free && !send_terminator && !expire && (skid_valid || pop);
  assign finish = shown && (skid_valid ? skid_last : queue[queue_head][32]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (expire || port_free) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_free && pop) begin
      skid_last <= queue[queue_head][32];
      skid_data <= queue[queue_head][31:0];
    end
  end

  // port_open falls two cycles ahead of rst_n, so no beat is offered while this unit resets
  always_ff @(posedge clk) begin
    if (!rst_n || !port_open) begin
      beam_tvalid <= 1'b0;
      beam_tlast <= 1'b0;
      terminator_due <= 1'b0;
    end else if (port_free) begin
      beam_tvalid <= send_terminator || shown;
      beam_tlast <= send_terminator || finish;
      terminator_due <= 1'b0;
    end else if (expire && presented) begin
      terminator_due <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (send_terminator) begin
        beam_tdata <= TERMINATOR;
      end else if (skid_valid) begin
        beam_tdata <= skid_data;
      end else if (pop) begin
        beam_tdata <= queue[queue_head][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= 2'd0;
      head_bank <= 1'b0;
      read_index <= 7'd0;
      presented <= 1'b0;
      ev_beam_dropped <= 1'b0;
    end else begin
      if (block_ready) begin
        available[ready_bank] <= 1'b1;
      end
      if (expire || finish) begin
        available[head_bank] <= 1'b0;
        head_bank <= !head_bank;
        read_index <= 7'd0;
        presented <= 1'b0;
      end else begin
        if (beam_issue) begin
          read_index <= read_index + 7'd1;
        end
        if (shown) begin
          presented <= 1'b1;
        end
      end
      ev_beam_dropped <= expire;
    end
  end

endmodule
