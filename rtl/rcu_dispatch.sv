// Conflict queue and bank crossbar.
// A photon is taken only when N_LANES queue entries are free, so it always fits whole.
// Every cycle each bank takes its oldest waiting entry, ordered by an age matrix. A bank
// with nothing waiting takes the new photon's lowest lane of its own at once, and the
// photon's other valid lanes are written into free entries.
module rcu_dispatch
  import rcu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          hyp_valid,
  input  logic [N_LANES-1:0]            hyp_lane_valid,
  input  logic [N_LANES-1:0][BIN_W-1:0] hyp_bin,
  output logic                          hyp_accept,

  output logic [3:0]                    req_valid,
  output logic [3:0][WORD_W-1:0]        req_word,
  output logic [3:0]                    req_half,

  output logic                          idle
);

  localparam int BANKS  = 4;
  localparam int RANK_W = $clog2(QUEUE_DEPTH + 1);

  logic [QUEUE_DEPTH-1:0]            entry_valid;
  logic [QUEUE_DEPTH-1:0][BIN_W-1:0] entry_bin;

  // free entries
  logic [QUEUE_DEPTH-1:0]             entry_free;
  logic [QUEUE_DEPTH-1:0][RANK_W-1:0] free_rank;
  logic [RANK_W-1:0]                  free_count;

  assign entry_free = ~entry_valid;

  always_comb begin
    free_count = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      free_rank[k] = free_count;
      free_count   = free_count + RANK_W'(entry_free[k]);
    end
  end

  assign hyp_accept = free_count >= RANK_W'(N_LANES);

  // oldest waiting entry of each bank
  // Bit j of older[k] is 1 when entry j was written before entry k.
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]       waiting;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]       pick;
  logic [BANKS-1:0]                        bank_busy;
  logic [QUEUE_DEPTH-1:0]                  granted;

  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        waiting[b][k] = entry_valid[k] & (entry_bin[k][2:1] == 2'(b));
      end
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        pick[b][k] = waiting[b][k] & ((waiting[b] & older[k]) == '0);
      end
      bank_busy[b] = waiting[b] != '0;
      granted      = granted | pick[b];
    end
  end

  // a new photon's lanes go straight to banks with nothing waiting, lowest lane first
  logic                              admit;
  logic [BANKS-1:0][N_LANES-1:0]     lane_waiting;
  logic [BANKS-1:0][N_LANES-1:0]     lane_pick;
  logic [N_LANES-1:0]                lane_direct;
  logic [N_LANES-1:0]                lane_store;

  assign admit = hyp_valid & hyp_accept;

  always_comb begin
    lane_direct = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < N_LANES; i++) begin
        lane_waiting[b][i] = admit & hyp_lane_valid[i] & (hyp_bin[i][2:1] == 2'(b));
      end
      for (int i = 0; i < N_LANES; i++) begin
        lane_pick[b][i] = ~bank_busy[b] & lane_waiting[b][i];
        for (int j = 0; j < i; j++) begin
          lane_pick[b][i] = lane_pick[b][i] & ~lane_waiting[b][j];
        end
      end
      lane_direct = lane_direct | lane_pick[b];
    end
  end

  assign lane_store = hyp_lane_valid & ~lane_direct;

  // the n-th valid lane goes to the n-th free entry
  logic [N_LANES-1:0][RANK_W-1:0]       lane_rank;
  logic [QUEUE_DEPTH-1:0][N_LANES-1:0]  take;
  logic [QUEUE_DEPTH-1:0]               write;
  logic [QUEUE_DEPTH-1:0][BIN_W-1:0]    write_bin;

  always_comb begin
    logic [RANK_W-1:0] valid_count;
    valid_count = '0;
    for (int i = 0; i < N_LANES; i++) begin
      lane_rank[i] = valid_count;
      valid_count  = valid_count + RANK_W'(hyp_lane_valid[i]);
    end
  end

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      write[k]     = 1'b0;
      write_bin[k] = '0;
      for (int i = 0; i < N_LANES; i++) begin
        take[k][i]   = admit & entry_free[k] & lane_store[i] & (free_rank[k] == lane_rank[i]);
        write[k]     = write[k] | take[k][i];
        write_bin[k] = write_bin[k] | ({BIN_W{take[k][i]}} & hyp_bin[i]);
      end
    end
  end

  // age matrix
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_age_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < QUEUE_DEPTH; j++) begin : g_age_pair
      // lanes of one photon fill entries in lane order, so the lower entry is the older
      logic first;

      always_ff @(posedge clk) begin
        if (write[i] | write[j]) begin
          first <= write[j];
        end
      end

      assign older[j][i] = first;
      assign older[i][j] = ~first;
    end
  end

  // crossbar to the bank request registers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      req_valid[b] = bank_busy[b] | (lane_waiting[b] != '0);
      req_word[b]  = '0;
      req_half[b]  = 1'b0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        req_word[b] = req_word[b] | ({WORD_W{pick[b][k]}} & entry_bin[k][BIN_W-1:3]);
        req_half[b] = req_half[b] | (pick[b][k] & entry_bin[k][0]);
      end
      for (int i = 0; i < N_LANES; i++) begin
        req_word[b] = req_word[b] | ({WORD_W{lane_pick[b][i]}} & hyp_bin[i][BIN_W-1:3]);
        req_half[b] = req_half[b] | (lane_pick[b][i] & hyp_bin[i][0]);
      end
    end
  end

  // queue entries
  logic [QUEUE_DEPTH-1:0] entry_valid_next;

  assign entry_valid_next = (entry_valid & ~granted) | write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (write[k]) begin
        entry_bin[k] <= write_bin[k];
      end
    end
  end

  assign idle = entry_valid == '0;

  // every admitted lane goes to a bank or a free entry, and no entry leaves unpicked
  logic [N_LANES-1:0] lane_taken;

  always_comb begin
    lane_taken = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      lane_taken = lane_taken | take[k];
    end
  end

  queue_lane_lost: assert property (@(posedge clk) disable iff (!rst_n)
    admit |-> (lane_taken | lane_direct) == hyp_lane_valid && (lane_taken & lane_direct) == '0);

  queue_conserved: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(entry_valid_next) + $countones(granted)
      == $countones(entry_valid) + (admit ? $countones(lane_store) : 0));

endmodule
