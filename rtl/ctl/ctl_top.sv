// Control domain: SPI registers, counters, soft resets and the link supervisor.
module ctl_top
  import sangay_pkg::*;
#(
  parameter int RX_EVENTS = 4,
  parameter int CORE_EVENTS = 8,
  parameter int LOSS_CYCLES = 50,        // 1 us without receive activity
  parameter int STABLE_CYCLES = 500      // 10 us of activity before release
) (
  input  logic        clk,
  input  logic        rst,

  // SPI pins
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  // soft reset requests, level, ctl_clk
  output logic        soft_rst_rx,
  output logic        soft_rst_core,
  output logic        soft_rst_lane,
  output logic        soft_rst_tx,

  // link supervisor
  input  logic        rx_activity,       // free-running toggle from rx_clk
  output logic        rx_clock_present,
  output logic        rx_clock_hold,     // keep the receive domain in reset

  // status, already in ctl_clk
  input  logic        rx_aligned,
  input  logic [9:0]  retrain_count,
  input  logic        tx_training,
  input  logic [15:0] worst_latency,     // core clocks

  // event pulses, already in ctl_clk
  input  logic [RX_EVENTS-1:0]   rx_events,
  input  logic [CORE_EVENTS-1:0] core_events,
  input  logic [LANES-1:0]       lane_busy,    // levels, one per lane
  input  logic [LANES-1:0]       lane_bubble   // pulses
);

  localparam int COUNTERS = RX_EVENTS + CORE_EVENTS + 2 * LANES;
  localparam logic [31:0] ID_VALUE = 32'h5A3C_0001;

  // SPI
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  spi_target u_spi (
    .clk(clk), .rst(rst),
    .sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso),
    .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata)
  );

  // SOFT RESETS
  logic [3:0] soft_request;
  logic [6:0] soft_timer [4];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (rst) soft_timer[d] <= '0;
      else if (reg_write && reg_addr == 7'h01 && reg_wdata[d]) soft_timer[d] <= 7'd64;
      else if (soft_timer[d] != '0) soft_timer[d] <= soft_timer[d] - 7'd1;
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) soft_request[d] = (soft_timer[d] != '0);
  end

  assign soft_rst_rx   = soft_request[0];
  assign soft_rst_core = soft_request[1];
  assign soft_rst_lane = soft_request[2];
  assign soft_rst_tx   = soft_request[3];

  // LINK SUPERVISOR
  // The receive clock counts as lost after LOSS_CYCLES without a toggle and
  // as back after STABLE_CYCLES with toggles, while the receive domain is
  // held in reset.
  logic [2:0]  activity_shift;
  logic [9:0]  quiet_cycles;
  logic [9:0]  active_cycles;
  logic        clock_lost_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      activity_shift   <= '0;
      quiet_cycles     <= '0;
      active_cycles    <= '0;
      rx_clock_present <= 1'b0;
      clock_lost_event <= 1'b0;
    end else begin
      activity_shift   <= {activity_shift[1:0], rx_activity};
      clock_lost_event <= 1'b0;

      if (activity_shift[2] != activity_shift[1]) quiet_cycles <= '0;
      else if (quiet_cycles != 10'(LOSS_CYCLES)) quiet_cycles <= quiet_cycles + 10'd1;

      if (quiet_cycles == 10'(LOSS_CYCLES)) begin
        active_cycles <= '0;
        if (rx_clock_present) clock_lost_event <= 1'b1;
        rx_clock_present <= 1'b0;
      end else if (active_cycles == 10'(STABLE_CYCLES)) begin
        rx_clock_present <= 1'b1;
      end else begin
        active_cycles <= active_cycles + 10'd1;
      end
    end
  end

  assign rx_clock_hold = !rx_clock_present;

  // COUNTERS
  logic [COUNTERS-1:0] count_pulse;
  logic [31:0] counter  [COUNTERS];
  logic [31:0] snapshot [COUNTERS];

  always_comb begin
    count_pulse = {lane_bubble, lane_busy, core_events, rx_events};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) counter[i] <= '0;
      else if (count_pulse[i]) counter[i] <= counter[i] + 32'd1;
    end
  end

  // All counters are captured together by a write to SNAPSHOT, so a read
  // never sees a counter in the middle of an increment.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) snapshot[i] <= '0;
      else if (reg_write && reg_addr == 7'h04) snapshot[i] <= counter[i];
    end
  end

  // IRQ
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic       rx_aligned_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status   <= '0;
      irq_enable   <= '0;
      rx_aligned_q <= 1'b0;
    end else begin
      rx_aligned_q <= rx_aligned;
      if (reg_write && reg_addr == 7'h03) irq_status <= irq_status & ~reg_wdata[2:0];
      if (reg_write && reg_addr == 7'h05) irq_enable <= reg_wdata[2:0];
      if (rx_aligned_q && !rx_aligned) irq_status[0] <= 1'b1;
      if (clock_lost_event) irq_status[1] <= 1'b1;
      if (core_events[2]) irq_status[2] <= 1'b1;
    end
  end

  assign irq_n = !(|(irq_status & irq_enable));

  // REGISTER READ
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      7'h00: reg_rdata = ID_VALUE;
      7'h02: reg_rdata = {6'd0, retrain_count, 13'd0, tx_training, rx_clock_present, rx_aligned};
      7'h03: reg_rdata = {29'd0, irq_status};
      7'h05: reg_rdata = {29'd0, irq_enable};
      7'h06: reg_rdata = {16'd0, worst_latency};
      default: begin
        if (reg_addr >= 7'h10 && reg_addr < 7'(16 + COUNTERS)) reg_rdata = snapshot[5'(reg_addr - 7'h10)];
      end
    endcase
  end

endmodule
