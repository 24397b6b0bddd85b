// One histogram bank: a two-port SRAM behind a read-modify-write pipeline.
// An update reads its word on port A, adds one to its own half with saturation
// and writes the word back on port B. The writes of the updates one, two and three
// cycles ahead are not visible to the read yet, so their whole words are forwarded,
// newest first, matched on the word address. Sweep reads share port A, and sweep
// clears go straight into the write-back register.
module rcu_bank
  import rcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              upd_valid,
  input  logic [WORD_W-1:0] upd_word,
  input  logic              upd_half,

  input  logic              swp_read,
  input  logic              swp_clear,
  input  logic [WORD_W-1:0] swp_word,

  input  logic              bist_en,
  input  logic              bist_rd_en,
  input  logic              bist_wr_en,
  input  logic [7:0]        bist_addr,
  input  logic [31:0]       bist_data,

  output logic [31:0]       rd_data,
  output logic              upd_written,
  output logic              idle
);

  localparam int DATA_W = 2 * COUNT_W;

  // request register at the address pins
  logic              request_access;
  logic              request_update;
  logic [WORD_W-1:0] request_word;
  logic              request_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_access <= 1'b0;
      request_update <= 1'b0;
    end else begin
      request_access <= upd_valid | swp_read;
      request_update <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid | swp_read) begin
      request_word <= upd_valid ? upd_word : swp_word;
    end
    if (upd_valid) begin
      request_half <= upd_half;
    end
  end

  // read in the SRAM
  logic              read_pending;
  logic              read_update;
  logic [WORD_W-1:0] read_word;
  logic              read_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_update  <= 1'b0;
    end else begin
      read_pending <= request_access | bist_rd_en;
      read_update  <= request_update;
    end
  end

  always_ff @(posedge clk) begin
    if (request_update) begin
      read_word <= request_word;
      read_half <= request_half;
    end
  end

  // read register, nothing between A_DOUT and it
  logic [DATA_W-1:0] sram_dout;
  logic [DATA_W-1:0] read_data;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= sram_dout;
    end
  end

  assign rd_data = read_data;

  // write-back and forwarding registers
  logic              write_enable;
  logic              write_update;
  logic [WORD_W-1:0] write_word;
  logic [DATA_W-1:0] write_data;
  logic [1:0]        write_mask;

  logic              written1_valid;
  logic [WORD_W-1:0] written1_word;
  logic [DATA_W-1:0] written1_data;
  logic [DATA_W-1:0] written2_data;

  // forwarding matches, taken a cycle early
  logic              held_update;
  logic [WORD_W-1:0] held_word;
  logic              held_half;
  logic              ahead1_hit;
  logic              ahead2_hit;
  logic              ahead3_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_update <= 1'b0;
    end else begin
      held_update <= read_update;
    end
  end

  always_ff @(posedge clk) begin
    if (read_update) begin
      held_word  <= read_word;
      held_half  <= read_half;
      ahead1_hit <= held_update & (held_word == read_word);
      ahead2_hit <= write_enable & (write_word == read_word);
      ahead3_hit <= written1_valid & (written1_word == read_word);
    end
  end

  // forwarding select and saturating increment
  logic [DATA_W-1:0]  base_word;
  logic [COUNT_W-1:0] old_count;
  logic [COUNT_W-1:0] new_count;
  logic [DATA_W-1:0]  updated_word;

  always_comb begin
    if (ahead1_hit) begin
      base_word = write_data;
    end else if (ahead2_hit) begin
      base_word = written1_data;
    end else if (ahead3_hit) begin
      base_word = written2_data;
    end else begin
      base_word = read_data;
    end
  end

  assign old_count    = held_half ? base_word[DATA_W-1:COUNT_W] : base_word[COUNT_W-1:0];
  assign new_count    = (&old_count) ? old_count : old_count + 1'b1;
  assign updated_word = held_half ? {new_count, base_word[COUNT_W-1:0]} : {base_word[DATA_W-1:COUNT_W], new_count};

  // write-back register at the B pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_update <= 1'b0;
    end else begin
      write_enable <= held_update | swp_clear;
      write_update <= held_update;
    end
  end

  always_ff @(posedge clk) begin
    if (held_update | swp_clear) begin
      write_word <= swp_clear ? swp_word : held_word;
      write_data <= swp_clear ? '0 : updated_word;
      write_mask <= swp_clear ? 2'b11 : {held_half, ~held_half};
    end
  end

  assign upd_written = write_update;

  // words written at the last two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written1_valid <= 1'b0;
    end else begin
      written1_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      written1_word <= write_word;
      written1_data <= write_data;
    end
    if (written1_valid) begin
      written2_data <= written1_data;
    end
  end

  // bank SRAM
  rcu_sram_2p u_sram (
    .clk        (clk),
    .rd_en      (request_access),
    .rd_addr    (request_word),
    .rd_data    (sram_dout),
    .wr_en      (write_enable),
    .wr_addr    (write_word),
    .wr_data    (write_data),
    .wr_mask    ({{COUNT_W{write_mask[1]}}, {COUNT_W{write_mask[0]}}}),
    .bist_en    (bist_en),
    .bist_rd_en (bist_rd_en),
    .bist_wr_en (bist_wr_en),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  assign idle = ~(request_access | read_pending | held_update | write_enable);

  // sweep accesses only with the update pipeline empty, or forwarding would miss them
  sweep_during_update: assert property (@(posedge clk) disable iff (!rst_n)
    (swp_read | swp_clear) |-> ~(upd_valid | request_update | read_update | held_update | write_update));

endmodule
