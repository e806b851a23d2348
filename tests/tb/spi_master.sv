`timescale 1ps/1ps

module spi_master (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);
  int  half_period = 50_000;         // ps, 10 MHz SCK
  time last_release;                 // CS_N rising edge of the latest transaction
  bit  miso_unknown;                 // MISO was X or Z on a sampled edge

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    void'($value$plusargs("spi_half=%d", half_period));
  end

  // Mode 0: MOSI changes while SCK is low, both sides sample on the rising edge
  task automatic transfer(input bit read, input logic [6:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data);
    logic [7:0] command;
    command = {read, address};
    spi_cs_n = 1'b0;
    #(half_period);
    for (int b = 7; b >= 0; b--) begin
      spi_mosi = command[b];
      #(half_period);
      spi_sck = 1'b1;
      #(half_period);
      spi_sck = 1'b0;
    end
    for (int b = 31; b >= 0; b--) begin
      spi_mosi = write_data[b];
      #(half_period);
      spi_sck = 1'b1;
      read_data[b] = spi_miso;
      if (read && spi_miso !== 1'b0 && spi_miso !== 1'b1) miso_unknown = 1'b1;
      #(half_period);
      spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    #(half_period);
    spi_cs_n = 1'b1;
    last_release = $time;
    #(2 * half_period);
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b0, address, data, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    transfer(1'b1, address, 32'd0, data);
  endtask

endmodule
