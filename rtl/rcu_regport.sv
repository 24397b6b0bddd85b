// Register port: four-phase handshake on reg_clk and its crossing into the core clock
// A new request is registered on reg_clk together with its address and data, and its level is
// synchronized into the core, which runs one access and raises its acknowledge. That comes back
// through a synchronizer and sets reg_ack, which then masks the request until the master has
// dropped reg_req and the core has dropped its acknowledge.
// Only reg_rst_n resets the register clock side. The core reset reaches it only through the
// acknowledge, which it clears in the core, so every signal that the register clock side samples
// changes on a reg_clk edge. An acknowledge that the core raised before its reset can still pass
// the synchronizer in the two reg_clk edges after rst_n falls: that access ran and is not repeated.
// Any other pending access keeps its request and runs once the core reset ends.
module rcu_regport (
  // register clock side
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        host_req,
  output logic        host_we,
  output logic [7:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata
);

  // register clock side
  logic        request;
  logic        ack_sync;
  logic        core_ack;
  logic        new_request;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;

  assign new_request = reg_req && !request && !reg_ack && !ack_sync;

  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (new_request) begin
        request <= 1'b1;
      end else if (ack_sync) begin
        request <= 1'b0;
      end
      if (request && ack_sync) begin
        reg_ack <= 1'b1;
      end else if (!reg_req && !ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // data registers, clocked only when they load
  logic port_load_clk;

  rcu_clock_gate u_port_load_gate (
    .clk         (port_clk),
    .enable      ((new_request && port_rst_n) || (request && ack_sync)),
    .test_enable (test_mode),
    .gated_clk   (port_load_clk)
  );

  // Address and data have no reset. They load only for a new request outside reset, so an access
  // that the core is still running when reg_rst_n falls keeps the values it started with.
  always_ff @(posedge port_load_clk) begin
    if (new_request && port_rst_n) begin
      port_we    <= reg_we;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge port_load_clk) begin
    if (request && ack_sync) begin
      reg_rdata <= host_rdata;
    end
  end

  rcu_sync u_ack_sync (
    .clk   (port_clk),
    .rst_n (port_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // core side
  logic request_sync;
  logic busy;
  logic start;

  rcu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign start = request_sync && !busy && !core_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= 1'b0;
      busy     <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      host_req <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (host_done) begin
        busy <= 1'b0;
      end
      if (host_done && request_sync) begin
        core_ack <= 1'b1;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  logic load_clk;

  rcu_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (start) begin
      host_we    <= port_we;
      host_addr  <= port_addr;
      host_wdata <= port_wdata;
    end
  end

endmodule
