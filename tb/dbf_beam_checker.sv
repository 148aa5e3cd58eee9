// Beam stream checker: compares every accepted beat with the case's beam, block by block.
// A cut block must be a prefix of the expected block followed by one 0x80008000 beat with
// tlast, and whole blocks may be missing only right after a cut. Blocks from compare_blocks
// on are checked for framing alone.
module dbf_beam_checker
  import dbf_tb_pkg::*;
(
  input  logic        clk,
  input  int          cycle,
  input  logic        enable,
  input  logic        quiet,
  input  int          epoch,
  input  int          compare_blocks,
  input  int          steady_from,
  input  logic        cut_allowed,
  input  logic [31:0] tdata,
  input  logic        tlast,
  input  logic        tvalid,
  input  logic        tready,
  output int          expected_blocks,
  output int          blocks_done,
  output int          current_block,
  output int          current_beat,
  output int          cut_blocks,
  output int          skipped_blocks,
  output int          interval_count,
  output int          interval_sum,
  output int          interval_min,
  output int          interval_max
);

  logic [35:0] expected [0:MAX_BEAM-1];
  logic [31:0] params [0:PARAM_WORDS-1];

  logic held = 1'b0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;
  logic after_cut = 1'b0;
  logic last_end_whole = 1'b0;
  int last_end_cycle = 0;
  int skip;
  int epoch_seen = 0;

  initial begin
    expected_blocks = 0;
    blocks_done = 0;
    current_block = 0;
    current_beat = 0;
    cut_blocks = 0;
    skipped_blocks = 0;
    interval_count = 0;
    interval_sum = 0;
    interval_min = 0;
    interval_max = 0;
    for (int i = 0; i < PARAM_WORDS; i++) begin
      params[i] = '0;
    end
    require_file({case_folder(), "/params.hex"});
    require_file({case_folder(), "/beam.hex"});
    $readmemh({case_folder(), "/params.hex"}, params);
    $readmemh({case_folder(), "/beam.hex"}, expected);

    // Whole blocks with tlast on every 64th beat and nowhere else
    if (params[1] % BLOCK_BEATS != 0 || params[1] > MAX_BEAM) begin
      fail($sformatf("beam.hex holds %0d beats, not whole blocks within %0d", params[1], MAX_BEAM));
    end
    for (int i = 0; i < params[1]; i++) begin
      if (expected[i][32] != (i % BLOCK_BEATS == BLOCK_BEATS - 1)) begin
        fail($sformatf("beam.hex line %0d has tlast %0d", i + 1, expected[i][32]));
      end
    end
    expected_blocks = params[1] / BLOCK_BEATS;
  end

  function automatic string window_note(int block);
    int window;
    if (block < 9) begin
      return "no window swaps a bank before it";
    end
    window = (block - 9) / 4;
    if (block == 4 * window + 9) begin
      return $sformatf("it is the first frame on the bank of window %0d (blocks %0d to %0d), so that swap is late or its update differs",
                       window, 4 * window, 4 * window + 3);
    end
    return $sformatf("the last swap before it is that of window %0d (blocks %0d to %0d) at frame %0d",
                     window, 4 * window, 4 * window + 3, 4 * window + 9);
  endfunction

  task automatic end_block(logic whole);
    if (whole && last_end_whole && current_block > steady_from) begin
      if (interval_count == 0 || cycle - last_end_cycle < interval_min) begin
        interval_min = cycle - last_end_cycle;
      end
      if (interval_count == 0 || cycle - last_end_cycle > interval_max) begin
        interval_max = cycle - last_end_cycle;
      end
      interval_sum = interval_sum + (cycle - last_end_cycle);
      interval_count = interval_count + 1;
    end
    last_end_whole = whole;
    last_end_cycle = cycle;
    current_block = current_block + 1;
    current_beat = 0;
    blocks_done = current_block;
  endtask

  always @(posedge clk) begin
    if (epoch != epoch_seen) begin
      epoch_seen = epoch;
      current_block = 0;
      current_beat = 0;
      blocks_done = 0;
      cut_blocks = 0;
      skipped_blocks = 0;
      interval_count = 0;
      interval_sum = 0;
      after_cut = 1'b0;
      last_end_whole = 1'b0;
      held = 1'b0;
    end else begin

      // An offered beat stays until it is taken
      if (held && !quiet) begin
        if (!tvalid) begin
          fail($sformatf("cycle %0d: m_axis_beam_tvalid fell before the beat 0x%08h was accepted", cycle, held_data));
        end
        if (tdata != held_data || tlast != held_last) begin
          fail($sformatf("cycle %0d: beam beat changed from 0x%08h tlast %0d to 0x%08h tlast %0d before it was accepted",
                         cycle, held_data, held_last, tdata, tlast));
        end
      end
      held = tvalid && !tready && !quiet;
      held_data = tdata;
      held_last = tlast;

      if (enable && tvalid && tready && !quiet) begin
        if (current_block >= expected_blocks) begin
          fail($sformatf("cycle %0d: beam beat 0x%08h after the last of the %0d expected blocks",
                         cycle, tdata, expected_blocks));
        end

        if (tdata == BEAM_CUT) begin
          if (!tlast) begin
            fail($sformatf("cycle %0d: terminating beat 0x80008000 without tlast in block %0d", cycle, current_block));
          end
          if (current_beat == 0) begin
            fail($sformatf("cycle %0d: block %0d ends with a terminating beat but none of its beats was sent",
                           cycle, current_block));
          end
          if (!cut_allowed) begin
            fail($sformatf("cycle %0d: block %0d cut after %0d beats although the receiver never stalled for long",
                           cycle, current_block, current_beat));
          end
          $display("cycle %0d: beam block %0d cut after %0d beats", cycle, current_block, current_beat);
          cut_blocks = cut_blocks + 1;
          after_cut = 1'b1;
          end_block(1'b0);
        end else begin

          // Blocks dropped whole can only follow a cut, while the port was still taken
          if (current_beat == 0 && after_cut && current_block < compare_blocks) begin
            skip = 0;
            while (skip < 3 && current_block + skip < expected_blocks
                   && tdata != expected[(current_block + skip) * BLOCK_BEATS][31:0]) begin
              skip = skip + 1;
            end
            if (skip > 0 && skip < 3 && current_block + skip < expected_blocks) begin
              skipped_blocks = skipped_blocks + skip;
              current_block = current_block + skip;
              blocks_done = current_block;
            end
          end
          after_cut = 1'b0;

          if (current_block < compare_blocks) begin
            if (tdata != expected[current_block * BLOCK_BEATS + current_beat][31:0]
                || tlast != expected[current_block * BLOCK_BEATS + current_beat][32]) begin
              fail($sformatf("cycle %0d: beam block %0d beat %0d is 0x%08h tlast %0d, the model gives 0x%08h tlast %0d; counting windows from block 0, %s",
                             cycle, current_block, current_beat, tdata, tlast,
                             expected[current_block * BLOCK_BEATS + current_beat][31:0],
                             expected[current_block * BLOCK_BEATS + current_beat][32], window_note(current_block)));
            end
          end else if (tlast != (current_beat == BLOCK_BEATS - 1)) begin
            fail($sformatf("cycle %0d: beam block %0d has tlast %0d on beat %0d", cycle, current_block, tlast, current_beat));
          end
          current_beat = current_beat + 1;
          if (tlast) begin
            end_block(1'b1);
          end
        end
      end
    end
  end

endmodule
