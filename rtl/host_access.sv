module host_access
  import blanes_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   init_done,
  input  logic                   bist_mode,

  // SPI side
  input  logic [71:0]            command,
  input  logic                   request_toggle,
  output logic                   acknowledge_toggle,
  output logic [1:0][69:0]       response,
  output logic                   core_busy,
  output logic                   core_bist,

  // register file
  output logic                   reg_write,
  output logic [7:0]             reg_address,
  output logic [18:0]            reg_write_data,
  input  logic [47:0]            reg_read_data,
  input  logic                   reg_writable,
  input  logic [2:0]             pin_levels,
  output logic [LANES*6-1:0]     restart_set,

  // read events
  output logic                   read_corrected,
  output logic                   read_uncorrectable,
  output logic                   event_macro,
  output logic [2:0]             event_lane,
  output logic [5:0]             event_word,
  output logic [6:0]             event_syndrome,

  // macro ports
  output logic [LANES-1:0]       state_req,
  output logic [LANES-1:0]       dump_req,
  output logic                   memory_we,
  output logic [5:0]             memory_address,
  output logic [63:0]            memory_write_data,
  input  logic [LANES-1:0]       state_gnt,
  input  logic [LANES-1:0]       dump_gnt,
  input  logic [LANES-1:0][63:0] state_rdata,
  input  logic [LANES-1:0][63:0] dump_rdata
);

  // cycles from the grant cycle to read data at the lane's rdata
  localparam int READ_LATENCY = 2;

  localparam logic [7:0] COMMAND_NOP = 8'h00;
  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REGISTER,
    MEMORY_REQUEST,
    MEMORY_WAIT,
    MEMORY_DECODE,
    RESPOND,
    ACKNOWLEDGE
  } state_t;

  // host-writable words (w 0..2) and SETUP words of every slot
  function automatic logic [63:0] slot_word_mask(input int last_word);
    logic [63:0] mask;
    mask = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int w = 0; w <= last_word; w++) begin
        mask[slot * STATE_WORDS + w] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam logic [63:0] WRITABLE_WORDS = slot_word_mask(W_CODE_FREQ);
  localparam logic [63:0] SETUP_WORDS = slot_word_mask(W_SETUP);

  state_t      state;
  logic        request_sync;
  logic        response_index;
  logic        command_read;
  logic        command_write;
  logic        command_nop;
  logic [15:0] address;
  logic [47:0] write_data;
  logic        refused;
  logic        corrected;
  logic        uncorrectable;
  logic        target_dump;
  logic [2:0]  lane;
  logic [4:0]  channel;
  logic        setup_word;
  logic [1:0]  wait_count;
  logic [63:0] read_word;
  logic        granted;
  logic [63:0] lane_read_word;
  logic [63:0] encoded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] decoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  syndrome;
  logic        decode_corrected;
  logic        decode_uncorrectable;
  logic        tag_mismatch;
  logic        register_target;
  logic        memory_target;
  logic        lane_in_range;

  // core state seen by the SPI side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy <= 1'b1;
      core_bist <= 1'b0;
    end else begin
      core_busy <= !init_done && !bist_mode;
      core_bist <= bist_mode;
    end
  end

  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(request_sync)
  );

  // the held command is decoded in place, since the SPI side takes no new
  // frame before the acknowledge toggles
  assign command_nop = (command[71:64] == COMMAND_NOP);
  assign command_read = (command[71:64] == COMMAND_READ);
  assign command_write = (command[71:64] == COMMAND_WRITE);
  assign address = command[63:48];
  assign write_data = command[47:0];

  // address decode
  assign lane_in_range = (address[11:9] == 3'd0) && (address[8:6] < 3'(LANES));
  assign register_target = (address[15:8] == 8'h00);
  assign memory_target = ((address[15:12] == 4'h1) || (address[15:12] == 4'h2)) && lane_in_range;

  hsiao64_enc u_encoder (
    .data({address[5:0], 3'b000, write_data}),
    .codeword(encoded)
  );

  // macro grant and read data of the addressed lane
  always_comb begin
    granted = 1'b0;
    lane_read_word = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane == 3'(l)) begin
        granted = target_dump ? dump_gnt[l] : state_gnt[l];
        lane_read_word = target_dump ? dump_rdata[l] : state_rdata[l];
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

  assign tag_mismatch = (decoded[56:51] != memory_address);

  // register access
  assign reg_address = address[7:0];
  assign reg_write_data = write_data[18:0];
  assign reg_write = (state == REGISTER) && command_write && reg_writable;

  // command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge_toggle <= 1'b0;
      response_index <= 1'b0;
      refused <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
      target_dump <= 1'b0;
      lane <= '0;
      channel <= '0;
      setup_word <= 1'b0;
      wait_count <= '0;
      read_word <= '0;
      state_req <= '0;
      dump_req <= '0;
      memory_we <= 1'b0;
      memory_address <= '0;
      memory_write_data <= '0;
      restart_set <= '0;
      read_corrected <= 1'b0;
      read_uncorrectable <= 1'b0;
      event_macro <= 1'b0;
      event_lane <= '0;
      event_word <= '0;
      event_syndrome <= '0;
      response <= '0;
    end else begin
      restart_set <= '0;
      read_corrected <= 1'b0;
      read_uncorrectable <= 1'b0;

      case (state)
        IDLE: begin
          if (request_sync != acknowledge_toggle && !core_busy) begin
            response_index <= request_sync;
            refused <= 1'b0;
            corrected <= 1'b0;
            uncorrectable <= 1'b0;
            state <= DECODE;
          end
        end

        DECODE: begin
          response[response_index][47:0] <= '0;
          target_dump <= address[13];
          lane <= address[8:6];
          channel <= 5'(address[8:6]) * 5'(SLOTS) + 5'(address[5:0] / 6'(STATE_WORDS));
          setup_word <= SETUP_WORDS[address[5:0]];
          memory_we <= command_write;
          memory_address <= address[5:0];
          memory_write_data <= encoded;
          if (command_nop) begin
            state <= RESPOND;
          end else if (!command_read && !command_write) begin
            refused <= 1'b1;
            state <= RESPOND;
          end else if (register_target) begin
            state <= REGISTER;
          end else if (memory_target) begin
            if (bist_mode) begin
              refused <= 1'b1;
              state <= RESPOND;
            end else if (command_write && (address[13] || !WRITABLE_WORDS[address[5:0]])) begin
              refused <= 1'b1;
              state <= RESPOND;
            end else begin
              for (int l = 0; l < LANES; l++) begin
                state_req[l] <= !address[13] && (address[8:6] == 3'(l));
                dump_req[l] <= address[13] && (address[8:6] == 3'(l));
              end
              state <= MEMORY_REQUEST;
            end
          end else begin
            refused <= command_write;
            state <= RESPOND;
          end
        end

        REGISTER: begin
          refused <= command_write && !reg_writable;
          if (command_read) begin
            response[response_index][47:0] <= reg_read_data;
          end
          state <= RESPOND;
        end

        MEMORY_REQUEST: begin
          if (granted) begin
            state_req <= '0;
            dump_req <= '0;
            wait_count <= 2'(READ_LATENCY - 1);
            if (memory_we) begin
              if (setup_word) begin
                restart_set[channel] <= 1'b1;
              end
              state <= RESPOND;
            end else begin
              state <= MEMORY_WAIT;
            end
          end
        end

        MEMORY_WAIT: begin
          if (wait_count == 2'd0) begin
            read_word <= lane_read_word;
            state <= MEMORY_DECODE;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        MEMORY_DECODE: begin
          response[response_index][47:0] <= decoded[47:0];
          corrected <= decode_corrected && !tag_mismatch;
          uncorrectable <= decode_uncorrectable || tag_mismatch;
          read_corrected <= decode_corrected && !tag_mismatch;
          read_uncorrectable <= decode_uncorrectable || tag_mismatch;
          event_macro <= target_dump;
          event_lane <= lane;
          event_word <= memory_address;
          event_syndrome <= syndrome;
          state <= RESPOND;
        end

        RESPOND: begin
          response[response_index][69:48] <= {refused, corrected, uncorrectable, pin_levels, address};
          state <= ACKNOWLEDGE;
        end

        ACKNOWLEDGE: begin
          acknowledge_toggle <= response_index;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the SPI side takes no new frame until the acknowledge toggles, so every state but IDLE sees one command
  command_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) state != IDLE |-> $stable(command));

endmodule
