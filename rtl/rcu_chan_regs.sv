// Channel registers on the internal bus
module rcu_chan_regs
  import rcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 rb_req,
  input  logic                 rb_we,
  input  logic [4:0]           rb_addr,
  input  logic [31:0]          rb_wdata,
  output logic                 rb_ack,
  output logic [31:0]          rb_rdata,

  output logic [6:0]           pixel_match,
  output logic [6:0]           pixel_mask,
  output logic [SUM_W-1:0]     threshold,

  input  logic                 ev_photon,
  input  logic                 ev_late,
  input  logic                 ev_filtered,
  input  logic                 ev_lost,
  input  logic [3:0]           upd_written,

  input  logic                 sweep_busy,
  input  logic                 bist_start,
  input  logic                 bist_done,
  input  logic                 bist_fail,
  input  logic [3:0][31:0]     peak_words
);

  localparam logic [4:0] ADDR_CFG       = 5'h00;
  localparam logic [4:0] ADDR_THRESHOLD = 5'h01;
  localparam logic [4:0] ADDR_PHOTONS   = 5'h02;
  localparam logic [4:0] ADDR_LATE      = 5'h03;
  localparam logic [4:0] ADDR_FILTERED  = 5'h04;
  localparam logic [4:0] ADDR_TDC_LOST  = 5'h05;
  localparam logic [4:0] ADDR_UPDATES   = 5'h06;
  localparam logic [4:0] ADDR_STATUS    = 5'h07;
  localparam logic [4:0] ADDR_PEAK0     = 5'h08;
  localparam logic [4:0] ADDR_PEAK1     = 5'h09;
  localparam logic [4:0] ADDR_PEAK2     = 5'h0A;
  localparam logic [4:0] ADDR_PEAK3     = 5'h0B;

  localparam logic [SUM_W-1:0] THRESHOLD_RESET = SUM_W'(4);

  logic access;

  assign access = rb_req && !rb_ack;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
    end else if (access) begin
      rb_ack <= 1'b1;
    end else if (!rb_req) begin
      rb_ack <= 1'b0;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_match <= '0;
      pixel_mask  <= '0;
      threshold   <= THRESHOLD_RESET;
    end else if (access && rb_we) begin
      if (rb_addr == ADDR_CFG) begin
        pixel_match <= rb_wdata[6:0];
        pixel_mask  <= rb_wdata[14:8];
      end
      if (rb_addr == ADDR_THRESHOLD) begin
        threshold <= rb_wdata[SUM_W-1:0];
      end
    end
  end

  // event counters
  // The pulses are registered first to keep the counters' carry chains off the history's paths.
  logic        photon_q;
  logic        late_q;
  logic        filtered_q;
  logic        lost_q;
  logic [3:0]  written_q;
  logic [2:0]  written_count;
  logic [31:0] photons;
  logic [31:0] late;
  logic [31:0] filtered;
  logic [31:0] tdc_lost;
  logic [31:0] updates;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_q   <= 1'b0;
      late_q     <= 1'b0;
      filtered_q <= 1'b0;
      lost_q     <= 1'b0;
      written_q  <= '0;
    end else begin
      photon_q   <= ev_photon;
      late_q     <= ev_late;
      filtered_q <= ev_filtered;
      lost_q     <= ev_lost;
      written_q  <= upd_written;
    end
  end

  assign written_count = 3'(written_q[0]) + 3'(written_q[1]) + 3'(written_q[2]) + 3'(written_q[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photons  <= '0;
      late     <= '0;
      filtered <= '0;
      tdc_lost <= '0;
      updates  <= '0;
    end else begin
      if (photon_q) begin
        photons <= photons + 32'd1;
      end
      if (late_q) begin
        late <= late + 32'd1;
      end
      if (filtered_q) begin
        filtered <= filtered + 32'd1;
      end
      if (lost_q) begin
        tdc_lost <= tdc_lost + 32'd1;
      end
      if (|written_q) begin
        updates <= updates + 32'(written_count);
      end
    end
  end

  // BIST status
  logic bist_active;
  logic bist_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active   <= 1'b0;
      bist_complete <= 1'b0;
    end else if (bist_start) begin
      bist_active   <= 1'b1;
      bist_complete <= 1'b0;
    end else if (bist_done) begin
      bist_active   <= 1'b0;
      bist_complete <= 1'b1;
    end
  end

  // read data
  // An event reaches its counter two edges after it happens, through ev_* and the *_q registers.
  // A read adds the events that wait there, so it returns every event of the cycles before the one
  // in which it is served, also when the channel's clock stopped with events on their way.
  logic [31:0] read_value;
  logic [31:0] count_value;
  logic [2:0]  count_waiting;

  always_comb begin
    count_value   = '0;
    count_waiting = '0;
    case (rb_addr)
      ADDR_PHOTONS: begin
        count_value   = photons;
        count_waiting = 3'(photon_q) + 3'(ev_photon);
      end
      ADDR_LATE: begin
        count_value   = late;
        count_waiting = 3'(late_q) + 3'(ev_late);
      end
      ADDR_FILTERED: begin
        count_value   = filtered;
        count_waiting = 3'(filtered_q) + 3'(ev_filtered);
      end
      ADDR_TDC_LOST: begin
        count_value   = tdc_lost;
        count_waiting = 3'(lost_q) + 3'(ev_lost);
      end
      ADDR_UPDATES: begin
        count_value   = updates;
        count_waiting = written_count;
      end
      default: ;
    endcase
  end

  always_comb begin
    case (rb_addr)
      ADDR_CFG:       read_value = {17'd0, pixel_mask, 1'b0, pixel_match};
      ADDR_THRESHOLD: read_value = 32'(threshold);
      ADDR_PHOTONS,
      ADDR_LATE,
      ADDR_FILTERED,
      ADDR_TDC_LOST,
      ADDR_UPDATES:   read_value = count_value + 32'(count_waiting);
      ADDR_STATUS:    read_value = {29'd0, bist_fail && bist_complete, bist_complete, sweep_busy || bist_active};
      ADDR_PEAK0:     read_value = peak_words[0];
      ADDR_PEAK1:     read_value = peak_words[1];
      ADDR_PEAK2:     read_value = peak_words[2];
      ADDR_PEAK3:     read_value = peak_words[3];
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rdata <= '0;
    end else if (access && !rb_we) begin
      rb_rdata <= read_value;
    end
  end

endmodule
