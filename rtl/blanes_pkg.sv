package blanes_pkg;

  // sizes
  localparam int SLOTS = 6;
  localparam int STATE_WORDS = 10;
  localparam int DUMP_BANK_STRIDE = 32;

  // pass schedule, in core cycles from the pass start
  localparam int PASS_CYCLES = 544;
  localparam int READ_START = 0;
  localparam int READ_WORDS = 9;
  localparam int STATE_LATENCY = 5;
  localparam int SAMPLE_START = 16;
  localparam int BLOCK_SAMPLES = 512;
  localparam int BLOCK_WORDS = 256;
  localparam int WRITE_START = PASS_CYCLES - 8;
  localparam int WRITE_WORDS = 6;
  localparam int SWAP_GUARD = 5;
  localparam int SWAP_END = READ_START + READ_WORDS - 1;

  // state word offsets within a slot
  localparam int W_SETUP = 0;
  localparam int W_CARRIER_FREQ = 1;
  localparam int W_CODE_FREQ = 2;
  localparam int W_CARRIER_PHASE = 3;
  localparam int W_CODE_PHASE = 4;
  localparam int W_CODE_STATE = 5;
  localparam int W_ACC_EARLY = 6;
  localparam int W_ACC_PROMPT = 7;
  localparam int W_ACC_LATE = 8;

  // code lengths
  localparam int CA_LENGTH = 1023;
  localparam int L5_LENGTH = 10230;
  localparam int L5_XA_CYCLE = 8190;

  // error injection kinds
  localparam logic [2:0] INJECT_NONE = 3'd0;
  localparam logic [2:0] INJECT_SAMPLE = 3'd1;
  localparam logic [2:0] INJECT_STATE = 3'd2;
  localparam logic [2:0] INJECT_DUMP = 3'd3;
  localparam logic [2:0] INJECT_ADDRESS = 3'd4;

  // Hsiao (64,57) columns: weight 3 ascending, weight 5 ascending, then 127
  function automatic logic [56:0][6:0] hsiao64_columns();
    logic [56:0][6:0] columns;
    int n;
    n = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 1; value < 128; value++) begin
        if ($countones(value) == weight && n < 57) begin
          columns[n] = 7'(value);
          n++;
        end
      end
    end
    return columns;
  endfunction

  // Hsiao (30,24) columns: weight 3 ascending, then the first four of weight 5
  function automatic logic [23:0][5:0] hsiao30_columns();
    logic [23:0][5:0] columns;
    int n;
    n = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 1; value < 64; value++) begin
        if ($countones(value) == weight && n < 24) begin
          columns[n] = 6'(value);
          n++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [56:0][6:0] HSIAO64 = hsiao64_columns();
  localparam logic [23:0][5:0] HSIAO30 = hsiao30_columns();

endpackage
