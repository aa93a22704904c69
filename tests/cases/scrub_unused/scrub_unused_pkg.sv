package scrub_unused_pkg;

  typedef enum {
    NONE,
    CORRECTED,
    UNCORRECTABLE
  } report_t;

  typedef struct {
    report_t     report;
    logic [6:0]  syndrome;
    bit          write;
    logic [63:0] word;
  } outcome_t;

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

  localparam logic [56:0][6:0] COLUMNS = state_columns();

  function automatic logic [6:0] column(int position);
    return position < 57 ? COLUMNS[position] : 7'(1 << (position - 57));
  endfunction

  function automatic logic [6:0] check_bits(logic [56:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 57; i++) begin
      if (data[i]) begin
        check ^= COLUMNS[i];
      end
    end
    return check;
  endfunction

  function automatic logic [63:0] codeword(logic [5:0] tag, logic [47:0] payload);
    logic [56:0] data;
    data = {tag, 3'b000, payload};
    return {check_bits(data), data};
  endfunction

  function automatic logic [63:0] zero_word(logic [5:0] address);
    return codeword(address, '0);
  endfunction

  function automatic logic [63:0] flip(logic [63:0] word, int position);
    return word ^ (64'd1 << position);
  endfunction

  // word 9 of a slot and 60 to 63 in a state macro, 18 to 31 of each bank in a dump macro
  function automatic bit holds_word(bit dump, logic [5:0] address);
    if (dump) begin
      return address % 32 < 18;
    end
    return address < 60 && address % 10 != 9;
  endfunction

  // what the scrubber must do with a word it reads
  function automatic outcome_t scrub_outcome(bit dump, logic [5:0] address, logic [63:0] word);
    outcome_t outcome;
    logic [63:0] repaired;
    outcome.syndrome = check_bits(word[56:0]) ^ word[63:57];
    outcome.report = NONE;
    outcome.write = 1'b0;
    outcome.word = word;
    repaired = word;
    if (outcome.syndrome != '0) begin
      outcome.report = CORRECTED;
      if ($countones(outcome.syndrome) % 2 == 0) begin
        outcome.report = UNCORRECTABLE;
      end else begin
        for (int position = 0; position < 64; position++) begin
          if (column(position) == outcome.syndrome) begin
            repaired = flip(word, position);
          end
        end
      end
    end
    if (repaired[56:51] != address) begin
      outcome.report = UNCORRECTABLE;
    end

    if (outcome.report != NONE && !holds_word(dump, address)) begin
      outcome.write = 1'b1;
      outcome.word = zero_word(address);
    end else if (outcome.report == CORRECTED) begin
      outcome.write = 1'b1;
      outcome.word = repaired;
    end
    return outcome;
  endfunction

  function automatic string place(bit dump, int lane, logic [5:0] address);
    return $sformatf("%s %0d word %0d", dump ? "dump" : "state", lane, address);
  endfunction

endpackage
