module scrubber #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,

  // macro ports
  output logic [LANES-1:0]       state_req,
  output logic [LANES-1:0]       dump_req,
  output logic                   state_lock,
  output logic                   dump_lock,
  output logic                   we,
  output logic [5:0]             address,
  output logic [63:0]            write_data,
  input  logic [LANES-1:0]       state_gnt,
  input  logic [LANES-1:0]       dump_gnt,
  input  logic [LANES-1:0][63:0] state_rdata,
  input  logic [LANES-1:0][63:0] dump_rdata,

  // events
  output logic                   corrected,
  output logic                   uncorrectable,
  output logic                   event_macro,
  output logic [2:0]             event_lane,
  output logic [5:0]             event_word,
  output logic [6:0]             event_syndrome
);

  import blanes_pkg::*;

  // cycles from the grant cycle to read data at the lane's rdata
  localparam int READ_LATENCY = 2;

  // addresses that hold a word: words 0 to 8 of each slot, and three dump words a channel in each bank
  function automatic logic [63:0] held_words(input bit dump);
    logic [63:0] mask;
    mask = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int w = 0; w <= W_ACC_LATE; w++) begin
        if (!dump) mask[slot * STATE_WORDS + w] = 1'b1;
      end
      for (int w = 0; w < 3; w++) begin
        if (dump) begin
          mask[slot * 3 + w] = 1'b1;
          mask[DUMP_BANK_STRIDE + slot * 3 + w] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  localparam logic [63:0] STATE_HELD = held_words(1'b0);
  localparam logic [63:0] DUMP_HELD = held_words(1'b1);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    DECODE,
    DECIDE,
    WRITE,
    NEXT
  } state_t;

  state_t           state;
  logic [2:0]       lane;
  logic             macro_dump;
  logic [5:0]       word;
  logic             lock;
  logic [1:0]       wait_count;
  logic [63:0]      read_word;
  logic             granted;
  logic [63:0]      lane_read_word;
  logic [56:0]      decoded;
  logic [6:0]       syndrome;
  logic             decode_corrected;
  logic             decode_uncorrectable;
  logic             tag_mismatch;
  logic             single_error;
  logic             double_error;
  logic [6:0]       found_syndrome;
  logic [2:0][56:0] corrected_data;
  logic [2:0][63:0] codeword;
  logic             unused_word;

  // addressed macro
  always_comb begin
    granted = 1'b0;
    lane_read_word = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane == 3'(l)) begin
        granted = macro_dump ? dump_gnt[l] : state_gnt[l];
        lane_read_word = macro_dump ? dump_rdata[l] : state_rdata[l];
      end
    end
  end

  hsiao64_dec u_decoder (
    .codeword(read_word),
    .data(decoded),
    .syndrome(syndrome),
    .corrected(decode_corrected),
    .uncorrectable(decode_uncorrectable)
  );

  assign tag_mismatch = (decoded[56:51] != word);

  // An unused address can only hold its zero word, so a bad word there is replaced by it, or it would be
  // reported again at every sweep until reset.
  assign unused_word = macro_dump ? !DUMP_HELD[word] : !STATE_HELD[word];

  // write-back word: three copies, three encoders, voted
  for (genvar i = 0; i < 3; i++) begin : g_copy
    hsiao64_enc u_encoder (
      .data(corrected_data[i]),
      .codeword(codeword[i])
    );
  end

  vote3 #(.WIDTH(64)) u_vote_codeword (
    .a(codeword[0]),
    .b(codeword[1]),
    .c(codeword[2]),
    .y(write_data)
  );

  assign state_lock = lock && !macro_dump;
  assign dump_lock = lock && macro_dump;
  assign address = word;

  // read, check, write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane <= '0;
      macro_dump <= 1'b0;
      word <= '0;
      lock <= 1'b0;
      we <= 1'b0;
      state_req <= '0;
      dump_req <= '0;
      wait_count <= '0;
      read_word <= '0;
      single_error <= 1'b0;
      double_error <= 1'b0;
      found_syndrome <= '0;
      corrected_data <= '0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
      event_macro <= 1'b0;
      event_lane <= '0;
      event_word <= '0;
      event_syndrome <= '0;
    end else begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;

      case (state)
        IDLE: begin
          if (enable) begin
            lock <= 1'b1;
            we <= 1'b0;
            for (int l = 0; l < LANES; l++) begin
              state_req[l] <= !macro_dump && (lane == 3'(l));
              dump_req[l] <= macro_dump && (lane == 3'(l));
            end
            state <= READ;
          end
        end

        READ: begin
          if (granted) begin
            state_req <= '0;
            dump_req <= '0;
            wait_count <= 2'(READ_LATENCY - 1);
            state <= WAIT;
          end
        end

        WAIT: begin
          if (wait_count == 2'd0) begin
            read_word <= lane_read_word;
            state <= DECODE;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        DECODE: begin
          for (int i = 0; i < 3; i++) begin
            corrected_data[i] <= unused_word ? {word, 51'd0} : decoded;
          end
          single_error <= decode_corrected && !tag_mismatch;
          double_error <= decode_uncorrectable || tag_mismatch;
          found_syndrome <= syndrome;
          state <= DECIDE;
        end

        DECIDE: begin
          event_macro <= macro_dump;
          event_lane <= lane;
          event_word <= word;
          event_syndrome <= found_syndrome;
          uncorrectable <= double_error;
          if (single_error || (double_error && unused_word)) begin
            we <= 1'b1;
            for (int l = 0; l < LANES; l++) begin
              state_req[l] <= !macro_dump && (lane == 3'(l));
              dump_req[l] <= macro_dump && (lane == 3'(l));
            end
            state <= WRITE;
          end else begin
            lock <= 1'b0;
            state <= NEXT;
          end
        end

        WRITE: begin
          if (granted) begin
            state_req <= '0;
            dump_req <= '0;
            we <= 1'b0;
            lock <= 1'b0;
            corrected <= single_error;
            state <= NEXT;
          end
        end

        NEXT: begin
          word <= word + 6'd1;
          if (word == 6'd63) begin
            if (macro_dump) begin
              macro_dump <= 1'b0;
              lane <= (lane == 3'(LANES - 1)) ? 3'd0 : lane + 3'd1;
            end else begin
              macro_dump <= 1'b1;
            end
          end
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the log reads event_macro only with an event, and then it names the macro just checked
  event_macro_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (corrected || uncorrectable) |-> event_macro == macro_dump);

  // code 7 has no name, and no assignment leads to it
  state_named: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 3'(state) != 3'd7);

endmodule
