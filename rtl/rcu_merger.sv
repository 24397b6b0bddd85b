// Report merger and point buffer
// At each report the header is written, then four peak words of every enabled channel in channel
// order are taken from the peak links and written as point records. A report that does not fit in
// the buffer is still taken from the channels, but dropped whole and counted. The buffer is a FIFO
// of 512 records over two single-port SRAMs (record i in SRAM i mod 2), read ahead of writes, and
// drains through the SRAM read registers and a two-entry output buffer to the point link.
module rcu_merger
  import rcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // sequencer
  input  logic                   report_start,
  input  logic                   bist_start,
  input  logic [3:0]             frame_chans,
  input  logic [15:0]            frame_count,
  input  logic [7:0]             late_recent,
  input  logic [TIME_W-1:0]      frame_time,
  output logic                   report_done,
  output logic                   header_written,
  output logic                   bist_done,
  output logic                   bist_fail,
  output logic                   busy,

  // registers
  output logic [9:0]             level,
  output logic [15:0]            report_drops,

  // peak links
  input  logic [3:0]             pk_valid,
  input  logic [3:0][31:0]       pk_data,
  output logic [3:0]             pk_ready,

  // point link
  output logic                   pt_valid,
  output logic [63:0]            pt_data,
  input  logic                   pt_ready
);

  localparam int DEPTH = 512;

  // report size and fit
  logic [2:0]  chan_total;
  logic [4:0]  records;
  logic        fits;

  always_comb begin
    chan_total = '0;
    for (int k = 0; k < 4; k++) begin
      chan_total = chan_total + 3'(frame_chans[k]);
    end
  end

  assign records = {chan_total, 2'b00} + 5'd1;
  assign fits    = (11'(level) + 11'(records)) <= 11'(DEPTH);

  // peak link boundary registers
  logic [3:0]  ready_q;
  logic [3:0]  valid_q;
  logic [31:0] word;
  logic [31:0] word_in;
  logic        took;

  always_comb begin
    word_in = '0;
    for (int k = 0; k < 4; k++) begin
      word_in = word_in | (pk_data[k] & {32{pk_ready[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= '0;
      valid_q <= '0;
    end else begin
      ready_q <= pk_ready;
      valid_q <= pk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pk_ready != '0) begin
      word <= word_in;
    end
  end

  // A word crosses when pk_valid and pk_ready are both high at the pins, and shows here one cycle later.
  assign took = (valid_q & ready_q) != '0;

  // collection
  logic        collecting;
  logic        keep;
  logic [3:0]  todo;
  logic [1:0]  chan;
  logic [1:0]  words;
  logic        stretch;
  logic        word_held;
  logic        word_ready;
  logic        wr_valid;
  logic        write_go;
  logic        move_word;
  logic        open;
  logic [7:0]  drops_recent;
  logic [63:0] wr_record;

  always_comb begin
    chan = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (todo[k]) begin
        chan = 2'(k);
      end
    end
  end

  // pk_ready stays high for two cycles, so a word offered every other cycle is always met. Both
  // buffer stages are empty when it rises, which leaves room for a sender that offers in both cycles.
  assign word_ready = took || word_held;
  assign move_word  = word_ready && (!wr_valid || write_go);
  assign open       = collecting && (todo != '0) && (pk_ready == '0) && (ready_q == '0) &&
                      !word_ready && !wr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting     <= 1'b0;
      keep           <= 1'b0;
      todo           <= '0;
      words          <= '0;
      pk_ready       <= '0;
      stretch        <= 1'b0;
      word_held      <= 1'b0;
      wr_valid       <= 1'b0;
      report_done    <= 1'b0;
      header_written <= 1'b0;
      report_drops   <= '0;
      drops_recent   <= '0;
    end else begin
      report_done    <= 1'b0;
      header_written <= 1'b0;

      if (open) begin
        pk_ready <= 4'b0001 << chan;
        stretch  <= 1'b1;
      end else if (stretch) begin
        stretch <= 1'b0;
      end else begin
        pk_ready <= '0;
      end

      word_held <= word_ready && !move_word;

      if (write_go) begin
        wr_valid <= 1'b0;
      end

      if (report_start) begin
        collecting <= 1'b1;
        keep       <= fits;
        todo       <= frame_chans;
        words      <= '0;
        if (fits) begin
          wr_valid       <= 1'b1;
          header_written <= 1'b1;
          drops_recent   <= '0;
        end else begin
          if (report_drops != 16'hFFFF) begin
            report_drops <= report_drops + 16'd1;
          end
          if (drops_recent != 8'hFF) begin
            drops_recent <= drops_recent + 8'd1;
          end
        end
      end

      if (move_word) begin
        words <= words + 2'd1;
        if (words == 2'd3) begin
          todo[chan] <= 1'b0;
        end
        if (keep) begin
          wr_valid <= 1'b1;
        end
      end

      if (collecting && (todo == '0) && !word_ready && !wr_valid && (pk_ready == '0) && (ready_q == '0)) begin
        collecting  <= 1'b0;
        report_done <= 1'b1;
      end
    end
  end

  // record to write
  always_ff @(posedge clk) begin
    if (report_start && fits) begin
      wr_record <= {4'b1000, frame_count, frame_chans, drops_recent, late_recent, frame_time};
    end else if (move_word && keep) begin
      wr_record <= {4'b0001, chan, word[30:29], word[31],
                    word[31] ? word[28:11] : 18'd0,
                    word[31] ? word[10:0] : 11'd0,
                    10'd0, frame_count};
    end
  end

  // point buffer
  logic [8:0]       wr_ptr;
  logic [8:0]       rd_ptr;
  logic [2:0]       inflight;
  logic             read_go;
  logic             pop;
  logic [1:0]       mem_en;
  logic [1:0]       mem_we;
  logic [1:0][7:0]  mem_addr;
  logic [1:0][63:0] mem_dout;

  // Four records may be on their way out: one leaving the SRAM, two read registers and the output
  // buffer's two entries hold at most four, and they move in order, so no read register is overwritten.
  assign read_go  = (level != '0) && (inflight < 3'd4);
  assign write_go = wr_valid && !(read_go && (rd_ptr[0] == wr_ptr[0]));
  assign pop      = pt_valid && pt_ready;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      mem_en[j]   = (read_go && (rd_ptr[0] == 1'(j))) || (write_go && (wr_ptr[0] == 1'(j)));
      mem_we[j]   = write_go && (wr_ptr[0] == 1'(j));
      mem_addr[j] = (read_go && (rd_ptr[0] == 1'(j))) ? rd_ptr[8:1] : wr_ptr[8:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr   <= '0;
      rd_ptr   <= '0;
      level    <= '0;
      inflight <= '0;
    end else begin
      if (write_go) begin
        wr_ptr <= wr_ptr + 9'd1;
      end
      if (read_go) begin
        rd_ptr <= rd_ptr + 9'd1;
      end
      level    <= level + 10'(write_go) - 10'(read_go);
      inflight <= inflight + 3'(read_go) - 3'(pop);
    end
  end

  // BIST
  logic       bist_en;
  logic       bist_rd_en;
  logic       bist_wr_en;
  logic [7:0] bist_addr;
  logic [63:0] bist_data;
  logic [1:0][63:0] rd_reg;

  rcu_bist #(
    .N_MEM    (2),
    .DATA_W   (64),
    .ADDR_W   (8),
    .TWO_PORT (0)
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .rd_data    (rd_reg),
    .bist_en    (bist_en),
    .bist_rd_en (bist_rd_en),
    .bist_wr_en (bist_wr_en),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_mem   ()
  );

  // SRAMs
  for (genvar j = 0; j < 2; j++) begin : g_mem
    rcu_sram_1p u_sram (
      .clk       (clk),
      .en        (mem_en[j]),
      .we        (mem_we[j]),
      .addr      (mem_addr[j]),
      .wr_data   (wr_record),
      .rd_data   (mem_dout[j]),
      .bist_en   (bist_en),
      .bist_men  (bist_rd_en || bist_wr_en),
      .bist_we   (bist_wr_en),
      .bist_addr (bist_addr),
      .bist_data (bist_data)
    );
  end

  // read registers at the SRAM outputs, loaded in the cycle after each read of either kind
  logic [1:0] fetch_q;
  logic       bist_read_q;
  logic [1:0] rd_valid;
  logic       move_sel;
  logic       move_out;
  logic       spare_valid;

  assign move_out = rd_valid[move_sel] && !spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q     <= '0;
      bist_read_q <= 1'b0;
      rd_valid    <= '0;
      move_sel    <= 1'b0;
    end else begin
      bist_read_q <= bist_rd_en;
      for (int j = 0; j < 2; j++) begin
        fetch_q[j]  <= read_go && (rd_ptr[0] == 1'(j));
        rd_valid[j] <= fetch_q[j] || (rd_valid[j] && !(move_out && (move_sel == 1'(j))));
      end
      if (move_out) begin
        move_sel <= !move_sel;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (fetch_q[j] || bist_read_q) begin
        rd_reg[j] <= mem_dout[j];
      end
    end
  end

  // output buffer, head entry on the pins
  logic [63:0] spare_data;
  logic        head_free;

  assign head_free = !pt_valid || pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        pt_valid    <= spare_valid || move_out;
        spare_valid <= 1'b0;
      end else if (move_out) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && (spare_valid || move_out)) begin
      pt_data <= spare_valid ? spare_data : rd_reg[move_sel];
    end
    if (move_out && !head_free) begin
      spare_data <= rd_reg[move_sel];
    end
  end

  assign busy = collecting || wr_valid || report_done || (level != '0) || (inflight != '0) || bist_en;

  // the fit check at the header keeps every write within the buffer
  assert property (@(posedge clk) disable iff (!rst_n) write_go |-> (level != 10'(DEPTH)));

  // a read register is free, or moving on, when the next record of its SRAM arrives
  for (genvar j = 0; j < 2; j++) begin : g_order
    assert property (@(posedge clk) disable iff (!rst_n)
                     fetch_q[j] |-> (!rd_valid[j] || (move_out && (move_sel == 1'(j)))));
  end

endmodule
