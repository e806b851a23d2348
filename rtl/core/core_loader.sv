// Rate-table loader and the two bank registers.
module core_loader
  import sangay_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // commands from the admission head
  input  logic        start,
  input  logic        fail,           // invalidate without writing
  input  logic        cmd_bank,
  input  logic [7:0]  cmd_tag,
  input  logic [1:0]  bank_in_use,    // a lane or a dispatched TU still names the bank
  input  logic        lane_lost_any,

  // TABLE payload from the TU store
  input  logic        dw_valid,
  input  logic [47:0] dw_data,
  output logic        dw_pop,

  output logic        done,
  output logic        done_ok,
  output logic        held,           // the load had to wait for its bank

  // broadcast to the lanes
  output logic        tbl_we,
  output logic        tbl_bank,
  output logic [8:0]  tbl_addr,
  output logic [15:0] tbl_data,

  output logic [1:0]  bank_valid,
  output logic [1:0]  bank_loading,
  output logic [1:0][7:0] bank_tag
);

  typedef enum logic [1:0] {L_IDLE, L_WAIT, L_WRITE, L_FINISH} load_state_t;

  load_state_t state;
  logic        bank;
  logic [7:0]  tag;
  logic [8:0]  slot;
  logic [1:0]  phase;                 // slot within the payload word
  logic        lost;
  logic        waited;
  logic        last_slot;

  assign last_slot = (slot == 9'(TABLE_SLOTS - 1));
  assign dw_pop    = (state == L_WRITE) && dw_valid && (phase == 2'd2 || last_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= L_IDLE;
      bank         <= 1'b0;
      tag          <= '0;
      slot         <= '0;
      phase        <= '0;
      lost         <= 1'b0;
      waited       <= 1'b0;
      done         <= 1'b0;
      done_ok      <= 1'b0;
      held         <= 1'b0;
      tbl_we       <= 1'b0;
      tbl_bank     <= 1'b0;
      tbl_addr     <= '0;
      tbl_data     <= '0;
      bank_valid   <= '0;
      bank_loading <= '0;
      bank_tag[0]  <= '0;
      bank_tag[1]  <= '0;
    end else begin
      done   <= 1'b0;
      held   <= 1'b0;
      tbl_we <= 1'b0;

      case (state)
        L_IDLE: begin
          if (fail) begin
            bank_valid[cmd_bank] <= 1'b0;
            bank_tag[cmd_bank]   <= cmd_tag;
          end else if (start) begin
            bank  <= cmd_bank;
            tag   <= cmd_tag;
            waited <= 1'b0;
            state  <= L_WAIT;
          end
        end

        // HOLD OFF WHILE THE BANK IS NAMED
        L_WAIT: begin
          if (bank_in_use[bank] && !waited) begin
            held   <= 1'b1;
            waited <= 1'b1;
          end
          if (!bank_in_use[bank]) begin
            bank_valid[bank]   <= 1'b0;
            bank_loading[bank] <= 1'b1;
            bank_tag[bank]     <= tag;
            slot  <= '0;
            phase <= '0;
            lost  <= 1'b0;
            state <= L_WRITE;
          end
        end

        // ONE SLOT PER CLOCK
        L_WRITE: begin
          if (lane_lost_any) lost <= 1'b1;
          if (dw_valid) begin
            tbl_we   <= 1'b1;
            tbl_bank <= bank;
            tbl_addr <= slot;
            case (phase)
              2'd0:    tbl_data <= dw_data[15:0];
              2'd1:    tbl_data <= dw_data[31:16];
              default: tbl_data <= dw_data[47:32];
            endcase
            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            slot  <= slot + 9'd1;
            if (last_slot) state <= L_FINISH;
          end
        end

        // A lane reset during the write leaves this bank empty in every lane
        L_FINISH: begin
          bank_loading[bank] <= 1'b0;
          bank_valid[bank]   <= !(lost || lane_lost_any);
          done    <= 1'b1;
          done_ok <= !(lost || lane_lost_any);
          state   <= L_IDLE;
        end

        default: state <= L_IDLE;
      endcase
    end
  end

endmodule
