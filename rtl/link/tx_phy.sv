// Transmit link PHY: one 4:1 serializer per data pair and one for the forwarded clock.
module tx_phy #(
    parameter logic [11:0] DATA_ON_BANK3 = 12'hFC0,   // pairs served by tx_eclk[1]
    parameter logic        CLOCK_ON_BANK3 = 1'b0
) (
    input  logic        tx_clk,
    input  logic [1:0]  tx_eclk,            // bank 2, bank 3
    input  logic        serializer_reset,   // ODDRX2F RST
    input  logic [47:0] tx_word,
    output logic [11:0] tx_data_p,
    output logic        tx_clk_p
);

    // DATA PAIRS
    for (genvar pair = 0; pair < 12; pair++) begin : data_pair
        ODDRX2F #(
            .GSR ("DISABLED")
        ) serializer (
            .SCLK (tx_clk),
            .ECLK (tx_eclk[DATA_ON_BANK3[pair]]),
            .RST  (serializer_reset),
            .D0   (tx_word[4 * pair]),
            .D1   (tx_word[4 * pair + 1]),
            .D2   (tx_word[4 * pair + 2]),
            .D3   (tx_word[4 * pair + 3]),
            .Q    (tx_data_p[pair])
        );
    end

    // FORWARDED CLOCK
    // The pattern 1010 gives a 300 MHz clock whose edges line up with the
    // data transitions. The host receiver deskews each pair on its own.
    ODDRX2F #(
        .GSR ("DISABLED")
    ) clock_serializer (
        .SCLK (tx_clk),
        .ECLK (tx_eclk[CLOCK_ON_BANK3]),
        .RST  (serializer_reset),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (tx_clk_p)
    );

endmodule
