// March C- memory BIST for N_MEM memories of equal size, tested in parallel.
// The march {up/down(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up/down(r0)} runs once with a
// solid background and once with a checkerboard, one operation per cycle. Read data is compared in the
// memories' read registers two cycles after the read, and each memory keeps its own fail flag.
module rcu_bist #(
  parameter int N_MEM    = 4,
  parameter int DATA_W   = 32,
  parameter int ADDR_W   = 8,
  parameter int TWO_PORT = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      start,
  input  logic [N_MEM*DATA_W-1:0]   rd_data,

  output logic                      bist_en,
  output logic                      bist_rd_en,
  output logic                      bist_wr_en,
  output logic [ADDR_W-1:0]         bist_addr,
  output logic [DATA_W-1:0]         bist_data,

  output logic                      done,
  output logic                      fail,
  output logic [N_MEM-1:0]          fail_mem
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    LAST,
    LEAVE,
    DRAIN,
    FINISH
  } state_t;

  state_t            state;
  logic              board;
  logic [2:0]        element;
  logic [ADDR_W-1:0] count;
  logic              second_op;
  logic              gap;

  // current operation
  logic              two_ops;
  logic              downward;
  logic              op_read;
  logic              op_value;
  logic [ADDR_W-1:0] op_addr;
  logic              count_last;
  logic              element_end;
  logic              march_end;

  always_comb begin
    two_ops     = (element >= 3'd1) && (element <= 3'd4);
    downward    = (element == 3'd3) || (element == 3'd4);
    op_read     = (element != 3'd0) && !second_op;
    op_value    = ((element == 3'd1) || (element == 3'd3)) ? second_op :
                  ((element == 3'd2) || (element == 3'd4)) ? !second_op :
                  1'b0;
    op_addr     = downward ? ~count : count;
    count_last  = (count == '1);
    element_end = count_last && (!two_ops || second_op);
    march_end   = element_end && (element == 3'd5) && board;
  end

  // pattern of one word: solid, or a checkerboard that flips from one address to the next
  function automatic logic [DATA_W-1:0] pattern(logic value, logic checker_bg, logic addr_lsb);
    for (int i = 0; i < DATA_W; i++) begin
      pattern[i] = value ^ (checker_bg & (addr_lsb ^ i[0]));
    end
  endfunction

  // sequence
  // BIST_EN changes only with both ports idle in the cycle before and the cycle after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      board    <= 1'b0;
      element    <= '0;
      count      <= '0;
      second_op  <= 1'b0;
      gap        <= 1'b0;
      bist_en    <= 1'b0;
      bist_rd_en <= 1'b0;
      bist_wr_en <= 1'b0;
      done       <= 1'b0;
    end else begin
      bist_rd_en <= 1'b0;
      bist_wr_en <= 1'b0;
      done       <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            board   <= 1'b0;
            element   <= '0;
            count     <= '0;
            second_op <= 1'b0;
            gap       <= 1'b0;
            bist_en   <= 1'b1;
            state     <= ENTER;
          end
        end

        ENTER: begin
          state <= RUN;
        end

        // On a two-port memory the next element may read, through port A, the word that port B wrote in
        // the cycle before. We leave an idle cycle between elements there so the test never relies on
        // a write reaching the other port at once.
        RUN: begin
          if (gap) begin
            gap <= 1'b0;
          end else begin
            bist_rd_en <= op_read;
            bist_wr_en <= !op_read;
            if (two_ops && !second_op) begin
              second_op <= 1'b1;
            end else begin
              second_op <= 1'b0;
              count     <= count + 1'b1;
            end
            if (element_end) begin
              gap <= (TWO_PORT != 0);
              if (element == 3'd5) begin
                element <= '0;
                board <= 1'b1;
              end else begin
                element <= element + 3'd1;
              end
            end
            if (march_end) begin
              state <= LAST;
            end
          end
        end

        LAST: begin
          state <= LEAVE;
        end

        LEAVE: begin
          bist_en <= 1'b0;
          state   <= DRAIN;
        end

        DRAIN: begin
          state <= FINISH;
        end

        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // address and write data
  always_ff @(posedge clk) begin
    if ((state == RUN) && !gap) begin
      bist_addr <= op_addr;
      if (!op_read) begin
        bist_data <= pattern(op_value, board, op_addr[0]);
      end
    end
  end

  // expected data, two cycles behind the read
  logic       check_early;
  logic       check;
  logic [2:0] expect_issue;
  logic [2:0] expect_early;
  logic [2:0] expect_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_early <= 1'b0;
      check       <= 1'b0;
    end else begin
      check_early <= bist_rd_en;
      check       <= check_early;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == RUN) && !gap && op_read) begin
      expect_issue <= {op_value, board, op_addr[0]};
    end
    if (bist_rd_en) begin
      expect_early <= expect_issue;
    end
    if (check_early) begin
      expect_late <= expect_early;
    end
  end

  // compare
  logic [DATA_W-1:0] expected;
  logic [N_MEM-1:0]  mismatch;

  always_comb begin
    expected = pattern(expect_late[2], expect_late[1], expect_late[0]);
    for (int m = 0; m < N_MEM; m++) begin
      mismatch[m] = check && (rd_data[m * DATA_W +: DATA_W] != expected);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mem <= '0;
      fail     <= 1'b0;
    end else if ((state == IDLE) && start) begin
      fail_mem <= '0;
      fail     <= 1'b0;
    end else begin
      fail_mem <= fail_mem | mismatch;
      fail     <= |(fail_mem | mismatch);
    end
  end

endmodule
