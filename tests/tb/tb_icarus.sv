`timescale 1ps/1ps

module tb_icarus;

  // BOARD PINS
  reg         osc_clk = 1'b0;
  reg         reset_n = 1'b0;
  wire        spi_sck, spi_cs_n, spi_mosi, spi_miso;
  wire        irq_n;
  reg         rx_clk_p = 1'b0;
  reg  [11:0] rx_data_p = 12'd0;
  wire        tx_clk_p;
  wire [11:0] tx_data_p;

  always #20000 osc_clk = ~osc_clk;

  spi_master u_spi (
    .spi_sck (spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  sangay_top u_dut (
    .osc_clk  (osc_clk),
    .reset_n  (reset_n),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq_n    (irq_n),
    .rx_clk_p (rx_clk_p),
    .rx_data_p(rx_data_p),
    .tx_clk_p (tx_clk_p),
    .tx_data_p(tx_data_p)
  );

  // HOST TRAINING
  // Training on every pair from time zero, the clock a quarter period after the data
  localparam [31:0] TRAINING_NIBBLES = 32'h7_4_D_6_4_A_9_5;
  integer bit_index = 0;

  always begin
    #833;
    rx_data_p = {12{TRAINING_NIBBLES[bit_index % 32]}};
    bit_index = bit_index + 1;
    #834;
    rx_clk_p = ~rx_clk_p;
  end

  // UNKNOWN OUTPUTS
  time    check_from = 64'hFFFF_FFFF_FFFF_FFFF;
  integer unknown_events = 0;
  integer tx_clock_edges = 0;
  integer tx_data_changes = 0;

  task automatic report_unknown(input [8*12-1:0] name, input [11:0] value);
    unknown_events = unknown_events + 1;
    if (unknown_events <= 20) $display("X %0s = %b at %0t ps", name, value, $time);
  endtask

  always @(spi_miso) if ($time >= check_from && ^spi_miso === 1'bx) report_unknown("spi_miso", {11'd0, spi_miso});
  always @(irq_n) if ($time >= check_from && ^irq_n === 1'bx) report_unknown("irq_n", {11'd0, irq_n});
  always @(tx_clk_p) begin
    if ($time >= check_from && ^tx_clk_p === 1'bx) report_unknown("tx_clk_p", {11'd0, tx_clk_p});
    if ($time >= check_from) tx_clock_edges = tx_clock_edges + 1;
  end
  always @(tx_data_p) begin
    if ($time >= check_from && ^tx_data_p === 1'bx) report_unknown("tx_data_p", tx_data_p);
    if ($time >= check_from) tx_data_changes = tx_data_changes + 1;
  end

  task automatic level_check(input [8*24-1:0] when);
    if (^{spi_miso, irq_n, tx_clk_p, tx_data_p} === 1'bx) begin
      unknown_events = unknown_events + 1;
      $display("X %0s: spi_miso %b irq_n %b tx_clk_p %b tx_data_p %b", when, spi_miso, irq_n, tx_clk_p, tx_data_p);
    end
  endtask

  // RUN
  integer passed = 0;
  integer failed = 0;
  integer settle_us = 5;
  integer run_us = 5;
  reg [31:0] value;

  initial begin
    if ($value$plusargs("settle_us=%d", settle_us)) ;
    if ($value$plusargs("run_us=%d", run_us)) ;
    #2_000_000;
    reset_n = 1'b1;

    // The PLL models lock well inside the settling time
    #(settle_us * 1_000_000);
    check_from = $time;
    level_check("after reset");

    u_spi.read(7'h00, value);
    if (value !== 32'h5A3C0001) begin
      $display("FAIL ID register reads %h", value);
      failed = failed + 1;
    end else begin
      $display("PASS ID register reads %h", value);
      passed = passed + 1;
    end
    if (u_spi.miso_unknown) begin
      $display("X spi_miso unknown while sampled");
      unknown_events = unknown_events + 1;
    end

    #(run_us * 1_000_000);
    level_check("at the end");
    if (unknown_events == 0) begin
      $display("PASS no X or Z on spi_miso, irq_n, tx_clk_p, tx_data_p from %0d us to %0d us", check_from / 1_000_000,
               $time / 1_000_000);
      passed = passed + 1;
    end else begin
      $display("FAIL %0d X or Z events on the control outputs", unknown_events);
      failed = failed + 1;
    end
    if (tx_clock_edges < 1000 || tx_data_changes < 1000) begin
      $display("FAIL return link idle: %0d clock edges, %0d data changes", tx_clock_edges, tx_data_changes);
      failed = failed + 1;
    end else begin
      $display("PASS return link running: %0d clock edges, %0d data changes", tx_clock_edges, tx_data_changes);
      passed = passed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
