module state_latency_scrubber
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        continuous,
  input  logic        start,
  input  logic [5:0]  start_address,
  output logic        req,
  output logic        lock,
  output logic        we,
  output logic [5:0]  address,
  output logic [63:0] write_data,
  input  logic        gnt,
  input  logic [63:0] rdata,
  output logic        holding
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    DECODE,
    DECIDE,
    WRITE,
    NEXT
  } state_t;

  state_t     state;
  logic [1:0] wait_count;

  // from the read grant to the write grant the port is the scrubber's
  assign holding = state == WAIT || state == DECODE || state == DECIDE || state == WRITE;

  // the control unit's cycle pattern, but every word is written back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      lock <= 1'b0;
      we <= 1'b0;
      address <= '0;
      write_data <= '0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (continuous || start) begin
            lock <= 1'b1;
            we <= 1'b0;
            req <= 1'b1;
            if (start) begin
              address <= start_address;
            end
            state <= READ;
          end
        end

        READ: begin
          if (gnt) begin
            req <= 1'b0;
            wait_count <= 2'd1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (wait_count == 2'd0) begin
            write_data <= rdata;
            state <= DECODE;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        DECODE: begin
          state <= DECIDE;
        end

        DECIDE: begin
          we <= 1'b1;
          req <= 1'b1;
          state <= WRITE;
        end

        WRITE: begin
          if (gnt) begin
            req <= 1'b0;
            we <= 1'b0;
            lock <= 1'b0;
            state <= NEXT;
          end
        end

        default: begin
          if (continuous) begin
            address <= address + 6'd1;
          end
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
