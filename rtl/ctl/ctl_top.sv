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

  logic unused_wdata;

  assign unused_wdata = ^reg_wdata[31:4];

  // SOFT RESETS
  // The four domains share one timer. An SPI write lasts 40 SCK periods,
  // far longer than 64 clocks, so a soft reset has always ended before the
  // next write arrives. Each request drives an asynchronous set, so it comes
  // straight from a flip-flop and cannot pulse while the timer and the
  // domains change together.
  logic [3:0] soft_request;
  logic [6:0] soft_timer;

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_timer   <= '0;
      soft_request <= '0;
    end else if (reg_write && reg_addr == 7'h01 && reg_wdata[3:0] != '0) begin
      soft_timer   <= 7'd64;
      soft_request <= soft_request | reg_wdata[3:0];
    end else if (soft_timer != '0) begin
      soft_timer <= soft_timer - 7'd1;
      if (soft_timer == 7'd1) soft_request <= '0;
    end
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
  // Each counter keeps its low bits and a carry in flip-flops. The upper
  // bits live in a block RAM that one adder visits in turn, one counter per
  // clock over a round of 32 clocks. A counter can carry at most once per
  // 64 events, so its carry is always taken before the next one.
  localparam int LOW_BITS  = 6;
  localparam int HIGH_BITS = 32 - LOW_BITS;

  logic [COUNTERS-1:0]               count_pulse;
  logic [COUNTERS-1:0][LOW_BITS-1:0] count_low;
  logic [COUNTERS-1:0]               count_carry;

  always_comb begin
    count_pulse = {lane_bubble, lane_busy, core_events, rx_events};
  end

  // VISIT SEQUENCE
  // The first round after reset clears both memories. visit_hot marks the
  // counter at visit_q, so the per-counter selects are AND-OR terms.
  logic [4:0]  visit;
  logic        clearing;
  logic [4:0]  visit_q;
  logic [31:0] visit_hot;
  logic        visit_we;
  logic        visit_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      visit       <= '0;
      clearing    <= 1'b1;
      visit_q     <= '0;
      visit_hot   <= 32'h8000_0000;
      visit_we    <= 1'b0;
      visit_clear <= 1'b1;
    end else begin
      visit       <= visit + 5'd1;
      if (visit == 5'd31) clearing <= 1'b0;
      visit_q     <= visit;
      visit_hot   <= {visit_hot[30:0], visit_hot[31]};
      visit_we    <= visit < 5'(COUNTERS);
      visit_clear <= clearing;
    end
  end

  (* ram_style = "block" *) logic [HIGH_BITS-1:0] high_mem [32];
  logic [HIGH_BITS-1:0] high_q, high_base, high_next;
  logic                 visit_carry;

  always_ff @(posedge clk) high_q <= high_mem[visit];

  assign visit_carry = |(count_carry & visit_hot[COUNTERS-1:0]);
  assign high_base   = visit_clear ? '0 : high_q;
  assign high_next   = high_base + HIGH_BITS'(visit_carry);

  always_ff @(posedge clk) begin
    if (!rst && visit_we) high_mem[visit_q] <= high_next;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        count_low[i]   <= '0;
        count_carry[i] <= 1'b0;
      end else begin
        if (count_pulse[i]) count_low[i] <= count_low[i] + LOW_BITS'(1);
        if (count_pulse[i] && count_low[i] == '1) count_carry[i] <= 1'b1;
        else if (visit_hot[i]) count_carry[i] <= 1'b0;
      end
    end
  end

  // SNAPSHOT
  // A SNAPSHOT write captures the low bits and carries of every counter at
  // once. Each upper part is copied at the counter's next visit, which
  // still reads the memory as it stood at the write. A carry that a visit
  // moves into the memory in the write clock itself is left out of the
  // captured carry. Every copy lands within 32 clocks, well before an SPI
  // read can follow the write.
  logic                              snap_take;
  logic [COUNTERS-1:0]               snap_pending;
  logic [COUNTERS-1:0][LOW_BITS-1:0] snap_low;
  logic [COUNTERS-1:0]               snap_carry;
  logic [31:0]                       snap_value;
  logic                              snap_we;

  assign snap_take = reg_write && reg_addr == 7'h04;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        snap_pending[i] <= 1'b0;
        snap_low[i]     <= '0;
        snap_carry[i]   <= 1'b0;
      end else if (snap_take) begin
        snap_pending[i] <= 1'b1;
        snap_low[i]     <= count_low[i];
        snap_carry[i]   <= count_carry[i] && !visit_hot[i];
      end else if (visit_hot[i]) begin
        snap_pending[i] <= 1'b0;
      end
    end
  end

  logic [LOW_BITS-1:0] visit_low;

  always_comb begin
    visit_low = '0;
    for (int i = 0; i < COUNTERS; i++) if (visit_hot[i]) visit_low = visit_low | snap_low[i];
  end

  assign snap_we    = visit_we && (visit_clear || |(snap_pending & visit_hot[COUNTERS-1:0]));
  assign snap_value = {high_base + HIGH_BITS'(|(snap_carry & visit_hot[COUNTERS-1:0])), visit_low};

  // Copies of even and odd counters sit in two memories, so a read needs
  // only the address bits that arrive before the last one. Counter i is
  // register 16 + i, at word (16 + i) / 2 of its memory.
  (* ram_style = "block" *) logic [31:0] snap_even [32];
  (* ram_style = "block" *) logic [31:0] snap_odd  [32];
  logic [5:0]  snap_waddr;
  logic [31:0] even_q, odd_q;

  assign snap_waddr = 6'(visit_q) + 6'd16;

  always_ff @(posedge clk) begin
    if (!rst && snap_we && !snap_waddr[0]) snap_even[snap_waddr[5:1]] <= snap_value;
    if (!rst && snap_we &&  snap_waddr[0]) snap_odd[snap_waddr[5:1]]  <= snap_value;
  end

  // The word pair is read from the address bits already shifted in, one
  // SCK period before the last address bit.
  always_ff @(posedge clk) begin
    even_q <= snap_even[reg_addr[5:1]];
    odd_q  <= snap_odd[reg_addr[5:1]];
  end

  // IRQ
  // The receiver's aligned flag is a flop of rx_clk, which keeps its last
  // value while that clock is stopped, so it counts only with the clock present.
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic       aligned, aligned_q;

  assign aligned = rx_aligned && rx_clock_present;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status   <= '0;
      irq_enable   <= '0;
      aligned_q    <= 1'b0;
    end else begin
      aligned_q    <= aligned;
      if (reg_write && reg_addr == 7'h03) irq_status <= irq_status & ~reg_wdata[2:0];
      if (reg_write && reg_addr == 7'h05) irq_enable <= reg_wdata[2:0];
      if (aligned_q && !aligned) irq_status[0] <= 1'b1;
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
      7'h02: reg_rdata = {6'd0, retrain_count, 13'd0, tx_training, rx_clock_present, aligned};
      7'h03: reg_rdata = {29'd0, irq_status};
      7'h05: reg_rdata = {29'd0, irq_enable};
      7'h06: reg_rdata = {16'd0, worst_latency};
      default: begin
        if (reg_addr >= 7'h10 && reg_addr < 7'(16 + COUNTERS)) reg_rdata = reg_addr[0] ? odd_q : even_q;
      end
    endcase
  end

endmodule
