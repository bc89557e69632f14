module tae_align (
  input  logic        clk,
  input  logic        rst,
  input  logic [8:0]  align_delay,
  input  logic [15:0] eq_raw0,
  input  logic [15:0] eq_raw1,
  input  logic [15:0] eq_y,
  output logic [15:0] x0_d,
  output logic [15:0] x1_d,
  output logic [15:0] y_d
);

  logic [15:0] raw0_q;
  logic [15:0] raw1_q;
  logic [15:0] y_q;
  logic [15:0] raw0_prev;
  logic [15:0] raw1_prev;
  logic [15:0] y_prev;

  logic [7:0]  read_offset;
  logic        ram_ce;
  logic        write_next;
  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic [7:0]  ram_addr;

  logic [31:0] raw0_rdata;
  logic [31:0] raw1_rdata;
  logic [31:0] y_rdata;
  logic [31:0] raw0_word;
  logic [31:0] raw1_word;
  logic [31:0] y_word;
  logic [15:0] raw0_high;
  logic [15:0] raw1_high;
  logic [15:0] y_high;
  logic        take_low;

  // port registers and the step before
  always_ff @(posedge clk) begin
    raw0_q    <= eq_raw0;
    raw1_q    <= eq_raw1;
    y_q       <= eq_y;
    raw0_prev <= raw0_q;
    raw1_prev <= raw1_q;
    y_prev    <= y_q;
  end

  // the read trails the pair just written by (A - 5) / 2 entries, rounded down
  always_ff @(posedge clk) begin
    if (rst) begin
      read_offset <= '0;
    end else begin
      read_offset <= 8'((align_delay - 9'd5) >> 1);
    end
  end

  // write_addr only moves at a write, so the read address can be formed a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      read_addr <= '0;
    end else begin
      read_addr <= write_addr - read_offset;
    end
  end

  // write and read alternate, one pair a write
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce     <= 1'b0;
      write_next <= 1'b0;
      write_addr <= '0;
      ram_addr   <= '0;
    end else begin
      ram_ce     <= 1'b1;
      write_next <= ~write_next;
      if (write_next) begin
        write_addr <= write_addr + 8'd1;
        ram_addr   <= read_addr;
      end else begin
        ram_addr   <= write_addr;
      end
    end
  end

  // macros
  tae_ram_256x32 u_ram_raw0 (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (write_next),
    .addr (ram_addr),
    .wdata({raw0_q, raw0_prev}),
    .rdata(raw0_rdata)
  );

  tae_ram_256x32 u_ram_raw1 (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (write_next),
    .addr (ram_addr),
    .wdata({raw1_q, raw1_prev}),
    .rdata(raw1_rdata)
  );

  tae_ram_256x32 u_ram_eq (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (write_next),
    .addr (ram_addr),
    .wdata({y_q, y_prev}),
    .rdata(y_rdata)
  );

  // read words, and the newer step kept one cycle longer
  always_ff @(posedge clk) begin
    raw0_word <= raw0_rdata;
    raw1_word <= raw1_rdata;
    y_word    <= y_rdata;
    raw0_high <= raw0_word[31:16];
    raw1_high <= raw1_word[31:16];
    y_high    <= y_word[31:16];
  end

  // an odd delay reads one cycle later than an even one, so the older step leaves on the other phase
  always_ff @(posedge clk) begin
    if (rst) begin
      take_low <= align_delay[0];
    end else begin
      take_low <= ~write_next ^ align_delay[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x0_d <= '0;
      x1_d <= '0;
      y_d  <= '0;
    end else if (take_low) begin
      x0_d <= raw0_word[15:0];
      x1_d <= raw1_word[15:0];
      y_d  <= y_word[15:0];
    end else begin
      x0_d <= raw0_high;
      x1_d <= raw1_high;
      y_d  <= y_high;
    end
  end

endmodule
