module tae_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        freeze,
  input  logic [11:0] thr_small,
  input  logic        ev_insec,
  input  logic [1:0]  ev_type,
  input  logic [6:0]  ev_pattern,
  input  logic [11:0] ev_margin,
  input  logic        slot_req,
  input  logic        slot_clear,
  input  logic [8:0]  slot_ctx,
  output logic        slot_done,
  output logic [63:0] slot_rdata
);

  // bank ports
  logic [3:0]        bank_ren;
  logic [3:0][6:0]   bank_raddr;
  logic [3:0][63:0]  bank_rdata;
  logic [3:0]        bank_wen;
  logic [3:0][6:0]   bank_waddr;
  logic [3:0]        bank_wzero;
  logic [3:0][63:0]  bank_wdata;

  // input stage
  logic [3:0]  in_bank;
  logic [1:0]  in_type;
  logic [6:0]  in_pattern;
  logic [10:0] in_gain;
  logic        in_small;

  // issue
  logic [3:0]  slot_bank;
  logic        slot_busy;
  logic        slot_go;

  // event lane: read, add, write and written stages
  logic        read_valid;
  logic [8:0]  read_ctx;
  logic [10:0] read_gain;
  logic        read_small;
  logic        add_valid;
  logic [8:0]  add_ctx;
  logic [10:0] add_gain;
  logic        add_small;
  logic [3:0]  add_from_bank;
  logic        add_from_write;
  logic        add_from_done;
  logic        write_valid;
  logic [8:0]  write_ctx;
  logic [63:0] write_entry;
  logic [63:0] done_entry;

  // slot lane
  logic        slot_read_valid;
  logic        slot_read_clear;
  logic [8:0]  slot_read_ctx;
  logic        slot_add_valid;
  logic        slot_add_clear;
  logic [8:0]  slot_add_ctx;
  logic [3:0]  slot_add_from_bank;
  logic        slot_add_from_write;
  logic        slot_add_from_done;
  logic        slot_write_valid;
  logic        slot_write_clear;
  logic [8:0]  slot_write_ctx;

  // forwarding matches
  logic        hit_write_event;
  logic        hit_write_clear;
  logic        hit_done_event;
  logic        hit_done_clear;
  logic        slot_hit_write;
  logic        slot_hit_done;

  // add stage
  logic [63:0] add_base;
  logic [20:0] count_sum;
  logic [28:0] margin_sum;
  logic [16:0] small_sum;
  logic [63:0] add_entry;
  logic [63:0] slot_base;

  // event registers at the unit's edge, qualified by freeze
  always_ff @(posedge clk) begin
    if (rst) begin
      in_bank <= '0;
    end else begin
      in_bank <= {4{ev_insec & ~freeze}} & (4'b0001 << ev_type);
    end
  end

  always_ff @(posedge clk) begin
    in_type    <= ev_type;
    in_pattern <= ev_pattern;
    in_gain    <= ev_margin[11] ? 11'd0 : ev_margin[10:0];
    in_small   <= {~ev_margin[11], ev_margin[10:0]} < {~thr_small[11], thr_small[10:0]};
  end

  // a slot takes the first read cycle in which its bank has no event
  assign slot_bank = 4'b0001 << slot_ctx[8:7];
  assign slot_go   = slot_req & ~slot_busy & ~slot_done & ~|(in_bank & slot_bank);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid      <= 1'b0;
      slot_read_valid <= 1'b0;
      bank_ren        <= '0;
    end else begin
      read_valid      <= |in_bank;
      slot_read_valid <= slot_go;
      bank_ren        <= in_bank | ({4{slot_go & ~slot_clear}} & slot_bank);
    end
  end

  always_ff @(posedge clk) begin
    read_ctx        <= {in_type, in_pattern};
    read_gain       <= in_gain;
    read_small      <= in_small;
    slot_read_clear <= slot_clear;
    slot_read_ctx   <= slot_ctx;
    for (int b = 0; b < 4; b++) begin
      bank_raddr[b] <= in_bank[b] ? in_pattern : slot_ctx[6:0];
    end
  end

  // compare with the two older operations that have not reached the bank
  assign hit_write_event = add_valid & (add_ctx == read_ctx);
  assign hit_write_clear = slot_add_valid & slot_add_clear & (slot_add_ctx == read_ctx);
  assign hit_done_event  = write_valid & (write_ctx == read_ctx);
  assign hit_done_clear  = slot_write_valid & slot_write_clear & (slot_write_ctx == read_ctx);
  assign slot_hit_write  = add_valid & (add_ctx == slot_read_ctx);
  assign slot_hit_done   = write_valid & (write_ctx == slot_read_ctx);

  // into the add stage
  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid      <= 1'b0;
      slot_add_valid <= 1'b0;
    end else begin
      add_valid      <= read_valid;
      slot_add_valid <= slot_read_valid;
    end
  end

  // no source selected gives zero, which is what a matching clear forwards
  always_ff @(posedge clk) begin
    add_ctx        <= read_ctx;
    add_gain       <= read_gain;
    add_small      <= read_small;
    add_from_write <= hit_write_event;
    add_from_done  <= hit_done_event & ~hit_write_event & ~hit_write_clear;
    if (hit_write_event | hit_write_clear | hit_done_event | hit_done_clear) begin
      add_from_bank <= '0;
    end else begin
      add_from_bank <= 4'b0001 << read_ctx[8:7];
    end
    slot_add_clear      <= slot_read_clear;
    slot_add_ctx        <= slot_read_ctx;
    slot_add_from_write <= slot_hit_write;
    slot_add_from_done  <= slot_hit_done & ~slot_hit_write;
    if (slot_hit_write | slot_hit_done) begin
      slot_add_from_bank <= '0;
    end else begin
      slot_add_from_bank <= 4'b0001 << slot_read_ctx[8:7];
    end
  end

  // read-modify-write loop: one and-or mux, then the saturating adders
  assign add_base = ({64{add_from_write}} & write_entry)
                  | ({64{add_from_done}} & done_entry)
                  | ({64{add_from_bank[0]}} & bank_rdata[0])
                  | ({64{add_from_bank[1]}} & bank_rdata[1])
                  | ({64{add_from_bank[2]}} & bank_rdata[2])
                  | ({64{add_from_bank[3]}} & bank_rdata[3]);

  assign count_sum  = {1'b0, add_base[19:0]} + 21'd1;
  assign margin_sum = {1'b0, add_base[47:20]} + {18'd0, add_gain};
  assign small_sum  = {1'b0, add_base[63:48]} + {16'd0, add_small};

  assign add_entry[19:0]  = count_sum[20] ? {20{1'b1}} : count_sum[19:0];
  assign add_entry[47:20] = margin_sum[28] ? {28{1'b1}} : margin_sum[27:0];
  assign add_entry[63:48] = small_sum[16] ? {16{1'b1}} : small_sum[15:0];

  assign slot_base = ({64{slot_add_from_write}} & write_entry)
                   | ({64{slot_add_from_done}} & done_entry)
                   | ({64{slot_add_from_bank[0]}} & bank_rdata[0])
                   | ({64{slot_add_from_bank[1]}} & bank_rdata[1])
                   | ({64{slot_add_from_bank[2]}} & bank_rdata[2])
                   | ({64{slot_add_from_bank[3]}} & bank_rdata[3]);

  // into the write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid      <= 1'b0;
      slot_write_valid <= 1'b0;
      bank_wen         <= '0;
    end else begin
      write_valid      <= add_valid;
      slot_write_valid <= slot_add_valid;
      for (int b = 0; b < 4; b++) begin
        bank_wen[b] <= (add_valid & (add_ctx[8:7] == 2'(b)))
                     | (slot_add_valid & slot_add_clear & (slot_add_ctx[8:7] == 2'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_ctx        <= add_ctx;
    write_entry      <= add_entry;
    done_entry       <= write_entry;
    slot_write_clear <= slot_add_clear;
    slot_write_ctx   <= slot_add_ctx;
    for (int b = 0; b < 4; b++) begin
      if (add_valid & (add_ctx[8:7] == 2'(b))) begin
        bank_waddr[b] <= add_ctx[6:0];
        bank_wzero[b] <= 1'b0;
      end else begin
        bank_waddr[b] <= slot_add_ctx[6:0];
        bank_wzero[b] <= 1'b1;
      end
    end
  end

  // every bank takes the event lane's sum, and a clear forces it to zero in its own bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wdata[b] = write_entry & {64{~bank_wzero[b]}};
    end
  end

  // banks, one per event type
  tae_rf_128x64 u_bank0 (
    .clk  (clk),
    .ren  (bank_ren[0]),
    .raddr(bank_raddr[0]),
    .rdata(bank_rdata[0]),
    .wen  (bank_wen[0]),
    .waddr(bank_waddr[0]),
    .wdata(bank_wdata[0])
  );

  tae_rf_128x64 u_bank1 (
    .clk  (clk),
    .ren  (bank_ren[1]),
    .raddr(bank_raddr[1]),
    .rdata(bank_rdata[1]),
    .wen  (bank_wen[1]),
    .waddr(bank_waddr[1]),
    .wdata(bank_wdata[1])
  );

  tae_rf_128x64 u_bank2 (
    .clk  (clk),
    .ren  (bank_ren[2]),
    .raddr(bank_raddr[2]),
    .rdata(bank_rdata[2]),
    .wen  (bank_wen[2]),
    .waddr(bank_waddr[2]),
    .wdata(bank_wdata[2])
  );

  tae_rf_128x64 u_bank3 (
    .clk  (clk),
    .ren  (bank_ren[3]),
    .raddr(bank_raddr[3]),
    .rdata(bank_rdata[3]),
    .wen  (bank_wen[3]),
    .waddr(bank_waddr[3]),
    .wdata(bank_wdata[3])
  );

  // slot handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy  <= 1'b0;
      slot_done  <= 1'b0;
      slot_rdata <= '0;
    end else begin
      if (slot_go) begin
        slot_busy <= 1'b1;
      end else if (slot_add_valid) begin
        slot_busy <= 1'b0;
      end
      if (slot_add_valid) begin
        slot_done  <= 1'b1;
        slot_rdata <= slot_add_clear ? 64'd0 : slot_base;
      end else if (!slot_req) begin
        slot_done  <= 1'b0;
      end
    end
  end

endmodule
