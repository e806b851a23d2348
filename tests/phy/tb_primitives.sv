// Directed checks of the ECP5 primitive models used by the clocking and link PHYs.
`timescale 1ps/1ps

module tb_primitives;

    integer passed = 0;
    integer failed = 0;

    task automatic check(input string name, input bit ok);
        begin
            if (ok) begin
                passed = passed + 1;
                $display("PASS: %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL: %0s", name);
            end
        end
    endtask

    function automatic bit near(input real measured, input real expected, input real tolerance);
        near = measured > expected - tolerance && measured < expected + tolerance;
    endfunction

    // PLL UNDER TEST
    logic reference = 1'b0;
    logic reference_enable = 1'b1;
    always #20000 reference = ~reference & reference_enable;

    logic core_op, core_os, core_os2, core_lock;

    EHXPLLL #(
        .CLKI_DIV (1), .CLKFB_DIV (6), .FEEDBK_PATH ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"), .CLKOP_DIV (3), .CLKOP_CPHASE (1),
        .CLKOS_ENABLE ("ENABLED"), .CLKOS_DIV (5), .CLKOS_CPHASE (1),
        .CLKOS2_ENABLE ("ENABLED"), .CLKOS2_DIV (9), .CLKOS2_CPHASE (1)
    ) core_pll (
        .CLKI (reference), .CLKFB (core_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
        .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (core_op), .CLKOS (core_os), .CLKOS2 (core_os2), .CLKOS3 (), .LOCK (core_lock),
        .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );

    // 90 degree output: one VCO cycle of CPHASE on a divide-by-4 output
    logic shift_op, shift_os, shift_lock;

    EHXPLLL #(
        .CLKI_DIV (1), .CLKFB_DIV (6), .FEEDBK_PATH ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"), .CLKOP_DIV (4), .CLKOP_CPHASE (2),
        .CLKOS_ENABLE ("ENABLED"), .CLKOS_DIV (4), .CLKOS_CPHASE (3)
    ) shift_pll (
        .CLKI (reference), .CLKFB (shift_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
        .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (shift_op), .CLKOS (shift_os), .CLKOS2 (), .CLKOS3 (), .LOCK (shift_lock),
        .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );

    // VCO of 25 x 40 x 2 = 2000 MHz is outside the device range
    logic fast_op, fast_lock;

    EHXPLLL #(
        .CLKI_DIV (1), .CLKFB_DIV (40), .FEEDBK_PATH ("CLKOP"), .CLKOP_DIV (2)
    ) fast_pll (
        .CLKI (reference), .CLKFB (fast_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
        .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (fast_op), .CLKOS (), .CLKOS2 (), .CLKOS3 (), .LOCK (fast_lock),
        .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );

    // External feedback left open
    logic open_lock;

    EHXPLLL #(
        .CLKI_DIV (1), .CLKFB_DIV (12), .FEEDBK_PATH ("CLKOP"), .CLKOP_DIV (2)
    ) open_pll (
        .CLKI (reference), .CLKFB (1'b0), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
        .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (), .CLKOS (), .CLKOS2 (), .CLKOS3 (), .LOCK (open_lock),
        .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );

    wire [3:0] pll_watched = {shift_os, core_os2, core_os, core_op};

    for (genvar index = 0; index < 4; index++) begin : pll_monitor
        realtime last_rise = 0.0;
        real     period = 0.0;

        always @(posedge pll_watched[index]) begin
            period = $realtime - last_rise;
            last_rise = $realtime;
        end
    end

    // DELAY LINE
    logic delay_in = 1'b0;
    logic delay_loadn = 1'b1;
    logic delay_move = 1'b0;
    logic delay_direction = 1'b0;
    logic delay_out, delay_flag;

    DELAYF #(
        .DEL_MODE ("USER_DEFINED"),
        .DEL_VALUE (5)
    ) delay_line (
        .A (delay_in), .LOADN (delay_loadn), .MOVE (delay_move), .DIRECTION (delay_direction),
        .Z (delay_out), .CFLAG (delay_flag)
    );

    task automatic move_delay(input logic down, input integer count);
        integer step;
        begin
            delay_direction = down;
            for (step = 0; step < count; step = step + 1) begin
                #1000 delay_move = 1'b1;
                #1000 delay_move = 1'b0;
            end
            #1000;
        end
    endtask

    task automatic measure_delay(output real delay);
        realtime start;
        begin
            #5000;
            start = $realtime;
            delay_in = ~delay_in;
            @(delay_out);
            delay = $realtime - start;
        end
    endtask

    // EDGE CLOCK GATE AND DIVIDER
    logic edge_source = 1'b0;
    always #1667 edge_source = ~edge_source;

    logic gate_stop = 1'b1;
    logic gear_reset = 1'b1;
    logic edge_clock, word_clock;
    logic align_divider = 1'b0;

    ECLKSYNCB edge_gate (
        .ECLKI (edge_source), .STOP (gate_stop), .ECLKO (edge_clock)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) word_divider (
        .CLKI (edge_clock), .RST (gear_reset), .ALIGNWD (align_divider), .CDIVX (word_clock)
    );

    realtime edge_rise = 0.0;
    real     narrowest_high = 1.0e9;
    realtime word_change = 0.0;
    real     longest_word_level = 0.0;

    always @(edge_clock) begin
        if (edge_clock === 1'b1)
            edge_rise = $realtime;
        else if (edge_rise > 0.0 && $realtime - edge_rise < narrowest_high)
            narrowest_high = $realtime - edge_rise;
    end

    always @(word_clock) begin
        if (word_change > 0.0 && $realtime - word_change > longest_word_level)
            longest_word_level = $realtime - word_change;
        word_change = $realtime;
    end

    // GEARING LOOP
    logic [3:0] send_nibble = 4'd0;
    logic       serial, serial_delayed = 1'b0;
    logic [3:0] receive_nibble;
    logic       align_word = 1'b0;
    integer     send_count = 0;

    function automatic [3:0] nibble_of(input integer number);
        reg [31:0] mixed;
        begin
            mixed = number * 32'h9E3779B1;
            nibble_of = mixed[31:28] ^ mixed[15:12];
        end
    endfunction

    always @(posedge word_clock) begin
        send_nibble <= nibble_of(send_count);
        send_count <= send_count + 1;
    end

    ODDRX2F serializer (
        .SCLK (word_clock), .ECLK (edge_clock), .RST (gear_reset),
        .D0 (send_nibble[0]), .D1 (send_nibble[1]), .D2 (send_nibble[2]), .D3 (send_nibble[3]),
        .Q (serial)
    );

    // Half a bit of wire keeps the sampling edges in the middle of each bit
    always @(serial)
        serial_delayed <= #833 serial;

    IDDRX2F deserializer (
        .D (serial_delayed), .SCLK (word_clock), .ECLK (edge_clock), .RST (gear_reset),
        .ALIGNWD (align_word),
        .Q0 (receive_nibble[0]), .Q1 (receive_nibble[1]), .Q2 (receive_nibble[2]), .Q3 (receive_nibble[3])
    );

    localparam integer CAPTURE_WORDS = 64;
    logic [3:0] captured [CAPTURE_WORDS];

    task automatic capture_words();
        integer number;
        begin
            repeat (16) @(posedge word_clock);
            for (number = 0; number < CAPTURE_WORDS; number = number + 1) begin
                @(posedge word_clock);
                captured[number] = receive_nibble;
            end
        end
    endtask

    // Offset of the captured bits in the sent stream, modulo 4, or -1.
    task automatic stream_offset(output integer offset);
        integer shift, position;
        bit     matched;
        reg [3:0] sent, got;
        begin
            offset = -1;
            for (shift = 0; shift < 4 * 4096 && offset < 0; shift = shift + 1) begin
                matched = 1'b1;
                for (position = 0; position < 4 * CAPTURE_WORDS && matched; position = position + 1) begin
                    got = captured[position / 4];
                    sent = nibble_of((position + shift) / 4);
                    if (got[position % 4] !== sent[(position + shift) % 4])
                        matched = 1'b0;
                end
                if (matched)
                    offset = shift % 4;
            end
        end
    endtask

    // Serial order straight off the ODDRX2F pin, sampled mid-bit
    task automatic serial_order(output bit ok);
        logic [3:0] expected;
        integer     bit_index, word_index;
        begin
            ok = 1'b1;
            repeat (2) @(posedge word_clock);
            for (word_index = 0; word_index < 8; word_index = word_index + 1) begin
                @(posedge word_clock);
                expected = nibble_of(send_count - 1);
                @(negedge word_clock);
                #833;
                for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
                    if (serial !== expected[bit_index])
                        ok = 1'b0;
                    #1667;
                end
            end
        end
    endtask

    // Gearing started out of sequence: the cells leave reset one edge clock
    // after the divider, with the edge clock running.
    logic late_divider_reset = 1'b1;
    logic late_cell_reset = 1'b1;
    logic late_word_clock, late_serial, late_serial_delayed = 1'b0;

    CLKDIVF #(
        .DIV ("2.0")
    ) late_divider (
        .CLKI (edge_source), .RST (late_divider_reset), .ALIGNWD (1'b0), .CDIVX (late_word_clock)
    );

    ODDRX2F late_serializer (
        .SCLK (late_word_clock), .ECLK (edge_source), .RST (late_cell_reset),
        .D0 (1'b1), .D1 (1'b0), .D2 (1'b0), .D3 (1'b1), .Q (late_serial)
    );

    always @(late_serial)
        late_serial_delayed <= #833 late_serial;

    IDDRX2F late_deserializer (
        .D (late_serial_delayed), .SCLK (late_word_clock), .ECLK (edge_source), .RST (late_cell_reset),
        .ALIGNWD (1'b0), .Q0 (), .Q1 (), .Q2 (), .Q3 ()
    );

    // SEQUENCE
    real    delay;
    realtime start_time;
    integer first_offset, offset, pulse;
    bit     ok;

    initial begin
        // PLL
        wait (core_lock === 1'b1);
        #300000;
        check("core PLL CLKOP is 150 MHz", near(pll_monitor[0].period, 6666.7, 2.0));
        check("core PLL CLKOS is 90 MHz", near(pll_monitor[1].period, 11111.1, 2.0));
        check("core PLL CLKOS2 is 50 MHz", near(pll_monitor[2].period, 20000.0, 2.0));
        @(posedge core_os);
        #1;
        delay = pll_monitor[1].last_rise - pll_monitor[0].last_rise;
        check("CLKOS edges sit on the CLKOP VCO grid at equal CPHASE",
              near(delay, 0.0, 2.0) || near(delay, 2222.2, 2.0) || near(delay, 4444.4, 2.0));
        @(posedge shift_op);
        start_time = $realtime;
        @(posedge shift_os);
        check("one VCO cycle of CPHASE delays CLKOS by 90 degrees", near($realtime - start_time, 1666.7, 2.0));
        check("shift PLL locks", shift_lock === 1'b1);
        check("VCO outside 400 to 800 MHz never locks", fast_lock !== 1'b1);
        check("open external feedback never locks", open_lock !== 1'b1);
        reference_enable = 1'b0;
        #200000;
        check("losing the reference drops LOCK", core_lock === 1'b0);
        check("losing the reference stops the outputs", $realtime - pll_monitor[0].last_rise > 100000.0);
        reference_enable = 1'b1;
        wait (core_lock === 1'b1);
        check("the PLL locks again when the reference returns", core_lock === 1'b1);

        // DELAYF
        measure_delay(delay);
        check("DEL_VALUE 5 gives 125 ps", near(delay, 125.0, 0.5));
        move_delay(1'b0, 3);
        measure_delay(delay);
        check("three moves up give 200 ps", near(delay, 200.0, 0.5));
        move_delay(1'b1, 10);
        measure_delay(delay);
        check("moves down stop at tap 0", near(delay, 0.0, 0.5));
        check("CFLAG is set at the bottom moving down", delay_flag === 1'b1);
        move_delay(1'b0, 1);
        check("CFLAG clears after a move up", delay_flag === 1'b0);
        delay_loadn = 1'b0;
        #1000 delay_loadn = 1'b1;
        measure_delay(delay);
        check("LOADN restores DEL_VALUE", near(delay, 125.0, 0.5));
        move_delay(1'b0, 122);
        measure_delay(delay);
        check("tap 127 gives 3175 ps", near(delay, 3175.0, 0.5));
        check("CFLAG is set at the top moving up", delay_flag === 1'b1);
        move_delay(1'b0, 1);
        measure_delay(delay);
        check("a move past tap 127 is ignored", near(delay, 3175.0, 0.5));

        // Gearing start: reset released while the edge clock is stopped
        #20000 gear_reset = 1'b0;
        #10000 gate_stop = 1'b0;
        serial_order(ok);
        check("ODDRX2F sends D0 first", ok);
        capture_words();
        stream_offset(first_offset);
        check("IDDRX2F returns the sent stream with the earliest bit on Q0", first_offset >= 0);

        for (pulse = 1; pulse <= 4; pulse = pulse + 1) begin
            @(posedge word_clock);
            align_word = 1'b1;
            @(posedge word_clock);
            align_word = 1'b0;
            capture_words();
            stream_offset(offset);
            check($sformatf("ALIGNWD pulse %0d moves the word boundary one bit", pulse),
                  offset >= 0 && offset == (first_offset + pulse) % 4);
        end
        check("correct gearing start gives no hand-over race",
              serializer.hazard_count == 0 && deserializer.hazard_count == 0);

        // ECLKSYNCB and CLKDIVF
        longest_word_level = 0.0;
        repeat (8) @(posedge word_clock);
        check("CLKDIVF divides by two", near(longest_word_level, 3334.0, 2.0));
        @(posedge word_clock);
        align_divider = 1'b1;
        repeat (2) @(posedge word_clock);
        align_divider = 1'b0;
        repeat (4) @(posedge word_clock);
        check("CLKDIVF ALIGNWD holds the divider one input cycle", near(longest_word_level, 6668.0, 2.0));
        #3000 gate_stop = 1'b1;
        #20000;
        check("ECLKSYNCB STOP holds the edge clock low", edge_clock === 1'b0 && $realtime - edge_rise > 15000.0);
        #2111 gate_stop = 1'b0;
        #20000;
        check("ECLKSYNCB restarts after STOP", $realtime - edge_rise < 3400.0);
        check("ECLKSYNCB never cuts a high phase short", narrowest_high > 1660.0);

        // Out of sequence gearing start
        #1000 late_divider_reset = 1'b0;
        #3334 late_cell_reset = 1'b0;
        #100000;
        check("late IDDRX2F reset is reported as a hand-over race", late_deserializer.hazard_count > 0);
        check("late ODDRX2F reset is reported as a hand-over race", late_serializer.hazard_count > 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "primitive model test failed");
        $finish;
    end

    initial begin
        #100000000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "primitive model test timed out");
    end

endmodule
