module spi_slave (
  input  logic             spi_clk,
  input  logic             spi_rst_n,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             spi_miso,
  output logic             spi_miso_en,

  // held command and handshake
  output logic [71:0]      command,
  output logic             request_toggle,
  input  logic             acknowledge_toggle,
  input  logic [1:0][69:0] response,
  input  logic             core_busy,
  input  logic             core_bist
);

  localparam logic [6:0] FRAME_EDGES = 7'd72;

  logic        frame_reset;
  logic [6:0]  bit_count;
  logic [70:0] shift;
  logic        miso_bit;
  logic        acknowledge_sync;
  logic        busy_sync;
  logic        bist_sync;
  logic        frame_end;
  logic        accept;
  logic        response_valid;
  logic        init_flag;
  logic        response_match;
  logic        frame_match;
  logic [69:0] response_selected;

  // core flags
  sync_bit u_acknowledge_sync (
    .clk(spi_clk),
    .rst_n(spi_rst_n),
    .d(acknowledge_toggle),
    .q(acknowledge_sync)
  );

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(spi_clk),
    .rst_n(spi_rst_n),
    .d(core_busy),
    .q(busy_sync)
  );

  sync_bit u_bist_sync (
    .clk(spi_clk),
    .rst_n(spi_rst_n),
    .d(core_bist),
    .q(bist_sync)
  );

  // bit counter and shift register, cleared while spi_cs_n is high
  assign frame_reset = spi_cs_n || !spi_rst_n;

  // the response enters above the two bits already received and leaves at the
  // top as the command fills in from below
  always_ff @(posedge spi_clk or posedge frame_reset) begin
    if (frame_reset) begin
      bit_count <= '0;
      shift <= '0;
      miso_bit <= 1'b0;
    end else begin
      if (bit_count != FRAME_EDGES) begin
        bit_count <= bit_count + 7'd1;
      end
      if (bit_count == 7'd0) begin
        miso_bit <= init_flag;
        shift <= {shift[69:0], spi_mosi};
      end else if (bit_count == 7'd1) begin
        miso_bit <= response_selected[69];
        shift <= {response_selected[68:0], shift[0], spi_mosi};
      end else begin
        miso_bit <= shift[70];
        shift <= {shift[69:0], spi_mosi};
      end
    end
  end

  // frame end on the 72nd rising edge
  assign frame_end = (bit_count == FRAME_EDGES - 7'd1);
  assign accept = !busy_sync && (acknowledge_sync == request_toggle);

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      command <= '0;
      request_toggle <= 1'b0;
      response_valid <= 1'b0;
      init_flag <= 1'b0;
    end else if (frame_end) begin
      if (accept) begin
        command <= {shift, spi_mosi};
        request_toggle <= !request_toggle;
      end
      response_valid <= accept;
      init_flag <= busy_sync || bist_sync;
    end
  end

  // the acknowledge toggle turns between frames while spi_sck is idle, so READY
  // comes straight from it while bit 71 is on the pin. The response is loaded
  // on the second edge, selected by the first edge's capture of the same
  // comparison, which has a whole SCK period to settle
  assign response_match = (acknowledge_toggle == request_toggle);

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      frame_match <= 1'b0;
    end else begin
      frame_match <= response_match;
    end
  end

  // response of the last command that completed
  assign response_selected = response[frame_match ~^ request_toggle];

  // output
  assign spi_miso = (bit_count == 7'd0) ? (response_valid && response_match) : miso_bit;
  assign spi_miso_en = !spi_cs_n;

endmodule
