// Frame-end sweep and clear pass.
// A report sweep invalidates the history, waits for the pipeline to drain, then reads word w of all four banks
// (bins 8w to 8w+7), clears it in the next cycle and leaves the third cycle empty. Each group of eight
// bins passes a capture register, the 3-bin matched sum and the peak test, and each half group merges its
// peaks into a sorted list of the four largest, which leaves as four peak words. A clear pass only writes
// zeros, one word per cycle.
module rcu_sweep
  import rcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   sweep_start,
  input  logic                   clear_start,
  input  logic                   pipe_idle,
  input  logic [SUM_W-1:0]       threshold,

  output logic                   hist_clear,
  output logic                   swp_read,
  output logic                   swp_clear,
  output logic [WORD_W-1:0]      swp_word,
  input  logic [3:0][31:0]       rd_data,

  output logic                   pk_valid,
  output logic [31:0]            pk_data,
  input  logic                   pk_ready,

  output logic                   done,
  output logic                   busy,
  output logic [3:0][31:0]       peak_words
);

  typedef struct packed {
    logic             found;
    logic [SUM_W-1:0] sum;
    logic [BIN_W-1:0] bin;
  } peak_t;

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    DRAIN,
    SCAN,
    WIPE,
    TAIL,
    COLLECT,
    OFFER,
    CHECK
  } state_t;

  // cycles from hist_clear until pipe_idle covers the last photon that saw the old history
  localparam int SETTLE_CYCLES = 3;

  // cycles after the last clear until its write has reached every bank
  localparam int CLEAR_TAIL = 4;

  state_t      state;
  logic        report;
  logic [9:0]  slot;
  logic [1:0]  phase;
  logic [1:0]  rank;
  logic        step_issue;
  logic        start;
  logic [6:0]  mark;
  logic        list_done;
  peak_t [3:0] best;

  assign start = (state == IDLE) && (sweep_start || clear_start);

  // control and bank requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      report     <= 1'b0;
      slot       <= '0;
      phase      <= '0;
      rank       <= '0;
      hist_clear <= 1'b0;
      swp_read   <= 1'b0;
      swp_clear  <= 1'b0;
      swp_word   <= '0;
      step_issue <= 1'b0;
      pk_valid   <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      hist_clear <= 1'b0;
      swp_read   <= 1'b0;
      swp_clear  <= 1'b0;
      step_issue <= 1'b0;
      done       <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            report     <= sweep_start;
            hist_clear <= 1'b1;
            busy       <= 1'b1;
            slot       <= '0;
            state      <= SETTLE;
          end
        end

        SETTLE: begin
          slot <= slot + 10'd1;
          if (slot == 10'(SETTLE_CYCLES - 1)) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          slot  <= '0;
          phase <= '0;
          if (pipe_idle) begin
            state <= report ? SCAN : WIPE;
          end
        end

        // Word w is read in phase 0, cleared in phase 1 and left alone in phase 2. With reads and clears
        // alternating, the SRAMs already drew full load's power and the datapath pushed all four channels
        // past full load, the peak that the grid is signed off for, so every third cycle stays empty.
        // The bank samples a read at the SRAM and writes a clear at port B two edges after its cycle, so a
        // clear lands one edge after the read of its word. Slot 256 is an empty flush step.
        SCAN: begin
          case (phase)
            2'd0: begin
              phase      <= 2'd1;
              swp_read   <= !slot[8];
              swp_word   <= slot[7:0];
              step_issue <= 1'b1;
              if (slot[8]) begin
                state <= COLLECT;
              end
            end
            2'd1: begin
              phase     <= 2'd2;
              swp_clear <= 1'b1;
            end
            default: begin
              phase <= 2'd0;
              slot  <= slot + 10'd1;
            end
          endcase
        end

        WIPE: begin
          slot      <= slot + 10'd1;
          swp_clear <= 1'b1;
          swp_word  <= slot[7:0];
          if (slot == 10'd255) begin
            slot  <= '0;
            state <= TAIL;
          end
        end

        TAIL: begin
          slot <= slot + 10'd1;
          if (slot == 10'(CLEAR_TAIL - 1)) begin
            busy  <= 1'b0;
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        COLLECT: begin
          if (list_done) begin
            rank     <= '0;
            pk_valid <= 1'b1;
            state    <= OFFER;
          end
        end

        // pk_ready is registered at the partition edge, so it shows a transfer one cycle late. Each word is
        // therefore offered for one cycle and checked in the next one, and offered again if it was not taken.
        OFFER: begin
          pk_valid <= 1'b0;
          state    <= CHECK;
        end

        CHECK: begin
          if (pk_ready && (rank == 2'd3)) begin
            busy  <= 1'b0;
            done  <= 1'b1;
            state <= IDLE;
          end else begin
            if (pk_ready) begin
              rank <= rank + 2'd1;
            end
            pk_valid <= 1'b1;
            state    <= OFFER;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // peak words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_words <= '0;
      pk_data    <= '0;
    end else if ((state == COLLECT) && list_done) begin
      for (int r = 0; r < 4; r++) begin
        peak_words[r] <= {best[r].found, 2'(r), best[r].sum, best[r].bin};
      end
      pk_data <= {best[0].found, 2'd0, best[0].sum, best[0].bin};
    end else if ((state == CHECK) && pk_ready && (rank != 2'd3)) begin
      pk_data <= peak_words[rank + 2'd1];
    end
  end

  // step marks: mark[k] is high k+1 cycles after the slot of a group read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= '0;
    end else begin
      mark <= {mark[5:0], step_issue};
    end
  end

  // capture
  // Group 256 is a flush step of zeros that completes the sums of bins 2046 and 2047.
  logic [COUNT_W-1:0] bank_bin [8];
  logic [8:0]         next_step;
  logic [7:0]         group_step;
  logic               group_first;
  logic               group_last;
  logic [COUNT_W-1:0] group [8];
  logic [COUNT_W-1:0] group_tail [2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_bin[2 * k]     = rd_data[k][15:0];
      bank_bin[2 * k + 1] = rd_data[k][31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_step <= '0;
    end else if (mark[2]) begin
      next_step   <= next_step + 9'd1;
      group_step  <= next_step[7:0];
      group_first <= (next_step == 9'd0);
      group_last  <= next_step[8];
      for (int i = 0; i < 8; i++) begin
        group[i] <= next_step[8] ? '0 : bank_bin[i];
      end
      group_tail[0] <= (next_step == 9'd0) ? '0 : group[6];
      group_tail[1] <= (next_step == 9'd0) ? '0 : group[7];
    end
  end

  // matched sums of bins 8w-1 .. 8w+6
  logic [COUNT_W-1:0] bin_window [10];
  logic [SUM_W-1:0]   sum_next [8];
  logic [SUM_W-1:0]   sums [8];
  logic [SUM_W-1:0]   sum_tail [2];
  logic [7:0]         sum_step;
  logic               sum_first;
  logic               sum_last;

  always_comb begin
    bin_window[0] = group_tail[0];
    bin_window[1] = group_tail[1];
    for (int i = 0; i < 8; i++) begin
      bin_window[i + 2] = group[i];
    end
    for (int i = 0; i < 8; i++) begin
      sum_next[i] = SUM_W'(bin_window[i]) + SUM_W'(bin_window[i + 1]) + SUM_W'(bin_window[i + 2]);
    end

    // s[-1] and s[2048] and beyond count as 0
    if (group_first) begin
      sum_next[0] = '0;
    end
    if (group_last) begin
      for (int i = 1; i < 8; i++) begin
        sum_next[i] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark[3]) begin
      sum_tail[0] <= sums[6];
      sum_tail[1] <= sums[7];
      for (int i = 0; i < 8; i++) begin
        sums[i] <= sum_next[i];
      end
      sum_step  <= group_step;
      sum_first <= group_first;
      sum_last  <= group_last;
    end
  end

  // peak test of bins 8w-2 .. 8w+5, two candidates for each half group
  logic [SUM_W-1:0] sum_window [10];
  logic [BIN_W-1:0] bin_base;
  logic [7:0]       is_peak;
  peak_t [7:0]      element;
  peak_t [1:0]      first_next;
  peak_t [1:0]      second_next;
  peak_t [1:0]      first_peak;
  peak_t [1:0]      second_peak;
  logic             peak_last;

  always_comb begin
    sum_window[0] = sum_tail[0];
    sum_window[1] = sum_tail[1];
    for (int i = 0; i < 8; i++) begin
      sum_window[i + 2] = sums[i];
    end
    bin_base = {sum_step, 3'b000} - BIN_W'(2);

    for (int i = 0; i < 8; i++) begin
      is_peak[i] = (sum_window[i + 1] > sum_window[i]) &&
                   (sum_window[i + 1] >= sum_window[i + 2]) &&
                   (sum_window[i + 1] >= threshold) &&
                   !(sum_first && (i < 2)) &&
                   !(sum_last && (i >= 2));
      element[i].found = 1'b1;
      element[i].sum   = sum_window[i + 1];
      element[i].bin   = bin_base + BIN_W'(i);
    end

    // Adjacent bins are never both peaks, so a half group holds at most two: (0,2), (0,3) or (1,3).
    for (int q = 0; q < 2; q++) begin
      first_next[q]  = '0;
      second_next[q] = '0;
      if (is_peak[4 * q]) begin
        first_next[q] = element[4 * q];
      end else if (is_peak[4 * q + 1]) begin
        first_next[q] = element[4 * q + 1];
      end else if (is_peak[4 * q + 2]) begin
        first_next[q] = element[4 * q + 2];
      end else if (is_peak[4 * q + 3]) begin
        first_next[q] = element[4 * q + 3];
      end
      if (is_peak[4 * q + 3] && (is_peak[4 * q] || is_peak[4 * q + 1])) begin
        second_next[q] = element[4 * q + 3];
      end else if (is_peak[4 * q + 2] && is_peak[4 * q]) begin
        second_next[q] = element[4 * q + 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark[4]) begin
      first_peak  <= first_next;
      second_peak <= second_next;
      peak_last   <= sum_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_done <= 1'b0;
    end else begin
      list_done <= mark[6] && peak_last;
    end
  end

  // merge into the four largest
  // Every candidate has a higher bin than the list, so it displaces an entry only with a larger sum.
  // Each of the six entries gets its place from pairwise compares, and place k of the new list takes
  // the entry whose place is k.
  peak_t       first_in;
  peak_t       second_in;
  logic [3:0]  first_wins;
  logic [3:0]  second_wins;
  logic        second_over_first;
  logic [2:0]  best_place [4];
  logic [2:0]  first_place;
  logic [2:0]  second_place;
  peak_t [3:0] best_next;

  always_comb begin
    first_in  = mark[6] ? first_peak[1] : first_peak[0];
    second_in = mark[6] ? second_peak[1] : second_peak[0];

    for (int i = 0; i < 4; i++) begin
      first_wins[i]  = first_in.found && (!best[i].found || (first_in.sum > best[i].sum));
      second_wins[i] = second_in.found && (!best[i].found || (second_in.sum > best[i].sum));
    end
    second_over_first = second_in.found && (!first_in.found || (second_in.sum > first_in.sum));

    first_place  = 3'(second_over_first);
    second_place = 3'(!second_over_first);
    for (int i = 0; i < 4; i++) begin
      best_place[i] = 3'(i) + 3'(first_wins[i]) + 3'(second_wins[i]);
      first_place   = first_place + 3'(!first_wins[i]);
      second_place  = second_place + 3'(!second_wins[i]);
    end

    for (int k = 0; k < 4; k++) begin
      best_next[k] = '0;
      for (int i = 0; i < 4; i++) begin
        if (best_place[i] == 3'(k)) begin
          best_next[k] = best_next[k] | best[i];
        end
      end
      if (first_place == 3'(k)) begin
        best_next[k] = best_next[k] | first_in;
      end
      if (second_place == 3'(k)) begin
        best_next[k] = best_next[k] | second_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      best <= '0;
    end else if (mark[5] || mark[6]) begin
      best <= best_next;
    end
  end

endmodule
