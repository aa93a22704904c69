package state_latency_pkg;

  localparam int PASS_CYCLES = 544;
  localparam int SLOTS = 6;
  localparam int STATE_WORDS = 10;
  localparam int READ_WORDS = 9;
  localparam int SAMPLE_START = blanes_pkg::SAMPLE_START;
  localparam int SAMPLE_END = SAMPLE_START + 511;
  localparam int BLOCK_WORDS = 256;
  localparam int WRITE_START = 536;
  localparam int WRITE_WORDS = 6;
  localparam int CLOSE_START = 531;
  localparam int CLOSE_END = 8;

  // (64,57) columns: weight 3 ascending, weight 5 ascending, then 127
  function automatic logic [56:0][6:0] state_columns();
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

  localparam logic [56:0][6:0] STATE_COLUMNS = state_columns();

  function automatic logic [63:0] state_codeword(logic [5:0] address, logic [47:0] payload);
    logic [56:0] data;
    logic [6:0]  check;
    data = {address, 3'b000, payload};
    check = '0;
    for (int i = 0; i < 57; i++) begin
      if (data[i]) begin
        check ^= STATE_COLUMNS[i];
      end
    end
    return {check, data};
  endfunction

  // (30,24) columns: weight 3 ascending, then the first four of weight 5
  function automatic logic [23:0][5:0] sample_columns();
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

  localparam logic [23:0][5:0] SAMPLE_COLUMNS = sample_columns();

  function automatic logic [29:0] sample_codeword(logic [23:0] data);
    logic [5:0] check;
    check = '0;
    for (int i = 0; i < 24; i++) begin
      if (data[i]) begin
        check ^= SAMPLE_COLUMNS[i];
      end
    end
    return {check, data};
  endfunction

endpackage
