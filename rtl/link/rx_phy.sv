// Receive link PHY: forwarded clock gearing, one input delay and one 4:1 deserializer per pair.
module rx_phy #(
    parameter int DELAY_START = 0          // DELAYF tap restored by delay_loadn
) (
    input  logic        rx_clk_p,
    input  logic [11:0] rx_data_p,
    input  logic        eclk_stop,          // ECLKSYNCB STOP
    input  logic        divider_reset,      // CLKDIVF RST
    input  logic        deserializer_reset, // IDDRX2F RST
    input  logic [11:0] delay_loadn,
    input  logic [11:0] delay_move,
    input  logic [11:0] delay_direction,
    output logic [11:0] delay_cflag,
    output logic        rx_eclk,
    output logic        rx_clk,
    output logic [47:0] rx_nibble
);

    // EDGE AND WORD CLOCKS
    ECLKSYNCB edge_sync (
        .ECLKI (rx_clk_p),
        .STOP  (eclk_stop),
        .ECLKO (rx_eclk)
    );

    CLKDIVF #(
        .GSR ("DISABLED"),
        .DIV ("2.0")
    ) word_divider (
        .CLKI    (rx_eclk),
        .RST     (divider_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (rx_clk)
    );

    // DATA PAIRS
    // ALIGNWD stays low. The receiver slips bits and aligns words in fabric.
    for (genvar pair = 0; pair < 12; pair++) begin : data_pair
        logic delayed;

        DELAYF #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (DELAY_START)
        ) input_delay (
            .A         (rx_data_p[pair]),
            .LOADN     (delay_loadn[pair]),
            .MOVE      (delay_move[pair]),
            .DIRECTION (delay_direction[pair]),
            .Z         (delayed),
            .CFLAG     (delay_cflag[pair])
        );

        IDDRX2F #(
            .GSR ("DISABLED")
        ) deserializer (
            .D       (delayed),
            .SCLK    (rx_clk),
            .ECLK    (rx_eclk),
            .RST     (deserializer_reset),
            .ALIGNWD (1'b0),
            .Q0      (rx_nibble[4 * pair]),
            .Q1      (rx_nibble[4 * pair + 1]),
            .Q2      (rx_nibble[4 * pair + 2]),
            .Q3      (rx_nibble[4 * pair + 3])
        );
    end

endmodule
