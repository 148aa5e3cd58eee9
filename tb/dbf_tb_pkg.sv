// Shared constants and helpers of the dbf_top testbench
package dbf_tb_pkg;

  // Stop the run at the first failed check. Processes run on to the end of the time step after
  // $finish, so the flag keeps a later pass or a second failure from being printed.
  bit failed = 1'b0;

  task automatic fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s", message);
    end
    failed = 1'b1;
    $finish;
  endtask

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_MODULUS = 8'h0C;
  localparam logic [7:0] ADDR_MU_SHIFT = 8'h10;
  localparam logic [7:0] ADDR_DELAY_THRESHOLD = 8'h14;
  localparam logic [7:0] ADDR_INIT_GAIN = 8'h18;
  localparam logic [7:0] ADDR_LOCK_LOSS_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_MISSED_BLOCKS = 8'h20;
  localparam logic [7:0] ADDR_DROPPED_BLOCKS = 8'h24;
  localparam logic [7:0] ADDR_DELAY_STEPS = 8'h28;

  localparam logic [31:0] ID_VALUE = 32'h4D44_4246;

  // CONTROL and STATUS fields
  localparam int CONTROL_ADAPT = 0;
  localparam int CONTROL_DELAY_ENABLE = 1;
  localparam int CONTROL_LOAD = 8;
  localparam int CONTROL_CLEAR = 9;
  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_LOCK_LOST = 1;
  localparam int STATUS_OVERFLOW = 2;
  localparam int STATUS_BEAM_DROPPED = 3;
  localparam int STATUS_LOADING = 4;
  localparam int STATUS_STEP_PENDING = 5;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Terminating beat of a cut beam block
  localparam logic [31:0] BEAM_CUT = 32'h8000_8000;

  // Case files
  localparam int MAX_BEATS = 40960;
  localparam int MAX_BEAM = 40960;
  localparam int MAX_EVENTS = 512;
  localparam int PARAM_WORDS = 64;

  // params.hex slots after the sixteen fixed ones
  localparam int PARAM_SHIFTS = 16;
  localparam int MAX_SHIFTS = 8;
  localparam int PARAM_REFRAMINGS = PARAM_SHIFTS + 1 + 3 * MAX_SHIFTS;
  localparam int MAX_REFRAMINGS = 8;
  localparam int PARAM_TIED = PARAM_REFRAMINGS + 1 + MAX_REFRAMINGS;
  localparam int MAX_TIED = 4;
  localparam int BLOCK_BEATS = 64;
  localparam int BLOCK_CYCLES = 256;

  localparam int EVENT_WRITE = 8'h01;
  localparam int EVENT_DELAY = 8'h02;
  localparam int EVENT_READ = 8'h03;
  localparam int EVENT_CONTROL_RESET = 8'h04;
  localparam int BLOCK_SETUP = 16'hFFFF;

  function automatic logic register_mapped(logic [7:0] addr);
    return addr[7:2] <= ADDR_DELAY_STEPS[7:2];
  endfunction

  function automatic logic register_writable(logic [7:0] addr);
    case ({addr[7:2], 2'b00})
      ADDR_CONTROL, ADDR_MODULUS, ADDR_MU_SHIFT, ADDR_DELAY_THRESHOLD, ADDR_INIT_GAIN: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Bits that keep a written value; CONTROL load and clear read 0
  function automatic logic [31:0] register_mask(logic [7:0] addr);
    case ({addr[7:2], 2'b00})
      ADDR_CONTROL: return 32'h0000_0003;
      ADDR_MODULUS: return 32'h0000_FFFF;
      ADDR_MU_SHIFT: return 32'h0000_000F;
      ADDR_DELAY_THRESHOLD: return 32'h0000_00FF;
      ADDR_INIT_GAIN: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_default(logic [7:0] addr);
    case ({addr[7:2], 2'b00})
      ADDR_ID: return ID_VALUE;
      ADDR_MODULUS: return 32'h0000_0200;
      ADDR_MU_SHIFT: return 32'h0000_0008;
      ADDR_DELAY_THRESHOLD: return 32'h0000_0010;
      ADDR_INIT_GAIN: return 32'h0000_1000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string register_name(logic [7:0] addr);
    case ({addr[7:2], 2'b00})
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_STATUS: return "STATUS";
      ADDR_MODULUS: return "MODULUS";
      ADDR_MU_SHIFT: return "MU_SHIFT";
      ADDR_DELAY_THRESHOLD: return "DELAY_THRESHOLD";
      ADDR_INIT_GAIN: return "INIT_GAIN";
      ADDR_LOCK_LOSS_COUNT: return "LOCK_LOSS_COUNT";
      ADDR_MISSED_BLOCKS: return "MISSED_BLOCKS";
      ADDR_DROPPED_BLOCKS: return "DROPPED_BLOCKS";
      ADDR_DELAY_STEPS: return "DELAY_STEPS";
      default: return $sformatf("unmapped 0x%02h", addr);
    endcase
  endfunction

  // Run name and its case folder
  function automatic string test_name();
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    return name;
  endfunction

  // The reset runs replay the start of the workload.
  function automatic string case_folder();
    string root;
    string name;
    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    name = test_name();
    if (name == "core_reset" || name == "ctl_reset" || name == "resets") begin
      name = "workload";
    end
    return {root, "/", name};
  endfunction

  // A case file that is missing must stop the run, not leave an empty array.
  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be read", path));
    end
    $fclose(handle);
  endtask

endpackage
