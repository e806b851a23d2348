// SPI mode 0 target, oversampled on ctl_clk, with a 32-bit register port.
module spi_target (
  input  logic        clk,
  input  logic        rst,

  input  logic        sck,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,

  output logic        reg_write,       // one cycle, address and data valid
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata        // combinational read of reg_addr
);

  logic [2:0] sck_shift;
  logic [1:0] cs_shift, mosi_shift;
  logic       sck_rise, selected;
  logic [5:0] bit_count;
  logic [7:0] command;
  logic [31:0] shift_in, shift_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      sck_shift  <= '0;
      cs_shift   <= '1;
      mosi_shift <= '0;
    end else begin
      sck_shift  <= {sck_shift[1:0], sck};
      cs_shift   <= {cs_shift[0], cs_n};
      mosi_shift <= {mosi_shift[0], mosi};
    end
  end

  assign sck_rise = sck_shift[1] && !sck_shift[2];
  assign selected = !cs_shift[1];

  // MISO changes just after a detected rising edge, so the controller samples
  // it one full SCK period later. Read data is taken combinationally at the
  // eighth edge, which keeps 10 MHz SCK legal with the synchronizer delay.
  logic [7:0] command_next;
  assign command_next = {command[6:0], mosi_shift[1]};

  always_ff @(posedge clk) begin
    if (rst || !selected) begin
      bit_count <= '0;
      command   <= '0;
      shift_in  <= '0;
      shift_out <= '0;
      reg_write <= 1'b0;
      miso      <= 1'b0;
    end else begin
      reg_write <= 1'b0;

      if (sck_rise) begin
        if (bit_count < 6'd8) begin
          command <= command_next;
          if (bit_count == 6'd7 && command_next[7]) begin
            miso      <= reg_rdata[31];
            shift_out <= {reg_rdata[30:0], 1'b0};
          end
        end else if (bit_count < 6'd40) begin
          shift_in  <= {shift_in[30:0], mosi_shift[1]};
          miso      <= shift_out[31];
          shift_out <= {shift_out[30:0], 1'b0};
          if (bit_count == 6'd39 && !command[7]) reg_write <= 1'b1;
        end
        if (bit_count != 6'd40) bit_count <= bit_count + 6'd1;
      end
    end
  end

  // the register file reads combinationally from this address
  assign reg_addr = (bit_count < 6'd8) ? command_next[6:0] : command[6:0];
  assign reg_wdata = shift_in;

endmodule
