// Bank and point buffer SRAM models: the kit's behaviour with the bench's checks

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] core_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (core_dout),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (B_DOUT),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  // accesses as the array sees them
  wire       a_read  = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);
  wire [7:0] a_addr  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire       b_write = B_BIST_EN ? (B_BIST_MEN & B_BIST_WEN) : (B_MEN & B_WEN);
  wire [7:0] b_addr  = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  // A read and a write of one word at one edge return undefined data in
  // silicon, but the kit's model returns the old word. We return the old word
  // inverted until the next read, so a design that uses it fails.
  logic poisoned = 1'b0;

  always @(posedge A_CLK) begin
    if (a_read) begin
      poisoned <= b_write && (a_addr == b_addr);
      if (b_write && (a_addr == b_addr)) begin
        rcu_tb_pkg::collisions++;
      end
    end
  end

  // injected read fault, for the BIST's failure path
  string       where;
  int          channel;
  int          bank;
  logic [31:0] stuck = '0;

  initial begin
    where   = $sformatf("%m");
    channel = rcu_tb_pkg::digit_after(where, "u_chan");
    bank    = rcu_tb_pkg::digit_after(where, "u_bank");
    rcu_tb_pkg::clock_edges[where] = 0;
  end

  always @(posedge A_CLK) begin
    int position;
    position = rcu_tb_pkg::stuck_bit(where);
    stuck <= (position >= 0 && A_BIST_EN) ? (32'd1 << position) : '0;
  end

  assign A_DOUT = (poisoned ? ~core_dout : core_dout) | stuck;

  always @(posedge A_CLK) begin
    if (rcu_tb_pkg::count_edges) rcu_tb_pkg::clock_edges[where]++;
  end

  // enables only with an access
  logic idle_last   = 1'b0;
  logic a_bist_last = 1'b0;
  logic b_bist_last = 1'b0;
  int   primed      = 0;
  int   bist_seen   = 0;
  bit   in_bist     = 1'b0;

  rcu_tb_pkg::bist_op_t bist_ops[$];

  wire port_idle = !A_MEN && !B_MEN && !A_BIST_MEN && !B_BIST_MEN;

  initial rcu_tb_pkg::sram_2p_models++;

  always @(posedge A_CLK) begin
    if (rcu_tb_pkg::checks_on) begin
      if (A_MEN && !A_WEN && !A_REN) begin
        rcu_tb_pkg::fail($sformatf("%m: A_MEN without an access"));
      end
      if (B_MEN && !B_WEN && !B_REN) begin
        rcu_tb_pkg::fail($sformatf("%m: B_MEN without an access"));
      end
      if (A_BIST_MEN && !A_BIST_WEN && !A_BIST_REN) begin
        rcu_tb_pkg::fail($sformatf("%m: A_BIST_MEN without an access"));
      end
      if (B_BIST_MEN && !B_BIST_WEN && !B_BIST_REN) begin
        rcu_tb_pkg::fail($sformatf("%m: B_BIST_MEN without an access"));
      end

      // BIST_EN may change only between two cycles with both ports idle
      if (primed == rcu_tb_pkg::PRIMED && (A_BIST_EN != a_bist_last || B_BIST_EN != b_bist_last)
          && !(idle_last && port_idle)) begin
        rcu_tb_pkg::fail($sformatf("%m: BIST_EN changed next to an access"));
      end
      if (A_BIST_EN != B_BIST_EN) begin
        rcu_tb_pkg::fail($sformatf("%m: A_BIST_EN and B_BIST_EN differ"));
      end

      // port A reads and port B writes
      if (A_WEN || A_BIST_WEN || B_REN || B_BIST_REN) begin
        rcu_tb_pkg::fail($sformatf("%m: a write on port A or a read on port B"));
      end

      // BIST sessions are checked against march C-
      if (A_BIST_EN) begin
        if (primed != rcu_tb_pkg::PRIMED || !in_bist) begin
          bist_ops.delete();
        end
        in_bist = 1'b1;
        if (A_BIST_MEN && A_BIST_REN) bist_ops.push_back('{1'b0, int'(A_BIST_ADDR), 64'(A_BIST_DIN)});
        if (B_BIST_MEN && B_BIST_WEN) bist_ops.push_back('{1'b1, int'(B_BIST_ADDR), 64'(B_BIST_DIN)});
      end else if (in_bist) begin
        in_bist = 1'b0;
        if (primed == rcu_tb_pkg::PRIMED) rcu_tb_pkg::check_march(bist_ops, 32, $sformatf("%m"));
        bist_ops.delete();
      end

      // access counts for the bench
      if (A_BIST_EN) begin
        if (A_BIST_MEN) rcu_tb_pkg::bist_accesses++;
        if (B_BIST_MEN) rcu_tb_pkg::bist_accesses++;
        if ((A_BIST_MEN || B_BIST_MEN) && bist_seen != rcu_tb_pkg::PRIMED) begin
          bist_seen = rcu_tb_pkg::PRIMED;
          rcu_tb_pkg::bist_memories++;
        end
      end else begin
        if (A_MEN) rcu_tb_pkg::bank_reads++;
        if (B_MEN) rcu_tb_pkg::bank_writes++;
        if (B_MEN && B_WEN && rcu_tb_pkg::log_writes) begin
          rcu_tb_pkg::bank_log.push_back('{$realtime, channel, bank, int'(B_ADDR), |B_BM[15:0], |B_BM[31:16]});
        end
      end
      primed = rcu_tb_pkg::PRIMED;
    end
    a_bist_last <= A_BIST_EN;
    b_bist_last <= B_BIST_EN;
    idle_last   <= port_idle;
  end

endmodule


module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_dout;

  // injected read fault, for the BIST's failure path
  string       where;
  logic [63:0] stuck = '0;

  initial begin
    where = $sformatf("%m");
    rcu_tb_pkg::clock_edges[where] = 0;
  end

  always @(posedge A_CLK) begin
    int position;
    position = rcu_tb_pkg::stuck_bit(where);
    stuck <= (position >= 0 && A_BIST_EN) ? (64'd1 << position) : '0;
  end

  assign A_DOUT = core_dout | stuck;

  always @(posedge A_CLK) begin
    if (rcu_tb_pkg::count_edges) rcu_tb_pkg::clock_edges[where]++;
  end

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_DOUT      (core_dout),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK)
  );

  logic bist_last = 1'b0;
  logic idle_last = 1'b0;
  int   primed    = 0;
  int   bist_seen = 0;
  bit   in_bist   = 1'b0;

  rcu_tb_pkg::bist_op_t bist_ops[$];

  wire port_idle = !A_MEN && !A_BIST_MEN;

  initial rcu_tb_pkg::sram_1p_models++;

  always @(posedge A_CLK) begin
    if (rcu_tb_pkg::checks_on) begin
      if (A_MEN && !A_WEN && !A_REN) begin
        rcu_tb_pkg::fail($sformatf("%m: A_MEN without an access"));
      end
      if (A_BIST_MEN && !A_BIST_WEN && !A_BIST_REN) begin
        rcu_tb_pkg::fail($sformatf("%m: A_BIST_MEN without an access"));
      end
      if (primed == rcu_tb_pkg::PRIMED && A_BIST_EN != bist_last && !(idle_last && port_idle)) begin
        rcu_tb_pkg::fail($sformatf("%m: BIST_EN changed next to an access"));
      end

      // a write never reads as well, since nothing takes that data
      if ((A_MEN && A_WEN && A_REN) || (A_BIST_MEN && A_BIST_WEN && A_BIST_REN)) begin
        rcu_tb_pkg::fail($sformatf("%m: a read together with a write"));
      end

      // BIST sessions are checked against march C-
      if (A_BIST_EN) begin
        if (primed != rcu_tb_pkg::PRIMED || !in_bist) begin
          bist_ops.delete();
        end
        in_bist = 1'b1;
        if (A_BIST_MEN) bist_ops.push_back('{A_BIST_WEN, int'(A_BIST_ADDR), A_BIST_DIN});
      end else if (in_bist) begin
        in_bist = 1'b0;
        if (primed == rcu_tb_pkg::PRIMED) rcu_tb_pkg::check_march(bist_ops, 64, $sformatf("%m"));
        bist_ops.delete();
      end
      if (A_BIST_EN) begin
        if (A_BIST_MEN) rcu_tb_pkg::bist_accesses++;
        if (A_BIST_MEN && bist_seen != rcu_tb_pkg::PRIMED) begin
          bist_seen = rcu_tb_pkg::PRIMED;
          rcu_tb_pkg::bist_memories++;
        end
      end else if (A_MEN) begin
        if (A_WEN) begin
          rcu_tb_pkg::buffer_writes++;
          rcu_tb_pkg::buffer_write_at = $realtime;
        end else begin
          rcu_tb_pkg::buffer_reads++;
        end
      end
      primed = rcu_tb_pkg::PRIMED;
    end
    bist_last <= A_BIST_EN;
    idle_last <= port_idle;
  end

endmodule
