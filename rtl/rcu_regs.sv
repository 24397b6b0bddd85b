// Top registers and the internal register bus to the channels
// An access from the register port either reads or writes a top register in one cycle or runs a
// four-phase transfer on one channel's bus. The bus signals are registers on both sides, and the
// read data of the addressed channel is captured until its acknowledge arrives.
module rcu_regs
  import rcu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // accesses from the register port
  input  logic                   host_req,
  input  logic                   host_we,
  input  logic [7:0]             host_addr,
  input  logic [31:0]            host_wdata,
  output logic                   host_done,
  output logic [31:0]            host_rdata,

  // configuration
  output logic                   run,
  output logic                   laser_en,
  output logic [3:0]             chan_en,
  output logic [23:0]            frame_period,
  output logic [15:0]            emit_base,
  output logic [15:0]            emit_jitter,
  output logic [15:0]            emit_count,
  output logic [TIME_W-1:0]      emit_offset,
  output logic [15:0]            lfsr_seed,
  output logic                   seed_load,
  output logic                   bist_request,

  // status
  input  logic [2:0]             phase,
  input  logic                   bist_finished,
  input  logic [3:0]             chan_bist_fail,
  input  logic                   buffer_bist_fail,
  input  logic                   clear_running,
  input  logic [15:0]            frame_count,
  input  logic [15:0]            report_drops,
  input  logic [15:0]            late_starts,
  input  logic [TIME_W-1:0]      timebase,
  input  logic [9:0]             pt_level,

  // channel bus
  output logic [3:0]             rb_req,
  output logic                   rb_we,
  output logic [4:0]             rb_addr,
  output logic [31:0]            rb_wdata,
  input  logic [3:0]             rb_ack,
  input  logic [3:0][31:0]       rb_rdata,
  output logic [3:0]             bus_pending
);

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_FRAME_PERIOD = 8'h03;
  localparam logic [7:0] ADDR_EMIT_BASE    = 8'h04;
  localparam logic [7:0] ADDR_EMIT_JITTER  = 8'h05;
  localparam logic [7:0] ADDR_EMIT_COUNT   = 8'h06;
  localparam logic [7:0] ADDR_EMIT_OFFSET  = 8'h07;
  localparam logic [7:0] ADDR_LFSR_SEED    = 8'h08;
  localparam logic [7:0] ADDR_FRAME_COUNT  = 8'h09;
  localparam logic [7:0] ADDR_REPORT_DROPS = 8'h0A;
  localparam logic [7:0] ADDR_LATE_STARTS  = 8'h0B;
  localparam logic [7:0] ADDR_TIMEBASE     = 8'h0C;
  localparam logic [7:0] ADDR_PT_LEVEL     = 8'h0D;

  localparam logic [15:0] ID_PART    = 16'h5243;
  localparam logic [7:0]  ID_VERSION = 8'h02;

  // metal revision, from tie pairs that a metal-only change can swap
  logic [3:0] metal_revision;

  rcu_metal_rev u_metal_rev (
    .revision (metal_revision)
  );

  logic top_access;
  logic chan_access;
  logic top_write;

  assign top_access  = host_req && !host_addr[7];
  assign chan_access = host_req && host_addr[7];
  assign top_write   = top_access && host_we;

  // Registers that change only on an access run on a clock that is gated by the
  // access, because the top's inferred gating stops at the test clock mux.
  logic access_clk;
  logic bus_reading;

  rcu_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (host_req || bus_reading),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  // write strobes
  logic bist_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_load    <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      seed_load    <= top_write && (host_addr == ADDR_LFSR_SEED);
      bist_request <= top_write && (host_addr == ADDR_CTRL) && host_wdata[8] && !bist_bit;
    end
  end

  // writable registers
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      laser_en     <= 1'b0;
      chan_en      <= '0;
      bist_bit     <= 1'b0;
      frame_period <= 24'd20000;
      emit_base    <= 16'd47;
      emit_jitter  <= 16'h003F;
      emit_count   <= 16'd16;
      emit_offset  <= '0;
      lfsr_seed    <= 16'hACE1;
    end else if (top_write) begin
      case (host_addr)
        ADDR_CTRL: begin
          run      <= host_wdata[0];
          laser_en <= host_wdata[1];
          chan_en  <= host_wdata[7:4];
          bist_bit <= host_wdata[8];
        end
        ADDR_FRAME_PERIOD: frame_period <= host_wdata[23:0];
        ADDR_EMIT_BASE:    emit_base    <= host_wdata[15:0];
        ADDR_EMIT_JITTER:  emit_jitter  <= host_wdata[15:0];
        ADDR_EMIT_COUNT:   emit_count   <= host_wdata[15:0];
        ADDR_EMIT_OFFSET:  emit_offset  <= host_wdata[TIME_W-1:0];
        ADDR_LFSR_SEED:    lfsr_seed    <= host_wdata[15:0];
        default: ;
      endcase
    end
  end

  // top register reads
  logic [31:0] top_value;

  always_comb begin
    case (host_addr)
      ADDR_ID:           top_value = {ID_PART, ID_VERSION, metal_revision, 4'(N_LANES)};
      ADDR_CTRL:         top_value = {23'd0, bist_bit, chan_en, 2'd0, laser_en, run};
      ADDR_STATUS:       top_value = {16'd0, clear_running, buffer_bist_fail, chan_bist_fail,
                                      (chan_bist_fail != '0) || buffer_bist_fail, bist_finished,
                                      5'd0, phase};
      ADDR_FRAME_PERIOD: top_value = {8'd0, frame_period};
      ADDR_EMIT_BASE:    top_value = {16'd0, emit_base};
      ADDR_EMIT_JITTER:  top_value = {16'd0, emit_jitter};
      ADDR_EMIT_COUNT:   top_value = {16'd0, emit_count};
      ADDR_EMIT_OFFSET:  top_value = {8'd0, emit_offset};
      ADDR_LFSR_SEED:    top_value = {16'd0, lfsr_seed};
      ADDR_FRAME_COUNT:  top_value = {16'd0, frame_count};
      ADDR_REPORT_DROPS: top_value = {16'd0, report_drops};
      ADDR_LATE_STARTS:  top_value = {16'd0, late_starts};
      ADDR_TIMEBASE:     top_value = {8'd0, timebase};
      ADDR_PT_LEVEL:     top_value = {22'd0, pt_level};
      default:           top_value = '0;
    endcase
  end

  // channel bus
  logic [3:0]  rb_ack_q;
  logic        bus_busy;
  logic        bus_finish;
  logic [31:0] bus_value;

  assign bus_finish  = bus_busy && (rb_req == '0) && (rb_ack_q == '0);
  assign bus_reading = ((rb_req & ~rb_ack_q) != '0) && !rb_we;
  assign bus_pending = rb_req | rb_ack_q;

  always_comb begin
    bus_value = '0;
    for (int k = 0; k < 4; k++) begin
      bus_value = bus_value | (rb_rdata[k] & {32{rb_req[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_req    <= '0;
      rb_ack_q  <= '0;
      bus_busy  <= 1'b0;
      host_done <= 1'b0;
    end else begin
      rb_ack_q  <= rb_ack;
      host_done <= top_access || bus_finish;
      if (chan_access) begin
        rb_req   <= 4'b0001 << host_addr[6:5];
        bus_busy <= 1'b1;
      end else begin
        rb_req <= rb_req & ~rb_ack_q;
        if (bus_finish) begin
          bus_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (chan_access) begin
      rb_we    <= host_we;
      rb_addr  <= host_addr[4:0];
      rb_wdata <= host_wdata;
    end
  end

  // read data, held until the next access
  always_ff @(posedge access_clk) begin
    if (top_access && !host_we) begin
      host_rdata <= top_value;
    end else if (bus_reading) begin
      host_rdata <= bus_value;
    end
  end

endmodule
