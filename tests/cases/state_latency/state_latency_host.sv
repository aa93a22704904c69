module state_latency_host
  import state_latency_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        random_traffic,
  input  logic        start,
  input  logic        start_we,
  input  logic [5:0]  start_address,
  input  logic [47:0] start_payload,
  output logic        req,
  output logic        we,
  output logic [5:0]  address,
  output logic [63:0] write_data,
  input  logic        gnt,
  output logic        busy
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT
  } state_t;

  state_t     state;
  logic [3:0] count;

  assign busy = state != IDLE || start;

  // request held until the grant, read data two cycles after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      we <= 1'b0;
      address <= '0;
      write_data <= '0;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (count != 4'd0) begin
            count <= count - 4'd1;
          end
          if (start) begin
            req <= 1'b1;
            we <= start_we;
            address <= start_address;
            write_data <= state_codeword(start_address, start_payload);
            state <= REQUEST;
          end else if (random_traffic && count == 4'd0) begin
            // reads of any word, now and then a frequency word written
            logic        random_write;
            logic [5:0]  random_address;
            logic [47:0] random_payload;
            random_write = $urandom_range(0, 7) == 0;
            random_payload = {16'd0, 32'($urandom)};
            if (random_write) begin
              random_address = 6'($urandom_range(0, SLOTS - 1) * STATE_WORDS + $urandom_range(1, 2));
            end else begin
              random_address = 6'($urandom_range(0, 63));
            end
            req <= 1'b1;
            we <= random_write;
            address <= random_address;
            write_data <= state_codeword(random_address, random_payload);
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (gnt) begin
            req <= 1'b0;
            count <= 4'd1;
            state <= we ? IDLE : WAIT;
          end
        end

        default: begin
          if (count == 4'd0) begin
            count <= 4'($urandom_range(0, 15));
            state <= IDLE;
          end else begin
            count <= count - 4'd1;
          end
        end
      endcase
    end
  end

endmodule
