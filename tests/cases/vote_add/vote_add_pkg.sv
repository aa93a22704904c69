package vote_add_pkg;

  localparam int PASS_CYCLES = 544;
  localparam int SLOTS = 6;
  localparam int STATE_WORDS = 10;
  localparam int BLOCK_SAMPLES = 512;
  localparam int SAMPLE_START = blanes_pkg::SAMPLE_START;
  localparam int WRITE_START = 536;
  localparam int WRITE_WORDS = 6;
  localparam int DUMP_BANK_STRIDE = 32;
  localparam int CA_LENGTH = 1023;

  // the last state word of a swap is in the copies by this cycle
  localparam int SWAP_LOADED = 13;

  // sample, mixer, then the add: the first sum is in the register two cycles after the sample
  localparam int FIRST_SUM = SAMPLE_START + 2;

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

  // one L1 C/A channel, as the state words hold it
  typedef struct {
    logic [31:0] carrier_phase;
    logic [31:0] carrier_freq;
    logic [31:0] code_phase;
    logic [31:0] code_freq;
    logic [15:0] epoch;
    logic [13:0] chip;
    logic [9:0]  g1;
    logic [9:0]  g2;
    logic [9:0]  code_init;
    logic        previous;
    logic [19:0] acc_i [3];
    logic [19:0] acc_q [3];
  } channel_t;

  typedef struct {
    logic [19:0] product_i [3];
    logic [19:0] product_q [3];
    bit          dump;
    logic [7:0]  dump_epoch;
    logic [19:0] dump_i [3];
    logic [19:0] dump_q [3];
  } step_t;

  function automatic void restart(ref channel_t channel);
    channel.carrier_phase = '0;
    channel.code_phase = '0;
    channel.epoch = '0;
    channel.chip = '0;
    channel.g1 = '1;
    channel.g2 = channel.code_init;
    channel.previous = 1'b0;
    for (int k = 0; k < 3; k++) begin
      channel.acc_i[k] = '0;
      channel.acc_q[k] = '0;
    end
  endfunction

  // one sample through carrier, mixer, code, products, accumulators and update
  function automatic step_t sample_step(ref channel_t channel, input logic [2:0] sample_i, input logic [2:0] sample_q);
    int          cosine [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    int          sine [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    step_t       result;
    int          index;
    int          value_i;
    int          value_q;
    int          mixed_i;
    int          mixed_q;
    logic        prompt;
    logic        wrap;
    logic [9:0]  g1_next;
    logic [9:0]  g2_next;
    logic        chip_next;
    logic        half;
    logic [2:0]  chips;
    logic        carry;

    index = channel.carrier_phase[31:29];
    value_i = $signed(sample_i);
    value_q = $signed(sample_q);
    mixed_i = value_i * cosine[index] + value_q * sine[index];
    mixed_q = value_q * cosine[index] - value_i * sine[index];

    prompt = channel.g1[9] ^ channel.g2[9];
    wrap = channel.chip == 14'(CA_LENGTH - 1);
    g1_next = wrap ? 10'h3ff : {channel.g1[8:0], channel.g1[2] ^ channel.g1[9]};
    g2_next = wrap ? channel.code_init : {channel.g2[8:0], channel.g2[1] ^ channel.g2[2] ^ channel.g2[5] ^ channel.g2[7] ^ channel.g2[8] ^ channel.g2[9]};
    chip_next = g1_next[9] ^ g2_next[9];
    half = channel.code_phase[31];
    chips[0] = half ? chip_next : prompt;
    chips[1] = prompt;
    chips[2] = half ? prompt : channel.previous;

    // early, prompt, late
    for (int k = 0; k < 3; k++) begin
      result.product_i[k] = 20'(chips[k] ? -mixed_i : mixed_i);
      result.product_q[k] = 20'(chips[k] ? -mixed_q : mixed_q);
      channel.acc_i[k] += result.product_i[k];
      channel.acc_q[k] += result.product_q[k];
    end

    channel.carrier_phase += channel.carrier_freq;
    {carry, channel.code_phase} = {1'b0, channel.code_phase} + {1'b0, channel.code_freq};
    result.dump = 1'b0;
    if (carry) begin
      channel.previous = prompt;
      channel.g1 = g1_next;
      channel.g2 = g2_next;
      channel.chip = wrap ? '0 : channel.chip + 14'd1;
      result.dump = wrap;
    end

    // an epoch closes: dump, restart the sums, count
    if (result.dump) begin
      result.dump_epoch = channel.epoch[7:0];
      for (int k = 0; k < 3; k++) begin
        result.dump_i[k] = channel.acc_i[k];
        result.dump_q[k] = channel.acc_q[k];
        channel.acc_i[k] = '0;
        channel.acc_q[k] = '0;
      end
      channel.epoch += 16'd1;
    end
    return result;
  endfunction

  // lane-owned words 3 to 8 of a channel
  function automatic logic [47:0] lane_word(channel_t channel, int word);
    case (word)
      3: return {16'd0, channel.carrier_phase};
      4: return {channel.epoch, channel.code_phase};
      5: return {7'd0, channel.previous, channel.chip, 3'd0, channel.g2, 3'd0, channel.g1};
      6: return {8'd0, channel.acc_q[0], channel.acc_i[0]};
      7: return {8'd0, channel.acc_q[1], channel.acc_i[1]};
      8: return {8'd0, channel.acc_q[2], channel.acc_i[2]};
      default: return '0;
    endcase
  endfunction

endpackage
