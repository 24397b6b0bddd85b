// Valid lanes of stage 1 form a prefix while the history's emissions rise
module lane_prefix #(
  // a stopped channel's history, in which emissions can lie any distance apart
  parameter STOPPED = 0
) (
  input wire        clk,
  input wire        rst_n,
  input wire        ts_valid,
  input wire [31:0] ts_data,
  input wire        em_valid,
  input wire [23:0] em_time,
  input wire        hist_clear,
  input wire [6:0]  pixel_match,
  input wire [6:0]  pixel_mask,
  input wire        hyp_accept
);

  localparam integer LANES = rcu_pkg::N_LANES;
  localparam integer DEPTH = rcu_pkg::HIST_DEPTH;

  wire                  hyp_valid;
  wire [LANES-1:0]      hyp_lane_valid;
  wire [DEPTH-1:0]      hist_valid;
  wire [DEPTH*24-1:0]   hist_time;

  lane_probe u_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .ts_valid       (ts_valid),
    .ts_data        (ts_data),
    .em_valid       (em_valid),
    .em_time        (em_time),
    .hist_clear     (hist_clear),
    .pixel_match    (pixel_match),
    .pixel_mask     (pixel_mask),
    .hyp_accept     (hyp_accept),
    .hyp_valid      (hyp_valid),
    .hyp_lane_valid (hyp_lane_valid),
    .hist_valid     (hist_valid),
    .hist_time      (hist_time)
  );

  // reset first
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
  end

  // Emissions since the last clear rise by 1 ns to 2^20 - 1 ns each. The
  // schedule puts 41 to 131,070 cycles between emissions (298 ns to 0.95 ms),
  // and EMIT_OFFSET moves them by less than 200 ns. A stopped channel's
  // history takes an emission only while a register access opens its clock,
  // and nothing clears it until the channel returns, so two neighbours there
  // can be any distance apart modulo 2^24 ns.
  reg         have_last;
  reg  [23:0] last_time;
  wire [23:0] step = em_time - last_time;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_last <= 1'b0;
    end else if (em_valid) begin
      have_last <= 1'b1;
    end else if (hist_clear) begin
      have_last <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (em_valid) begin
      last_time <= em_time;
    end
  end

  always @* begin
    if (!STOPPED && em_valid && have_last && !hist_clear) begin
      assume (step != 24'd0 && step < 24'd1048576);
    end
  end

  // the goal: valid lanes are lanes 0 to n-1
  always @* begin
    if (rst_n) begin
      prefix: assert ((hyp_lane_valid & (hyp_lane_valid + 1'b1)) == 0);
    end
  end

  // The history holds the emissions in order, newest first, with the
  // assumed steps between valid neighbours. This makes the goal inductive.
  genvar i;

  if (!STOPPED) begin : g_running
    always @* begin
      if (rst_n) begin
        newest: assert (have_last == hist_valid[0] && (!have_last || hist_time[23:0] == last_time));
      end
    end

    for (i = 0; i < DEPTH - 1; i = i + 1) begin : g_order
      wire [23:0] gap = hist_time[24*i +: 24] - hist_time[24*(i+1) +: 24];

      always @* begin
        if (rst_n && hist_valid[i + 1]) begin
          assert (hist_valid[i] && gap != 24'd0 && gap < 24'd1048576);
        end
      end
    end
  end

  // every lane valid at once
  if (!STOPPED) begin : g_all
    always @* begin
      if (rst_n) begin
        all_lanes: cover (hyp_valid && hyp_lane_valid == {LANES{1'b1}});
      end
    end
  end

  // Lane 4 valid with at most two of lanes 0 to 3, which the dispatcher's
  // store term for lane 4 and queue entry 2 needs (the top's mutant 96)
  wire [2:0] below_four = hyp_lane_valid[0] + hyp_lane_valid[1] + hyp_lane_valid[2] + hyp_lane_valid[3];

  if (STOPPED) begin : g_gap
    always @* begin
      if (rst_n) begin
        lane4_gap: cover (hyp_valid && hyp_lane_valid[4] && below_four <= 3'd2);
      end
    end
  end

endmodule
