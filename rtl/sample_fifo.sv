module sample_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic [2:0]  write,
  input  logic [29:0] write_data,
  input  logic        read_clk,
  input  logic [2:0]  read_rst_n,
  input  logic [2:0]  read_clear,
  input  logic [2:0]  read_pop,
  output logic [2:0]  read_empty,
  output logic [29:0] read_data
);

  logic [7:0][29:0]   entry;
  logic [2:0][3:0]    write_binary;
  logic [2:0][3:0]    write_gray;
  logic [2:0][3:0]    write_gray_synced;
  logic [2:0][3:0]    read_binary;
  logic [2:0][3:0]    read_gray;
  logic [2:0][3:0]    read_gray_synced;
  logic [2:0][3:0]    write_binary_voted;
  logic [2:0][3:0]    read_binary_voted;
  logic [2:0]         write_enable;

  // pointers cross as Gray code, three copies each way
  for (genvar i = 0; i < 3; i++) begin : crossing
    for (genvar b = 0; b < 4; b++) begin : bits
      sync_bit u_write_pointer_sync (
        .clk(read_clk),
        .rst_n(read_rst_n[i]),
        .d(write_gray[i][b]),
        .q(write_gray_synced[i][b])
      );

      sync_bit u_read_pointer_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .d(read_gray[i][b]),
        .q(read_gray_synced[i][b])
      );
    end
  end

  // write side, one pointer copy each with voted feedback
  for (genvar i = 0; i < 3; i++) begin : write_copy
    logic [3:0] read_gray_voted;
    logic [3:0] write_next;
    logic       full;

    vote3 #(
      .WIDTH(4)
    ) u_pointer_vote (
      .a(write_binary[0]),
      .b(write_binary[1]),
      .c(write_binary[2]),
      .y(write_binary_voted[i])
    );

    vote3 #(
      .WIDTH(4)
    ) u_synced_vote (
      .a(read_gray_synced[0]),
      .b(read_gray_synced[1]),
      .c(read_gray_synced[2]),
      .y(read_gray_voted)
    );

    // a full FIFO drops the pair, which never happens at the nominal rates
    assign full = (write_binary_voted[i] ^ (write_binary_voted[i] >> 1)) == {~read_gray_voted[3:2], read_gray_voted[1:0]};
    assign write_enable[i] = write[i] && !full;
    assign write_next = write_binary_voted[i] + 4'(write_enable[i]);

    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_binary[i] <= '0;
        write_gray[i] <= '0;
      end else begin
        write_binary[i] <= write_next;
        write_gray[i] <= write_next ^ (write_next >> 1);
      end
    end
  end

  // storage has no reset, because a word is read only after its pointer has crossed
  always_ff @(posedge write_clk) begin
    if (write_enable[0]) begin
      entry[write_binary_voted[0][2:0]] <= write_data;
    end
  end

  // read side, one pointer copy each with voted feedback
  for (genvar i = 0; i < 3; i++) begin : read_copy
    logic [3:0] write_gray_voted;
    logic [3:0] read_next;
    logic [3:0] read_binary_q;
    logic [3:0] read_gray_q;

    vote3 #(
      .WIDTH(4)
    ) u_pointer_vote (
      .a(read_binary[0]),
      .b(read_binary[1]),
      .c(read_binary[2]),
      .y(read_binary_voted[i])
    );

    vote3 #(
      .WIDTH(4)
    ) u_synced_vote (
      .a(write_gray_synced[0]),
      .b(write_gray_synced[1]),
      .c(write_gray_synced[2]),
      .y(write_gray_voted)
    );

    assign read_empty[i] = (read_binary_voted[i] ^ (read_binary_voted[i] >> 1)) == write_gray_voted;

    always_comb begin
      if (read_clear[i]) begin
        read_next = '0;
      end else begin
        read_next = read_binary_voted[i] + 4'(read_pop[i] && !read_empty[i]);
      end
    end

    always_ff @(posedge read_clk or negedge read_rst_n[i]) begin
      if (!read_rst_n[i]) begin
        read_binary_q <= '0;
        read_gray_q <= '0;
      end else begin
        read_binary_q <= read_next;
        read_gray_q <= read_next ^ (read_next >> 1);
      end
    end

    assign read_binary[i] = read_binary_q;
    assign read_gray[i] = read_gray_q;
  end

  assign read_data = entry[read_binary_voted[0][2:0]];

endmodule
