module tae_surv (
  input  logic        clk,
  input  logic        rst,
  input  logic [8:0]  surv_delay,
  input  logic [31:0] surv_q,
  input  logic [3:0]  best_q,
  output logic [31:0] surv_d,
  output logic [3:0]  best_d
);

  logic [35:0] step_word;

  logic        delay_odd;
  logic [7:0]  read_lag;
  logic [8:0]  write_step;
  logic [7:0]  read_entry;
  logic        bank_ce;
  logic        bank0_write;
  logic        bank1_write;
  logic [7:0]  bank0_addr;
  logic [7:0]  bank1_addr;
  logic        read_bank1;

  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;
  logic [35:0] read_word;
  logic [35:0] read_word_late;

  // region input register
  always_ff @(posedge clk) begin
    step_word <= {best_q, surv_q};
  end

  // with two registers before the write and two after the read (three for even D), the read of
  // a cycle trails its write by D - 4 or D - 5 steps, an odd number, so it lands in the other bank
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_odd <= 1'b0;
      read_lag  <= '0;
    end else begin
      delay_odd <= surv_delay[0];
      read_lag  <= 8'((surv_delay - 9'd5) >> 1);
    end
  end

  // step t goes to bank t mod 2 while the other bank reads
  always_ff @(posedge clk) begin
    if (rst) begin
      write_step  <= '0;
      read_entry  <= '0;
      bank_ce     <= 1'b0;
      bank0_write <= 1'b0;
      bank1_write <= 1'b0;
      bank0_addr  <= '0;
      bank1_addr  <= '0;
    end else begin
      write_step  <= write_step + 9'd1;
      read_entry  <= write_step[8:1] - read_lag;
      bank_ce     <= 1'b1;
      bank0_write <= ~write_step[0];
      bank1_write <= write_step[0];
      if (write_step[0]) begin
        bank0_addr <= read_entry;
        bank1_addr <= write_step[8:1];
      end else begin
        bank0_addr <= write_step[8:1];
        bank1_addr <= read_entry;
      end
    end
  end

  // banks
  tae_ram_256x64 u_bank0 (
    .clk  (clk),
    .ce   (bank_ce),
    .we   (bank0_write),
    .addr (bank0_addr),
    .wdata({28'b0, step_word}),
    .rdata(bank0_rdata)
  );

  tae_ram_256x64 u_bank1 (
    .clk  (clk),
    .ce   (bank_ce),
    .we   (bank1_write),
    .addr (bank1_addr),
    .wdata({28'b0, step_word}),
    .rdata(bank1_rdata)
  );

  // read word, and one more register for an even delay
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank1 <= 1'b0;
    end else begin
      read_bank1 <= bank0_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_bank1) begin
      read_word <= bank1_rdata[35:0];
    end else begin
      read_word <= bank0_rdata[35:0];
    end
    read_word_late <= read_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      surv_d <= '0;
      best_d <= '0;
    end else if (delay_odd) begin
      {best_d, surv_d} <= read_word;
    end else begin
      {best_d, surv_d} <= read_word_late;
    end
  end

endmodule
